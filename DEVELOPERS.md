# Working on henc

These notes are for those who change the block. The README says what the block is and how to build and test it;
`tools/README.rst` says which tool runs each step.

## Build folder

Every output goes to `build/`, which is not committed. Make it a link to a folder outside the checkout, on a disk
with room for a few layouts (a full `make signoff` left 10 to 14 GiB a layout in runs `release-1.4` and
`release-1.4-1000`, run record Releases), by hand. CACHE stands for such a folder on your machine:

    mkdir -p CACHE/henc-build
    ln -s CACHE/henc-build build

CI and a release run start from a clean clone with an empty build folder of their own, so nothing left in a
developer's folder reaches them. The 1.1 GHz grade and the compact outline build in `build/1100/` and
`build/compact/` below the same link. A stage is redone when the content of its inputs changes, not their dates.

## Threads and repeatability

`THREADS` sets the threads of synthesis, the layout stages and the sign-off command. A layout repeats byte for byte
at a fixed thread count, so pin it: the layouts of release 1.5 were made at `THREADS=5`, and `make
check-release-place` checks that the placed DEF is release 1.5's (`runs/release-1.5-placed.sha256`). The clock tree
came out the same at 4 and 5 threads; other stages were not compared across thread counts.

## Memory

A full sign-off run needs more memory than anything else in the flow: 18.6 GiB for the base and 21.6 GiB for the
respin of the 1.0 GHz grade at 5 threads (run `release-1.4-1000`, measured with `scripts/peak_memory.py`). A make
runs its sign-off runs one after the other, so two makes fit side by side on a 48 GB machine and three do not; the
run record Power recovery (section Release 1.4, the 1.0 GHz grade alone) gives the figures. Other heavy work beside
two makes, such as `make ci`, can tip the machine over.

## What the makes run

`make ci` runs three makes side by side at 5 threads each. The 1.0 GHz grade's make runs the lock check, the
testbench, the respin's bench on its patched RTL, the mutants and coverage through the sign-off command, synthesis,
the layout flow through global placement with its own stops (an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the equivalence proof of the placed netlist against the RTL,
the early sign-off check on the placed DEF, the floorplan and scan check, the four-state reset check, the scan
shift simulation with its check that `scan_en` opens every macro clock gate, the model's hand-worked cases, the
reset arc probe (`tests/reset_arc`) and the cost-lane check on its bad input (`tests/lane_check`).
Each check of our own also runs once on a bad input, where it must fail. The second make takes the 1.1 GHz grade
and the third the compact outline through synthesis, placement, the placed netlist's equivalence proof, the early
sign-off check, the floorplan check and the scan shift simulation. Every layout's placed DEF is checked against
release 1.5's (`make check-release-place`).

`make signoff` (with `GRADE=1100` or `OUTLINE=compact` for the other layouts) runs, in this order:

1. The base to GDS with our own checks (floorplan and keep-out, Vt share, spares, room for the respin, scan shift
   and macro clock gates, reset X check) and the full sign-off.
2. The hot-spot check on the run's power and its bad input, release 1.0 built again from its commit. Only the
   1.0 GHz grade builds the bad input; every layout checks that a reading below its listed figure fails (`make
   test-check-hotspot-listed`).
3. The check that every gated macro clock toggles no more than its enable opens (`make check-power-gates`), and
   its bad input.
4. The respin's two stages on the base's routed database, their equivalence proofs, the XOR below M1, the spare
   cells used and left, and the respin's full sign-off.
5. The hand-off views of both revisions (`make handoff`, see the integration notes), whose timing sessions also
   report the fall of `tok_ready` and `out_valid` behind their reset pins at each corner.
6. The test of the negative proof, the respin netlist against the unpatched RTL.

A check of our own whose miss `signoff/pending` lists (the hot-spot ratio and the negative proof) prints its
failure and reports it as open. None of this is part of CI. `make check-hotspot-placed` judges a placed layout's
keep-out with an earlier run's cell powers, and `make hotspot-macro-run` shows the keep-out with each macro at its
own power in the sign-off power run.

## Release runs

A release is signed off from a clean clone of its commit, with `SIGNOFF_FLAGS=--release`:

    git clone REPOSITORY henc-release && cd henc-release && git checkout COMMIT
    mkdir -p CACHE/henc-release-build && ln -s CACHE/henc-release-build build
    make check-release-place THREADS=5
    make signoff THREADS=5 SIGNOFF_FLAGS=--release

and the same with `GRADE=1100` and `OUTLINE=compact`. Three such makes do not fit in memory side by side. Release
1.5 ran all three at once by giving each make its layout targets first and then each full sign-off run one of two
machine-wide slots (run record Releases, section Release 1.5). Each run gets a row in `runs/runs.csv` and a paragraph in its
run record under `runs/`, with the commit, the thread count, the verdicts and the time.

## Recorded figures

`signoff run --record` writes the figures that a level's record check compares into `runs/signoff.csv`. Two record
runs in one checkout overwrite each other's rows, so run each in a git worktree of its own and merge the rows by
level. `signoff run --only CHECK` empties its `--out` folder first: give it a folder of its own.

## Tools

Everything that names a particular synthesis, layout, simulation or equivalence tool, or holds its commands,
options or messages, lives in `tools/` and is changed in commits of its own. Constraints and layout scripts in
`constraints/` and `flow/` keep to OpenROAD's commands and variables.
