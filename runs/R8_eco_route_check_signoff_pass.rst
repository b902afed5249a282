R8: ECO route judged on the written database, three rounds
==========================================================

Run R8 continues in R7's worktree and build folder from the ECO stage. The
synthesis, floorplan, placement, tree, global route and detailed route are
R7's, which are byte-identical to R6's from an empty build folder (R7 record),
and make reused them by content. The RTL is that of R4 to R7 (0449640).

===========  ========  =====================================================
step         commit    what ran
===========  ========  =====================================================
ECO rounds   8f2a212   ``make finish NUM_CORES=8``: extraction, rounds 1 and
1 and 2                2 (repair, route, check); round 3 found nothing to
                       repair and its session stopped on a ``return`` at the
                       script's top level, which the flow does not allow
round 3,     eb76d8c   the three sessions of round 3 and the filler step by
filler                 hand with the recipe's commands (scripts fixed to
                       ``exit``), then the ECO stamp renewed for the new
                       content of its inputs, since rounds 1 and 2 do not
                       reach the changed lines
finish to    61a6f29   ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
sign-off               with the slew row taken out of signoff/pending
===========  ========  =====================================================

What changed against R7
-----------------------

R7's ECO route ended with one M3 spacing marker between bank 2's bottom edge
and ``window_banks/read_data[1373]`` in three attempts. The router writes its
violation report before its post processing (DRT-0180), and its checker
(``drt::check_drc``) works on the router's own copy of the design, which does
not take wires removed in the database. Read in a new process, R7's final
database had no violation in a 0.5 um window around the marker, and the same
check found exactly that marker once an M3 stub of the net was drawn up to it
(flow/probes/drc_marker.tcl, 17 s). The ECO route now writes a copy of the
database when the router reports at most ten markers and checks each marker's
window in a new process (flow/eco_drc.tcl). Only markers that stand there
count, and their nets are rerouted as before. On the whole die the checker
reports 1,385 violations on R7's router database (5_2_route_drt, which the
router ended at zero), 901 of them end-of-line keep-out, so it is not used as
a whole-die count.

Up to the ECO
-------------

The databases through the detailed route are R6's byte for byte (R7 record),
so R6's stage figures stand for R8 (R6 record). At the tree stage the flop
clocks spread 61.2 ps at SS (330.3 to 391.5 ps, median 363.7) and 38.5 ps at
FF, clock slew at the flops is at most 59.0 ps at SS, and the memory leads are
53.0 to 66.4 ps at FF. Global route ends without overflow (M2 40.93%, M3
35.35%, M4 38.42%, M5 21.06%, M6 30.67%, M7 4.07%) with setup +1.7 ps at SS
after its repair and 171 hold buffers. The detailed route reaches zero
violations in its sixth iteration (35,640, 8,279, 6,981, 347, 24, 0), 1 h
10 min 14 s at 8 threads in R7, peak 32.8 GB.

ECO stage
---------

From build/flow/reports/.../5_4_eco.rpt (flow's extraction; setup with
``scan_en`` at 0)::

    before func setup SS   -32.5 (TNS   -800.4, 61 endpoints)  hold SS   16.5  hold FF   -3.4  slew 192  cap 1
    hold   func setup SS    45.0 (TNS      0.0, 0 endpoints)  hold SS   16.5  hold FF    5.4  slew 0  cap 0
    eco: round 1, 387 cells added, 884 nets rerouted
    eco: attempt 1, 1 markers in the router's report, 1 of them stand on the database (flow/eco_drc.tcl)
    eco: 1 routing violations after the detailed route, 1 nets named in them rerouted
    eco: attempt 2, 1 markers in the router's report, 0 of them stand on the database (flow/eco_drc.tcl)
    after  func setup SS    -1.1 (TNS     -1.1, 1 endpoints)  hold SS   17.1  hold FF    1.0  slew 0  cap 0
    r2 hold func setup SS    45.3 (TNS      0.0, 0 endpoints)  hold SS   17.1  hold FF    5.4  slew 0  cap 0
    eco: round 2, 15 cells added, 63 nets rerouted
    eco: 0 routing violations after the detailed route (5_4_eco_drc.rpt)
    r2_after func setup SS    11.0 (TNS      0.0, 0 endpoints)  hold SS   16.9  hold FF    5.5  slew 0  cap 0
    eco: round 3, nothing to repair, database unchanged

Round 1 repeats R7's repair exactly. After its first route the marker stood
on the written database as well (the checker found one violation in its
window; that report was overwritten by the second attempt's, so its text is
not kept). The net's wire was removed and routed again. After the second
attempt the router still reported the same marker, while the written
database held no violation in its window, as in R7's final database. Round 2
repaired the last setup endpoint, and its route ended at zero in the router's
own count (569, 58, 59, 7, 0).

