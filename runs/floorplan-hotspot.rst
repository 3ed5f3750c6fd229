Keep-out at the hot spot, on the frozen outline
===============================================

The base that signed off at c449035 had its monitor keep-out over the packer channel, where its tiles read
0.19 uW/um2 against 2.85 over histogram columns B and C (power map of run ``signoff-pass``). We moved the keep-out
to the densest tile of the map, fixed the outline in the flow settings, put the test-mode reset bypass behind a
wrapper, and closed the layout again. The floorplan is derived in the plan (Floorplan, Keep-out).

Layouts
-------

Each layout ran ``make place cts route finish gds`` from the same synthesized netlist (67,890 cells, 9,467.8 um2
of cells, 52.03% of the frozen core).

======================================  ==============  ==============  ==============
Figure                                  first layout    860dfe5         c2e1a69
======================================  ==============  ==============  ==============
Placed setup WNS at SS, clk_core        -103.6 ps       -103.6 ps       -122.8 ps
Placed TNS                              -2,017 ps       -2,022 ps       -2,033 ps
After the tree, setup / hold at SS      +11.9 / +16.8   +19.8 / +21.1   +21.6 / +14.2
Routed setup SS / FF                    +33.5 / +274.4  +46.9 / +288.2  +36.1 / +327.2
Routed hold SS / FF                     +32.9 / +12.6   +31.4 / +12.8   +28.1 / +10.6
Router violations, wiring faults        0, 0            0, 0            0, 0
Running minimum, worst path at SS       +180.2 ps       +180.2 ps       +190.6 ps
Spare group for the tie change          3.3 um          3.3 um          8.8 um
Spare group for status bit 32           13.2 um         0.4 um          0.7 um
======================================  ==============  ==============  ==============

The slack figures are the flow's own, with its extraction. The first layout (the floorplan of 860dfe5 with the
spare anchor of c449035) met timing, but its spare group
with the cells of the sticky change stood 13.2 um from the status register, over the 10 um that the respin
room asks for, because the group was anchored at every ``u_pack`` cell with ``status`` in its name. The anchor
is now the register itself (``u_pack.fifo_data[32]``), which brought a group to 0.4 um.

The floorplan review of the second layout (design review rows 23 to 26) found the running minimum's 83 cells in
the packer channel, 40 um from the partner table, and no way for the monitor's wires out of the keep-out in the
abstract. The third layout holds ``min_select`` in a placement region at the tables' pins and blocks the strip
north of the keep-out on M1 to M5 up to the die's edge. Its placement came out 19 ps worse and its routed setup
10 ps worse than the second, still with 36 ps to spare, and the loop itself gained 10 ps.

First sign-off of the new floorplan
-----------------------------------

The full sign-off of the second layout (``make signoff`` with ``--record``) was stopped after 55 minutes, once
every check but DRC had reported. All passed except one::

    FAIL  crossings    7 of 8 items passed, 316 s
        fail other/rst_core_n: rst_core_n, rst_fabric_n: matches no crossing that an earlier entry has not taken

On the routed netlist the crossings search finds no path from a reset pin past the AND of ``reset_bypass``
while ``test_mode`` is held at 0, so the entry that took the bypass paths on a reason matched nothing and was
removed from both configurations. A run of the same check on the synthesized netlist of the same RTL had still
followed the pins through the gate (2,722 unlisted crossings), so the entry stood until this run.

The same run gave the static drop with the tables under the keep-out. The worst VSS point is now the cost table
(11.0 mV, 1.75% of 0.63 V), where the c449035 run had the FIFO register file at 1.64%. VDD stays at the FIFO
(9.5 mV, 1.51%). Both stay under 2.5%.

Checks of the third layout
--------------------------

``signoff run signoff/henc.toml --only crossings,slack,clocks,electrical,structure`` on the third layout::

    PASS  structure    6 of 6 items passed, 125 s
    PASS  crossings    7 of 7 items passed, 297 s
    PASS  electrical   13 of 13 items passed, 1277 s
    PASS  slack        39 of 39 items passed, 1279 s
    figures: period_ns=1 setup_slack_ns=0.043327 hold_slack_ns=0.008196

Setup at SS / TT / FF was +43.3 / +253.5 / +343.1 ps and hold +27.2 / +17.0 / +8.2 ps, with a clock-pin slew
of 32.3 ps. The full sign-off of this layout is the release run (``runs/release-1.0.rst``).

Not checked here
----------------

* The hot-spot check needs the sign-off run's instance power, so it ran only with the release run.
* The densest tile is a property of the map's 20 um grid from the die's origin. Shifted grids or a window of
  the keep-out's own size put the peak over columns B and C (design review row 23, open).
