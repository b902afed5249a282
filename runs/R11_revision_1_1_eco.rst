R11: revision 1.1 by ECO on release 1.0's routed layout
=======================================================

Run R11 builds revision 1.1 (the winner's ``sad`` in result bits 58:44, spare
cells) as an ECO on R10's routed database after its ECO rounds, before fill,
and signs it off. It ran in the main checkout, on a copy of R10's build folder
(R10's stage stamps and results, so that make took release 1.0's stages as up
to date by the content of their inputs), at ``NUM_CORES`` = 8. It is not the
one-invocation release run from an empty build folder, which is still to be
made (section What is open).

The ECO
-------

Synthesis of the patched RTL (``make rev1_1-synth``, release 1.0's script and
settings) gave the netlist that the 1.1 sign-off configuration names as
``files.synth``. eco/rev1_1/cones.py reads both releases' netlists flat and
compares the cone of every register input, macro input and output port, by
structure and then by the registers, ports and constants that it reaches::

    cones: 30 changed endpoints, 521 logic cells copied

The 30 changed inputs are the D pins of the result port's two entries, bits
58:44 (``result_port/res_data[44..58]`` and ``result_port/tail_q[53..67]``).
In release 1.0's layout these flops already exist as scan flops on the chains
(they load zero), so no flop is copied and the chains keep their lengths; the
cones end on release 1.0's registers (the rate terms ``select/preload``, the
winner's cost and index, the result port's own state, ``res_ready`` and the
reset synchronizer), 189 register outputs and the port ``res_ready``. The clock gates of both
netlists are matched by the registers that they clock, since synthesis
numbers them.

