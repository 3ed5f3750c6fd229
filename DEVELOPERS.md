# Working on henc

These notes are for those who change the block. The README says what the block is and how to build and test it;
`tools/README.rst` says which tool runs each step.

## Build folder

Every output goes to `build/`, which is not committed. Make it a link to a folder outside the checkout, on a disk
with room for a few layouts (a full `make signoff` of one layout leaves about 10 GB), by hand. CACHE stands for
such a folder on your machine:

    mkdir -p CACHE/henc-build
    ln -s CACHE/henc-build build

CI and a release run start from a clean clone with an empty build folder of their own, so nothing left in a
developer's folder reaches them. The 1.1 GHz grade and the compact outline build in `build/1100/` and
`build/compact/` below the same link. A stage is redone when the content of its inputs changes, not their dates.

## Threads and repeatability

`THREADS` sets the threads of synthesis, the layout stages and the sign-off command. A layout repeats byte for
byte at a fixed thread count, so pin it: the layouts of release 1.4 were made at `THREADS=5`, and
`make check-release-place` checks that the placed DEF is release 1.4's (`runs/release-1.4-placed.sha256`). The
clock tree came out the same at 4 and 5 threads; other stages were not compared across thread counts.

## Memory

A full sign-off run needs more memory than anything else in the flow: 18.6 GiB for the base and 21.6 GiB for the
respin of the 1.0 GHz grade at 5 threads (run `release-1.4-1000`, measured with `scripts/peak_memory.py`). A make
runs its sign-off runs one after the other, so two makes fit side by side on a 48 GB machine and three do not;
the README's section Building and testing gives the figures. Other heavy work beside two makes, such as `make
ci`, can tip the machine over.

## Release runs

A release is signed off from a clean clone of its commit, with `SIGNOFF_FLAGS=--release`:

    git clone REPOSITORY henc-release && cd henc-release && git checkout COMMIT
    mkdir -p CACHE/henc-release-build && ln -s CACHE/henc-release-build build
    make check-release-place THREADS=5
    make signoff THREADS=5 SIGNOFF_FLAGS=--release

and the same with `GRADE=1100` and `OUTLINE=compact`. Each run gets a row in `runs/runs.csv` and a paragraph in
its run record under `runs/`, with the commit, the thread count, the verdicts and the time.

## Recorded figures

`signoff run --record` writes the figures that a level's record check compares into `runs/signoff.csv`. Two
record runs in one checkout overwrite each other's rows, so run each in a git worktree of its own and merge the
rows by level. `signoff run --only CHECK` empties its `--out` folder first: give it a folder of its own.

## Tools

Everything that names a particular synthesis, layout, simulation or equivalence tool, or holds its commands,
options or messages, lives in `tools/` and is changed in commits of its own. Constraints and layout scripts in
`constraints/` and `flow/` keep to OpenROAD's commands and variables.
