# bme

bme is the bi-prediction joint motion search engine of a mobile HEVC encoder
SoC. It refines the integer-pel vector pair of one 16 x 16 luma block at a time
in nine SAD lanes, six iterations per search, and returns the refined pair and
its cost to mode decision, from revision 1.1 the winner's SAD as well and
from revision 1.2 the index of the last iteration's winner. It
is one flat hard macro in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with eight fakeram7_64x256 window banks and one fakeram_256x128
CTU memory.

![routed bme](runs/bme_routed.png)

The specification is in doc/: the plan with the search, pipeline, floorplan and
clocking (doc/plan.rst), the ports and words (doc/interface.rst), the
integration notes (doc/integration.rst) and the review table
(doc/design_review.rst).

## Status

Release 1.0 (commit 2c7b5ec), release 1.1 (commit 8987620, the winner's SAD
and spare cells by ECO on 1.0's routed layout) and revision 1.2 (the last
winner's index by a metal-only fix on 1.1's final layout) are each signed
off. Run R14 built all three from an empty build folder in a fresh clone of
75eb426, the RTL that stops elaboration at every `SAMPLES_PER_CYCLE` but 16
and 8 and the configurations whose unread-input waiver names exactly bits 40
to 61 of `cmd_data`. Its netlists and base layers are the released ones, and
it ended `SIGNOFF PASS bme: 28 passed`, `SIGNOFF PASS bme_rev1_1: 29 passed`
and `SIGNOFF PASS bme_rev1_2: 29 passed` (frozen: 0 cells added, removed,
moved or resized), with every own check passing
(runs/R14_three_releases_from_empty.rst). It was not one invocation: the
kernel killed 1.2's ECO route when it ran beside 1.1's sign-off, and 1.2 was
built and signed off after it on the same build folder (section Open).
Figures below are from R9's sign-off (release 1.0; R10 and R14 read the
same), R11's (revision 1.1; R14 the same) and R12's (revision 1.2; R14
the same) unless marked.

