R7: ECO in sign-off's mode with routed-like wire estimates
==========================================================

Run R7 builds the layout from an empty build folder with
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a worktree of its own.
The RTL is that of R4 to R6 (0449640). It took three invocations in the same
build folder, because the ECO's route stopped twice:

==========  ========  ==================================================
invocation  commit    result
==========  ========  ==================================================
1           6157116   from the empty folder through the detailed route;
                      stopped after 2 h 26 min 39 s in round 1 of the
                      ECO, whose route ended with one violation
2           07ee7cc   ECO redone (its inputs had changed); stopped after
                      44 min 49 s at the same violation, which the new
                      retry did not reach (see below)
3           22c3cc3   ECO redone again; the retry ran, and the route
                      ended at the same violation in each of its three
                      attempts, so the stage stopped after 1 h 38 min
                      23 s
==========  ========  ==================================================

The stages before the ECO were reused by content in invocations 2 and 3. No
finished layout, views or sign-off run came out of R7, so R6 stays the latest
sign-off.

What changed against R6
-----------------------

R6 ended with 12 pins over the 320 ps slew limit at SS, all on nets that its
own ECO had made. Two causes were found on R6's routed database.

The ECO estimated the wires of the nets that it changed from placement, with
the platform's signal wire RC. ``flow/probes/wire_rc.tcl`` compared, for the
5,831 signal nets of R6 whose pins span 40 um or more, the extracted wire
capacitance and input slew with that estimate:

====================  ===============================  ==========================
estimate              routed/estimated capacitance,    routed pins over 320 ps
                      median, 90th, 99th percentile    (4) estimated over 320 ps
====================  ===============================  ==========================
platform RC           1.24, 1.57, 2.08                 0
R x1.3, C x1.5        0.83, 1.05, 1.39                 2
R x1.5, C x2.0        0.62, 0.79, 1.04                 4
====================  ===============================  ==========================

R6's worst pins sat behind ``wire15791``, a BUFx16f that the repair placed
108 um from its ten loads, whose routed net carried 49.5 fF. The slew and
capacitance repair now estimates changed nets at 1.5 times the resistance and
2 times the capacitance (``ECO_WIRE_RES_SCALE``, ``ECO_WIRE_CAP_SCALE``).

The ECO also repaired setup with ``scan_en`` free at 1 GHz, as the flow's
constraints leave it. Round 1 of R6 then cloned the test-enable tree to meet
``scan_en`` to clock-gate SE paths that no sign-off mode has, and the clones'
routed wires broke the slew limit too. Setup is now repaired and reported with
``scan_en`` held at 0, as in the functional mode, and hold with it free.

A trial of round 1's repair on R6's routed database took the slew pins from
192 to 0 and setup in the functional mode from -32.5 to +45.0 ps on estimates,
with 387 cells and 884 nets to reroute. With the scale kept for the setup repair
as well, every net around a resized driver read about twice its extracted
delay, and the repair went from -45.8 to -271 ps in 700 moves without
converging. Setup and hold repair therefore use the platform's RC. A third ECO
round was allowed (``ECO_ROUNDS = 3``), because R6's second round left 13 slew
pins in the flow's reading.

Up to the ECO
-------------

The synthesis netlist differs from R6's only in its header. The floorplan,
the placement, the tree, the global route and the detailed route are
byte-identical to R6's (same md5 of 2_floorplan.odb, 3_place.odb, 4_cts.odb,
5_1_grt.odb and 5_2_route_drt.odb), so R6's figures for those stages stand
(R6 record) and the flow repeats exactly at 8 threads through the detailed
route. Stage times: synthesis 2 min 38 s, floorplan 1 min 19 s, placement
5 min 58 s, tree 7 min 40 s, global route 10 min 14 s, detailed route
1 h 10 min 14 s (peak 32.8 GB).

ECO stage
---------

The first round's route ended twice with one M3 spacing marker between bank
2's memory and ``window_banks/read_data[1373]``, a net that the ECO had
rerouted. The router held it from its fourth iteration to its 64th::

    violation type: Metal Spacing
        srcs: inst:window_banks/bank\[2\].sram/memory net:window_banks/read_data\[1373\]
        bbox = (156.4920, 127.5710) - (156.5100, 127.5840) on Layer M3

