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

The design is not signed off. The RTL, model and bench are complete, and the
block is placed at full size on its designed floorplan. The clock tree, routing,
GDS and the full `signoff run` are still open.

| target | specification | measured | run |
|---|---|---|---|
| search length | 110 cycles or fewer | 109 | bench `+test=workload`, signoff on b66cc5d |
| block time, two pairs | 256 cycles or fewer | 215 | bench `+test=workload`, signoff on b66cc5d |
| clock, SS 0.63 V 100 C | 1,000 ps | worst slack +33 ps after placement, ideal clock | P1 |
| cells | about 50,000 (plan) | 70,062 at first synthesis | P1 |
| utilization | 52% | 52% at floorplan | P1 |
| outline | 1.5:1 | die 262.926 x 176.58 um | P1 |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | signoff `--only mutants` |
| coverage | 90% lines and branches | 100% | signoff `--only coverage` |
| skew, gated share, SLVT share, IR drop | 80 ps, 85%, 25%, 3% | not measured yet | |

The placement figures come from run P1, with the RTL of commit d402d6e
(unchanged since) and the flow scripts as they stood just before b66cc5d,
whose bank channel was 26 um instead of 28. Run P1 is described in
runs/P1_first_placement.rst, and every run is listed in runs/README.md. The bench, coverage and mutant figures are from
`signoff run --only lock,design,bench,coverage,mutants` on b66cc5d.

## Closed

* Specification, reference model, RTL of every unit at full size, and the
  self-checking bench of twelve runs, which passes on the RTL.
* Coverage and mutant bars, and `signoff --early` on the placed database
  (lock, placement, exceptions, constrained and sdc in both modes).
* Placement at 1.0 GHz at SS with ideal clocks on the designed floorplan.

## Open

* Clock tree, routing, GDS and the whole `signoff run signoff/bme.toml` (checks
  beyond lock, design, bench, coverage and mutants have not been run).
* The planned size of 50,000 cells is corrected to 70,000 in the plan, because
  `SAMPLES_PER_CYCLE` = 8, the only way nearer, would break the 110-cycle search.
* Five mutants survive, each recorded in doc/verification.rst.
* The memory clock lead of the clock tree step (run C1), the feed points for
  the IR-drop analysis, the scan shift simulation and the skew, gated share and
  SLVT share scripts.
* During scan shift the memory clock gates open through scan_en while the
  memory enables are not masked by it, so memory contents may change in shift.
* The loaders, command port and result port have no explicit clock gates and
  rely on synthesis to infer them; the 85% gated-flop share is not measured.
* The CI run takes about 30 minutes, over its 20-minute aim, because the flow
  to global placement alone takes about 26.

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
| `make signoff` | the whole sign-off run |
