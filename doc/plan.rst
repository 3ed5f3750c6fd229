Plan of henc
============

``henc`` is one literal Huffman engine of a web-content compression accelerator. For each meta-block it counts
the literals of each of 64 contexts, clusters the context histograms greedily into at most 16 clusters, builds a
length-limited canonical code for each cluster and codes the meta-block's second pass onto a 64-bit stream. The
output must match the customer's host encoder byte for byte, so this plan fixes every arithmetic step and every
tie. The ports, token and output formats, status fields and protocol errors are in the interface note; this plan
refers to them and does not repeat them.

The block is one flat level in ASAP7 with 24 SRAM macros and about 50,000 standard cells, clocked by
``clk_core`` at 1.0 GHz and ``clk_fabric`` at 800 MHz.

Algorithms
----------

The reference model (``model/``) implements this section and the interface note and nothing else. Every figure
below is an unsigned integer unless it says otherwise.

Histograms
~~~~~~~~~~

h_c[s] is the number of literals with context c and symbol s in the counting pass, and T_c the sum over s. A
context is present when T_c > 0. Counts never exceed 65,535 because a counting pass counts at most 65,535
literals.

Cost arithmetic
~~~~~~~~~~~~~~~

For 1 <= x <= 65,535 let e be the position of the leading one of x (0 to 15), let m = (x << (15 - e)) & 0x7FFF
and i = m >> 9. Then

* lg(x) = 4096 * e + LOG_TABLE[i], a 16-bit value with 12 fraction bits.
* f(x) = floor(x * lg(x) / 64), a value in units of 1/64 bit, and f(0) = 0.

LOG_TABLE[i] = round(4096 * log2(1 + i / 64)) for i = 0 to 63:

::

     0   92  182  271  358  445  530  613  696  778  858  937 1016 1093 1169 1244
  1319 1392 1465 1536 1607 1677 1746 1814 1882 1949 2015 2080 2145 2208 2272 2334
  2396 2457 2518 2578 2637 2696 2754 2812 2869 2926 2982 3037 3092 3146 3200 3254
  3307 3359 3412 3463 3514 3565 3615 3665 3715 3764 3812 3861 3908 3956 4003 4050