==============================  ==============  =======================
session                         time            peak memory
==============================  ==============  =======================
extraction                      59 s            1.1 GB
round 1 repair                  5 min 23 s      3.6 GB
round 1 route, two attempts     1 h 3 min 21 s  32.6 GB
round 1 check                   2 min 40 s      2.5 GB
round 2 repair                  4 min 32 s      3.6 GB
round 2 route                   27 min 34 s     33.6 GB
round 2 check                   2 min 21 s      2.5 GB
round 3 repair, nothing to do   2 min 9 s       2.4 GB
round 3 route, nothing to do    6 s             0.2 GB
round 3 check                   2 min 22 s      2.5 GB
==============================  ==============  =======================

Finish and sign-off
-------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` (finish, GDS, views,
sign-off, own checks) took 29 min 58 s with a peak of 11.0 GB and ended::

    SIGNOFF PASS bme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS xcheck
    PASS scan-sim
    PASS own-checks
    PASS views-check

signoff/pending was empty for this run. On the same build,
``signoff run signoff/bme.toml -j 8 --release --out build/signoff_release``
(the release bars, with the record check against the figures that the first
run wrote) ended ``SIGNOFF PASS bme: 29 passed`` in 18 min 54 s. Sign-off's
figures against R6:

=====================================  ===================  =================
figure                                 R6                   R8
=====================================  ===================  =================
setup, func, SS / TT / FF (ps)         +6.4 / +189.2 /      +11.0 / +163.5 /
                                       +233.3               +219.3
hold, func, SS / TT / FF (ps)          +13.1 / +11.2 /      +12.8 / +14.0 /
                                       +1.5                 +1.8
setup, shift, SS (ps)                  +458.8               +458.8
slew pins over 320 ps                  12 at SS             0 at every corner
                                                            (worst 256 ps)
capacitance pins over                  0                    0 (worst 18.7 fF
                                                            of 23.04)
clock skew, port skew (sign-off, ps)   68.0, 25.1           69.5, 26.0
clock slew, latency (ps)               41.9, 347.4          41.8, 347.1
skew, all flops, SS / FF (own, ps)     75.2 / 57.7          76.3 / 58.0
memory leads at FF (own, ps)           51.3 to 75.2         51.2 to 74.9
clock-gated flops, SLVT (own)          97.2%, 0.2%          97.2%, 0.2%
IR drop VDD / VSS                      1.72% / 1.58%        1.72% / 1.58%
power, workload, TT (sign-off)         54.8 mW              54.9 mW
placed cells                           74,381               74,572
wire (um), vias                        984,914, 972,778     984,433, 973,123
routing, drc, lvs, rtl                 pass                 pass
mutants, control mutants               90.0%, 100%          90.0%, 100%
=====================================  ===================  =================

Setup at SS is worst from ``ctu_loader/force_write`` to the enable of
``ref_loader/_5300__copy10`` (+11.0 ps); hold at FF from ``scan_in[15]`` to
``window_banks/pair[0].row_data_q[181]/SI`` (+1.8 ps), the same path as R6.
The worst slew is 256 ps at ``shuffle/_17158_/B`` at SS. Sign-off's DRC ran
its deck on 98 of the die's 486 windows and judged no marker, with 38,941
markers in the 17 rules that stock blocks break too left unjudged (its note).
Own skew at SS: flops from 344.8 ps (lane 6's ``difference_q[10][0]``) to
421.1 ps. Scan: 16 chains of 533 to 556 flops, 8,746 scan flops.

Not run or not shown
--------------------

* This is not one ``make signoff`` invocation from an empty build folder at a
  single commit. The stages through the detailed route come from R7's first
  invocation (6157116) and equal R6's byte for byte; the ECO stamp was
  renewed by hand after round 3 (see the table at the top). The estimate of a
  whole run from stage times at 8 threads is about 4 h (R7's stages through
  the detailed route 1 h 38 min, the ECO 1 h 51 min, finish to own checks
  30 min).
* The attempt-1 report of the marker check was overwritten by attempt 2, so
  which shape stood after attempt 1 is not kept. The flow keeps each
  attempt's reports since 687f293.
* The router's marker after attempt 2 is not explained further than that it
  is absent from the written database; sign-off's routing and drc checks on
  the finished layout passed.

Next
----

* ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in one invocation from
  an empty build folder at the release commit, to show that it reproduces
  this verdict (about 4 h at 8 threads). The first ECO route is expected to
  meet bank 2's marker again, and its reports and database copy are now
  kept for a look at the shape.
