Release 1.0: both revisions from one clean checkout
===================================================

We cloned commit ce3cf5d into an empty folder and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` with an
empty HOME. The run synthesized the frozen RTL, laid out the base to GDS, ran our own checks and the base's full
sign-off with the release bars, which passed after 50 minutes::

    SIGNOFF PASS henc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hot-spot check then passed, and its bad input stopped the run: the copy meant to move the keep-out's M1
blockage shifted the parentheses of the DEF line instead of the coordinates, so the map stopped on an unreadable
box rather than on the keep-out's position. We fixed the target (e4c7565, which changes only that rule of the
Makefile), pulled it into the same checkout and ran ``make test-check-hotspot signoff-respin handoff THREADS=8
SIGNOFF_FLAGS=--release``. Nothing of the base was built again. That run made the respin from the base's
routed database, proved it, compared it and signed it off with the release bars::

    SIGNOFF PASS henc_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record that the release bars compare with was written before the run, by ``signoff run ... --only
size,bench,placement,routing,power,slack,constrained,exceptions,goals --record`` on the same layout of c2e1a69
and its respin in our working build (runs ``record-base`` and ``record-respin``, 9 checks passed each), because a
release run may not write the record itself. A first attempt with ``--release --record`` stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``. The release
run's figures then matched that record within its tolerance.

Figures
-------

=====================================  ============================  ============================
Figure                                 Base                          Respin
=====================================  ============================  ============================
Verdict with the release bars          PASS, 29 passed               PASS, 30 passed
Setup, func, SS / TT / FF (ps)         +43.3 / +253.5 / +343.1       +43.3 / +253.5 / +342.8
Setup, shift, SS / TT / FF (ps)        +818.0 / +881.5 / +914.2      +818.0 / +881.5 / +914.2
Hold, both modes, SS / TT / FF (ps)    +27.2 / +17.0 / +8.2          +27.2 / +17.0 / +8.2
Clock-pin slew at TT, skew             32.3 ps, 57.6 ps              32.3 ps, 57.6 ps
Static drop, VDD / VSS                 1.51% / 1.74%                 1.51% / 1.74%
Power, workload at SS                  122.4 mW (macros 111.0)       122.4 mW (macros 111.0)
Router violations, DRC, LVS            0, 0, clean                   0, 0, clean
Bench runs, gate-level runs            7 of 7, 14 of 14              8 of 8, 16 of 16
Coverage, lines / branches             99.873% / 98.776%             99.873% / 98.776%
Mutants, all / control                 28 of 30 / 20 of 20           28 of 30 / 20 of 20
Count-to-build cycles                  23,258                        23,258
Die area, utilization placed           56,949.2 um2, 56.7%           56,949.2 um2, 56.7%
Wire length                            772,723 um                    772,767 um
=====================================  ============================  ============================

Our own checks on the base's layout::

    PASS utilization: 52.03% of the core at the floorplan (target 52% +/- 1)
    PASS keep-out: (145.04, 160.00) to (169.04, 196.00) um, corridor to y 209.79 um
    PASS scan chains: 16 chains, core 817 to 818 flops, fabric 239
    PASS vt: SLVT 7.3% of cells, at most 28%
    PASS reach: 0 of 82839 cells farther than 25 um from a spare group centre, worst 19.9 um
    ROOM running minimum setup slack 190.6 ps
    ROOM status bit 32, into setup slack 559.9 ps
    ROOM tie rule, from u_seq.u_min/_141__9667: spare group 00 at 8.8 um
    ROOM status bit 32, from u_pack.fifo_data[32]$_DFF_P_: spare group 01 at 0.7 um
    POWER peak x 140-160 y 140-160 um: 3.18 uW/um2
    POWER peak x 80-100 y 120-140 um: 2.85 uW/um2
    POWER PASS the box touches the densest tile x 140-160 y 140-160 um

The scan shift simulation and the four-state reset check passed on the same run, and each check of our own
failed on its bad input.

And on the respin::

    PASS tie: 1 spare cells used, at most 30
      spare_00_tiehix1_0
    PASS sticky: 2 spare cells used, at most 30
      spare_01_aoi22x1_0, spare_01_invx1_0
    PASS xor below M1: 0 differences, 0 of 35 layers differ
    PASS map: 93 groups, 1764 spare cells free, 3 used

Both respin netlists were proved equal to their patched RTL (the tie netlist to the RTL with ``eco/tie.patch``,
the respin netlist to the RTL with both patches), each with exit 0.

The frozen check found no change of ports, pins, pin order, outline, placement, base layers or clock tree
against the base's final DEF. The base run took 50 minutes and the respin's part 52, with the hand-off views.

``make handoff`` then wrote both hand-off folders (676 MB each): GDS, LEF abstract, Liberty views at SS, TT and
FF, the netlist, SPEF per corner, SDC per mode, the timing and IR reports and the spare map. Their checks passed
for both revisions::

    PASS lef size: LEF 271.458 x 209.790 um, die 271.458 x 209.790 um
    PASS keep-out: (145.040, 160.000) to (169.040, 209.790) on M1 M2 M3 M4 M5: open
    PASS FF below SS: 70 of 70 ports, closest out_valid at 203.1 against 394.5

Not checked or weak
-------------------

* Every figure that involves a macro is an estimate, because the kit's macro views are typical only, and DRC and
  LVS see the macros as black boxes.
* The negative proof, the respin netlist against the unpatched RTL, again ended with no answer (exit 2), not a
  counterexample. The bench's revisions run and the crossed bench runs show the difference instead.
* The densest tile is the densest on the map's grid only (design review row 23).
* The bench took 34.6 s of processor time in the base run, under the 40 s asked, but other calls on a loaded
  machine took up to 46 s (``tb/README.rst``).
