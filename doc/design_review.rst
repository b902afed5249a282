Design review
=============

The plan was reviewed before design work began, against the requirements
alone, by working concrete cases through it. Each fault below was shown with a
failing case. The table gives the fix that the plan and the implementation
now carry, and the bench run (``+test=NAME``) or flow step that covers it.
Rows C1 to C4 come from a second reading of the plan and from the first
implementation, and rows K from the review of the closure plan after run R3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A stall that rises in a read burst lets the bank read register
       overwrite a row pair that the frozen shuffle never took, so every lane
       sums 112 samples.
     - serious
     - Read issue and the address registers stop on the stall's loader and
       result terms (``read_stall``). A read register loads only in the cycle
       after a performed read. A pending read implies a search in flight, so
       the idle term of ``stall_next`` is zero whenever a read waits.
     - ``stalls`` (fill bursts shifted one cycle per job, result back-pressure
       windows of every length), ``random``
   * - R2
     - With one job sent and the queue then empty, the idle stall freezes the
       running search and its result never appears.
     - serious
     - A job that cannot start only holds back the next start. The idle stall
       rises once the running search has drained.
     - ``single``
   * - R3
     - A job that reuses a slot released by the job before it can start on the
       old window while that job still runs.
     - serious
     - Slots and blocks move through free, loading, valid and retiring. Only
       valid ones can start a job.
     - ``reuse``
   * - R4
     - Reset during a stall never reaches the gated registers, so the first job
       after reset continues an old search.
     - serious
     - The synchronized reset is ORed into every clock-gate enable.
     - ``reset`` (reset during a stall with a result waiting), the four-state
       Icarus run, sign-off gate-level runs from random starts
   * - R5
     - A registered ready is still high at the edge at which reset takes
       effect, so a fill row is accepted and lost.
     - serious
     - Two plain synchronizer flops. Every ready output is ANDed with the
       synchronized reset.
     - ``reset`` (resets in mid-traffic with every valid held high, 4-cycle
       resets, a transfer in the first cycle after reset)
   * - R6
     - A registered copy of ``res_ready`` lets one result be taken twice.
     - minor
     - ``res_ready`` drives the result register pair's load enables directly.
     - ``resready`` (toggling every cycle, then random)
   * - R7
     - A fill row for a slot in use, taken behind rows for free slots, either
       corrupts the running search or deadlocks it through the stall.
     - serious
     - The row waits in the loader, ready falls behind it, and a waiting row
       never raises the stall.
     - ``fillwait``, ``reuse``
   * - R8
     - The vector update could be read as moving the list tested next.
     - minor
     - The winner replaces the vector of the list tested in this iteration.
     - every run, against the model
   * - R9
     - A 50 ps macro clock lead at SS shrinks to about 27 ps at FF, short of
       the macros' 50 ps hold.
     - minor
     - Each macro clock leads its input registers by at least 40 ps at FF.
       The memory gates are fed by a branch of their own and delayed per
       memory where the lead exceeds 45 ps (row K2).
     - clock tree step (runs C1, C2, R3: leads of 51 to 88 ps at SS), own
       check ``macro_lead`` at FF in ``make own-checks`` and sign-off hold at
       FF, both run on R3's finished layout: leads of 22.0 and 22.4 ps for
       banks 6 and 7 (54.2 to 82.6 ps for the others), sign-off hold -30.2 ps
       at FF; not met. Run T1b at the tree stage: leads of 1.9 to 23.0 ps,
       hold at every memory input met before repair and at global route
   * - R10
     - Nine free-running macro clocks add 24 mW that the grid was not sized
       for.
     - minor
     - Each macro has its own clock gate, open when a read waits at its pins
       or a write for it waits in the loader.
     - sign-off power and IR drop on the workload, fed at the bump sites of
       the plan, on R3's finished layout: 60.3 mW (memories 31.3 mW, clock
       tree 6.1 mW), VDD drop 4.04% against 3%; not met, with the router's
       shorts to the rails not yet ruled out as a cause
   * - R11
     - The 84 um CTU memory does not fit the 65 um middle band.
     - minor
     - The CTU memory stands west of both bank rows.
     - floorplan script, CI floorplan check
   * - R12
     - South banks in R0 or MY put their read pins at the die edge.
     - minor
     - South pairs are placed MX and R180.
     - CI floorplan check, congestion map at global route (run G1)
   * - C1
     - A loader stall raised between two reads of a burst: the read at the
       address pins is performed although ``stall_q`` freezes the shuffle one
       edge later, and one row pair is lost.
     - serious
     - Each bank's read enable is gated with ``read_stall`` after the address
       register, which holds while it is high. Loader writes are multiplexed
       in behind it.
     - ``stalls``
   * - C2
     - The vector cost has no start vector. An encoder that sends its plain
       predictor makes the engine rank candidates around the wrong point.
     - serious
     - Predictor fields are defined as predictor minus start vector, in
       integer pels, in the interface specification and the model.
     - ``config`` (predictors pulling the result), model self-test
   * - C3
     - With registered inputs a loader learns that a fill row must wait one
       cycle after accepting it, so ready cannot fall at the next edge.
     - minor
     - A row waits when its turn to be written comes, rows behind it wait
       too, and the port accepts at most four rows behind it.
     - ``fillwait``, ``reuse``, ``random``
   * - C4
     - Six iterations move each vector at most three steps, so offsets stay
       within -3 to +3 and the -8 to +8 window bound is never reached at the
       ports.
     - minor
     - None needed. The bound is kept for the window layout, and the search
       limits are tested from 0 to 15.
     - ``config``, model self-test of the window edge
   * - K1
     - A write register placed behind the four-row reference fill buffer
       receives the forced row one edge after ``force_write`` rises, so the
       write falls in the cycle in which the held read is performed. Each
       forced write then costs a second stall cycle, and the workload search,
       at 109 of 110 cycles with several forced writes, breaks its limit.
     - serious
     - The write registers beside the bank pairs are the last entry of the
       fill buffer, and ``force_write`` counts the queued rows and the pair
       registers together, so the forced row is beside its bank when
       ``force_write`` rises.
     - ``stalls`` (a forced write on each of the eight banks while a read of
       that bank waits, each search exactly one cycle longer for each forced
       write), ``workload`` (``search_cycles`` within 110)
   * - K2
     - With the nine memory clock gates hung on the register tree, the flop
       clocks spread from 87 to 148 ps at SS while the leads came out at -18
       to 50 ps, so the 80 ps spread and the 40 ps lead cannot both be met
       that way.
     - serious
     - The memory gates sit beside their clock pins on a branch of their own
       off the root, and the register tree is one tree over the clock-gate
       copies placed at their flops.
     - Run R6 (tree of run T2, an H-tree over the drivers, with late leaves
       split): at the tree stage the flops spread 61.2 ps at SS and 38.5 ps
       at FF and the leads are 53.0 to 66.4 ps at FF; after routing
       (``make own-checks``) 75.2 and 57.7 ps and 51.3 to 75.2 ps, all
       passing. Run R8, on the same tree after three ECO rounds: 76.3 and
       58.0 ps and 51.2 to 74.9 ps, all passing. Run R5, without the split: 80.8 ps at SS (a miss by 0.8 ps)
       and 73.8 ps at FF after routing. Run R4: 101.8 and 91.7 ps and 20.4
       to 34.1 ps after routing.
   * - K3
     - Register copies written side by side take the same D, clock and enable,
       and ``opt_merge`` in synthesis folds them into one flop again, so every
       ``tested_shift`` bit would still drive its 1,024 rotator selects through
       a buffer tree, as on the routed worst path of run R3 (-368.7 ps at SS).
     - serious
     - Every copy is an ``always_ff`` of its own with a ``keep`` attribute, and
       an original that stays beside its copies is kept as well. Copies used
       as array read addresses were still merged, so the CTU loader selects its
       head words with a multiplexer. Every stall copy takes ``stall_next``.
     - Synthesis of commit 07a9f29 (``make synth``, statistics and netlist).
       All 177 copy flops are present, and the design has 7,952 flops against
       7,791 at 3a7d3cf. Counted on the synthesized database through buffers
       and inverters, the most loads on one copy are 216 (a ``tested_shift``
       copy), against 3,824 on ``tested_shift[1]`` before. Placement and the
       placed worst paths have not been run.
   * - K4
     - The grid is a floorplan input. Strengthened after a clean route, it
       reruns placement, tree, both routes and the ECO, and more straps in the
       middle band take the tracks that the route needed.
     - serious
     - The drop of each rail is estimated on the placed database, with the
       sign-off feed points and the specification's memory power, and the
       grid is settled there. The core straps now reach the outer rails of
       the middle band, and the via stacks from M5 to M8 keep to four cut
       rows in the core (eight over the memories) to spare M6.
     - ``make ir-place`` and ``make ir-place-bad``, run I1: 2.10% VDD and
       1.74% VSS at placement, with every cell rail fed at least every
       5.4 um. Sign-off's drop on the routed layouts of this grid: 1.72%
       VDD and 1.58% VSS (runs R6 and R8).
   * - K5
     - The plan puts the VSS bumps 27 um from the VDD bumps, but the drop
       analysis fed VSS 29.2 um from VDD in x, where the SoC has no bumps.
     - minor
     - VDD and VSS straps alternate every 5.4 um on M8 and M9, so VSS straps
       run under the plan's VSS sites (x = 34.36 + 54i), and the sign-off
       configuration feeds VSS there.
     - ``make ir-place`` (feed points on their own rail's straps), run I1:
       0 of 30 off, against 15 on the old grid
   * - K6
     - R3 spent 6 h 26 min on global route, two router iterations, finish
       and sign-off, most of it in repairs, so a release check from an empty
       build folder could overrun a working session.
     - minor
     - Stage times and peak memory are recorded per run, and the tree and
       wire-demand fixes bring the stages down.
     - Run R6, ``make signoff`` in one invocation from an empty build
       folder at 8 threads: 3 h 38 min, peak 33.1 GB. Synthesis to global
       route 29 min, detailed route 1 h 13 min, ECO in two rounds 1 h
       22 min, finish, views, sign-off and own checks about 36 min (stage
       table in the run's record). Run R5 took 2 h 51 min in four
       invocations with one ECO round. Run R8, the signed-off layout,
       continued R7's build: its ECO took 1 h 51 min in three rounds (the
       first route needed two attempts, 1 h 3 min), and finish to own checks
       30 min, so a whole run at its commit is estimated at about 4 h.
       Run R9, the release run, ``make signoff`` in one invocation from an
       empty build folder at 6e62047: 3 h 30 min 15 s, peak 33.3 GB
       (synthesis to global route 27 min, detailed route 56 min, ECO in
       three rounds 1 h 36 min, finish to own checks 31 min).

Review of revision 1.1
----------------------

Revision 1.1 (the winner's ``sad`` in the result word, spare cells, built as
an ECO on release 1.0's routed layout) was reviewed in the same way, against
the requirements, the plan's section on the revision and the released design.
The field's value was worked through stalls, back-pressure, invalid
candidates and job changes without a fault: the rate-term registers move on
at edge 13 at the earliest, after the result port has taken the word at edge
10. The faults found are in the ECO and its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Synthesis makes no scan flops and the ECO does not rerun the
       floorplan's swap, so copied flops would land as plain flops in no
       chain. The scan simulation named such flops without failing, and
       sign-off compares scan in the functional mode only, so full scan
       would be lost without a failure.
     - serious
     - The chain check now fails on any flop without scan outside the reset
       synchronizer. In release 1.0's layout the flops of result bits 63:44
       of both result entries already exist as scan flops on the chains
       (they load zero), so the ECO copies only the combinational cones of
       the 30 changed registers and no flop. The cone extraction stops with
       an error on a cone that would copy a flop, since the ECO has no swap
       and splice step.
     - ``make scan-sim-bad`` (a plain functional flop is reported);
       run R11: ``make rev1_1-scan-sim`` on 1.1's layout, with the chains
       of release 1.0 (cones.py: 30 changed register inputs, 521 logic
       cells copied, no flop)
   * - E2
     - Once the model and the cases carry the field, release 1.0's RTL,
       whose bits 63:44 are zero, fails the first result of every bench run,
       so 1.0's sign-off and CI fail from the same checkout.
     - serious
     - The model change, its tests, the bench change and 1.1's cases belong
       to revision 1.1: patches in eco/rev1_1/ that make applies to a copy,
       and case files of 1.1's own in tests/cases/rev1_1/. CI runs both
       benches.
     - ``make ci`` (``ci-signoff`` on release 1.0, ``ci-rev1_1`` on 1.1);
       ``make rev1_1-bench-bad`` (1.1's bench stops on 1.0's RTL at the
       first result and names the field)
   * - E3
     - Each constant load in 1.0 has its own tie cell, so tie cells of
       result bits 58:44 would lose their loads and be swept, and a start
       taken from the filled database forces fillers out. Either removal
       fails the frozen placement comparison.
     - serious
     - The frozen start is release 1.0's routed database after its ECO rounds
       and before fill (build/rev1_1/start.odb), and 1.1 is filled after its
       own ECO. The sweep keeps tie cells in place. Bits 58:44 were flops,
       not tie cells, so no tie cell loses its loads; the gates that fed them
       zero are swept and listed under the frozen table's ``except``.
     - run R11: sign-off's frozen check on 1.1 against build/rev1_1/start.odb
   * - E4
     - The own skew check fails on any flop without a clock arrival, which
       an unclocked spare flop is, and the scan simulation on a flop in no
       chain. Clocking the spares would load clock gate groups that have
       3.7 ps of skew margin.
     - serious
     - Spare flops are plain flops under the name prefix ``spare_``, with
       their clock tied low, outside the chains. The skew, clock gating and
       chain checks leave that prefix out by rule and print the count and
       the reason. A flop under any other name is judged as before.
     - ``make own-checks-bad`` (a flop tied like a spare but not named as
       one fails skew), ``make scan-sim-bad``; run R11: ``make rev1_1-own-checks`` and
       ``make rev1_1-scan-sim`` with the spare count printed

Review of revision 1.2
----------------------

Revision 1.2 (``last_winner`` in the result word, a metal-only fix on release
1.1's spare cells) was reviewed against the requirements, the plan's section
on the revision and the released design, at first as a one-bit "moved" flag.
Stalls, back-pressure, a full result port, back-to-back jobs and reset were
worked through: ``winner`` holds until the word is taken in each. The faults
found are in the field's meaning, the base of the fix, its timing and CI.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - L1 wins a neighbour in each of its tests (iterations 0, 2 and 4) and
       ends at (-3, 3), while L0 wins the centre in iterations 1, 3 and 5. A
       "moved" flag from the last winner reads 0 although the pair moved in
       every test of L1. A correct flag needs a stored bit, which a
       metal-only fix can take only from a spare flop without scan.
     - serious
     - The field is ``last_winner``, bits 62:59, the winning index of
       iteration 5 (L0's last step). The interface and the plan say that it
       tells nothing about L1 and is not a convergence flag. It needs no
       register.
     - model test of the L1 case; the case itself in ``config`` (tag 39,
       ``last_winner`` 0) and results won by each index 1 to 8 in
       iteration 5 (``make rev1_2-cases`` prints the counts and stops if one
       is missing); ``make rev1_2-bench`` checks the field in every result
       of every run, ``make rev1_2-bench-bad`` and ``make rev1_2-winner-bad``
       show it failing (run R12)
   * - M2
     - The release check rebuilds 1.0 and 1.1 from empty, and 1.2's frozen
       start is that rebuild, so a tool or thread-count change that moves one
       filler or swaps one threshold still passes the frozen check, yet 1.2's
       metal masks would fit no 1.1 wafer.
     - serious
     - Digests of the released base layers (every instance's name, master,
       origin and orientation, fillers and spares included) are committed
       in eco/base/: release 1.1's from run R11's final database, release
       1.0's from run R10's routed database before fill (R9's database, the
       release run's, no longer exists; R10 gave R9's figures). Each ECO
       stage waits for ``make base-check-rev1_0`` or ``make
       base-check-rev1_1``, which stop the build unless the start matches.
     - ``make base-check-rev1_0`` and ``make base-check-rev1_1`` (run R12);
       ``make base-check-bad``: a copy of 1.1's final database with one
       filler moved by one site fails the check
   * - M3
     - The winner registers drive the refinement loop and the ``sad``
       select. A NOR2 input and a 15 to 26 um stub on ``select/winner[1]``
       would add about 20 ps at SS, and a metal-only fix can neither resize
       nor swap a register.
     - serious
     - The mapping takes each winner bit from an existing buffered copy:
       the binding prefers a driver that is no register among the nets that
       carry the signal, and takes the copy whose nearest pin is closest to
       the spare. Slack of every path from ``select/winner[*]`` is read on
       1.1's extraction before binding and on 1.2's after.
     - run R12: build/rev1_2/flow/reports/asap7/bme/base/5_4_eco_paths_before.rpt
       and 5_4_eco_paths_after.rpt; sign-off of 1.2 (setup at SS, TT and FF)
   * - M4
     - CI took 19 min 1 s on 1.1 with the functional checks in one lane;
       a third release's checks of the same shape bring it to about 23
       minutes.
     - moderate
     - The functional checks run in two lanes beside the flow: model tests
       and the three releases' bench, coverage and mutants in one, the
       proofs and the four-state run in the other.
     - ``bash .ci/run`` on a clean clone of ab444a1: 8 passed, 0 failed, in
       15 min 30 s
