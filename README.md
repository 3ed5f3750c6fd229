# henc

`henc` is the context-clustered literal Huffman encoder of one engine of a web-content compression
accelerator. For each meta-block it counts the literals of 64 contexts in sixteen 256x64 SRAM banks, clusters
the context histograms greedily into at most 16 clusters with eight cost lanes, builds a 15-bit length-limited
canonical code for each cluster and codes the meta-block's second pass onto a 64-bit output stream in the fabric
clock domain. It is one flat block in ASAP7 with 24 SRAM macros, clocked at 1.0 GHz (`clk_core`) and 800 MHz
(`clk_fabric`). It comes in two revisions: the base, and a metal-only respin that takes equal minimum merge
costs to the later table entry and adds a sticky length-limit bit to the status reply.

It comes in two speed grades with `clk_core` at 1.0 GHz (`henc`) and 1.1 GHz (`henc_1100`, 909 ps), from the same
RTL, outline, pins, macros and keep-out; `make GRADE=1100` builds the faster grade in `build/1100/`. For the
chip's array of sixteen engines the 1.0 GHz grade also comes in a compact outline (`henc_compact`), laid out at
62% instead of 52% on a die of 249.10 x 192.51 um, 15.8% smaller; `make OUTLINE=compact` builds it in
`build/compact/`.

![Routed layout of henc, 1.0 GHz grade](doc/henc_layout.png)

Routed base of the 1.0 GHz grade of release 1.4, run `release-1.4-1000`, drawn by `make picture-route`: standard
cells and M1 to M5 in the router's layer colours, the supply mesh, M6, M7, fill and blockages hidden; histogram
banks green, the partner and cost tables olive, the work tables blue-grey, the code tables magenta, the FIFO
register files red; the keep-out and its corridor are the two empty boxes outlined in yellow.
`doc/henc_layout_1100.png` is the 1.1 GHz grade drawn the same way, and `doc/henc_density.png` and
`doc/henc_density_1100.png` give each grade's placement density on 2 um bins (blue low to red full, macros full).
`doc/henc_layout_compact.png` and `doc/henc_density_compact.png` are the compact outline's routed base drawn the
same way. The 1.1 GHz grade and the compact outline are drawn from run `release-1.4`. The 1.0 GHz grade's routed
DEF and pictures in `release-1.4-1000` are byte for byte those of `release-1.4`.

The 25 macro clock gates of release 1.4 cannot be seen at these pictures' size: each is a cell of 1.2 to
2.6 x 0.27 um beside its macro's clock pin, under the routing. `doc/henc_layout_gate.png` is a close-up, 30 x 20 um, of the
gate in front of bank 9's clock pin in the 1.0 GHz base (`PICTURE_VIEW=gate`, drawn from the routed DEF of run
`release-1.4-1000` by this repository's `flow/picture.tcl`), with wires hidden but the gate's clock input (yellow)
and its output, about 3.4 um long, to the pin (red).

![Routed layout of henc, compact outline](doc/henc_layout_compact.png)

## Release 1.4 (power revision)

