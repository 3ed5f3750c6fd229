First full sign-off run
=======================

We rebuilt the block from a clean clone of commit 5b22162 with ``make synth place cts route finish gds
picture-route THREADS=8`` (5 minutes 44 seconds from RTL to GDS) and ran the whole sign-off on it with
``signoff run signoff/henc.toml -j 8 --record``, which took 43 minutes. Both modes were timed at SS, TT and FF.
The verdict was SIGNOFF FAIL, with 22 checks passed and six failed. ``runs/signoff.csv`` holds the figures that
this run recorded, as the sign-off command wrote them.

The flow's own stage reports for this layout::

    FLOORPLAN cells 9470.1 um2, macros 19091.9 um2, core 267.14 x 205.47 um (761 rows of 4947 sites)
    PLACED clk_core setup WNS -40.1 ps, TNS -362.2 ps at SS
    ROUTE func_slow setup worst slack 35.9 ps
    ROUTE func_fast hold worst slack 10.5 ps
    FINISH 623811 fillers, 8391 taps, 0 router violations, 0 wiring faults

What passed
-----------

==================================  =====================================================================
Figure                              Value
==================================  =====================================================================
Setup, func, SS / TT / FF           +44.2 / +264.0 / +323.7 ps
Setup, shift, SS / TT / FF          +814.5 / +879.9 / +913.1 ps
Hold, both modes, SS / TT / FF      +30.0 / +17.6 / +10.0 ps
Clock latency, skew (clk_core)      264 ps at SS, 68 ps
Port skew                           14 ps
Router violations, DRC, LVS         0, 0 (258 rules), clean
Power (workload, SS)                122.9 mW, of which 111.0 mW in the macros
Static drop, VDD                    2.07% (13.0 mV)
Gate-level runs                     14 of 14 pass on the synthesized and the final netlist
Coverage                            99.9% of lines, 98.8% of branches
Mutants                             90% of all, 100% of control
Count-to-build cycles               23,258 (limit 50,000)
Standard cells, utilization         84,636 placed (67,907 synthesized), 56.8%
==================================  =====================================================================

Our own checks on the same layout (``make check-routed check-vt check-spares scan-shift-final reset-xcheck-rtl
reset-xcheck-synth``) passed::

    PASS utilization: 52.04% of the core at the floorplan (target 52% +/- 1)
    PASS keep-out: (216.30, 133.63) to (240.30, 169.63) um
    PASS scan chains: 16 chains, core 817 to 818 flops, fabric 239
    PASS routing layers: signals M2-M7, clocks M4-M7
    PASS vt: SLVT 9.2% of cells, at most 28%
    PASS share: 1840 spare cells in 92 groups, 2.17% of 84660 instances, at least 2%
    PASS reach: 0 of 82796 cells farther than 25 um from a spare group centre, worst 20.1 um
    SCAN SHIFT PASS 16 chains, 12496 flops of 12496 scan flops
    XCHECK PASS

The routed check first failed its spare share (0.26% of 708,471 instances) because it counted the fill cells. It
now leaves fill and decap cells out, as the spare check does.

What failed, and the fixes
--------------------------

* ``structure``, ``equiv`` and ``rtl``::

      fail drivers: 21 nets with drivers that can fight ...: out_ready, out_valid, rst_fabric_n, scan_en, ...
      fail outputs: 1 of 71 outputs differ from the RTL: out_valid

  The clock-tree stage put a buffer at each port by moving the port onto a new net. The DEF then held a net named
  after the port that no longer reached the pin, and the netlist written from it joined the two. The stage now
  leaves each port on its own net and moves the logic behind the buffer. On a rebuild with that change,
  ``--only structure,crossings,equiv,rtl`` passed structure (6 of 6), equiv (6 of 6) and rtl (7 of 7).

* ``crossings``::

      fail unlisted/func: 2862 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to ...

  Both reset pins reach every register of their domain in the final netlist. The Gray pointers and the
  synchronizers matched their entries. The remaining paths run through the test-mode bypass muxes of the
  resets, which synthesis builds as OA222 cells with a consensus term (for example ``(A1|A2)&(B1|B2)&(C1|C2)``
  with the pin on A2 and C1). With ``test_mode`` at 0 the pin cannot change the output, but the path stays in
  the structure. The configuration now lists them as ``scheme = "other"`` with that reason, so the check takes
  them on the reason alone and prints them as not verified.

* ``clocks``::

      fail slew/func/TT: 117 ps (at most 60), spare_47_sdfhx1_1/CLK; 78 of 12500 pins over

  Open. The clock-tree stage is being changed for it.

* ``ir``::

      fail drop/VSS: 2.5719 % (at most 2.5), 16.2 mV at u_fifo.u_rf_lo.u_macro (244.178, 9.936)

  Open. The worst point is the output FIFO's register file in the south-east corner. The supply grid is being
  strengthened there.

Power density against the keep-out
----------------------------------

``make power-map`` spreads the workload's cell power over 20 um tiles and adds each macro at the power that the
specification states::

    POWER total 50.9 mW over 153 tiles of 20 um
    POWER peak x 80-100 y 120-140 um: 3.00 uW/um2
    POWER box 216.298,133.63 to 240.298,169.63 um: 0.20 uW/um2 over 9 tiles

The five densest tiles all lie over bank columns B and C, which stand back to back, at 2.7 to 3.0 uW/um2. The
keep-out's tiles average 0.2 uW/um2, against 0.9 for the whole core. The monitor therefore does not sit at this
engine's hot spot as the engine is laid out. Its position is the chip's, so we report this and keep it.

Not checked
-----------

* Every figure that involves a macro is an estimate, because the macros have typical views only. Their power
  is the value that the specification states, added to what Liberty gives.
* The macros have no layout, so DRC and LVS see them as black boxes.
* The 108,307 DRC markers of kinds that stock blocks also show were counted apart and not judged.
