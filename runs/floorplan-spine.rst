Keep-out in a spine between columns B and C
============================================

The hot spot is now the maximum of the block's steady temperature-rise estimate (plan, section Keep-out), which
``make check-hotspot`` computes on the routed layout with the sign-off run's power. Release 1.0's layout, built
again from a clean clone of db8a351 (the same layout as e4c7565) with its own power run, fails it:

::

    THERMAL keep-out (145.04, 160.00) to (169.04, 196.00) um
    THERMAL t 50 um: peak 533.38 mK at (87.0, 131.0) um; keep-out hottest 74.2% at (149.0, 160.0), centre 38.8%
    THERMAL t 100 um: peak 738.87 mK at (88.0, 129.0) um; keep-out hottest 76.8% at (148.0, 160.0), centre 48.6%
    THERMAL t semi-infinite: peak 1073.15 mK at (88.0, 129.0) um; keep-out hottest 83.0% at (148.0, 160.0)

The peak lies on the shared edge of the back-to-back columns B and C at the third bank row for every thickness.
We split B and C by a spine as wide as the keep-out and put the keep-out in it at bank row 2, with the two
tables under it (plan, section Keep-out). The spine's 24 um came from the sequencer zone and the packer channel.

Floorplans compared
-------------------

Four arrangements were judged with the estimate. The first two were laid out. The last two were judged on the
placement of trial D by moving the two tables with ``--move`` of ``scripts/thermal_map.py --quick`` and the cell
powers of trial A's power run, which leaves the cells where they were placed and so is only a guide.

==========================================================  =======  =======  =======  ==============
Floorplan                                                   50 um    75 um    100 um   semi-infinite
==========================================================  =======  =======  =======  ==============
release 1.0: tables against column D, keep-out above them   74.2%             76.8%    83.0%
spine, tables side by side under the keep-out (trial A)     93.8%    94.9%    95.5%    96.9%
spine, tables stacked under the keep-out                    83.4%    86.2%    87.6%    91.4%
spine, tables left at column D's east edge                  73.5%    81.6%    85.4%    90.5%
==========================================================  =======  =======  =======  ==============

With the tables in the spine but stacked, their peak lies between them, 9 um from the keep-out. Left at column D,
they stay the block's peak once B and C are split. The side-by-side row was then varied in the same way:

================================================  =======  =======  ==============
Variant of the side-by-side row                   50 um    75 um    semi-infinite
================================================  =======  =======  ==============
6 um between the pin edges (as drawn)             93.9%    95.0%    97.0%
0.5 um                                            92.6%    94.0%    96.4%
3 um                                              93.7%    94.9%    96.9%
9 um                                              93.2%    94.5%    96.7%
15 um                                             90.5%    92.3%    95.3%
bank row 1 of B and C raised to the tables        92.5%    93.9%    96.2%
================================================  =======  =======  ==============

No arrangement that we found reaches 95% at 50 um. The peak lies in the cost table on its centre line, 3 um
south of the keep-out's south-east corner, and the table's own rise falls by about 6% of the block's peak over
those 3 um at 50 um. A 6 um tall table cannot come closer.

Layouts
-------

Each trial ran the layout flow from the synthesized netlist of the frozen RTL (67,866 cells). Slack figures up to
the routed line are the flow's own; the sign-off line is the sign-off command's slack check.

================================  ==============  ==============  ==============  ==============
Figure                            A (3503b60)     B (cb8dae5)     C               D (28bd6ce)
================================  ==============  ==============  ==============  ==============
Placed setup WNS / TNS at SS      -90.2 / -2,482  -44.1 / -348    -44.1 / -348    -44.1 / -348
After the tree, setup / hold SS   +4.9 / +25.7    +8.3 / +20.6    +8.3 / +20.6    +13.6 / +20.0
Routed setup SS, hold FF          +19.7 / +12.4   +18.1 / +10.2   +18.1 / +10.2   +21.7 / +13.4
Sign-off setup / hold             +28.5 / +12.3   +22.6 / +9.4                    +28.5 / +12.9
Scan enable slew at SS            310 pins over                                   none over
Widest scan enable net            158.5 um        220.5 um        220.5 um        62.5 um
Keep-out at 50 um / semi-inf.     93.8% / 96.9%   93.7% / 96.9%                   93.8% / 96.9%
================================  ==============  ==============  ==============  ==============

* A is the spine floorplan as first drawn. Its full sign-off passed every check but one: 310 scan enable pins of
  ``u_hist.bus_word`` and other registers over the 320 ps slew limit at SS (worst 676 ps, an INVx1 driving eight
  enables over 143 um). The design review of this trial added rows 27 to 34.
* B holds the running minimum's registers (``minimum_*``, ``scan_entry_*``, ``scan_data_valid``) in its region
  with ``min_select``, 125 cells in all, after row 30 found the loop ending 160 um away. Placement gained 46 ps.
* C ran the design repair again after each setup repair. It changed nothing, because the router's own slew check
  does not see the enable nets under case analysis, and it was not committed.
* D cuts wires at 60 um in the design repair that builds the scan enable tree. Timing-driven placement had
  buffered the enables by slack into nets that spanned up to 220 um, and release 1.0's layout had them too, at
  up to 75 um. The cut added 2,398 buffers in 2,052 nets, and the tree now has 898 repeaters.

Not checked here
----------------

* The stacked and column-D arrangements and the row variants were not laid out. Their figures keep the cells of
  trial D's placement.
* Trials B and C had no electrical check, and trial C no sign-off slack check. Trial D's figures come from the
  record-writing runs on its layout (``signoff run --only ... --record``) and an electrical run of their own
  (13 of 13 passed). Its full sign-off is the release run (run record Release 1.1).