Release 1.4 puts a clock gate in front of every macro clock but the partner table's (plan, section Power recovery;
run record Power recovery). All six levels come from commit 782fc00, built from two clean checkouts of it with
`make signoff THREADS=5 SIGNOFF_FLAGS=--release`: run `release-1.4` built the 1.1 GHz grade and the compact
outline side by side, and run `release-1.4-1000` the 1.0 GHz grade alone, because its make in `release-1.4` had
been stopped by the machine running out of memory. In both runs every placed DEF matched
`runs/release-1.4-placed.sha256` before the sign-off began, and the 1.0 GHz grade's routed DEF of
`release-1.4-1000` is byte for byte the one that `release-1.4` had routed before it stopped. All six levels gave
SIGNOFF PASS with the release bars, and every check of our own passed but the two listed misses (hot-spot ratio
with each layout's own figure, negative proof), which are reported as open. Each column's figures come from the
sign-off reports and logs of the run that it names.

| Target | Limit | `henc` | `henc_1100` | `henc_compact` |
| --- | --- | --- | --- | --- |
| Run | | `release-1.4-1000` | `release-1.4` | `release-1.4` |
| Sign-off verdict (`--release`), base / respin | SIGNOFF PASS | PASS (29) / PASS (30) | PASS (29) / PASS (30) | PASS (29) / PASS (30) |
| Workload power at SS, release 1.4 (estimate) | 90 / 95 / 90 mW | 82.5 mW | 86.2 mW | 82.3 mW |
| Workload power at SS, before (releases 1.2 / 1.3) | | 122.7 mW | 130.2 mW | 122.4 mW |
| Setup, func, SS / TT / FF | >= 0 | +23.9 / +275.5 / +349.2 ps | +32.1 / +209.4 / +256.1 ps | +27.3 / +254.3 / +338.3 ps |
| Hold, func, SS / TT / FF | >= 0 | +21.8 / +17.1 / +9.8 ps | +17.4 / +17.3 / +9.4 ps | +28.9 / +20.9 / +12.6 ps |
| Running minimum with the tie stage (`make respin-room`) | >= 40 ps | +89.5 ps | +73.3 ps | +63.2 ps |
| Register clock-pin slew at TT (sign-off clocks check) | at most 60 ps | 27.0 ps | 31.4 ps | 35.4 ps |
| Static IR drop, VDD / VSS | at most 2.5% | 1.33% / 1.45% | 1.44% / 1.56% | 1.35% / 1.56% |
| Router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| Die | 56,400 to 56,950 um2 (compact 47,400 to 48,000) | 56,949 um2 | 56,949 um2 | 47,955 um2 |
| Keep-out at 50 um (listed figure) | 95% | 93.90% (93.8); 95.03% at 75 um | 93.93% (93.8) | 92.67% (92.6), also 94.00 / 94.66% at 75 / 100 um |
| Spare cells, farthest cell | 2%, within 25 um | 1,840 (2.20%), 19.6 um | 1,860 (2.20%), 20.0 um | 2,040 (2.34%), 17.6 um |
| Respin spare cells, XOR below M1, proofs | 30 a change, empty, exit 0 | tie 1, sticky 2; 0 of 35; exit 0 | same | same |
| Gated macro clocks follow their enables (`make check-power-gates`) | no more edges than enabled | pass | pass | pass |
| Time of the make, peak memory | | 9,094 s alone; 21.6 GiB | 7,085 s beside the compact outline; not measured | 6,563 s beside the 1.1 GHz grade; not measured |

The release makes ran the scan shift check of commit 782fc00, which did not yet check the macro clock gates' test
enable (design review row 67). This repository's check was run on the placed and routed netlists of all three
layouts of `release-1.4` afterwards (run `scan-gates`): with `scan_en` high and every gate's enable held low, all
26 macro clock pins toggled with their clocks in every cycle, and its bad input, one gate's test enable tied low,
failed on that pin alone.

The workload power is the sign-off power check's total on the simulated workload at SS. It holds three parts:
the macros' Liberty power (32.0 mW at 1.0 GHz, 34.5 mW at 1.1 GHz, against 72.0 and 78.4 mW before), the 39.0 mW
that the specification's limits add for the macros (`[power] macro_mw`, the requirements' IR powers), and the
standard cells' Liberty power (11.5, 12.7 and 11.3 mW). Every figure of this revision is an estimate on the kit's
abstract macro model, which charges clock energy on every edge whether a macro is enabled or not. A compiled SRAM
gates its own clock, so on real macros the saving would be about the clock pins' load, no more than the gates'
own 0.2 mW.

## Release 1.3

