Release 1.1: the keep-out at the temperature peak
=================================================

We cloned commit 77ebf54 into an empty folder and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. The run
synthesized the frozen RTL, laid out the base to GDS with the spine floorplan, ran our own checks and the base's
full sign-off with the release bars::

    SIGNOFF PASS henc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It then ran the hot-spot check on the run's power, which reported its listed miss and let the build go on, and
the check's bad input, release 1.0 built again from e4c7565 with its own power run, which failed as it must.
After that it made the respin from the base's routed database, proved it, compared it and signed it off with the
release bars, and wrote the hand-off views of both revisions::

    SIGNOFF PASS henc_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record that the release bars compare with was written before the run, by ``signoff run ... --only
size,bench,placement,routing,power,slack,constrained,exceptions,goals --record`` on the same layout of fb996d5
and its respin (runs ``record-base-1.1`` and ``record-respin-1.1``, 9 checks passed each). The record check of
the release run passed 16 of 16 for the base.

Figures
-------

=====================================  ============================  ============================
Figure                                 Base                          Respin
=====================================  ============================  ============================
Verdict with the release bars          PASS, 29 passed               PASS, 30 passed
Setup, func, SS / TT / FF (ps)         +28.5 / +267.4 / +342.1       +28.5 / +267.4 / +342.1
Setup, shift, SS / TT / FF (ps)        +818.0 / +881.4 / +914.3      +818.0 / +881.4 / +914.3
Hold, both modes, SS / TT / FF (ps)    +32.3 / +18.9 / +12.9         +32.3 / +18.9 / +12.9
Clock-pin slew at TT, port skew SS     27.5 ps, 13.9 ps              27.5 ps, 13.9 ps
Static drop, VDD / VSS                 1.51% / 1.64%                 1.51% / 1.64%
Power, workload at SS                  122.7 mW (macros 111.0)       122.7 mW (macros 111.0)
Router violations, DRC, LVS            0, 0, clean                   0, 0, clean
Bench runs, gate-level runs            7 of 7, 14 of 14              8 of 8, 16 of 16
Bench processor time                   16.4 s                        22.1 s
Coverage, lines / branches             99.873% / 98.776%             99.873% / 98.776%
Mutants, all / control                 28 of 30 / 20 of 20           28 of 30 / 20 of 20
Count-to-build cycles                  23,258                        23,258
Die area, utilization placed           56,949.2 um2, 57.0%           56,949.2 um2, 57.0%
Wire length                            772,295 um                    772,323 um
=====================================  ============================  ============================

The worst setup path at SS lies inside cost lane 1 (``multiply_log[11]`` to ``partial_high[23]``). The bench
time is the ``rtl_simulation_s`` figure of the sign-off bench check in this run, compile time not counted.

Hot spot
--------

``make check-hotspot`` on the base::

    THERMAL power 50.68 mW: macros 39.00 mW at the requirements' IR powers, cells 11.68 mW; grid 1 um
    THERMAL keep-out (86.60, 111.12) to (110.60, 147.12) um
    THERMAL t 50 um: peak 515.70 mK at (110.6, 108.1) um; keep-out hottest 93.8% at (110.6, 111.1), centre 60.9%
    THERMAL t 75 um: peak 640.17 mK at (110.6, 108.1) um; keep-out hottest 95.0% at (110.6, 111.1), centre 67.7%
    THERMAL t 100 um: peak 723.59 mK at (110.6, 108.1) um; keep-out hottest 95.5% at (110.6, 111.1), centre 71.0%
    THERMAL t 150 um: peak 823.25 mK at (110.6, 108.1) um; keep-out hottest 96.1% at (110.6, 111.1), centre 74.2%
    THERMAL t 300 um: peak 937.90 mK at (110.6, 108.1) um; keep-out hottest 96.5% at (110.6, 111.1), centre 77.2%
    THERMAL t semi-infinite: peak 1062.05 mK at (110.6, 108.1) um; keep-out hottest 96.9% at (110.6, 111.1)
    THERMAL FAIL the keep-out's hottest point is below 95% of the block's peak at t = 50 um, 75 um
    OPEN check-hotspot: the miss is listed in signoff/pending (hotspot_ratio)

