# bme

bme is the bi-prediction joint motion search engine of a mobile HEVC encoder
SoC. It refines the integer-pel vector pair of one 16 x 16 luma block at a time
in nine SAD lanes, six iterations per search, and returns the refined pair and
its cost to mode decision, and from revision 1.1 the winner's SAD as well. It
is one flat hard macro in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with eight fakeram7_64x256 window banks and one fakeram_256x128
CTU memory.

![routed bme](runs/bme_routed.png)

The specification is in doc/: the plan with the search, pipeline, floorplan and
clocking (doc/plan.rst), the ports and words (doc/interface.rst), the
integration notes (doc/integration.rst) and the review table
(doc/design_review.rst).

## Status

Release 1.0 is signed off (commit 2c7b5ec, section Release 1.0) and was
rebuilt on this machine from an empty build folder (run R10, at 1fdb5ad:
`SIGNOFF PASS bme: 28 passed`, own checks pass, R9's figures to the last
digit, 4 h 13 min at 8 threads, peak 33.8 GB). Revision 1.1 adds the winner's
SAD to the result word and spare cells, as an ECO on release 1.0's routed
layout (section Revision 1.1). Run R11 built it on R10's build folder at
49a2fce and signed it off: `SIGNOFF PASS bme_rev1_1: 29 passed`, with every
own check passing on its layout. Figures below are from R9's
sign-off (release 1.0; R10 reads the same) and R11's (revision 1.1) unless
marked.

| target | specification | release 1.0 (R9, R10) | revision 1.1 (R11) |
|---|---|---|---|
| search length | 110 cycles or fewer | 109 | 109 (R11 sign-off, bench) |
| block time, two pairs | 256 cycles or fewer | 215 | 215 |
| setup, func | met at 1,000 ps | +11.0 ps at SS, +163.5 at TT, +219.3 at FF | +11.0 ps at SS, +160.0 at TT, +206.8 at FF |
| setup, shift | met at 100 MHz | +458.8 ps at SS | +458.8 ps at SS |
| hold, func | met | +12.8 ps at SS, +14.0 at TT, +1.8 at FF | +13.2 ps at SS, +14.7 at TT, +1.3 at FF |
| skew, all flops | 80 ps or less | 76.3 ps at SS, 58.0 ps at FF (`make own-checks`) | 76.1 ps at SS, 57.8 ps at FF (`make rev1_1-own-checks`, 72 spare flops left out) |
| sign-off clock skew, port skew, clock slew | port skew 50 ps, clock slew 60 ps | 69.5 ps, 26.0 ps, 41.8 ps | 69.3 ps, 25.9 ps, 41.8 ps |
| memory clock lead at FF | 40 ps or more | 51.2 to 74.9 ps | 51.5 to 75.1 ps |
| clock-gated flops | 85% or more | 97.2% | 97.2% (spare flops left out) |
| SLVT cells | 25% or less | 0.2% | 0.4% |
| utilization | 52% at the floorplan | 52.6% | 52.6% (1.0's floorplan; sign-off reads 54.4% of the core placed, against 54.2%) |
| cells | about 50,000 (plan 70,000) | 69,197 at synthesis, 74,572 placed | 69,546 at synthesis, 75,528 placed (1,061 added, 105 removed, none moved or resized) |
| outline | 1.5:1, keep-out 20 x 20 um, die at most 46,428 um2 | die 262.926 x 176.58 um (46,427.5 um2) | the same; pins, pin order and outline frozen |
| power, workload | | 54.9 mW at TT | 54.9 mW at TT |
| IR drop | 3% per rail | 1.72% VDD (12.0 mV), 1.58% VSS | 1.72% VDD (12.0 mV) |
| routing, DRC, LVS | clean | clean | clean |
| equiv, rtl | final netlist matches | pass | pass, against 1.1's synthesis and its RTL |
| electrical | slew 320 ps, capacitance per Liberty | no pin over at any corner | no pin over at any corner |
| mutants | 85% of 30, 70% of 20 control | 90.0%, 100% | 90.0%, 95% (the survivor proved equivalent by the project, section Open) |
| coverage | 90% lines and branches | 100% | 100% |
| scan | 16 chains | 16 chains of 533 to 556 flops shift | the same chains (scan description equal to 1.0's) |
| spare cells | a group within about 30 um of every logic cell | | 36 groups, 468 cells and 72 ties, 60.89 um2, 26.3 um at most |
| pin access of the abstract | every signal pin reached | 572 of 572, 0 violations (R10) | 572 of 572, 0 violations |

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
change only this README.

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

## Open

* The release check for both releases in one invocation from an empty build
  folder has not been run. R10 (release 1.0, one invocation from empty,
  4 h 13 min) and R11 (revision 1.1, on a copy of R10's build folder) ran
  apart; together their stages take about 5 h 40 min at 8 threads (R10 4 h 13 min, and R11's stages about
  1 h 25 min) on this
  machine, which was shared with other runs during R10.
* Control mutants of 1.1 read 95% (19 of 20) in sign-off, against 100% in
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
  block bookkeeping and the SRAM wrappers).

## Tools

The project needs the machine's `signoff` command, which is the sign-off. Only
`SIGNOFF PASS` counts as signed off. It also needs OpenROAD-flow-scripts with
the asap7 platform ($FLOW_HOME), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, SymbiYosys with yices, and Python 3 with pytest.

## Use

| command | does |
|---|---|
| `make ci` | the test command: model tests, `signoff --only lock,design,bench,coverage,mutants` on both releases, the four-state Icarus run and its fault, the flow to placement (without its timing- and routability-driven modes), `signoff --early` on the placed database and the floorplan check with its fault |
| `make bench` | every bench run on the RTL, outside sign-off |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | flow stages under build/flow, redone when their inputs' content changes; `route` is the detailed route, `eco` the rounds of extraction, repair, reroute and check on the routed database (flow/eco*.tcl, `ECO_ROUNDS`), then the filler cells |
| `make signoff` | both releases: the flow to GDS and the views of 1.0, revision 1.1's ECO, finish and views, `signoff run signoff/bme.toml` and `signoff run signoff/bme_rev1_1.toml`, then the own checks of 1.0 (`xcheck`, `scan-sim`, `own-checks`, `views-check`) and of 1.1 (`rev1_1-xcheck`, `rev1_1-scan-sim`, `rev1_1-own-checks`, `rev1_1-views-check`, `rev1_1-pin-access`) |
| `make rev1_1-src`, `rev1_1-synth`, `rev1_1-eco`, `rev1_1-finish`, `rev1_1-views` | revision 1.1: the patched copy, its synthesis, the ECO on release 1.0's routed database, the GDS and the views, under build/rev1_1 |
| `make rev1_1-bench`, `rev1_1-model`, `rev1_1-cases`, `rev1_1-formal` | revision 1.1's bench, model tests, cases (written into tests/cases/rev1_1/) and proofs; `ci-rev1_1` is its part of CI |
| `make pin-access` | the pin-access trial of the abstract (`PIN_ACCESS_LEF`; `pin-access-bad` must fail) |
| `make rev1_1-images` | pictures of 1.1's layout: signal routing over the cells, and the spare groups |
| `make power` | power of the finished layout by class and unit, on the workload, idle and a long stall, at SS, TT and FF (doc/power.rst); `make power-guard` measures the lane operand hold |
| `make formal` | port-equivalence proofs of the surviving mutants (`make formal-bad` must fail) |
| `make views` | the hand-off views under build/views (doc/handoff.rst) |
| `make flow-image` | the layout picture of the placed design, or of `IMAGE_DB` |
