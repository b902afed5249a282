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

The design is not signed off. Run R3 of the frozen RTL (d871568) has gone
through every stage to GDS and through the whole `signoff run
signoff/bme.toml` (`make signoff`). Its first run ended SIGNOFF FAIL, with
rtl, structure, routing, ir, drc, lvs, slack, clocks and electrical failing;
the structure miss was mended at its cause, and every other miss stands in
signoff/pending with its figure. The second run, with that list, ended
`SIGNOFF OPEN bme (not signed off): 21 passed; open: rtl, routing, ir, drc,
lvs, slack, clocks, electrical`. The detailed route was limited to two router
iterations (0 and 1) so that a verdict could follow, and it left 16,553
violations; most misses follow from that, the rest from the clock tree's
skew. Figures below are from R3 (RTL d871568, flow dbc50ad to detailed route,
0d575cb for the ECO report and finish, sign-off configuration of this
landing); runs/signoff.csv holds its recorded figures. The RTL is frozen at
d871568 (doc/plan.rst, RTL freeze): a later RTL change needs a reason from a
report, a review or a failing test.

| target | specification | measured | run |
|---|---|---|---|
| search length | 110 cycles or fewer | 109 | R3 sign-off, bench |
| block time, two pairs | 256 cycles or fewer | 215 | R3 sign-off, bench |
| setup, func | met at 1,000 ps | -403.9 ps at SS, -145.9 at TT, -33.9 at FF (1,039 endpoints at SS) | R3 sign-off |
| setup, shift | met at 100 MHz | +6.42 ns at SS | R3 sign-off |
| hold, func and shift | met | -39.8 ps at SS, -33.8 at TT, -30.2 at FF | R3 sign-off |
| skew, all flops | 80 ps or less | 234.7 ps at SS, 191.3 ps at FF | R3, `make own-checks` |
| port register skew | 50 ps or less | 119.5 ps at SS | R3 sign-off, clocks |
| memory clock lead at FF | 40 ps or more | 54.2 to 82.6 ps; banks 6 and 7 22.0 and 22.4 ps | R3, `make own-checks` |
| clock-gated flops | 85% or more | 97.1% | R3, `make own-checks` |
| SLVT cells | 25% or less | 2.9% | R3, `make own-checks` |
| utilization | 52% at the floorplan | 52.9% | R3, `make own-checks` |
| cells | about 50,000 (plan 70,000) | 73,980 at synthesis, 94,439 placed | R3 sign-off |
| outline | 1.5:1, keep-out 20 x 20 um | die 262.926 x 176.58 um, core 258.606 x 172.26 um | R3 sign-off |
| power, workload | | 60.3 mW (memories 31.3, clock tree 6.1, leakage 1.3) at TT | R3 sign-off |
| IR drop | 3% per rail | VDD 4.04% (28.3 mV) | R3 sign-off |
| DRC | clean | 34,413 markers in 23 rules; router 67,199 markers, 2,615 shorts | R3 sign-off |
| LVS | clean | 915 shorts; 10 M2 shapes missing from the GDS | R3 sign-off |
| mutants | 85% of 30, 70% of 20 control | 86.7%, 95.0% | R3 sign-off |
| coverage | 90% lines and branches | 100% | R3 sign-off |
| scan | 16 chains | 16 chains of 486 to 487 flops shift | R3, `make scan-sim` |

## Closed

* Specification, reference model, RTL of every unit at full size, and the
  self-checking bench of twelve runs, which passes on the RTL.
* The flow from RTL to GDS, with stages that redo on content changes, an ECO
  stage and the hand-off views (`make views`, checked by `make views-check`).
* A full `make signoff` on a finished layout (R3): 19 sign-off checks pass
  (lock, size, placement, design, bench, coverage, grid, equiv, crossings,
  gatesim, parasitics, corners, macros, mutants, power, exceptions,
  constrained, sdc, goals), and the own checks xcheck, scan-sim, views-check
  and, of own-checks, gated share, SLVT share, floorplan utilization and the
  leads of the CTU memory and banks 0 to 5.
* The own checks that the sign-off command does not make, each seen to fail
  on a broken input: scan shift through all 16 chains (`make scan-sim`),
  skew, gated share, Vt mix, floorplan utilization and memory clock lead
  (`make own-checks`), the four-state run (`make xcheck`) and the hand-off
  views (`make views-check`).
