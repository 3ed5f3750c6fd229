Placement after the lane operand change
=======================================

The first placement (see the record of the first full-size placement) failed on the paths from the banks into
the lanes, and its congestion lay over the histogram columns, because every lane took all 16 bank words. The RTL
now captures a lane's operands in the channel that faces their banks and sends one 16-bit count a cycle (commit
389f05b). We placed commit 521a96d with the same flow and settings. Synthesis ran from ``design.json`` through
the project's synthesis script, and placement read the committed ``constraints/henc_func.sdc``.

The netlist grew to 8,349.2 um2 of cells, so the core grew to 261.85 x 201.42 um (746 rows of 4,849 sites) at
the same 52%::

    FLOORPLAN cells 8349.2 um2, macros 19091.9 um2, core 261.85 x 201.42 um (746 rows of 4849 sites)
    PLACED 67229 cells, 8.2% SLVT, utilization 55.3% with taps and macros
    PLACED clk_core setup WNS -114.4 ps, TNS -2167.0 ps at SS

==================================  ====================  ====================
Figure                              First placement       After the change
==================================  ====================  ====================
Cell area from synthesis            7,510.2 um2           8,349.2 um2
Standard cells after placement      62,920                67,229
SLVT share                          11.8%                 8.2%
clk_core WNS at SS                  -317.1 ps             -114.4 ps
clk_core TNS at SS                  -48,166 ps            -2,167 ps
Failing clk_core endpoints          701                   99
clk_fabric WNS at SS                +303.3 ps             met
Trial global-route overflow         4,946                 88
Die over routing capacity           2.7%                  0.3%
Spares                              1,480 (2.35%)         1,640 (2.44%)
Static drop estimate, VDD           7.4 mV                7.4 mV
==================================  ====================  ====================

All eight floorplan targets passed, with 715 or 716 flops on each core chain and the 239 fabric flops on chain
15. The remaining misses are 55 endpoints in the lanes and 44 in the histogram, on the new per-channel counts
that cross to the lanes::

    -114.4  u_hist.g_channel[1].g_lane[2].send_index[1] -> g_lane[2].u_lane.symbol_count[15]

The path selects the count in the channel (about 370 ps), crosses to the lane through four repeaters (about
320 ps) and adds the other channel's count in the same cycle (about 350 ps). The crossing itself fits in a
cycle, so a register where the count arrives at the lane would take the add out of it. That change is left to
the RTL.

Not checked: hold, the shift mode and routing, as in the first record. The drop estimate uses the default
activity and the flow's own layer resistances.
