Speed grade 1.1 GHz
===================

The 1.1 GHz grade (``make GRADE=1100``) is the same RTL, outline, pins, macros, spine and keep-out as the
released grade, with ``clk_core`` at 909 ps. Carried to 909 ps, the sign-off parasitics of run ``release-1.1``
give 236 failing setup ends, the worst in the lanes' multiply stage at -62.5 ps, and the running minimum at
+1.1 ps with the tie stage applied (plan, section Speed grade 1.1 GHz; design review rows 35 to 43).

Trial 1
-------

Trial 1 (commits 486fde5 and 7964151, run ``grade-1100-trial1``) took two of the plan's means and no other
change:

* synthesis at 909 ps, which gave 9,570.7 um2 of cells against 9,467.8 um2 at 1.0 GHz (52.22% at the floorplan,
  under the 53% stop), 5.3% SLVT, and the tie term on two inputs of an AO33 in ``min_select``;
* a clock-arrival target for each table, set by ``macro_clock_levels`` in ``flow/henc_1100.cfg``: the partner
  table's clock buffer is fed one level up the register tree, and the cost table and both work tables get one
  buffer more.

The layout's own repair did the rest, with its Vt swap and sizing at the faster clock. The tree stage reports the
tables' clocks against the registers' mean at SS on the placement's parasitics:

::

    CTS u_seq.u_partner_ram.u_macro clock at 285.7 ps, -9.7 ps from the registers' mean, 1 levels
    CTS u_seq.u_cost_ram.u_macro clock at 326.3 ps, +30.9 ps from the registers' mean, -1 levels
    CTS u_tree.u_work0.u_macro clock at 327.0 ps, +31.5 ps from the registers' mean, -1 levels
    CTS u_tree.u_work1.u_macro clock at 355.9 ps, +60.4 ps from the registers' mean, -1 levels

On run ``release-1.1`` the partner table's clock came 78.8 ps after its capture flops' (review row 35).

=================================  ==================  ============================
Stage                              Setup WNS at SS     Hold WNS at FF
=================================  ==================  ============================
placed (before repair)             -123.9 ps           
after the clock tree and repair    +10.8 ps            +10.0 ps
routed, router's extraction        +24.0 ps            +13.1 ps
sign-off parasitics (slack run)    +35.5 ps            +12.9 ps
=================================  ==================  ============================

The sign-off figures come from ``signoff run signoff/henc_1100.toml --only slack,electrical`` on the routed
layout (both passed). By class, read by ``scripts/slack_classes.py`` from that run's func SS table:

=====================  ================================================================  ==========
Class                  Worst path                                                        Setup
=====================  ================================================================  ==========
lane multiply          lane 1 ``multiply_log[3]`` to ``partial_low[16]``                 +35.5 ps
work tables            ``first_weight[0]`` to work table 1 ``wd_in[13]``                 +36.7 ps
cost table inputs      ``cost_sum[0]`` to ``wd_in[27]``                                  +37.6 ps
lane accumulate        lane 0 ``partial_low[1]`` to ``cost_difference[25]``              +39.4 ps
histogram channels     channel 1 lane 0 ``early_select[3]`` to ``send_word[61]``         +40.4 ps
partner table inputs   ``queue_pending[6]`` to ``ce_in``                                 +41.1 ps
tree build             ``length_code[13][6]`` to ``length_left[7]``                      +50.8 ps
sequencer              ``gen_row_pointer[0]`` to ``gen_row_pointer[5]``                  +51.9 ps
histogram banks        bank 10 ``base_from_write`` to ``write_word[31]``                 +53.3 ps
lane operands          channel 1 lane 7 ``send_word[0]`` to lane 7 ``symbol_count[15]``  +56.1 ps
running minimum        partner table ``rd_out[5]`` to ``minimum_index[3]``               +71.6 ps
=====================  ================================================================  ==========

Hold at FF by class has the histogram banks at +12.9 ps (a scan path), the channels and the lane multiply
stage at +13.6 ps, the cost table inputs at +24.0 ps, the work tables at +22.6 ps and the partner table inputs at
+27.9 ps.

``make respin-room GRADE=1100``, with the slack run's SS parasitics, times the tie stage's database:

