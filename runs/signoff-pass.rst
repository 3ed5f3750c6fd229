Full sign-off after the clock and grid fixes
============================================

We rebuilt the block from a clean clone of commit c449035 (RTL frozen at cb2fa11, with the port-buffer, crossing,
clock-tree and grid changes that followed the first full run) with ``make synth place cts route finish gds
picture-route THREADS=8`` (5 minutes 48 seconds) and ran ``signoff run signoff/henc.toml -j 8 --record``, which
took 53 minutes. The pending list was empty. The verdict::

    SIGNOFF PASS henc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures that this run recorded, as the sign-off command wrote them.

=====================================  =======================  ======================
Figure                                 First run (5b22162)      This run (c449035)
=====================================  =======================  ======================
Verdict                                FAIL, 22 passed          PASS, 28 passed
Setup, func, SS / TT / FF (ps)         +44.2 / +264.0 / +323.7  +23.0 / +272.8 / +321.0
Setup, shift, SS                       +814.5 ps                +817.8 ps
Hold, func, SS / TT / FF (ps)          +30.0 / +17.6 / +10.0    +31.4 / +19.6 / +12.4
Clock-pin slew at TT (limit 60 ps)     117.0 ps                 32.8 ps
Clock skew, latency (clk_core, SS)     68 / 264 ps              40 / 269 ps
Port skew                              14 ps                    18 ps
Static drop, VDD / VSS                 2.07% / 2.57%            1.51% / 1.64%
Power, workload at SS                  122.9 mW                 122.4 mW
Router violations, DRC, LVS            0, 0, clean              0, 0, clean
Structure, equiv, rtl, crossings       failed                   passed
Placed cells, utilization              84,636, 56.8%            85,483, 56.8%
Coverage, lines / branches             99.9% / 98.8%            99.9% / 98.8%
Mutants, all / control                 90% / 100%               90% / 100%
Count-to-build cycles                  23,258                   23,258
=====================================  =======================  ======================

Our own checks on the same layout passed::

    PASS utilization: 52.04% of the core at the floorplan (target 52% +/- 1)
    PASS scan chains: 16 chains, core 817 to 818 flops, fabric 239
    PASS spares: 1840 spares, 2.15% of 85507 instances, 0 cells beyond 25 um
    PASS vt: SLVT 6.4% of cells, at most 28%
    PASS reach: 0 of 83643 cells farther than 25 um from a spare group centre, worst 20.0 um
    SCAN SHIFT PASS 16 chains, 12496 flops of 12496 scan flops
    XCHECK PASS

The setup margin at SS fell from 44 to 23 ps, because the placement moved with the finer grid over the FIFO
register files (placed WNS -126 ps, against -40 ps before, with the same RTL). The routed design still meets
every corner.

Not checked
-----------

* Every figure that involves a macro is an estimate, because the kit's macro views are typical only, and DRC and
  LVS see the macros as black boxes.
* The crossings of the reset pins through the test-mode bypass muxes are listed with a reason and not verified
  by the tool (first sign-off record).
* The record check compared nothing, because this run wrote the figures.
