R6: split tree leaves, two ECO rounds, one make invocation
==========================================================

Run R6 builds the layout from an empty build folder with one command,
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, in a worktree of its own at
commit 9144c91. The RTL is that of R4 and R5 (0449640). The whole invocation
took 3 h 38 min 21 s with a peak of 33.1 GB (the detailed route).

What changed against R5
-----------------------

=========================  ==================================================
change                     cause in R5
=========================  ==================================================
tree leaves whose          skew 80.8 ps at SS after routing; at the tree stage
drivers' clocks come more  leaf clkbuf_6_53 stood 45 um east of 17 of its 19
than 15 ps after the       gates, whose clocks came 40 ps after its output
leaf's output are split    (median over the leaves 6 ps), and its flops were
at the widest gap between  the latest of the block
their drivers
(BME_LEAF_WIRE_PS)
two ECO rounds             one round repaired setup to +45.5 ps on estimated
(ECO_ROUNDS = 2): the      wires and came out at -28.3 ps in the flow (-6.5 at
second repairs on the      sign-off) with one slew pin once extracted
first round's routed and
extracted result; a round
with nothing to repair
routes nothing
=========================  ==================================================

Both were tried first on R5's data. On R5's placement at 4 threads the tree
stage gave the same figures as R6 below, and global route 0 overflow with
setup +1.7 ps at SS. A second round on R5's routed ECO result took the flow's
setup from -28.3 to -3.7 ps (2 endpoints) and its slew pins from 1 to 0, with
12 cells and 120 rerouted nets (repair 3 min 25 s, route 33 min 8 s at
33.2 GB, router ending at 0).

Synthesis and placement
-----------------------