The figure at 75 um is 94.97%. Its bad input, release 1.0's layout::

    THERMAL keep-out (145.04, 160.00) to (169.04, 196.00) um
    THERMAL t 50 um: peak 533.38 mK at (87.0, 131.0) um; keep-out hottest 74.2% at (149.0, 160.0), centre 38.8%
    THERMAL t 100 um: peak 738.87 mK at (88.0, 129.0) um; keep-out hottest 76.8% at (148.0, 160.0), centre 48.6%
    THERMAL t 150 um: peak 836.63 mK at (88.0, 129.0) um; keep-out hottest 78.6% at (148.0, 160.0), centre 53.0%
    THERMAL t 300 um: peak 949.75 mK at (88.0, 129.0) um; keep-out hottest 80.8% at (148.0, 160.0), centre 57.9%
    THERMAL t semi-infinite: peak 1073.15 mK at (88.0, 129.0) um; keep-out hottest 83.0% at (148.0, 160.0)
    THERMAL FAIL the keep-out's hottest point is below 95% of the block's peak at t = 50 um, 75 um, 100 um, ...

Our own checks
--------------

On the base's layout::

    PASS utilization: 52.03% of the core at the floorplan (target 52% +/- 1)
    PASS keep-out: (86.60, 111.12) to (110.60, 147.12) um, corridor to y 209.79 um
    PASS scan chains: 16 chains, core 817 to 818 flops, fabric 239
    PASS vt: SLVT 7.4% of cells, at most 28%
    PASS reach: 0 of 85266 cells farther than 25 um from a spare group centre, worst 20.1 um
    ROOM running minimum setup slack 153.3 ps
    ROOM status bit 32, into setup slack 626.2 ps
    ROOM tie rule, from u_seq.u_min/_141__9421: spare group 00 at 0.2 um
    ROOM status bit 32, from u_pack.fifo_data[32]$_DFF_P_: spare group 01 at 0.3 um

The scan shift simulation and the four-state reset check passed on the same run, and each check of our own
failed on its bad input.

And on the respin::

    TIE 1 spare cells used: spare_00_tiehix1_0
    STICKY 2 spare cells used: spare_01_aoi22x1_0 spare_01_invx1_0
    PASS tie: 1 spare cells used, at most 30
    PASS sticky: 2 spare cells used, at most 30
    PASS xor below M1: 0 differences, 0 of 35 layers differ
    PASS map: 94 groups, 1783 spare cells free, 3 used, 94 tie cells for the groups' inputs

Both respin netlists were proved equal to their patched RTL (the tie netlist to the RTL with ``eco/tie.patch``,
the respin netlist to the RTL with both patches), each with exit 0. The proof of the respin netlist against the
unpatched RTL ended with no answer again (``unpatched RTL: INCONCLUSIVE exit 2``), which this run's test still
took. The frozen check found no change of ports, pins, pin order, outline, placement, base layers or clock tree
against the base's final DEF.

``make handoff`` then wrote both hand-off folders (673 MB each), and their checks passed for both revisions::

    PASS lef size: LEF 271.458 x 209.790 um, die 271.458 x 209.790 um
    PASS keep-out: (86.600, 111.120) to (110.600, 209.790) on M1 M2 M3 M4 M5: open
    PASS FF below SS: 70 of 70 ports, closest out_valid at 197.9 against 371.6
    MANIFEST 35 files, sign-off verdict PASS

The whole run took 86 minutes, from 17:09 to 18:35, with ``make ci`` running beside it on a clean clone of the
same commit (passed in 657 s).

Not checked or weak
-------------------

* The keep-out misses 95% of the peak at 50 and 75 um (``signoff/pending``). The estimate's figure depends on
  its 1 um grid and on the tables' assumed power (design review rows 28 and 29).
* Every figure that involves a macro is an estimate, because the kit's macro views are typical only, and DRC and
  LVS see the macros as black boxes.
* ``make respin-room`` times the respin's paths with the router's own extraction, not the sign-off run's
  parasitics (design review row 30).
* The negative proof ended with no answer, and the test of this commit accepted that. A later change names the
  reset in that proof and takes only a counterexample (``signoff/pending``, ``respin_negative_proof``).
