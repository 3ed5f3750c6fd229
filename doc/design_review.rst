Design review
=============

The first floorplan and architecture were reviewed against the requirements before the specification was
written. A second set of cases came later from a reading of the plan and the requirements, without runs. Each
row below gives the failing case as it was shown, its severity, what the specification now says, and the bench
run (``test=...``), test case or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - The clear after the last gather lets the next counting pass run while the last cluster is built, so the
       packer could read that cluster's lengths before they are written.
     - high
     - A valid flag per code bank, set at the end of the build, cleared by reset and after the coding pass's
       last read. The packer starts only on a valid bank.
     - ``test=limits`` (256-symbol clusters coded right after the next counting pass)
   * - 2
     - The respin's status bit, if set at build time, depends on how long ``out_ready`` stalls the header.
     - high
     - Bit 38 of every code word carries the length-limit flag and is read with the header in stream order.
     - ``test=status`` (two stall patterns, same output); the respin's own bench run
   * - 3
     - After b merges into a, later costs subtract the old C(a), so the merged cluster almost never merges again.
     - medium
     - The merge writes C(a) = C(a) + C(b) + D(a, b), in the hardware and the model.
     - ``test=workload`` (16 contexts to 4), ``test=limits``
   * - 4
     - A computed D of -1/64 wraps to 65,535.98 in 22 unsigned bits and ranks the cheapest pair last.
     - high
     - D is clamped at zero, and all ones stays reserved for "no partner".
     - ``test=limits`` (identical and proportional histograms)
   * - 5
     - A configuration packet in a coding pass changes the next meta-block in mid-clustering.
     - low
     - Configuration in a counting pass applies to that meta-block; one in a coding pass is ignored.
     - ``test=errors``
   * - 6
     - A reset of one domain at a core edge with a transfer in flight: the core resets while the match finder
       counts the token as accepted, and the mirror case on the output.
     - high
     - The other domain's reset enters through a synchronizer, ``tok_ready`` and ``out_valid`` fall at once on
       their own pin, a reset discards the partial meta-block and both neighbours restart at a boundary.
     - ``test=resets``
   * - 7
     - A clock-gated group misses the synchronous reset while its enable is low.
     - medium
     - Every clock gate's enable includes its domain's reset.
     - ``test=resets`` (reset while the packer is stalled); the four-state reset check (``make reset-xcheck-rtl``)
   * - 8
     - Stale partner entries from a larger earlier meta-block are picked by the minimum scan.
     - medium
     - A live vector in flops qualifies the scan and the updates.
     - ``test=limits`` (meta-blocks shrinking in context count)
   * - 9
     - A meta-block with no literal never starts the clear, so the next counting pass waits for ever.
     - low
     - The clear starts at the end of the build whatever the cluster count, and the empty header is defined.
     - ``test=limits`` (empty meta-block between two ordinary ones)
   * - 10
     - About 103% of the usable M6 tracks over the histogram field were needed by the planned buses.
     - high
     - Operand words are captured per lane in the channel, and each bank's read-modify-write sits beside it.
     - trial global route after the lane change: overflow 88 (placement record after the lane operand change)
   * - 11
     - The hottest area may be the lane channels rather than the keep-out's position over the packer channel.
     - medium
     - None to the position, which the chip fixes. The first workload power map is compared with it.
     - ``make power-map`` on the first full sign-off run: the peak is 3.0 uW/um2 over bank columns B and C, the keep-out's area 0.2 uW/um2 (first sign-off record)
   * - 12
     - Precoded fields in the counting pass were not budgeted.
     - medium
     - The budget counts tokens, and the workload has one precoded field per four literals.
     - ``test=workload`` (``FIGURE metablock_cycles``)
   * - 13
     - The tree-build bound came from a typical cluster, and the partner-table update tail was missing.
     - medium
     - 13 cycles a symbol with a radix sort, and the update tail is its own row of the budget.
     - ``test=limits`` (256-symbol clusters)
   * - 14
     - Six or seven lanes miss the worst-case bound.
     - low
     - ``N_LANES`` stays between 8 and 12.
     - first synthesis record in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 15
     - Only reset cleared a bank's valid flag, so with meta-block 3 of one literal, coding pass 2 could start on
       bank 0 with meta-block 0's old codes.
     - high
     - The flag is cleared after the coding pass's last table read, and the build writes a bank only while its
       flag is clear.
     - ``test=errors`` (tiny counting pass, bank reuse)
   * - 16
     - A counting pass with a configuration packet and no literals was accepted while the previous meta-block
       still clustered, changing its limit and clearing its counts.
     - high
     - Every token of a counting pass waits at the port until the histograms are cleared.
     - ``test=errors``
   * - 17
     - A meta-block with no literal as the first after reset never set its flag, and the engine hung.
     - high
     - The build sets the flag at once when there is no cluster.
     - ``test=limits`` (empty meta-block)
   * - 18
     - D can exceed 22 bits through the log approximation (two single-symbol contexts of about 32,768
       literals each) and wrap to a tiny cost.
     - high
     - D is computed with a sign in at least 30 bits and clamped to 2^22 - 2.
     - the lanes' own assertion and ``test=errors`` (a 65,537-literal pass whose merge cost is clamped)
   * - 19
     - Equal costs are stored twice (once per cluster), and the respin's tie rule would reverse which cluster
       survives.
     - medium
     - The survivor is the lower index in both revisions.
     - ``test=limits`` (ties); the respin's bench run

Own findings
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 20
     - The count-to-build latency of the throughput limit is internal, and the bench may not look inside.
     - medium
     - Status bits 63:40 give it for the meta-block being coded. The model leaves them out.
     - ``test=workload``
   * - 21
     - A status reply placed "after the coded output so far" is ambiguous while a full word waits for out_last.
     - medium
     - The reply follows floor((B - 1) / 64) words of the meta-block, B being its bits so far.
     - ``test=status``
   * - 22
     - Errors found in a counting pass could reach the status register ahead of an earlier status request.
     - medium
     - Errors travel to the packer as marks in port order.
     - ``test=errors``

Revised floorplan
-----------------

The floorplan that moved the keep-out to column D's east edge on the frozen outline (commit 860dfe5) was checked
on its first placed and routed layout. The power figures take the macros at the specification's powers and the
cells at the power of the c449035 sign-off run, matched by instance name.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 23
     - The keep-out touches the densest 20 um tile only on the power map's own grid. Moved in 1 um steps, the
       grid puts the peak against the keep-out at 45 of 400 offsets of the routed layout, and a grid moved 5 um
       in y puts it over columns B and C (2.86 uW/um2). A window of the keep-out's own size (24 x 36 um) is
       densest over B and C at 2.87 uW/um2, against 2.30 for the best window that touches the keep-out, and a
       40 um window gives 2.47 against 1.96. On the grid itself, tables of 0.43 mW instead of 0.5 mW also move
       the peak to B and C.
     - medium
     - The tile map is replaced by the block's steady temperature-rise estimate on a 1 um grid with the
       keep-out's edges on grid lines (ff35024), so no grid offset is chosen. The spine floorplan (3503b60,
       cb8dae5) puts the keep-out between B and C with the tables under it. The keep-out reads 93.8% of the
       peak at 50 um, 94.97% at 75 um and 95.5% to 96.9% from 100 um to semi-infinite (run ``release-1.1``),
       against 74.2% to 83.0% for release 1.0's layout. Still open below 95% at 50 and 75 um
       (``signoff/pending``, row ``hotspot_ratio``).
     - ``make check-hotspot``, open
   * - 24
     - The plan puts the running minimum in the 14 um strip between the tables and code table 0 and counts its
       logic in the keep-out's tile. In the placed and routed layouts all 83 cells of ``u_seq.u_min`` stand at
       x 198 to 203 um in the packer channel, so all 28 read data wires of the partner table cross code table 0
       on M6, and the tile holds 0.09 mW of cells. The loop still has 180.2 ps of setup slack at SS after routing.
     - low
     - Fixed: a placement region holds ``u_seq.u_min`` between the tables' pins and the work macros
       (c2e1a69). The plan no longer counts its logic in the keep-out's tile.
     - ``make respin-room``: the loop's worst path +190.6 ps at SS after routing, the tie's spare group 8.8 um
       away.
   * - 25
     - ``make check-hotspot`` passes on the routed layout of this floorplan with the power report of the
       c449035 sign-off run. The map skips 6,122 of its 85,745 instances without a message (the clock tree and the
       repair buffers, which that report does not name), and a cell of the same name is not shown to be the
       same cell.
     - low
     - Fixed: the map stops when any placed instance has no power in the report (c2e1a69). Fill, taps and decap
       are in the sign-off run's report with zero power, so a report of another layout fails on them at once.
     - ``make check-hotspot`` after the sign-off run; the c449035 report on the new layout now fails.
   * - 26
     - The hand-off abstract opens M1 to M5 only inside the keep-out and blocks them all around it, and it
       blocks M6 to M9 over the whole die, the keep-out included. A monitor placed in the keep-out has no
       layer on which a chip route can reach it. In the routed layout the block runs 132 nets on M6 and 102 on
       M7 over the keep-out, and 27 nets on M2 to M5 through the empty area north of it.
     - high
     - Fixed: the area from the keep-out to the die's north edge is blocked on M1 to M5 like the keep-out, and
       the abstract opens the keep-out and this corridor together (c2e1a69). M6 and up stay the block's.
     - ``make check-floorplan`` checks the corridor's blockages, and the hand-off view check the opening.

