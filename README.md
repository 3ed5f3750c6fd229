# henc

`henc` is the context-clustered literal Huffman encoder of one engine of a web-content compression
accelerator. For each meta-block it counts the literals of 64 contexts in sixteen 256x64 SRAM banks, clusters
the context histograms greedily into at most 16 clusters with eight cost lanes, builds a 15-bit length-limited
canonical code for each cluster and codes the meta-block's second pass onto a 64-bit output stream in the fabric
clock domain. It is one flat block in ASAP7 with 24 SRAM macros, clocked at 1.0 GHz (`clk_core`) and 800 MHz
(`clk_fabric`). It comes in two revisions: the base, and a metal-only respin that takes equal minimum merge
costs to the later table entry and adds a sticky length-limit bit to the status reply.

![Routed layout of henc](doc/henc_layout.png)

The picture is the routed base of run `release-1.0`, drawn by `make picture-route` without the supply mesh and
without M6 and M7: the histogram field on the left, the keep-out and its corridor to the north edge as the empty
box beside the fourth bank column, the two code tables on the right and the FIFO in the south-east corner.

## Release 1.0

Release 1.0 is commit e4c7565. Both revisions were rebuilt from one clean checkout by `make signoff` with the
release bars (run `release-1.0`, `runs/release-1.0.rst`): the base signed off at ce3cf5d, and the same checkout,
moved to e4c7565 for a fix to the bad input of the hot-spot check (a Makefile rule only), built and signed off the
respin and the hand-off views without building anything of the base again. Both gave SIGNOFF PASS, and every
check of our own passed. Commits after e4c7565 change only documents, run records and the pending list.

| Target | Limit | Base | Respin | Run |
| --- | --- | --- | --- | --- |
| Sign-off verdict (`signoff run --release`) | SIGNOFF PASS | PASS (29 passed) | PASS (30 passed, frozen included) | `release-1.0` |
| Count-to-build cycles, sustained workload | at most 50,000 | 23,258 | 23,258 | `release-1.0` |
| Setup, func, SS / TT / FF | >= 0 | +43.3 / +253.5 / +343.1 ps | +43.3 / +253.5 / +342.8 ps | `release-1.0` |
| Setup, shift, SS / TT / FF | >= 0 | +818.0 / +881.5 / +914.2 ps | +818.0 / +881.5 / +914.2 ps | `release-1.0` |
| Hold, both modes, SS / TT / FF | >= 0 | +27.2 / +17.0 / +8.2 ps | +27.2 / +17.0 / +8.2 ps | `release-1.0` |
| Clock-pin slew at TT | at most 60 ps | 32.3 ps | 32.3 ps | `release-1.0` |
| Static IR drop, VDD / VSS | at most 2.5% | 1.51% / 1.74% | 1.51% / 1.74% | `release-1.0` |
| Router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean | `release-1.0` |
| Bench runs, gate-level runs | all pass | 7 of 7, 14 of 14 | 8 of 8, 16 of 16 | `release-1.0` |
| Coverage, lines / branches | at least 90% | 99.9% / 98.8% | 99.9% / 98.8% | `release-1.0` |
| Mutants caught, all / control | at least 85% / 70% | 93% / 100% | 93% / 100% | `release-1.0` |
| Power, workload at SS | (estimate) | 122.4 mW | 122.4 mW | `release-1.0` |
| Die area | 56,400 to 56,950 um2 | 56,949.2 um2 | 56,949.2 um2 | `release-1.0` |
| Utilization at the floorplan, aspect | 52% +/- 1, 1.3 | 52.03%, 1.300 | unchanged | `release-1.0` |
| Synthesized cells | at most 1.5 x the planned 100,000 | 67,866 | 67,678 (patched RTL) | `release-1.0` |
| SLVT share | at most 28% of cells | 7.3% | unchanged | `release-1.0` |
| Spare cells | 2%, every cell within 25 um | 1,860 (2.20%), worst 19.9 um | 3 used, 1,764 free | `release-1.0` |
| Scan chains | 16, chain 15 fabric only | 15 x 817-818 core, 239 fabric | unchanged | `release-1.0` |
| Keep-out at the densest 20 um tile | touches it | peak 3.18 uW/um2 at x 140-160, y 140-160 um, on its south edge | unchanged | `release-1.0` |
| Respin spare cells per change | at most 30 | | tie 1, sticky 2 | `release-1.0` |
| XOR below M1 against the base | empty | | 0 differences on 35 layers | `release-1.0` |
| Equivalence of each step to its patched RTL | proved | | tie and respin proved (exit 0) | `release-1.0` |

