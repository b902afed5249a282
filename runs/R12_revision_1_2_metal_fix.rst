R12: revision 1.2, a metal-only fix on release 1.1's layout
============================================================

Run R12 builds revision 1.2 (``last_winner`` in result bits 62:59) as a
metal-only change on release 1.1's final, filled database and signs it off.
It ran in the main checkout at ``NUM_CORES`` = 8, on R11's build folder
(release 1.0's stages of R10, release 1.1's of R11). It is not the
one-invocation release check of the three releases from an empty build
folder, which is still to be made (section What is open).

R11's database
--------------

At the start of the session, a make of the new base check on a fresh
checkout took 1.1's ECO stage for out of date and began it again, which
empties build/rev1_1/flow: the rule of 1.1's cones (eco/rev1_1/rev1_1.mk)
compares the dates of eco/rev1_1/cones.py and flatten.tcl, which a new
checkout makes newer than the build. The run was stopped in its route. R11's
routed database, its extraction and constraints survived in the copy that
1.1's round checks keep (build/rev1_1/checks_round1/db, written by R11 at
00:58), and were put back; fill, finish and GDS were made again from them with
1.1's own targets. The digest of the restored ``6_final.odb`` equals the one
taken from R11's final database before the rerun (eco/base/rev1_1.sha256,
205,871 instances), so R12 starts on R11's base layers. The new base check
itself runs no stage (eco/base/base.mk); the date rule of 1.1's cones is left
as released and listed in the README.

The cut and the first binding
-----------------------------

Synthesis of the patched RTL (``make rev1_2-synth``) changes the D inputs of
the eight flops of bits 62:59 (head ``result_port/res_data[59..62]``, tail
``result_port/tail_q[68..71]``), all present in 1.1's layout. eco/rev1_2/cut.py
simulates both syntheses and 1.1's final netlist on 4,096 random states of
the registers, ports and memories, and cuts each changed cone where a net of
the layout carries the same values::

    cut: result_port/res_data[59]$_DFFE_PP_ D: 4 gates of revision 1.2 on 10 signals of the layout, mapped onto AOI22 AO22 INV INV
    cut: result_port/tail_q[68]$_DFFE_PP_ D: 2 gates of revision 1.2 on 8 signals of the layout, mapped onto AO22 INV or AOI22 INV

The 24 gates left (an AOI21, AND3, OA21 and NAND2 for each head bit, an AO21
and OA211 for each tail bit) were mapped onto the smallest networks of spare
types that fit one group, and bound to the group with the least wire to the
register and its signals: 24 spare gates in groups 27, 26, 19 and 18 (head)
and 12 and 11 (two tail bits each). The route ended clean in 37 min 42 s
(peak 34.4 GB), and the extracted database read::

    after  func setup SS  -159.8 (TNS   -941.8, 22 endpoints)  hold SS   16.8  hold FF    5.5  slew 0  cap 0  cells 75390 (SLVT 0.4%)

The failing paths run from ``res_ready`` through the entries' load and hold
selects into the spares and back::

     76.57 1213.20 ^ rev1_1_86/Y (OAI21x1_ASAP7_75t_SL)
     60.89 1274.09 v spare_g11_inv0/Y (INVx1_ASAP7_75t_R)
    103.21 1377.29 ^ spare_g11_aoi0/Y (AOI22x1_ASAP7_75t_R)
     18.92 1396.22 ^ result_port/tail_q[70]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
              -159.81   slack (VIOLATED)

The hold select arrives 23 ps before the register needs its data, and the
result registers sit at the right edge (x 253 um, y 124 to 129 um), where the
nearest group with a free AO22 and AOI22 is group 27 (20 um); the others lie
50 to 105 um away. No spare closes a 160 ps miss at that distance.

The fix on release 1.1's own gates
----------------------------------

Release 1.0 was synthesised with bits 62:59 of the incoming word at zero, and
1.1's layout keeps each zero as a TIELOx1 on one input of the gate that takes
the incoming bit: a NAND2x1 with the head select, an OA211x2 with the tail
load. Those are the gates of 1.2's cones, so cut.py now first matches each
cone from the register back against the layout's gates of the same type and
pins, allowing a difference only where the layout's pin is on a tie, and
simulates the layout with those pins moved: the eight registers then read
1.2's data and every other endpoint keeps its values::

    cut: result_port/res_data[59]$_DFFE_PP_ D: 4 gates of revision 1.2 are release 1.1's own with 1 inputs moved off their ties
    cut: the rewired layout gives revision 1.2's data at the 8 registers of reused gates and leaves every other endpoint as it was

bind.tcl moves each of the eight inputs to the nearest net that carries the
winner bit, a buffered copy (``winner[0]``, ``winner[1]``, ``net11933``,
``net11935``, driven in ``select``), and the eight tie cells stay in place
with open outputs. No spare cell is used. Twelve nets lost their wires (the
four winner copies, the eight tie nets), and sign-off's frozen check counts 16
rerouted nets; the route
ended with no violation in 35 min 23 s (peak 34.5 GB), after 60, then 7, then
0 markers. The stage (``make rev1_2-eco``) took 53 min with the two path
readings and the round checks.