::

    ROOM running minimum setup slack 70.7 ps, from u_seq.u_partner_ram.u_macro/rd_out[5] to u_seq.minimum_index[3]$_DFFE_PP_/D
    ROOM tie gate u_seq.u_min/_161_ setup slack 255.5 ps, from u_seq.u_partner_ram.u_macro/rd_out[0] to u_seq.minimum_partner[4]$_DFFE_PP_/D
    ROOM status bit 32, into setup slack 396.0 ps, from u_pack.merge_end$_DFF_P_/QN to u_pack.fifo_data[32]$_DFF_P_/D
    ROOM status bit 32, out of setup slack 551.7 ps, from u_pack.fifo_data[32]$_DFF_P_/QN to u_fifo.u_rf_lo.u_macro/wdata_in[32]
    ROOM limited, out of setup slack 674.8 ps, from u_pack.limited$_SDFF_PP0_/QN to u_pack.merge_errors[3]$_DFF_P_/SI
    ROOM PASS timing
    ROOM tie rule, from u_seq.u_min/_161__9276: spare group 00 at 1.5 um
    ROOM status bit 32, from u_pack.fifo_data\[32\]$_DFF_P_: spare group 01 at 0.4 um
    ROOM PASS spares

The same check on run ``release-1.1``'s tie stage at 909 ps reads +0.7 ps on the running minimum and fails, which
is its bad input. The first tie stage on this base stopped, because it expected one tie-low load in
``min_select`` and found two. The stage now moves every tie-low input of the one tie gate to one spare tie-high
cell (7964151).

Trial 1 met every closure target of the plan at its first sign-off timing run, so no second trial was laid out,
and the lane regions and the other means of the plan were not needed. The layout then went to the full sign-off.

Full sign-off of trial 1
------------------------

The first full sign-off of trial 1 (run ``grade-1100-full1``, ``make GRADE=1100 SIGNOFF_FLAGS=--release signoff``
at 7964151) failed the base: 26 checks passed, and power failed because the workload run clocked ``clk_core`` at
1 ns against the 909 ps signed off, so IR had no power to use (ERROR) and the record had no rows yet.

::

    FAIL  power        3 of 4 items passed
          fail period/clk_core: the workload test=workload runs clk_core at 1 ns, and the mode func signs it off at 0.909 ns
    ERROR ir           0 of 1 items passed
    SIGNOFF FAIL henc_1100 (not signed off): 26 passed; failed: power, ir, record

The grade's configurations now give the workload ``+period_ns=0.909`` (7e43e17). With it, ``--only power,ir``
on the same layout passed, at 130.18 mW and 1.72% of drop. The respin's full sign-off on that base, started
before the record rows existed, passed 29 checks and failed only the record. A hand-off of that working build
stopped on the base's missing IR log, while the respin's view checks passed. All of it passed in run
``release-1.2`` (run record Release 1.2).

Running minimum with the tie stage, laid out again in release 1.5
-----------------------------------------------------------------

Release 1.5's layout of the grade (run ``release-1.5``, placed DEF of f4bccd1) read +19.4 ps on the running
minimum with the tie stage, against +73.3 ps in release 1.4 and the plan's 40 ps, and 93.74% and 94.90% at the
keep-out at 50 and 75 um, against 93.93% and 95.06%. The grade's checks were then lowered to those readings
(8567eba, ed5f764, 2b1ac04, 75d4598). This section is the reading of that miss and the layout made again; the
checks are restored (99777e0, fd618fe, 6662c1a).

Reading (run ``tie-diagnosis``). Timing sessions of the router on release 1.5's databases with the sign-off run's
SS parasitics and the committed ``constraints/henc_func.sdc`` at 909 ps:

* On the tie stage's database, the worst path through ``u_seq.u_min`` into the ``u_seq.minimum_*`` registers
  runs from ``minimum_cost[19]`` to ``minimum_cost[21]`` at +19.4 ps through the equal compare: an R-flavour
  XOR2x2, OR5x1, AND4x1 and OR5x1 chain (75.1 and 71.8 ps for the two OR5x1), then ``u_seq.u_min/_175_`` and
  the enable's fan-out (an OR2x2 driving 23 pins and an INVx3 driving 15). The capture clock reaches
  ``minimum_cost[21]`` 54.8 ps before the launch clock reaches ``minimum_cost[19]`` (234.0 against 288.8 ps,
  9.4 ps of it given back as reconvergence pessimism).
