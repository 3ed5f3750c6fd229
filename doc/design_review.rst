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
