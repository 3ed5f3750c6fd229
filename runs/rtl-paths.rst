RTL changes for the long paths of the first placement
=====================================================

The first placement missed ``clk_core`` by about 300 ps at SS, and nearly every failing path started at a
histogram bank's read register. Each cost lane took all 16 bank words (1,024 bits) and selected its operands
itself, and each bank added its read word and wrote the sum back to its macro in the same cycle. This record
covers three RTL changes to the histogram array, the banks and the cost lanes, made in that order, and the
placements that measured them.

Every step was measured the same way. We synthesized with ``make synth`` and placed with ``make place`` (both
with ``THREADS=4``) on the working tree, and then ran a trial global route of the placed design with the routing
stage's layer adjustment of 0.25. The trial route is not part of the flow, so its overflow figures compare the
steps with each other and not with the first placement's 4,946.

Changes
-------

Lane operands in the channels (commit 389f05b)
  Banks 0 to 7 face lane channel 1 and banks 8 to 15 face channel 2. For every lane, each channel now selects
  the lane's operand words from its own eight banks, adds them and sends one 16-bit count a cycle during the
  four cycles after the later operand's slot. The lane adds the two channels' counts. A channel that holds
  neither operand sends zero. The logic sits in ``hist_array`` as the generate blocks ``g_channel[1]`` and
  ``g_channel[2]``, each with a ``g_lane[l]`` block per lane, so no new source file was needed. The job decode
  is registered in the channel at ``job_load``. A lane's result now comes 12 cycles after the last read of its
  operands instead of 11, which is the limit of the plan, and the lane's assertion checks exactly 12.

Bank write register and merge bus stage (commit e91d6bf)
  An update now reads in its first cycle, has the word in the read register in its third cycle, sums it there
  into a write register and writes the macro in its fourth. The merge bus gets a register where it crosses the
  bank columns. Each channel picks b's word from its own banks, and a copy of the bus for each channel takes the
  OR of both picks a cycle later. The merge schedule was redone for the longer pipeline:

  * With a and b in different banks, b reads word k in step 2k and a reads it in step 2k + 2. A merge takes
    132 cycles.
  * With a and b in one bank, b reads words 2j and 2j + 1 in steps 6j and 6j + 3, and a reads them in steps
    6j + 2 and 6j + 7. A merge takes 197 cycles. A period of three steps a word cannot work, because a's
    write would always land on a's next read.

  Gathered words come one cycle later than before. Literals still cost two cycles at worst.

Channel, bank and lane arithmetic (commit cb2fa11)
  Synthesis made every adder a ripple chain that just met its own wire estimate, and the placed wires then
  added 50 to 200 ps. We changed the following:

  * The channel's count word shifts down by one count a cycle, so the lane reads a register across the field
    without a select in the way.
  * The operand selects are registered one-hot instead of decoded from the bank number.
  * The adders on the channel capture, the merge sum in the bank and the lane's count input are written as
    prefix adders. The lane's two accumulators take their three operands through a carry-save stage first.
  * The bank sum no longer forwards into the next update's read register. An update that follows one to the
    same word starts its sum from the write register, selected by a flag registered a cycle earlier.
  * The logarithm reads only the count register, which takes the total after the last count.
  * Each bank forms its own literal take from its own write. It used ``lit_ready``, which depends on the
    writes of all 16 banks.

Results
-------

=============================  ==========  ==========  ===========  ========  ========  =========  ========
Step                           Synthesis   Flops       Cell area    WNS       TNS       Failing    Overflow
                               cells                   (um2)        (ps)      (ns)      endpoints
=============================  ==========  ==========  ===========  ========  ========  =========  ========
Start (0352701)                53,229      9,378       7,519.8      -296.2    -42.63    588        3,316
Operands in the channels       59,598      10,818      8,467.5      -191.2    -6.70     187        105
Bank write register            61,292      12,188      8,856.4      -203.1    -4.32     124        238
Arithmetic                     67,907      12,316      9,470.1      -40.1     -0.36     27         110
=============================  ==========  ==========  ===========  ========  ========  =========  ========

