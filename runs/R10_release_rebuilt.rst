R10: release 1.0 rebuilt from an empty build folder
===================================================

Run R10 is ``make signoff NUM_CORES=8`` in one invocation, in a fresh
``git clone`` of main at 1fdb5ad (release 1.0's RTL, flow and sign-off
configuration, those of 6e62047 where R9 ran) with an empty build folder, on a
machine that replaced R9's. It started at 18:37 and ended at 22:50 with exit
status 0, in 4 h 13 min 26 s wall time, with a peak of 33.8 GB
(``/usr/bin/time -v``). It serves two ends: it shows that release 1.0 is
rebuilt from its own files, and its routed database after the ECO rounds is
the start of revision 1.1's ECO (run R11).

Verdict
-------

The end of the invocation's log::

    SIGNOFF PASS bme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS xcheck
    PASS scan-sim
    PASS own-checks
    PASS views-check
    own checks: 0 failed

The lock check had nothing to compare, because the clone had no locked folder
beside it; in the main checkout it passes (``make ci``). The record check ran
and passed: the 17 figures lie within 2% of runs/signoff.csv. They are in fact
R9's to the last digit (setup +11.0 ps at SS, +163.5 at TT, +219.3 at FF;
hold +12.8 ps at SS, +14.0 at TT, +1.8 at FF; shift setup +458.8 ps; clock
skew 69.5 ps, port skew 26.0 ps, clock slew 41.8 ps; IR drop 1.72%; power
54.888 mW; 69,197 cells at synthesis, 74,572 placed; 984,433 um of wire and
973,123 vias; mutants 90.0% and 100%; bench 109 and 215 cycles). The own checks read R9's
figures too: skew across all flops 76.3 ps at SS (344.8 to 421.1 ps) and
58.0 ps at FF, memory clock leads 51.2 to 74.9 ps at FF, 8,505 of 8,748 flops
(97.2%) gated, SLVT 0.2%, and 16 chains of 533 to 556 flops shift.

Stage times
-----------

From the stage stamps and the ``time`` files of the flow's sessions. The
machine was shared: revision 1.1's functional runs (bench, coverage, mutants,
formal proofs) ran beside the first hours, and revision 1.1's ECO (R11) ran
beside R10's finish and sign-off.

=============================  ================  ==============
stage                          wall time         peak memory
=============================  ================  ==============
synthesis to global route      29 min            3.2 GB
detailed route                 1 h 11 min 19 s   33.0 GB
ECO, three rounds              2 h 2 min         33.8 GB
finish (filler, GDS, report)   5 min 29 s        3.4 GB
views, sign-off, own checks    27 min 30 s       not read
whole invocation               4 h 13 min 26 s   33.8 GB
=============================  ================  ==============

The detailed route took 15 minutes longer than R9's (56 min 18 s) and the ECO
26 minutes longer (1 h 36 min), with the same iterations and reports: the
router reached zero violations in the same iteration, and the ECO's round 1
route again met the marker at bank 2's edge in its first attempt and mended
it in its second (R9 record).

ECO sessions:

==============================  ================  ===========
session                         time              peak memory
==============================  ================  ===========
extraction                      1 min 4 s         1.1 GB
round 1 repair                  5 min 18 s        3.6 GB
round 1 route, two attempts     1 h 10 min 20 s   32.5 GB
round 1 check                   3 min 13 s        2.5 GB
round 2 repair                  5 min 33 s        3.6 GB
round 2 route                   28 min 25 s       33.8 GB
round 2 check                   2 min 26 s        2.5 GB
round 3 repair, nothing to do   2 min 35 s        2.4 GB
round 3 route, nothing to do    8 s               0.2 GB
round 3 check                   3 min 7 s         2.5 GB
==============================  ================  ===========

The ECO report's figures equal R9's round by round (round 1: 387 cells
added, 884 nets rerouted; round 2: 15 cells, 63 nets; round 3 nothing to
repair).

What was not checked
--------------------

The databases were not compared byte for byte with R9's, whose build folder
was on the replaced machine; the sign-off figures, the ECO report and the
cell and wire counts are equal. Sign-off's notes are R9's (R9 record, section
Sign-off's notes).
