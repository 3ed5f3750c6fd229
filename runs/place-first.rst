First placement of the full design
==================================

This is the first run of the layout flow on the real RTL (top level from commit 885b284 with the units that
had landed by then), through the floorplan, the supply grid, the scan swap, global placement, spare groups,
chain stitching and legalization. The netlist came from the project's synthesis script at its defaults
(``N_LANES`` = 8). ``design.json`` did not exist yet, so synthesis was started by hand on ``rtl/*.sv`` with
``constraints/henc_func.sdc`` instead of through ``make synth``. Placement read the same constraints, which were
still a working copy and not committed.

Floorplan
---------

The core follows from the netlist. Synthesis gave 7,510.2 um2 of standard cells, and the macros take 19,091.9
um2, so 52% utilization needs 51,158 um2. At an aspect of 1.3 that is 735 rows of 4,778 sites, a core of 258.01
x 198.45 um, and the die adds 2.16 um on each side for the pins. The flow prints the derivation::

    FLOORPLAN cells 7510.2 um2, macros 19091.9 um2, core 258.01 x 198.45 um (735 rows of 4778 sites)

Bank b of the histogram is in column b / 4 (A to D, west to east) and row b % 4, counted from the south. Column A
and C are mirrored (MY) so that A and B face lane channel 1 and C and D face lane channel 2, and B and C stand back
to back. The zones came out as follows (core coordinates from the die origin):

=====================  ==================  ==========================================================
Zone                   x (um)              Content
=====================  ==================  ==========================================================
ingress                2.2 to 28.2         token pins at mid height
column A               28.2 to 44.9        banks 0 to 3, MY
lane channel 1         44.9 to 69.9        25 um
columns B and C        69.9 to 103.3       banks 4 to 7 (R0) and 8 to 11 (MY), back to back
lane channel 2         103.3 to 128.3      25 um
column D               128.3 to 145.0      banks 12 to 15, R0
sequencer and tree     145.0 to 174.0      both 64x28 tables at mid height, the 256x32 work macros
                                           above and below them, all against code table 0
coding                 174.0 to 260.2      code table 0 (MY), packer channel with the keep-out, code
                                           table 1 (R0) flush east, both FIFO macros at the south edge
=====================  ==================  ==========================================================

The keep-out is placed at (207.17, 126.61) to (231.17, 162.61) um, 29 um from the core's east edge and 38 um
below its north edge. Each macro has a 2.16 um halo. A bank has 75 inputs, which at five hold buffers an input need about 33 um2,
against about 525 um2 of channel beside each bank (half of a 25 um channel along its 42 um edge).

Results
-------

=====================================  ======================  ==========================================
Figure                                 Value                   Note
=====================================  ======================  ==========================================
Standard cells after legalization      62,920                  without taps, with 1,480 spare cells
Utilization at the floorplan           51.95%                  netlist cells and macros over the core
Utilization after placement            55.3%                   with taps, repair buffers and spares
SLVT share                             11.8% of cells          limit 28%
clk_core setup at SS                   WNS -317.1 ps           TNS -48,166 ps, ideal clocks
clk_fabric setup at SS                 WNS +303.3 ps           no failing endpoint
Scan                                   9,368 flops swapped     4 reset synchronizer flops stay unscanned
Chains                                 15 of 618 or 619        chain 15 holds the 239 fabric flops alone
Spares                                 74 groups of 20         2.35% of instances, every cell within 25 um
Trial global route                     4,946 overflow          2.7% of the die over capacity, most on M6
Static drop estimate                   7.4 mV (1.2%)           default activity, see below
=====================================  ======================  ==========================================

The floorplan check passed all eight targets::

    PASS utilization: 51.95% of the core at the floorplan (target 52% +/- 1)
    PASS keep-out: (207.17, 126.61) to (231.17, 162.61) um
    PASS scan chains: 16 chains, core 618 to 619 flops, fabric 239
    PASS spares: 1480 spares, 2.35% of 62944 instances, 0 cells beyond 25 um

The early sign-off run on the placed DEF reported SIGNOFF PARTIAL with lock, placement (taps), sdc, constrained
and exceptions passed, against a local configuration that pointed at the hand-made netlist.

Setup at SS
-----------

The clock misses by 317 ps, and synthesis already estimated 237 ps short with ideal clocks, so most of the miss
comes with the netlist. The failing endpoints are 440 in the cost lanes, 194 in the histogram, 58 in the tree
builder, 8 in the ingress and 1 in the sequencer. The worst paths run from a bank's read word into a lane's
operand word and into the bank's own write data::

    -317.1  u_hist.g_bank[10].u_count.read_word[34] -> g_lane[6].u_lane.symbol_word[38]
    -306.7  u_hist.g_bank[5].u_count.read_word[50] -> u_hist.g_bank[5].u_ram.u_macro/wd_in[62]

Each lane takes the full 64-bit words of all 16 banks (``sweep_data``) and selects its operands itself, so
1,024 bits reach every lane from across the field. The plan captures
the word in the channel that faces its bank and sends one 16-bit count across. This belongs to the RTL, and the
floorplan cannot mend it.

Congestion and the bank gaps
----------------------------

A trial global route of the placed design (not part of the flow) showed the same cause. The overflow lay over
columns A and B at the height of the token pins, almost all of it east-west. The first floorplan spread the
spare height evenly above, below and between the banks. We moved the top and bottom banks flush with the core
edges, so that the three gaps between the banks became about 10 um wide. They keep their soft blockages and
carry east-west wires on M2 and M4 as well as M6.

We also tried a region that held ``u_ingress`` in the ingress zone beside its pins. The placer had put it near
the packer, and holding it west made both congestion and timing worse, so the region was dropped.

==============================  =============  ===============  ===========
Floorplan                       Overflow       Die over 100%    WNS (ps)
==============================  =============  ===============  ===========
even gaps                       6,245          5.5%             -293.8
banks flush, three wide gaps    4,946          2.7%             -317.1
same, ingress held west         10,706         5.2%             -540.9
==============================  =============  ===============  ===========

The same trial route stopped at first on two pins in one place (``test_mode`` and ``scan_in[14]``). Stitching
moves each scan pin below the end of its chain and had put one onto a pin that the pin placer had chosen. Scan
pins now keep three tracks clear of every other pin, and the floorplan check fails on pins that share a place,
as it did on that layout.

Supply grid
-----------

The grid has the kit's M1 and M2 rails, M5 straps at 2.7 um, M6 at 5.4 um, M7 at 5.4 um, and an M8/M9 mesh at
10.8 um whose M9 straps are the VDD and VSS pins. The first grid used the kit's 5.4 um on M5, 10.8 um on M7 and
21.6 um on M8/M9. We estimated the static drop with the macros at their stated powers and the default activity
for the cells (117 mW in all), fed at every M9 strap:

=======================================  ===============  ===============
Grid                                     Worst VDD drop   Average
=======================================  ===============  ===============
M5 5.4, M7 10.8, M8/M9 21.6 um           24.7 mV (3.9%)   3.7 mV
M5 2.7, M7 5.4, M8/M9 10.8 um            7.4 mV (1.2%)    0.9 mV
=======================================  ===============  ===============

These figures are estimates. The activity is not the workload's, the wire resistances are the flow's layer
values rather than the kit's, and the macro views are typical only.

Checks of the flow
------------------

Each check that stops global placement was seen to fail once:

* a constraint file with objects that do not exist stopped it on the five commands that matched nothing,
* a constraint file without the ``tok_ready`` output delay stopped it on that port,
* code table 1 moved over the keep-out was reported as leaving the core and overlapping the keep-out,
* an instance with its VDD pin taken off the net was reported as not connected.

``make test-check-floorplan`` turns bank 0 to R0, drops the keep-out's M3 blockage and moves ``clk_core`` to the
south edge, and the check fails on exactly those three targets.

Not checked
-----------

* Hold, clock skew and the shift mode were not timed. Clocks are ideal at this stage.
* Detailed routing was not run, so the M7 straps of 0.288 um and their via arrays are unchecked against the
  design rules, and so are the pin shapes.
* The spare count allows 10% more instances for the clock tree and hold repair. The 2% must be checked again on
  the routed design.
* The path from ``rst_fabric_n`` to ``tok_ready`` missed its 550 ps budget by 72 ps in the first placement, with
  both reset pins at the south-east. It met in the final placement, but nothing holds the reset pins in place.
