R9: release run, one invocation from an empty build folder
==========================================================

Run R9 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in one
invocation, in a fresh ``git clone`` of main at 6e62047 with an empty build
folder. It started at 06:20 and ended at 09:50 with exit status 0, in
3 h 30 min 15 s wall time, with a peak of 33.3 GB (``/usr/bin/time -v``). The
RTL is that of R4 to R8 (0449640); the flow is R8's with the ECO's
``exit`` fix (eb76d8c) and its per-attempt reports (687f293) in place from
the start.

Verdict
-------

The end of the invocation's log::

    SIGNOFF PASS bme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS xcheck
    PASS scan-sim
    PASS own-checks
    PASS views-check
    own checks: 0 failed

signoff/pending was empty. The 15 figures that ``--record`` wrote to
runs/signoff.csv equal the committed ones (R8's), so the file is unchanged in
the clone. On the same build, ``signoff run signoff/bme.toml -j 8 --release
--out build/signoff_release`` (release bars, with the record check against
runs/signoff.csv) ended as given in the section Release check below.

Against R8
----------

R9 reproduces R8 exactly. Compared file by file with R8's build folder:

* every database from synthesis to the detailed route (1_synth.odb to
  5_2_route_drt.odb) and ``6_final.odb`` are byte-identical to R8's. The
  Verilog from Yosys differs only in the source paths in its attributes
  (``rel`` against ``wt_r7`` in the worktree's path);
* ``6_final.gds`` and the views' bme.gds differ only in the date fields of
  their library and structure headers (217 records; a hash over every other
  record is equal, section Procedure for the GDS comparison), and bme.spef
  only in its ``*DATE`` line;
* bme.lef, bme.v, bme_pg.v, bme_ss.lib, bme_tt.lib, bme_ff.lib,
  bme_scan.def, bme_scan.stil and both SDC files are byte-identical;
* the ECO report (5_4_eco.rpt) has R8's lines and figures round by round;
  R8's holds round 3's first two lines twice, since its round 3 was started
  twice (R8 record);
* sign-off's figures are the same to the last digit, apart from the bench's
  simulation time (1.123 s against 1.495 s).

So the run-to-run spread of the flow at 8 threads is zero on this design, and
R8's figures, its layout picture (runs/bme_routed.png) and the power figures
of its layout (doc/power.rst) are R9's as well. The GDS comparison was made
with a short script that reads the GDS records and skips the BGNLIB and
BGNSTR records (which hold only dates); it is not part of the flow.

Sign-off's figures (R9 = R8):

=====================================  ======================================
figure                                 R9
=====================================  ======================================
setup, func, SS / TT / FF (ps)         +11.0 / +163.5 / +219.3
hold, func, SS / TT / FF (ps)          +12.8 / +14.0 / +1.8
setup, shift, SS (ps)                  +458.8
slew, capacitance                      no pin over at any corner (worst
                                       256 ps; 18.7 fF of 23.04)
clock skew, port skew, clock slew      69.5, 26.0, 41.8 ps
skew, all flops, SS / FF (own)         76.3 / 58.0 ps
memory leads at FF (own)               51.2 to 74.9 ps
clock-gated flops, SLVT (own)          97.2%, 0.2%
IR drop VDD / VSS                      1.72% / 1.58%
power, workload, TT (sign-off)         54.9 mW
cells                                  69,197 at synthesis, 74,572 placed
wire (um), vias                        984,433, 973,123
routing, drc, lvs, rtl                 pass
mutants, control mutants               90.0%, 100%
bench                                  109 cycles a search, 215 a block
=====================================  ======================================

Stage times
-----------

From the stage stamps and the ``time`` files of the flow's sessions:

=============================  ================  ==============
stage                          wall time         peak memory
=============================  ================  ==============
synthesis                      3 min 6 s         0.9 GB
floorplan                      1 min 20 s        1.1 GB
placement                      6 min 18 s        1.9 GB
clock tree                     7 min 10 s        2.1 GB
global route                   8 min 46 s        3.2 GB
detailed route                 56 min 18 s       33.3 GB
ECO, three rounds              1 h 36 min 26 s   33.1 GB
finish (filler, GDS, report)   5 min 3 s         3.4 GB
views, sign-off, own checks    25 min 55 s       not read
whole invocation               3 h 30 min 15 s   33.3 GB
=============================  ================  ==============

Stage times run from one stage stamp to the next; peak memory is the largest
that the stage's flow sessions logged. The sign-off and own-check sessions
log none, and the invocation's peak (``time -v``) is the detailed route's.

The detailed route reached zero violations in its sixth iteration (35,640,
8,279, 6,981, 347, 24, 0), as in R6 to R8, in 56 min 11 s against R7's
1 h 10 min 14 s; the machine ran nothing else of size alongside it here.

ECO sessions:

==============================  ==============  ===========
session                         time            peak memory
==============================  ==============  ===========
extraction                      48 s            1.1 GB
round 1 repair                  4 min 2 s       3.6 GB
round 1 route, two attempts     52 min 11 s     32.5 GB
round 1 check                   2 min 28 s      2.5 GB
round 2 repair                  4 min 40 s      3.6 GB
round 2 route                   25 min 11 s     33.1 GB
round 2 check                   2 min 12 s      2.5 GB
round 3 repair, nothing to do   1 min 58 s      2.4 GB
round 3 route, nothing to do    6 s             0.2 GB
round 3 check                   2 min 24 s      2.5 GB
==============================  ==============  ===========

The marker at bank 2's edge
---------------------------

Round 1's first route met the same M3 spacing marker as R7 and R8, and the
flow now keeps each attempt's reports and the database copy where a marker
stands (5_4_eco_drc_r1_a1.rpt, 5_4_eco_drc_checked_r1_a1.rpt,
5_4_eco_route_check_r1_a1.odb). The shape, read from that copy written out
as DEF:

* ``window_banks/read_data[1373]`` (bank 2's ``rd_out[93]``) comes down on
  M5 at x = 146.892 um, runs east on M4 at y = 127.500 to x = 156.501, drops
  to M3 and at once through a VIA23 to an M2 run east at y = 127.557 along
  the bank's bottom edge (y = 127.584);
* the marker (156.492, 127.571) to (156.510, 127.584) is the gap between
  that VIA23's M3 enclosure and the bank's M3 obstruction above it: 13 nm.

After the net's wire was removed, attempt 2 routed it differently: it leaves
M4 at x = 160.137 and goes down on M3 to y = 125.775 before turning east on
M2, so no M3 shape of the net lies within 3.6 um of the marker (read from the
round's output database, 5_4_eco_r2_input.odb, the same way). Yet attempt 2's
router report (5_4_eco_drc_r1_a2.rpt) names the marker with the same box and
the same two sources, and the check in a new process finds nothing there. The
second report therefore carries a shape of the first attempt's wires: the
router, called a second time in the same session, reports from a design that
still holds them. This is read from its reports and databases; the router's
source was not read, so where in it the old shape is kept is not known. The
flow counts only the markers that stand on the written database, so it is
unaffected.

Sign-off's notes
----------------

Every check passed, and sign-off's notes say what it did not check in full.
They are the same as R8's and stand for the release:

* rtl: the final netlist was compared with the RTL with ``scan_en`` at 0
  only, the 16 ``scan_out`` outputs were not compared, and 40 of 28,797
  compare points (``result_port.res_data[44]`` and on) rest on 20,000 random
  cycles rather than a proof;
* drc: the deck ran on 98 of the die's 486 windows, and 38,941 markers in 17
  rules that stock blocks break too were not judged; nets with a non-default
  rule were held to the LEF's spacing, not to the rule's;
* lvs: asap7 has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted; the two SRAMs are black boxes
  taken as their LEF pins;
* timing: paths that touch the SRAMs are estimates (typical-only views), one
  set of RC rules serves every corner, and ``rst_n`` is timed by
  ``set_max_delay`` alone, with no port budget;
* crossings: the shift mode was not searched (it only shifts the chains), an
  input that the SDC times against ``clk`` is taken as synchronous, and
  ``rst_n`` is listed with a reason and not verified; the check is of
  structure only (Gray coding, pulse widths and data stability are the
  bench's);
* structure: 22 inputs are unread as listed (command word bits 61:40, which
  name no field);
* power and IR drop: activity from a run without cell delays (no glitch
  power), the SRAMs' power only as stated, static drop with ideal supplies at
  the 15 feed points of each rail;
* mutants: 14 mutants were set aside by rule without proof and redrawn; three
  survivors stand in the sign-off's draw (``setup_pending`` held at 1, lane
  0's candidate reset held at 0, lane 0's accumulate gate clock inverted),
  which doc/verification.rst treats;
* coverage: 12 points in constant functions are not counted.

Release check
-------------

``signoff run signoff/bme.toml -j 8 --release --out build/signoff_release``
on the build folder of R9 ended ``SIGNOFF PASS bme: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`` in 20 min 28 s (peak 11.5 GB); its
record check compared 17 figures with runs/signoff.csv and passed.

Procedure for the GDS comparison
--------------------------------

Each record of the two files is read (two bytes of length, two of type);
BGNLIB (0x0102) and BGNSTR (0x0502) records are hashed by type only, every
other record by type and content, and the SHA-256 digests are compared. It
was run once on R8's and R9's 6_final.gds and bme.gds.

Not run or not shown
--------------------

* The run used 8 threads only; other thread counts may route differently
  (placement and routing repeat byte for byte at one count, R5 to R9).
* The run was made at 6e62047. The release commit adds this record and the
  README's release note; no stage and no sign-off check reads either (the
  record check reads runs/signoff.csv, which is unchanged).
