Status bits, the cost-lane check and the reset arcs
===================================================

Three faults in the RTL and one in the timing of the reset pins, mended together in release 1.5 (commits 670a28e,
7139f22 and f4bccd1) and laid out once for every layout (run record Releases, section Release 1.5).

The two status-bit faults and the lane check
--------------------------------------------

The locked testbench gained two cases. The ``errors`` run ends with a bad limit as the first and as a later token
of a coding pass and with a dropped coding pass that holds a reserved kind, after a status request and, after
another reset, as its first token, each followed by a reply. The ``resets`` run adds a reset of each pin or both,
at the shortest length, in each cycle from 250 to 300 after a counting pass's end.

Run ``bench-before``: the sign-off command's bench (``make bench``) on the RTL of a467314 with the new testbench,
in a worktree of its own. Both new cases fail:

::

    FAIL  bench        9 of 11 items passed, 78 s
            fail run/test=errors: BENCH FAIL errors: meta-block 1 word 36 after token 239 (status request):
                 expected 0000000000020001 7 0 1 got 00089f0002020001 7 0 1 at 91730.750 ns
            fail run/test=resets: %Error: cost_lane.sv:289: Assertion failed in henc_tb.dut.g_lane[0].u_lane

The first reply after the bad limit carries bit 25, which the interface note (Protocol errors) rules out: a
configuration in a coding pass is ignored completely. The coding-pass branch of the ingress decode sent the bit-25
mark for a limit of 0 or above 16, and the dropped-pass branch sent only the bit-26 mark on the pass's first token,
so a reserved kind there set no bit 24. The cost lane's check ``$past(last_capture, 10) |-> result_valid`` read
the capture from before a reset of 5 to 7 core cycles, which had cleared the lane's pipeline.

Commit 670a28e sends nothing for a configuration in a coding pass, adds the bit-24 mark for a reserved kind in a
dropped pass (in the same entry as the bit-26 mark on its first token), and asks in the lane's check that
``core_reset`` was low in each of the ten cycles since the capture. No other assertion of the RTL reads history.
Both respin patches still apply exactly.

Run ``bench-fix``: ``make bench`` and ``make bench-respin`` on 670a28e.

::

    PASS  bench        11 of 11 items passed, 75 s        (henc)
    PASS  bench        12 of 12 items passed, 78 s        (henc_respin)
    figures: bench_metablock_cycles=23258

Run ``lane-late``: ``make test-lane-check`` (commit bb467d7) puts one register in front of ``result_valid`` in a
copy of the lane and runs the ``workload`` case in the simulator. The lane's check stops it:

::

    ERROR: build/lane-check/cost_lane.sv:293: [ProcAssertFail] concurrent assertion failed

In the same run the ``errors`` and ``resets`` cases passed in the simulator on the unchanged RTL (``BENCH PASS``,
94,821 and 122,573 core cycles).

The reset arcs
--------------

The reset bound of the constraints (``set_max_delay`` of one core period from both reset pins) is meant to time
the fall of ``tok_ready`` behind ``rst_core_n`` and of ``out_valid`` behind ``rst_fabric_n`` (interface note,
Timing at the ports and Resets). Those paths run through a synchronizer flop's clear-to-output arc, which the
timer follows only with ``sta_preset_clear_arcs_enabled`` set, and no session set it.

Run ``reset-arc-probe``: ``make reset-arc-probe`` (commit 5da3067) times a four-cell copy of the path under the
same two reset constraints and a 450 ps output budget at SS (``tests/reset_arc``):

::

    build/reset-arc/off.log:ARC none: no timed path from the fall of rst_n to ready_out
    build/reset-arc/on.log:ARC 129.6 ps, slack +420.4 ps
    MODEL build/reset-arc/off.lib no arc
    MODEL build/reset-arc/on.lib arc 132.8 to 157.8 ps at 10 fF

Commit 7139f22 enables the arcs in the layout settings, which every session of the flow and the hand-off reads,
so the layout's repair also sees these paths. Each timing view's session reports both falls at its corner and
stops without a path, ``reports/reset_arcs.txt`` of each hand-off collects the six lines, and the view check
requires both arcs in every view (its bad input removes the ``rst_core_n`` arc from one view).

Run ``release-1.5`` (run record Releases) timed both falls in every timing view's session with the sign-off run's
parasitics, and every view of every layout carried both arcs. At SS, against 550 ps for ``tok_ready`` and 450 ps
for ``out_valid`` (459 and 359 ps at 1.1 GHz):

::

    henc          RESET rst_core_n fall to tok_ready at SS: 397.1 ps, required 550.0 ps, slack +152.9 ps
                  RESET rst_fabric_n fall to out_valid at SS: 304.0 ps, required 450.0 ps, slack +146.0 ps
    henc_1100     RESET rst_core_n fall to tok_ready at SS: 369.3 ps, required 459.0 ps, slack +89.7 ps
                  RESET rst_fabric_n fall to out_valid at SS: 307.1 ps, required 359.0 ps, slack +51.9 ps
    henc_compact  RESET rst_core_n fall to tok_ready at SS: 344.0 ps, required 550.0 ps, slack +206.0 ps
                  RESET rst_fabric_n fall to out_valid at SS: 337.8 ps, required 450.0 ps, slack +112.2 ps

The 1.1 GHz grade was laid out again in run ``release-1.5-1100`` (run record Releases), whose hand-off reads 307.1
ps (+151.9 ps) and 316.4 ps (+42.6 ps) at SS. The integration notes (section Reset pins to the handshakes) give TT
and FF. The first hand-off session of the compact outline stopped: the report's loop variable took the name of the
session's output path, so the view went to a file named ``out_valid``. Commit 8c11c47 renamed the loop's variables,
and every hand-off of release 1.5 ran from it or a later commit. Run ``test-check-handoff-1.5``: ``make
test-check-handoff HANDOFF_REVISION=base OUTLINE=compact`` at 8c11c47 failed on exactly its four targets, among
them ``FAIL reset arc SS rst_core_n to tok_ready: no arc in the view``.
