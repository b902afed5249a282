R13: make signoff over built folders
====================================

Run R13 is ``make signoff NUM_CORES=8`` at a72a2e9 in the main checkout, on
the build folders of R10 (release 1.0), R11 (revision 1.1, restored in R12)
and R12 (revision 1.2), so that every stage was up to date by the content of
its inputs and the invocation ran only the views that a new checkout dates
as older than their scripts, the three sign-offs and the own checks. It tests
the order of the target, not the build from empty, which is still to be
run. It was stopped during its last phase to land in time.

Stage starts (build/own/signoff/times.txt)::

    2026-12-26 06:26:08 start
    2026-12-26 06:30:59 release 1.0 finished
    2026-12-26 07:05:35 revision 1.1 finished, release 1.0 signed
    2026-12-26 07:34:24 revision 1.2 finished, revision 1.1 signed

Verdicts and own checks reached before the stop::

    SIGNOFF PASS bme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bme_rev1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS xcheck
    PASS scan-sim
    PASS own-checks
    PASS views-check
    PASS rev1_1-xcheck
    PASS rev1_1-scan-sim
    PASS rev1_1-own-checks
    PASS rev1_1-views-check
    PASS rev1_1-pin-access

Release 1.0's sign-off at ``-j 6`` took 34 min beside 1.1's views, against
about 20 min alone at 8 threads. Revision 1.1's passed its record check: the
restored database gives R11's figures in runs/signoff.csv (setup +11.021 ps,
hold +1.263 ps). Revision 1.2's sign-off had passed 17 checks, bench the last
of them at 883 s, when the run was stopped at 07:50; its own checks and the
summary line did not run. R12's sign-off of the same database passed.
