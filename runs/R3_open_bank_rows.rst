R3: third pass, bank rows open to placement
===========================================

Run R3 takes the frozen RTL (d871568) through the flow of dbc50ad (the
placement of 087bd69, the clock tree fix of ede8d1a and one detailed-route
iteration), with
`NUM_CORES` = 8 to global route and 12 from detailed routing on, in build/.
A second placement, R3b, differed only in a placement density of 0.45 in
place of 0.55, with `NUM_CORES` = 6, in a work folder of its own; it was
stopped in the hold repair after global route, once R3's global route had
shown the lower wire demand.

What changed against R1 and R2
------------------------------

* The soft placement blockage over the bank rows is gone (flow/macros.tcl).
  In R1 it held every cell in the middle band, about 74 x 230 um, and R1's
  detailed route stalled near 10,000 violations, 3,147 of them end-of-line
  keep-out on M2 after the third iteration::

    Viol/Layer          M1     M2     V2     M3     V3     M4 ...
    Short                0    755     27    281      2    484
    eolKeepOut           0   3147      0    585      0    942

* Global route and detailed route are separate stages, and an ECO stage
  (flow/eco.tcl) sits between the detailed route and the filler cells.
* The clock tree step walks from a memory's clock pin up through buffers to
  its gate. The tree builder had buffered two long gate-to-memory clock nets
  ("Found 2 long wires. Inserted 12 buffers in 2 nets"), and the step took a
  buffer for the gate and stopped::

    Error: cts.tcl, 90 invalid command name "NULL"
        invoked from within
    "$gate_clock getNet"

  Both R3 and R3b stopped there once and were restarted from their placed
  databases after the fix.

Synthesis and placement
-----------------------

Synthesis of d871568: 73,989 cells, 22,463.6 um2 with the macros, 130 clock
gates. Global placement in routability mode did not reach its target in
either run and reverted to its least congested snapshot::

    R3  (0.55)  [INFO GPL-1005] Routability final weighted congestion: 1.1970
    R3b (0.45)  [INFO GPL-1005] Routability final weighted congestion: 1.2273
    R2  (0.55, blockage)  Minimum observed routing congestion: 1.1067

The placer's estimate is therefore no better without the blockage, but the
picture (runs/bme_placed.png) shows the cells spread into the channels and
the gap between the pairs, and global route decides.

Clock tree
----------

::

    cts: round 0, flop clocks from 608 to 699 ps, median 645 ps
    cts: round 0, 47 gates moved up the tree, 2 delayed
    cts: round 1, flop clocks from 608 to 722 ps, median 645 ps
    cts: round 2, flop clocks from 608 to 713 ps, median 646 ps

The insertion delay is about 160 ps longer than R2's (median 481 ps): the tree
builder's dummy loads (CTS-0207) and the buffered memory nets add to it. The
flop spread is 91 to 114 ps, over the 80 ps target. Memory leads at SS after
the climb, from the step's own report: CTU memory 67 ps, banks 51, 56, 54,
88, 59, 81, 74 and 74 ps (target 40 ps at FF, measured by the own check only
on a finished database).

==============================  ==========  ==========  ==========
after the tree                  R2          R3          R3b
==============================  ==========  ==========  ==========
setup slack, SS, after repair   -43.1 ps    -1.7 ps     +0.035 ps
worst setup endpoint            result      bank 3      cmd_port
                                register    memory      entry
                                data        gate
hold buffers                    5,857       5,267       29
hold after repair               met         met         -66.2 ps
==============================  ==========  ==========  ==========

R3b's hold repair stopped early (RSZ-0064, scan input of a CTU loader
register at -66.2 ps), so its figures are not comparable for hold.

Global route
------------

Both runs reached zero overflow after 19 and 20 extra iterations. R3 uses less
of every layer:

=====  ===========  ===========
layer  R3 usage     R3b usage
=====  ===========  ===========
M2     45.95%       51.04%
M3     37.98%       40.65%
total  30.73%       32.54%
=====  ===========  ===========

R1, with the blockage, used 45.73% of M2 and 28.77% in total. At 0.45 the
cells spread further from their nets and the wire demand rose, so R3b was
stopped and R3 went on.

