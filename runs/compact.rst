Compact outline
===============

The compact outline (``make OUTLINE=compact``, levels ``henc_compact`` and ``henc_compact_respin``) lays the
1.0 GHz block out at 62% of a 244.78 x 188.19 um core, die 249.10 x 192.51 um (47,954.6 um2), against the
released 52% (plan, section Compact outline). The RTL, the synthesized netlist (67,866 cells, 9,467.8 um2), the
clocks and the pin edges are the released grade's.

Estimate on the released layout
-------------------------------

Run ``compact-estimate`` rebuilt both released grades on this machine from release 1.2's inputs. Their placed DEFs
are byte for byte the same as a build of release 1.2's commit (6ac797a), and their sign-off power (122.65 and
130.18 mW) is release 1.2's. From the 1.0 GHz layout we took the routed cell area per zone, which set the zone
widths, and the east-west wires across every column edge (``scripts/field_crossings.py``), which gave the plan's
table of crossings per gap and layer. Every edge took at most 64.3% of the compact tracks, 85.7% of those that
global routing uses, under the 90% condition to go on. Gap 2 at column D held 106% to 133% of its compact tracks
on M2, M4 and M6, so its wires had to move onto M6 over the banks.

Trial 1
-------

Trial 1 (run ``compact-trial1``, settings of commit d8005f8) took the plan's floorplan as it stands: ingress
18 um, lane channels 24 um, spine 24 um, sequencer 19 um, packer channel 28.24 um, gaps 5.57, 9.0 and 5.57 um,
the tables against the keep-out's south edge in the 9.0 um gap, spare growth 1.20. Note that it was placed and
routed before the plan's review rows came back (design review, rows 48 to 55).

=================================  ==================  ==================  ==============================
Stage                              Setup WNS at SS     Hold WNS at FF      Other
=================================  ==================  ==================  ==============================
floorplan                                                                  62.00%, 18,886 um2 free for the
                                                                           placer (26,294 released)
placed (before repair)             -136.7 ps                               66.23% placed, 78,047 cells,
                                                                           4.6% SLVT
after the clock tree and repair    +16.7 ps            +10.0 ps
routed, router's extraction        +25.6 ps            +12.4 ps            0 router violations
=================================  ==================  ==================  ==============================

The placed timing was worse than released (-44.1 ps), because at a minimum density of 0.578 against the target
of 0.62 the placer spreads every zone evenly. The worst placed paths were the running minimum's loop, whose
compare chain went as far as the sequencer (x 172 um), and channel 2's lane 1 operand, whose adder stood in the
packer channel. The clock tree stage's repair took both back to positive slack, and the layout held it.

Global route (``make grt-report``), before any repair:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              631544        146656           23.22%             1 /  0 / 41
    M3              894749        338093           37.79%             0 /  1 /  1
    M4              662735        225121           33.97%             1 /  0 / 20
    M5             1015707        210212           20.70%             0 /  0 /  0
    M6              749808        279399           37.26%             1 /  0 / 299
    M7              737624        166922           22.63%             0 /  0 /  0
    Total          4692167       1366403           29.12%             3 /  1 / 361
    [INFO GRT-9010] 361 gcell edges exceed the adjusted capacity by 361 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (156.2, 158.5) (158.5, 160.7) um: 104% of what detailed routing can fill

No gcell edge is short of tracks, and 361 edges are over the adjusted capacity (a quarter of every layer held
back), against 86 on the released layout. ``scripts/congestion_map.py`` puts 242 of the 361 tracks over column
D's top bank and 57 over its third, all horizontal on M6: the wires from channel 2 and the spine to the sequencer,
the tree and the code tables in the north cross column D there. Detailed routing ended with 0 violations, and
D's east edge carries 60.1% of its tracks (``make field-crossings``).

.. figure:: compact-trial1-congestion.png

   Gcells over the adjusted capacity at trial 1's global route (orange one track over, red three), macros grey,
   the keep-out outlined.