Synthesis 69,197 cells. The floorplan, the global placement and the placed
database are byte-identical to R5's (same md5 of 2_floorplan.odb,
3_3_place_gp.odb and 3_place.odb), so the flow repeats exactly at 8 threads
up to placement, and runs/bme_placed.png (R5's) is also R6's placement.
Global placement still reverts to its least congested snapshot (run G2).

Clock tree
----------

From the tree step's report (placement parasitics, clock wires on M5)::

    cts: leaf clkbuf_6_48__f_clk, drivers' clocks 21.3 ps after its output, split 16 and 1, then 5.8 and 0.3 ps
    cts: leaf clkbuf_6_52__f_clk, drivers' clocks 22.9 ps after its output, split 8 and 6, then 2.4 and 3.4 ps
    cts: leaf clkbuf_6_53__f_clk, drivers' clocks 40.0 ps after its output, split 17 and 2, then 4.8 and 0.6 ps
    cts: 64 tree leaves, 3 split
    cts: flop clocks at slow from 330.3 to 391.5 ps, median 363.7, spread 61.2
    cts: flop clocks at fast from 229.1 to 267.6 ps, median 251.1, spread 38.5
    cts: clock slew at the flops at most 59.0 ps at SS

R5: 69.6 and 63.0 ps. The memory leads at FF are 53.0 to 66.4 ps at the tree
stage. The stage's repair met setup (+3.4 ps at SS from -230.3 ps). 7 min
43 s, 2.1 GB.

Global route
------------

No overflow after extra iterations (M2 40.93%, M3 35.35%, M4 38.42%, M5
21.06%, M6 30.67%, M7 4.07%). Repair took 397 setup endpoints from -142.0 ps
to +1.7 ps at SS (R5: 114 from -67.3 to +0.05) and added 171 hold buffers
(R5 154). The worst endpoints before the repair were clock-gate enables and
test enables. Global wire length 1,120,413 um. 10 min 44 s, 3.2 GB.

Detailed route
--------------

Zero violations in the sixth iteration, 1 h 12 min 42 s at 8 threads, peak
33.1 GB (R5: nine iterations, 58 min).

=========  ==========  ==========
iteration  violations  time
=========  ==========  ==========
0          35,640      18 min 6 s
1          8,279       22 min 45 s
2          6,981       15 min 37 s
3          347         8 min 28 s
4          24          1 min 31 s
5          0           21 s
=========  ==========  ==========

ECO stage
---------

From build/flow/reports/.../5_4_eco.rpt (flow's extraction, scan_en free as
in the flow's constraints)::

    before setup SS   -59.0 (TNS  -3226.0, 122 endpoints)  hold SS   16.5  hold FF   -3.4  slew 192  cap 1
    design setup SS   -60.6 (TNS  -2648.3, 114 endpoints)  hold SS   16.5  hold FF   -3.4  slew 2  cap 0
    setup  setup SS    45.0 (TNS      0.0, 0 endpoints)  hold SS   16.5  hold FF   -3.4  slew 5  cap 0
    hold   setup SS    45.0 (TNS      0.0, 0 endpoints)  hold SS   16.5  hold FF    5.4  slew 5  cap 0
    eco: round 1, 200 cells added, 612 nets rerouted
    eco: 0 routing violations after the detailed route
    after  setup SS  -119.8 (TNS  -8000.7, 158 endpoints)  hold SS   17.2  hold FF    5.3  slew 19  cap 0
    r2 before setup SS  -119.8 (TNS  -8000.7, 158 endpoints)  hold SS   17.2  hold FF    5.3  slew 19  cap 0
    r2 design setup SS  -102.1 (TNS  -3329.9, 109 endpoints)  hold SS   17.2  hold FF    5.3  slew 13  cap 0
    r2 setup setup SS    45.6 (TNS      0.0, 0 endpoints)  hold SS   17.2  hold FF    5.3  slew 9  cap 0
    r2 hold setup SS    45.6 (TNS      0.0, 0 endpoints)  hold SS   17.2  hold FF    5.3  slew 9  cap 0
    eco: round 2, 11 cells added, 139 nets rerouted
    eco: 0 routing violations after the detailed route
    r2_after setup SS   -62.2 (TNS  -2059.5, 38 endpoints)  hold SS   17.0  hold FF    5.3  slew 13  cap 0

Sessions: extraction 59 s; round 1 repair 4 min 27 s (3.6 GB), route
36 min 18 s (32.7 GB; router 8,820, 579, 353, 8, 0), check 2 min 53 s; round 2 repair 3 min 33 s, route 30 min 44 s
(32.1 GB; 1,722, 157, 109, 0), check 2 min 22 s.

The flow's setup figures here are not sign-off's. The worst flow endpoint
after round 1 was the test enable of ref_loader's clock gate copies
(``scan_en`` to ``_5304__copy10/SE``, -119.8 ps), a path that exists only
because the flow leaves ``scan_en`` free at 1 GHz; sign-off holds it by case
analysis in both modes. A session on round 2's result with ``scan_en`` held
at 0 (as the functional mode) read +6.45 ps, worst
``cmd_port/entry_q[0][62]`` to ``window_banks/pin_gate/gate/ENA``, and
sign-off read +6.4 ps on the same path. So the ECO's setup repair spent its
cells on the test-enable tree (round 1 cloned its buffers: clone15919 to
clone15921), whose wires came out slower once routed.

The slew misses left are long wires behind buffers that the ECO's repair
added: ``wire15791`` (BUFx16f) drives 10 ``tested_shift`` D pins from
(156, 116) to x = 47 um, 49.5 fF of wire, 413.7 ps at the far pins;
``wire15917`` drives ``ref_loader/row_data_q[95]/D`` 145 um away, 41.3 fF,
380.1 ps; the three test-enable clones reach 337 to 348 ps. The repair
estimated these wires from placement and saw no miss.

Finish and sign-off
-------------------

`make signoff` (first sign-off run, with --record, so the record check was not
applicable): ``SIGNOFF FAIL bme (not signed off): 26 passed; failed: slack;
open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. The only slack failure was the pending row for setup at SS, under
which nothing failed any more ("remove the row"). Own checks: xcheck,
scan-sim, own-checks and views-check all pass.

=====================================  ===================  =================
figure                                 R5                   R6
=====================================  ===================  =================
setup, func, SS / TT / FF (ps)         -6.5 / +165.7 /      +6.4 / +189.2 /
                                       +224.5               +233.3
hold, func, SS / TT / FF (ps)          +12.5 / +10.7 /      +13.1 / +11.2 /
                                       +3.5                 +1.5
slew pins over 320 ps at SS            1                    12
capacitance pins over                  0                    0
clock skew, port skew (sign-off, ps)   70.4, 39.7           68.0, 25.1
clock slew, latency (ps)               45.7, 327.1          41.9, 347.4
skew, all flops, SS / FF (own, ps)     80.8 / 73.8          75.2 / 57.7
memory leads at FF (own, ps)           44.0 to 66.2         51.3 to 75.2
IR drop VDD / VSS                      2.24%                1.72% / 1.58%
power, workload, TT (sign-off)         54.7 mW              54.8 mW
placed cells                           74,361               74,381
wire (um), vias                        979,880, 962,412     984,914, 972,778
routing, drc, lvs, rtl                 pass                 pass
mutants, control mutants               90.0%, 100%          90.0%, 100%
=====================================  ===================  =================

Setup at SS is worst from ``cmd_port/entry_q[0][62]`` to the enable of
``window_banks/pin_gate/gate`` (+6.4 ps), hold at FF from ``scan_in[15]`` to
``window_banks/pair[0].row_data_q[181]/SI`` (+1.5 ps). Own skew at SS: flops
from 345.3 ps (``lane_array/lane[6].candidate/difference_q[10][0]``) to
420.5 ps.

The pending rows were then rewritten: the setup and own skew rows removed,
the slew row given R6's figure. `signoff run signoff/bme.toml -j 8` on the
same build then ended ``SIGNOFF OPEN bme (not signed off): 28 passed; open:
electrical`` in 21 min 23 s (record passing against the figures that the first
run wrote to runs/signoff.csv).

`make power` on R6's layout (5 min 46 s at three jobs of two threads): on
the workload, 49.1 mW at TT (registers 6.43, logic 25.32, clock tree 5.19,
memories 10.88, leakage 1.24), 42.8 at SS and 60.9 at FF; idle 6.1 mW and a
long stall 7.8 mW at TT. Sign-off's 54.8 mW uses the specification's memory
power (31.5 mW) where `make power` reads the SRAM views.

Stage times at 8 threads
------------------------

=====================  ============  ===========
stage                  time          peak memory
=====================  ============  ===========
synthesis              3 min 2 s     0.9 GB
floorplan              1 min 1 s     1.1 GB
placement              6 min 0 s     1.9 GB
clock tree             7 min 43 s    2.1 GB
global route           10 min 44 s   3.2 GB
detailed route         1 h 12 min    33.1 GB
ECO, two rounds        1 h 22 min    32.7 GB
finish and GDS         about 6 min   3.4 GB
views                  about 5 min
sign-off and own       about 25 min
whole invocation       3 h 38 min    33.1 GB
=====================  ============  ===========

Next
----

* Slew: the ECO's own repair makes the misses. Its changed nets are
  estimated from placement, which R5 and R6 show to be optimistic once
  routed (setup +45 ps estimated, up to 165 ps worse routed, and long
  'wire' buffers whose far pins reach 414 ps). Judge the ECO's repair with
  sign-off's modes (``scan_en`` held at 0 for setup, free for hold), so that
  it does not rebuild the test-enable tree, and estimate the changed nets from
  an incremental global route or with the routed layers' resistance.
* Skew at SS now passes with 4.8 ps to spare; the earliest flops (lane 6,
  345.3 ps) are unchanged by the split.