WNS and TNS are for ``clk_core`` at SS with ideal clocks, as the placement stage prints them. ``clk_fabric`` had
no failing endpoint in any run. The start and the end of the series::

    PLACED clk_core setup WNS -296.2 ps, TNS -42628.8 ps at SS
    Total          5588076       1619194           28.98%             6 /  5 / 3316

    PLACED clk_core setup WNS -40.1 ps, TNS -362.2 ps at SS
    Total          6101461       1337608           21.92%             2 /  3 / 110

At the start, 432 failing endpoints were in the lanes and 143 in the banks. The worst paths ran from
``u_seq.job_b`` through the lanes' 16-way operand select into ``symbol_word``, and from the bank read words
into the lanes. M6 carried 2,274 of the 3,316 overflow. After the last step, M6 carries 71.

After the last step the worst path of each unit is::

    -40.1  u_hist.g_bank[9].u_count.read_word[1] -> u_hist.g_channel[2].g_lane[4].send_word[10]
    -37.3  u_hist.g_bank[10].u_count.read_word[2] -> u_hist.g_bank[10].u_count.write_word[15]
    -22.5  g_lane[3].u_lane.multiply_log[10] -> g_lane[3].u_lane.partial_high[15]
    -15.7  tok_valid -> u_ingress.ready_q

The failing endpoints are 14 in the channels, 3 in the banks, 9 in the lanes and 1 in the ingress. The tree
builder had one failing endpoint at the start and none afterwards, so we left it unchanged. Note that the
working tree held an uncommitted change to ``tree_build.sv`` during the later runs.

The workload's largest count-to-build latency went from 23,138 to 23,258 cycles, because every merge ends three
cycles later and every sweep's results one cycle later.

Function
--------

* The sign-off bench passed all seven runs after each step.
* We also built the bench with its sequences logging every lane result, merge and gathered word, for the RTL
  before the change and after each step. The workload, both random seeds and the status run gave identical
  logs. The other three runs matched until the stimulus itself diverged, because the bench draws its random
  tokens in time with the design.
* A unit test of ``hist_array`` sends 300 literals to one word, and then six rounds of 3,000 literals with
  bursts to one word, 12 merges of both kinds, gathers of all 64 contexts and a clear. It passes, and the 300
  literals took 597 cycles. It fails with the write-register forward removed, and with the older forward into the read
  register removed from the second step's RTL.
* The sign-off bench builds without assertions. We ran all seven runs with assertions on, and they passed. With
  the lane's result check set to 11 cycles instead of 12, the random run stops on it.

Open items
----------

* Synthesized cells grew by 28% and cell area by 26%. Most of it is flops: the channels hold two 64-bit words
  for every lane in each channel (2,432 flops), and the banks hold their write words (1,024 flops). The last
  step added 6,615 cells, mostly in the prefix adders and carry-save stages.
* Placed slack moved by up to 60 ps between small RTL changes. A run with part of the last step gave -43.7 ps,
  and the next one gave -99.9 ps on a merge sum that was still a ripple chain.
* The remaining paths on the channel capture and the bank sum would need the operand select split over two
  cycles, which the 12-cycle limit does not allow, or more margin in synthesis.
* Clock trees, hold, routing, the shift mode and gate-level simulation were not run on these netlists, and
  the equivalence check was not run.
* The interface section of the plan still lists ``sweep_data`` and the merge lengths of 128 and 192 cycles.
  ``hist_array`` now takes ``job_load``, ``job_valid``, ``job_single``, ``job_a`` and ``job_b`` and gives
  ``sweep_count`` (two 16-bit counts a lane), and the lane takes ``sweep_count`` in place of ``sweep_data``.