Cell area after synthesis by kind (``make area-by-kind``), routed:

=============================  ========  ===========  ===========
Kind                           Cells     Compact      Released
=============================  ========  ===========  ===========
hold buffers                   7,774     629.0 um2    632.1 um2
repair buffers and gates       9,893     685.3 um2    688.3 um2
resizing of synthesized cells            +925.7 um2   +920.7 um2
removed synthesized cells      1,040     -94.7 um2    -100.5 um2
clock tree                     1,079     138.1 um2    155.4 um2
spares                         2,060     244.8 um2    223.4 um2
taps and end caps              7,726     225.3 um2    231.5 um2
total after synthesis                    +2,753.6     +2,750.9
=============================  ========  ===========  ===========

The floorplan check read 66.23% after legalization and 67.98% routed, with the spares at 2.35% of 87,512
instances and no cell beyond 25 um. Utilization is the synthesized cells and the macros over the core at the
floorplan, and every cell with taps and spares, and the macros, over the core after legalization and after
routing, fill left out. After legalization the cells held 11,418.7 um2 (+1,950.9 um2 after synthesis: repair
573.4, resizing +923.9 less 16.5 removed, spares 244.8, taps 225.3). The released layout of run ``release-1.3``
adds two repair cells of the ECO stage (9,895 cells, 685.4 um2) to the routed figures above, 12,221.5 um2 in
all.

The hot-spot estimate with trial 1's own sign-off power (run ``compact-trial1``, ``--only power``, 122.44 mW)
reads 93.62% at 50 um and 94.81% at 75 um, 95.37% to 96.79% from 100 um to semi-infinite, with the peak in the
cost table at (101.6, 97.8) um, 3 um south of the keep-out's south-east corner. ``make check-hotspot-placed`` on
the placement with the released power gave the same figures. The outline keeps the listed miss with its own
figures (``hotspot_listed``), and a reading below them fails.

The spare check's bad input
---------------------------

The first clean-clone build of the outline (run ``compact-rc1``, 1b83bc6) stopped before sign-off, in the spare
check's bad input. That copy of the routed DEF drops groups 10 to 19, and with the outline's 2,060 spares the
rest still held 2.13% of the instances, so the share check passed where the test wants it to fail:

::

    PASS share: 1860 spare cells in 93 groups, 2.13% of 87512 instances, at least 2%
    make: *** [tools/route.mk:159: test-check-spares] Error 1

The bad input now drops groups 10 to 49 (commit 9185a88), which leaves 1.44%, and the share, reach, clock and
chain checks all fail on it as they must.

Slew on the scan enable's tree
------------------------------

The first full sign-off of trial 1 (run ``compact-rc2``, a clean clone of dd23316) failed two checks. The record
had no rows for the level yet. Electrical found nine pins over the slew limit at SS in both modes:

::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 9 pins over; worst rebuffer131/A 0.3584 ns (at most 0.32), rebuffer134/A 0.3584 ns

They are the loads of ``net127``, an INVx1 in the scan enable's tree driving nine inverters over 23 fF. Both
modes hold ``scan_en`` by case analysis, and our timer gives a constant net's driver no slew, so the route
stage's repairs read 61 ps there. The compact outline now passes its routed database through the ECO stage
before fill, which frees ``scan_en`` in both modes, repairs the limits and holds it again (commit f475f05). It
found 30 limit misses with ``scan_en`` free and left none. The released grades do not run this stage. Their
sign-off found no such miss, and their placed DEFs stay release 1.2's.

After the ECO, ``--only slack,electrical`` (run ``compact-slack-eco``) passed both: setup +32.1 ps at SS (func)
and hold +12.1 ps at FF.

Release 1.3
-----------

Run ``release-1.3`` built the outline from one clean checkout of 9f53e4f with ``make signoff OUTLINE=compact
THREADS=7 SIGNOFF_FLAGS=--release``. Its placed DEF and its routed DEF before the ECO are byte for byte trial 1's.
The base signed off with the release bars:

::

    PASS  slack        39 of 39 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS henc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ==============================  ==============================
Figure                             Compact (run ``release-1.3``)   Released (run ``release-1.2``)
=================================  ==============================  ==============================
Die                                47,954.6 um2                    56,949.2 um2
Utilization floorplan / placed /   62.00% / 66.23% / 67.98%        52.03% / 55.5% / 57.0%
routed
Setup, func, SS / TT / FF          +32.1 / +242.6 / +321.0 ps      +28.5 / +267.4 / +342.1 ps
Setup, shift, SS / TT / FF         +831.1 / +890.3 / +920.2 ps     +818.0 / +881.4 / +914.3 ps
Hold, both modes, SS / TT / FF     +30.3 / +19.6 / +12.1 ps        +32.3 / +18.9 / +12.9 ps
Running minimum with the tie       +65.3 ps                        +91.7 ps
stage
Clock slew, port skew              32.1 ps, 18.5 ps                27.5 ps, 13.9 ps
``clk_core`` insertion at SS       255 ps                          258 ps (release-1.1)
IR drop, VDD / VSS                 1.51% / 1.68%                   1.51% / 1.64%
Power, workload at SS              122.4 mW                        122.7 mW
Wire                               785,340 um                      about 788,000 um
SLVT share                         6.4%                            7.4%
Spares, worst reach                2,060 (2.35%), 17.6 um          1,880 (2.16%), 20.1 um
=================================  ==============================  ==============================

Worst setup path of each class at SS (func) and worst hold path at FF, from the run's endpoint tables
(``scripts/slack_classes.py``):

=====================  ======================================================================  =========  ========
Class                  Worst setup path                                                        Setup      Hold
=====================  ======================================================================  =========  ========
lane multiply          lane 0 ``multiply_log[10]`` to ``partial_high[22]``                     +32.1 ps   +12.8 ps
tree build             ``length_code[6][12]`` to ``length_left[8]``                            +38.7 ps   +15.1 ps
cost table inputs      ``cost_sum[0]`` to ``wd_in[2]``                                         +40.8 ps   +24.7 ps
histogram channels     bank 15 ``read_word[1]`` to channel 2 lane 6 ``send_word[14]``          +47.3 ps   +12.6 ps
work tables            ``second_weight[0]`` to work table 1 ``wd_in[21]``                      +53.4 ps   +27.0 ps
lane accumulate        lane 4 ``cost_difference[0]`` to ``result_cost[1]``                     +64.3 ps   +14.8 ps
lane operands          channel 2 lane 3 ``send_word[0]`` to lane 3 ``symbol_count[15]``        +65.6 ps   +16.5 ps
running minimum        partner table ``rd_out[2]`` to ``minimum_index[2]``                     +65.7 ps
sequencer              ``step[2]`` to the map gate's enable                                    +67.6 ps   +14.9 ps
histogram banks        ``bus_word[0]`` to bank 7 ``write_word[15]``                            +69.1 ps   +12.1 ps
partner table inputs   ``queue_pending[1]`` to ``ce_in``                                       +76.4 ps   +26.1 ps
FIFO and fabric        ``g_read_sync[5]`` to ``fifo_ready``                                    +122.1 ps  +12.7 ps
token port             ``tok_data[22]`` to the ingress skid                                    +125.0 ps  +35.7 ps
=====================  ======================================================================  =========  ========

The worst hold ends at FF are scan paths (``SI`` pins) in the banks, channels, FIFO and lanes, as released.

Our own checks on the routed base all passed: the floorplan and keep-out check (routed utilization 67.98% under
72%), the Vt share, the spares (0 of 85,430 cells beyond 25 um), the scan shift simulation (16 chains, 12,518
flops), the reset X check, and their bad inputs. ``make respin-room`` on the run's SS parasitics:

::

    ROOM running minimum setup slack 65.3 ps, from u_seq.u_partner_ram.u_macro/rd_out[2] to u_seq.minimum_index[2]$_DFFE_PP_/D
    ROOM tie gate u_seq.u_min/_141_ setup slack 258.6 ps, from u_seq.u_partner_ram.u_macro/rd_out[0] to u_seq.minimum_index[2]$_DFFE_PP_/D
    ROOM status bit 32, into setup slack 392.8 ps, from u_pack.merge_end$_DFF_P_/QN to u_pack.fifo_data[32]$_DFF_P_/D
    ROOM status bit 32, out of setup slack 671.9 ps, from u_pack.fifo_data[32]$_DFF_P_/QN to u_fifo.u_rf_lo.u_macro/wdata_in[32]
    ROOM tie rule, from u_seq.u_min/_141__10298: spare group 60 at 1.1 um
    ROOM status bit 32, from u_pack.fifo_data\[32\]$_DFF_P_: spare group 11 at 0.6 um

The hot-spot check on the run's power, with the outline's listed figures, and its bad input:

::

    THERMAL t 50 um: peak 542.25 mK at (101.6, 97.8) um; keep-out hottest 93.62% at (101.6, 100.8): listed miss (at least 93.6%)
    THERMAL t 75 um: peak 672.18 mK at (101.6, 97.8) um; keep-out hottest 94.81% at (101.6, 100.8): listed miss (at least 94.8%)
    THERMAL t 100 um: keep-out hottest 95.37%: pass
    THERMAL t 150 um: keep-out hottest 95.91%: pass
    THERMAL t 300 um: keep-out hottest 96.38%: pass
    THERMAL t semi-infinite: keep-out hottest 96.79%: pass
    OPEN check-hotspot: the miss is listed in signoff/pending (hotspot_ratio) at 50=93.6 75=94.8
    THERMAL t 50 um: ... keep-out hottest 80.04% at (77.6, 100.8) ...: FAIL, below the listed 93.6%   (cost table moved 60 um east)

The respin's two stages on the compact base each used spare cells of the group nearest their change:

::

    TIE u_seq.u_min/_141_ (OAI21x1_ASAP7_75t_R) pin B from u_seq.u_min/_141__10298 to spare_60_tiehix1_0
    TIE 1 spare cells used: spare_60_tiehix1_0
    STICKY 2 spare cells used: spare_11_aoi22x1_0 spare_11_invx1_0
    STICKY 0 router violations, 0 wiring faults, 0 instances changed
    PASS xor below M1: 0 differences, 0 of 35 layers differ
    FAIL xor below M1: 39 differences, 12 of 35 layers differ        (bad input, one spare moved)
    PASS map: 103 groups, 1954 spare cells free, 3 used
    SIGNOFF PASS henc_compact_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

The tie netlist against the tie-patched RTL and the respin netlist against both patches were proved equal (exit
0). The respin's timing, IR and power are the base's to within 0.3 ps and 0.01 mW. ``make handoff`` wrote the
views of both revisions, and their checks passed (LEF 249.102 x 192.510 um, FF below SS at 70 of 70 ports, 35
files in each manifest with the sign-off verdict PASS).

In the same checkout ``make check-release-place`` and ``make check-release-place GRADE=1100`` placed both
released grades again. Their placed DEFs are byte for byte release 1.2's, so their release-1.2 verdicts stand:

::

    PASS henc: the placed DEF is release 1.2's (82b309897fa2759cec8e9057b3a4f598f838fe30c473f9fe4a08905ce87df4e6)
    PASS henc_1100: the placed DEF is release 1.2's (3a0642ac11389917408a1422b3f43c8bd5682588695c26edd9d03d258e987682)

The negative proof of the respin against the unpatched RTL ended as in both released grades, and its test
reported the listed miss:

::

    INCONCLUSIVE exit 2: no answer within the budget: the search for a relation used up its share at 2928 s; no relation between the registers was found
    OPEN test-eqcheck-respin: the miss is listed in signoff/pending (respin_negative_proof)

The whole make ended with exit 0 after 115 minutes (1:54:30 on 7 threads).