Spine floorplan
---------------

The floorplan that puts the keep-out in a spine between columns B and C, with the cost and partner tables under
it (commit 3503b60), was checked on its routed trial layout and on the partial sign-off run of that layout.
Timing figures come from OpenROAD's sta on the routed database with that run's SS parasitics and propagated
clocks. The temperature figures use the run's own cell power. On this clone the make targets would start again
from synthesis, because the sources are newer than the trial, so their recipes were run on the trial's files
instead.

Some checks pass and have no row. The floorplan check passes on the placed and on the routed DEF (8 of 8). The
spare check finds 1,860 spares in 93 groups (2.16% of 86,149 instances) and no cell farther than 20.0 um from a
group. ``make respin-room`` finds spare groups 00 and 01 at 0.6 um from the tie cell and from status register
bit 32, and over 600 ps of slack on the status register's paths. The hand-off abstract written from the routed
database opens (86.6, 111.12) to (110.6, 209.79) um on M1 to M5, and the routed DEF holds no supply wiring on
those layers there.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 27
     - The hot-spot check fails on the trial. With the run's cell power the keep-out's hottest point reads
       93.8% of the peak at 50 um and 94.9% at 75 um, against 95%. It passes from 100 um (95.5%) to
       semi-infinite (96.9%). The placed mode gives 93.9% and 95.0%. ``make check-hotspot`` itself cannot run
       on the trial, because it needs the full sign-off run's power report.
     - high
     - Not met. Four arrangements were judged, and none reaches 95% at 50 um (run record Keep-out in a spine
       between columns B and C).
       The release takes the best of them, and the miss stands in ``signoff/pending`` (row ``hotspot_ratio``)
       with the figures of run ``release-1.1``. ``make check-hotspot`` reports it as open.
     - ``make check-hotspot`` after the full sign-off run
   * - 28
     - The verdict depends on the grid. The hottest "keep-out" node is the south-east corner, whose 1 um square
       holds 0.5 um2 of the cost table and 0.25 um2 of bank C. With every cell spread over its footprint, the
       corner reads 93.8%, 92.1% and 86.7% of the peak at 50 um on grids of 1, 0.5 and 0.25 um, and 96.9%,
       96.0% and 93.1% semi-infinite, so it fails at every thickness once the grid is fine. Nodes inside the
       edge read 86.8% at 50 um. The phase matters as well. A 1 um grid moved by 0.5 um passes at 50 um
       (96.9%), but its hottest node lies 0.52 um south of the keep-out inside the cost table, and a grid from
       the die's origin reads 95.2%. Cells as points at their centres put the peak at (113.8, 54.1) um on a
       0.25 um grid, with the keep-out at 61.1%.
     - high
     - None to the check, listed as a weakness. The estimate is defined on a 1 um grid with the keep-out's
       edges on grid lines, which the plan states. Below 1 um the grid resolves single cells, and a surface
       source on a bulk slab then overstates their own rise, because the device layer and the metal spread it
       laterally. The edge is included as the requirement asks, so the figure is the field at the edge.
     - a case of the hot-spot check that compares the ratio on two steps and fails on a change of more than
       one point
   * - 29
     - The peak sits in the cost table only because of the tables' assumed power (0.5 mW each, 5.7 uW/um2).
       At 1 um, tables of 0.43 mW read 94.7% at 50 um, 0.35 mW 92.0%, and 0.25 mW 87.2% with the peak at
       (118.6, 81.1) um over column C. Tables of 0.75 mW read 90.9%. Four other table positions, with the cells
       left in place, read lower than this one at 50 um: abutted and centred 92.1%, stacked in the spine 78.7%,
       and the present pair 3 um east 92.6% or 3 um west 92.9%. No position tried reads higher.
     - medium
     - None, listed as a weakness. The requirements' IR powers are the basis until the memories have power
       views. The integration notes tell the chip team that the field depends on them.
     - the hot-spot check with the tables at their workload power
   * - 30
     - The running minimum's loop leaves the spine. The partner-table read to ``u_seq.minimum_index[5]`` has
       60.1 ps of setup slack at SS. It passes ``u_seq.u_min/rebuffer8855``, which stands at (102.3, 77.2) um,
       22 um south of the region, and ends in the sequencer zone at (183.3, 26.5) um, about 160 um from
       ``min_select``. The partner table's clock arrives 83 ps after the capture flop's (317 against 234 ps).
       ``make respin-room`` reports 137.5 ps for the same loop from its own extraction, so the tie path holds
       20 ps more than the respin's 40 ps, not 97.5 ps.
     - medium
     - Fixed in part: the region holds the loop's registers too, 125 cells (cb8dae5). Placed setup at SS went
       from -90.2 to -44.1 ps, and ``make respin-room`` reads 153.3 ps for the paths through ``min_select``.
       The respin check still uses the router's own extraction, not the sign-off run's parasitics.
     - ``make respin-room`` on the sign-off run's SS parasitics
   * - 31
     - Setup slack at SS is 28.5 ps with the sign-off parasitics and 19.7 ps in the router's own report,
       against 43.3 ps and 36.1 ps for release 1.0. The worst block path is inside lane 5
       (``multiply_log[3]`` to ``partial_low[16]``). In ``u_seq`` the cost table's write data from
       ``cost_sum[0]`` has 30.1 ps and carries three hold buffers (``hold11011``, ``hold17550`` and
       ``hold11012``, 119 ps). The partner table's write enable from ``queue_pending[7]`` has 42.5 ps. The
       lane sums hold at least 53.3 ps (channel 1 to lane 7) and 57.8 ps (channel 2 to lane 3), although
       lanes 1 and 6 are placed in the spine, lane 4 in the ingress zone (x 17 um) and lane 3 reaches
       y 175 um. The code-table reads have 553.6 ps or more.
     - medium
     - None. Setup at SS is +28.5 ps in run ``release-1.1``, above the limit and the respin's 40 ps on
       its own paths. The lanes are left to the placer.
     - the full sign-off run at SS
   * - 32
     - Of the 126 tracks of global-route overflow, 96 lie on column D's east edge (x 168.2 to 168.7 um, y 84 to
       193 um), all horizontal, most at 7 wires on 6 tracks. Detailed routing ends with no violation. Cells
       fill 40.4% of the free area of the 20 um sequencer zone and 25.6% of the 39.6 um packer channel, against
       49.3% and 53.4% in the lane channels, so neither narrowed zone is short of room on this trial.
     - low
     - None.
     - global-route overflow in the routing log
   * - 33
     - The trial's sign-off run holds no IR result (an empty VDD log, no VSS run). Its VDD script, run on the
       trial, and a copy of it on the VSS straps give 1.51% on VDD (9.48 mV) and 1.64% on VSS (10.33 mV), both
       at the FIFO register files, against 2.5%. The moved tables come next at 8.49 mV and 9.40 mV, four times
       the drop of a histogram bank (2.1 mV).
     - low
     - None. The partial run had not finished when its folder was read. It then reported both rails, 1.51% on
       VDD and 1.64% on VSS, both at the FIFO register files.
     - the IR step of the full sign-off run
   * - 34
     - The integration note still gives the old keep-out, from (145.04, 160.00) to (169.04, 196.00) um with a
       24 x 13.79 um strip and the tables against column D. Its Abstract section says that every layer around
       the keep-out is blocked and that the script finds one hard blockage, and its check table gives
       (145.04, 160.00) to (169.04, 209.79) um. The abstract of this layout opens (86.6, 111.12) to
       (110.6, 209.79) um. The plan's Floorplan and Keep-out sections also describe the old floorplan.
     - high
     - Fixed: the plan's Floorplan and Keep-out sections and the integration notes' Keep-out, Abstract, Power
       and view-check sections describe the spine, with the figures of run ``release-1.1``.
     - the hand-off view check, and a reading of the note against the abstract before hand-off