* IR-drop feed points: each rail at its 15 bump sites of a 54 um grid on the
  M9 straps (the plan, Power).
* Memory enables are held low during scan shift.
* CI (`bash .ci/run`): 5 passed, 0 failed, 21 min 12 s on a clean clone of
  17c62dc with an empty HOME and CI=true, its placement without the timing-
  and routability-driven modes; 24 min 41 s on c37c532 beside a sign-off
  run of six threads.

## Open

Each sign-off miss is a row of signoff/pending with its figure. In short:

* Detailed routing does not converge yet. R3's router left 61,224
  violations after iteration 0 and 16,553 after iteration 1, mostly M2
  end-of-line keep-out, in 1.14 m of wire and 1.24 million vias; opening the
  bank rows did not lower them (R1: 49,397 after iteration 0). The next pass
  must run the router to convergence (DETAILED_ROUTE_END_ITERATION) and,
  before that, lower the wire demand in the middle band, where the markers
  cluster (runs/bme_routed.png). Sign-off's routing, drc, lvs, rtl and
  electrical misses, and much of the setup loss, follow from the unfinished
  route.
* Setup: -403.9 ps at SS after extraction, against -100.0 ps estimated at
  global route; the worst paths run from the sequencer through the shuffle
  on detoured wires, and the banks' write data miss by up to 265 ps.
* Clock tree: the branches balanced on estimated wires spread by 191 ps at FF
  once routed (234.7 ps at SS); this gives the hold misses (-30.2 ps at FF,
  between registers of window_banks), the port skew (119.5 ps), the clock
  slew misses (136.5 ps at TT) and the short leads of banks 6 and 7
  (22.0 and 22.4 ps). The memory clocks need a delay-matched branch of their
  own; the ungated result registers must be clocked at the port registers'
  mean.
* The ECO stage's repair is off (ECO_REPAIR = 0). On R3 its setup repair
  crashed (signal 11 in buffer removal) and then stopped with RSZ-0074; its
  hold repair met hold with 295 buffers, but the incremental detailed
  reroute reached 2,288,923 violations and 45.8 GB and was stopped.
* IR drop: VDD 4.04% against 3%, with the router's shorts to the rails not
  yet ruled out.
* 10 M2 shapes of the database are missing from the GDS; not looked into.
* The memory clock lead lengthens the budget of read paths and shortens
  that of write data and addresses, and makes read data early at the read
  registers (sign-off hold at SS: -39.8 ps from bank 3's rd_out into the
  tested rows). The review row R9 stands unmet.
* Five mutants survive, each recorded in doc/verification.rst.
* Two small pieces of code are repeated in shape: the net walk of
  flow/checks/clock_gating.tcl and flow/checks/macro_lead.tcl, and the netlist
  writing of flow/views/netlist.tcl and tests/scan/write_netlist.tcl.
* `make flow-image` with an `IMAGE_DB` in another work folder whose name is
  that folder's placed database reruns placement there from this tree's
  settings.

## Tools

The project needs the machine's `signoff` command, which is the sign-off. Only
`SIGNOFF PASS` counts as signed off. It also needs OpenROAD-flow-scripts with
the asap7 platform ($FLOW_HOME), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout and Python 3 with pytest.

## Use

| command | does |
|---|---|
| `make ci` | the test command: model tests, `signoff --only lock,design,bench,coverage,mutants`, the four-state Icarus run and its fault, the flow to placement (without its timing- and routability-driven modes), `signoff --early` on the placed database and the floorplan check with its fault |
| `make bench` | every bench run on the RTL, outside sign-off |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | flow stages under build/flow, redone when their inputs' content changes; `route` is the detailed route, `eco` the extraction and, with ECO_REPAIR = 1, the repair on the routed database (flow/eco.tcl), then the filler cells |
| `make signoff` | the flow to GDS, the views, `signoff run signoff/bme.toml`, then the own checks: `xcheck`, `scan-sim`, `own-checks`, `views-check` |
| `make views` | the hand-off views under build/views (doc/handoff.rst) |
| `make flow-image` | the layout picture of the placed design, or of `IMAGE_DB` |