Release 1.3 is commit 9f53e4f (run `release-1.3`, run record Compact outline). The compact outline was rebuilt
from one clean checkout by `make signoff OUTLINE=compact THREADS=7 SIGNOFF_FLAGS=--release`. Both levels gave
SIGNOFF PASS with the release bars, each record check passed 16 of 16, and every check of our own passed but the
two listed misses (hot-spot ratio with the outline's own figures, negative proof), which are reported as open.
The released grades' inputs changed since release 1.2 only in flow scripts and settings that their placement
reads without effect: CI placed both and checked that their placed DEFs were byte for byte release 1.2's
(`make check-release-place`), so their release-1.2 verdicts and figures below stand.

| Target | Limit | Compact base | Compact respin |
| --- | --- | --- | --- |
| Sign-off verdict (`--release`) | SIGNOFF PASS | PASS (29) | PASS (30) |
| Setup, func, SS / TT / FF | >= 0 | +32.1 / +242.6 / +321.0 ps | +32.1 / +242.6 / +321.3 ps |
| Setup, shift, SS / TT / FF | >= 0 | +831.1 / +890.3 / +920.2 ps | same |
| Hold, both modes, SS / TT / FF | >= 0 | +30.3 / +19.6 / +12.1 ps | same |
| Running minimum with the tie stage (`make respin-room`) | >= 40 ps | +65.3 ps | |
| Clock-pin slew at TT, port skew | at most 60 ps | 32.1 ps, 18.5 ps | same |
| Static IR drop, VDD / VSS | at most 2.5% | 1.51% / 1.68% | same |
| Router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean |
| Power, workload at SS (estimate) | | 122.4 mW | 122.4 mW |
| Die, utilization at the floorplan / placed / routed | 47,400 to 48,000 um2 | 47,954.6 um2, 62.00% / 66.23% / 67.98% | same |
| Cell area added after synthesis (hold, repair, resizing, clock tree, spares, taps) | | +2,753.7 um2 (+29.1%) | |
| Synthesized cells, SLVT share | 150,000, 28% | 67,866, 6.4% | 67,678 |
| Spare cells | 2%, within 25 um | 2,060 (2.35%), 17.6 um | 3 used, 1,954 free |
| Keep-out at the hot spot, 50 / 75 / 100 / 150 / 300 um / semi-infinite | 95% at every thickness | 93.62 / 94.81 / 95.37 / 95.91 / 96.38 / 96.79%, missed at 50 and 75 um (listed at 93.6 and 94.8%) | unchanged |
| Respin spare cells, XOR below M1, proofs | 30 a change, empty, exit 0 | | tie 1, sticky 2; 0 of 35; exit 0 |
| Bench, gate-level runs, coverage, mutants | | same RTL as 1.0 GHz | same RTL |

The compact keep-out stands from (77.60, 100.75) to (101.60, 136.75) um, and the peak rise lies in the cost table
at (101.6, 97.8) um, 3 um south of its south-east corner, as in the released outline. The outline closed on its
first floorplan, with one ECO stage added after its first sign-off for the slew of the scan enable's tree (run
record Compact outline). The integration notes give its pins and keep-out (section Compact outline).

## Release 1.2

Release 1.2 is commit 6ac797a (run `release-1.2`, run record Release 1.2). Both grades were rebuilt from one clean
checkout by `make signoff THREADS=7 SIGNOFF_FLAGS=--release` and the same with `GRADE=1100`, side by side. All four
levels gave SIGNOFF PASS with the release bars, each record check passed 16 of 16, and every check of our own
passed but the two listed misses (hot-spot ratio, negative proof), which are reported as open.