Speed grade 1.1 GHz
-------------------

The plan's section Speed grade 1.1 GHz (commit 048f260) was read before the grade's first layout trial, against run
``release-1.1``. Four commits landed while the review ran (260f8e3, ebda962, 3300b6a and a3d91c4). None of them
changes the plan, and row 36 takes the two that change ``make respin-room`` into account. The timing figures come
from OpenROAD's sta, which we ran in a scratch folder on three databases of run ``release-1.1``. The signed-off
base (``build/signoff/henc/layout/final.odb``) and the respin with the tie and sticky changes
(``build/signoff/henc_respin/layout/final.odb``) were read with the sign-off parasitics of each, and the tie stage
(``build/respin/henc_tie.def``) with the base's SS parasitics. Each was read with the sign-off run's Liberty files
and the committed constraints at ``HENC_CORE_PERIOD=909``. These are the 909 ps timing runs below. They give the
worst setup path of each endpoint in func mode at SS on the base and the respin, the paths through the changed
logic on the tie stage, the shift mode at SS on the base, and hold at FF on the base. Nothing was synthesized,
placed or repaired at 909 ps, and the grade's sign-off was not run. Where a row estimates from the libraries and
does not time a changed netlist, it says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 35
     - The running-minimum loop has 1.1 ps at 909 ps on the sign-off parasitics with the tie stage applied, and the
       plan's means do not add up to the 40 ps that it targets. On the respin database of run ``release-1.1``
       (``u_seq.u_min/_141_`` pin B on ``spare_00_tiehix1_0``, logic 1 in the timer) with the respin's SS
       parasitics, the 909 ps timing run gives +1.1 ps from the partner table's ``rd_out[1]`` to
       ``u_seq.minimum_cost[5]``, as on the base. 14 of the class's 16 ends are under 40 ps, not 16 as the plan
       says (the other two have 45.4 and 55.0 ps). The tie term is now timed, but it is not the limit. The worst
       path through ``_141_`` (``rd_out[0]`` to ``minimum_partner[0]``) has +163.2 ps. 14 of the 17 cells after the
       macro are SLVT already. A swap of the other three (``_126_`` AO32x1 L, ``remap12933`` NAND2x1 L, and
       ``_123568_`` AO221x1 R at 72.7 ps with its wire) gains at most about 36 ps by the SS tables, to about +37
       ps. The partner table's clock cannot give the rest. It arrives 78.8 ps after the capture flop's (306.9
       against 228.1 ps) and also captures the table's enable, which has -19.5 ps (``queue_pending[1]`` to
       ``ce_in``). The loop at 40 ps and the enable at 0 ps therefore need 58.4 ps from the logic of the two paths,
       wherever the clock goes. The tie stage's database with the base's SS parasitics gives the same +1.1 and
       +163.2 ps. The swap's gain is an estimate, not a timed swap.
     - high
     - Fixed. The grade's layout stages read ``constraints/henc_func_tie.sdc``, which holds the tie gate's input
       at 1 and gives the clock pins of the ``u_seq.minimum_*`` registers 40 ps more of setup uncertainty, so that
       placement, the clock tree and every repair work on the loop as the tie stage has it (plan, section Speed
       grade 1.1 GHz, Means by class). With synthesis at 909 ps and the partner table's clock one tree level up
       (``macro_clock_levels``), ``make respin-room`` reads +133.9 ps from ``u_seq.minimum_cost[13]`` to
       ``u_seq.minimum_index[5]``, and the partner table's enable has +74.3 ps at SS on the sign-off parasitics
       (run ``release-1.5-1100``). The plan keeps both paths on one table clock target, as it says.
     - the grade's sign-off at SS (func), and ``make respin-room`` (tie stage's database, sign-off SS parasitics,
       row 36)
   * - 36
     - The plan's 153.3 ps for the loop from the router's extraction is a different path. In run ``release-1.1``
       (``build/route/respin_room.log``), the 153.3 ps of ``make respin-room`` is ``u_seq.minimum_cost[5]`` to the
       cost table's ``wd_in[2]`` through ``u_seq.u_min/_119_``, which is a cost-table write. At 048f260 the check
       took the worst path through any pin of ``u_seq.u_min``, on the base with its tie-low cell and the router's
       extraction. The same start and end have -35.8 ps at 909 ps on the sign-off parasitics (+55.2 ps at 1.0 GHz).
       So the router's extraction read that path about 98 ps higher, and the plan's comparison (153.3 against 92.1
       ps) sets two paths side by side. Commits 260f8e3 and ebda962 now time the tie stage's database with the
       base's sign-off SS parasitics and end the loop at the ``u_seq.minimum_*`` registers, as the plan says.
       260f8e3 reports +0.7 ps at 909 ps (91.7 ps at 1.0 GHz), and its message repeats the 153.3 ps. That check was
       not run here. The 909 ps timing run of the same database and parasitics with the sign-off run's Liberty
       files gives +1.1 ps. The 0.4 ps may come from the SEQ libraries, because ``flow/setup.tcl`` reads the
       platform's and the sign-off run reads its copies. This was not checked.
     - low
     - Fixed: the plan's Means by class gives 153.3 ps as the cost-table write that it was, and ``make
       respin-room`` now ends the loop at the ``u_seq.minimum_*`` registers and times the tie gate's paths on
       their own (260f8e3, 7964151).
     - ``make respin-room`` with ``GRADE=1100`` at 260f8e3 or later, compared with the 909 ps timing run (+1.1 ps
       for the loop, -35.8 ps for the write)
   * - 37
     - At 909 ps, 127 of the failing ends lie outside the lanes. The 909 ps timing run of the base (func, SS) gives
       236 ends under 0. In the lanes there are 92 in lane multiply, 10 in lane accumulate and 7 in lane operands.
       Outside them there are 94 in the histogram channels (worst -36.3 ps), 17 in the cost table inputs (-57.9
       ps), 7 in the work tables (-53.4 ps), 4 in the histogram banks (-14.4 ps), 4 in the sequencer (-21.3 ps) and
       1 in the partner table inputs (-19.5 ps). The plan's text says 235 and its table adds up to 236. The timed
       run agrees with the table, because the fourth sequencer end (``gen_row_pointer[0]`` from
       ``minimum_cost[3]``) has about -0.04 ps. Hold at FF for those classes in the sign-off run (func) is +13.2 ps
       for the channels, +13.1 ps for the banks, +14.0 ps for the sequencer, +24.6 ps for the cost table inputs,
       +23.6 ps for the work tables and +25.5 ps for the partner table inputs. The plan gives these classes means
       (sizing, Vt swap and table clocks) but no figure of what each means gains, and the table clocks are bounded
       by hold (row 38).
     - high
     - Met on trial 1: every class outside the lanes has at least +36.7 ps at SS on the sign-off parasitics
       (work tables +36.7, cost table inputs +37.6, channels +40.4, partner table inputs +41.1, sequencer +51.9,
       banks +53.3 ps), and hold at FF in those classes is at least +12.9 ps. The plan's count reads 236.
     - the grade's sign-off at SS, and hold at FF by class (``scripts/slack_classes.py ... --side hold``)
   * - 38
     - A later clock at the cost and work tables, which the plan uses for their write data, runs into the hold of
       their inputs at FF. To bring the writes to 0 ps at 909 ps, the cost table's clock must come 57.9 ps later at
       SS, work table 1's 53.4 ps and work table 0's 39.7 ps (909 ps timing run, base). Their reads leave room,
       with +519.1 ps from the cost table to ``cost_first`` and +119.1 ps from the work tables to
       ``u_tree.leaf_slot`` (909 ps timing run, respin database). The hold of the write pins at FF is +24.6 ps on
       the cost table (``cost_sum[25]`` to ``wd_in[25]``), +23.6 ps on work table 0 and +28.5 ps on work table 1. A
       clock delay counts about half as much at FF as at SS. The cost table's clock arrives at 165.5 ps at FF
       (early) and at 307.2 ps at SS (late), a ratio of 0.54, and a BUFx4 R has 22.6 against 47.9 ps in the FF and
       SS tables. A clock 57.9 ps later at SS is thus about 27 to 31 ps later at FF, which leaves the cost table's
       write hold at about -3 to -7 ps. Hold buffers would then go on the write pins whose setup the delay was
       meant to relieve (row 31's ``cost_sum[0]`` path already carries 119 ps of them). With 40 ps on the writes,
       the clock would move 98 ps and hold would fail by about 21 to 28 ps. This is estimated from the latencies
       and the tables, not timed with a moved clock.
     - medium
     - Met on trial 1 with one buffer more on each of the cost and work tables (+30.9, +31.5 and +60.4 ps
       from the registers' mean at SS on the placement's parasitics): their write data keep +36.7 to +37.6 ps at
       SS and their inputs' hold at FF +22.6 to +24.0 ps. Hold buffers do sit on those writes. On the grade's
       routed layout rebuilt from release 1.2's inputs (run ``compact-estimate``, placed DEF byte for byte release
       1.2's), 16 of the cost table's 28 ``wd_in`` nets carry a hold buffer, 2 ``wd_in`` and 2 ``addr_in`` nets of
       each work table do, and none of the partner table's inputs (14, 8 and 3 on the cost and work tables at
       1.0 GHz). The later clock costs hold buffers on the cost table's write data, and the writes still meet
       setup by +36.7 ps.
     - hold at FF of the cost and work table inputs in the grade's sign-off, beside their setup at SS
   * - 39
     - More SLVT in the lanes and channels brings the worst hold ends there close to 0 at FF, by estimate. The SEQ
       libraries of the sign-off run at FF give an SDFHx1 a clock-to-QN of 41.9 ps in RVT, 33.7 ps in LVT and 28.7
       ps in SLVT (20 ps clock slew, 1.5 fF), and SI hold times within 2 ps of each other. These deltas, with the
       0.95 early derate, were applied to each func hold end at FF in run ``release-1.1`` whose launching flop lies
       in a lane or a channel. The worst ends go from +13.2 to +3.0 ps (channels), +14.8 to +4.1 ps (lane
       operands), +15.3 to +4.2 ps (lane accumulate), +13.4 to +5.4 ps (lane multiply) and +13.1 to +6.1 ps
       (banks). No end goes under 0, and 12 go under 5 ps. The worst D-pin paths (909 ps timing run at FF) are
       +24.9 ps in a lane (flop, INVx1 L, D) and +26.4 ps in a channel (flop, AOI22x1 R, D), which are about +16
       and +12 ps with both cells SLVT. The lane regions will change the scan chains' order and wires, which this
       estimate keeps. The plan also says the worst hold ends are scan and feedback paths in the banks, channels
       and lanes, but the worst (+12.9 ps) is ``scan_in[15]`` to ``u_fifo.g_skid[1].entry[4]``, a port path on the
       fabric chain. No netlist with swapped cells was timed.
     - low
     - Met on trial 1: SLVT rose to 6.7% of the cells and hold at FF stays at +12.9 ps (a histogram bank's
       scan path), with the channels and lane multiply stage at +13.6 ps. The plan names ``scan_in[15]`` as
       release-1.1's worst hold end.
     - hold at FF by class in the grade's sign-off, func and shift
   * - 40
     - The budget's method holds at 909 ps, with three wrong figures. Against the sign-off table of run
       ``release-1.1``, the 909 ps timing run moves each setup end captured by ``clk_core`` by -91.0 ps (+/- 0.1),
       the port and reset bounds included. The token port has +68.3 ps, ``tok_ready`` +103.2 ps and the reset
       recovery +836.6 ps. The only timed paths between ``clk_core`` and ``clk_fabric`` are the 12 Gray
       synchronizer ends, with +727.0 ps (read pointer) and +747.2 ps (write pointer) under their 909 ps bound. The
       plan's +818 ps is their 1.0 GHz figure. The shift mode at 909 ps (base, SS) has its worst setup at +727.0 ps
       on the same bound, because nothing else in shift depends on the period. The 483 ``clk_fabric`` register ends
       and 71 fabric output ends do not move (worst +295.5 and +405.3 ps), but ``scripts/slack_classes.py --shift``
       moves all setup rows, against its description. Its FIFO and fabric class is therefore 91 ps pessimistic on
       those ends, which changes no verdict here. The running minimum has 14 ends under 40 ps, not 16. The budget
       gives the paths that start at a macro but not those that end at one, which meet a table's 50 ps setup (three
       of the failing classes). TT and FF setup at 909 ps were not timed.
     - low
     - Fixed in the plan (+727 ps, 236 ends) and in the class script's description, which now says that
       ``--shift`` moves every setup row. The running minimum's count of ends under 40 ps is the table's.
     - the grade's sign-off at SS in func and shift, read by the script without ``--shift``
   * - 41
     - IR drop stays under 2.5% with the grade's higher power. Run ``release-1.1``'s VSS script
       (``build/signoff/henc/ir/VSS.tcl``) was run again with each instance's power times 1.1, leakage included,
       which is an upper bound for the frequency. It gives 1.80% (11.4 mV) against 1.64% (10.33 mV), at 135 mW. VDD
       was not run again. The drop is linear in the powers, which gives 1.51% times 1.1, or 1.66%. More SLVT adds
       little. In the run's power at SS, an SLVT cell leaks 76.1 nW against 1.85 nW for RVT, so the 28% limit
       (about 18,000 more SLVT cells than now) adds about 1.3 mW to 123 mW. The drop would need 39% more current to
       reach 2.5%. Repair buffers and sizing at 909 ps were not estimated.
     - low
     - Met in run ``release-1.2``: the grade's IR drop is 1.58% on VDD and 1.72% on VSS at 130.2 mW, against 2.5%.
     - the IR step of the grade's sign-off (VDD and VSS)
   * - 42
     - The hot-spot estimate, a closure target of the grade, fails on the released layout whatever the grade's
       power. ``scripts/thermal_map.py`` on run ``release-1.1``'s routed DEF, with the cells' dynamic power times
       1.1 (cells 12.77 mW) and times 1.25 (14.41 mW) and the macros at the requirements' IR powers, reads the
       keep-out at 93.8% at 50 um and under 95% at 75 um in both cases. It fails as the released grade's listed
       miss does (``hotspot_ratio``). With the positions frozen, power alone does not change the verdict. ``make
       check-hotspot`` reads the same ``signoff/pending`` for both grades, and the grade's run would report the
       miss as open and go on. The plan lists the check among the grade's targets without saying so. The macros' IR
       powers in ``scripts/thermal_map.py`` and ``signoff/henc_1100.limits.toml`` are the 1.0 GHz figures. Scaling
       all sources alike would not move the ratios.
     - medium
     - Answered in run ``release-1.2``: the grade keeps the listed miss (``hotspot_ratio``), with its own figures, 93.9% at
       50 um and 95.0% to 97.0% from 75 um to semi-infinite; the macros keep the requirements' IR powers in both
       grades.
     - ``make check-hotspot`` with ``GRADE=1100`` after the grade's sign-off
   * - 43
     - The 53% stop of the floorplan stage bounds only synthesis, while at 1.0 GHz the layout added 26% of cell
       area after it. In run ``release-1.1``'s routed DEF (with the LEF sizes, matching the sign-off's 11,964.8
       um2), cells with synthesis names hold 10,311.8 um2 against 9,467.8 um2 after synthesis. Hold buffers hold
       632.1 um2 (7,780 cells), repair buffers 644.9 um2 (8,975), spares 223.4 um2 (1,880) and the clock tree 152.6
       um2 (1,377). The layout added 2,497 um2, and the core ended at 57.0%. The grade's synthesis figure given for
       this review (9,570.7 um2, not rerun) puts the floorplan at 52.2%, 428.5 um2 under the stop, and nothing
       bounds the growth after it. The spare check (run again on the routed DEF) finds 1,880 spares in 87,170
       instances (2.16%). It fails past 94,000 instances, 6,830 more (7.8%). At 1.0 GHz the hold and repair buffers
       alone were 16,755 instances.
     - medium
     - Answered on trial 1: the grade's layout holds 87,832 instances and 12,084 um2 of cells (2,513 um2 more
       than synthesis). Its utilization, cells with taps, spares and macros over the core with fill left out, is
       55.7% after legalization and 57.3% routed (the floorplan check in run ``compact-estimate``), and the spare
       check passes at 2.09% (1,840 spares) with no cell farther
       than 19.0 um from a group. No bound on repair was needed.
     - the grade's placement and routing records (cell area by kind), ``make check-spares`` and ``make check-vt``
       on the grade's routed DEF

