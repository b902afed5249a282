# Runs

Each run is of the committed flow at the commit named, with `NUM_CORES` = 8.
Slack is at SS (0.63 V, 100 C) with 30 ps setup uncertainty, 5% OCV and 10% on
the SRAMs' typical-only view, in ps. Area is standard cells plus macros.

| run | commit | stage reached | WNS | TNS | hold | overflow | DRC | area um2 | record |
|---|---|---|---|---|---|---|---|---|---|
| P1 | RTL of d402d6e, flow scripts as before b66cc5d (bank channel 26 um) | detailed placement | 0 (worst +33) | 0 | -1.5 ideal clock | GPL 0.169 | not routed | 23,296 | P1_first_placement.rst |
| C1 | b66cc5d, then the fixes of C1 | clock tree, stopped in the SRAM clock step | | | | | | | C1_sram_clock_lead.rst |
| G1 | placement of 2929e2e, global route alone by hand | global route | | | | 754 at 25% derating, 2 at 10% on M5 to M7 | not routed | | G1_global_route_derating.rst |
| C2 | 2929e2e | clock tree and its repair | -18.0 (clock gate enable) | | 9,059 hold buffers, hold met at both corners | | | | C2_clock_tree.rst |
| R1 | RTL of d46c07e, flow of 2929e2e | detailed route, fourth iteration running at landing | -65.0 at global route | | -12.4 at global route (TNS -68) | 0 | 49,397 after the first detailed iteration, 11,500 after the second, 9,994 after the third | 22,398 at synthesis | R1_first_full_pass.rst |
| R2 | RTL of d46c07e, flow of 53be0b2 | hold repair after global route, stopped there | -79.9 at global route | | | 0 | not routed | 22,464 at synthesis | R2_second_pass_global_route.rst |
| R3 | RTL of d871568, flow of dbc50ad to detailed route, 0d575cb for ECO (report only) and finish | GDS and first full sign-off run: SIGNOFF FAIL, then OPEN with signoff/pending | -403.9 at sign-off, SS (-100.0 after repair at global route) | -113 ns at sign-off, 1,039 endpoints | -39.8 at SS, -30.2 at FF at sign-off | 0 at global route | 16,553 router markers after iteration 1; sign-off: 67,199 router markers, 2,615 shorts, 34,413 DRC markers | 25,373 placed (11,520 cells, 13,853 macros) | R3_open_bank_rows.rst |
| R3b | as R3 with placement density 0.45, `NUM_CORES` = 6 | hold repair after global route, stopped there | +0.035 after the tree | | -66.2 after the tree (repair stopped, RSZ-0064) | 0 (M2 51.04%, total 32.54%) | not routed | 22,464 at synthesis | R3_open_bank_rows.rst |
| I1 | RTL of d871568, flow of 3a7d3cf with the grid of I1, `NUM_CORES` = 4 | detailed placement, drop estimate | | | | not routed | not routed | | I1_power_grid.rst |
| T1 | RTL of d871568, placement of 3a7d3cf, flow of e0067c0 (T1a) and 2b112f7 (T1b), `NUM_CORES` = 4 | global route | -22.0 at global route (-1.1 after the tree) | -86.4 ps at global route | +7.0 at global route, 10 hold buffers there, 6,332 at the tree | 0 (30.23%) | not routed | 24,400 after the tree (T1a: 10,547 cells, 13,853 macros) | T1_clock_tree.rst |
| R4 | RTL of 0449640 (pair write registers, register copies), flow of f375a16 to global route, 23ec57e detailed route, 54d849c ECO report and finish; `NUM_CORES` = 8, 10 for the detailed route | GDS and sign-off: SIGNOFF FAIL (21 passed; misses on pending rows left without a miss, one shift constraint, setup at SS, rtl, electrical) | -55.1 at sign-off, SS (+0.35 after repair at global route) | -1.37 ns, 80 endpoints | +23.2 at SS, +3.3 at FF (func) | 0 at global route | 0 router violations after 9 iterations; sign-off routing, drc, lvs clean | 23,876 placed (10,023 cells, 13,853 macros) | R4_closure_tree_and_copies.rst |
| G2 | placement of R4's floorplan, `NUM_CORES` = 2 | global placement only, three trials | | | | weighted congestion 1.139 to 1.204, every trial reverts | not routed | | G2_placement_revert.rst |
| T2 | RTL 0449640, placement of R4, flow of bf4cf1d, `NUM_CORES` = 4 | global route | +0.22 after repair at global route | | 90 hold buffers at global route | 0 | not routed | | T2_clock_tree_htree.rst |
| R5 | RTL 0449640, synthesis of 85eb4dd (register names), flow of e3b3c27 (tree of T2, ECO repair on); `NUM_CORES` = 8 from an empty build folder | GDS and `make signoff`: SIGNOFF FAIL (26 passed; failed: record; open: slack, electrical) | -6.5 at sign-off, SS (+0.05 after repair at global route) | -28.4 ps, 7 endpoints | +12.5 at SS, +3.5 at FF (func) | 0 at global route | 0 router violations after 9 iterations and after the ECO; sign-off routing, drc, lvs clean | 23,211 (9,358 cells, 13,853 macros) | R5_names_tree_eco.rst |
| R6 | RTL 0449640, flow of 9144c91 (leaf split, two ECO rounds); `NUM_CORES` = 8, `make signoff` in one invocation from an empty build folder | GDS and sign-off: SIGNOFF FAIL (26 passed; failed: slack, only the setup pending row with nothing under it; open: electrical); then SIGNOFF OPEN (28 passed; open: electrical) with the pending rows rewritten | +6.4 at sign-off, SS (+1.7 after repair at global route) | 0 | +13.1 at SS, +1.5 at FF (func) | 0 at global route | 0 router violations after 6 iterations and after each ECO round; sign-off routing, drc, lvs clean | 23,920 (10,067 cells, 13,853 macros) | R6_leaf_split_eco_rounds.rst |
| R7 | RTL 0449640, flow of 6157116 (ECO setup in the func mode, slew repair on 1.5x R and 2x C wire estimates, up to three rounds), then 07ee7cc and 22c3cc3 (route retry on marked nets); `NUM_CORES` = 8, `make signoff` from an empty build folder in three invocations | ECO round 1: its route ended with one M3 spacing marker at bank 2's bottom edge in each attempt, and the stage stopped; no finished layout, no sign-off | -1.1 after ECO round 1, flow's extraction, func mode | -1.1 ps, 1 endpoint | +1.0 at FF (flow) | 0 at global route | 0 after the detailed route (as R6); 1 after ECO round 1 | not finished | R7_eco_func_mode_wire_rc.rst |
| R8 | RTL 0449640, R7's build through the detailed route; ECO of 8f2a212 (markers checked on the written database), round 3 and filler of eb76d8c by hand, finish to sign-off of 61a6f29; `NUM_CORES` = 8 | GDS and sign-off: SIGNOFF PASS (28 passed, signoff/pending empty); own checks pass | +11.0 at sign-off, SS | 0 | +12.8 at SS, +1.8 at FF (func) | 0 at global route | 0 router violations after the detailed route and after each ECO round (round 1's router report kept one marker that the written database does not hold); sign-off routing, drc, lvs clean | 23,959 (10,106 cells, 13,853 macros) | R8_eco_route_check_signoff_pass.rst |
| R9 | RTL 0449640, flow of 6e62047; `NUM_CORES` = 8, `make signoff` in one invocation from an empty build folder in a fresh clone | GDS and sign-off: SIGNOFF PASS (28 passed, signoff/pending empty); own checks pass; finished database byte-identical to R8's | +11.0 at sign-off, SS | 0 | +12.8 at SS, +1.8 at FF (func) | 0 at global route | 0 router violations after the detailed route and after each ECO round (round 1's second router report names a shape of the first attempt's wires); sign-off routing, drc, lvs clean | 23,959 (10,106 cells, 13,853 macros) | R9_release_from_empty.rst |
| R10 | 1fdb5ad (release 1.0's RTL, flow and sign-off of 6e62047); `NUM_CORES` = 8, `make signoff` in one invocation from an empty build folder in a fresh clone, on a replaced machine | GDS and sign-off: SIGNOFF PASS (28 passed); own checks pass; every sign-off figure equal to R9's | +11.0 at sign-off, SS | 0 | +12.8 at SS, +1.8 at FF (func) | 0 at global route | 0 router violations after the detailed route and after each ECO round; sign-off routing, drc, lvs clean | 23,959 (10,106 cells, 13,853 macros) | R10_release_rebuilt.rst |
| R11 | revision 1.1: RTL patch and ECO of 49a2fce on a copy of R10's build folder (release 1.0's stages up to date); `NUM_CORES` = 8; three attempts (R11 record) | ECO round 1 to GDS, views and sign-off of 1.1: SIGNOFF PASS bme_rev1_1 (29 passed); own checks of 1.1 pass | +11.0 at sign-off, SS (first attempt -39.1 on the new paths after routing) | 0 | +13.2 at SS, +1.3 at FF (func) | not rerun (ECO) | 0 router violations after the ECO route; sign-off routing, drc, lvs clean | 24,061 (10,208 cells, 13,853 macros) | R11_revision_1_1_eco.rst |
| R12 | revision 1.2: RTL patch and metal-only ECO of the release commit, on R11's database (restored, digest equal); `NUM_CORES` = 8; two attempts (R12 record) | ECO to GDS, views and sign-off of 1.2: SIGNOFF PASS bme_rev1_2 (29 passed, frozen: no cell added, removed, moved or resized); own checks of 1.2 pass | +11.0 at sign-off, SS (first attempt, on spares, -159.8 in the flow's reading) | 0 | +13.2 at SS, +1.6 at FF (func) | not rerun (ECO) | 0 router violations after the ECO route; sign-off routing, drc, lvs clean | 24,061 (10,208 cells, 13,853 macros) | R12_revision_1_2_metal_fix.rst |
| R13 | a72a2e9, `make signoff NUM_CORES=8` over the built folders of R10, R11 and R12 | sign-off of 1.0 and 1.1 and their own checks: SIGNOFF PASS bme (29), SIGNOFF PASS bme_rev1_1 (30, record equal to R11's); stopped in 1.2's sign-off | +11.0 at sign-off, SS (1.0, 1.1) | 0 | +12.8 / +13.2 at SS | not rerun | sign-off routing, drc, lvs clean (1.0, 1.1) | as R10, R11 | R13_signoff_three_releases_built.rst |
| R14 | 75eb426 (sizes other than 16 and 8 stop elaboration; waiver of bits 40 to 61), `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from an empty build folder in a fresh clone; 1.2 continued by separate commands after its route was killed beside 1.1's sign-off | GDS and sign-off of all three: SIGNOFF PASS bme (28), bme_rev1_1 (29), bme_rev1_2 (29, frozen 0/0/0/0); own checks of all three pass; netlists and base layers equal to the released ones | +11.0 at sign-off, SS (each) | 0 | +12.8 / +13.2 / +13.2 at SS | 0 at global route (1.0) | 0 router violations after each route; sign-off routing, drc, lvs clean | as R10, R11, R12 | R14_three_releases_from_empty.rst |

Pictures: bme_placed.png is the placement of R5, written by `make flow-image`;
the placed databases of R6 to R8 are byte-identical to R5's, so it is also
theirs. bme_grt_congestion.png is R6's global route congestion, written by
`make flow-congestion-image`; R7 and R8 share R6's global route. bme_routed.png
is R8's finished layout (R9's is the same database), from the flow's final report
(reports/.../final_all.webp.png under build/flow). Each is reduced to 1,100
pixels and 64 colours with `convert -resize 1100x -colors 64`.
bme_rev1_1_routed_window.png shows signal routing (M1 to M7, supply left out)
over the cells in a 12 x 8 um window over the copied cones beside bme_select,
and bme_rev1_1_spares.png the spare groups (red) with their 30 um reach over
the dimmed layout, both of R11's finished layout, written by `make
rev1_1-images` and reduced the same way.
bme_rev1_2_routed_window.png shows the signal routing of R12's finished
layout in a window of x 195 to 259 um and y 112 to 142 um, with the four
winner copies that the fix extends drawn in black from `select` on the left
to the result port's gates on the right, and bme_rev1_2_spares.png the spare
groups of R12, all free (a used spare would be green), both written by `make
rev1_2-images` and reduced as above.