| target | specification | release 1.0 (R9, R10) | revision 1.1 (R11) | revision 1.2 (R12) |
|---|---|---|---|---|
| search length, workload with its fills | 110 cycles or fewer | 109 | 109 (R11 sign-off, bench) | 109 |
| block time, two pairs, workload with its fills | 256 cycles or fewer | 215 | 215 | 215 |
| size parameter | 16 planned, 8 to 16 accepted | 16 and 8 only, a miss against the range. From this checkout 9 to 15 stop elaboration with an error (`make size-check`); at the release commit they elaborate and give wrong results | the same as 1.0 | 16 and 8 only, a miss against the range; 9 to 15 stop elaboration with an error |
| setup, func | met at 1,000 ps | +11.0 ps at SS, +163.5 at TT, +219.3 at FF | +11.0 ps at SS, +160.0 at TT, +206.8 at FF | +11.0 ps at SS, +159.2 at TT, +207.1 at FF |
| setup, shift | met at 100 MHz | +458.8 ps at SS | +458.8 ps at SS | +458.8 ps at SS |
| hold, func | met | +12.8 ps at SS, +14.0 at TT, +1.8 at FF | +13.2 ps at SS, +14.7 at TT, +1.3 at FF | +13.2 ps at SS, +13.6 at TT, +1.6 at FF (the same FF path, from `scan_in[15]`) |
| skew, all flops | 80 ps or less | 76.3 ps at SS, 58.0 ps at FF (`make own-checks`) | 76.1 ps at SS, 57.8 ps at FF (`make rev1_1-own-checks`, 72 spare flops left out) | 76.3 ps at SS, 58.0 ps at FF (`make rev1_2-own-checks`) |
| sign-off clock skew, port skew, clock slew | port skew 50 ps, clock slew 60 ps | 69.5 ps, 26.0 ps, 41.8 ps | 69.3 ps, 25.9 ps, 41.8 ps | 69.5 ps, 26.0 ps, 41.8 ps |
| memory clock lead at FF | 40 ps or more | 51.2 to 74.9 ps | 51.5 to 75.1 ps | 51.2 to 74.9 ps |
| clock-gated flops | 85% or more | 97.2% | 97.2% (spare flops left out) | 97.2% |
| SLVT cells | 25% or less | 0.2% | 0.4% | 0.4% |
| utilization | 52% at the floorplan | 52.6% | 52.6% (1.0's floorplan; sign-off reads 54.4% of the core placed, against 54.2%) | 52.6% (1.0's floorplan; sign-off 54.4%) |
| cells | about 50,000 (plan 70,000) | 69,197 at synthesis, 74,572 placed | 69,546 at synthesis, 75,528 placed (1,061 added, 105 removed, none moved or resized) | 69,546 at synthesis, 75,528 placed (none added, removed, moved or resized; 16 nets rerouted) |
| outline | 1.5:1, keep-out 20 x 20 um, die at most 46,428 um2 | die 262.926 x 176.58 um (46,427.5 um2) | the same; pins, pin order and outline frozen | the same; base layers, pins, pin order and outline frozen |
| power, workload | | 54.9 mW at TT | 54.9 mW at TT | 54.9 mW at TT |
| IR drop | 3% per rail | 1.72% VDD (12.0 mV), 1.58% VSS | 1.72% VDD (12.0 mV) | 1.72% VDD (12.0 mV) |
| routing, DRC, LVS | clean | clean | clean | clean |
| equiv, rtl | final netlist matches | pass | pass, against 1.1's synthesis and its RTL | pass, against 1.2's synthesis and its RTL |
| electrical | slew 320 ps, capacitance per Liberty | no pin over at any corner | no pin over at any corner | no pin over at any corner |
| mutants | 85% of 30, 70% of 20 control | 90.0%, 100% | 90.0%, 95% (the survivor proved equivalent by the project, section Open) | 90.0%, 95% (the same draw and survivors as 1.1) |
| coverage | 90% lines and branches | 100% | 100% | 100% |
| scan | 16 chains | 16 chains of 533 to 556 flops shift | the same chains (scan description equal to 1.0's) | the same chains (scan description equal to 1.0's) |
| spare cells | a group within about 30 um of every logic cell | | 36 groups, 468 cells and 72 ties, 60.89 um2, 26.3 um at most | none used; all 36 groups free |
| pin access of the abstract | every signal pin reached | 572 of 572, 0 violations (R10) | 572 of 572, 0 violations | 572 of 572, 0 violations |

## Release 1.0

