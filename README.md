# henc

`henc` is the context-clustered literal Huffman encoder of one engine of a web-content compression
accelerator. For each meta-block it counts the literals of 64 contexts in sixteen 256x64 SRAM banks, clusters
the context histograms greedily into at most 16 clusters with eight cost lanes, builds a 15-bit length-limited
canonical code for each cluster and codes the meta-block's second pass onto a 64-bit output stream in the fabric
clock domain. It is one flat block in ASAP7 with 24 SRAM macros, clocked at 1.0 GHz (`clk_core`) and 800 MHz
(`clk_fabric`).

![Routed layout of henc](doc/henc_layout.png)

The picture is the routed design of run `signoff-pass`, drawn by `make picture-route`: the histogram field on
the left, the sequencer and tree macros in the middle, the two code tables on the right with the keep-out
between them.

## Targets and results

The base revision is **signed off**: a full sign-off run on commit c449035 gave SIGNOFF PASS at the block's one
level, and the project's own checks passed on the same layout (`runs/signoff-pass.rst`). The metal-only respin
is not built yet, so exit criteria 2 and 3 are still open.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Count-to-build cycles, sustained workload | at most 50,000 | 23,258 | `signoff-pass` (bench `test=workload`) |
| Setup, func, SS / TT / FF | >= 0 | +23 / +273 / +321 ps | `signoff-pass` |
| Setup, shift, SS | >= 0 | +818 ps | `signoff-pass` |
| Hold, both modes, SS / TT / FF | >= 0 | +31 / +20 / +12 ps | `signoff-pass` |
| Clock-pin slew at TT | at most 60 ps | 32.8 ps | `signoff-pass` |
| Static IR drop, VDD / VSS | at most 2.5% | 1.51% / 1.64% | `signoff-pass` |
| Router violations, DRC, LVS | none | 0, 0, clean | `signoff-pass` |
| Bench, gate-level runs | all pass | 7 of 7, 14 of 14 | `signoff-pass` |
| Coverage, lines / branches | at least 90% | 99.9% / 98.8% | `signoff-pass` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 90% / 100% | `signoff-pass` |
| Power, workload at SS | (estimate) | 122.4 mW | `signoff-pass` |
| Standard cells (planned about 50,000) | 1.5 x the planned size at synthesis | 67,907 synthesized, 85,483 placed | `signoff-pass` |
| Utilization at the floorplan, aspect | 52%, 1.3 | 52.04%, 1.300 (267.14 x 205.47 um core) | `signoff-pass` |
| SLVT share | at most 28% of cells | 6.4% | `signoff-pass` |
| Spare cells | 2%, every cell within 25 um | 2.15%, worst 20.0 um | `signoff-pass` |
| Scan chains | 16, chain 15 fabric only | 15 x 817-818 core, 239 fabric, all shift | `signoff-pass` |

Every timing and power figure that involves a macro is an estimate, because the kit's macro views are typical
only. The block is one flat level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the lock check, the testbench, the mutants and coverage through the sign-off command, synthesis, the
layout flow through global placement with its own stops (an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the equivalence proof of the placed netlist against the RTL,
the early sign-off check on the placed DEF, the floorplan and scan check, the four-state reset check, the scan
shift simulation and the model's hand-worked cases. Each check of our own also runs once on a bad input, where it
must fail.

`make signoff` rebuilds the block from a clean checkout to GDS, runs our own checks on the routed design and then
the full sign-off. It takes about an hour on 8 cores and is not part of CI.

The project needs the installed sign-off command `signoff`, the synthesis, layout, simulation and equivalence
tools listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and Python 3. `make
check-tools` lists anything missing. `build/` holds every output and is not committed.

## Repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `henc` |
| `sim/` | behavioural models of the five macro types and of the clock-gate cell |
| `model/` | reference model of the engine (SystemVerilog package) |
| `tb/` | self-checking top-level testbench |
| `tests/` | hand-worked cases, the reset X check and the scan shift check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts and settings by stage |
| `tools/` | everything that names a particular tool |
| `scripts/` | the project's own checks of the layout |
| `signoff/` | sign-off configuration and the specification's locked limits (a pending list stands here while an item is open) |
| `doc/` | the plan (specification, floorplan, clocking), the interface, the design review |
| `runs/` | run table (`runs.csv`), run records and the sign-off figures (`signoff.csv`) |

## Status

The RTL is frozen at commit cb2fa11. A later RTL change needs a reason from a report, a review or a failing
test. At freeze the synthesized standard-cell area is 9,470.1 um2 and the macro area 19,091.9 um2, which give a
core of 267.14 x 205.47 um at 52% and an aspect of 1.3.

Open:

- The crossings of the reset pins through the test-mode bypass muxes are listed with a reason and not verified
  by the sign-off command (`runs/signoff-first.rst`).
- The seven bench runs take 26 to 53 s, depending on the load of the machine, against the 40 s that the sign-off
  command asks for.
- Four mutants survive. Two cannot be seen at the ports, and two in the lanes' prefix adders were left undecided
  by the proof (`tb/README.rst`).
- The cell count is above the planned 50,000 at the smallest allowed `N_LANES` of 8, so `N_LANES` stays at 8.
- The metal-only respin for the two late changes, and the hand-off views (LEF, Liberty, SPEF, SDC) with the map
  of remaining spare cells, have not been built yet.
