# bme

bme is the bi-prediction joint motion search engine of a mobile HEVC encoder
SoC. It refines the integer-pel vector pair of one 16 x 16 luma block at a time
in nine SAD lanes, six iterations per search, and returns the refined pair and
its cost to mode decision. It is one flat hard macro in ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C), with eight fakeram7_64x256 window banks and one fakeram_256x128
CTU memory.

![placed bme](runs/bme_placed.png)

The specification is in doc/: the plan with the search, pipeline, floorplan and
clocking (doc/plan.rst), the ports and words (doc/interface.rst), the
integration notes (doc/integration.rst) and the review table
(doc/design_review.rst).

## Status

The design is not signed off, and no full `signoff run` has been made yet.
The RTL, model and bench are complete, and the first full pass of the flow
(run R1) has been placed, clock-tree built and globally routed at full size on
the designed floorplan. Its detailed route had not converged when this was
written (49,397 violations after its first iteration, 11,500 after the second
and 9,994 after the third, mostly on M2), so there is no GDS yet. The RTL is frozen at
d871568, whose change to the memory clock-gate enables was the last that the
runs called for; a later RTL change needs a reason from a report, a review or
a failing test.

| target | specification | measured | run |
|---|---|---|---|
| search length | 110 cycles or fewer | 109 | signoff `--only bench` on d871568 |
| block time, two pairs | 256 cycles or fewer | 215 | signoff `--only bench` on d871568 |
| clock, SS 0.63 V 100 C | 1,000 ps | worst setup slack -65.0 ps at global route | R1 |
| hold, SS and FF | met | worst -12.4 ps at global route | R1 |
| cells | about 50,000 (plan 70,000) | 73,288 at synthesis, 89,749 after global route repair | R1 |
| utilization | 52% at the floorplan | 52.8% | own check on R1's floorplan |
| outline | 1.5:1, keep-out 20 x 20 um | die 262.926 x 176.58 um, core 258.606 x 172.26 um | R1 |
| skew, all flops | 80 ps or less | 110 ps at SS after the tree with clock wires estimated on M5 (240.5 ps in the own check, with the platform's wire estimate) | C2 |
| clock-gated flops | 85% or more | 99.1% | own check after the tree, R1 |
| SLVT cells | 25% or less | 0.4% | own check after the tree, R1 |
| memory clock lead at FF | 40 ps or more | -105 to 47 ps, estimated wires | own check after the tree, C2 |
| global route overflow | none | 0 | R1 |
| DRC | clean | 9,994 router violations after the third detailed iteration | R1 |
| IR drop, power | 3% per rail | not measured yet | |
| mutants | 85% of 30, 70% of 20 control | 26 of 30, 19 of 20 | signoff `--only mutants` on d871568 |
| coverage | 90% lines and branches | 100% (590 lines, 210 branches) | signoff `--only coverage` on d871568 |

Figures of run R1 come from the RTL of d46c07e and the flow of 2929e2e, whose
flow files are unchanged in 35843ed. The flow of the current commit differs
in three places, which run R2 took to global route: no clock gates on the
result registers, gated branches balanced after the tree, and the memory clock
gates moved up the tree one buffer per timing update. The RTL of d871568
also opens each memory's clock gate on a superset of its access. Neither has
been through detailed routing. Every run is listed in runs/README.md.

## Closed

* Specification, reference model, RTL of every unit at full size, and the
  self-checking bench of twelve runs, which passes on the RTL.
* Coverage and mutant bars, and `signoff --early` on the placed database.
* Placement, clock tree and global route of the full design with no overflow.
* The own checks that the sign-off command does not make, each seen to fail
  on a broken input: scan shift through all 16 chains (`make scan-sim`),
  skew, gated share, Vt mix, floorplan utilization and memory clock lead
  (`make own-checks`), the four-state run (`make xcheck`) and the hand-off
  views (`make views-check`, views built by `make views`). The scan shift
  passed on a placed database (16 chains of 486 to 487 flops), and the layout
  checks and views have run on a database after the clock tree, not yet on a
  routed one.
* IR-drop feed points: each rail at its 15 bump sites of a 54 um grid on the
  M9 straps (the plan, Power).
* Memory enables are held low during scan shift, so shift leaves the memory
  contents unchanged.

## Open

* Detailed routing, fill, GDS and the whole `signoff run signoff/bme.toml`
  with its verdict. Detailed routing of R1 had not converged at landing
  (9,994 violations after its third iteration, most on M2). Derating M2 and
  M3 more at global route did not converge (run G1), so the horizontal demand
  across the east bank pair, where read data, write data and the shuffle
  cross, must come down through the floorplan or the shuffle.
* Setup at 1 GHz misses on two paths. Each memory's clock-gate enable came
  from the loader's read pointer through the stall and the read-over-write
  choice (-80 ps at global route in R2, where the memory clocks lead). Since
  d871568 the gate opens on a waiting read or a waiting write for that memory,
  a superset of the access, while `ce_in` stays exact; the bench, coverage and
  mutants pass on it, but no flow run has taken it yet. `res_ready` loads the
  result registers in its own cycle from a 500 ps budget: -65 ps through their
  clock gates in R1, and -47 ps through their enable multiplexers in R2 after
  the tree, where the ungated result registers are clocked 100 ps before the
  port registers' mean (run R2). The tree step must balance the ungated flops
  too.
* Skew across all flops is over 80 ps, and the memory clock lead misses 40 ps
  at FF on most memories.
* Hold repair adds 5,900 to 9,100 buffers, most on scan paths between flops of
  differently gated branches.
* The CI run took 34 min 53 s on a clean clone of e3ccf91 with an empty HOME
  (5 passed, 0 failed, with R1's detailed route sharing the machine), over
  its 20-minute aim, because the flow to global placement alone takes about
  26 minutes.
* Five mutants survive, each recorded in doc/verification.rst.
* Two small pieces of code are repeated in shape: the net walk of
  flow/checks/clock_gating.tcl and flow/checks/macro_lead.tcl, and the netlist
  writing of flow/views/netlist.tcl and tests/scan/write_netlist.tcl.
* Equivalence, gate-level simulation, power, IR drop, DRC, LVS and the
  timing checks of sign-off have not been run on a layout.

## Tools

The project needs the machine's `signoff` command, which is the sign-off. Only
`SIGNOFF PASS` counts as signed off. It also needs OpenROAD-flow-scripts with
the asap7 platform ($FLOW_HOME), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout and Python 3 with pytest.

## Use

| command | does |
|---|---|
| `make ci` | the test command: model tests, `signoff --only lock,design,bench,coverage,mutants`, the four-state Icarus run and its fault, the flow to global placement, `signoff --early` on the placed database and the floorplan check with its fault |
| `make bench` | every bench run on the RTL, outside sign-off |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages under build/flow, redone when their inputs' content changes |
| `make signoff` | the flow to GDS, the views, `signoff run signoff/bme.toml`, then the own checks: `xcheck`, `scan-sim`, `own-checks`, `views-check` |
| `make views` | the hand-off views under build/views (doc/handoff.rst) |
| `make flow-image` | the layout picture of the placed design, or of `IMAGE_DB` |
