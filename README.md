# bme

bme is the bi-prediction joint motion search engine of a mobile HEVC encoder
SoC. It refines the integer-pel vector pair of one 16 x 16 luma block at a time
in nine SAD lanes, six iterations per search, and returns the refined pair and
its cost to mode decision. It is one flat hard macro in ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C), with eight fakeram7_64x256 window banks and one fakeram_256x128
CTU memory.

![routed bme](runs/bme_routed.png)

The specification is in doc/: the plan with the search, pipeline, floorplan and
clocking (doc/plan.rst), the ports and words (doc/interface.rst), the
integration notes (doc/integration.rst) and the review table
(doc/design_review.rst).

## Status

The design is not signed off. Run R6 (runs/R6_leaf_split_eco_rounds.rst)
built the layout from an empty build folder with one command, `make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`, at commit 9144c91 (3 h 38 min, peak
33.1 GB), with the tree's late leaves split and two ECO rounds. That
sign-off run ended `SIGNOFF FAIL bme (not signed off): 26 passed; failed:
slack; open: electrical`, where the only slack failure was the pending row
for setup with nothing left under it, and every own check passed. With the
pending rows rewritten to R6's figures (the setup and skew rows removed, the
slew row renewed), `signoff run signoff/bme.toml -j 8` on the same build
ended `SIGNOFF OPEN bme (not signed off): 28 passed; open: electrical` in
21 min, with the record check passing against runs/signoff.csv, which the
first run wrote. Figures below are from R6's sign-off runs and its own checks
unless marked.

Run R7 (runs/R7_eco_func_mode_wire_rc.rst) took the ECO change that targets
R6's slew misses through the same stages. After one ECO round its routed
database read no slew or capacitance pin over the limit in the flow's
extraction (R6: 19), setup -1.1 ps on one endpoint in the functional mode and
hold +1.0 ps at FF. Its route then ended with one M3 spacing marker at the
edge of bank 2 in each attempt, so the stage stopped and R7 has no finished
layout or sign-off run. The flow at the head of main is R7's, which stops
there as well.