Release 1.0 is commit 2c7b5ec. Its RTL, constraints, flow, sign-off
configuration, tests and runs/signoff.csv are those of 6e62047, where run R9,
`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in one invocation in a fresh
clone with an empty build folder, ended `SIGNOFF PASS bme: 28 passed` with
the own checks passing (runs/R9_release_from_empty.rst); with the release
bars it passed 29. Its layout is rebuilt from this checkout: rtl/, tb/,
model/, tests/cases/ and the flow that builds it are unchanged, so `make
finish views` gives release 1.0's layout and views, and `signoff run
signoff/bme.toml` signs it off (R10, runs/R10_release_rebuilt.rst).

The release commit cannot change, and two faults stand in it. Its RTL
elaborates at `SAMPLES_PER_CYCLE` 9 to 15 without an error and then gives
wrong vectors, costs and SADs, and the unread-input waiver of its sign-off
configuration (`cmd_data[4*]`, `cmd_data[5*]`) also matches `cmd_data[4]`
and `cmd_data[5]`, which are fields. This checkout stops elaboration at
every size but 16 and 8 and names the waived bits 40 to 61 one by one; the
synthesised netlist is the release's, apart from the source paths in its
attributes (R14).

## Revision 1.1

Revision 1.1 carries `sad`, bits 58:44 of the result word: the decimated SAD
of the candidate whose cost is in bits 43:28, so that cost less sad is that
candidate's rate term (doc/interface.rst, Result word). It keeps release 1.0's
pins, outline, abstract (its LEF is 1.0's byte for byte) and scan chains,
and adds spare cells for metal-only fixes. It is built as follows, each step
a make target that redoes when its inputs' content changes:

* `make rev1_1-src` applies the patches in eco/rev1_1/ (RTL, model, bench) to
  a copy of rtl/, tb/ and model/ in build/rev1_1/src/; 1.1's cases are in
  tests/cases/rev1_1/ and its design description in eco/rev1_1/design.json;
* `make rev1_1-synth` synthesises the patched RTL with release 1.0's script;
* `make rev1_1-eco` starts from release 1.0's routed database after its ECO
  rounds and before fill (copied to build/rev1_1/start.odb), copies the fan-in
  cones of the registers that the patch changes (eco/rev1_1/cones.py), sweeps
  the dead gates, places and sizes the new cells in free sites with every
  cell of 1.0 locked, places the spare cells (eco/rev1_1/spares.tcl), routes
  the changed nets with release 1.0's ECO route, extracts, measures skew,
  memory leads and gating, and fills; `make rev1_1-finish` writes the GDS;
* `make rev1_1-views` writes the hand-off views into build/rev1_1/views/;
* `signoff run signoff/bme_rev1_1.toml` signs it off with the locked limits,
  a `[frozen]` table against the start database, equivalence with the
  resynthesised netlist and the rtl check against the patched RTL.

`make signoff` runs both releases: release 1.0's flow, views, sign-off and own
checks, then revision 1.1's ECO, views, sign-off and own checks
(`rev1_1-xcheck`, `rev1_1-scan-sim`, `rev1_1-own-checks`,
`rev1_1-views-check`, `rev1_1-pin-access`).

Revision 1.1 is release 1.1, commit 8987620: its RTL patch, ECO
scripts and sign-off configuration are those of 49a2fce, where run R11 ran,
and the later commits add records, documents, pictures, the window of
`make rev1_1-images` and the figures that `--record` wrote to
runs/signoff.csv. Verdict on R11 (runs/R11_revision_1_1_eco.rst):
`signoff run signoff/bme_rev1_1.toml -j 8 --record` ended
`SIGNOFF PASS bme_rev1_1: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record` in 19 min 47 s (peak 11.2 GB), and every own check
passed on 1.1's layout (`rev1_1-xcheck`, `rev1_1-scan-sim`,
`rev1_1-own-checks`, `rev1_1-views-check`, `rev1_1-pin-access`). Frozen
figures against release 1.0's routed database: 1,061 cells added (521 copied
and sized, 540 spare and tie cells), 105 removed (the swept gates, each
listed), none moved or resized, 1,136 nets rerouted. Release 1.0's own checks
with this commit's scripts pass on R10's layout. Release 1.1 is commit
8987620; CI (`bash .ci/run` on a clean clone with an empty HOME and CI=true)
passed on it with 7 passed, 0 failed, in 19 min 1 s on an otherwise idle
machine, close to the 20-minute aim (ci-rev1_1 and the longer proofs add
about 4 and 2 minutes to the functional checks). The commits after it
change only this README. Release 1.1's commit carries the two faults of
release 1.0's commit (section Release 1.0), in its RTL patch's base and in
signoff/bme_rev1_1.toml; this checkout builds it with both mended.

## Revision 1.2

Revision 1.2 carries `last_winner`, bits 62:59 of the result word: the index
of the candidate that won the last iteration, which tests L0, so it is L0's
last step (doc/interface.rst, Result word). It says nothing about L1 and is
not a convergence flag; bit 63 stays zero. It is a metal-only fix on release
1.1's final layout: no cell is added, removed, moved or resized, fillers and
spares included. It is built as follows:

* `make rev1_2-src` applies 1.1's patches and then those in eco/rev1_2/ (RTL,
  model, bench) to a copy in build/rev1_2/src/; 1.2's cases are in
  tests/cases/rev1_2/;
* `make rev1_2-synth` synthesises the patched RTL with release 1.0's script;
* `make rev1_2-cut` compares 1.1's and 1.2's syntheses and 1.1's final
  netlist by simulation (eco/rev1_2/cut.py): each changed register's cone is
  cut where 1.1's layout carries the same signal, matched against 1.1's own
  gates with an input on a tie, and whatever is left is mapped onto the spare
  gate types;
* `make rev1_2-eco` first holds 1.1's final database to the digest of its
  released base layers (`make base-check-rev1_1`, eco/base/), reads every
  path from the winner registers, moves the tied inputs to the nets that
  carry the new signal, or binds spares to the group with the least wire
  (eco/rev1_2/bind.tcl), routes the touched nets with release 1.0's ECO
  route, extracts, reads the paths again and measures skew, memory leads and
  gating; `make rev1_2-finish` writes the GDS and `make rev1_2-views` the
  views, whose LEF and scan description `make rev1_2-views-same` compares
  with 1.1's and 1.0's;
* `signoff run signoff/bme_rev1_2.toml` signs it off with the locked limits,
  a `[frozen]` table that keeps base layers, placement, pins, pin order and
  outline against 1.1's final database, equivalence with 1.2's synthesis and
  the rtl check against the patched RTL.

Release 1.1's ECO now also waits for `make base-check-rev1_0`, which holds
its start to the digest of release 1.0's routed database; the scripts that
build 1.0 and 1.1 are unchanged.

The eight flops of bits 62:59 exist in 1.1's layout, and so do the gates
that take the incoming bits: release 1.0 was synthesised with those bits at
zero and kept each zero as a tie cell on one gate input. The fix moves those
eight inputs onto buffered copies of the winner bits (doc/integration.rst,
Revision 1.2); no spare cell is used. Verdict on R12
(runs/R12_revision_1_2_metal_fix.rst), on R11's database: `signoff run
signoff/bme_rev1_2.toml -j 8 --record` ended `SIGNOFF PASS bme_rev1_2: 29
passed; not applicable: antenna, rebuilt, levels, faults, record` in 24 min
54 s (peak 11.4 GB), with frozen figures of 0 cells added, removed, moved and
resized and 16 nets rerouted, and every own check of 1.2 passed
(`rev1_2-xcheck`, `rev1_2-scan-sim`, `rev1_2-own-checks`,
`rev1_2-views-check`, `rev1_2-pin-access`, `rev1_2-views-same` and its
fault, `base-check-bad`). The ECO stage took 53 min (its route 35 min 23 s,
peak 34.5 GB).

The figures of revision 1.2 come from R12, which ran the scripts of ab444a1
(its path readings into the changed registers were added there and run by
hand on R12's databases, runs/R12_revision_1_2_metal_fix.rst). CI (`bash
.ci/run` on a clean clone of ab444a1 with an empty HOME and CI=true) passed
with 8 passed, 0 failed, in 15 min 30 s on an otherwise idle machine, the
functional checks in two lanes beside the flow. R14 built and signed it off
again from an empty build folder with the size check and the narrowed
waiver, with the same figures. Release 1.2 is not tagged: the release check
of the three releases in one invocation has not passed (section Open). CI
on d221b53 (`bash .ci/run` on a clean clone, empty HOME, CI=true, beside
R14's flow at nice 19): 9 passed, 0 failed, in 12 min 1 s; the later
commits change only the order of `make signoff`, documents and records. The commits after ab444a1 change only this README,
the run records (R12, R13) and the review table's CI figure.

## Closed

* Release 1.0, signed off on R9 and rebuilt on R10 with the same figures:
  specification, model, RTL of every unit at full size, the self-checking
  bench of twelve runs, the flow from RTL to GDS with stages that redo on
  content changes, the ECO rounds on the routed database, the hand-off views,
  and the own checks (each seen to fail on a broken input). The details stand
  in the R9 record and in the documents.
* Revision 1.1's field: specified (doc/interface.rst, doc/plan.rst), in the
  model and its tests, checked by 1.1's bench in every result of every run
  (`make rev1_1-bench-bad` shows the bench stopping on release 1.0's RTL, and
  `make rev1_1-sad-bad` on a copy with sad bit 14 held at zero), with
  coverage of 100% and mutants of 90% over all modules (ci-rev1_1).
* Release 1.0's CI and sign-off pass from the same checkout (its rtl/, tb/,
  model/ and tests/cases/ are unchanged); CI runs both benches.
* The ECO as a scripted stage (`make rev1_1-eco`): cones copied and swept,
  copied cells sized before routing with 1.0's cells held, spare cells
  placed, changed nets routed to zero violations in one attempt, fill,
  finish and views (R11).
* Spare cells: 36 groups, 468 cells and 72 ties, 60.89 um2, every logic cell
  within 26.3 um of a group (R11); picture in runs/bme_rev1_1_spares.png.
* The abstract: 1.1's LEF equals 1.0's byte for byte, and the pin-access trial
  (`make pin-access`) reaches all 572 signal pins from both edges with no
  router violation on it (R11) and on 1.0's (R10).
* The own checks leave spare cells out by rule and print the count (72 spare
  flops on 1.1), and still fail on their bad inputs, including a flop tied
  like a spare but not named as one; the chain check now fails on a plain
  flop outside the reset synchronizer.

* Revision 1.2's field: specified (doc/interface.rst, doc/plan.rst), in the
  model and its tests, with the review's L1 case and each index 0 to 8
  winning the last iteration in the cases, checked by 1.2's bench in every
  result of every run (`make rev1_2-bench-bad` stops it on 1.1's RTL, `make
  rev1_2-winner-bad` on a copy with bit 62 held), coverage 100% and mutants
  90.0% and 95% (ci-rev1_2, the draw and survivors of 1.1, whose proofs pass
  on 1.2's RTL with `make rev1_2-formal`).
* The released bases: digests of release 1.0's routed database (R10) and of
  release 1.1's final database (R11) in eco/base/, checked ahead of each ECO
  stage (`make base-check-rev1_0`, `base-check-rev1_1`); a copy with one
  filler moved by one site fails (`make base-check-bad`).
* The metal-only fix as a scripted stage (`make rev1_2-eco`, R12): the cones
  cut by simulation where 1.1's layout carries the same signal, eight inputs
  of 1.1's own gates moved off their tie cells onto buffered copies of the
  winner bits, 16 nets rerouted to zero violations, every path from the
  winner registers read before and after; sign-off's frozen check reads no
  cell added, removed, moved or resized with the base layers kept.
* Release 1.2's views: LEF, bme_scan.def and bme_scan.stil equal 1.1's and
  1.0's byte for byte (`make rev1_2-views-same`, which fails on a copy with
  one pin shifted), pin access 572 of 572 pins (R12).
* CI runs the functional checks in two lanes beside the flow: 8 passed, 0
  failed, in 15 min 30 s on ab444a1, against 19 min 1 s on 1.1 in one lane.

* Sizes: the four modules that divide `SAMPLES_PER_CYCLE` by 8
  (bme_sequencer, bme_shuffle, bme_window_banks, bme_lane) stop elaboration
  at every size but 16 and 8, in rtl/ and in both revisions' patched copies.
  `make size-check` elaborates at 12 in Verilator and read_slang, and fails
  on the RTL before the check (3425835). The netlists of all three releases
  are unchanged (R14).
* The unread-input waiver of the three configurations names bits 40 to 61
  of `cmd_data` one by one, and sign-off's structure check passes with it on
  all three layouts (R14).
* The interface's search bound counts from a port event, holds with no
  forced fill write (each adds a cycle) and gives 160 cycles at size 8, and
  the ready of a loader behind a waiting row and the jobs that the command
  port takes while results are held are specified (doc/interface.rst).

## Open

* The release check of the three releases in one `make signoff` has not
  passed. In R14 the kernel's out-of-memory killer stopped 1.2's ECO route
  (31.8 GB) while 1.1's sign-off ran beside it, after 1.0 and 1.1 had
  signed off; 1.2 was then built and signed off by separate commands on the
  same build folder. `make signoff` now runs no sign-off beside a route (the
  three sign-offs together after 1.2's views); that order has not run. At
  R14's stage times its serial path is about 6 h 45 min at 8 threads, longer
  than a session allows with time left to land, so the check needs a build
  folder that outlives a session or a shorter chain.
* `SAMPLES_PER_CYCLE` takes 16 and 8 only, where the requirements accept 8
  to 16. Every other size stops elaboration with an error (`make
  size-check`). Release 1.0's and 1.1's commits elaborate 9 to 15 without
  an error and give wrong results there (sections Release 1.0 and Revision
  1.1).
* Revision 1.2 uses no spare cell, where the plan has the spares carry the
  new logic. A binding on the spares alone (R12, first attempt: 24 gates in
  six groups 20 to 105 um from the result registers) missed setup by
  159.8 ps at SS on the paths from `res_ready`; the fix then took 1.1's own
  gates, whose inputs for bits 62:59 sat on tie cells. The spare binding
  stays in the scripts for a change that no gate of the layout can take, and
  has run on that attempt only.
* The winner copies that now also reach the result port (about 50 um more
  wire each) feed the sequencer and the banks' address registers too: 57
  endpoints lost more than 5 ps at SS, at most 88.1 ps, and the worst of
  them keeps 221.2 ps (R12, runs/R12_revision_1_2_metal_fix.rst).
* R11's build folder was emptied once during R12 by a rerun of 1.1's ECO
  stage: the rule of 1.1's cones in eco/rev1_1/rev1_1.mk compares the dates of
  two scripts, which a new checkout makes newer than an old build folder. It
  is left as released; R11's routed database was put back from its
  round-check copy and refilled, and its digest equals R11's.
* The rtl check of 1.2 rests on random cycles for 2 of 28,759 compare points
  (`result_port.res_data[63]`, `result_port.tail_q[72]`, bit 63 of both
  entries), by its note.
* Control mutants of 1.1 and 1.2 read 95% (19 of 20) in sign-off, against 100% in
  release 1.0: the command's own proof of mutant 95 (`reset` inverted in
  the enable of the clear of block 7's pair count) ran out of time on 1.1's
  RTL, where it finished in 4.4 s on 1.0's. The project's proof
  (`make formal`, formal-block_release) shows it equivalent at the ports on
  both RTLs (doc/verification.rst).
* The ECO runs one round. Release 1.0's repair rounds stop with the cells of
  1.0 held (RSZ-3006 in R11's first attempt), so a miss that shows only after
  the route has no repair round; the copied cones are sized before routing
  instead.
* The review's fault E1 did not occur: the flops of bits 58:44 exist in
  release 1.0 as scan flops, so no flop was copied and the chains kept their
  lengths. The ECO has no scan swap and splice step; cones.py stops with an
  error on a cone that would copy a flop.
* The pin-access trial used OpenROAD's router alone, with ports in front of
  the pins; a router that takes an obstruction over a pin as a short would
  flag every pin (doc/handoff.rst, Known limits).
* From release 1.0, unchanged: sign-off checks some items only in part, by
  its notes (rtl with `scan_en` at 0 and without the scan outputs, 40 of
  28,797 compare points on random cycles; drc on 98 of 486 windows; no LVS
  deck; SRAM timing and power from typical-only views); global placement
  reverts to its least congested snapshot (G2); the first ECO route of 1.0
  meets the marker at bank 2's edge in every run (R7 to R10), mended by a
  second attempt; small pieces of code are repeated (the duplicates tool:
  net walks in flow/checks and flow/cts_post.tcl, netlist writing, chain
  wiring, the ECO's report count, tests/formal's maps, the two RTL loaders'
  block bookkeeping and the SRAM wrappers). Revision 1.2 repeats 1.1's
  scripts, which stay as released, in three places: the copy and synthesis
  rules of eco/rev1_2/rev1_2.mk, the endpoint comparison of cut.py and the
  wire removal of bind.tcl.

## Tools

The project needs the machine's `signoff` command, which is the sign-off. Only
`SIGNOFF PASS` counts as signed off. It also needs OpenROAD-flow-scripts with
the asap7 platform ($FLOW_HOME), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, SymbiYosys with yices, and Python 3 with pytest.

## Use

| command | does |
|---|---|
| `make ci` | the test command: model tests, `signoff --only lock,design,bench,coverage,mutants` on the three releases, the four-state Icarus run and its fault, the proofs, the flow to placement (without its timing- and routability-driven modes), `signoff --early` on the placed database and the floorplan check with its fault |
| `make bench` | every bench run on the RTL, outside sign-off |
| `make size-check` | elaboration at `SAMPLES_PER_CYCLE` 16 and 8 passes and at 12 stops with the RTL's size error, in Verilator and read_slang; `rev1_1-size-check` and `rev1_2-size-check` on the patched copies |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | flow stages under build/flow, redone when their inputs' content changes; `route` is the detailed route, `eco` the rounds of extraction, repair, reroute and check on the routed database (flow/eco*.tcl, `ECO_ROUNDS`), then the filler cells |
| `make signoff` | the three releases in one invocation: release 1.0's flow to GDS and views beside the revisions' syntheses; revision 1.1's ECO, finish and views beside the own checks of 1.0 (`xcheck`, `scan-sim`, `own-checks`, `views-check`); revision 1.2's beside those of 1.1 (`rev1_1-xcheck`, `rev1_1-scan-sim`, `rev1_1-own-checks`, `rev1_1-views-check`, `rev1_1-pin-access`); then the three sign-offs together beside the own checks of 1.2 (`rev1_2-xcheck`, `rev1_2-scan-sim`, `rev1_2-own-checks`, `rev1_2-views-check`, `rev1_2-pin-access`, `rev1_2-views-same` and its fault, `base-check-bad`); no sign-off beside a route; stage times in build/own/signoff/times.txt |
| `make rev1_1-src`, `rev1_1-synth`, `rev1_1-eco`, `rev1_1-finish`, `rev1_1-views` | revision 1.1: the patched copy, its synthesis, the ECO on release 1.0's routed database, the GDS and the views, under build/rev1_1 |
| `make rev1_1-bench`, `rev1_1-model`, `rev1_1-cases`, `rev1_1-formal` | revision 1.1's bench, model tests, cases (written into tests/cases/rev1_1/) and proofs; `ci-rev1_1` is its part of CI |
| `make pin-access` | the pin-access trial of the abstract (`PIN_ACCESS_LEF`; `pin-access-bad` must fail) |
| `make rev1_1-images` | pictures of 1.1's layout: signal routing over the cells, and the spare groups |
| `make rev1_2-src`, `rev1_2-synth`, `rev1_2-cut`, `rev1_2-eco`, `rev1_2-finish`, `rev1_2-views`, `rev1_2-images` | revision 1.2: the patched copy, its synthesis, the cut cones, the metal-only ECO on release 1.1's final database, the GDS, the views and the pictures, under build/rev1_2 |
| `make rev1_2-bench`, `rev1_2-model`, `rev1_2-cases`, `rev1_2-formal`, `rev1_2-bench-bad`, `rev1_2-winner-bad` | revision 1.2's bench, model tests, cases (written into tests/cases/rev1_2/), proofs and the bench's two faults; `ci-rev1_2` is its part of CI |
| `make base-check-rev1_0`, `base-check-rev1_1` | the start of each ECO against the digest of the released base (eco/base/); `base-check-bad` must fail on a copy with one filler moved by one site |
| `make power` | power of the finished layout by class and unit, on the workload, idle and a long stall, at SS, TT and FF (doc/power.rst); `make power-guard` measures the lane operand hold |
| `make formal` | port-equivalence proofs of the surviving mutants (`make formal-bad` must fail) |
| `make views` | the hand-off views under build/views (doc/handoff.rst) |
| `make flow-image` | the layout picture of the placed design, or of `IMAGE_DB` |