* On the base's routed database, the same query gives +65.5 ps, and the base sign-off's worst path into
  ``minimum_cost[21]`` has +70.3 ps, from the partner table: the equal compare is not timed there, since its
  only way out is the tie gate, whose other input (later_wins) the base drives from a tie-low cell.
* With a case analysis of 1 on that input (``u_seq.u_min/_133_/B``), set either on the tie-low cell's output
  or on the gate's pin, the base's database reads +19.44 ps on the same path, as the tie stage's does.

So no stage of the layout had ever timed the loop as the tie stage has it: not the placement, the clock tree's
skew, nor any repair, in this release or in release 1.4, whose +73.3 ps came from where the other paths put the
cells and the clocks. The two inputs that changed in release 1.5 (the mended ingress in the netlist, and the
clear arcs that the reset bound now reaches through) were not measured apart, since either only moved a loop
that nothing held. Setup uncertainty on the capture registers' clock pins works in these sessions: 70 ps there
moves the same path from +19.44 to -20.56 ps.

Change. ``constraints/henc_func_tie.sdc`` (fd618fe) reads ``constraints/henc_func.sdc``, sets 1 on every input
of ``u_seq.u_min`` driven by a tie-low cell and gives the clock pins of the ``u_seq.minimum_*`` registers
70 ps of setup uncertainty, 40 ps over the clock's. The grade's placement, clock tree, routing and ECO stages read
it; synthesis, sign-off, the hand-off and ``make respin-room`` do not. The outline, pins, macros, keep-out and RTL
are unchanged, and the netlist is the one of release 1.5 (68,594 cells).

The first try (run ``tie-trial1-first``) picked the tie-low cells by the filter ``ref_name =~ TIELO*`` on
``u_seq.u_min/*``. In the placement stage that names nothing, because the synthesized netlist's one tie-low cell
(``_127803_``) sits at the top and only its load is inside ``u_seq.u_min``. The SDC's ``set_case_analysis`` then
named nothing, and the stage stopped on its own unmatched-constraint check. The file now takes the inputs of
``u_seq.u_min`` that any tie-low cell drives, which finds ``u_seq.u_min/_133_/B`` on the placement stage's input
and on release 1.5's routed base alike.

Trial (run ``tie-trial1``, a clean build of these files at ``THREADS=5``, then ``signoff run --only
slack,power``):

=====================================  ===================  ===================
Figure, 1.1 GHz grade                  Release 1.5          tie-trial1
=====================================  ===================  ===================
Placed setup WNS at SS (layout's)      -44.7 ps             -146.5 ps, on the
                                                            tightened loop
Clock tree setup WNS at SS (layout's)  +16.2 ps             +11.7 ps
Routed setup WNS at SS (router's)      +19.8 ps             +18.1 ps
Setup at SS, sign-off parasitics       +27.5 ps             +24.0 ps
Hold at FF, sign-off parasitics        +8.9 ps              +12.7 ps
``make respin-room``, running minimum  +19.4 ps             +133.9 ps
``make respin-room``, tie gate         +231.2 ps            +280.4 ps
Workload power at SS                   86.3 mW              86.3 mW
Keep-out, 50 um / 75 um substrate      93.74% / 94.90%      93.95% / 95.08%
Repair cells added (area)              9,458 (641.7 um2)    9,798 (692.2 um2)
Cell area, sign-off placement check    11,854 um2           11,969 um2
Routed wire length (router's)          775,254 um           775,641 um
=====================================  ===================  ===================

The new worst path of the loop runs from ``minimum_cost[13]`` to ``minimum_index[5]`` through the compare's AO32
and OA331 cells and an OR5x1 in SLVT, with the enable driven by two OR2x6 and an INVx3 in SLVT; its capture clock
still comes 44.8 ps before its launch. The placed DEF (b81bdef7...) is the one that the release checkout of 6662c1a
gave (run ``release-1.5-1100``). The hot-spot figures of the sign-off power moved with the new placement, not by
any setting for them; the margins over 93.8% and 95% are 0.15 and 0.08 points.

The restored checks fail on release 1.5's layout (run ``restored-on-1.5``): the hot-spot estimate of its routed DEF
and sign-off power with ``--listed 50=93.8`` exits 1 (93.74%, below the listed 93.8%, and 94.90% at 75 um, not
listed), and its room log holds ``ROOM FAIL running minimum has under 40.0 ps`` at +19.4 ps, on which ``make
respin-room`` now stops, with no judge to let it pass.