| Target | Limit | 1.0 GHz base | 1.0 GHz respin | 1.1 GHz base | 1.1 GHz respin |
| --- | --- | --- | --- | --- | --- |
| Sign-off verdict (`--release`) | SIGNOFF PASS | PASS (29) | PASS (30) | PASS (29) | PASS (30) |
| Setup, func, SS / TT / FF | >= 0 | +28.5 / +267.4 / +342.1 ps | same | +35.5 / +195.7 / +251.0 ps | same |
| Setup, shift, SS / TT / FF | >= 0 | +818.0 / +881.4 / +914.3 ps | same | +727.8 / +791.1 / +823.9 ps | same |
| Hold, both modes, SS / TT / FF | >= 0 | +32.3 / +18.9 / +12.9 ps | same | +31.8 / +20.0 / +12.9 ps | same |
| Running minimum with the tie stage (`make respin-room`) | >= 40 ps | +91.7 ps (1.0 ns) | | +70.7 ps (909 ps) | |
| Clock-pin slew at TT, port skew | at most 60 ps | 27.5 ps, 13.9 ps | same | 31.6 ps, 30.5 ps | same |
| Static IR drop, VDD / VSS | at most 2.5% | 1.51% / 1.64% | same | 1.58% / 1.72% | same |
| Router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| Power, workload at SS (estimate) | | 122.7 mW | 122.7 mW | 130.2 mW | 130.2 mW |
| Die, utilization at the floorplan / placed / routed | 56,400 to 56,950 um2 | 56,949.2 um2, 52.03% / 55.5% / 57.0% | same | 56,949.2 um2, 52.22% / 55.7% / 57.3% | same |
| Synthesized cells, SLVT share | 150,000, 28% | 67,866, 7.4% | 67,678 | 68,746, 6.7% | 68,935 |
| Spare cells | 2%, within 25 um | 1,880 (2.16%), 20.1 um | 3 used, 1,783 free | 1,840 (2.09%), 19.0 um | 3 used, 1,745 free |
| Keep-out at the hot spot, 50 / 75 / 100 / 150 / 300 um / semi-infinite | 95% at every thickness | 93.8 / 94.97 / 95.5 / 96.1 / 96.5 / 96.9%, missed at 50 and 75 um | unchanged | 93.9 / 95.0 / 95.6 / 96.1 / 96.6 / 97.0%, missed at 50 um | unchanged |
| Respin spare cells, XOR below M1, proofs | 30 a change, empty, exit 0 | | tie 1, sticky 2; 0 of 35; exit 0 | | tie 1, sticky 2; 0 of 35; exit 0 |
| Bench, gate-level runs, coverage, mutants | | 7 of 7, 14 of 14, 99.9 / 98.8%, 93% / 100% | 8 of 8, 16 of 16 | same RTL | same RTL |

