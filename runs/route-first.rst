First routed layout
===================

These are the first runs of the back end on the full design: clock trees, repair, global and detailed routing,
fill, the final DEF and netlist and the GDS. Each run was made with ``make cts route finish gds`` and judged by
``signoff run signoff/henc.toml --only slack,electrical,routing``. The flow times and repairs both modes (``func``
and ``shift``) at SS and FF together, with the macros' clock pins hung on the register tree after it is built.

We routed two placements in three runs:

* Run 1 started from the first full-size placement (see the record of the first full-size placement), whose
  lanes still took every bank word.
* Run 3 started from the placement after the lane operand change (RTL 521a96d), with the flow fixes described
  below.
* Run 4 repeated run 3 from the same placement after the shift-mode constraints changed (commit 846b330).

Run 2 repeated run 1's placement with the flow fixes and was judged only by the flow's own extraction. Run 4
passed all three groups of checks::

    PASS  electrical   13 of 13 items passed, 769 s
    PASS  slack        39 of 39 items passed, 770 s
    PASS  routing      5 of 5 items passed, 913 s

Results
-------

======================================  ==================  ==================  ==================
Sign-off figure                         Run 1               Run 3               Run 4
======================================  ==================  ==================  ==================
Setup, func, SS                         -113.9 ps           +46.2 ps            +30.4 ps
Setup, func, TT / FF                    +151.9 / +291.0 ps  +295.6 / +361.8 ps  +247.7 / +298.5 ps
Setup, shift, SS                        -3,207.9 ps         -3,243.3 ps         +821.8 ps
Setup, shift, FF                        -3,131.7 ps         -3,149.5 ps         +915.4 ps
Hold, both modes, SS / TT / FF          +8.0 / +4.0 / +0.7  +20.2 / +15.7 /     +22.4 / +16.9 /
                                        ps                  +9.7 ps             +9.7 ps
Slew limit (320 ps)                     23 pins over        met                 met
Ports without a buffer                  5                   none                none
Router violations                       0                   0                   0
Signal wire                             866,471 um          709,489 um          701,199 um
======================================  ==================  ==================  ==================

Our own checks on the final netlist and DEF:

=====================================  ==================  ==================  ==================
Figure                                 Run 1               Run 3               Run 4
=====================================  ==================  ==================  ==================
Standard cells                         68,847              73,784              72,558
SLVT share (limit 28%)                 11.4%               23.0%               12.5%
Spare cells (at least 2%)              1.92% (fails)       2.22%               2.26%
Farthest cell from a spare group       21.1 um             21.6 um             21.6 um
Spare flops clocked and on a chain     132 of 132          164 of 164          164 of 164
Hold buffers                           5,061               4,529               4,357
=====================================  ==================  ==================  ==================

The trees came out at 304 to 323 ps of latency on ``clk_core`` (run 1) and 257 to 275 ps (runs 3 and 4), with 18 to 20
ps of skew between registers by the tree builder's estimate. ``clk_fabric`` has 135 to 145 ps. Of run 4's hold
buffers, 2,095 drive a scan input and 569 a macro pin directly, so the shift mode and the macros' hold times
account for most of them.

Setup in the functional mode
----------------------------

Run 1 failed at SS by 114 ps on 639 endpoints. The worst path ran from the sequencer's job register through
operand selection and an adder into a lane's operand word, about 24 cells deep::

    fail setup/func/SS: -0.11385 ns (at least 0), u_seq.job_b[28]$_DFF_P_/QN to g_lane[4].u_lane.symbol_word[21]$_DFF_P_/D; 639 of 20637 endpoints miss, by 31.19 ns in all

This is the same cause that the placement record found, and the RTL has since captured the operands in the
lane channel. Runs 3 and 4, on that RTL, meet setup at every corner. Their worst paths write the merge bus into
a bank::

    +0.0304  u_hist.bus_word[33] -> u_hist.g_bank[8].u_ram.u_macro (write data), run 4

Run 2, on run 1's placement, ended at -335.6 ps by our own extraction, against -135.7 ps for run 1. Its repair
after routing kept two rounds that changed the total negative slack by less than 0.1%, where run 1's three
rounds halved it. We did not find the cause, and did not follow it up, because that netlist is superseded.

Setup in the shift mode
-----------------------

Runs 1 and 3 failed the same two output checks in the shift mode, by about 3.2 ns at every corner::

    fail output_setup/shift/SS: -3.2433 ns (at least 0), rst_fabric_n to tok_ready; 2 of 87 endpoints miss, by 6.378 ns in all

The common constraints bound every path from the reset pins by 1,000 ps. The reset pins reach ``tok_ready`` and
``out_valid`` through logic alone, and in the shift mode those outputs carry an output delay of 4,000 ps, so
the bound could never be met. The shift-mode constraints now hold both reset pins released, and run 4 passes
the shift mode with 822 ps to spare at SS.

The same miss also cost area. On the same placement, the SLVT share fell from 23.0% in run 3 to 12.5% in run 4,
and the cell count by 1,226, so most of run 3's threshold swaps were spent on a path that no repair could
mend.

Slew on the scan enable tree
----------------------------

Run 1 had 23 pins over the 320 ps slew limit, all on the ``scan_en`` tree (up to 349.7 ps on scan enable pins in
lane 5). Both SDC files hold ``scan_en`` by case analysis, so the repairs after the clock tree left its nets
alone. Every repair now includes the nets of such ports, with a 10% slew margin. Runs 3 and 4 met every
slew, capacitance and fanout limit.

Port buffers
------------

Sign-off wants a buffer at each port that switches. Run 1 had none on ``out_ready``, ``out_valid`` and three scan
outputs, since stitching leaves a chain's last flop on its scan output and repairs drop port buffers that gain
no time. The clock-tree stage now puts a buffer at every signal port that does not meet one first (38 ports in
run 3) and tells the later repairs to keep them.

Hold
----

Run 1 held FF hold by only 0.7 ps. The repair after routing now aims at 10 ps, and runs 3 and 4 have +9.7 ps
at FF. Run 4's worst hold path runs from a bank's read word into a lane channel register.

Not checked
-----------

* DRC, LVS, antennas, clocks, the power grid, power and static drop were not run. They are left to the full
  sign-off run.
* The ECO stage was tried on a test placement with a shortened clock (30 setup ends at -18.7 ps closed to +5.9
  ps in one round), but was not needed on run 4. Its buffer step for single hold ends has not been used yet.
* The placement of runs 3 and 4 came from a snapshot of the placement flow at RTL 521a96d, not from ``make
  place`` in this checkout, and later RTL has not been routed.
* Every timing figure that involves a macro is an estimate, since the macros have typical views only.
* Setup repair swaps cells to SLVT, from 8.2% at placement to 12.5% in run 4. A netlist that needs much more
  repair can approach the limit, as run 3 showed.
