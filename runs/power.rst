Power recovery
==============

The power revision puts a clock gate in front of every macro clock but the partner table's, opened by the
macro's own enable, and lays out all three layouts again on that RTL (plan, section Power recovery). The goals
are the specification's: at most 90 mW for ``henc`` and ``henc_compact`` and 95 mW for ``henc_1100``, on the
sign-off power check's workload at SS. Every power figure here is an estimate on the kit's abstract macro model,
which charges 1.345 pJ on every macro clock edge, enabled or not. A compiled SRAM gates its own clock, so on real
macros the saving would be far smaller.

Breakdown before
----------------

We read the sign-off power runs of the released layouts with ``scripts/power_breakdown.py``: ``power-rel`` of
``henc`` and ``henc_1100`` (the released grades rebuilt from release 1.2's inputs in run ``compact-estimate``,
whose placed DEFs are byte for byte release 1.2's) and ``record-base-compact`` of ``henc_compact`` (the
release 1.3 layout).

::

    POWER power_mw                     122.65 mW        (henc; 130.18 henc_1100, 122.44 henc_compact)
    POWER internal_power_mw             76.52 mW
    POWER switching_power_mw             3.30 mW
    POWER leakage_power_mw               3.83 mW
    POWER clock_power_mw                 4.69 mW
    POWER sequential_power_mw            5.64 mW
    POWER combinational_power_mw         1.34 mW
    POWER macro_power_mw               110.98 mW        (Liberty 71.98 and the limits' 39.00)
    POWER cells by kind (Liberty), 11.68 mW in all
    POWER   registers                      12504    5.643 mW
    POWER   clock tree buffers              1403    4.578 mW
    POWER   logic                          54230    0.746 mW
    POWER   repair buffers and gates        9157    0.515 mW
    POWER   clock gates, registers           259    0.112 mW
    POWER   hold buffers                    7780    0.080 mW
    POWER   histogram banks         16   45.114 mW  edges clk 2.000  enabled ce_in 58.4%
    POWER   code tables              2    5.639 mW  edges clk 2.000  enabled ce_in 6.6%
    POWER   work tables              2    5.639 mW  edges clk 2.000  enabled ce_in 8.6%
    POWER   cost table               1    2.819 mW  edges clk 2.000  enabled ce_in 1.9%
    POWER   partner table            1    2.821 mW  edges clk 2.000  enabled ce_in 10.5%
    POWER   FIFO register files      2    9.944 mW  edges rclk 1.600, wclk 2.000  enabled ren_in 2.1%, wen_in 1.7%

Edges are the macro clock pins' transitions per core cycle on the workload, and the enable duty is the time high
of ``ce_in``, ``wen_in`` and ``ren_in`` in the power run's own activity. At 1.1 GHz the duties are 57.6%, 6.9%,
9.0%, 1.9%, 10.7%, and 1.7% and 2.4% for the FIFO. The breakdown left one means: the idle macro clocks, 40.0 mW at
1.0 GHz and 43.9 mW at 1.1 GHz without the partner table. The hold buffers take 0.08 mW on the workload, so the
hold buffers on scan data inputs were left as they are, and the registers' clock pins (5.6 mW) and the tree's
buffers (4.6 mW) stay as the next candidates.

Trial 1
-------

Trial 1 (run ``power-trial1``, RTL of commit 5f7b50c, clock tree stage of 734f434) placed and routed all three
layouts on the gated RTL. Synthesis gives 284 clock gates (259 before) and the placed netlist keeps all of them.

The clock tree stage held back 26 macro clock pins, 25 behind gates, and put each gate on the input net of the
nearest leaf driver, beside its macro's pin. Each pin's arrival against its target (the leaf driver's output) at
SS on the placement's parasitics, and the slew at TT read by ``flow/macro_clocks.tcl``:

=================================  ===============  ===============  ===============
After the clock tree               ``henc``         ``henc_1100``    ``henc_compact``
=================================  ===============  ===============  ===============
gated pins against target          -6.5 to +19.3    -5.2 to +8.1     -7.1 to +10.5
partner table against target       +12.8            +15.6            +35.9
gate sizes (ICGx8DC / ICGx5)       21 / 4           25 / 0           21 / 4
worst slew at TT, gated pins       36.1 ps          35.0 ps          34.4 ps
partner table's slew at TT         35.6 ps          39.2 ps          57.4 ps
gate enables, setup at SS          +60.7 ps         +56.5 ps         +57.7 ps
macro inputs, hold                 +13.4 ps         +13.5 ps         +14.5 ps
setup / hold WNS                   +11.9 / +9.7     +0.9 / +10.0     +12.0 / +9.8
routed, router's extraction        +15.5 / +10.0    +24.3 / +10.2    +22.9 / +12.9
=================================  ===============  ===============  ===============

Global routing ended with no gcell edge short of tracks on each layout (65, 44 and 371 edges over the adjusted
capacity in its first pass, against 86 released at 1.0 GHz and 361 on the compact trial 1), and detailed routing
with 0 violations. The compact partner table's pin, which keeps its ungated copy buffer as in release 1.3, is
the closest to the 60 ps stop.

Sign-off on trial 1, ``--only slack,electrical,power,goals``:

=================================  ===============  ===============  ===============
                                   ``henc``         ``henc_1100``    ``henc_compact``
=================================  ===============  ===============  ===============
workload power                     82.54 mW         86.18 mW         82.32 mW
macros, Liberty                    32.01 mW         34.52 mW         32.01 mW
cells, Liberty                     11.53 mW         12.66 mW         11.31 mW
setup WNS (SS)                     +23.9 ps         +32.1 ps         +27.3 ps
hold WNS (FF)                      +9.8 ps          +9.4 ps          +12.6 ps
gate enables, setup at SS          +90.0 ps         +62.8 ps         +54.3 ps
macro inputs, hold at FF           +16.0 ps         +12.8 ps         +19.7 ps
electrical                         pass             21 pins over     pass
=================================  ===============  ===============  ===============

The macros' Liberty power fell from 71.98 to 32.01 mW at 1.0 GHz, as planned: the histogram banks from 45.11 to
27.23 mW (1.169 clock edges a cycle), the code tables from 5.64 to 0.62, the work tables from 5.64 to 0.72, the
cost table from 2.82 to 0.18 and the FIFO from 9.94 to 0.44 mW, with the partner table unchanged at 2.82 mW. The
25 macro gates take 0.19 mW. The tightest enable is the cost table's at 1.1 GHz (``gen_row`` to the gate's
``ENA``), and the tightest on the compact outline the work tables' (``node_slot`` to ``ENA``).

The 1.1 GHz grade failed the electrical check in shift mode at SS: 21 pins of the scan enable's tree over the
slew limit (``rebuffer13216/A`` 0.394 ns against 0.32 ns), the fault that the compact outline met in release 1.3.
The ECO stage that frees ``scan_en`` for repair now runs on every layout (commit 25420ef). On the 1.1 GHz grade
it found 32 limit misses and left none; on the other two it found nothing to repair.

Final layouts
-------------

Run ``power-final`` built all three layouts again at 5 threads from the clock tree stage on (commit 25420ef and
later, with the ECO stage on every layout), ran the respins, and ran a full sign-off with ``--record`` of each
level in a checkout of its own (``runs/signoff.csv`` then took each level's rows). The clock tree databases are
byte for byte those of trial 1, and a second clock tree run with the reports of commit 8f6c367 gave the same
database again.

The full sign-off of ``henc_1100``, ``henc_compact`` and the three respins gave SIGNOFF PASS (28 and 29 checks).
The full run of ``henc`` was stopped by the machine running out of memory during its DRC, with six sign-off runs
side by side; every check up to gate-level simulation had passed, and its record rows come from a second run of
the figure checks alone (size, bench, placement, routing, power, slack, constrained, exceptions, goals).

=====================================  ==================  ==================  ==================
Final layouts                          ``henc``            ``henc_1100``       ``henc_compact``
=====================================  ==================  ==================  ==================
workload power (goal)                  82.54 mW (90)       86.18 mW (95)       82.32 mW (90)
before (released)                      122.65 mW           130.18 mW           122.44 mW
setup func SS / TT / FF                +23.9 / +275.5 /    +32.1 / +209.4 /    +27.3 / +254.3 /
                                       +333.8 ps           +256.1 ps           +329.4 ps
hold func SS / TT / FF                 +21.8 / +17.1 /     +17.4 / +17.3 /     +28.9 / +20.9 /
                                       +9.8 ps             +9.4 ps             +12.6 ps
running minimum with the tie stage     +89.5 ps            +73.3 ps            +63.2 ps
IR drop VDD / VSS                      1.33 / 1.45%        1.44 / 1.56%        1.35 / 1.56%
                                       (respin run)
gated macro pins from target, routed   -4.7 to +14.6 ps    -3.7 to +5.3 ps     -6.0 to +8.4 ps
macro pin slew at TT, routed           32.6 ps             33.0 ps             54.0 ps (partner)
hot spot at 50 um (listed)             93.90% (93.8)       93.93% (93.8)       92.67% (92.6)
=====================================  ==================  ==================  ==================

The setup slack at FF of ``henc`` and ``henc_compact`` is the figure (``setup_slack_func_FF_ns``) and the worst
path at FF of the release runs' reports, from a core reset register to ``tok_ready``: +333.8 and +329.4 ps. An
edit after release 1.4 had put +349.2 and +338.3 ps here, the second worst paths of those reports, and was taken
back. This run's reports were not read again for it.

The macro pin slew row gives the worst of the 26 pins. On ``henc`` the ungated partner table's pin reads 27.6 ps,
the figure of design review row 63, and the worst pin 32.6 ps (FIFO register file ``u_rf_hi``), read again with
``make macro-clocks-routed`` on the routed database of ``release-1.4-1000`` (run ``slew-reread``).

The IR drop's worst point moved from the FIFO's register file to the partner table, since the register files'
Liberty power fell from 4.97 to 0.22 mW each. The compact outline's temperature peak moved from the cost table to
the cells 3 um south of it, at (98.6, 91.8) um, and its keep-out now reads 92.67%, 94.00% and 94.66% at 50, 75
and 100 um: the listed figures follow it (92.6, 93.9 and 94.6%, commit 782fc00). Enable setup at SS and hold at FF
on the table inputs are in the design review's rows 57 and 59. On the 1.1 GHz grade the gated tables now stand
+18.6 ps (cost) and +22.1 / +22.6 ps (work) from the registers' mean, against +30.9, +31.5 and +60.4 ps released,
and the ungated partner table -22.7 ps against -9.7 ps. The respins took 1 tie and 2 sticky spare cells on each
base (1,745, 1,764 and 1,935 free), with the XOR below M1 empty and both proofs at exit 0. ``make
check-power-gates``, ``make respin-room``, the floorplan, spare, Vt, scan shift and placed-netlist proof checks
passed on all three.

Release 1.4
-----------

Run ``release-1.4`` cloned commit 782fc00 once and ran ``make signoff THREADS=5 SIGNOFF_FLAGS=--release`` for the
three layouts side by side. All three placed DEFs are byte for byte those of ``runs/release-1.4-placed.sha256``.

::

    make signoff GRADE=1100 ...        rc=0, 7,085 s
      SIGNOFF PASS henc_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS henc_1100_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff OUTLINE=compact ...   rc=0, 6,563 s
      SIGNOFF PASS henc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS henc_compact_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff GRADE=1000 ...        rc=2 after 635 s, its sign-off run killed when the machine ran out of memory

Both finished makes also report the negative proof as the listed miss (``respin_negative_proof``). The 1.0 GHz
grade's make was stopped by the kernel's out-of-memory killer in its base sign-off, with three sign-off runs and
their simulations side by side. Its base sign-off with ``--release`` was started again alone in the same checkout
at the end of the session. It passed equiv, coverage and lvs, and was then stopped by hand after 425 s to leave
the machine to the CI run of 7fc3d5f, so it gave no verdict. The 1.0 GHz grade's ``--release`` runs of both
revisions were then open; the next section closes them.

Release 1.4, the 1.0 GHz grade alone
------------------------------------

Run ``release-1.4-1000`` cloned commit 782fc00 again into an empty checkout with an empty build folder and ran,
with nothing else heavy on the machine::

    make THREADS=5 check-release-place
    /usr/bin/time -v python3 peak_memory.py --interval 5 ... -- make THREADS=5 SIGNOFF_FLAGS=--release signoff

``peak_memory.py`` is ``scripts/peak_memory.py`` of commit 38c003c as it stood before its sign-off runs were
labelled: it ran from a folder outside the checkout, and its per-run column stayed empty because it did not yet
see the sign-off command's Python process. The per-run peaks below therefore come from its whole-tree samples
inside each run's time window, read off the creation of the run's ``.signoff`` file and its ``report.json``.
Five threads is the count at which release 1.4's layouts were made, so the layout repeats exactly.

::

    PASS henc: the placed DEF is release 1.4's (06b6bd35...)
    SIGNOFF PASS henc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN check-hotspot: the miss is listed in signoff/pending (hotspot_ratio) at 50=93.8 75=94.9
    ROOM running minimum setup slack 89.5 ps
    PASS every gated macro clock follows its enable
    TIE 1 spare cells used: spare_55_tiehix1_0
    STICKY 2 spare cells used: spare_01_aoi22x1_0 spare_01_invx1_0
    PASS xor below M1: 0 differences, 0 of 35 layers differ
    PASS map: 92 groups, 1745 spare cells free, 3 used, 92 tie cells for the groups' inputs
    SIGNOFF PASS henc_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
    INCONCLUSIVE exit 2: no answer within the budget: the search for a relation used up its share at 2378 s
    OPEN test-eqcheck-respin: the miss is listed in signoff/pending (respin_negative_proof)
    make: exit 0 after 9,094 s (GNU time: 2:31:34)

The routed DEF (``770bad9a...``) and both layout pictures are byte for byte those that ``release-1.4`` made before
its make was stopped, so the routed layout signed off here is the one of the release. Every figure of the base
equals that of the ``power-final`` runs on the same layout. The record check passed 16 of 16 on both levels.

=====================================  ===================================================
Sign-off of ``henc``                   base / respin
=====================================  ===================================================
checks passed                          29 / 30, in 2,477 / 2,668 s
setup func SS / TT / FF                +23.9 / +275.5 / +333.8 ps
hold func SS / TT / FF                 +21.8 / +17.1 / +9.8 ps
register clock slew at TT              27.0 ps, port skew at SS 16.1 ps (clk_core)
IR drop VDD / VSS                      1.33 / 1.45%, at the partner table
workload power at SS                   82.54 mW (goal 90)
die                                    56,949 um2
=====================================  ===================================================

Memory, sampled every 5 s over the make's process tree (a run's peak counted from its start, the others from
the make's start; the processes of a sign-off run leave in the 30 s after its report, which counts with the run):

=====================================  ===================  ===================
Part of the make                       peak RSS             peak PSS
=====================================  ===================  ===================
base full sign-off (2,477 s)           18.6 GiB, 375 s in   18.5 GiB
respin full sign-off (2,668 s)         21.6 GiB, 282 s in   21.4 GiB
everything else                        5.9 GiB at 3,220 s   5.7 GiB
whole make (9,094 s)                   21.6 GiB at 4,227 s  21.4 GiB
largest single process (GNU time)      12.8 GiB
=====================================  ===================  ===================

Both peaks fall in the first minutes of a sign-off run, while LVS, the RTL proof, extraction and the grid check
run side by side at ``-j 5``. Two such makes need up to 43 GiB if their peaks meet, which a 48 GB machine holds;
three need 65 GiB, which is why ``release-1.4`` ran out of memory. ``make signoff`` now runs its prerequisites one
after the other also under ``make -j`` (commit 38c003c), and the README gives one make's need and how many fit
side by side.