The route session now removes the wires of the nets named in such markers and
routes again, at most twice, as it already did for pins without access
(DRT-1231). Its first version looked the net up without the escapes of the
report, found nothing and stopped as before (invocation 2); the database keeps
the escaped name.

From build/flow/reports/.../5_4_eco.rpt (flow's extraction; setup with
``scan_en`` at 0), the same in all three invocations::

    before func setup SS   -32.5 (TNS   -800.4, 61 endpoints)  hold SS   16.5  hold FF   -3.4  slew 192  cap 1
    eco: changed nets estimated at 48.47 ohm/um and 0.3466 fF/um
    design func setup SS   -45.8 (TNS  -1332.1, 93 endpoints)  hold SS   16.5  hold FF   -3.4  slew 0  cap 0
    eco: changed nets estimated at 32.32 ohm/um and 0.1733 fF/um
    setup  func setup SS    45.0 (TNS      0.0, 0 endpoints)  hold SS   16.5  hold FF   -3.4  slew 0  cap 0
    hold   func setup SS    45.0 (TNS      0.0, 0 endpoints)  hold SS   16.5  hold FF    5.4  slew 0  cap 0
    eco: round 1, 387 cells added, 884 nets rerouted

Because the stage stopped before its own check, the routed database that
invocation 2 wrote (round 1, one marker left) was extracted and read in a
separate session with the stage's own script (flow/eco_extract.tcl with the
label ``after``, 4 threads)::

    after  func setup SS    -1.1 (TNS     -1.1, 1 endpoints)  hold SS   17.1  hold FF    1.0  slew 0  cap 0

After round 1's route, in the flow's extraction:

===============================  ==================  ==================
figure                           R6                  R7
===============================  ==================  ==================
slew pins over the limit         19                  0
capacitance pins over the limit  0                   0
setup at SS (ps)                 -119.8 with         -1.1 in the func
                                 scan_en free        mode, 1 endpoint
hold at FF (ps)                  +5.3                +1.0
cells added, nets rerouted       200, 612            387, 884
===============================  ==================  ==================

The slew misses are gone after one round: the repair buffered the long nets
that it made, and it no longer touched the test-enable tree. Hold at FF fell
from +5.4 ps estimated to +1.0 ps once routed, which is closer to zero than
R6 (R6 read +1.5 ps at sign-off from +5.3 in the flow). This is the flow's
extraction and not sign-off's, and the second round that would have repaired
the last setup endpoint did not run.

The route's marker sits on M3 at y = 127.571 to 127.584 um, just below bank
2's bottom edge (the macro starts at y = 127.584 um), on the memory's own read
data net (``rd_out[93]`` to two AO gates west of it). The ECO did not change
that net: its three pins, cells and places are the same before and after the
repair (read in both databases), so the router rerouted it as a neighbour of
changed nets. Removing its wire and routing again (invocation 3) took the
router through the whole die once more: iteration 0 of the two retries found
29 and 38 violations, and both ended at the same marker. Each attempt took about 25 to 34 minutes
at 8 threads and 32 GB. The original detailed route had routed the same net
clean.

Stage times at 8 threads
------------------------

=====================  ==================  ===========
stage                  time                peak memory
=====================  ==================  ===========
synthesis              2 min 38 s          0.9 GB
floorplan              1 min 19 s
placement              5 min 58 s
clock tree             7 min 40 s
global route           10 min 14 s
detailed route         1 h 10 min 14 s     32.8 GB
ECO extraction         1 min 6 s           1.1 GB
ECO round 1 repair     5 min 22 s          3.6 GB
ECO round 1 route      33 min 34 s, one    31.8 GB
                       attempt
=====================  ==================  ===========

Not run
-------

Rounds 2 and 3 of the ECO, finish, GDS, views, ``make power``, sign-off and
the own checks. The slew fix is therefore shown only in the flow's
extraction after one round, not at sign-off.

Next
----

* Keep the ECO's reroutes off the memories' edges: the marker lies between
  a rerouted wire and the bottom edge of bank 2. A routing blockage on M3
  along the memories' edges in the ECO's route session, or removing the
  wires of the nets around a marker together with its own, is to be tried
  on R7's routed database (invocation 3's 5_2_route.odb) before a full run.
* Then a full ``make signoff`` from an empty build folder.
