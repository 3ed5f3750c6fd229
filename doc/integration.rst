Integration notes
=================

``henc`` is delivered as one hard block with its signal pins on the die edges and its supply pins on M9. These
notes give what the chip needs beyond the interface note. Every figure names the run that produced it.

Outline and pins
----------------

* Core 267.14 x 205.47 um, die 271.46 x 209.79 um (56,949 um2), fixed at RTL freeze and held by the flow
  settings. The die adds 2.16 um on each side for the pins.
* Token port and ``clk_core`` on the west edge at mid height, the output stream and ``clk_fabric`` on the east
  edge, resets and scan on the south edge. Signal pins are on M4 (131) and M5 (36).
* Signals route on M1 to M7. M8 and M9 carry the supply mesh, whose M9 straps are the VDD and VSS pins (25
  shapes each).

Keep-out
--------

The chip's thermal and process monitor sits in a 24 x 36 um keep-out from (86.60, 111.12) to (110.60, 147.12) um
in die coordinates, in the north half and 25 um west of the block's centre at its nearest. It fills the spine
between histogram columns B and C, whose banks flank it on the west and east, and the block's cost and partner
tables stand against its south edge. The block places no cell there and routes nothing below M6. Its own wires
cross the keep-out on M6 and M7, and M8 and M9 carry the supply mesh over it. The spine from the keep-out's north
edge to the die's north edge (24 x 62.67 um) is kept free of cells and of block routing on M1 to M5 as well, so
that the monitor's wires can leave the block there. The LEF abstract opens both on M1 to M5.

The keep-out stands at the hot spot of the block's steady temperature-rise estimate (plan, section Keep-out).
The estimate takes each cell at the sign-off run's workload power and each macro at the power that the
requirements give for the IR analysis (2 mW for the 256 x 64 and 2048 x 39 macros, 0.5 mW for the others)
spread over its area, because the PDK has no power view of the macros. It adds no power from neighbouring
blocks, puts the power on the top of a silicon slab with an isothermal back side 50 um to infinitely deep, and
works on a 1 um grid. ``make check-hotspot`` gives the figures after the sign-off run:

=============  ==========  ================  =======================  ====================
Substrate      Peak rise   Peak at (um)      Keep-out, hottest point  Keep-out, centre
=============  ==========  ================  =======================  ====================
50 um          513 mK      (110.6, 108.1)    93.92%                   61.0%
75 um          637 mK      (110.6, 108.1)    95.05%                   67.8%
100 um         720 mK      (110.6, 108.1)    95.60%                   71.1%
150 um         820 mK      (110.6, 108.1)    96.11%                   74.3%
300 um         934 mK      (110.6, 108.1)    96.58%                   77.3%
semi-infinite  1,058 mK    (110.6, 108.1)    96.98%                   79.9%
=============  ==========  ================  =======================  ====================

The figures are those of the base of release 1.5 in run ``release-1.5`` (50.5 mW in all, of which 39.0 mW in the
macros). The 1.1 GHz grade reads 93.95% at 50 um and 95.08% at 75 um (run ``release-1.5-1100``). The respin moves
no cell and changes the logic of three spare cells only. The rise is for a conductivity of 148 W/(m K) and scales
inversely with it, while the ratios do not depend on it. The keep-out's hottest point is its south-east corner at
(110.6, 111.1) um at every thickness. The requirement of 95% at every thickness is missed at 50 um and stands as an
open miss of the release.

The block's peak lies in the cost table, 3 um south of the keep-out's south-east corner, and inside the keep-out
the rise is highest along that corner and the south edge. The centre of the keep-out reads 61% to 80% of the peak.
A monitor in the south-east part of the keep-out therefore reads closest to the peak. Note that the chip's own
neighbouring blocks, the real power of the macros and the package change the field, so the chip team should
take these figures with its own model of the neighbours. With each macro at its own power in the sign-off power
run instead (32.0 mW, ``make hotspot-macro-run`` on the layout of run ``release-1.5``), the peak moves into the
ungated partner table at (87.6, 108.1) um, under the keep-out's south-west corner, and the keep-out reads 80.32%
at 50 um and 85.60% semi-infinite, so a monitor's place also depends on the macros' real powers.

.. figure:: henc_rise_50um.png

   Temperature rise of the base at a 50 um substrate, blue to red from the lowest to the highest rise, with the
   keep-out's outline in white and the peak as a black cross (written by ``make check-hotspot`` in run
   ``release-1.5``).