Compact outline
---------------

The plan's section Compact outline (commit 7f80ecc) was read against the released layout rebuilt from release
1.2's inputs (run ``compact-estimate``) and the compact outline's first trial (run ``compact-trial1``). Note that
trial 1 was placed and routed before the rows below were written, from the same settings that the plan gives.
Rows 44 to 47 are the cases that came with the job. Rows 48 to 55 came from a reading of the plan by a reviewer
who did not write it. It read the trial's logs and its sign-off power run, ran the project's scripts on the
trial's DEFs, and timed the routed database with that run's SS parasitics in a scratch folder. It did not run IR,
hold at FF on sign-off parasitics or the respin's stages, and found no fault in the cell growth (+29.1%), the
spares (2.35%, worst reach 17.6 um), the packer's code-table reads (+572.8 and +288.9 ps) or hold at FF (+12.4 ps
from the router).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 44
     - The cost and partner tables side by side, pins 6 um apart, span 35.3 um, more than the 24 um spine, and
       tables stacked in the spine read 83.4% of the peak at 50 um on the spine trials against 93.8% side by
       side. With gaps of about 6.7 um the floorplan script's fit test, which ignored the halo, would put the
       tables 0.7 um above bank row 1 and leave the running minimum about half its area.
     - high
     - The tables stay side by side against the keep-out's south edge with the running minimum between them.
       The gap under bank row 2 is 9.0 um and the other two 5.57 um (``bank_gaps``), and the fit test counts the
       halo (commit d8005f8). On trial 1 the tables stand at y 94.75 to 100.75 um, their halo 0.81 um above bank
       row 1, and the running minimum's region is 41.6 um2 (56% filled by its cells in the released layout).
       The placed estimate of trial 1 reads 93.62% at 50 um, the routed one 93.62%, with the peak in the cost
       table 3 um south of the keep-out's corner as released.
     - the floorplan check, ``make check-hotspot-placed OUTLINE=compact`` on trial 1's placement, and ``make
       respin-room`` in the sign-off run
   * - 45
     - The hot-spot check reported any reading as open while ``hotspot_ratio`` was listed, so a compact layout at
       83% would have passed as the released miss.
     - high
     - A listed miss carries its figure (``hotspot_listed`` in each layout's settings: 93.8% at 50 um and 94.9%
       at 75 um released, 93.8% at 50 um for the 1.1 GHz grade, 93.6% and 94.8% for the compact outline), and
       a reading below it fails (commits d8005f8, 1b83bc6). ``make test-check-hotspot-listed`` moves the cost
       table's power 60 um east of the keep-out on the routed layout: the keep-out then reads 80.04% at 50 um and
       the check fails with "below the listed 93.6%".
     - ``make check-hotspot`` and ``make test-check-hotspot-listed`` in each sign-off run
   * - 46
     - East-west routing across the histogram field decides the outline. The gaps lose 46% of their height and
       the room across one bank column about a fifth, and the released global route already had 96 of its 126
       overflow points on column D's east edge, all horizontal (row 32).
     - high
     - Counted before trial 1 on the released routed layout (``scripts/field_crossings.py``, plan section Compact
       outline): every column edge takes at most 64.3% of the compact tracks (D west), under the 90% condition,
       while gap 2 at column D holds 106% to 133% of its compact tracks on M2, M4 and M6. Trial 1's global route
       ends with no edge short of tracks. Against the adjusted capacity (0.25 off each layer) 361 gcell edges are
       over (M2 41, M3 1, M4 20, M6 299), against 86 on the released layout, and the tightest spot is over bank
       15 (column D, row 3) at 104% of what detailed routing can fill. Detailed routing ended with 0 violations,
       and D's east edge carries 60.1% of its tracks.
     - each trial's ``make grt-report`` (use by layer and the congestion report) and ``make field-crossings``
   * - 47
     - The 62% bounds only synthesis. The released layout added 2,497 um2 (26%) after it, so the free rows go from
       about 44% to about 65% full, above the released placement density of 0.62. The spares are sized from 1.10
       times the synthesized instances while the layout grew them 1.26 times, and release 1.1 reached 2.16% only
       through groups added for reach (1.88% without them).
     - medium
     - The plan budgets the placed cell area (about 12,200 um2, 68.0% of the compact core with the macros), and
       the floorplan check bounds utilization at 68% after legalization and 72% routed (commit d8005f8). The spare
       stage counts the instances after global placement, not after synthesis (75,161 released, 1.107 times the
       synthesized 67,890), and the released layout grew 1.135 times from there to routing. The compact outline
       allows 1.20. Trial 1: 66.23% placed, 67.98% routed, 12,221.4 um2 of cells (+2,753.6 um2 after synthesis:
       hold 629.0, repair 685.3, resizing +925.7 less 94.7 removed, clock tree 138.1, spares 244.8, taps 225.3),
       and 2,060 spares, 2.35% of 87,512 instances, none beyond 25 um.
     - the floorplan check on the placed and routed DEF, ``make area-by-kind`` and ``make check-spares``
   * - 48
     - The running minimum's region has 12.0 um2 of free area, not 41.6 um2. In the trial's DEF bank row 1 ends at
       y 91.776 um and the tables start at 94.752 um, so 2.976 um stay between them, less than the two halos (4.32
       um). The fit test passes only because it compares the tables' halo (to 92.59 um) with the nominal 9.0 um gap
       (91.75 um). It leaves out the bank's halo (to 93.94 um) and the snapped gap (8.976 um). Within the 4.92 um
       width of the region the tables' halos leave 1.68 um between the pins. The placer reports the region at 7.494
       um2 and 62.5%, which is 12.0 um2 free, against 29.5 um2 (25.4%) in run ``compact-estimate``, and it raised
       the target density from 0.62 to 0.63 (GPL-0302). In the routed DEF 82 cells that match the group's patterns
       (7.7 um2) stand in the region and 44 (15.4 um2) outside, among them the 34 ``minimum_*`` registers (median
       29 um and farthest 134 um from the region's centre, Manhattan) and the ``scan_entry_*`` registers at x 172
       to 185 um, y 13 to 20 um. The released layout is alike (83 in, 46 out), so the plan's 23.3 um2 at 56% of the
       region was never held by it. The 1.0 GHz trial timing run gives the loop +65.7 ps (partner table ``rd_out``
       to ``minimum_index[2]``, table clock 59 ps after the capture flop's), against 92.1 ps on ``release-1.1``.
     - medium
     - The fit test now checks the tables' halo against the placed bank row below and stops on a 7.5 um gap
       (commit dd23316). The tables' halo may overlap the bank's, since neither faces the other with its pins.
       The plan gives the region's 12.0 um2 of free area and judges the loop by its slack with the tie stage:
       ``make respin-room`` reads +65.3 ps on the running minimum (+92.1 ps released), against the 40 ps target.
     - the floorplan stage's fit test with both halos, the placer's region report, and ``make respin-room`` on the
       outline's tie stage
   * - 49
     - The band table overstates gap 1 at the spine and gap 2 in the corridor. It gives gap 1 214 M2 and 188 M4
       tracks at every column edge, but at B east (x 77.60 um) and C west (x 101.60 um) the tables fill y 94.75 to
       100.75 um with M1 to M4 blocked (their LEF obstruction). That leaves 2.98 um, about 71 M2 and 62 M4 tracks.
       The trial routed 55 and 46 wires there at B east and 56 and 44 at C west, 77% to 79% of M2 and 71% to 74% of
       M4. The released layout had 84 M4 crossings at B east, which would not fit in 62. In gap 2 at B east and C
       west the table counts 133 M2 and 116 M4 tracks where the corridor blocks M1 to M5 (0 crossings in both
       layouts). ``scripts/field_crossings.py`` subtracts neither. The text takes 12% of M6 for the straps, while
       the script and the table's 75, 121 and 567 tracks take 13.6% (0.736 um of every 5.4 um).
     - low
     - The crossings script now takes other macros and routing blockages out of each band (commit dd23316). On
       trial 1 gap 1 at B's east edge carries 55 of 71 M2 and 46 of 62 M4 tracks. The plan gives the strap share
       as 13.6% and the height left open beside the tables and under the corridor.
     - ``scripts/field_crossings.py`` with macro and corridor blockages subtracted from the bands
   * - 50
     - The 90% edge bound does not predict the router's congestion. The trial passes it at 60.9% (D west) and 60.1%
       (D east), but global routing of the trial's clock-tree database ends with 361 tracks of overflow against 86
       on the released layout, 299 of them on M6 (65 released), 41 on M2 and 20 on M4. Binned from the congestion
       report, 215 lie over column D's top bank (x 142 to 159 um, y 150 to 190 um, 7 wires on 6 tracks in most
       gcells), 34 in gap 2 at D, 23 over D's bank row 2 and 27 in the die margin north of the core over D. The
       tightest area is (156.2, 158.5) um at 104%. The plan expected about 80% on M6 over D's banks. The router
       adjusts M2 to M7 by 25%, so 90% of the raw tracks is about 120% of what global routing may use. Detailed
       routing still ended with 0 violations and 0 wiring faults, after an incremental pass that reported 285
       tracks of overflow in memory.
     - medium
     - The bound now applies to the tracks that global routing uses after its quarter held back: 85.7% at D's
       west edge, still under 90% (commit dd23316). The plan adds each trial's global route by layer and at
       column D to the condition. Trial 1 ended global routing with no edge short of tracks and detailed routing
       with 0 violations; ``scripts/congestion_map.py`` puts 242 of its 361 tracks over column D's top bank.
     - global route by layer on each trial, with the overflow over column D read from the congestion report
   * - 51
     - The zone shares leave out the halos, and the cells that do not fit in the lane channels move into the packer
       channel. The placer leaves the 2.16 um macro halos almost empty (2.5% of channel 2's halo strips hold
       cells). Between the halos the trial's channels are 19.68 um wide and hold 65.7% (channel 1) and 65.9%
       (channel 2) of their row area with taps, against 55.4% and 64.6% of 20.68 um released. The plan's 2,729 um2
       for channel 2 would fill 73.7% of it, not 60%, and the trial holds 2,440 um2 there (taps and spares
       included) against 2,745 um2 released. The ingress zone went to 60.8% of its 15.84 um (32.4% released), the
       sequencer zone from 1,360 to 1,159 um2 and the packer channel from 2,099 to 2,583 um2. The packer channel
       now holds about 290 um2 of cells, taps and spares in every 20 um of height from y 20 to 180 um, where the
       released channel held 35 um2 or less per 20 um north of y 140 um, so the table's reason for narrowing it
       most no longer holds. The packer's reads keep their slack (``rd_out`` to ``u_pack.field_word[0]`` +572.8 ps,
       into ``addr_in`` +288.9 ps, 1.0 GHz trial timing run), because the code tables' pins run over their whole
       height (``rd_out`` at y 23.8 to 91.2 um, ``addr_in`` at 164.3 to 180.7 um). The worst setup path is in lane
       0 (+32.1 ps, ``partial_high[22]``).
     - medium
     - The plan gives the channels between halos and says where channel 2's surplus went (commit dd23316). No
       lane regions were added, because trial 1 met setup at sign-off with the lane multiply stage as the worst
       class (+32.1 ps at SS) and the channels at +47.3 ps.
     - placed cell area per zone between halos, and setup by class for the lanes and channels on each trial
   * - 52
     - The hot-spot estimate fails on the trial, and the listed figures leave no margin. ``scripts/thermal_map.py``
       on the routed DEF with the power run's cell power (11.47 mW, macros at the requirements' IR powers, 39 mW)
       reads the keep-out at 93.62% of the peak at 50 um, 94.81% at 75 um, 95.37% at 100 um, 95.91% at 150 um,
       96.38% at 300 um and 96.79% semi-infinite. The peak lies at (101.6, 97.8) um in the cost table and the
       keep-out's hottest point is its south-east corner (101.6, 100.8) um, as released. The plan's section says
       only that the keep-out is judged on each trial. Commit 1b83bc6 lists the miss with 50=93.6 and 75=94.8 in
       the outline's settings, the floor of this trial's readings, which leaves 0.02 and 0.01 points. Row 28 showed
       the ratio moving by more than a point with the grid, so a later trial can fail on placement alone.
     - medium
     - The plan states the miss and its figures. The listed figure is the floor of the reading of the layout that
       is released. The flow rebuilds that layout byte for byte (trial 1's routed DEF before the ECO was the same
       in three clean clones), so its reading repeats; the ECO moved no cell near the tables, and the reading on
       its sign-off power is again 93.62% and 94.81%. A changed layout gets its own reading and figure.
     - ``make check-hotspot OUTLINE=compact`` after each trial's sign-off power run, and ``make
       check-hotspot-placed OUTLINE=compact`` on each placement
   * - 53
     - The hot spot depends on the macros' assumed power more than on the denser cells. The trial's power run
       counts 72.0 mW in the macros from the macros' Liberty files of that run (2.82 mW for each bank, table, work
       macro and code table, 4.97 mW for each FIFO register file) against 39 mW at the requirements' IR powers.
       With those figures in a scratch copy of ``scripts/thermal_map.py`` the peak moves to (222.6, 10.8) um, in
       the FIFO's lo register file, and the keep-out reads 65.9% at 50 um and 82.4% semi-infinite. In this outline
       that file stands in the packer channel beside its 2,583 um2 of cells. Whether those files give real figures
       for these macros was not checked.
     - low
     - Listed as a weakness in the plan's section Compact outline and in the README. The estimate keeps the
       requirements' IR powers of the macros, as for the released outline, because the kit's macro views give no
       power that we could check. The figures above are release 1.3's, on the ungated RTL. Read again on the
       gated layouts of release 1.4 with ``make hotspot-macro-run`` (commit cc4d96e, which gives
       ``scripts/thermal_map.py`` the option ``--macro-power run`` in place of the scratch copy), the macros take
       32.0 mW (34.5 mW at 1.1 GHz): the FIFO's register files fall to 0.22 mW each, and the peak moves into the
       ungated partner table (2.82 mW, all of it clock energy on the kit's model), under the keep-out's
       south-west corner. The keep-out then reads 80.35%, 80.16% and 80.53% at 50 um and 85.63%, 85.46% and
       85.73% semi-infinite on the 1.0 GHz grade, the 1.1 GHz grade and the compact outline (run
       ``hotspot-macro-run``, on the routed layouts and power runs of ``release-1.4-1000`` and ``release-1.4``).
       On release 1.5 the 1.0 GHz grade reads 80.32% and the compact outline 80.53% at 50 um (run
       ``hotspot-macro-run-1.5``).
     - the hot-spot check with the requirements' powers; ``make hotspot-macro-run`` shows the reading with the
       power run's macro figures, as a listed weakness
   * - 54
     - IR drop is a closure target of the outline without an estimate, and it was not run. About the same cell
       power (11.47 mW on the trial, about 11.6 mW on ``release-1.1`` by row 42) stands in 24,824 um2 of rows (core
       less macros, keep-out and corridor) against 33,481 um2 released, 35% more per um2, and the narrower die has
       23 M9 strap pairs at the 10.8 um pitch against 25. The released worst drops were at the FIFO register files
       (1.51% on VDD and 1.64% on VSS on ``release-1.1``), and the lo file now stands in the packer channel, whose
       cell area grew from 2,099 to 2,583 um2.
     - low
     - Met in run ``release-1.3``: 1.51% on VDD at the FIFO's lo register file and 1.68% on VSS at its hi file,
       against 1.51% and 1.64% released and the 2.5% limit.
     - the IR step of the outline's sign-off run (VDD and VSS)
   * - 55
     - Three figures of the section do not match the trial. The east edge holds 72 pins (``out_*`` and
       ``clk_fabric``), not 70, and the trial places all of them between y 14.70 and 21.52 um at a 0.096 um step
       (every second M4 track), where the released layout spread them from 4.04 to 21.32 um (mean step 0.243 um).
       Code table 1 stands one M4 pitch below the core's north edge, so its halo ends at y 21.54 um, but the pin
       region ends at 21.59 um, because ``flow/floorplan.tcl`` takes the core's top less 166.6 and 2.16 um without
       the pitch. Only the FIFO's hi register file (x 232.86 to 238.94 um) stands under code table 1 with 0.4 um
       between halos. The lo file (x 218.78 to 224.86 um) stands in the packer channel.
     - low
     - The plan is corrected (72 pins, the FIFO's lo file in the packer channel, the window without the pitch).
       The window stays as it is, because taking the pitch into it would move the released grades' east pins,
       and the 0.05 um lies on the die's edge, outside the core where the halo applies.
     - the floorplan check's pin sides, with the east pins' span and step reported

Power recovery
--------------

The plan's section Power recovery (commit 69db4ca) was read against the gated RTL (5f7b50c), the clock tree stage
(734f434), the first trial's clock tree logs and its sign-off runs on slack, electrical and power (run
``power-trial1``). Rows 56 and 57 are the two cases that came with the job. Rows 58 to 72 came from a reading of
the section by a reviewer who did not write it. It read the RTL and flow commits, the constraints, the trial's
logs and sign-off reports and the kit's Liberty tables, recomputed the idle-clock figures (39.99 mW at 1.0 GHz,
43.85 mW at 1.1 GHz) and dry-ran the tie patch. It ran no layout, sign-off, bench, proof or ``make respin-room``.
Answers name the final layouts' runs: the full sign-off runs ``power-final`` and the clock tree logs of the same
layouts.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 56
     - A register gate on a macro clock pin fails slew and cannot be repaired. An ICGx1 with a 25 fF macro pin as
       its only sink gives about 357 ps of transition at SS and 220 ps at TT against 60 ps. The tree builder skips
       a one-sink net, the settings make ICG cells don't-use so the resizer cannot upsize it, and repair does not
       buffer clock nets.
     - high
     - The clock tree stage sizes each macro gate itself, from ICGx8DC, ICGx5 and ICGx4 in SLVT, to the arrival
       nearest its pin's target, and reads every macro pin's slew again at TT in a session of its own, stopping
       over 60 ps (commit 734f434). Final layouts at TT on placement estimates: gated pins at most 36.1, 35.0 and
       34.4 ps (``henc``, ``henc_1100``, ``henc_compact``); routed with the sign-off TT parasitics
       (``make macro-clocks-routed``) 32.6, 26.1 and 32.7 ps. The electrical check passes on all six levels.
     - the clock tree stage's ``MACRO CLOCK`` report and stop, ``make macro-clocks-routed``, and the electrical
       check of each sign-off run
   * - 57
     - The gate's delay lands on the running minimum or on the partner table's enable. An ICGx1 into 25 fF adds
       about 179 ps at SS. Balanced at its input, the running minimum with the tie stage goes from +91.7 / +65.3 /
       +70.7 ps to about -87 / -114 / -118 ps, the cost table's read capture to about -80 ps and the table inputs'
       hold at FF from +22.6 to +27.9 ps to about -50 ps. The hold-back stage also finds no macro pin behind a gate,
       so ``macro_clock_levels`` is silently dropped. Balanced at the pin, the partner table's enable (+41.1 ps at
       909 ps) goes to about -150 ps.
     - high
     - The gate takes the place of the copy of the leaf driver on that driver's input net, beside its macro's pin,
       so the pin is balanced at the pin, and the hold-back stage finds each pin through its gate, so
       ``macro_clock_levels`` apply through it (delay copies go ahead of the gate). The partner table stays
       ungated. Final layouts, sign-off at SS: running minimum +93.5 / +79.7 / +68.5 ps without the tie stage
       (``make respin-room`` with it in run ``release-1.4``), cost table inputs +45.6 / +32.1 / +47.3 ps, partner
       table's enable +61.2 / +67.2 / +46.7 ps; hold at FF on the table inputs +23.3 to +25.7, +21.2 to +25.4 and
       +23.5 to +28.3 ps. Gated pins land -4.7 to +14.6 ps from their targets routed.
     - ``make respin-room`` at each grade's period, the ``CTS macro clock`` report, setup of the enable paths at SS
       and hold at FF on the table inputs by class (``scripts/slack_classes.py``) on each sign-off run
   * - 58
     - The saving is a property of the kit's abstract macro model, which charges 1.345 pJ on every clock edge
       whatever ``ce_in`` is. On a compiled SRAM the gate saves only its pin's switching, about 0.19 mW here, which
       the 25 gates' own 0.19 mW cancel. A chip team that reads 82.5 mW would budget 1.32 W for sixteen engines in
       place of 1.96 W. The block's IR figures and the hot-spot remark on the macros' power also rest on the model.
     - high
     - The caveat now opens the plan's section and the run record, and every power figure of the revision is
       marked as an estimate on that model. The integration notes give the total as its three parts (the macros'
       Liberty power, the limits' 39 mW and the cells) with the macros' enable duty, so that the chip budgets the
       macros from their own data. The goal is the specification's limit, which the sign-off power check judges on
       the kit's views. No run can cover the silicon figure.
     - the integration notes' Power section at release 1.4
   * - 59
     - Each enable loses more than one gate delay. The enable is timed against the ICG's own setup, 59 to 91 ps
       rising and 49 to 66 ps falling at SS, where ``ce_in`` takes a flat 50 ps. On the trial the gated enables
       lost 45 to 73 ps against their macro's ``ce_in``, and on the compact outline the tightest gate is work table
       0 (+54.3 ps), not the cost table.
     - medium
     - The plan states the loss with the setup and the trial's figures. Every gate enable meets setup at SS on the
       final layouts, the worst +90.0, +62.8 and +54.3 ps. No margin stop was added, because sign-off's slack check
       judges every gate's enable at each corner.
     - sign-off setup at SS on the ``*_icg/ENA`` ends, beside each macro's ``ce_in``
   * - 60
     - The partner table's -150 ps is the ICGx1 figure. With a sized gate and the trial's partner ``ce_in`` slack
       (+61.2, +67.2 and +46.7 ps) it would be about -26 to +22 ps. A gate opened by the registered terms that
       cover every partner access would recover part of its 2.4 mW (2.64 mW at 1.1 GHz).
     - low
     - The plan gives the sized-gate figure. The partner table stays ungated, since it is marginal on the compact
       outline and the three goals are met by 7.5 mW or more without it. The registered superset is recorded as a
       spare means.
     - the power check of each sign-off run against its goal
   * - 61
     - Gates are sized before ``repair_clock_tree`` retunes the tree, and a pin far off its target does not stop
       the stage. Banks 7 and 8 of ``henc`` kept ICGx5 and landed +19.3 and +17.8 ps late at SS. A gate's clock
       pin (5.94 fF) also loads the upper net 5 to 11 times more than the copy buffer it replaces.
     - medium
     - A gated pin more than 25 ps from its target at TT now stops the stage (commit 8f6c367). The final layouts
       read -5.5 to +14.3 ps at TT on placement estimates and -4.7 to +14.6 ps routed, so the sizing stays before
       the retune. The added load is stated in the plan and is inside the targets above.
     - the stage's ``MACRO CLOCK`` report and stop, ``make macro-clocks-routed``
   * - 62
     - The target is the new tree's leaf output, not the released arrival, and commit 734f434 dropped the report of
       each macro pin against the registers' mean, against which the 1.1 GHz grade's table clocks were set and
       recorded (design review rows 35 and 38).
     - medium
     - The report is back beside the target deviation (commit 8f6c367). The 1.1 GHz grade's table pins are
       compared with their released offsets in the run record Power recovery.
     - each layout's clock tree log against the run record Speed grade 1.1 GHz
   * - 63
     - The ungated partner pin gets no sizing. On the compact trial its copy (BUFx3) gave 80.7 ps at SS and 57.4 ps
       at TT on placement estimates, 2.6 ps under the stop, +35.9 ps from its target. The plan's checks named the
       electrical check for clock slew, where the 60 ps clock-pin limit belongs to the clocks check.
     - medium
     - Routed with the sign-off TT parasitics the compact partner pin reads 54.0 ps and +24.7 ps from its target
       (27.6 and 33.0 ps on the other two), and the electrical check, which holds the macro pins to their Liberty
       limit, passes. The clocks check judges the register clock pins only (12,520 of them), so the macro pins'
       60 ps is ours. The copy is not sized, which stays a listed weakness of the compact outline. On release 1.5
       the compact partner pin reads 54.4 ps at TT (run ``slew-1.5-compact``).
     - ``make macro-clocks-routed`` on each layout
   * - 64
     - The 25 gates' test enables join the scan enable's tree, which the flow does not time, and the 1.1 GHz trial
       failed the electrical check with 21 pins of that tree over the limit (0.394 ns against 0.32 ns).
     - medium
     - The ECO stage that frees ``scan_en`` for repair runs on every layout (commit 25420ef). It found 32 limit
       misses on the 1.1 GHz grade and left none, and nothing on the other two. The electrical check passes on all
       final layouts.
     - the electrical check of each sign-off run
   * - 65
     - Hold is quoted for the table inputs, while the tight gated pins are the FIFO's (+12.8 ps) and the banks'
       (+15.0 ps), and work table 0 at 1.1 GHz (+21.2 ps) is already under the quoted range. The stage's hold report
       mixes corners.
     - medium
     - The run record gives hold at FF by class on each final layout (``scripts/slack_classes.py --side hold``):
       the worst macro-input classes are +21.2 ps (work tables, 1.1 GHz) and above, and the worst of each layout
       lie in register classes (+9.8, +9.4 and +12.6 ps). The stage's line is a worst over its scenes, which the
       plan now says.
     - hold at FF by class on each sign-off run
   * - 66
     - No functional check sees a gate whose enable is stuck open, since the macros' own enables hide it. It would
       cost about 1.1 mW a bank.
     - low
     - ``make check-power-gates`` (commit c482c71) fails when any gated macro clock toggles more than 1.1 times
       what its enable opens on the sign-off workload. Its bad input, one bank's clock running every cycle, fails
       it.
     - ``make check-power-gates`` and ``test-check-power-gates`` after each base sign-off
   * - 67
     - Holding the gates open with ``scan_en`` in shift is unexplained, and a miswired test enable passes every
       check, since the macros are in no chain and the proofs and gate-level runs hold ``scan_en`` low.
     - low
     - The plan gives the reason: a shift gives the macros a known clock, as the register gates do. Release 1.4
       added no check, and listed the miss as a weakness. The scan shift simulation now checks it (tests'
       Scan shift check, section Macro clock gates): with ``scan_en`` high and every gate's enable forced low,
       each of the 26 macro clock pins must toggle with its clock in every shift cycle, and a pin that does not
       fails by name. It passed on all three layouts, placed and routed (run ``scan-gates``). Its bad input, one
       gate's test enable tied low, fails on that pin alone (0 of 2,445 cycles).
     - ``make scan-shift`` on each layout in CI, ``scan-shift-final`` in ``make signoff``, and ``test-scan-gate``
       in CI
   * - 68
     - A chip-level memory test muxed in at the macro pins would get no clock, since the gates open only on the
       functional enables or ``scan_en``. The gate sizes also rest on the kit's 25 fF clock pin.
     - medium
     - The integration notes say both. The block has no memory test port in its requirements, so none is added.
     - the integration notes' Power section
   * - 69
     - The plan's checks name the placed netlist's proof, which comes before the clock tree stage, and leave out
       the respins' power runs.
     - low
     - The plan names sign-off's equivalence and RTL checks on each final netlist and the respins' own power
       checks.
     - the equiv and rtl checks of all six sign-off runs
   * - 70
     - No metal-only way back is given for a gate that fails in silicon.
     - low
     - The plan records one: a gate's test enable moved from ``scan_en`` to a spare tie-high cell holds it open
       with the same timing. The respin reach report does not list the tie cells per gate.
     - none; recorded in the plan
   * - 71
     - Minor figures: the 1.1 GHz duties are not shown, the partner table idles at 2.64 mW at 1.1 GHz, and the
       compact outline's breakdown run is named differently on disk.
     - low
     - The plan gives the 1.1 GHz duties and the partner's figure, and names the compact run's folder.
     - none
   * - 72
     - The macro gates break row 7's rule that every clock gate's enable includes its domain's reset.
     - low
     - The macros have no reset, and every register that drives a macro enable is reset, so no reset term is
       needed. The reset X check now requires all 284 gate enables known after reset (commit b0f4cdb).
     - ``make reset-xcheck-rtl`` and ``reset-xcheck-synth``