Round 1 of the ECO (eco/rev1_1/patch.tcl, in an OpenROAD session on a copy of
R10's 5_2_route.odb and its extraction) copies the 521 cells under new names
(``rev1_1_N``), connects each cone input to the copy of its signal nearest the
cell (a buffered copy where release 1.0 has one), moves the 30 D pins to the
cones and sweeps what then drives nothing: 105 gates of the result port that
fed zero to those bits, all listed in the frozen table's ``except``. The
copied cells start at the mean of what they connect and are legalised with
every cell of release 1.0 locked, at most 9.1 um from those places, beside
``bme_select`` and the result port (x 207 to 243 um, y 62 to 117 um, the
select unit's area). The spare groups then take free sites, and the touched
nets are rerouted by release 1.0's ECO route (flow/eco_route.tcl) and
extracted (flow/eco_extract.tcl).

The first attempt (patch.tcl of 80c2140, three rounds) routed clean but read,
once extracted::

    after  func setup SS   -39.1 (TNS   -103.2, 9 endpoints)  hold SS   17.1  hold FF    5.5  slew 0  cap 0  cells 75390 (SLVT 0.2%)

The nine failing paths run from ``select/winner`` through the winner's
nine-way multiplexer of the rate terms and the subtractor into
``result_port/res_data[53..58]`` and ``tail_q[53..61]``; the worst starts at
``select/winner[1]``, whose output drove 14.9 fF with a 190 ps slew, and
ends 62 ps earlier in the clock tree than it starts. The copied cells were
synthesis's, unsized. Round 2, release 1.0's repair (flow/eco.tcl), then
stopped::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'shuffle/_32138_/A2' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net shuffle/_10602_

Release 1.0's cells are held (dont_touch) in the ECO so that no repair moves
or removes one, and the repair's slew pass, with its 20% margin, tried to
buffer a net of 1.0 in front of such a cell.

The fix (f250c22): the copied cones are sized in round 1 before they are
routed, against estimated wires (every net estimated from placement for that
step, since the new nets have no extraction), with release 1.0's cells held
and no buffering, sizing and threshold swaps only. The estimate read -50.4 ps
before and -0.6 ps after (166 cells changed: 14 upsized, 152 to a faster
threshold). The later rounds are off (``REV11_ROUNDS`` = 1). The second attempt
then read, once routed and extracted::

    start  func setup SS    11.0 (TNS      0.0, 0 endpoints)  hold SS   16.9  hold FF    5.5  slew 0  cap 0  cells 74506 (SLVT 0.2%)
    after  func setup SS    11.0 (TNS      0.0, 0 endpoints)  hold SS   17.1  hold FF    5.5  slew 0  cap 0  cells 75390 (SLVT 0.4%)

with zero violations after the detailed route in one attempt (no marker), so
the worst path is again release 1.0's own. Sign-off on that layout then
failed its grid check::

    FAIL  grid         6 of 7 items passed, 68 s
            fail pins: 8406 supply pins are on no net of their kind (global_connect ties cells that were added late): cmd_port/_1809__copy1/VDD, ...

The start database holds 4,203 cells that release 1.0's flow adds after its
last ``global_connect`` (register copies, repair and hold buffers); release
1.0's fill step connects their supply pins, and it does so in 1.1 too, but
not for a held cell. The ECO held every cell of 1.0 to the end of its session,
so those pins stayed open in 1.1's final database (read with OpenROAD: 4,203
cells without ``VDD`` in the start, in 1.1's routed and in its final
database; none in 1.0's final). The hold now ends once the copied cones are
sized, before the ECO's own ``global_connect``, and the third attempt ran
from the start again (commit 49a2fce). The other checks of the failed
run that had finished (placement, size, structure, design, equiv, bench,
parasitics, electrical, slack, macros, corners, crossings, coverage, frozen)
passed; it was stopped before the rest.

In the third attempt a second make of the same stage, started by a waiting
script of the second attempt, deleted the stage's folder three minutes into
round 1's session and began the session again; it was stopped at once. The
first session had read its inputs and wrote its database into the new folder,
which the route then read, but its report and log were lost. The session was
therefore run once more alone on the same start, with the same script and
thread count, in a folder of its own: its database holds the same cells,
masters, places, status and connections as the stage's (compared cell by
cell with OpenROAD; the files differ in bytes elsewhere), and its report
reads::

    start  func setup SS    11.0 (TNS      0.0, 0 endpoints)  hold SS   16.9  hold FF    5.5  slew 0  cap 0  cells 74506 (SLVT 0.2%)
    eco: 30 register inputs changed, 521 cells copied, 105 dead cells swept
    eco: copied cells legalised at most 9.1 um from their first places
    copied func setup SS   -50.4 (TNS   -645.5, 20 endpoints)  hold SS  -55.2  hold FF  -53.6  slew 9  cap 0  cells 74922 (SLVT 0.2%)
    sized  func setup SS    -0.6 (TNS     -0.6, 1 endpoints)  hold SS  -55.2  hold FF  -53.6  slew 9  cap 0  cells 74922 (SLVT 0.4%)
    spares: 36 groups, 468 spare cells and 72 ties, 60.89 um2, placement LOCKED
    spares: largest distance from a logic cell to the nearest group centre 26.3 um (shuffle/_32152_ at 130.9, 126.2 to spare_g29), limit 30 um
    eco: round 1, 956 cells added, 828 nets rerouted

The ``copied`` and ``sized`` lines read every net from placement estimates,
so their hold and slew figures are those of the estimate; the extracted
figures of the routed round follow. Its skew, memory clock leads and
gating, measured on the routed round (own checks on a copy, beside the
stage), were 76.1 ps at SS and 57.8 ps at FF over 8,748 flops (72 spare
flops left out by rule), leads of 51.5 to 75.1 ps at FF, and 8,505 of 8,748
flops gated.

Figures
-------

``signoff run signoff/bme_rev1_1.toml -j 8 --record`` on the final
database ended::

    SIGNOFF PASS bme_rev1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

in 19 min 47 s (peak 11.2 GB), and ``--record`` wrote 1.1's figures to
runs/signoff.csv. Every own check passed on 1.1's layout: ``rev1_1-xcheck``,
``rev1_1-scan-sim`` (16 chains of 533 to 556 flops, 72 spare flops left out),
``rev1_1-own-checks``, ``rev1_1-views-check`` and ``rev1_1-pin-access``
(572 of 572 pins, 0 violations). Release 1.0's own checks with this commit's
scripts passed on R10's layout (spare count 0).

=====================================  ====================  ====================
figure                                 release 1.0 (R10)     revision 1.1 (R11)
=====================================  ====================  ====================
setup, func, SS / TT / FF (ps)         +11.0 / +163.5 /      +11.0 / +160.0 /
                                       +219.3                +206.8
hold, func, SS / TT / FF (ps)          +12.8 / +14.0 / +1.8  +13.2 / +14.7 / +1.3
setup, shift, SS (ps)                  +458.8                +458.8
clock skew, port skew, clock slew      69.5, 26.0, 41.8      69.3, 25.9, 41.8
skew, all flops, SS / FF (own)         76.3 / 58.0           76.1 / 57.8
memory leads at FF (own)               51.2 to 74.9          51.5 to 75.1
clock-gated flops, SLVT (own)          97.2%, 0.2%           97.2%, 0.4%
IR drop, worst rail                    1.72%                 1.72%
power, workload, TT                    54.888 mW             54.9 mW
cells at synthesis, placed             69,197, 74,572        69,546, 75,528
wire (um), vias                        984,433, 973,123      991,041, 983,009
mutants, control mutants               90.0%, 100%           90.0%, 95%
bench                                  109 and 215 cycles    109 and 215 cycles
=====================================  ====================  ====================

Frozen figures against build/rev1_1/start.odb: 1,061 cells added (521
copied and sized, 468 spare and 72 tie cells), 105 removed (each listed under
``except``), 0 resized, 0 moved, 1,136 nets rerouted; pins, pin order and
outline unchanged. The views' LEF, bme_scan.def and bme_scan.stil equal
release 1.0's byte for byte. The control mutant figure of 95% is the
command's: its proof of mutant 95 ran out of time on 1.1's RTL, and the
project's proof (formal-block_release) shows it equivalent at the ports.

Stage times
-----------

From the stage stamps and the ``time`` files of the final attempt, at 8
threads; synthesis of the patched RTL ran earlier in the session, beside
R10, and the cone extraction at the start of the ECO stage.

===================================  ================  ==============
stage                                wall time         peak memory
===================================  ================  ==============
synthesis of the patched RTL         2 min 32 s        0.5 GB
ECO: cones, round 1, route, check,   42 min 45 s       32.7 GB
filler
  round 1 session (copy, size,       5 min 10 s        3.2 GB
  spares; its rerun alone)
  route                              32 min 28 s       32.7 GB
  extraction and figures             3 min 8 s         2.5 GB
finish (fill, report, GDS)           6 min 35 s        3.4 GB
views                                3 min 44 s        not read
sign-off                             19 min 47 s       11.2 GB
own checks of 1.1                    about 6 min       not read
===================================  ================  ==============

Release 1.0's part of a ``make signoff`` from an empty build folder took
4 h 13 min 26 s in R10 on this machine, so one invocation for both releases
is estimated at about 5 h 40 min at 8 threads.

What is open
------------

* ``make signoff`` for both releases in one invocation from an empty build
  folder has not been run; R10 and R11 ran apart, R11 on a copy of R10's
  build folder, and the estimate above rests on their stage times.
* The ECO runs one round: release 1.0's repair rounds stop with 1.0's cells
  held (RSZ-3006), so a miss that appears only after the route has no repair
  round here.
* Control mutants read 95% in the command's figure (above).
* The worst hold path at FF (1.3 ps) was not read.
* The final attempt's round 1 report and log were lost to a second make of
  the same stage and stand as rerun alone (section The ECO).