Revisions
---------

Two revisions are delivered, built from one checkout by ``make signoff``. They share every cell, placement,
pin, the clock tree and every layer below M1. The respin differs only in the wiring of three spare cells on M1
to M7, made by two scripted stages on the base's routed database:

=========  ============================================  ===================================================
Change     Effect at the ports                           Spare cells used
=========  ============================================  ===================================================
tie        equal minimum merge costs go to the later     ``spare_55_tiehix1_0`` drives the ``later_wins``
           table entry, which can change the clustering  input of ``u_seq.u_min`` in place of its tie-low
           and so the header and codes                   cell
sticky     status reply bit 32 is set once any tree      ``spare_01_aoi22x1_0`` and ``spare_01_invx1_0``
           needed length limiting, until a reset; the    put ``merge_status AND limited`` on the D input of
           base reads 0                                  status bit 32
=========  ============================================  ===================================================

The interface note gives every difference at the ports. Each revision's netlist is proved equal to its own RTL
(the respin's is the frozen RTL with ``eco/tie.patch`` and ``eco/sticky.patch``), and the XOR of every GDS layer
below M1 against the base is empty (run ``release-1.5``). The spare cells in the table are those of the 1.0 GHz
grade of release 1.5; the 1.1 GHz grade's tie change uses ``spare_55_tiehix1_0`` and its sticky change the same
two cells (run ``release-1.5-1100``).

Speed grades
------------

The block comes in two speed grades, each with both revisions. They share the RTL, the outline, the pins, the
macro positions, the keep-out and its corridor, the supply pins and the LEF footprint, and the abstract opens the
same column. ``make signoff`` builds the 1.0 GHz grade in ``build/`` and ``make signoff GRADE=1100`` the 1.1 GHz
grade in ``build/1100/``, each with its own hand-off folders (``build/handoff`` and ``build/1100/handoff``).

====================  =======================================  =======================================
What                  1.0 GHz (``henc``)                       1.1 GHz (``henc_1100``)
====================  =======================================  =======================================
``clk_core`` period   1,000 ps in ``henc_func.sdc``            909 ps in ``henc_func.sdc``, and 909 ps
                                                               bounds on the reset pins and the Gray
                                                               pointers
Netlist               synthesized and laid out at 1,000 ps     synthesized and laid out at 909 ps, so
                                                               every cell, wire, spare group and the
                                                               clock tree differ
Timing views          from the 1.0 GHz layout                  from the 1.1 GHz layout; port arcs and
                                                               the clock tree's insertion differ
Power, workload, SS   82.5 mW (run ``release-1.5``)            86.3 mW (run ``release-1.5-1100``)
====================  =======================================  =======================================

``clk_fabric`` stays at 800 MHz, and the port budgets in picoseconds are the same in both grades, so the token
port's inputs have 479 ps after their 400 ps budget at 1.1 GHz against 570 ps at 1.0 GHz. A chip that bins the
engine takes the views and netlist of the grade that it sells, since the two netlists are not the same design
below the pins.

Compact outline
---------------

The compact outline (``henc_compact``, ``make OUTLINE=compact``, built in ``build/compact/`` with its hand-off in
``build/compact/handoff``) is the 1.0 GHz grade laid out at 62% utilization for the chip's array of engines. The
RTL, the synthesized netlist, the ports, the clocks, the port budgets, the pin edges, the supply pins' layer and
the respin's two changes are the released grade's. Below the pins it is a layout of its own, so a chip takes the
views, netlist and figures of the outline that it places.

==========================  ==============================================  ==============================================
What                        Released (``henc``)                             Compact (``henc_compact``)
==========================  ==============================================  ==============================================
Die                         271.46 x 209.79 um (56,949 um2)                 249.10 x 192.51 um (47,955 um2)
Core                        267.14 x 205.47 um, 52.0% at the floorplan      244.78 x 188.19 um, 62.0% at the floorplan
Token port, ``clk_core``    west edge, middle 48 um (y 80.90 to 128.90)     west edge, middle 48 um (y 72.26 to 120.26),
                                                                            placed from y 93.52 to 99.08
Output stream, fabric       east edge, y 4.0 to 38.87 um                    east edge, y 4.0 to 21.59 um, placed from
clock                                                                       14.70 to 21.52 (72 pins on M4)
Reset, test, scan           south edge, one scan pair a strip               south edge, one scan pair a strip
                                                                            (x 4.52 to 245.48)
Supply pins                 M9 straps, 25 VDD and 25 VSS                    M9 straps, 22 VDD and 23 VSS
Keep-out                    (86.60, 111.12) to (110.60, 147.12) um          (77.60, 100.75) to (101.60, 136.75) um
Corridor to the north edge  x 86.60 to 110.60, y 147.12 to 209.79           x 77.60 to 101.60, y 136.75 to 192.51
Power, workload, SS         82.5 mW (run ``release-1.5``)                   82.7 mW (run ``release-1.5``)
IR drop, VDD / VSS          1.33% / 1.45% (run ``release-1.5``)             1.35% / 1.56% (run ``release-1.5``)
``clk_core`` arrival        256 ps at SS at the port registers (mean)       262 ps at SS at the port registers (mean)
Spare cells                 1,860 in 93 groups                              2,040 in 102 groups
Respin's spare cells        tie ``spare_55_tiehix1_0``, sticky              tie ``spare_60_tiehix1_0``, sticky
                            ``spare_01_aoi22x1_0``, ``spare_01_invx1_0``    ``spare_01_aoi22x1_0``, ``spare_01_invx1_0``
==========================  ==============================================  ==============================================

The keep-out keeps its arrangement: it fills the spine between columns B and C from the south edge of bank row 2,
with the cost and partner tables against its south edge, and the spine from its north edge to the die's north
edge stays free of cells and of block routing on M1 to M5. Its south edge lies 4.49 um north of the core's middle
and its centre 41.6 um from the block's centre. The block's temperature-rise estimate, made as for the released
outline (section Keep-out) with the sign-off run's cell power (11.71 mW) and the macros at the requirements'
powers (39.0 mW), gives the monitor these figures on the routed base of release 1.5 (run ``release-1.5``):

=============  ==========  ================  =======================  ====================
Substrate      Peak rise   Peak at (um)      Keep-out, hottest point  Keep-out, centre
=============  ==========  ================  =======================  ====================
50 um          539 mK      (102.6, 97.8)     93.67%                   61.7%
75 um          670 mK      (102.6, 97.8)     94.86%                   68.4%
100 um         756 mK      (102.6, 97.8)     95.43%                   71.7%
150 um         857 mK      (102.6, 97.8)     95.96%                   74.8%
300 um         973 mK      (102.6, 97.8)     96.44%                   77.6%
semi-infinite  1,098 mK    (102.6, 97.8)     96.84%                   80.2%
=============  ==========  ================  =======================  ====================

The peak lies in the cost table, at (102.6, 97.8) um, 3 um south of the keep-out's south-east corner
(101.6, 100.8) um, which is the keep-out's hottest point at every thickness. The requirement of 95% is missed at
50 and 75 um and stands as an open miss. With each macro at its own power in the sign-off power run (32.0 mW;
``make hotspot-macro-run OUTLINE=compact`` on the layout of run ``release-1.5``), the peak moves into the ungated
partner table at (78.6, 97.8) um, under the keep-out's south-west corner, and the keep-out reads 80.53% at 50 um
and 85.79% semi-infinite. The chip team should therefore take the hot spot with its own figures for the
macros.

.. figure:: henc_rise_50um_compact.png

   Temperature rise of the compact base at a 50 um substrate, drawn as for the released outline (written by
   ``make check-hotspot OUTLINE=compact`` in run ``release-1.5``).

Clocks and resets
-----------------

* ``clk_core`` (1.0 GHz) and ``clk_fabric`` (800 MHz) are asynchronous. The block's own trees bring ``clk_core``
  to its port registers 256 ps after the pin on average at SS and ``clk_fabric`` 122 ps (run ``release-1.5``); in
  the 1.1 GHz grade 266 and 115 ps (run ``release-1.5-1100``), each from the sign-off clocks check. Port budgets
  count from the mean arrival at the registers.
* Both resets are asynchronous, active low, and each resets the whole engine. A pin must stay low for at least
  5 ns with both clocks running. In test mode each pin reaches its domains through the ``reset_bypass`` gates,
  and with ``test_mode`` low it reaches nothing but the synchronizers.
* No port tells a neighbour that a reset of the other pin alone has cut its stream: after ``rst_core_n`` alone
  the router may hold part of a meta-block and then gets a new header, and after ``rst_fabric_n`` alone the match
  finder sees only ``tok_ready`` low for about 260 cycles, as in normal use. The chip must restart the match
  finder's and the router's streams (for example by resetting them) whenever either pin is asserted.
* Scan: 16 chains, ``scan_in[i]`` to ``scan_out[i]``, shifted at 100 MHz with ``scan_en`` and ``test_mode`` high
  and both resets released. Chain 15 holds the fabric domain alone. Chains invert an even or odd number of times,
  as the chain report of the layout flow gives.

Power
-----

* Workload power at SS on release 1.5 is 82.5 mW at 1.0 GHz, 86.3 mW at 1.1 GHz and 82.7 mW on the compact outline
  (runs ``release-1.5`` and, for the 1.1 GHz grade, ``release-1.5-1100``), against 122.7, 130.2 and 122.4 mW before
  the macro clock gates of release 1.4 (runs ``release-1.2`` and ``release-1.3``). The total holds the macros'
  Liberty power (32.0, 34.5 and 32.0 mW), the 39.0 mW that the specification's limits add for the macros, and the
  standard cells (11.5, 12.8 and 11.7 mW).
* Every macro clock but the partner table's passes through a clock gate opened by the macro's enable. The kit's
  macro views charge clock energy on every edge, so the saving of about 40 mW exists only on that model. A
  compiled SRAM gates its own clock, and the chip should budget its macros from their own data and the enable
  duty on the workload: histogram banks 58.4%, code tables 6.6%, work tables 8.6%, cost table 1.9%, partner
  table 10.5%, FIFO write and read sides 1.7% and 2.1%.
* A memory test muxed in at the macro pins gets no clock from a closed gate. The block has no memory test port,
  and only ``scan_en`` holds all the gates open. The gates are sized for the kit's 25 fF clock pins.
* Macro power is an estimate, because the PDK's macro views are typical only.
* Static drop inside the block, fed at its M9 pins with the macros at the requirements' powers, is at most 1.33%
  on VDD and 1.45% on VSS on the 1.0 GHz grade, 1.44% and 1.56% on the 1.1 GHz grade and 1.35% and 1.56% on the
  compact outline (runs ``release-1.5`` and ``release-1.5-1100``), against 2.5%, with the worst point at the
  partner table. Releases 1.1 to 1.3 read 1.51% and 1.64% at the FIFO register file (run ``release-1.1``). The
  chip's grid and bumps add their own drop, so of a chip budget of 2.5% per rail the 1.0 GHz block uses 1.33% and
  1.45%, and the chip keeps 1.17% and 1.05% for its own part. The requirements share the limit between the
  levels, so the chip must fit in what is left.

Spare cells
-----------

Spare groups of 20 cells (logic gates, ties and two scan flops on ``clk_core``, on the chains) stand on a grid so
that every cell is within 25 um of one, with one group at the running minimum and one at status bit 32. They are
named ``spare_NN_*``. The 1.0 GHz base has 1,860 spare cells in 93 groups, 2.12% of the instances, with the
farthest cell 19.9 um from a group (run ``release-1.5``). The respin uses three of them, and ``henc_spares.csv`` in
each hand-off folder lists the cells still free by group, with the group's location and the free cells by type
(1,764 after the respin, written by ``scripts/spare_map.py``). A spare's inputs are tied to its group's tie cell, so an edit moves
pins from that net, and a spare flop is clocked by ``clk_core`` and sits on a scan chain.

Hand-off views
--------------

Each revision goes to the chip as one folder, ``build/handoff/base`` or ``build/handoff/respin``, written by
``make handoff``. Every file is taken or derived from the revision's final layout and from the full sign-off run
on that layout, and the GDS and DEF must be the files that the run judged (their checksums are compared with the
run's inputs). Nothing is rebuilt for the hand-off. ``MANIFEST.txt`` lists every file with its size, how it was
made and where it comes from, together with the sign-off verdict and the project commit that made the views.

=========================================  ==================================================================
File                                       Content
=========================================  ==================================================================
``henc.gds``                               final layout, with the macros as empty cells (the PDK has no
                                           layout for them)
``henc.lef``                               abstract, described below
``henc.v``                                 routed netlist
``henc_SS.lib``, ``_TT``, ``_FF``          timing views, one per corner
``henc_SS.spef``, ``_TT``, ``_FF``         parasitics of the sign-off run
``henc_func.sdc``, ``henc_shift.sdc``      constraints of each mode, as signed off
``henc_spares.csv``                        spare cells left free, by group
``reports/``                               setup and hold reports of every mode and corner, the static IR
                                           reports, and summaries of the run's timing and IR checks
``check_views.txt``                        the view checks below
``logs/``                                  logs of the router sessions that wrote the LEF, views and SDC
=========================================  ==================================================================

The three SPEF files are the same file, because the PDK has one set of extraction rules and the sign-off run
extracts every corner with it. The manifest says so when the checksums agree.

Abstract
~~~~~~~~

The LEF is a ``CLASS BLOCK`` macro of the die size with the signal pins at the die edge (M4 on the west and
east edges, M5 on the south edge) and the VDD and VSS pins on the M9 straps. Every layer that the block uses is
blocked over the whole die, with one exception. Over the keep-out and its corridor to the north edge, from
(86.60, 111.12) to (110.60, 209.79) um, M1 to M5 and the threshold implant layers are left open, because the
block has nothing there and the chip places its monitor and its wires in that area. M6 to M9 stay blocked over
both, since the block's own signals and grid cross them on those layers.

The script takes the hard placement blockages of the layout, which must form one column: the keep-out at the
south and its corridor above it. It opens that column on exactly the layers on which routing obstructions of the
keep-out's outline stand.

Timing views
~~~~~~~~~~~~

Each view is written in a router session of its own, with only that corner's libraries and parasitics loaded.
With several corners loaded, a fast view can take the slow clock-to-output, which would hide hold misses
at the chip level.

======  =========  ===========  ===========
View    Library    Voltage      Temperature
======  =========  ===========  ===========
SS      henc_SS    0.63 V       100 C
TT      henc_TT    0.70 V       25 C
FF      henc_FF    0.77 V       0 C
======  =========  ===========  ===========

The cell is ``henc`` in every view. Note the following when the views are used:

* The views come from ``constraints/henc_handoff.sdc``, which reads the functional constraints with the driving
  cell left off ``clk_core`` and ``clk_fabric``. A clock port's driving cell would otherwise be counted into
  every arc, and the chip's own tree drives these pins. With the router version in ``tools/README.rst`` the FF
  view came out the same with and without those driving cells, and we keep the variant so that the views do not
  depend on it.
* They describe the functional mode, with ``scan_en`` and ``test_mode`` at 0. The chip must hold both low in
  function. Scan shift is timed flat, from ``henc.v``, the SPEF and ``henc_shift.sdc``.
* Each view carries an arc from ``rst_core_n`` to ``tok_ready`` and from ``rst_fabric_n`` to ``out_valid``: the
  fall of each handshake as soon as its own reset pin falls (interface note, Resets), through a synchronizer
  flop's clear arc and the reset logic. The session that writes a view times both falls at its corner under the
  reset bound of one core period less the port's output budget, and ``reports/reset_arcs.txt`` collects them
  (section Reset pins to the handshakes).
* The arcs include the block's clock tree (the clock tree path arcs of both clock pins) but no clock
  uncertainty and no OCV derate. The chip applies its own 5% derate to the ``henc`` cell as to its other cells.
  The block's 10% derate on its macros touches no port arc, because no path from an input or to an output
  passes through a macro.
* Exceptions inside the block, such as the bounds on the FIFO pointer crossings, are not in the views. None of
  them lies on a port path.
* The area in the views is that of the block's cells and macros (30,712.3 um2 at 1.0 GHz, run ``release-1.5``). The
  footprint is the LEF's.

Constraints
~~~~~~~~~~~

``henc_func.sdc`` and ``henc_shift.sdc`` are the sign-off constraints as the router reads them on the final
layout with the SS parasitics, written out flat in ps and fF. The port delays stand against a reference
register whose clock arrival is nearest the mean at SS, so these files serve for timing with the block's own
netlist and SPEF, as in a flat run of the chip.

View checks
~~~~~~~~~~~

``scripts/check_handoff_views.py`` runs on every hand-off, which fails if a check fails. The clock-to-output
figure is read from each view at an ideal clock edge and the 10 fF load of the output stream.

==================  ==================================================  ================================
Check               Rule                                                1.0 GHz base
==================  ==================================================  ================================
LEF size            equals the die of the DEF                           271.458 x 209.790 um, equal
Pins                the LEF's signal pins are the pins of every view    167 in each
Keep-out            the LEF leaves the keep-out and its corridor open   open on M1 to M5 from
                    on every layer that the DEF closes there            (86.60, 111.12) to
                                                                        (110.60, 209.79) um
FF below SS         every ``out_*`` port has a smaller clock-to-output   70 of 70, closest ``out_bytes[1]``
                    from ``clk_fabric``, late and early, at FF than at   at 124.1 ps at FF, 241.5 at SS
                    SS
Reset arcs          every view has an arc from ``rst_core_n`` to         6 of 6; at SS 352.6 to 381.6 ps
                    ``tok_ready`` and from ``rst_fabric_n`` to           and 246.8 to 283.7 ps
                    ``out_valid``
==================  ==================================================  ================================

The figures come from the base hand-off of the 1.0 GHz grade in run ``release-1.5``. ``make test-check-handoff
HANDOFF_REVISION=base`` runs the check on a copy with the SS and FF views swapped, the ``rst_core_n`` arc taken out
of the view given as SS, and a LEF with a wider size and an M3 obstruction over the keep-out, where it must fail
on exactly those four checks.
The same target shows the manifest refusing a GDS that the sign-off run did not judge, an empty file and a file
of no known kind.

Reset pins to the handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tok_ready`` falls as soon as ``rst_core_n`` falls and ``out_valid`` as soon as ``rst_fabric_n`` falls. Each path
runs from the pin into the asynchronous clear of a ``reset_sync`` flop, out of its output, through the bypass and
the reset OR to the port's AND. The timer follows a flop's clear arc only with ``sta_preset_clear_arcs_enabled``
set, which the layout settings do for every session of the flow and the hand-off, so the reset bound of the
constraints (one core period) times these paths and the views carry them. The required time is the bound less the
port's output budget: 550 ps for ``tok_ready`` and 450 ps for ``out_valid`` at 1.0 GHz, 459 and 359 ps at 1.1 GHz.
Each view's session reports the worst fall at its corner with the sign-off run's parasitics
(``reports/reset_arcs.txt``, base of run ``release-1.5``, and of run ``release-1.5-1100`` for ``henc_1100``):

==============  ======================  ======================  ======================
Layout, corner  ``rst_core_n`` to       ``rst_fabric_n`` to     Slack, ``tok_ready`` /
                ``tok_ready``           ``out_valid``           ``out_valid``
==============  ======================  ======================  ======================
henc SS         397.1 ps                304.0 ps                +152.9 / +146.0 ps
henc TT         292.8 ps                207.8 ps                +257.2 / +242.2 ps
henc FF         231.6 ps                154.1 ps                +318.4 / +295.9 ps
henc_1100 SS    307.1 ps                316.4 ps                +151.9 / +42.6 ps
henc_1100 TT    226.2 ps                213.3 ps                +232.8 / +145.7 ps
henc_1100 FF    179.5 ps                156.8 ps                +279.5 / +202.2 ps
compact SS      344.0 ps                337.8 ps                +206.0 / +112.2 ps
compact TT      254.6 ps                237.1 ps                +295.4 / +212.9 ps
compact FF      203.8 ps                180.7 ps                +346.2 / +269.3 ps
==============  ======================  ======================  ======================

The respin's hand-off reports the same figures on every layout. In each view the
arcs read at an ideal input edge and the 10 fF load that the view check uses, which is why they differ a little
from the timed paths above.

Building the hand-off
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` builds both revisions, and ``HANDOFF_REVISION=base`` or ``respin`` selects one. The inputs of a
revision are set by three variables.

==========  ========================  =======================  ================================
Revision    ``LAYOUT_DIR_<rev>``      ``LAYOUT_STEM_<rev>``    ``SIGNOFF_DIR_<rev>``
==========  ========================  =======================  ================================
base        ``build/route``           ``henc_final``           ``build/signoff/henc``
respin      ``build/respin``          ``henc_respin``          ``build/signoff/henc_respin``
==========  ========================  =======================  ================================

A hand-off needs the final database, DEF, GDS and netlist under the stem, and from the sign-off run its
``report.json``, the parasitics of each corner, the setup and hold reports of each mode and corner and the IR
reports. A missing or empty input stops that revision, and ``make handoff`` then fails. The spare map is written
by ``scripts/spare_map.py``, and the manifest records it as not built where that script is missing. Each
hand-off fills 673 MB, most of it the GDS and the three SPEF files.
The respin hand-off is built the same way from the respin's layout and sign-off run.