Utilization at the floorplan is the synthesized cells and the macros over the core; placed (after legalization)
and routed it is every cell with taps and spares, and the macros, over the core, with fill left out (the floorplan
check's figures; the placed and routed figures of both grades were read again in run `compact-estimate`, on
layouts whose placed DEFs are byte for byte release 1.2's). Every figure that involves a macro is an estimate,
because the kit's macro views are typical only. The 1.1 GHz
grade closed on its first trial: synthesis at 909 ps and one clock-arrival target per table (run record Speed
grade 1.1 GHz). The keep-out stands from (86.60, 111.12) to (110.60, 147.12) um in both grades, and the peak rise
lies in the cost table at (110.6, 108.1) um, 3 um south of the keep-out's south-east corner.

Release 1.1 (commit 77ebf54, run `release-1.1`) moved the keep-out into the spine between columns B and C; its
1.0 GHz figures are those above.

Release 1.0 (commit e4c7565, run `release-1.0`) had the keep-out from (145.04, 160.00) to (169.04, 196.00) um and
signed off both revisions with setup +43.3 ps and hold +8.2 ps at SS and FF, 1.51% / 1.74% of IR drop, 122.4 mW,
1,860 spare cells and the respin on 1 + 2 spare cells. On the temperature estimate its keep-out reads 74.2% of
the peak at 50 um and 83.0% semi-infinite, with the peak on the shared edge of columns B and C at (88, 129) um.

## Building and testing

`build/` holds every output and is not committed; make it a link to a folder outside the checkout, as
[DEVELOPERS.md](DEVELOPERS.md) says. The test command, which CI runs from a clean checkout, is

    make ci

It runs the lock check, the testbench, the respin's bench on its patched RTL, the mutants and coverage through
the sign-off command, synthesis, the layout flow through global placement with its own stops (an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence proof of
the placed netlist against the RTL, the early sign-off check on the placed DEF, the floorplan and scan check, the
four-state reset check, the scan shift simulation with its check that `scan_en` opens every macro clock gate,
and the model's hand-worked cases. Each check of our own also runs once on a bad input, where it must fail.
Beside these, a second make takes the 1.1 GHz grade and a third the compact outline through synthesis,
placement, the placed netlist's equivalence proof, the early sign-off check, the floorplan check and the scan
shift simulation, and every layout's placed DEF is checked against release 1.4's (`make check-release-place`).
The three makes run at 5 threads each. `.ci/run` took 13 minutes (774 s) on a clean clone of e77ac0f with an
empty HOME (run `ci-20`).

`make signoff` (with `GRADE=1100` for the faster grade, `OUTLINE=compact` for the compact outline) rebuilds both
revisions from a clean checkout and signs both off: the base to GDS with our own checks (floorplan and keep-out,
Vt share, spares, room for the respin, scan shift and macro clock gates, reset X check) and the full sign-off,
then the hot-spot check on the run's power and its bad input, release 1.0 built again from its commit, the check
that every gated macro clock toggles no more than its enable opens (`make check-power-gates`) and its bad input;
then the respin's two stages on the base's routed database, their equivalence proofs, the XOR below M1, the spare
cells used and left, and the respin's full sign-off; then the hand-off views of both revisions (`make handoff`,
see the integration notes); and last the test of the negative proof, the respin netlist against the unpatched
RTL. A check of our own whose miss `signoff/pending` lists (the hot-spot ratio and the negative proof) prints its
failure and reports it as open. `SIGNOFF_FLAGS=--release` applies the release bars. The hot-spot check's bad
input, release 1.0 built again, is made by the released 1.0 GHz grade only; every layout also checks that a
reading below its listed figure fails (`make test-check-hotspot-listed`). None of this is part of CI. `make
check-hotspot-placed` judges a placed layout's keep-out with an earlier run's cell powers, and `make
hotspot-macro-run` shows the keep-out with each macro at its own power in the sign-off power run.

Memory and time. One make at a time is the safe way to sign off, and two side by side fit a 48 GB machine:

    make signoff THREADS=5 SIGNOFF_FLAGS=--release
    make signoff THREADS=5 SIGNOFF_FLAGS=--release GRADE=1100
    make signoff THREADS=5 SIGNOFF_FLAGS=--release OUTLINE=compact

In run `release-1.4-1000` the 1.0 GHz grade's make ran alone, and `scripts/peak_memory.py` sampled every 5 s the
resident memory (RSS) and the proportional memory (PSS, shared pages split) summed over the make's whole process
tree. The make peaked at 21.6 GiB RSS (21.4 GiB PSS) in the respin's full sign-off run, 282 s into it, while its LVS, RTL proof,
extraction and grid checks run side by side; the base's full run peaked at 18.6 GiB, 375 s into it, and
everything else the make runs stayed at or below 5.9 GiB. GNU time gave 12.8 GiB as the largest single process.
A sample every 5 s can miss a shorter peak. A make runs its sign-off runs one after the other, also under
`make -j` (`.NOTPARALLEL`), so one make needs about 22 GiB at its peak, two side by side up to 43 GiB if their
peaks meet, and three do not fit: in run `release-1.4` three makes side by side on this machine (47 GiB) ran it
out of memory. The 1.0 GHz grade's make took 9,094 s alone at 5 threads, the negative proof's 3,600 s
included; beside each other, the 1.1 GHz grade and the compact outline took 7,085 and 6,563 s (run
`release-1.4`).

The project needs the installed sign-off command `signoff`, the synthesis, layout, simulation and equivalence
tools listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, `patch` and Python 3. `make
check-tools` lists anything missing.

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

The RTL is frozen at commit cb2fa11, with two changes since:

- the test-mode reset bypass went behind the `reset_bypass` wrapper (0a58f83), because the crossings report of
  the c449035 run took the reset pins' paths through the bypass on a reason alone;
- release 1.4 put a clock gate in front of every macro clock but the partner table's (5f7b50c), because the
  specification's new power goals (90 mW, 95 mW at 1.1 GHz) were missed by 32 to 35 mW, and the breakdown of the
  released layouts put 72.0 of the 122.7 mW in the macros' Liberty power, charged on every clock edge while the
  workload enables the histogram banks 58% of the time and every other macro 11% or less; about 40 mW of idle clock was the only means that
  reached the goals (plan, section Power recovery).

The netlist of the changed RTL is proved equal to it by the sign-off command's equivalence check. Synthesis reports
67,819 cells at release 1.4, and the sign-off size check counts 67,735 with buffers and ties aside (run
`release-1.4-1000`). The outline is frozen at a core of 267.14 x 205.47 um (761
rows of 4,947 sites), which the floorplan stage holds and which stops it when the netlist is more than one point
off 52%. The compact outline has its own, 244.78 x 188.19 um (697 rows of 4,533 sites) at 62%, set in
`flow/henc_compact.cfg`.

`N_LANES` is 8. The requirements accept 6 to 12 lanes. The plan keeps 8 because 6 and 7 miss the worst-case
count-to-build bound (about 53,500 and 49,200 cycles against 50,000, the latter with under 2% to spare), and 8
came nearest the planned 50,000 cells at the first synthesis (53,029, against about 46,000 at 6 lanes of about
3,500 cells each). The planned size is therefore corrected to the frozen design: 67,907 synthesized cells at
freeze, grown from 53,029 by the path fixes of `runs/rtl-paths.rst`. The specification's cell limit is on
synthesized cells, at most 1.5 times its planned 100,000.

The bench took 16.4 s of processor time for the base's seven runs and 22.1 s for the respin's eight in run
`release-1.1` (the `rtl_simulation_s` figure of the sign-off bench check, compile time not counted), under the
40 s that the check asks for, so the pending row on the bench time was removed.

Open (the misses stand in `signoff/pending`). Every figure is release 1.4's unless it says otherwise:

- Keep-out: the hottest point of the keep-out misses 95% of the block's peak rise at the thinner substrates on
  every layout, and each layout lists its own figure, below which its check fails. The 1.0 GHz grade reads
  93.90% at 50 um and 95.03% at 75 um (run `release-1.4-1000`), the 1.1 GHz grade 93.93% at 50 um and 95.06% at 75 um, and the compact
  outline 92.67%, 94.00% and 94.66% at 50, 75 and 100 um (run `release-1.4`). In both grades the peak lies in the
  cost table 3 um south of the keep-out's south-east corner; in the compact outline it lies in the cells 3 um
  south of the cost table. None of the arrangements compared comes closer (run record Keep-out in a spine between
  columns B and C).
- The temperature estimate takes the macros at the requirements' IR powers (39 mW), on a 1 um grid. A finer grid
  or tables of lower power read the keep-out lower (design review rows 28 and 29). With each macro at its own
  figure in the sign-off power run (32.0 mW at 1.0 GHz, `make hotspot-macro-run`, run `hotspot-macro-run`) the
  peak moves into the ungated partner table under the keep-out's south-west corner, and the keep-out reads
  80.35%, 80.16% and 80.53% at 50 um on the 1.0 GHz grade, the 1.1 GHz grade and the compact outline (design
  review row 53; release 1.3's ungated reading was 65.9%, with the peak in the FIFO's register file).
- The power figures of release 1.4 rest on the kit's abstract macro model (section Release 1.4); on compiled
  SRAMs the macro clock gates save about nothing.
- The proof of the respin netlist against the unpatched RTL ends with no answer (exit 2) rather than a
  counterexample, also when it starts from both resets low, where it spent 2,588 s of its 3,600 s limit looking
  for a relation between the registers (run `release-1.1`). Its test takes only a counterexample, so it fails and
  is reported as open in every release make. The respin record (Negative proof from a reset) gives the runs and
  why neither change reaches a port soon after a reset. The bench tells the revisions apart.
- The ungated partner table's clock pin on the compact outline reads 54.0 ps of slew at TT routed, against our
  own 60 ps stop, and stands +24.7 ps from its target (run `power-final`, the layout of `release-1.4`). Its copy
  buffer is not sized (design review row 63).
- The compact outline's running minimum keeps +63.2 ps with the tie stage (run `release-1.4`), against +89.5 ps
  on the 1.0 GHz grade (run `release-1.4-1000`). Its registers stand outside the placement region between the
  tables in both outlines (design review row 48).
- Two mutants survive and one is set aside by the check's rule. None can be seen at the ports, as
  `tb/README.rst` shows for each.
- The block has no memory test port, and a memory test muxed in at the macro pins gets no clock from a closed
  gate (design review row 68).
- Every macro timing, power and IR figure is an estimate, because the kit's macro views are typical only.

A miswired test enable of a macro clock gate (design review row 67), open at release 1.4, is now caught by the
scan shift check on every layout, placed and routed (tests' Scan shift check, section Macro clock gates).
