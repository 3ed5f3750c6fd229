# henc

`henc` is the context-clustered literal Huffman encoder of one engine of a web-content compression accelerator. For
each meta-block it counts the literals of 64 contexts in sixteen 256x64 SRAM banks, clusters the context histograms
into at most 16 clusters with eight cost lanes, builds a 15-bit length-limited canonical code for each cluster and
codes the meta-block's second pass onto a 64-bit output stream. It is one flat block in ASAP7 with 24 SRAM macros,
clocked at 1.0 GHz (`clk_core`) and 800 MHz (`clk_fabric`).

The same RTL, outline, pins and macros also make a 1.1 GHz grade (`henc_1100`, `make GRADE=1100`). For the chip's
array of sixteen engines, the 1.0 GHz grade also comes in a compact outline (`henc_compact`, `make
OUTLINE=compact`), placed from 62% utilization instead of the requirements' 52%, on a die 15.8% smaller (table).
Each of the three layouts comes in two revisions: the base, and a metal-only respin in which equal merge costs go
to the later table entry and the status reply gains a sticky length-limit bit.

![Routed layout of henc, 1.0 GHz grade](doc/henc_layout_small.png)

Routed base of the 1.0 GHz grade, run `release-1.5`, drawn by `make picture-route` (`PICTURE_WIDTH=800`).
Full-size pictures of all layouts and density maps are in `doc/`.

## Results

Release 1.5 mends two status-bit faults and the cost lane's reset check, and times the fall of `tok_ready` and
`out_valid` behind their reset pins. The 1.0 GHz and compact layouts come from commit f4bccd1 (run `release-1.5`).
The 1.1 GHz grade's layout, which times the running minimum as the respin's tie stage has it, comes from 6662c1a
(run `release-1.5-1100`). All were made at `THREADS=5` and signed off with `SIGNOFF_FLAGS=--release`. The run
record Releases gives each run's commit and reports, and earlier releases.

| Target | Limit | `henc` | `henc_1100` | `henc_compact` |
| --- | --- | --- | --- | --- |
| Sign-off, base / respin | SIGNOFF PASS | PASS / PASS | PASS / PASS | PASS / PASS |
| Setup, func, SS / TT / FF | at least 0 | +49.4 / +254.0 / +319.6 ps | +24.0 / +221.0 / +263.2 ps | +27.1 / +233.6 / +322.5 ps |
| Hold, func, SS / TT / FF | at least 0 | +31.8 / +19.2 / +12.3 ps | +31.6 / +20.9 / +12.7 ps | +32.7 / +19.2 / +12.4 ps |
| Reset pin to `tok_ready` / `out_valid` fall, SS | within the reset bound | 397.1 / 304.0 ps | 307.1 / 316.4 ps | 344.0 / 337.8 ps |
| Count-to-build cycles, workload | at most 50,000 | 23,258 | 23,258 | 23,258 |
| Workload power at SS (estimate) | at most 90 mW (`henc_1100` 95) | 82.5 mW | 86.3 mW | 82.7 mW |
| SLVT share of the routed cells | at most 28% | 8.4% | 9.3% | 7.6% |
| Static IR drop, VDD / VSS | at most 2.5% | 1.33% / 1.45% | 1.44% / 1.56% | 1.35% / 1.56% |
| Synthesized cells, buffers and ties aside | at most 150,000 | 67,919 | 68,537 | 67,919 |
| Die | 56,400 to 56,950 um2 (compact 47,400 to 48,000) | 56,949 um2 | 56,949 um2 | 47,955 um2 |
| Router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| Keep-out at the hot spot, 50 um substrate | at least 95% of the peak rise | 93.92%, missed | 93.95%, missed | 93.67%, missed |
| Spare cells, farthest cell from a group | at least 2%, within 25 um | 2.12%, 19.9 um | 2.13%, 19.8 um | 2.34%, 17.9 um |
| Respin: spare cells (tie, sticky), XOR below M1, proofs | at most 30 a change, empty, exit 0 | 1, 2, empty, exit 0 | 1, 2, empty, exit 0 | 1, 2, empty, exit 0 |
| Running minimum with the tie stage | at least 40 ps (our own) | +119.7 ps | +133.9 ps | +56.6 ps |

The reset falls are timed against one core period less the port's output budget. The cycle count is the
workload's largest count-to-build latency on the RTL bench. The respin's spare cells count for each change,
and its layers below M1 must equal the base's. The running minimum is the setup slack of the minimum
search with the respin's tie change in place.

## Building and testing

`build/` holds every output. Make it a link to a folder outside the checkout ([DEVELOPERS.md](DEVELOPERS.md)). The
test command, which CI runs from a clean checkout, is

    make ci

For the 1.0 GHz grade it runs the sign-off command's lock, bench, mutant and coverage checks, synthesis, the layout
flow through global placement, the placed netlist's equivalence proof, the early sign-off check, our own floorplan,
reset, scan shift, reset arc and cost-lane checks (each also on a bad input) and the model's cases. The other two
layouts run the layout steps and checks in makes of their own beside it. Every placed DEF must match release 1.5's
byte for byte. CI took 1,181 s on a clean clone of 372455a with an empty HOME (run `ci-29`).

`make signoff` rebuilds both revisions of a layout from scratch to GDS, signs both off and writes the hand-off
views (`make handoff`, see the integration notes). Add `GRADE=1100` or `OUTLINE=compact` for the other layouts and
`SIGNOFF_FLAGS=--release` for the release limits. DEVELOPERS.md lists what each make runs. One make needs about 22
GiB at its peak, so two side by side fit in 47 GiB and three do not (run record Power recovery).

The project needs the installed sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools
listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, `patch` and Python 3. `make
check-tools` lists anything missing.

## Status

The block is not signed off. The sign-off command passes on both revisions of all three layouts, but two checks
of our own miss and stand in `signoff/pending`:

- `hotspot_ratio`: the monitor's keep-out misses 95% of the peak rise at a 50 um substrate on every layout (table),
  and at 75 um on the compact outline (94.86%). Each layout lists its own figure, below which its check fails. The
  peak lies in the cost table, and no arrangement tried comes closer (run record Keep-out in a spine between
  columns B and C). With each macro at its power-run figure, the 1.0 GHz keep-out reads 80.32%.
- `respin_negative_proof`: the proof of each respin netlist against the unpatched RTL ends
  with no answer (exit 2) instead of a counterexample. The bench tells the revisions apart (run record Respin
  stages on the routed base, section Negative proof from a reset).

The power goals are met on the kit's abstract macro model, which charges clock energy on every edge; compiled
SRAMs gate their own clocks, so the macro clock gates would save about nothing there. Other weaknesses: the
compact outline's ungated partner table clock pin, with 54.4 ps of slew at TT against our own 60 ps stop (design
review row 63), no memory test port (row 68), and two surviving mutants with one set aside (`tb/README.rst`). The
figures come from runs `release-1.5` and `release-1.5-1100`.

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
| `signoff/` | sign-off configurations, the specification's locked limits and the list of open misses (`pending`) |
| `doc/` | the plan (specification, floorplan, clocking), the interface, the design review, integration notes, pictures |
| `runs/` | run table (`runs.csv`), run records and the recorded sign-off figures (`signoff.csv`) |