======================================  ===============  ===============
flow reading (ps)                       1.1 (R11)        1.2 (R12)
======================================  ===============  ===============
setup, func, SS                         +11.0            +11.0
hold, SS / FF                           +17.1 / +5.5     +16.9 / +5.5
worst path from ``select/winner[*]``    +48.38           +48.44
into the eight registers, setup SS      +56.71           +56.99
into the eight registers, hold FF       +27.79           +27.79
new paths, winner to bits 62:59, SS     none             +486.4 to +541.4
======================================  ===============  ===============

The stage ran with the scripts of ab444a1 but for paths.tcl, whose readings
into the eight registers were added after it; that final paths.tcl was then
run by hand on the same two databases, and the tables below are its reports.
The paths from each winner register were read to every endpoint at SS on
1.1's extraction before binding and on 1.2's after
(build/rev1_2/flow/reports/asap7/bme/base/5_4_eco_paths_before.rpt and
_after.rpt). The ``sad`` paths into ``res_data[58:44]`` keep their slack. The
copies that now also run about 50 um east to the result port feed the
sequencer and the banks' address registers too: 57 endpoints lost more than
5 ps, at most 88.1 ps (``sequencer/held_row_q[4]`` from ``winner[0]``, 516.5
to 428.4 ps), and the worst of them keeps 221.2 ps
(``window_banks/read_q[1]`` from ``winner[1]``).

The worst FF hold path of release 1.1 (sign-off's func mode, +1.3 ps, read
this time in R11's build/signoff/bme_rev1_1/timing/func/FF/hold.rpt) runs from
the port ``scan_in[15]`` through three hold buffers into the scan input of
``window_banks/pair[0].row_data_q[181]``: the functional mode's half-cycle
budget on the scan ports against the chain's first flop. No net of it was
touched.

Round checks on the routed database (build/rev1_2/flow/logs/asap7/bme/base/5_4_eco_checks.log)::

    skew at SS: 8748 flops, earliest 344.8 ps ... latest 421.1 ps
    skew at FF: 8748 flops, earliest 243.1 ps ... latest 301.1 ps
    clock gating: 8748 flops, 8505 behind an ICG, 243 on ungated clock, 0 not reached from clk

Sign-off and own checks
-----------------------

``signoff run signoff/bme_rev1_2.toml -j 8 --record`` (24 min 54 s, peak
11.4 GB)::

    PASS  frozen       5 of 5 items passed, 341 s
    PASS  rtl          7 of 7 items passed, 1178 s
            note: not a full proof: 2 of 28759 compare points rest on 20000 random cycles (result_port.res_data[63], result_port.tail_q[72])
    SIGNOFF PASS bme_rev1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================================  ==================  ==================
sign-off figure                         1.1 (R11)           1.2 (R12)
======================================  ==================  ==================
setup, func, SS / TT / FF (ps)          +11.0 / +160.0 /    +11.0 / +159.2 /
                                        +206.8              +207.1
hold, func, SS / TT / FF (ps)           +13.2 / +14.7 /     +13.2 / +13.6 /
                                        +1.3                +1.6
setup, shift, SS (ps)                   +458.8              +458.8
clock skew, port skew, clock slew (ps)  69.3, 25.9, 41.8    69.5, 26.0, 41.8
IR drop, power at TT                    1.72%, 54.9 mW      1.72%, 54.9 mW
cells added, removed, moved, resized    1,061, 105, 0, 0    0, 0, 0, 0
nets rerouted                           1,136               16
======================================  ==================  ==================

The worst FF hold path of 1.2 is 1.1's, from ``scan_in[15]``, at +1.6 ps
(build/signoff/bme_rev1_2/timing/func/FF/hold.rpt).

The own checks of 1.2 (build/rev1_2/own/)::

    PASS rev1_2-xcheck 5 s
    PASS rev1_2-scan-sim 136 s
    PASS rev1_2-own-checks 162 s
    PASS rev1_2-views-check 10 s
    PASS rev1_2-pin-access 79 s
    PASS rev1_2-views-same 2 s
    PASS rev1_2-views-same-bad 5 s
    PASS base-check-bad 10 s

Skew 76.3 ps at SS and 58.0 ps at FF, memory clock leads 51.2 to 74.9 ps at
FF, 97.2% of the flops gated, 0.4% SLVT; pin access 572 of 572 pins with no
violation; the LEF, bme_scan.def and bme_scan.stil equal 1.1's and 1.0's.
``base-check-bad`` moved ``FILLER_0_112`` from x 8,208 to 8,262 and the check
stopped on it.

Pictures: runs/bme_rev1_2_routed_window.png (x 195 to 259 um, y 112 to
142 um, signal routing with the four rerouted winner copies in black, from
``select`` on the left to the result port on the right) and
runs/bme_rev1_2_spares.png (all 36 groups free).

What is open
------------

* The one-invocation release check of 1.0, 1.1 and 1.2 from an empty build
  folder was not run.
* The spare binding ran only in the first attempt; the fix on 1.1's own gates
  leaves the spares unused.
* The refinement loop's paths from the winner copies lost up to 88.1 ps at
  SS and keep 221.2 ps or more.
* The flow reads paths with both corners in one session; the figures above
  that name sign-off come from its own runs, one corner at a time.
