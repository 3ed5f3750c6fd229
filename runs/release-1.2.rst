Release 1.2
===========

Release 1.2 is commit 6ac797a. It adds the 1.1 GHz speed grade (``henc_1100`` and ``henc_1100_respin``, run
record Speed grade 1.1 GHz) beside the released 1.0 GHz grade. Both grades were built from one clean clone of
6ac797a by two makes side by side on 7 threads each (run ``release-1.2``):

::

    make signoff THREADS=7 SIGNOFF_FLAGS=--release            rc=0, 8,665 s
    make signoff GRADE=1100 THREADS=7 SIGNOFF_FLAGS=--release rc=0, 7,335 s

    SIGNOFF PASS henc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS henc_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS henc_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS henc_1100_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 16 of 16 items at each level, against the rows of ``runs/signoff.csv`` written by runs
``record-base-1.1``, ``record-respin-1.1``, ``record-base-1100`` and ``record-respin-1100``. The 1.0 GHz grade's
placed DEF in CI is byte for byte release 1.1's, and its sign-off figures are release 1.1's.

The 1.1 GHz grade's own checks in the same run:

::

    PASS utilization: 52.22% of the core at the floorplan (target 52% +/- 1)
    PASS keep-out: (86.60, 111.12) to (110.60, 147.12) um, corridor to y 209.79 um
    PASS scan chains: 16 chains, core 817 to 818 flops, fabric 239
    PASS vt: SLVT 6.7% of cells, at most 28%
    PASS share: 1840 spare cells in 92 groups, 2.09% of 87832 instances, at least 2%
    PASS reach: 0 of 85968 cells farther than 25 um from a spare group centre, worst 19.0 um
    SCAN SHIFT PASS 16 chains, 12496 flops of 12496 scan flops
    XCHECK PASS
    ROOM running minimum setup slack 70.7 ps, from u_seq.u_partner_ram.u_macro/rd_out[5] to u_seq.minimum_index[3]$_DFFE_PP_/D
    ROOM tie gate u_seq.u_min/_161_ setup slack 255.5 ps
    ROOM status bit 32, into setup slack 396.0 ps; out of setup slack 551.7 ps
    TIE 1 spare cells used: spare_00_tiehix1_0
    STICKY 2 spare cells used: spare_01_aoi22x1_0 spare_01_invx1_0
    EQUIVALENT exit 0 (tie), EQUIVALENT exit 0 (respin)
    PASS xor below M1: 0 differences, 0 of 35 layers differ
    PASS map: 92 groups, 1745 spare cells free, 3 used
    PASS FF below SS: 70 of 70 ports, closest out_data[62] at 126.4 against 245.8
    MANIFEST 35 files, sign-off verdict PASS

The hot-spot estimate on the grade's own power (130.18 mW):

::

    THERMAL t 50 um: peak 519.05 mK at (110.6, 108.1) um; keep-out hottest 93.9% at (110.6, 111.1): FAIL
    THERMAL t 75 um: peak 645.95 mK at (110.6, 108.1) um; keep-out hottest 95.0% at (110.6, 111.1): pass
    THERMAL t 100 um: keep-out hottest 95.6%: pass
    THERMAL t 150 um: keep-out hottest 96.1%: pass
    THERMAL t 300 um: keep-out hottest 96.6%: pass
    THERMAL t semi-infinite: keep-out hottest 97.0%: pass
    OPEN check-hotspot: the miss is listed in signoff/pending (hotspot_ratio)

Worst path of each class at 909 ps, func mode, from the run's SS and FF endpoint tables
(``scripts/slack_classes.py``):

::

    class                    ends    <40 ps  worst ps  worst path
    lane multiply            1216         4      35.5  g_lane[1].u_lane.multiply_log[3]$_DFF_P_/QN -> g_lane[1].u_lane.partial_low[16]$_DFF_P_/D
    work tables                84         2      36.7  u_tree.first_weight[0]$_DFFE_PP_/QN -> u_tree.u_work1.u_macro/wd_in[13]
    cost table inputs          36         1      37.6  u_seq.cost_sum[0]$_DFF_P_/QN -> u_seq.u_cost_ram.u_macro/wd_in[27]
    lane accumulate          1312         1      39.4  g_lane[0].u_lane.partial_low[1]$_DFF_P_/QN -> g_lane[0].u_lane.cost_difference[25]$_DFFE_PP_/D
    histogram channels       4900         0      40.4  u_hist.g_channel[1].g_lane[0].early_select[3]$_DFFE_PP_/QN -> u_hist.g_channel[1].g_lane[0].send_word[61]$_SDFF_PP0_/D
    partner table inputs       36         0      41.1  u_seq.queue_pending[6]$_SDFF_PP0_/QN -> u_seq.u_partner_ram.u_macro/ce_in
    tree build               2504         0      50.8  u_tree.length_code[13][6]$_DFFE_PP_/QN -> u_tree.length_left[7]$_DFFE_PP_/D
    sequencer                3843         0      51.9  u_seq.gen_row_pointer[0]$_DFFE_PP_/QN -> u_seq.gen_row_pointer[5]$_DFFE_PP_/D
    histogram banks          6432         0      53.3  u_hist.g_bank[10].u_count.base_from_write$_SDFF_PP0_/QN -> u_hist.g_bank[10].u_count.write_word[31]$_DFF_P_/D
    lane operands             712         0      56.1  u_hist.g_channel[1].g_lane[7].send_word[0]$_DFF_P_/QN -> g_lane[7].u_lane.symbol_count[15]$_DFF_P_/D
    running minimum            33         0      71.6  u_seq.u_partner_ram.u_macro/rd_out[5] -> u_seq.minimum_index[3]$_DFFE_PP_/D

    class                    ends    <15 ps  worst ps  worst path
    histogram banks          6432        12      12.9  u_hist.g_bank[11].u_count.read_word[57]$_DFF_P_/QN -> u_hist.g_bank[11].u_count.read_word[46]$_DFF_P_/SI
    histogram channels       4900         3      13.6  u_hist.g_channel[1].g_lane[0].early_select[3]$_DFFE_PP_/QN -> u_hist.g_channel[1].g_lane[0].early_select[5]$_DFFE_PP_/SI
    lane multiply            1216         2      13.6  g_lane[7].u_lane.multiply_log[12]$_DFF_P_/QN -> g_lane[7].u_lane.multiply_value[0]$_DFF_P_/SI
    spares                    184         4      14.4  spare_25_sdfhx1_0/QN -> spare_25_sdfhx1_1/SI
    tree build               2504         1      14.6  u_tree.swap$_DFFE_PP_/QN -> u_tree.item_word[13]$_DFF_P_/SI

Open in this run: the negative proof of both grades' respins ended with no answer (``INCONCLUSIVE exit 2`` after
2,605 s on the 1.1 GHz grade) and is reported as open, as ``signoff/pending`` lists it. The hot-spot estimate
misses 95% at 50 um in both grades and at 75 um in the 1.0 GHz grade (94.97%). Both grades' layout pictures and
density maps in ``doc/`` come from this run.