A cluster k has a histogram h_k (the sum of its contexts' histograms), its total T_k and a stored cost C(k):

* The own cost is C(k) = f(T_k) - sum over s of f(h_k[s]). Because lg never decreases, this is never negative,
  and it is below 2^26.
* The merge cost of clusters a and b, with the stored costs, is
  D(a, b) = clamp(f(T_a + T_b) - sum over s of f(h_a[s] + h_b[s]) - C(a) - C(b), 0, 2^22 - 2).
  The difference is computed with a sign and at least 30 bits. The lower clamp absorbs rounding. The upper one
  keeps D below 2^22 - 1 (all ones), which means "no partner", and stops an approximated cost from wrapping
  (a pair of single-symbol contexts of 31,999 and 33,200 literals gives 4,219,872 before the clamp).
* After b merges into a, the stored cost becomes C(a) = min(C(a) + C(b) + D(a, b), 2^28 - 1). It is not
  recomputed from the merged histogram.

D is 22 bits (16.6 fixed point), C is 28 bits (22.6 fixed point). f of a sum of counts never overflows because all
counts of one meta-block add up to at most 65,535.

Clustering
~~~~~~~~~~

Every present context starts as its own cluster, numbered by its context. A cluster is live until it merges into
another one. For each live cluster k the best partner is

* best(k) = the pair (D(k, j), j) with the smallest D over every live j other than k, the lower j on equal D, or
  (2^22 - 1, none) when k is the only live cluster.

A round finds the minimum over the live clusters:

* (k*, D*) = the live k with the smallest best(k).D, and p* its partner. On equal D the base takes the lower k
  and the respin the higher k.
* If the live count is at most the cluster limit and D* is at least the merge threshold, clustering ends. With one
  live cluster D* is all ones, so it always ends there.
* Otherwise a = min(k*, p*) survives and b = max(k*, p*) merges into it: h_a becomes h_a + h_b, C(a) is updated as
  above, b is no longer live and every context of b now belongs to a. Then the next round starts.

The survivor is the lower index in both revisions, so the respin's tie rule changes only which pair is taken when
live clusters have equal minimum costs. The result depends only on these rules, never on the order in which
the hardware evaluates pairs.

At the end the live clusters are numbered 0 to n - 1 in increasing order of their index, and each present context
gets the number of its cluster. A meta-block with no literal has n = 0.

Tree build
~~~~~~~~~~

For each cluster in number order, with counts h[s]:

1. The symbols with h[s] > 0 are sorted by count, and by symbol on equal counts. Call them s_0 ... s_(m-1), with
   counts c_0 <= ... <= c_(m-1).
2. With m = 1 the only symbol gets length 1.
3. Otherwise, starting with a floor F = 1, let w_i = max(c_i, F) and compute the code lengths L_i of the weights
   w_0 ... w_(m-1) by the in-place method of Moffat and Katajainen (In-Place Calculation of Minimum-Redundancy
   Codes, 1995), written out below. If L_0 (the longest) is above 15, double F and repeat. The cluster is
   length-limited when the final F is above 1. The weights stay sorted because max(c, F) never decreases with c,
   and F never passes 2^15, because at that floor no weight is twice another and no length is above 8.
4. Symbol s_i gets length L_i, and every other symbol length 0.
5. Codes are canonical: with bl_count[l] the number of symbols of length l, code = 0 and for l = 1 to 15,
   code = (code + bl_count[l - 1]) << 1 and next_code[l] = code (bl_count[0] = 0). Then each symbol s with a
   length l, taken in increasing s, gets next_code[l] and increments it.

The length computation on an array A[0 .. m-1] that holds the weights, m >= 2, with signed indices:

::

  A[0] = A[0] + A[1]; root = 0; leaf = 2
  for next = 1 to m - 2:
      if leaf >= m or A[root] < A[leaf]:  A[next] = A[root]; A[root] = next; root = root + 1
      else:                               A[next] = A[leaf]; leaf = leaf + 1
      if leaf >= m or (root < next and A[root] < A[leaf]):
                                          A[next] = A[next] + A[root]; A[root] = next; root = root + 1
      else:                               A[next] = A[next] + A[leaf]; leaf = leaf + 1
  A[m - 2] = 0
  for next = m - 3 down to 0:  A[next] = A[A[next]] + 1
  available = 1; used = 0; depth = 0; root = m - 2; next = m - 1
  while available > 0:
      while root >= 0 and A[root] == depth:  used = used + 1; root = root - 1
      while available > used:                A[next] = depth; next = next - 1; available = available - 1
      available = 2 * used; depth = depth + 1; used = 0
  L_i = A[i]

The sums stay below 2^24 (256 weights of at most 65,535). The hardware may compute the second and third passes
in another form, provided every length is equal.

Code table word
~~~~~~~~~~~~~~~

Each cluster's codes fill 128 words of a code table at address {cluster[3:0], s[7:1]}, one word for symbols
2j and 2j + 1. Codes are stored bit-reversed, so that bit 0 is the first bit sent.

==========  ===================================================
Bits        Field
==========  ===================================================
``14:0``    code of symbol 2j, reversed (0 when it has no code)
``18:15``   length of symbol 2j
``33:19``   code of symbol 2j + 1, reversed
``37:34``   length of symbol 2j + 1
``38``      the cluster is length-limited
==========  ===================================================

Every word of a built cluster is written, so no word of an earlier meta-block survives in a cluster in use. The
packer reads bit 38 with each header word, and the respin ORs it into the sticky status bit 32. Taking the bit
from the header read, and not from the tree build, keeps it in stream order, because a meta-block is often built
while the one before it is still being coded.

Units
-----

=================  =====================================================================================
Unit               Job
=================  =====================================================================================
``tok_ingress``    skid buffer on the token port, decode, pass tracking, pending configuration, present
                   contexts, token queue to the packer
``hist_array``     the 16 banks with one ``hist_count`` each, the bank schedule for sweeps, merges,
                   gathers and the clear
``hist_count``     one bank's read-modify-write for literals with forwarding, merge add, clear
``cost_lane``      one job a sweep: operand capture, a + b, lg, multiply, accumulate, final cost
``cluster_seq``    job list, cost and partner tables, running minimum (``min_select``), merge control,
                   context map
``tree_build``     gather, radix sort, length computation, canonical codes, code-table writes, clear
``code_table``     two code tables and two context maps, double-buffered by meta-block, valid flags,
                   count-to-build counters
``bit_pack``       header, one token a cycle, bit accumulator, status replies, 64-bit words
``out_fifo``       two-clock FIFO on the two register files, Gray pointers, output register
wrappers           ``hist_ram``, ``table_ram``, ``work_ram``, ``code_ram``, ``fifo_rf`` (one for each macro
                   type), ``clock_gate``, ``sync_cell``, ``reset_sync``
=================  =====================================================================================

Meta-block life
~~~~~~~~~~~~~~~

A meta-block N passes through the units in this order, and each hand-over below is one signal of the next
section:

1. ``tok_ingress`` accepts counting tokens only while ``hist_free`` is high. Literals go to ``hist_array``. The
   end raises ``count_end`` with the pending configuration and the 64-bit present vector, and ``hist_free``
   falls.
2. ``cluster_seq`` waits for ``hist_idle`` (no literal in flight), computes every own cost and every pair's merge
   cost in sweeps, then runs rounds of minimum scan and merge.
3. When clustering ends, ``cluster_seq`` waits until code bank N mod 2 is free and ``tree_build`` is idle,
   writes the context map into ``code_table`` and starts ``tree_build``.
4. ``tree_build`` gathers, sorts and codes each cluster. After the last gather (or at once when n = 0) it starts
   the histogram clear, whose end raises ``hist_free`` for meta-block N+1. At the end of the last cluster (or at
   once when n = 0) it sets bank N mod 2 valid.
5. ``bit_pack`` starts coding pass N only on a valid bank, sends the header and the tokens, and clears the bank's
   flag after its last table read, which frees it for meta-block N+2.

Bank N mod 2 is counted separately on each side: by counting passes in ``tok_ingress`` and ``cluster_seq``, by
builds in ``tree_build`` and by coded passes in ``bit_pack``. They agree because every counted meta-block is built
and coded once, in order. A coding pass that ``tok_ingress`` drops (status bit 26) reaches no other unit.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every signal is on ``clk_core`` except the FIFO's read side. ``core_reset`` and ``fabric_reset`` are active-high
synchronous resets from the top. A pulse is high for one cycle. Widths in brackets.

``tok_ingress`` to ``hist_array``:

* ``lit_valid``, ``lit_ready``, ``lit_context`` [6], ``lit_symbol`` [8]: one literal per transfer.
* ``count_end`` (pulse), with ``end_limit`` [5], ``end_threshold`` [22] and ``end_present`` [64], also to
  ``cluster_seq``. It follows the pass's last literal transfer.
* ``hist_free`` (from ``hist_array``): the banks accept a counting pass. It falls the cycle after ``count_end``
  and rises when a clear finishes. After reset, ``hist_array`` clears every bank and then raises it.
* ``count_start`` (pulse) and ``count_bank``, to ``code_table``: the first token of a counting pass was accepted,
  and the bank that its meta-block will use.

``tok_ingress`` to ``bit_pack``, one entry per coding-pass token and per error, in port order:

* ``pack_valid``, ``pack_ready``, ``pack_kind`` [3]: 0 literal, 1 precoded field, 2 status request, 3 end, 4 mark
  (sets status bits only).
* ``pack_first``: the entry is the first of a coding pass, so the header goes out before it.
* ``pack_context`` [6], ``pack_symbol`` [8], ``pack_length`` [6], ``pack_bits`` [46].
* ``pack_errors`` [6]: status bits 24 to 29 that this entry sets. Errors found in a counting pass travel as marks
  too, so replies see them in port order.

``hist_array`` to the sweep, merge, gather and clear users:

* ``sweep_start`` (pulse, from ``cluster_seq``): reads every bank at address {t, w} in cycle 4w + t, for window w
  = 0 to 63 and slot t = 0 to 3, so bank j gives context {t, j} symbols 4w to 4w + 3.
* ``sweep_valid``, ``sweep_window`` [6], ``sweep_slot`` [2]: the sweep's progress.
* ``job_load``, ``job_valid``, ``job_single``, ``job_a``, ``job_b`` (the lanes' jobs, also to ``hist_array``).
  Each lane channel (``g_channel[1]`` beside banks 0 to 7, ``g_channel[2]`` beside banks 8 to 15) captures a
  lane's operand words from its own eight banks in their slots and sends one 16-bit count of each operand a
  cycle, the four symbols in order, in the next window.
* ``sweep_count`` [lanes x 2 x 16]: for each lane, the counts from each channel. A channel that holds neither
  operand sends zero, and the lane adds the two channels' counts.
* ``merge_start`` (pulse), ``merge_a`` [6], ``merge_b`` [6], and ``merge_done`` (pulse): adds b's 64 words into
  a's.
* ``gather_start`` (pulse), ``gather_context`` [6], and ``gather_valid``, ``gather_index`` [6], ``gather_word``
  [64], ``gather_done`` (pulse): the 64 words of one row in index order.
* ``clear_start`` (pulse, from ``tree_build``) and ``hist_free``.
* ``hist_idle``: no literal, sweep, merge, gather or clear in progress.

``cluster_seq`` to each ``cost_lane`` l:

* ``job_load`` (pulse, shared), ``job_valid[l]``, ``job_single[l]``, ``job_a[l]`` [6], ``job_b[l]`` [6],
  ``job_cost_sum[l]`` [29] (C(a) + C(b) for a pair): held until the next ``job_load``, loaded before
  ``sweep_start``. The lane reads its counts from ``sweep_count``.
* ``result_valid[l]`` (pulse), ``result_cost[l]`` [28]: C(a) for a single job, D(a, b) for a pair. It comes at
  most 12 cycles after the sweep's last read of either operand, which an assertion in ``cost_lane`` checks.

``cluster_seq`` to ``code_table`` and ``tree_build``:

* ``map_write``, ``map_bank``, ``map_context`` [6], ``map_cluster`` [4], ``map_present``.
* ``build_start`` (pulse), ``build_bank``, ``build_count`` [5], ``build_live`` [64]; ``tree_busy`` (from
  ``tree_build``).
* ``bank_valid`` [2] (from ``code_table``).

``tree_build`` to ``code_table``:

* ``table_write``, ``table_bank``, ``table_address`` [11], ``table_data`` [39].
* ``set_valid`` (pulse), ``set_bank``, ``set_count`` [5]: the bank holds a complete meta-block of that many
  clusters.

``bit_pack`` to ``code_table``:

* ``read_enable``, ``read_bank``, ``read_address`` [11], and ``read_data`` [39] one cycle later.
* ``lookup_bank``, ``lookup_context`` [6], and ``lookup_cluster`` [4], ``lookup_present`` in the same cycle.
* ``bank_count`` [2 x 5], ``bank_latency`` [2 x 24], ``bank_valid`` [2], and ``clear_valid`` (pulse) with
  ``clear_bank``.

``bit_pack`` to ``out_fifo``: ``fifo_valid``, ``fifo_ready``, ``fifo_data`` [64], ``fifo_bytes`` [3],
``fifo_last``, ``fifo_status``.

Pipelines and fixed latencies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A sweep reads every bank once a cycle for 256 cycles. The channel beside an operand's bank captures its word
  in its slot, and the lane processes the four symbols one a cycle in the next window. After the last
  symbol it puts T through the same lg and multiply stages, and ends with the final subtraction and clamp. The
  result must be ready at most 12 cycles after the last read of its operands, so a sweep and its results take
  about 268 cycles.
* The running minimum reads one partner-table entry a cycle. The read data, its wire, the 22-bit compare and the
  select form one cycle, with no register between the macro and ``min_select``. Both latencies are part of the
  requirements, not slack to be traded.
* A literal is a read-modify-write of one word of one bank. A bank takes two literals in a row and then waits,
  so a literal costs two cycles at worst. Literals for a word still being written are forwarded.
* A merge reads b's word and a's word and writes a's, for 64 words: 132 cycles when a and b are in different
  banks and 197 when they share one, because the merge bus has a register where it crosses the bank columns and
  each bank writes from a register.

Jobs and tables
~~~~~~~~~~~~~~~

The lanes evaluate jobs in sweeps of ``N_LANES`` jobs. First every live cluster's own cost (single jobs, written
to the cost table), then every pair of live clusters. A pair result updates the partner entries of both
clusters with the rule of best(k): it replaces (D, j) when it is smaller, or equal with a lower partner index.
After a merge of b into a, the dirty rows are a and every live cluster whose best partner was a or b. Their
partner entries are reset to "no partner", and the pairs of each dirty row with every live cluster are evaluated
again, each pair once. A live vector in flops marks the live clusters, because the tables are macros that keep
stale entries across meta-blocks and resets.

The cost table (64 x 28) holds C(k). The partner table (64 x 28) holds D in bits 21:0 and the partner in bits
27:22.

Tree build
~~~~~~~~~~

The tree builder keeps the symbols of one cluster in the two 256 x 32 work macros: a gather (64 bank reads), a
stable least-significant-digit radix sort on 4-bit digits of the count (only as many passes as the largest count
needs), the length computation with its retries, a pass that brings the lengths back into symbol order, and a
pass that assigns codes and writes 128 code-table words. The budget is 13 cycles a symbol, about 3,300 for a
256-symbol cluster.

Memories
--------

=====================  ===================  =====  ===================  ========================
Use                    Macro                Count  Size (um)            Clock
=====================  ===================  =====  ===================  ========================
histogram banks        fakeram_256x64       16     16.72 x 42.0         core
cost, partner tables   fakeram7_64x28       2      14.63 x 6.0          core
tree work              fakeram7_256x32      2      8.36 x 42.0          core
code tables            fakeram7_2048x39     2      20.33 x 166.6        core
output FIFO            fakeregfile_32x46    2      6.08 x 16.8          write core, read fabric
=====================  ===================  =====  ===================  ========================

Macro area is 19,092 um2. The kit ships typical views only (218 ps clock to output, 50 ps setup), so every macro
timing figure is an estimate and carries a 10% derate. The shipped simulation models are missing or do not match
the pins, so ``sim/macros/`` holds our own. Read data is used only in the cycle after a read, because the macro's
output is not defined otherwise. A wrapper gives each macro a plain ``clk``, ``enable``, ``write``, ``address``,
``write_data`` and ``read_data`` interface.

Clocks, resets and test
-----------------------

``clk_core`` clocks everything but the FIFO's read side and the output register, which ``clk_fabric`` clocks. The
only crossings are the FIFO's Gray pointers (two-flop ``sync_cell`` each way) and the resets.

Each domain has a ``reset_sync`` whose two flops are cleared asynchronously by the domain's own pin and released
on its own clock. The other domain's pin comes in through a ``sync_cell``. The domain's synchronous reset is the
OR of the two. ``tok_ready`` and the FIFO's ``out_valid`` are ANDed with the inverted reset, so they fall at once
on the domain's own pin. The reset rules seen at the ports are in the interface note.

Every flop but the reset synchronizers' is a scan flop, and ASAP7's scan flops have no asynchronous reset, so all
other resets are synchronous. There are 16 chains. Chain 15 holds the fabric domain alone and chains 0 to 14 are
balanced over the core domain. Register groups with an enable are clock-gated through ``clock_gate`` (the kit's
ICG cell), whose test enable is ``scan_en``. Every gate's enable includes its domain's reset, so a stalled group
still takes its reset.

Throughput
----------

The sustained workload is a stream of 2,048-literal meta-blocks in 16 contexts clustered to 4, with one precoded
field for every four literals, and the counting pass of N+1 sent before the coding pass of N. The figure
``metablock_cycles`` is the largest count-to-build latency (status bits 63:40) of its meta-blocks after the first.
The limit is 50,000 cycles at 8 lanes. The latency is bounded for this workload only: a legal meta-block of more
contexts takes far longer, since the pairs grow with the square of the contexts (2,016 for 64 against the
workload's 120), and no latency is given for the slowest legal meta-block, one of 64 contexts.

=====================================================  ============  ============
Step                                                   Typical       Bound
=====================================================  ============  ============
counting pass, 2,048 literals and 512 precoded fields  2,800         4,608
own costs and 120 pairs (17 sweeps of 268 cycles)      4,556         4,556
12 merges and 13 minimum scans                         3,136         3,136
partner-table updates after each round's last sweep    416           416
re-evaluation after merges                             8,000         20,100
tree build, 4 clusters                                 6,000         13,200
total                                                  about 25,000  about 46,000
=====================================================  ============  ============

Packing the previous meta-block runs beside this, so the steady-state period is the count-to-build latency.
``N_LANES`` is a parameter of ``henc`` (8 by default, 8 to 12 allowed). Six or seven lanes would miss the worst
case.

Floorplan
---------

The outline was frozen at RTL freeze: a core of 267.14 x 205.47 um (761 rows of 4,947 sites), aspect 1.3, with
2.16 um on each side for the pins, which gives a die of 271.46 x 209.79 um (56,949 um2). At freeze the netlist had
9,470.1 um2 of standard cells and 19,091.9 um2 of macros, 52.0% of the core. The outline is a setting of the
flow, not a result of it, and the floorplan stage stops when a netlist fills the core more than one point off 52%.

From west to east the zones follow the data:

=========================  ============  =======================================================================
Zone                       x (um)        Content
=========================  ============  =======================================================================
ingress                    2 to 28       ``tok_ingress``, the literal path, token pins at mid height
histogram field            28 to 169     four columns of four banks (16.72 um each): A and B face lane channel 1
                                         (25 um), C and D face lane channel 2 (25 um), and the spine (24 um)
                                         between B and C holds the keep-out, its corridor and the cost and
                                         partner tables
sequencer and tree         169 to 189    the two work macros at the east side and ``tree_build``
coding                     189 to 269    code table 0 (mirrored, pins east), the packer channel (39.6 um), code
                                         table 1 (pins west), the FIFO and the fabric logic in the south-east
=========================  ============  =======================================================================

Over the macros M1 to M4 are blocked, and M5 and M7 run north and south, so M6 is the only layer that carries
signals east and west across the columns. That is why each lane's operand is captured in the channel beside its
bank and why each bank's read-modify-write logic sits beside it.

The banks stand in four rows with their south edges at y 2.16, 56.64, 111.12 and 165.60 um, 42 um tall, so the
three gaps between rows are 12.48 um each.

Keep-out
~~~~~~~~

The chip's thermal and process monitor reads this engine's hot spot through a keep-out of 24 x 36 um, which holds
no cells and no routing below M6. It must lie in the north half and off the block's centre, with a way out for
the monitor's wires below M6, and it must stand at the hot spot.

The hot spot is the maximum of the block's steady temperature-rise estimate, which ``scripts/thermal_map.py``
computes as follows:

* The power is the sign-off run's workload power of each standard cell, at the cell's centre, and each macro at
  the power that the requirements give for the IR analysis (2 mW for a 256 x 64 or 2048 x 39 macro, 0.5 mW for
  the others), spread evenly over its area, because the kit has no power view of the macros. Neighbouring blocks
  add nothing.
* The power enters the top of a silicon slab of thickness t, whose top is otherwise adiabatic and whose back side
  is isothermal. The rise at the surface is then the sum over the sources of P / (2 pi k) times
  sum over n of (-1)^n / sqrt(r^2 + (2nt)^2), the method of images, and P / (2 pi k r) for a semi-infinite slab.
  The conductivity k scales the field and not its shape.
* The grid is 1 um, with the keep-out's edges on grid lines. A source's own square is averaged over its area.
* Thickness runs from 50 um to semi-infinite, judged at 50, 75, 100, 150, 200, 300, 500 and 1000 um and
  semi-infinite.

The keep-out stands at the hot spot when its hottest grid point, edge included, reads at least 95% of the block's
peak rise at every thickness. ``make check-hotspot`` judges the routed layout on the full sign-off run's power,
and ``make check-hotspot-placed`` a placed layout with an earlier run's cell powers, to judge a floorplan before
routing.

With columns B and C back to back, the block's peak lies on their shared edge at the third bank row, because the two
columns form one 33.4 um strip of 2.85 uW/um2, the densest large area of the block. The keep-out cannot cover a
bank, and a keep-out in a lane channel would close it. We therefore split B and C by a spine exactly as wide as the
keep-out, so that the banks of B and C flank the keep-out on the west and east. A spine lowers the bank field at the
peak, and the two 64 x 28 tables (5.7 uW/um2, twice a bank's density) then become the peak wherever the field around
them is high. Their own rise falls off within a few microns, so they must touch the keep-out. We put them side by
side under the keep-out, their tops on its south edge, in the gap under bank row 2 (the third from the south, rows
counted from 0). The peak then lies in a table 3 um below the keep-out's edge, half the table's height, which is as
close as a table can come.

The spine also suits the data flow. Each lane adds the counts of lane channel 1 and lane channel 2, and the spine
is the one place at equal distance from both channels (one bank width, 16.72 um). The lane results are written
into the two tables there, and the running minimum reads the partner table beside them.

The sizes follow:

* Spine: 24 um from x 86.60 to 110.60 um. Its width comes from the sequencer zone, which the tables leave
  (29 to 20 um), and from the packer channel (54.6 to 39.6 um).
* Keep-out: (86.60, 111.12) to (110.60, 147.12) um, from the south edge of bank row 2. Its south edge lies
  6.2 um north of the core's middle, and its centre (98.6, 129.1) um is 44 um from the block's centre.
* Corridor: the spine from the keep-out's north edge to the die's north edge (y 147.12 to 209.79 um) is blocked
  on M1 to M5 and for placement like the keep-out, and its rows are removed, so the monitor's wires can leave
  the block there without crossing the block's own routing.
* Tables: 14.63 + 6.0 + 14.63 = 35.26 um wide, centred on the spine from x 80.97 to 116.23 um, at y 105.12 to
  111.12 um. Each reaches 5.63 um under a bank of B or C, and 6.48 um stay free under them. The partner table is
  mirrored with its pins east and the cost table has its pins west, so the pins face each other across 6 um.
* Running minimum: ``min_select`` (83 cells) and the registers that close its loop (``minimum_*``,
  ``scan_entry_*``, ``scan_data_valid``), 125 cells in all, are held by a placement region to the 6 um between
  the tables' pins, from the bank row under them to the keep-out, so the partner table's read, compare and
  select loop stays beside the table.
* Work macros: stacked with 1.08 um between them and centred on the core's height, at the sequencer zone's east
  side with their pins west.

On the first trial layout of this floorplan the keep-out's south-east corner reads 93.8% of the peak at
t = 50 um, 94.9% at 75 um and 95.5% to 96.9% from 100 um to semi-infinite (run record Keep-out in a spine
between columns B and C). The miss at thin substrates is the cost table's own rise between its centre line and
its top edge, which no position of a 6 um tall table can remove, so it stands as an open miss. Release 1.0's
floorplan, with the tables against column D and the keep-out on a 20 um tile line, read 74.2% to 83.0% on the
same check. Tables stacked in the spine, tables left at column D, pins closer together or further apart (0.5 to
15 um) and bank row 1 raised to the tables all read lower at 50 um.

Power and routing
~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. The power grid uses the kit's rails and M5/M6 straps, adds M7 and ends in an M8/M9
mesh whose M9 straps are the block's supply pins. The FIFO register files get M5 straps of their own at a finer
pitch. Static IR drop must stay at most 2.5% per rail at SS, with the macros at the powers above.

Late changes
------------

The block has two revisions. The base follows the host encoder's current release and the respin its next one,
which takes equal minimum merge costs to the later table entry (section Clustering) and adds the sticky status
bit 32. The interface note gives the bit and every difference that the two revisions show at the ports.

Both changes are prepared in the base, so each is a metal-only edit on spare cells:

* The running minimum is ``min_select``, kept as its own hierarchy, in which the tie rule is one AND gate in the
  RTL. Its ``later_wins`` input is tied low in the base, and synthesis keeps it on one gate, driven by tie-low
  cells (the gate that mapping chooses: one input of an OAI21 at 1.0 GHz, two inputs of an AO33 at 909 ps, each
  on its own tie cell). The tie stage moves every such input to one spare tie-high cell. Tied high, an entry of
  equal cost replaces the running minimum, and because the scan reads the partner table in increasing index, the
  highest tied index wins.
* The packer collects bit 38 of the header words in the register ``limited``. Nothing reads it in the base, so it
  is marked to be kept through synthesis, and the respin drives status bit 32 from it in place of the constant 0.
  Either reset clears it, as it does the other status registers.

Spare groups of about 20 cells (logic gates, ties and two scan flops on ``clk_core``, on the chains) are placed so
that every cell is within 25 um of one, with a group beside ``min_select`` and one beside the status register
(bit 32 of the packer's output word). Spares are 2% of the instances. The layout holds both changed paths to at
least 40 ps of setup slack at SS and a group with the cells of each change within 10 um (``make respin-room``).

The RTL stays frozen for the respin. Its two changes are patches against ``rtl/``, which make applies in order to
copies in the build folder:

====================  ======================================================  ==================================
Patch                 Change                                                  Copy
====================  ======================================================  ==================================
``eco/tie.patch``     ``later_wins`` of ``u_min`` in ``cluster_seq`` from     ``$(BUILD)/eco/tie/rtl``, tie
                      1'b0 to 1'b1                                            alone
``eco/sticky.patch``  status bit 32 in ``bit_pack`` from 1'b0 to ``limited``  ``$(BUILD)/eco/respin/rtl``, tie
                                                                              then sticky
====================  ======================================================  ==================================

A copy is made again only when ``rtl/`` or a patch changes in content, and a patch that does not apply exactly
(with fuzz or an offset) stops the build. The respin has its own sign-off configuration, which includes the same
locked limits and runs the same bench runs on the patched RTL, with the testbench and the reference model
switched to the respin (``make bench-respin``).

Speed grade 1.1 GHz
-------------------

The block has a second speed grade with ``clk_core`` at 1.1 GHz (909 ps), the sign-off level ``henc_1100``, and
its respin ``henc_1100_respin``. Everything but the implementation is the released grade's: the RTL, the
testbench and the model, the outline, the pins, the macro positions, the spine and the keep-out, ``clk_fabric``
at 1.25 ns, the shift clock, the uncertainties, the port budgets in picoseconds, the throughput in cycles and the
frozen die. The specification's limits bound the reset pins and the Gray pointers by the faster period. ``make
GRADE=1100`` builds the grade in ``build/1100``, with the same constraint files read at the period that make
exports (``constraints/henc_grade.sdc``) and the layout settings of ``flow/henc_1100.cfg`` over the released
grade's; without ``GRADE`` the released grade is built as before.

Budget at SS
~~~~~~~~~~~~

A register-to-register path on ``clk_core`` has 909 - 30 = 879 ps after the setup uncertainty. Data cells and
wires count 5% late and the capture clock 5% early, so a path has about 879 / 1.05 = 837 ps of nominal delay, of
which a scan flop's clock to output (about 100 ps at SS with its load), its setup (about 36 ps) and the late
derate on the clock paths below the common point (about 5 ps with 100 ps of divergent tree) take about 140 ps:
about 700 ps of logic and wire. A path that starts at a macro has the macro's 218 ps clock to output with a 10%
derate (240 ps) in place of a flop's, and about 590 ps of logic and wire. The token port's inputs have
909 - 400 - 30 = 479 ps after their 400 ps budget, against 570 ps at 1.0 GHz.

Each core-to-core path loses 91 ps against the released grade. The classes below are every endpoint class with
less than about 100 ps of setup slack at 1.0 GHz on the sign-off parasitics of run ``release-1.1`` (func mode,
SS), read by ``scripts/slack_classes.py`` from that run's endpoint table, with the slack moved by -91 ps. 236
endpoints miss at 909 ps on that layout.

=========================  ========================================  =========  ======  ========================
Class                      Worst path at 1.0 GHz                     1.0 GHz    909 ps  Ends < 0 at 909 ps
=========================  ========================================  =========  ======  ========================
lane multiply              lane 1 ``multiply_log`` to                +28.5      -62.5   92
                           ``partial_high``
cost table inputs          ``minimum_cost`` through the merge sum    +33.1      -57.9   17
                           to ``wd_in`` (row 31's ``cost_sum[0]``
                           path, +30.1 ps on its trial)
work tables                ``second_weight`` to ``wd_in`` of work    +37.6      -53.4   7
                           table 1
histogram channels         bank 11 ``read_word`` to channel 2 lane   +54.7      -36.3   94
                           4 ``send_word``
lane operands              ``send_word`` to ``symbol_count``         +57.6      -33.4   7
                           (the lane sums, +53.3 and +57.8 ps on
                           the spine trial)
sequencer                  ``live`` to ``gen_row_pointer``           +69.7      -21.3   4
lane accumulate            ``partial_high`` to ``cost_difference``   +70.7      -20.3   10
partner table inputs       ``queue_pending`` to ``ce_in`` (+42.5 ps  +71.5      -19.5   1
                           on the spine trial)
histogram banks            ``bus_word`` to ``write_word``            +76.6      -14.4   4
running minimum            partner table ``rd_out`` to               +92.1      +1.1    0, and 16 under 40 ps
                           ``minimum_cost``
tree build                 ``bus_word`` to ``bucket_count``          +96.3      +5.3    0
token port                 ``tok_data`` to the ingress skid          +159.3     +68.3   0
=========================  ========================================  =========  ======  ========================

The code tables' read loop (a header word read, its length and the next address) has more than 170 ps at
1.0 GHz and stays above 80 ps at 909 ps; it is judged with the rest. The Gray pointers (+727 ps at 909 ps) and the
reset pins keep hundreds of picoseconds under their 909 ps bounds, and they are the only paths between the two
clocks.

Hold at FF was +12.9 ps, at ``scan_in[15]`` into the FIFO's skid register, and the next ends are flop-to-flop scan
and feedback paths in the histogram banks, channels and lanes. Faster cells on those paths, from SLVT or larger drives, shorten their early delays, so hold
at FF is read again by class after every change of the Vt mix or of the hold buffers.

Means by class
~~~~~~~~~~~~~~

* Synthesis at 909 ps, for every class. It mixes the three Vt flavours and maps the lanes' multiply and the
  merge sum for the faster period.
* Lanes (lane multiply, lane accumulate, lane operands): the timing repair's Vt swap, up to the specification's
  28% SLVT share (7.4% at 1.0 GHz), and sizing; and a placement region for each lane, because row 31 found lanes
  1 and 6 in the spine, lane 4 in the ingress zone at x 17 um and lane 3 reaching y 175 um, so a lane's
  multiply stage spread over up to 150 um. Each lane's region follows from its operands, which come from both
  lane channels at the rows of the banks that the lane reads, and from its sums, which go into the sequencer's
  job sums and the cost table in the spine.
* Histogram channels and banks: sizing and Vt swap; the channel logic already stands beside its banks.
* Tables (cost table inputs, partner table inputs, running minimum): one clock-arrival target per table. Each
  table's clock pin hangs on a copy of the nearest leaf driver of the register tree, so the table's clock arrives
  with the registers' plus its own wire. A later clock at a table gives its write paths (address, enable and data
  into the macro) more time and takes the same time from the paths that start at its read data. For the cost
  table those are only the capture registers (more than 100 ps at 1.0 GHz), so its target is later than the
  registers. For the partner table the read data starts the running-minimum loop, so its target serves both its
  enable and the loop: the table's clock is set where the loop keeps 40 ps and the enable keeps at least 0 ps,
  and the logic of both is sped up until that point exists. The partner table's clock came 83 ps after its
  capture flops' on row 30's trial, so the target is read from the routed layout on each trial.
* Running minimum: it must update once per cycle, so it cannot be pipelined, and it is the hardest class.
  ``make respin-room`` read 153.3 ps on it at 1.0 GHz with the router's extraction, against 92.1 ps on the
  sign-off parasitics of the same layout (``release-1.1``); row 30 found 137.5 against 60.1 ps on a trial.
  Carried to 909 ps it is +1.1 ps, below the 40 ps that the plan holds for the tie gate. It is therefore
  budgeted on sign-off parasitics, and 40 ps at 909 ps is a closure target of the base, timed on a copy of the
  base with the tie stage applied: ``make respin-room`` times the tie stage's database with the sign-off run's
  SS parasitics of the base at the grade's period. Its means are the partner table's clock target, the Vt swap
  and sizing on ``min_select`` and the enables of the ``minimum_*`` registers, and the region that holds them
  between the tables' pins. The tie term is a constant in the base, so no step of the layout sees the loop as the tie
  stage has it unless told: the grade's placement, clock tree, routing and ECO stages read
  ``constraints/henc_func_tie.sdc``, which holds the tie gate's input at 1 and gives the loop's registers 40 ps
  more of setup uncertainty, so that those means work on the loop with the 40 ps in hand. Synthesis, sign-off,
  the hand-off and ``make respin-room`` read the plain constraints.
* Work tables and tree build: the work macros' clock target, as for the cost table, and sizing.
* Sequencer: sizing and Vt swap.
* Token port: nothing beyond the input buffer, with 68 ps left.

What stays is the RTL, the outline, the pins, the macro positions, the spine and the keep-out, because the chip
places its monitor from the integration notes. The running minimum still updates once per cycle, and the merge
cost stays within 12 cycles. The floorplan stage stops at 53% utilization, which leaves about 529 um2 (5.6%) of
growth over the frozen 9,470 um2 of cells for the faster period.

Closure targets of the grade: setup and hold met at SS, TT and FF in both modes on the sign-off parasitics, the
running minimum at least 40 ps with the tie stage applied, the status bit's paths at least 40 ps, SLVT at most
28% of the cells, and the checks of the released grade (spares, chains and their shift, the reset X check, the
floorplan and keep-out check, the hot-spot estimate on the grade's own power, and the hand-off views).

Compact outline
---------------

The chip places sixteen engines, so it takes a derivative of the 1.0 GHz block in a smaller outline: the sign-off
level ``henc_compact`` and its respin ``henc_compact_respin``, built by ``make OUTLINE=compact`` in
``build/compact`` with the layout settings of ``flow/henc_compact.cfg`` over the released ones. The RTL, the
testbench, the model, the clocks, the port budgets, the pin edges, the keep-out's size and rules, the power limits
and the respin's two changes are the released grade's. The released block keeps the requirements' 52%
utilization; the 62% of this outline is the derivative's own, set by the chip's array of engines, and the
specification's limits give it a die of 47,400 to 48,000 um2.

Figures in this section that describe the released layout come from run ``compact-estimate``: the released grade
rebuilt on this machine from the inputs of release 1.2 (its placed DEF byte for byte release 1.2's) and read with
``scripts/field_crossings.py`` and ``scripts/area_by_kind.py``.

Outline
~~~~~~~

Utilization keeps the block's definition: the frozen 9,470.1 um2 of cells and 19,091.9 um2 of macros over the
core. At 62% and aspect 1.3 that is a core of 697 rows of 4,533 sites, 244.78 x 188.19 um (46,066 um2), and with
2.16 um for the pins on each side a die of 249.10 x 192.51 um (47,955 um2), 8,994 um2 (15.8%) under the released
die. 698 rows would give 48,022 um2, above the limit. The floorplan stage stops when the netlist is more than one
point off 62%.

The floorplan keeps the released order of zones, west to east, and takes the 22.36 um of width from the zones
whose rows the released layout leaves emptiest. Each zone's share is its routed cell area in the released layout
over its rows at the compact height (188.19 um), macros left out:

=================  ========  ========  ================  =================  ==============================
Zone               Released  Compact   Routed cells,     Share of rows,     Reason
                   (um)      (um)      released (um2)    released/compact
=================  ========  ========  ================  =================  ==============================
ingress            26.0      18.0      1,550             29% / 46%          cells only in the middle 120 um
lane channel 1     25.0      24.0      2,337             46% / 52%          one bank's operand logic a row
spine              24.0      24.0      1,025             as released        the keep-out's width
lane channel 2     25.0      24.0      2,729             53% / 60%          as channel 1, the densest zone
sequencer          20.0      19.0      1,360             40% / 47%          the work macros take 10.5 um
packer channel     39.6      28.24     2,099             26% / 41%          cells only near the tables'
                                                                            pins, south of y 140 um
=================  ========  ========  ================  =================  ==============================

The shares leave the macros' 2.16 um halos in the zone, where the placer puts almost no cells. Between the halos
the lane channels are 19.68 um wide, and channel 2's released cells would fill 73.7% of it. On trial 1 the placer
filled both channels to about 66% between the halos and spread the rest into the ingress zone (60.8% of its width
between halos) and the packer channel, which now holds about 290 um2 of cells in every 20 um of height from
y 20 to 180 um (run ``compact-trial1``, review row 51). The packer's reads keep their slack, because the code
tables' pins run over their whole height.

The four columns (16.72 um each), both code tables (20.33 um each) and the fabric strip (8 um) keep their widths.
The columns stand at x 20.16, 60.88, 101.60 and 142.32 um, the spine from 77.60 to 101.60 um, code table 0
(mirrored, pins east) from 178.04 to 198.37 um and code table 1 (pins west) from 226.61 to 246.94 um, both from
one M4 pitch below the core's north edge down to y 23.70 um.

Bank rows and gaps
~~~~~~~~~~~~~~~~~~

Four rows of 42 um banks leave 20.14 um of the core's height (one M4 pitch stays free at the north edge), against
37.44 um in the released layout. The outer rows stay flush with the core's south and north edges. The gap under
bank row 2 holds the two 64 x 28 tables (6 um tall, with a 2.16 um halo) and the running minimum, so it gets
9.0 um, and the other two share the rest, 5.57 um each (``bank_gaps`` in the outline's settings). The bank rows
start at y 2.16, 49.73, 100.73 and 148.30 um, which the placement snaps to 2.16, 49.78, 100.75 and 148.32 um. The
floorplan script's fit test now counts the tables' halo against the placed bank row below: it stops if a table
and its halo reach below that row's top (92.59 against 91.78 um here). The tables' halo may overlap the bank's,
since neither faces the other with its pins, and the 2.98 um between them carry wires only.

Tables, running minimum and tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partner and cost tables stand side by side against the keep-out's south edge, pins 6 um apart, centred on the
spine: the partner table (mirrored, pins east) from x 71.97 to 86.60 um and the cost table (pins west) from 92.60
to 107.23 um, at y 94.75 to 100.75 um. The running minimum's region is the 4.92 x 8.46 um between their pins,
of which the tables' and the bank's halos leave 12.0 um2 free (1.68 um wide), against 29.5 um2 released. In both
layouts about 80 of the 125 cells stand in it and the ``minimum_*`` and ``scan_entry_*`` registers stand outside
(review row 48), so what the loop keeps is judged by its slack with the tie stage (``make respin-room``), not by
the region. The work macros stand stacked at the sequencer's east side (x 167.52 to 175.88 um), centred on the
core's height. The FIFO's register files stand at the south edge, the hi file (x 232.86 to 238.94 um) 4.7 um
below code table 1 with 0.4 um between the halos, and the lo file (x 218.78 to 224.86 um) in the packer channel.
The packer reads the code tables across the 28.24 um channel between their pin edges, 11.4 um narrower than
released.

Pins and keep-out
~~~~~~~~~~~~~~~~~

The token pins and ``clk_core`` keep the middle 48 um of the west edge (y 72.26 to 120.26 um). The output stream
and ``clk_fabric`` stand on the east edge between y 4.0 um and 21.59 um, code table 1's halo without the M4
pitch that the table stands below the core's edge (17.6 um for 72 pins on M4, against 34.9 um released). Trial 1
places them from y 14.70 to 21.52 um on every second M4 track. Reset, test and scan pins stay on the south edge, one scan pair for each
strip of the chains.

The keep-out keeps the released arrangement, because the tables make the peak in both outlines: it fills the
spine from the south edge of bank row 2, (77.60, 100.75) to (101.60, 136.75) um, with its corridor to the north
edge. Its south edge lies 4.49 um north of the core's middle, and its centre (89.60, 118.75) um is 41.6 um from
the block's centre. The hot spot moves with the denser cells, so the keep-out is judged on each trial's placement
with ``make check-hotspot-placed OUTLINE=compact`` and on the routed layout with ``make check-hotspot``. Trial 1
reads 93.62% of the peak at 50 um and 94.81% at 75 um (95.37% to 96.79% from 100 um to semi-infinite), with the
peak in the cost table 3 um south of the keep-out's south-east corner as released, so the outline keeps the listed
miss with its own figures, 93.6% and 94.8%. The estimate takes the macros at the requirements' IR powers (39 mW);
with the 72 mW that the sign-off power run gave them in release 1.3 the peak moved into the FIFO's lo register
file and the keep-out read 65.9% at 50 um, and with the 32.0 mW of the gated RTL of release 1.4 the peak moves
into the ungated partner table and the keep-out reads 80.53% (review row 53), so the hot spot stands only as far
as the macros' powers do.

East-west routing across the histogram field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over a bank M1 to M4 are blocked and M5 and M7 run north and south, so M6 is the only layer that crosses a
column there, and the gaps add M2 and M4. Each layer gives a gap its height over the pitch (M2 0.036 um less the
rail track, six of seven; M4 0.048 um; M6 0.064 um less the straps and their spacing, 13.6% of the tracks), so a
5.57 um gap has 133, 116 and 75 tracks on M2, M4 and M6, the 9.0 um gap 214, 188 and 121, and a bank row 567 on
M6. Where the tables stand in gap 1 (the edges of B and C at the spine) only 2.98 um of it is open on M2 and M4
(71 and 62 tracks), and in gap 2 there the corridor closes M1 to M5.
``scripts/field_crossings.py`` counted the routed wire segments that cross each column edge on the released
layout (run ``compact-estimate``); the M4 wires that end on a bank's pins at its pin edge (556 at each pin edge)
are not crossings and are left out. The most used edge for each band and layer:

=============  =====  ===============================  ===================  ===========
Band           Layer  Released crossings (edge)        Compact tracks       Share
=============  =====  ===============================  ===================  ===========
gap 0          M2     72 (D west)                      133                  54%
gap 0          M4     97 (D east)                      116                  84%
gap 0          M6     73 (D east)                      75                   97%
gap 1          M2     124 (A west)                     214                  58%
gap 1          M4     140 (C east)                     188                  75%
gap 1          M6     99 (B east)                      121                  82%
gap 2          M2     140 (D east)                     133                  106%
gap 2          M4     150 (D west)                     116                  129%
gap 2          M6     100 (D west)                     75                   133%
bank rows 0-3  M6     270, 319, 381, 397 (D, A, D, D)  567 each             48% to 70%
=============  =====  ===============================  ===================  ===========

At every column edge the crossings of all bands take at most 64.3% of the compact outline's tracks (2,212 at D's
west edge, against 3,440). The router's global routing holds back a quarter of every layer, so they take 85.7% of
the 2,580 tracks that it uses there, under the 90% that the plan sets as the condition to go on. The condition
bounds an edge as a whole, and trial 1 showed that it does not bound one band: global routing ended with no edge
short of tracks, but 215 of its 361 gcell edges over the adjusted capacity lie over column D's top bank (review
row 50), so each trial is also judged by its global route by layer and at column D. Gap 2 at column D cannot
hold its released wires, which then move onto M6 over bank rows 2 and 3 (about 70 more over D's banks, which
would then reach about 80%). Column D's edges are where the released global route had its overflow (review row
32), and they are judged at global route by layer and on the congestion map on each trial.

Area, spares and growth
~~~~~~~~~~~~~~~~~~~~~~~

The 62% bounds only synthesis. The released layout added 2,751 um2 (29.1%) of cells after synthesis (run
``compact-estimate``: hold buffers 632 um2, repair buffers and gates 688 um2, resizing 921 um2 less 101 um2
removed, clock tree 155 um2, spares 223 um2, taps 232 um2), so the budget is the placed cell area: about
12,200 um2 routed, 68.0% of the compact core with the macros. The floorplan check bounds the utilization with
taps, spares and macros at 68% after legalization and 72% after routing (60% and 62% for the released outline).
The placer's free area is 18,886 um2 against 26,294 um2 released, so its minimum density is 0.578 against 0.414,
close to the placement density of 0.62.

Spares are 2% of the instances after layout. The spare stage counts the instances after global placement and
multiplies them by the growth to the routed layout; the released layout grew 1.135 times from that count
(75,161 to 85,290 other instances) where the setting allowed 1.10, and reached 2.16% only through the groups
added for reach. The compact outline allows 1.20.

Closure targets are the released grade's: setup and hold met at SS, TT and FF in both modes on the sign-off
parasitics, the running minimum and the status bit at least 40 ps with the tie stage, SLVT at most 28%, IR at
most 2.5% per rail, spares, chains and their shift, the reset X check, the floorplan and keep-out check, the
hot-spot estimate on the outline's own power and the hand-off views.

Power recovery
--------------

Every power figure of this revision is an estimate on the kit's abstract macro model, which charges clock energy
on every edge. A compiled SRAM gates its own clock when it is not enabled, so on real macros the saving would be
the clock pin's load and its tree branch, about 0.2 mW, no more than the gates' own power. The goals are the
specification's limits, which the sign-off power check judges on the kit's views.

The chip carries sixteen engines, so the workload power of ``henc`` counts sixteen times, and the specification's
limits now hold it to at most 90 mW at 1.0 GHz (``henc``, ``henc_compact``) and 95 mW at 1.1 GHz
(``henc_1100``). Releases 1.2 and 1.3 read 122.7, 130.2 and 122.4 mW. This section changes the RTL after its
freeze, and the reason is the breakdown below: about 40 mW of the macros' clock power is spent on cycles in which
the macro is not enabled, and nothing else in the block comes near the 32.7 mW that the goal asks for. Ports,
clocks, modes, outlines, pins, macro places and the keep-out stay as released.

Breakdown
~~~~~~~~~

Figures from the sign-off power check on the released layouts (folders ``power-rel`` of ``henc`` and ``henc_1100``,
the released grades rebuilt from release 1.2's inputs in run ``compact-estimate``, and the folder of run
``record-base-compact`` of ``henc_compact``, ``build/compact/signoff/henc``), read with
``scripts/power_breakdown.py``. The power check adds the limits' 39 mW of macro power (``[power] macro_mw``, the
requirements' IR powers) to the Liberty power of the cells and macros.

========================  ========  =============  ================
Part (mW)                 ``henc``  ``henc_1100``  ``henc_compact``
========================  ========  =============  ================
total                     122.65    130.18         122.44
limits' macro power       39.00     39.00          39.00
macros, Liberty           71.98     78.36          71.98
cells, Liberty            11.68     12.82          11.47
registers                 5.64      6.17           5.66
clock tree buffers        4.58      5.06           4.38
logic                     0.75      0.83           0.75
repair buffers and gates  0.52      0.55           0.49
register clock gates      0.11      0.13           0.12
hold buffers              0.08      0.09           0.07
========================  ========  =============  ================

The macros' Liberty views charge 1.345 pJ on every edge of every macro clock whether the macro is enabled or
not, which is 2.69 mW for a single-port macro at 1.0 GHz, plus 0.13 mW of leakage each. Each FIFO register file
has a write clock on ``clk_core`` and a read clock on ``clk_fabric`` (800 MHz). The workload enables the macros
for this share of its 92,653 core cycles (time high of ``ce_in``, ``wen_in`` and ``ren_in`` in the power run's
activity, 1.0 GHz; at 1.1 GHz 57.6%, 6.9%, 9.0%, 1.9%, 10.7%, 1.7% and 2.4%, and the partner table idles at
2.64 mW):

================  =====  =======  ========================
Macro             Count  Enabled  Idle clock, 1.0 GHz (mW)
================  =====  =======  ========================
histogram banks   16     58.4%    17.9
code tables       2      6.6%     5.0
work tables       2      8.6%     4.9
cost table        1      1.9%     2.6
partner table     1      10.5%    2.4
FIFO, write side  2      1.7%     5.3
FIFO, read side   2      2.1%     4.2
================  =====  =======  ========================

Means
~~~~~

* Macro clock gates. Every macro clock but the partner table's passes through a clock gate in the macro's
  wrapper, opened by the macro's own enable and held open by ``scan_en`` in shift. The FIFO register files get
  one gate per clock domain. The expected saving is the idle clock above less the partner table's: 40.0 mW at
  1.0 GHz and 43.9 mW at 1.1 GHz, which gives about 82.7, 86.3 and 82.5 mW against 90, 95 and 90 mW. The gates'
  own power and that of the tree branches that feed them stay as released, because each gate takes the place of
  one copy buffer.
* Cells. The hold buffers, 7,780 of them, take 0.08 mW in all on the workload, so the hold buffers on scan data
  inputs are not worth removing. Registers (5.6 mW, mostly their clock pins) and the tree's buffers (4.6 mW) are
  the next candidates, through more register gating in the RTL and fewer, larger tree buffers. Neither is taken
  while the macro gates reach the goals with margin.

Timing
~~~~~~

A gate's enable is the access that the macro's enable already states. The gate's clock pin sees the clock one
gate delay before the macro's pin, and the gate's own setup (59 to 91 ps rising, 49 to 66 ps falling at SS) is
larger than ``ce_in``'s 50 ps, so each enable path loses 45 to 73 ps against its path to ``ce_in`` (trial 1). The
tightest gated enable in the compact release was the cost table's ``ce_in`` at +70.6 ps (SS, run
``release-1.3``), the histogram banks' +150 ps and more, the work tables' +164 ps, the code tables' +306 ps and
the FIFO's +687 ps. No enable is late enough to need an earlier source, so every gate takes the macro's enable as
it is. Sign-off times every gate's enable at each corner.

The partner table stays ungated. Its enable settles late in its cycle from the running minimum's compare
(+41.1 ps at 909 ps in release 1.2). An ICGx1 would take that path to about -150 ps, and a sized gate to about
-26 to +22 ps, marginal on the compact outline. It keeps 2.4 mW of idle clock (2.64 mW at 1.1 GHz). A gate
opened by the registered terms that cover every partner access (scan and merge, the reset clear, a drain state
other than idle, a pending queue entry) is the spare means, should a goal need it.

The scan enable holds every macro gate open in shift, so the macros see a known clock there, as the registers
behind the register gates do.

The macros' read paths and input hold depend on the pin's arrival, not on the gate's, so the running minimum and
the table inputs' hold at FF (+22.6 to +27.9 ps) keep their slack as long as each pin lands on its released arrival: the running minimum with the tie stage read
+91.7 ps released, +70.7 ps at 1.1 GHz and +65.3 ps on the compact outline.

Clock tree through the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros' clock pins were held back from the tree and joined afterwards to a copy of the nearest register
leaf's driver, placed beside the pin. With a gate in front of the pin the stage holds back the gate's clock pin
instead, and the gate takes the copy's place on the leaf driver's input net, beside the macro's pin. The pin is
then balanced at the pin, since one gate stands where one buffer stood. A gate's clock pin (5.94 fF for
ICGx8DC) loads the upper net more than the copy did (0.53 to 1.20 fF), which the pins' targets include. ``macro_clock_levels`` climb the tree for
levels above 0 and put delay copies ahead of the gate for levels below 0, so the gate still drives its pin alone.

A gate drives one 25 fF pin. The register gates' ICGx1 there gives about 357 ps of transition at SS and 220 ps
at TT against the limit of 60 ps, the tree
builder does not see a one-sink net, the settings keep ICG cells from the resizer, and repair does not buffer
clock nets. The stage therefore sizes each gate itself, from ICGx8DC, ICGx5 and ICGx4 in SLVT (29, 46 and 49 ps
of delay and 39, 63 and 75 ps of transition into 28 fF at SS), to the arrival nearest the pin's target: the
arrival at the output of the leaf driver that it joined, one leaf stage earlier for each level. It reports each
pin's arrival against that target and its slew, reads the slew again at TT in a session of its own and stops
over 60 ps or on a gated pin more than 25 ps from its target. It also reports each pin against its clock's mean
register arrival, as the earlier releases recorded, and the worst hold on the macros' inputs and setup on the
gates' enables over all its scenes before routing. ``make macro-clocks-routed`` reads the same report on the
routed layout with a sign-off run's TT parasitics.

Checks
~~~~~~

* The locked testbench on the RTL and the netlists, mutants and coverage, the scan shift through every chain,
  the placed netlist's proof against the RTL, sign-off's equivalence and RTL checks on each final netlist, and
  the four-state reset check, which also requires every clock gate's enable to be known after reset.
* Each layout: the clock tree stage's macro pin report and stops, ``make macro-clocks-routed``, the sign-off
  electrical check (the macro pins' Liberty limit) and clocks check (register pins), ``make respin-room`` at the
  grade's period, setup of the enable paths at SS and hold at FF on the table inputs by class, the power check
  against the goal, and ``make check-power-gates``, which fails when a gated macro clock toggles more than its
  enable opens.
* The respins on each new base, within 30 spare cells a change, with their own power checks.

* The scan shift simulation on each layout's placed and routed netlist, which also holds every gate's enable low
  with ``scan_en`` high and requires each macro clock pin to toggle with its clock, so that a miswired or tied
  test enable fails by the pin's name (design review row 67).

A gate that misbehaves in silicon can be held open by a metal-only change: its test enable moves from
``scan_en`` to a spare tie-high cell, with the same timing. Release 1.4 had no check of a miswired test enable,
since the macros are in no chain and the proofs and gate-level runs hold ``scan_en`` low; the scan shift
simulation checks it since (row 67).
