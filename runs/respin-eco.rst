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

Weaknesses
----------

* The negative proof, the respin netlist against the unpatched RTL, ends with no answer (exit 2 after 361 s on
  the c449035 base), not with a counterexample. ``test-eqcheck-respin`` accepts exit 1 or 2. The bench shows
  the difference instead: without the respin define, the patched RTL fails the limits and status runs on bit 32.
* The tie-low cell stays placed with nothing to drive, as no instance may be removed.
* The stages' retry for a pin that the router cannot reach has never been needed, so that branch has not run.
