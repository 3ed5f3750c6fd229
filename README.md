# henc

`henc` is the context-clustered literal Huffman encoder of one engine of a web-content compression
accelerator. For each meta-block it counts the literals of 64 contexts in sixteen 256x64 SRAM banks, clusters
the context histograms greedily into at most 16 clusters with eight cost lanes, builds a 15-bit length-limited
canonical code for each cluster and codes the meta-block's second pass onto a 64-bit output stream in the fabric
clock domain. It is one flat block in ASAP7 with 24 SRAM macros, clocked at 1.0 GHz (`clk_core`) and 800 MHz
(`clk_fabric`). It comes in two revisions: the base, and a metal-only respin that takes equal minimum merge
costs to the later table entry and adds a sticky length-limit bit to the status reply.

![Routed layout of henc](doc/henc_layout.png)

The picture is the routed base of run `release-1.1`, drawn by `make picture-route` without the supply mesh and
without M6 and M7: the histogram field on the left with the keep-out and its corridor as the empty column in the
north half between the second and third bank columns, the two code tables on the right and the FIFO in the
south-east corner.

## Release 1.1

Release 1.1 is commit 77ebf54. It moves the monitor's keep-out to the block's temperature peak: a spine of the
keep-out's width now splits histogram columns B and C, the keep-out stands in it at the third bank row, and the
cost and partner tables stand against its south edge (plan, section Keep-out). Both revisions were rebuilt from
one clean checkout by `make signoff THREADS=8 SIGNOFF_FLAGS=--release` (run `release-1.1`, run record Release
1.1). Both gave SIGNOFF PASS, and every check of our own passed but the hot-spot check, whose miss at thin
substrates stands in `signoff/pending`. Commits after 77ebf54 change documents, run records and the pending
list, and the respin's negative proof and its test (see Status), which the release run did not use.

| Target | Limit | Base | Respin | Run |
| --- | --- | --- | --- | --- |
| Sign-off verdict (`signoff run --release`) | SIGNOFF PASS | PASS (29 passed) | PASS (30 passed, frozen included) | `release-1.1` |
| Count-to-build cycles, sustained workload | at most 50,000 | 23,258 | 23,258 | `release-1.1` |
| Setup, func, SS / TT / FF | >= 0 | +28.5 / +267.4 / +342.1 ps | +28.5 / +267.4 / +342.1 ps | `release-1.1` |
| Setup, shift, SS / TT / FF | >= 0 | +818.0 / +881.4 / +914.3 ps | +818.0 / +881.4 / +914.3 ps | `release-1.1` |
| Hold, both modes, SS / TT / FF | >= 0 | +32.3 / +18.9 / +12.9 ps | +32.3 / +18.9 / +12.9 ps | `release-1.1` |
| Clock-pin slew at TT | at most 60 ps | 27.5 ps | 27.5 ps | `release-1.1` |
| Static IR drop, VDD / VSS | at most 2.5% | 1.51% / 1.64% | 1.51% / 1.64% | `release-1.1` |
| Router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean | `release-1.1` |
| Bench runs, gate-level runs | all pass | 7 of 7, 14 of 14 | 8 of 8, 16 of 16 | `release-1.1` |
| Coverage, lines / branches | at least 90% | 99.9% / 98.8% | 99.9% / 98.8% | `release-1.1` |
| Mutants caught, all / control | at least 85% / 70% | 93% / 100% | 93% / 100% | `release-1.1` |
| Power, workload at SS | (estimate) | 122.7 mW | 122.7 mW | `release-1.1` |
| Die area | 56,400 to 56,950 um2 | 56,949.2 um2 | 56,949.2 um2 | `release-1.1` |
| Utilization at the floorplan, aspect | 52% +/- 1, 1.3 | 52.03%, 1.300 | unchanged | `release-1.1` |
| Synthesized cells | at most 1.5 x the planned 100,000 | 67,866 | 67,678 (patched RTL) | `release-1.1` |
| SLVT share | at most 28% of cells | 7.4% | unchanged | `release-1.1` |
| Spare cells | 2%, every cell within 25 um | 1,880 (2.16%), worst 20.1 um | 3 used, 1,783 free | `release-1.1` |
| Scan chains | 16, chain 15 fabric only | 15 x 817-818 core, 239 fabric | unchanged | `release-1.1` |
| Keep-out at the hot spot, 50 / 75 / 100 / 150 / 300 um / semi-infinite | at least 95% of the peak at every thickness | 93.8% / 94.97% / 95.5% / 96.1% / 96.5% / 96.9%, missed at 50 and 75 um | unchanged | `release-1.1` |
| Respin spare cells per change | at most 30 | | tie 1, sticky 2 | `release-1.1` |
| XOR below M1 against the base | empty | | 0 differences on 35 layers | `release-1.1` |
| Equivalence of each step to its patched RTL | proved | | tie and respin proved (exit 0) | `release-1.1` |