| target | specification | measured | run |
|---|---|---|---|
| search length | 110 cycles or fewer | 109 | R6 sign-off, bench |
| block time, two pairs | 256 cycles or fewer | 215 | R6 sign-off, bench |
| setup, func | met at 1,000 ps | +6.4 ps at SS, +189.2 at TT, +233.3 at FF | R6 sign-off |
| setup, shift | met at 100 MHz | +458.8 ps at SS | R6 sign-off |
| hold, func | met | +13.1 ps at SS, +11.2 at TT, +1.5 at FF | R6 sign-off |
| skew, all flops | 80 ps or less | 75.2 ps at SS, 57.7 ps at FF | R6, `make own-checks` |
| sign-off clock skew, port skew, clock slew | port skew 50 ps, clock slew 60 ps | 68.0 ps, 25.1 ps, 41.9 ps | R6 sign-off |
| memory clock lead at FF | 40 ps or more | 51.3 to 75.2 ps | R6, `make own-checks` |
| clock-gated flops | 85% or more | 97.2% | R6, `make own-checks` |
| SLVT cells | 25% or less | 0.2% | R6, `make own-checks` |
| utilization | 52% at the floorplan | 52.6% | R6, `make own-checks` |
| cells | about 50,000 (plan 70,000) | 69,197 at synthesis, 74,381 placed | R6 sign-off |
| outline | 1.5:1, keep-out 20 x 20 um, die at most 46,428 um2 | die 262.926 x 176.58 um (46,427.5 um2) | R6 sign-off |
| power, workload | | 54.8 mW at TT (memories 31.5 at the specification's figure, clock tree 5.2, leakage 1.2) | R6 sign-off |
| IR drop | 3% per rail | 1.72% VDD (12.0 mV), 1.58% VSS | R6 sign-off |
| routing, DRC, LVS | clean | clean (DRC on the deck's judged windows; asap7 has no LVS deck, metal traced to cell pins) | R6 sign-off |
| rtl | final netlist matches the RTL | pass, every register and macro input | R6 sign-off |
| electrical | slew 320 ps, capacitance per Liberty | 12 pins over in slew at SS (worst 413.7 ps), none in capacitance | R6 sign-off |
| mutants | 85% of 30, 70% of 20 control | 90.0%, 100% | R6 sign-off |
| coverage | 90% lines and branches | 100% | R6 sign-off |
| scan | 16 chains | 16 chains shift | R6, `make scan-sim` |

Power by class and unit from `make power` on R6's layout: 49.1 mW at TT on
the workload, 6.1 mW idle, 7.8 mW in a long stall (R6 record). The tables
by unit and the lane operand hold in doc/power.rst are of R4's layout.

## Closed

* Specification, reference model, RTL of every unit at full size, and the
  self-checking bench of twelve runs, which passes on the RTL. The stalls run
  shows a forced write colliding with a read on each of the eight banks,
  each costing exactly one stall cycle (design review K1).
* The flow from RTL to GDS with stages that redo on content changes, and the
  hand-off views (`make views`, checked by `make views-check`), with timing
  models at SS, TT and FF and the scan chains as DEF and STIL.
* `make signoff` from an empty build folder in one invocation, 3 h 38 min at
  8 threads (R6); placement repeats byte for byte between runs at the same
  thread count (R5 and R6).
* Setup at every corner and mode (R6: +6.4 ps at SS), after two ECO rounds
  on the routed database, each ending with the router at zero.
* Skew across all flops at SS and FF (75.2 and 57.7 ps), after splitting the
  tree leaves that stood away from their gates (R5: 80.8 ps at SS).
* The rtl check: every flop keeps its RTL name.
* Detailed routing to zero violations, and sign-off's routing, drc and lvs
  checks clean.
* Memory clock leads of 51.3 ps or more at FF.
* Global route without overflow and with setup met at SS before extraction.
* The power grid (1.72% at sign-off), hold at every corner, port skew and
  clock slew.
* Surviving mutants: each has a test that kills it or a proof of port
  equivalence by k-induction (`make formal`, failing on bad copies with
  `make formal-bad`); `setup_pending` never cleared is proved with the
  datapath registers tracked (doc/verification.rst).
* The views' hold reading: their timing sessions drop the driving cells, so
  an input switches with no slew there, and hold on a fill input reads
  -8.0 ps at SS on R5 against sign-off's +12.5 ps on the same path
  (doc/handoff.rst).
* The own checks, each seen to fail on a broken input.
* CI (`bash .ci/run`): 6 passed, 0 failed, 762 s on a clean clone of 89af60e
  with an empty HOME and CI=true.

## Open

Each miss is a row of signoff/pending with its R6 figure.

* Slew: 12 pins over 320 ps at SS (10 at TT, 11 at FF), worst
  `sequencer/tested_shift[19]/D` at 413.7 ps (R6; R5: 1 pin). They sit on
  long wires behind buffers that R6's ECO added, estimated from placement
  and slower once routed, and on the test-enable tree that it cloned to
  repair `scan_en` paths that sign-off holds constant. The ECO now repairs
  setup in the functional mode and estimates the nets that its slew repair
  makes at 1.5 times the resistance and twice the capacitance (measured on
  R6 by flow/probes/wire_rc.tcl). R7 shows 0 slew pins after one round in
  the flow's extraction, not yet at sign-off.
* The ECO's route stops on one M3 spacing marker between bank 2's bottom
  edge and its read data net `window_banks/read_data[1373]`, which the
  router rerouted as a neighbour of changed nets (R7, three attempts, each
  ending at one marker). Until that is fixed, `make signoff` stops in the
  ECO stage. The next step is to keep ECO reroutes off the memories' edges
  and try it on R7's routed database before a full run (R7 record, Next).
* Global placement still reverts to its least congested snapshot (run G2:
  three trials, none reaches the target).
* The power tables by unit in doc/power.rst and the timing and clock
  figures of doc/integration.rst are of R4's layout; R6's power totals are
  in its record. The pin table and the scan chains are R6's.
* Release 1.0 is not made, since the design is not signed off.
* Small pieces of code are repeated (the duplicates tool, against 010e3bd):
  the net walks of flow/checks/clock_gating.tcl, flow/checks/macro_lead.tcl
  and flow/cts_post.tcl, the netlist writing of flow/views/netlist.tcl and
  tests/scan/write_netlist.tcl, and the chain wiring of flow/scan_stitch.tcl
  and flow/scan_restitch.tcl.

## Tools

The project needs the machine's `signoff` command, which is the sign-off. Only
`SIGNOFF PASS` counts as signed off. It also needs OpenROAD-flow-scripts with
the asap7 platform ($FLOW_HOME), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, SymbiYosys with yices, and Python 3 with pytest.

## Use

| command | does |
|---|---|
| `make ci` | the test command: model tests, `signoff --only lock,design,bench,coverage,mutants`, the four-state Icarus run and its fault, the flow to placement (without its timing- and routability-driven modes), `signoff --early` on the placed database and the floorplan check with its fault |
| `make bench` | every bench run on the RTL, outside sign-off |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | flow stages under build/flow, redone when their inputs' content changes; `route` is the detailed route, `eco` the rounds of extraction, repair, reroute and check on the routed database (flow/eco*.tcl, `ECO_ROUNDS`), then the filler cells |
| `make signoff` | the flow to GDS, the views, `signoff run signoff/bme.toml`, then the own checks: `xcheck`, `scan-sim`, `own-checks`, `views-check` |
| `make power` | power of the finished layout by class and unit, on the workload, idle and a long stall, at SS, TT and FF (doc/power.rst); `make power-guard` measures the lane operand hold |
| `make formal` | port-equivalence proofs of the surviving mutants (`make formal-bad` must fail) |
| `make views` | the hand-off views under build/views (doc/handoff.rst) |
| `make flow-image` | the layout picture of the placed design, or of `IMAGE_DB` |
