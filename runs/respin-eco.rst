Respin stages on the routed base
================================

The respin's two changes are router stages on the base's final database (``flow/eco_tie.tcl``, then
``flow/eco_sticky.tcl``), run by ``make route-respin``. Each finds its cells by query, moves pins from one net to
another, rewires only spare cells, reroutes the touched nets and stops if any instance moved, changed cell, or
the router left a violation.

First runs on the c449035 base
------------------------------

The stages were written against a copy of the routed c449035 database. There the tie input of the running
minimum was pin E of an AND5, and the sticky change used two cells of a group 10.3 um from the status register.
Both netlists were proved equal to their patched RTL (exit 0, 73 s and 79 s with the resynthesis of the patched
RTL), the XOR below M1 was empty on the 32 mapped layers, and one spare moved by one site made 38 differences on
12 layers.

On the closed base
------------------

On the layout of c2e1a69 the tie stage stopped at once::

    expected one tie-low cell in u_seq.u_min driving an AND, found 0

The new synthesis maps the tie term of ``min_select`` into an OAI21, whose B input the tie-low cell drives. The
stage now takes the tie-low cell's one load, whatever its gate, and the equivalence proof of the result against
the patched RTL shows that this input is ``later_wins``. The second run::

    TIE u_seq.u_min/_141_ (OAI21x1_ASAP7_75t_R) pin B from u_seq.u_min/_141__9667 to spare_00_tiehix1_0
    TIE 0 router violations, 0 wiring faults, 0 instances changed
    STICKY u_pack.fifo_data\[32\]$_DFF_P_ D from _054652_ through spare_01_aoi22x1_0 spare_01_invx1_0
    STICKY 0 router violations, 0 wiring faults, 0 instances changed
    PASS xor below M1: 0 differences, 0 of 32 layers differ
    PASS tie: 1 spare cells used, at most 30
    PASS sticky: 2 spare cells used, at most 30
    PASS map: 93 groups, 1764 spare cells free, 3 used

Both proofs passed (exit 0). Three layers that the kit's map does not name (31/0, 32/0 and
235/0, which the GDS writer makes from the DEF's blockages and die area) were listed but not compared in that
run. The check now compares them as well.

``signoff run signoff/henc_respin.toml --only frozen,structure,equiv,crossings,slack`` on this respin::

    PASS  structure    6 of 6 items passed, 101 s
    PASS  crossings    7 of 7 items passed, 265 s
    PASS  frozen       7 of 7 items passed, 500 s
    PASS  equiv        6 of 6 items passed, 729 s

The respin's full sign-off is part of the release run (``runs/release-1.0.rst``).

Negative proof from a reset
---------------------------

The release run's negative proof, the respin netlist against the unpatched RTL, ended with no answer (exit 2),
and the check said that it found no relation between the registers because no reset was named. We made the
respin again on the routed base of db8a351 (the same tie and sticky lines as above) and ran that proof with
both resets low for four ticks, ``scan_en`` and ``test_mode`` held at 0, 4 threads and the time limit of
3,600 s:

================================================  ==============  =======  ========
Job                                               Verdict         Exit     Time
================================================  ==============  =======  ========
no reset, as in the release run                   no answer       2        148 s
both resets low, candidate after the reset        no answer       2        2,588 s
both resets low, both designs after the reset     no answer       2        2,538 s
================================================  ==============  =======  ========

With the reset the check spent its share of the limit, about 2,550 s, looking for a relation, found none and
gave no trace, so there is no counterexample to outline. Without the reset it also tried runs, which made
paired registers differ but showed nothing at a port. The check's own lines are kept in the tool notes
(Equivalence) as a log excerpt. We see no short way from a reset to a port for either change. ``tok_ready``
stays low for 256 core cycles while the banks clear, the tie matters only when a clustering compares equal merge
costs, and status bit 32 appears only in a status reply of a coding pass after a length-limited header. We did
not try a longer limit.

The respin's own proof also passed with the reset named (exit 0 in 21 s). The positive proofs keep no reset,
because without one they cover every power-up state. The tie proof (exit 0, 21 s), the respin proof (exit 0,
23 s) and the base's placed netlist (exit 0, 21 s) passed again after the change.

The test of the negative proof now passes only on exit 1 with a difference whose trace is complete. On this
run's report (exit 2) it failed::

    FAIL no difference with a trace was found

The respin proof's report (exit 0) fails it too, which the respin's part of ``make signoff`` now checks.
A report of a small pair of designs that differ (a counter compared with 5 and with 6) passed it with a
16-frame trace. ``make signoff`` runs the negative proof's test last. While the pending list names the miss
(``respin_negative_proof``), the test prints its failure and reports it as open, so the run still ends.

Weaknesses
----------

* The negative proof, the respin netlist against the unpatched RTL, ends with no answer (exit 2), with or without
  the reset, not with a counterexample. Its test demands exit 1, so it fails, and ``make signoff`` reports that as
  an open miss of the pending list. The bench shows the difference instead: without the respin define, the patched
  RTL fails the limits and status runs on bit 32.
* The tie-low cell stays placed with nothing to drive, as no instance may be removed.
* The stages' retry for a pin that the router cannot reach has never been needed, so that branch has not run.
