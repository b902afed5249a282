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

bme is signed off in release 1.0, commit 2c7b5ec (section Release 1.0). Run R9
(runs/R9_release_from_empty.rst), `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` in one invocation in a fresh clone of 6e62047 with an
empty build folder, ended `SIGNOFF PASS bme: 28 passed` with signoff/pending
empty, and every own check passed on the same layout (xcheck, scan-sim,
own-checks, views-check), in 3 h 30 min at 8 threads with a peak of 33.3 GB.
On the same build, `signoff run signoff/bme.toml -j 8 --release` (release
bars, the record check against runs/signoff.csv) ended
`SIGNOFF PASS bme: 29 passed` in 20 min 28 s. R9's finished database is R8's
byte for byte and its figures are R8's to the last digit (R9 record), so the
run-to-run spread at 8 threads is zero. Figures below are from R9's sign-off
run and its own checks unless marked.

| target | specification | measured | run |
|---|---|---|---|
| search length | 110 cycles or fewer | 109 | R9 sign-off, bench |
| block time, two pairs | 256 cycles or fewer | 215 | R9 sign-off, bench |
| setup, func | met at 1,000 ps | +11.0 ps at SS, +163.5 at TT, +219.3 at FF | R9 sign-off |
| setup, shift | met at 100 MHz | +458.8 ps at SS | R9 sign-off |
| hold, func | met | +12.8 ps at SS, +14.0 at TT, +1.8 at FF | R9 sign-off |
| skew, all flops | 80 ps or less | 76.3 ps at SS, 58.0 ps at FF | R9, `make own-checks` |
| sign-off clock skew, port skew, clock slew | port skew 50 ps, clock slew 60 ps | 69.5 ps, 26.0 ps, 41.8 ps | R9 sign-off |
| memory clock lead at FF | 40 ps or more | 51.2 to 74.9 ps | R9, `make own-checks` |
| clock-gated flops | 85% or more | 97.2% | R9, `make own-checks` |
| SLVT cells | 25% or less | 0.2% | R9, `make own-checks` |
| utilization | 52% at the floorplan | 52.6% | R9, `make own-checks` |
| cells | about 50,000 (plan 70,000) | 69,197 at synthesis, 74,572 placed | R9 sign-off |
| outline | 1.5:1, keep-out 20 x 20 um, die at most 46,428 um2 | die 262.926 x 176.58 um (46,427.5 um2) | R9 sign-off |
| power, workload | | 54.9 mW at TT (memories 31.5 at the specification's figure, clock tree 5.2, leakage 1.2) | R9 sign-off |
| IR drop | 3% per rail | 1.72% VDD (12.0 mV), 1.58% VSS | R9 sign-off |
| routing, DRC, LVS | clean | clean (DRC on the deck's judged windows; asap7 has no LVS deck, metal traced to cell pins) | R9 sign-off |
| rtl | final netlist matches the RTL | pass, every register and macro input; 40 of 28,797 compare points (result data bits) on 20,000 random cycles, not proved | R9 sign-off |
| electrical | slew 320 ps, capacitance per Liberty | no pin over at any corner (worst 256 ps, 18.7 fF of 23.04) | R9 sign-off |
| mutants | 85% of 30, 70% of 20 control | 90.0%, 100% | R9 sign-off |
| coverage | 90% lines and branches | 100% | R9 sign-off |
| scan | 16 chains | 16 chains of 533 to 556 flops shift | R9, `make scan-sim` |

Power by class and unit from `make power` on R8's layout, which is R9's byte
for byte (doc/power.rst):
49.1 mW at TT on the workload (42.8 at SS, 60.9 at FF), 6.1 mW idle and
7.9 mW in a long stall at TT. Sign-off's 54.9 mW counts the specification's
memory estimates where `make power` reads the SRAM views.

## Release 1.0

Release 1.0 is commit 2c7b5ec, the commit that added this note; CI passed on
it (below). Its RTL, constraints, flow, sign-off configuration, tests and
runs/signoff.csv are those of 6e62047, where R9 ran; it adds the R9 record
and this README's text, which no stage or check reads. It holds the RTL and
bench, the constraints of the functional and shift modes, the flow from
synthesis to GDS with its ECO stage, the hand-off views (`make views`,
doc/handoff.rst), the sign-off configuration in signoff/ and the documents in
doc/. Verdict: `SIGNOFF PASS bme` (28 passed, and 29 with the release bars)
with the own checks passing, on R9. What stays open is listed under Open.

## Closed

* Specification, reference model, RTL of every unit at full size, and the
  self-checking bench of twelve runs, which passes on the RTL. The stalls run
  shows a forced write colliding with a read on each of the eight banks,
  each costing exactly one stall cycle (design review K1).
* The flow from RTL to GDS with stages that redo on content changes, and the
  hand-off views (`make views`, checked by `make views-check`), with timing
  models at SS, TT and FF and the scan chains as DEF and STIL.
* Sign-off: `SIGNOFF PASS bme` on R9 (and R8, the same layout) with no
  pending row, and the own checks on the same layout.
* Setup and hold at every corner and mode (R9: +11.0 ps setup at SS, +1.8 ps
  hold at FF), after ECO rounds on the routed database that repair setup in
  the functional mode and estimate the nets that they change from measured
  routed-to-estimated wire ratios.
* Slew and capacitance: no pin over at any corner (R6 had 12 slew pins).
* The ECO route: markers that the router reports are checked again on the
  database as written, in a process of its own (flow/eco_drc.tcl, shown to
  find a stub drawn into a marker by flow/probes/drc_marker.tcl); R7's
  marker at bank 2's edge does not stand there, and sign-off's routing and
  drc checks pass on R8 and R9. In R9 the router's second report named a
  shape of its first attempt's wires: the net's second route has no M3
  shape within 3.6 um of the marker (R9 record).
* Skew across all flops at SS and FF (76.3 and 58.0 ps), memory clock leads
  of 51.2 ps or more at FF, port skew and clock slew.
* `make signoff` from an empty build folder in one invocation: R9, 3 h 30 min
  at 8 threads, reproduces R8's finished database byte for byte; placement
  and routing repeat byte for byte between runs at the same thread count
  (R5 to R9).
* The rtl check: every flop keeps its RTL name.
* Detailed routing to zero violations, and global route without overflow
  with setup met at SS before extraction.
* The power grid (1.72% at sign-off).
* Surviving mutants: each has a test that kills it or a proof of port
  equivalence by k-induction (`make formal`, failing on bad copies with
  `make formal-bad`); `setup_pending` never cleared is proved with the
  datapath registers tracked (doc/verification.rst).
* The views' hold reading: their timing sessions drop the driving cells, so
  an input switches with no slew there, and hold on a fill input reads
  -8.0 ps at SS on R5 against sign-off's +12.5 ps on the same path
  (doc/handoff.rst).
* The own checks, each seen to fail on a broken input.
* CI (`bash .ci/run`) on a clean clone of the release commit 2c7b5ec with an
  empty HOME and CI=true: 6 passed, 0 failed, 850 s. The commits after it
  change only this README.

## Open

* Sign-off checks some items only in part, by its own notes (R9 record,
  section Sign-off's notes): rtl compares with `scan_en` at 0, without the
  scan outputs, and settles 40 of 28,797 compare points (result data bits)
  on 20,000 random cycles rather than by proof; drc runs its deck on 98 of
  the die's 486 windows; asap7 has no LVS deck, so metal is traced to cell
  pins; timing, power and drop through the SRAMs are estimates from their
  typical-only views and stated figures.
* Global placement still reverts to its least congested snapshot (run G2:
  three trials, none reaches the target).
* The first ECO route meets the same marker at bank 2's edge in every run
  (R7 to R9): a VIA23 13 nm under the bank's M3 obstruction on
  `window_banks/read_data[1373]`, which a second attempt mends (52 min for
  the two in R9). Why the router puts it there, and where it keeps the first
  attempt's shape for its second report, is not known (its source was not
  read).
* Small pieces of code are repeated (the duplicates tool): the net walks of
  flow/checks/clock_gating.tcl, flow/checks/macro_lead.tcl and
  flow/cts_post.tcl, the netlist writing of flow/views/netlist.tcl and
  tests/scan/write_netlist.tcl, the chain wiring of flow/scan_stitch.tcl and
  flow/scan_restitch.tcl, the report count of flow/eco_drc.tcl and
  flow/eco_route.tcl, and the driver and reader maps of
  tests/formal/gates.py and tests/formal/share.py. The tool's largest pairs
  over the whole tree are in the RTL: the block bookkeeping of
  rtl/bme_ctu_loader.sv and rtl/bme_ref_loader.sv (14 runs, the longest 26
  lines) and the two SRAM wrappers rtl/bme_sram_256x128.sv and
  rtl/bme_sram_64x256.sv, with the bench's two SRAM models in tb/sram/. They
  stand in release 1.0, whose RTL is the signed-off one.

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