Every timing and power figure that involves a macro is an estimate, because the kit's macro views are typical
only. The block is one flat level, so flat timing across a hierarchy does not apply. The respin's cells are the
base's, so its cell, Vt and scan figures are the base's. The keep-out's figure at 75 um is 94.97%, which the check
prints as 95.0% and fails.

The keep-out stands from (86.60, 111.12) to (110.60, 147.12) um. The block's peak rise lies in the cost table at
(110.6, 108.1) um, 3 um south of the keep-out's south-east corner, at every thickness, and that corner is the
keep-out's hottest point. The integration notes give the model and the figures for placing the monitor.

Release 1.0 (commit e4c7565, run `release-1.0`) had the keep-out from (145.04, 160.00) to (169.04, 196.00) um and
signed off both revisions with setup +43.3 ps and hold +8.2 ps at SS and FF, 1.51% / 1.74% of IR drop, 122.4 mW,
1,860 spare cells and the respin on 1 + 2 spare cells. On the temperature estimate its keep-out reads 74.2% of
the peak at 50 um and 83.0% semi-infinite, with the peak on the shared edge of columns B and C at (88, 129) um.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the lock check, the testbench, the respin's bench on its patched RTL, the mutants and coverage through
the sign-off command, synthesis, the layout flow through global placement with its own stops (an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence proof of
the placed netlist against the RTL, the early sign-off check on the placed DEF, the floorplan and scan check, the
four-state reset check, the scan shift simulation and the model's hand-worked cases. Each check of our own also
runs once on a bad input, where it must fail. It took 11 minutes (657 s) on a clean clone of 77ebf54 with an
empty HOME, beside the release run, and 14 minutes (845 s) on a clean clone of 9702f2f.

`make signoff` rebuilds both revisions from a clean checkout and signs both off: the base to GDS with our own
checks (floorplan and keep-out, Vt share, spares, room for the respin, scan shift, reset X check) and the full
sign-off, then the hot-spot check on the run's power and its bad input, release 1.0 built again from its commit;
then the respin's two stages on the base's routed database, their equivalence proofs, the XOR below M1, the spare
cells used and left, and the respin's full sign-off; then the hand-off views of both revisions (`make handoff`,
see the integration notes); and last the test of the negative proof, the respin netlist against the unpatched
RTL. A check of our own whose miss `signoff/pending` lists (the hot-spot ratio and the negative proof) prints its
failure and reports it as open. The release run took 86 minutes on 8 cores, and the negative proof from a reset
adds about 43 minutes on 4 threads. It is not part of CI. `SIGNOFF_FLAGS=--release` applies the release bars.
`make check-hotspot-placed` judges a placed layout's keep-out with an earlier run's cell powers.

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

The bench took 16.4 s of processor time for the base's seven runs and 22.1 s for the respin's eight in run
`release-1.1` (the `rtl_simulation_s` figure of the sign-off bench check, compile time not counted), under the
40 s that the check asks for, so the pending row on the bench time was removed.

Open (the misses stand in `signoff/pending`):

- The keep-out's hottest point reads 93.8% of the block's peak rise at a 50 um substrate and 94.97% at 75 um,
  against 95% at every thickness (95.5% to 96.9% from 100 um to semi-infinite). The peak lies in the cost table
  3 um from the keep-out's corner, half the table's height, and none of the four arrangements compared comes
  closer (run record Keep-out in a spine between columns B and C).
- The temperature estimate is defined on a 1 um grid and with the requirements' macro powers. A finer grid or
  tables of lower power read the keep-out lower (design review rows 28 and 29).
- The proof of the respin netlist against the unpatched RTL ends with no answer (exit 2) rather than a
  counterexample, also when it starts from both resets low, where it spent 2,588 s of its 3,600 s limit looking
  for a relation between the registers. Its test takes only a counterexample, so it fails and is reported as
  open. The release run used the earlier test, which accepted no answer. The respin record (Negative proof from
  a reset) gives the runs and why neither change reaches a port soon after a reset. The bench tells the
  revisions apart.
- `make respin-room` times the respin's paths with the router's own extraction, which read 137.5 ps on a trial
  where the sign-off parasitics gave 60.1 ps (design review row 30).
- Two mutants survive and one is set aside by the check's rule. None can be seen at the ports, as
  `tb/README.rst` shows for each.
- Every macro timing, power and IR figure is an estimate, because the kit's macro views are typical only.
