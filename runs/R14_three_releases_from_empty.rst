R14: three releases from an empty build folder
==============================================

Run R14 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in one
invocation, in a fresh ``git clone`` of main at 75eb426 with an empty build
folder, on a machine that replaced R13's. Its RTL stops elaboration at every
``SAMPLES_PER_CYCLE`` but 16 and 8, and the unread-input waiver of all three
sign-off configurations names ``cmd_data[40]`` to ``cmd_data[61]`` one by
one. It started at 13:34:44. Release 1.0 and revision 1.1 were built and
signed off, and then the kernel's out-of-memory killer stopped revision 1.2's
ECO route at 18:57, 11 min 32 s into it at 31.8 GB, while revision 1.1's
sign-off ran beside it. The invocation ended with status 2 after 1.1's
sign-off, in 5 h 37 min 28 s. Revision 1.2 was then built on the same build
folder by ``make rev1_2-finish rev1_2-views`` alone, with the own checks of
1.0 and 1.1 beside it, and signed off with its own checks
(section Continuation).

Netlists
--------

The size check is appended at the end of each of the four modules, so no
earlier line moves. Synthesis of 3425835 (before the mend) in a separate
clone and build folder and the run's own syntheses give the same netlists
for all three releases, apart from the clone's path in the ``src``
attributes::

    1.0: 1_2_yosys.v identical but for the source path (467,673 lines)
    1.1: rev1_1/synth/.../1_2_yosys.v identical but for source paths
    1.2: rev1_2/synth/.../1_2_yosys.v identical but for source paths

The layouts rebuilt from them are the released ones, by the base checks that
run ahead of each ECO::

    base rev1_0: .../5_2_route.odb matches the released base (4ab86437... 80681)
    base rev1_1: .../rev1_1/.../6_final.odb matches the released base (beb37a8a... 205871)

``make size-check`` on 3425835's RTL reads FAIL for Verilator and read_slang
at 12 (both elaborate) and PASS at 16 and 8. On 75eb426's RTL and on both
patched copies every line passes, 12 stopping with the size error.

Verdicts
--------

From the invocation and the continuation::

    SIGNOFF PASS bme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bme_rev1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bme_rev1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS xcheck, scan-sim, own-checks, views-check
    PASS rev1_1-xcheck, rev1_1-scan-sim, rev1_1-own-checks, rev1_1-views-check, rev1_1-pin-access
    PASS rev1_2-xcheck, rev1_2-scan-sim, rev1_2-own-checks, rev1_2-views-check, rev1_2-pin-access
    PASS rev1_2-views-same, rev1_2-views-same-bad, base-check-bad

Revision 1.2's frozen figures read 0 cells added, removed, moved and
resized, and 16 nets rerouted, as in R12

The lock check passed in each, since the clone had the locked folder beside
it. The record check is not applicable under ``--record``, which wrote the
figures again: runs/signoff.csv is unchanged for all three configurations,
so R14's figures are R10's, R11's and R12's (1.2: setup +11.0 ps, hold
+1.6 ps, 54.906 mW). The structure check, which applies the narrowed waiver, passed on
all three layouts.

Continuation
------------

Revision 1.2's chain ran as three steps in the clone: ``make rev1_2-finish
rev1_2-views NUM_CORES=8`` with the own checks of 1.0 and 1.1 beside it at
``NUM_CORES`` = 4 (their out-of-memory score raised, the route's left at 0),
then ``signoff run signoff/bme_rev1_2.toml -j 12 --record`` with 1.2's own
checks beside it. Its ECO started from the rebuilt 1.1 database, so the
route ran from the same start as the killed one.

Stage times
-----------

From build/own/signoff/times.txt, the flow's logs and their ``time`` files.

==============================  ===============  ===============
stage                           wall time        peak memory
==============================  ===============  ===============
1.0 synthesis to global route   31 min 28 s      3.2 GB
1.0 detailed route              1 h 7 min 55 s   33.4 GB
1.0 ECO, three rounds           2 h 11 min 54 s  34.1 GB
1.0 finish and views            10 min 50 s      3.4 GB (finish)
1.1 ECO, finish and views       1 h 2 min 44 s   32.8 GB
1.2 ECO to the killed route     17 min 36 s      31.8 GB
1.2 ECO, finish and views       59 min 28 s      34.2 GB
1.2 sign-off and own checks     14 min 12 s      not read
==============================  ===============  ===============

Release 1.0's ECO routes took 1 h 15 min (round 1, two attempts), 32 min and
8 s (round 3, nothing to route). Release 1.0's sign-off ran beside 1.1's ECO
and took 29 min 41 s, and 1.1's, beside 1.2's ECO until its route was
killed, took 32 min 36 s. The
revisions' syntheses ran beside release 1.0's flow and took 6 min 44 s
together. The binding path is the chain of layouts: release 1.0's flow, then
1.1's ECO, then 1.2's, then 1.2's sign-off. Of it, release 1.0's ECO rounds
take the most (2 h 12 min), and in them the first route of round 1 with its
second attempt after the marker at bank 2's edge (1 h 15 min).

Memory
------

A route peaks at 32.8 to 34.5 GB (1.1's and 1.2's ECO, R11 and R12) and a
sign-off at 11.4 GB, so one beside the other needs 44 to 46 GB of the 48 GB
machine. 1.1's route passed beside 1.0's sign-off, and 1.2's was killed
beside 1.1's. ``make signoff`` now runs each release's own checks beside the
next ECO and the three sign-offs together after 1.2's views, with no
sign-off beside a route. That order has not run in one invocation; at R14's
stage times its serial path is about 6 h 45 min.
