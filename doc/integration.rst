Integration notes
=================

``henc`` is delivered as one hard block with its signal pins on the die edges and its supply pins on M9. These
notes give what the chip needs beyond the interface note. Every figure names the run that produced it.

Outline and pins
----------------

* Core 267.14 x 205.47 um, die 271.46 x 209.79 um (first full sign-off run). The die adds 2.16 um on each side
  for the pins.
* Token port and ``clk_core`` on the west edge at mid height, the output stream and ``clk_fabric`` on the east
  edge, resets and scan on the south edge. Signal pins are on M4 (131) and M5 (36).
* Signals route on M1 to M7. M8 and M9 carry the supply mesh, whose M9 straps are the VDD and VSS pins (25
  shapes each).

Keep-out
--------

The chip's thermal and process monitor sits in a 24 x 36 um keep-out whose east edge is 29 um in from the core's
east edge and whose north edge is 38 um below the core's north edge. The block places no cell there and routes
nothing below M6. The workload's power map puts the block's hot spot over the histogram bank columns B and C
(x 80 to 100 um from the die origin), at about 3.0 uW/um2, while the keep-out's area draws about 0.2 uW/um2 (first
full sign-off run, ``make power-map``). The monitor therefore reads a cool part of the engine.

Clocks and resets
-----------------

* ``clk_core`` (1.0 GHz) and ``clk_fabric`` (800 MHz) are asynchronous. The block's own trees give ``clk_core``
  an insertion delay of about 264 ps at SS and ``clk_fabric`` about 136 ps. Port budgets count from the mean
  arrival at the registers.
* Both resets are asynchronous, active low, and each resets the whole engine. A pin must stay low for at least
  5 ns with both clocks running.
* Scan: 16 chains, ``scan_in[i]`` to ``scan_out[i]``, shifted at 100 MHz with ``scan_en`` and ``test_mode`` high
  and both resets released. Chain 15 holds the fabric domain alone. Chains invert an even or odd number of times,
  as the chain report of the layout flow gives.

Power
-----

* Workload power at SS is 122.9 mW, of which 111.0 mW is in the macros (first full sign-off run). Macro power is
  an estimate, because the kit's macro views are typical only.
* Static drop inside the block is at most 2.5% of the supply per rail, fed at the M9 pins. The block measured
  1.51% on VDD and 1.64% on VSS after the grid change for the output FIFO (clock slew and supply drop record).
  The chip's own drop adds to it, so the chip's share is what the chip's budget leaves after these figures.

Spare cells
-----------

Spare groups of 20 cells (logic gates, ties and two scan flops on ``clk_core``, on the chains) stand on a grid
so that every cell is within 25 um of one. They are named ``spare_NN_*``. The first full sign-off run had 1,840
spare cells in 92 groups, 2.17% of the instances, with the farthest cell 20.1 um from a group.