Every timing and power figure that involves a macro is an estimate, because the kit's macro views are typical
only. The block is one flat level, so flat timing across a hierarchy does not apply. The respin's cells are the
base's, so its cell, Vt and scan figures are the base's.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the lock check, the testbench, the respin's bench on its patched RTL, the mutants and coverage through
the sign-off command, synthesis, the layout flow through global placement with its own stops (an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence proof of
the placed netlist against the RTL, the early sign-off check on the placed DEF, the floorplan and scan check, the
four-state reset check, the scan shift simulation and the model's hand-worked cases. Each check of our own also
runs once on a bad input, where it must fail. It took 18 minutes (1,079 s) on a clean clone of 0bdabb8 with an
empty HOME.

`make signoff` rebuilds both revisions from a clean checkout and signs both off: the base to GDS with our own
checks (floorplan and keep-out, Vt share, spares, room for the respin, scan shift, reset X check) and the full
sign-off, then the hot-spot check on the run's power; then the respin's two stages on the base's routed
database, their equivalence proofs, the XOR below M1, the spare cells used and left, and the respin's full
sign-off; then the hand-off views of both revisions (`make handoff`, see the integration notes). It takes about
two hours on 8 cores and is not part of CI. `SIGNOFF_FLAGS=--release` applies the release bars.

The project needs the installed sign-off command `signoff`, the synthesis, layout, simulation and equivalence
tools listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, `patch` and Python 3. `make
check-tools` lists anything missing. `build/` holds every output and is not committed.

## Repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog RTL of the base, one module per file, top `henc` |
| `eco/` | the respin's RTL patches and the make fragment that applies them to copies |
| `sim/` | behavioural models of the five macro types and of the kit cells that the RTL instantiates |
| `model/` | reference model of the engine for both revisions (SystemVerilog package) |
| `tb/` | self-checking top-level testbench for both revisions |
| `tests/` | hand-worked cases, the reset X check and the scan shift check |
| `constraints/` | SDC for the `func` and `shift` modes, and the hand-off variant |
| `flow/` | layout, respin and hand-off scripts and settings by stage |
| `tools/` | everything that names a particular tool |
| `scripts/` | the project's own checks of the layout and the hand-off |
| `signoff/` | sign-off configurations of both revisions, the specification's locked limits and the pending list of open misses |
| `doc/` | the plan (specification, floorplan, clocking), the interface, the design review, integration notes |
| `runs/` | run table (`runs.csv`), run records and the recorded sign-off figures (`signoff.csv`) |

## Status

The RTL is frozen at commit cb2fa11, with one change since: the test-mode reset bypass went behind the
`reset_bypass` wrapper (0a58f83), because the crossings report of the c449035 run took the reset pins' paths
through the bypass on a reason alone. The netlist of the changed RTL is proved equal to it by the sign-off
command's equivalence check. The outline is frozen at a core of 267.14 x 205.47 um (761 rows of 4,947 sites),
which the floorplan stage holds and which stops it when the netlist is more than one point off 52%.

`N_LANES` is 8. The requirements accept 6 to 12 lanes. The plan keeps 8 because 6 and 7 miss the worst-case
count-to-build bound (about 53,500 and 49,200 cycles against 50,000, the latter with under 2% to spare), and 8
came nearest the planned 50,000 cells at the first synthesis (53,029, against about 46,000 at 6 lanes of about
3,500 cells each). The planned size is therefore corrected to the frozen design: 67,907 synthesized cells at
freeze, grown from 53,029 by the path fixes of `runs/rtl-paths.rst`, and 67,866 now. The specification's cell
limit is on synthesized cells, at most 1.5 times its planned 100,000.

Open (the misses stand in `signoff/pending`):

- The bench's seven runs took 34.6 s of processor time in the release run, under the 40 s that the sign-off
  command asks for, but other calls on a loaded machine took up to 46 s, and the respin's eight runs take about
  50 s (`tb/README.rst`). The cost is the design's own evaluation, and no listed case was dropped. This row of
  `signoff/pending` (key `bench_time`, a figure of our own) was added after the release run, whose pending list
  was empty.
- The keep-out touches the densest tile of the power map only on the map's 20 um grid from the die's origin. A
  window of the keep-out's size is densest over histogram columns B and C, where the keep-out would close a lane
  channel (design review row 23).
- Two mutants survive and one is set aside by the check's rule. None can be seen at the ports, as
  `tb/README.rst` shows for each.
- The proof of the respin netlist against the unpatched RTL ends with no answer rather than a counterexample, so
  the negative test of the respin proof accepts either. The bench tells the revisions apart.
- Every macro timing, power and IR figure is an estimate, because the kit's macro views are typical only.
