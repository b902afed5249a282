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

Fill, GDS and sign-off
----------------------

With the ECO stage passing the router's database on, `make finish` (filler
cells, final report, GDS merge) ran from 17:17 to 17:28 and `make signoff
SIGNOFF_ARGS=--record` from 17:28 to 18:25 (the sign-off run itself 47
minutes at `-j 8`). That first full run ended::

    SIGNOFF FAIL bme (not signed off): 19 passed; failed: rtl, structure,
    routing, ir, drc, lvs, slack, clocks, electrical

Its figures are in runs/signoff.csv. The failing items, each now a row in
signoff/pending with its figure:

============  ================================================================
check         R3 figure
============  ================================================================
slack         setup -403.9 ps at SS, -145.9 at TT, -33.9 at FF (func; shift
              mode setup +6.4 ns); hold -39.8 ps at SS, -33.8 at TT, -30.2 at
              FF in both modes; output setup -77.7 ps at SS on res_data[17]
clocks        port skew 119.5 ps at SS (at most 50); clock slew 136.5 ps at TT
              (at most 60); clock skew 217.7 ps (sign-off's figure)
electrical    792 pins over the 320 ps slew limit at SS, 5 over capacitance
routing       67,199 router markers in 45 items, 2,615 shorts
drc           34,413 markers in 23 rules (V1.M2.EN.2 27,801), and 10 M2
              shapes of the database missing from the GDS
lvs           915 shorts, and the same 10 missing M2 shapes
rtl           932 of 7,634 registers and 74 of 2,259 memory inputs differ
              from the RTL in the layout netlist
ir            VDD drop 4.04% (28.3 mV), at most 3%
structure     22 unread inputs, cmd_data[61:40]
============  ================================================================

Passed: lock, size, placement, design, bench, coverage, grid, equiv,
crossings, gatesim, parasitics, corners, macros, mutants (86.7% of all,
95.0% of control), power, exceptions, constrained, sdc, goals.

The unread inputs are bits that the interface specification (Command words)
names in no word and ignores; the configuration now lists them under
`[[allow]]` with that reason. A second run (`signoff run signoff/bme.toml -j
6`, 18:25 to 19:25, same database) with signoff/pending ended::

    PASS  structure    7 of 7 items passed, 107 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN bme (not signed off): 21 passed; open: rtl, routing, ir,
    drc, lvs, slack, clocks, electrical
Power on the workload: 60.3 mW in all, 31.3 mW of it in the memories, 6.1 mW
in the clock tree, leakage 1.3 mW (TT, sign-off's default corner).

The own checks after the run (`make signoff`):

=========================  ==========================  ===========
check                      R3                          target
=========================  ==========================  ===========
xcheck                     pass                        pass
scan-sim                   16 chains of 486 to 487     pass
                           flops, pass
skew, SS                   234.7 ps (604.7 to 839.4)   80 ps or less
skew, FF                   191.3 ps (347.0 to 538.3)   80 ps or less
clock-gated flops          97.1% (7,565 of 7,789)      85% or more
SLVT cells                 2.9% (2,703 of 94,439)      25% or less
utilization, floorplan     52.9%                       50 to 54%
memory clock lead at FF    CTU 55.1 ps, banks 0 to 5   40 ps or more
                           54.2 to 82.6 ps, banks 6
                           and 7 22.0 and 22.4 ps
views-check                9 views, 574 pins, pass     pass
=========================  ==========================  ===========

Reading of the result: most misses follow from the unfinished detailed
route: the router's shorts and rule markers, the layout shorts that LVS
finds and that probably explain the RTL differences (not yet confirmed),
the slew misses on detoured nets and much of the setup loss. The clock tree is the second cause: its branches, balanced on
estimated wires, spread by 191 ps at FF once routed, which gives the hold
misses, the port skew and the lead shortfall of banks 6 and 7 (whose
memories are clocked later than the others' by about 55 ps). The next pass
needs a detailed route that converges before anything else can be judged.