Repair at global route (R3, global-route parasitics, SS)::

    [INFO RSZ-0094] Found 1528 endpoints with setup violations.
        final | ... |  -99.984 |   -27375.5 | ... | shuffle/tested_views\[520\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 2050 endpoints with hold violations.

Setup read -1.7 ps after the tree with placement estimates and -176 ps at the
first global-route estimate; the repair brought it to -100 ps. The worst
endpoints are the shuffle's tested views and the banks' write data, that is,
the paths between the memories and the middle band. (The record first said
here that the memory clock lead lengthens the read paths; it does the
opposite. A memory clocked early launches its read data early, which gives
read paths time and takes it from hold at the read registers, while the
write data and addresses into the memory lose the lead from their setup
budget. The routed paths below show both.)

The hold repair that follows started from 2,050 violating endpoints and
stopped at a worst slack of -19.4 ps and a total of -160.1 ps, as the repair
reports them with its 15 ps margin (RSZ-0064), on
window_banks/held[1].row_q[0] (D), a register that takes bank read data. For
most of the repair the worst endpoint was window_banks/held[1].row_q[160]
at -70.5 ps: the memory clock lead makes the read data arrive early, and the
same paths have no setup slack to give. The stage ended with 94,439 placed
cells (100,548 instances with taps and tie cells) and took 3 h 49 min, most
of it in the two repairs.

Detailed route
--------------

The detailed route (`make route`, `NUM_CORES` = 12, DETAILED_ROUTE_END_ITERATION
= 1) ran from 14:30 to 15:59 (5,329 s, peak 38.2 GB). The setting stops the
router after its first optimisation iteration, that is after iterations 0 and
1. R1 had 49,397 violations after iteration 0; R3 had more::

    [INFO DRT-0199]   Number of violations = 61224.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 16553.     (iteration 1)
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5 ...
    Metal Spacing       54    384      0   1625      0    542      0     51
    Short                0   1331     55    600     11    791      7     81
    eolKeepOut           0   4107      0   1241      0   1828      0    270
    Total wire length = 1136559 um.
    Total number of vias = 1242908.

Opening the bank rows therefore did not make the first iterations easier: the
end-of-line keep-out on M2 leads again, now with M3 and M4 close behind. The
placed cells take 11,520 um2 of the 30,694 um2 that the macros leave free in
the core (37.5%, own count on 5_1_grt.odb), and 24,507 of the 94,439 cells
are buffers (BUFx*), so the wire and via count, not the cell area, fills the
routing layers: 1.14 m of wire and 1.24 million vias in 262.9 x 176.6 um.
Whether later iterations converge is not known from this run (R1 stood near
10,000 after its third).

ECO on the routed database
--------------------------

The ECO stage extracted the routed wires (OpenRCX, 1,004,778 RC segments)
and read them for both corners::

    before setup slow   -403.9  hold slow    -39.8  hold fast    -30.2 ps  cells 100548

Setup is 304 ps worse than the global-route estimate (-100.0 ps). The worst
path, from sequencer/tested_shift[4] to shuffle/tested_views[712] at -368.7
ps (an own report, eco_paths, on the same parasitics), has single wire-and-cell
steps of 187, 109, 116 and 121 ps and ends on a 55.8 fF net with a 590 ps
slew: routes detoured around the congestion and the unresolved shorts and
spacing violations. The worst memory input is bank 3's wd_in[44] at -265.1
ps; the read paths out of the banks into the held and tested rows have
+117 ps or more.

Hold: the worst hold endpoint at FF, window_banks/held[1].row_q[0] at -30.2
ps, is launched by window_banks/read_done_q[1] at a clock arrival of 336.5 ps
and captured at 537.6 ps: 201 ps of skew between two registers of the same
unit. The launch branch runs through 19 balancing buffers
(delaybuf_135_clk to delaybuf_153_clk) of the ungated register tree; the
capture branch passes a leaf buffer with 125.9 ps of wire and cell delay
before the held[1] clock gate and another with 88.7 ps after it. The
tree's balance at placement estimates (flop spread 91 to 114 ps at SS) did
not survive the routed wires.

Three ECO attempts were made, each a change to flow/eco.tcl or its settings:

1. Setup then hold repair as in the flow: repair_timing crashed (signal 11 in
   rsz::UnbufferMove after RSZ-0075 on shuffle/place14480/Y).
2. Setup repair without buffer removal, 400 steps on 20% of the endpoints:
   stopped with RSZ-0074 ("Failed to build tree from global routes for pin
   'rebuffer18878/Y' ... found route to 1 pins, expected 2").
3. Hold repair only: 295 hold buffers in 277 s, hold met with its 15 ps
   margin (1,023 endpoints before). Legalisation and rerouting followed
   ("eco: 1344 cells added, 2663 nets rerouted"; why 1,344 instances were
   added for 295 buffers was not looked into). The incremental detailed
   route reached 2,288,923 violations at 30% of its iteration 0, with 45.8
   GB in use, and was stopped.

The ECO stage now runs with ECO_REPAIR = 0: it extracts and reports, and
passes the router's database on unchanged. Its hold repair works, and its
reroute has to be made to work before the next pass.
