Clock slew and FIFO supply drop
===============================

The first full sign-off run failed two layout checks, the clock-pin slew and the static drop on VSS::

    fail slew/func/TT: 117 ps (at most 60), spare_47_sdfhx1_1/CLK; 78 of 12500 pins over
    fail drop/VSS: 2.5719 % (at most 2.5), 16.2 mV at u_fifo.u_rf_lo.u_macro (244.178, 9.936)

We fixed both in the layout flow, one in the clock-tree stage and one in the power grid, and rebuilt from the
same synthesized netlist (commit a9631bc). The placement came out the same (77,201 cells, -126.2 ps at SS
before the tree), so the two runs differ only in these two steps. The new run was judged with
``signoff run signoff/henc.toml --only clocks,power,ir -j 6``.

Clock slew at the macro leaves
------------------------------

The macros' clock pins are taken off the clock nets before the tree is built. Each pin used to be hung on the
nearest register leaf afterwards. That leaf had been sized for its own registers (often a BUFx2 or BUFx3), and
then also drove a macro pin at the end of a wire of up to 44 um. We extracted the routed design at TT and
listed every clock pin over 60 ps. All 84 of them lay on seven leaves, and six of those leaves carried a
macro:

============================  ======  ==========  =================  ===================
Leaf net                      Driver  Pins over   Worst register     Macro on the leaf
============================  ======  ==========  =================  ===================
``clknet_leaf_346_clk_core``  BUFx2   8           117.6 ps           fakeram7_64x28
``clknet_leaf_317_clk_core``  BUFx3   15          90.4 ps            fakeram7_2048x39
``clknet_leaf_110_clk_core``  BUFx3   12          87.1 ps            fakeram_256x64
``clknet_leaf_157_clk_core``  BUFx3   12          86.4 ps            fakeram_256x64
``clknet_leaf_106_clk_core``  BUFx3   12          82.8 ps            fakeram_256x64
``clknet_leaf_79_clk_core``   BUFx3   12          82.6 ps            fakeram_256x64
``clknet_leaf_149_clk_core``  BUFx4   13          67.3 ps            none over 60 ps
============================  ======  ==========  =================  ===================

Leaf 346 is the one in the sign-off report. It drives the partner table, five lane registers and the two
flops of ``spare_47``.

The clock-tree stage now gives each macro clock pin a buffer of its own. It is a copy of the nearest leaf's
driver, fed from the same net as that driver and placed beside the macro's pin edge, so the macro keeps about
the latency it had. The register leaves keep the load that the tree builder sized them for. The tree
builder's own estimate of the worst clock slew at SS after the macros were joined fell from 191.9 ps to
104.3 ps.

FIFO supply drop
----------------

The FIFO register files are 6.08 um wide and sit on the core's south edge. Only the core grid's M5 straps
reached their M4 supply bars, and at a pitch of 2.7 um that is two straps a net on each file. The flow's own
estimate (``analyze_power_grid`` with default activity and the straps as sources) put both files above every
standard cell on the die, as sign-off did.

The grid script now gives the register files a macro grid of their own, with M5 straps of 0.12 um at a pitch
of 0.81 um (``fifo_m5_strap``), joined down to the files' M4 bars and up to the core's M6 straps. The other
macros keep the default grid. Nothing changed above M6, so the cut pitches for M6 to M7 and M8 to M9 still
hold. The estimate on the earlier routed database, with only the grid rebuilt, went from 2.27% to 1.27% on
VSS and from 2.15% to 1.84% on VDD.

Results
-------

Before is the first full sign-off run. After is the rebuilt layout with both changes.

====================================  ==========================  ==========================
Figure                                Before                      After
====================================  ==========================  ==========================
Clock-pin slew, TT (limit 60 ps)      117 ps, 78 of 12,500 over   32.8 ps, 0 of 12,500 over
Clock skew, clk_core                  68 ps                       39.6 ps
Static drop, VSS (limit 2.5%)         2.57% (16.2 mV)             1.64% (10.3 mV)
Static drop, VDD                      2.07% (13.0 mV)             1.51% (9.49 mV)
Power (workload, SS)                  122.9 mW                    122.4 mW
Flow, routed, setup func SS           +26.6 ps                    +17.8 ps
Flow, routed, hold SS / FF            +30.6 / +10.4 ps            +31.9 / +12.7 ps
Router violations                     0                           0
====================================  ==========================  ==========================

The flow rows of the before column come from our own rebuild of commit a9631bc, which is the same layout as
the first sign-off run. The worst points after the change are::

    pass slew/func/TT: 32.809 ps (at most 60), u_hist.g_channel[1].g_lane[1].hold_word[7]$_DFF_P_/CLK; 0 of 12500 pins over
    pass drop/VSS: 1.6406 % (at most 2.5), 10.3 mV at u_fifo.u_rf_lo.u_macro (244.178, 9.936)
    pass drop/VDD: 1.5057 % (at most 2.5), 9.49 mV at u_fifo.u_rf_lo.u_macro (244.178, 10.704)

The register files are still the worst point on both nets, now with 34% margin to the limit.

Open and unchecked
------------------

* The new run failed ``clocks`` and ``ir`` only on the pending rows ``henc:clocks:slew/*`` and ``henc:ir:drop/VSS``, because nothing
  fails under them any more. Those rows must be removed.
* Sign-off's slew check counts the 12,500 register clock pins, not the macros' own. Our extraction at TT still
  shows two macro pins over 60 ps (69.3 and 70.1 ps), both behind BUFx2 copies. A BUFx6f for every macro
  buffer took them under 60 ps and routed with +42.5 ps of setup, but that variant was not run through
  sign-off and is not committed.
* Only ``clocks``, ``power`` and ``ir`` were run on the new layout. Slack, electrical, routing, DRC, LVS and
  the equivalence check were not rerun, and the flow's setup slack at SS fell by 8.8 ps.
