Verification
============

The reference model (model/bme_model.py) implements the search of the plan
bit-exactly, together with the command word decoding and the CTU row pairing
of the interface specification. model/make_cases.py writes the bench's inputs
and expected results into tests/cases/ from fixed seeds. The self-checking
testbench (tb/bme_tb.sv) drives the four interfaces with the timing each run
selects, and compares every result word with the model's, in order and
exactly once. It also checks the reset and ready rules of the interface
specification and has a watchdog.

Runs
----

==============  =============================================================
run             covers
==============  =============================================================
workload        64 jobs over 32 blocks, two per block, fills alongside at
                three rows in four cycles, ``res_ready`` high; prints
                ``search_cycles`` and ``block_cycles``; the power workload
stalls          fill bursts shifted by one cycle per job, so that loader
                stalls land on every cycle of a read burst; result
                back-pressure windows of every length from 0 to 329 cycles;
                a forced write on each of the eight banks while a read of
                that bank waits (below)
single          one job at a time with the command port idle; the next job's
                slot or block still loading when a search ends
reuse           back-to-back jobs on one slot and on one block, refill held
                back, ``res_ready`` low during the first search
reset           reset during a stall with a result waiting, in mid-traffic
                with every valid high, at the minimum length, with slots and
                blocks part-loaded, and a transfer in the first cycle after
                reset
resetsweep      a 4-cycle reset on every cycle of a search, with fills and
                with both result registers full, each followed by a job on
                fresh data
resready        a result through the second result register and one into
                the drained port; ``res_ready`` toggling every cycle, then
                at random; two held results released around the cycle in
                which the next job's slot becomes valid (below)
fillwait        rows for a slot and a block in use behind rows for free ones
config          configuration between queued jobs, lambda 0 to 4095, limits
                0 to 15, predictors that move the result, ties
commands        discarded head, predictor and reserved words, unused bits
                set, CTU pairing rules
random          random content, slots, releases, configuration and gaps on
                every interface (seeds 1 and 2)
==============  =============================================================

The last segment of ``stalls`` runs one search sixteen times, twice for each
bank. The first run has no fill traffic and gives the search time. In the
second, five rows for one bank of a free slot are offered back to back from two
cycles before the first read of an iteration that tests that bank's list, so
that the bank is read at every edge while the rows arrive. The testbench does
not look inside the design. It places the read burst from the first run's
search time and the read timing of the plan (8 reads an iteration, 16 cycles
an iteration, ``res_valid`` 9 cycles after the last read), and follows the
fill buffer edge by edge as the interface specification defines it, from the
rows that the port accepts. A forced write that falls inside the read burst,
while a read of the bank waits at its pins, counts as a collision on that
bank. The second
search must take exactly one cycle longer than the first for each forced
write, and a search on the slot written this way is checked against the model.
Each burst gives two forced writes, both with the bank's read waiting, so
every bank is hit twice. The run prints the count for each bank and fails if
any bank has none. The interface specification lets ``ref_fill_ready`` fall
for a full loader and while a row waits, so while it follows a burst the
testbench also requires a low ready to be high again in the cycle after an
edge that leaves fewer than four rows held and none waiting.

``resready`` opens with four jobs on which ``res_ready`` is low from the first
result for 400 cycles. The first two jobs cost 0 (flat content, lambda 0), the
third result passes through the second result register, and the fourth enters
the drained port, so a result word that took any field from the second
register's old contents differs from the model's. The run ends with 96
segments in which two results are held while the third job's slot is still
loading, and ``res_ready`` rises in one of twelve cycles (548 to 559 after the
segment starts) around the one in which that slot becomes valid. In one of
them the job starts in the last cycle of the result stall, so its first read
goes out one cycle before the search pipeline restarts. The content is flat
and lambda is 4095, so the rate term alone picks each winner, and the
predictors pull in each of the eight directions.

All twelve runs pass on the RTL (``signoff run --only bench``) and take about
0.9 s of simulation together. The workload gives ``search_cycles`` 109
and ``block_cycles`` 215. The search time depends on the fill rate, because
forced fill writes stall the search: with a row offered every cycle the
longest search measured 113 cycles, and with one row in two cycles 103. The
workload offers three rows in four cycles, the lowest rate at which the
engine and not the fill sets the block time.

Coverage and mutants
--------------------

``signoff run --only lock,design,bench,coverage,mutants`` on the RTL of commit
b4786fd, with the runs above, reached 730 of 730 lines and 283 of 283 branches,
and caught 27 of 30 mutants over all modules (90 %, two more proved
equivalent by the command and one set aside) and 20 of 20 in control logic
(one more proved equivalent). The draw depends only on the text of the RTL, so
it is the draw of the earlier run. Its three survivors are proved equivalent
at the ports below.

Every survivor that this draw or an earlier one left is settled as follows.
The mutated copies were built outside the project (a patch or an edited copy
of one file) and run through the twelve runs, and the equivalent ones through
the proofs of ``make formal``.

=================================================  ============================
mutant                                             settled by
=================================================  ============================
``setup_pending`` inverted in its own next state   ``resready``, the release of
in the rate pipeline (``difference_valid <=``      two held results around the
``~setup_pending``)                                start of the next job: lane
                                                   costs of iteration 0 take
                                                   the old rate term, result 2
                                                   of segment 44 differs
``count_next == 3'd3`` inverted in the ready of    ``stalls``, the ready check
``bme_ref_loader``                                 of the bank bursts: ready
                                                   stays low with three rows
                                                   held after a forced write
``reset`` inverted in the enable of the clear of   proved equivalent
block 7's pair count at release in                 (``formal-block_release``)
``bme_ctu_loader``
lane 0 reset stuck at 0                            proved equivalent
                                                   (``formal-lane_reset``)
lane 4 accumulator gate on the inverted clock      proved equivalent in the
                                                   cycle model below
                                                   (``formal-accumulate_edge``)
``setup_pending`` never cleared in the sequencer   proved equivalent with the
                                                   datapath tracked (below)
                                                   (``formal-setup_pending``)
=================================================  ============================

Proofs
~~~~~~

``make formal`` compares the design with a mutated copy (tests/formal, one
patch per mutant) in one model of both. The model starts from all registers at
zero, holds ``rst_n`` low for seven cycles and then leaves it and every other
input free, including resets of any length. ``scan_en`` is low, and an
undefined value in the RTL is 0 in both copies. The memories are cut out: both
copies read the same free data, and every enabled access, its address, write
data and the memory clock enable must be equal in both copies.
Each clock gate becomes the enable of the registers behind it, which is exact
in zero-delay simulation. A register behind a gate on the inverted clock takes
its value at the falling edge, so the registers that read it at the next
rising edge see the value it took in that cycle, and that is how the model
gives it to them. The two copies keep their own registers only where the
mutation can make them differ. Everywhere else the mutated copy reads the
design's register, and an assertion requires both next states to agree in
every cycle, so the merged model is exact for as long as the assertions hold.
SymbiYosys then proves by k-induction (depth 2, yices) that the ports, the
memory accesses and these next states agree in every reachable state, with
invariants (the .svh files in tests/formal) that say where the registers kept apart are
equal: once their stage holds a row, once a search has preloaded the
accumulators since the last reset, or once the minimum has a valid result.
The invariants are proved along with the ports, and none of them is assumed.

A register can also be tracked instead of kept apart. The mutated copy then
reads the design's register as well, and a flag in the model is set when the
two next states differ and cleared when both copies load the same value again.
A register array has one flag for each word. The flags follow the logic of the
mutated copy: a multiplexer, an and or an or passes on only the flag of the
input that decides its output, any other cell passes on the or of its input
flags, and a register of the copy that loads a flagged value is flagged in
turn. A net without a flag therefore holds the value of the mutated copy.
Every assertion, those on the ports and memory accesses included, also
requires its inputs to carry no flag, so an invariant that a tracked register
equals the design's says that its flag is clear. Tracking suits registers that
differ only where nothing reads them, because the logic behind them then
stands once in the model. A proof lists them in .tracked files beside its
.apart lists.

==========================  ========================  =====================  ======  =====
proof                       registers kept apart      registers tracked      result  time
==========================  ========================  =====================  ======  =====
``formal-lane_reset``       lane 0 stages and                                pass    40 s
                            accumulators, minimum,
                            winner, bank addresses
``formal-accumulate_edge``  accumulators, minimum,                           pass    40 s
                            winner, bank addresses
``formal-setup_pending``    ``setup_pending``, valid  iteration setup,       pass    414 s
                            bits of the rate stages   rate stages, shuffle
                                                      register, lane stages
                                                      and accumulators,
                                                      minimum, winner, bank
                                                      addresses
``formal-block_release``    none                      none                   pass    34 s
==========================  ========================  =====================  ======  =====

The times are wall times, model building included. The first two are those of
``make -j2 formal-lane_reset formal-accumulate_edge`` on commit 91ebd2c. The
other two come from ``make formal`` on release 1.0's RTL (2c7b5ec) with the
invariants of revision 1.1 in tests/formal/setup.svh (below), beside a layout
run on eight threads. ``make formal-bad`` runs three proofs on mutants that
change the results. Two run on a copy whose lane 0 never preloads its
accumulator, which changes every result: the lane 0 proof, and the
``setup_pending`` proof with that fault added to its mutant, where lane 0's
accumulator is tracked. On commit 91ebd2c both ended with the induction
failing on the accumulator invariant. The third is the ``bme_ctu_loader``
proof on a copy in which block 7 keeps its pair count through reset, so that a
block reloaded after a reset in mid-load becomes valid early
(``formal-bad-block_reset``). Its induction fails on the pair count register.
The target passes only if none of the three proofs passes. Both targets are
part of ``make ci``, where ``make ci-formal`` runs them one after another. On
release 1.0's RTL, ``make formal`` took 8 min 29 s and ``make formal-bad``
1 min 36 s.

With ``setup_pending`` never cleared, the flag stays set after the first job,
so the mutated copy reloads the iteration setup (the shifts, and the rows of
the next iteration's first read) and the rate pipeline in every cycle that is
not stalled.
Their inputs change only at a job start, a vector update or a reset, and the
design redoes its own setup after each of them before any stage reads it, so
both copies hold the same values wherever they are read (tests/formal/setup.svh).
The copies do differ after the last vector update of a search, and a reset in
that idle time loads the shuffle register, the lane stages and the
accumulators from the shifts, candidate validity and rate terms that only the
mutated copy has updated. Kept apart, these registers put the lane logic twice
into the model, and the induction did not finish: runs at depth 2 and 1 were
stopped after 43 and 59 minutes in the induction step, and PDR (ABC, after
``&scorr``) ended undecided at its limit of 16,000 s, in its sixth frame.
Tracked, with only ``setup_pending`` and the three valid bits of the rate
pipeline kept apart, the proof passes at depth 2.

Without its clear at release, block 7's pair count differs from the design's
only if it is not zero when the block is released. The 3-bit count wraps to
zero with the eighth pair, which makes the block valid, and a buffered pair
for a valid or retiring block stays blocked until the block is free, so no
pair is written to it. ``formal-block_release`` keeps no register apart and
proves this with two invariants (tests/formal/blocks.svh): the pair count of a
block that is not loading is zero, and a buffered pair whose block is valid or
retiring is blocked. Without them the induction fails on the pair count
register.

A doubt about the command's verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command marked three mutants of this draw as proved equivalent. A
directed simulation of the first two mutated copies shows them to be visible
at the ports, and the third is proved equivalent by the project as well.

============================================  ================================
mutant (verdict: equivalent)                  what the simulation shows
============================================  ================================
``head_from_tail[1]`` stuck at 1 in           every run fails at its first
``bme_result_port`` (the upper half of the    result, whose cost comes from
head register always loads from the second    the second register, which
result register)                              starts at 0 in the simulation.
                                              In the first segment of
                                              ``resready`` the first two
                                              results cost 0 and pass, and
                                              result 3 enters the drained port
                                              with cost 947, the cost of the
                                              result that passed through the
                                              second register, against 365
``slot_start[4]`` stuck at 0 in               seven of the twelve runs fail,
``bme_ref_loader`` (slot 4 never retires)     the first at result 12 of
                                              ``workload``, a job that ran on
                                              the old window of slot 4
``reset`` inverted in the ``if (reset)`` of   the mutated netlist is port
the ``bme_ctu_loader`` block pair count       equivalent
                                              (``formal-block_release``)
============================================  ================================

The third verdict was first doubted on a reading of the mutation's text, as
a count cleared outside reset, and a copy built that way fails ten of the
twelve runs. The mutated netlist of the draw (mutants/mutated.v of ``signoff
run signoff/bme.toml --only lock,design,bench,coverage,mutants``, mutant 95)
inverts the reset term only in the enable of block 7's clear at release. That
is the mutation that ``formal-block_release`` plants, so the verdict stands.
No design change follows from these verdicts.

Own checks
----------

``make xcheck`` runs the design in Icarus Verilog from an all-unknown state
and fails if a ready output or ``res_valid`` is unknown in any of 200 cycles
after reset. ``make xcheck-bad`` runs it on a copy whose reset never acts, and
passes only if the check fails there.

``make size-check`` elaborates the top at ``SAMPLES_PER_CYCLE`` 16, 8 and 12,
in Verilator (as the bench builds it) and in Yosys's read_slang (as synthesis
reads it). It passes only if 16 and 8 elaborate and 12 stops with the size
error of the RTL. ``rev1_1-size-check`` and ``rev1_2-size-check`` run it on the
revisions' patched RTL, and CI runs all three (``ci-size``).

The floorplan check (flow/check_floorplan.tcl) holds the placed database to
the outline, utilization, keep-out, pin sides, macro orientations, scan chains
and routing layers. tests/cases/floorplan_bad.tcl breaks a placed copy in
memory, and ``make check-floorplan-bad`` passes only if the check reports
every fault.

``make scan-sim`` writes the netlist of the finished layout, builds Verilog
models of its cells from the kit's Liberty (tests/scan/make_models.py, which
generates them at build time), traces each chain from ``scan_out`` back to
``scan_in`` through buffers and inverters, and shifts a pseudo-random pattern
through all 16 chains in Verilator with ``scan_en`` high at 100 MHz. Each
chain passes when the pattern leaves it after exactly the number of flops
traced on it, with the polarity that its flops and inverters give, and the
check also fails unless there are 16 chains that hold every scan flop and
every scan enable and test enable comes from ``scan_en``. The simulation has
two states and no delays, so shift timing is left to sign-off's ``shift``
mode, and the capture cycle is not simulated. The check also fails on any
scan flop outside the chains and on any flop without scan outside the reset
synchronizer, whose two flops are the only ones left out. ``make
scan-sim-bad`` removes the clock of one flop and bypasses another, and passes
only if the check fails on both; on a copy with spare cells it bypasses one
flop and rebuilds another as a plain flop, and passes only if each is
reported. The bypass needs a direct
flop-to-flop scan link, so if repair ever buffers every link the fault case
stops with an error and fails instead.

``make own-checks`` measures on the finished layout the targets that the
sign-off command does not: skew across all flops at SS and FF, the share of
flops behind a clock gate, the share of SLVT cells, the utilization of the
floorplan, and each memory's clock lead at FF over the earliest register that
drives its pins. It reads one corner per session, with the layout's SPEF when
one exists and estimated parasitics otherwise, and says which. ``make
own-checks-bad`` edits the layout in memory for each check (one flop hung on
the clock root, every clock gate bypassed, every cell that has an SLVT twin
swapped to it, a tenth bank added to the floorplan, every memory clock moved
to the leaf of the latest flop, and a flop tied like a spare but not named
as one) and passes only if each check fails.

Spare cells stand unclocked, with tied inputs, outside the chains, for
metal-only fixes. Instances whose names start with ``spare_`` are left out of
the skew, clock gating and chain checks by rule, and each check prints how
many it left out and why. A flop under any other name is judged as before.

``make views-check`` holds the hand-off views to being present, not empty and
with the same pins in the LEF and the netlist, and the scan description to the
chains and scan flops of the netlist. ``make views-check-bad``
damages a copy and passes only if each fault is reported.

Revision 1.1
------------

Revision 1.1 adds ``sad`` (bits 58:44) to the result word. Its model, cases
and testbench are patches in eco/rev1_1/ (model.patch and bench.patch), which
``make rev1_1-src`` applies with the RTL patch to a copy of rtl/, tb/ and
model/ in build/rev1_1/src/. Release 1.0's model, cases and testbench are
left as they are and still pass on its RTL.

The patched model returns the SAD of the last iteration's winner in the
result word. Its tests hold the field to worked values (flat content, limits
of zero, and the largest SAD of 32,640 under an 80-bit rate term at lambda
4095), and on textured, noisy and ramp content, over four lambdas, three
predictor sets and three pairs of limits, they require the field to equal the
SAD of the final vectors computed from the plan's definition, the cost less
the field to equal the rate term of the final vectors, and bits 63:59 to be
zero. The patched generator writes revision 1.1's cases into
tests/cases/rev1_1/ with the runs and seeds of tests/cases/. The two sets
differ in bits 58:44 of the expected results and in four jobs that the patched
generator adds at the end of the second segment of ``config``, so that the
field reaches its top bit:

==========================================  ========  ======  ======  =======
content                                     lambda    limits  sad     cost
==========================================  ========  ======  ======  =======
block of 255 over windows of 0              4095      0, 0    32,640  53,115
block of 255 over windows of 0              0         8, 8    32,640  32,640
textured block (215 to 255) over textured   24        8, 8    27,397  27,421
windows (0 to 40)
the same                                    4095      3, 2    27,482  30,553
==========================================  ========  ======  ======  =======

The last two winners move in both lists. Their images are added at the end of
the pools, from a generator of their own, so every other case and the
workload are unchanged. 1,053 of the 1,155 results have a SAD other than zero,
and only these four reach 16,384 (bit 58).

The revision 1.1 testbench reads tests/cases/rev1_1/ and has the twelve runs
above. It compares every result word with the model's in full, as release
1.0's does, and a mismatch names each field that differs (tag, l0, l1, cost,
sad, bits 63:59). Bits 63:59 are also required to be zero in every result on
their own, whatever the cases hold.

==========================  ====================================================
command                     does
==========================  ====================================================
``make rev1_1-model``       the patched model's tests
``make rev1_1-cases``       writes tests/cases/rev1_1/ again from the patched
                            model
``make rev1_1-bench``       the twelve runs on the patched RTL, outside
                            sign-off, in build/rev1_1/bench
``make rev1_1-bench-bad``   the revision 1.1 testbench on release 1.0's RTL,
                            which passes only if ``workload`` stops at its
                            first result on ``sad``
``make rev1_1-sad-bad``     ``config`` on a copy of the patched RTL whose sad
                            bit 14 is held at 0
                            (tests/cases/rev1_1_sad_bit14_bad.patch), which
                            passes only if the run stops on ``sad`` at its
                            first result of 16,384 or more
``make rev1_1-formal``      ``make formal`` and ``make formal-bad`` on the
                            patched RTL, in build/rev1_1/formal
``make ci-rev1_1``          the patched model's tests, then ``signoff run
                            signoff/bme_rev1_1.toml --only
                            lock,design,bench,coverage,mutants``
==========================  ====================================================

With the four added jobs, ``make ci-rev1_1 NUM_CORES=3`` passed in 4 min 3 s,
beside a layout run on eight threads (3 min 38 s to 4 min 13 s in three runs
on the cases before them). All twelve runs pass on the patched RTL, and the
workload gives ``search_cycles`` 109 and ``block_cycles`` 215, as in release
1.0. Coverage reached 735 of 735 lines and 285 of 285 branches. The command
caught 27 of 30 mutants over all modules (90 %, one more proved equivalent and
one set aside) and 19 of 20 in control logic (95 %). No mutant of this draw
lies in the new logic, and every survivor is proved equivalent at the ports
of the patched RTL:

=========================================  =======  ============================
survivor (number in the draw)              draw     proof
=========================================  =======  ============================
``setup_pending`` never cleared in the     all      ``formal-setup_pending``
sequencer (0)
lane 0 reset stuck at 0 (11)               all      ``formal-lane_reset``
lane 4 accumulator gate on the inverted    all      ``formal-accumulate_edge``
clock (12)
``reset`` inverted in the enable of the    control  ``formal-block_release``
clear of block 7's pair count at release
in ``bme_ctu_loader`` (95)
=========================================  =======  ============================

The first three are release 1.0's survivors in ``bme_sequencer``,
``bme_reset_sync`` and ``bme_clock_gate``, which the patch does not touch. The
fourth is the same mutation as mutant 95 of release 1.0's draw, which the
command proved equivalent there. On revision 1.1's RTL the command's own proof
ran out of time, so it counts as a survivor and the command reports 95 % in
control logic. With the proof, all 20 control mutants are caught or proved
equivalent, as in release 1.0.

``make rev1_1-formal`` passed the four proofs on the patched RTL and saw the
three bad inputs fail, in 7 min 50 s beside a layout run on eight threads. The
``setup_pending`` proof needs four more invariants there (the last group of
tests/formal/setup.svh), because the field reads the rate terms when the
result is taken. They say that the lane costs and both stages of the minimum
hold rows whose rate terms are set, and that both copies hold the same rate
terms in the cycle in which the result is taken. Without them the induction
failed on the result port's tail register. The invariants hold on release
1.0's RTL as well, and ``make formal`` proves them there.

On release 1.0's RTL, ``make rev1_1-bench-bad`` stops ``workload`` at its first
result::

  BENCH FAIL: result 0 of segment 0 differs in sad: expected tag 0 l0 (3,-3) l1 (-3,3) cost 929 sad 929 bits 63:59 00000, got tag 0 l0 (3,-3) l1 (-3,3) cost 929 sad 0 bits 63:59 00000

A copy of the patched RTL whose result port sets bit 61 stopped ``workload``
at its first result with ``bits 63:59 are 00100, not zero``. That copy was
built by hand and is not a make target.

Before the four ``config`` jobs were added, no case reached a SAD of 16,384
(the largest was 10,591), and a copy of the patched RTL with sad bit 14 held
at zero passed all twelve runs. On the current cases that copy passes the
other eleven runs, and ``make rev1_1-sad-bad`` stops ``config`` at the first
added job::

  BENCH FAIL: result 35 of segment 1 differs in sad: expected tag 35 l0 (0,0) l1 (0,0) cost 53115 sad 32640 bits 63:59 00000, got tag 35 l0 (0,0) l1 (0,0) cost 53115 sad 16256 bits 63:59 00000

Revision 1.2
------------

Revision 1.2 adds ``last_winner`` (bits 62:59) to the result word. Its model,
cases and testbench are patches in eco/rev1_2/ (model.patch and bench.patch)
on top of revision 1.1's, and ``make rev1_2-src`` applies both revisions'
patches to a copy of rtl/, tb/ and model/ in build/rev1_2/src/. The model,
cases and testbenches of release 1.0 and revision 1.1 are left as they are and
still pass on their own RTL.

The patched model puts the winner of iteration 5 into bits 62:59. Its tests
place each index from 0 to 8 at those bits and keep bit 63 zero with every
other field at its maximum. On textured and ramp content, over three lambdas,
three predictor sets and two pairs of limits, they require the field to equal
the winner of iteration 5, L0's final offset to be its offset before that
iteration plus ``n(last_winner)``, and L1's final offset to be the one it held
there. The case in which L1 alone moves has its own test. On a ramp of
columns less rows, with lambda 4095 and predictors (0, 0) for L0 and (-3, 3)
for L1, L1 steps by (-1, +1) in iterations 0, 2 and 4 and ends at (-3, 3) with
a SAD of 0. A step of L0 would save 512 of SAD and add 1,024 to the rate
term, so L0 keeps the centre in iterations 1, 3 and 5 and ``last_winner`` is
0. A further test runs every case builder through the model and requires each
index to win iteration 5 somewhere, and the L1 case to be present.

The patched generator writes revision 1.2's cases into tests/cases/rev1_2/
with the runs and seeds of revision 1.1. The two sets differ in bits 62:59 of
the expected results and in one job that the generator adds at the end of the
second segment of ``config``, the L1 case above (tag 39). Its ramp is added at
the end of the pools, so every other case is unchanged. The generator prints
how often each index wins iteration 5 and stops if one never does. ``make
rev1_2-cases`` gave these counts:

==========  ===  ==  ==  ===  ==  ==  ===  ==  ==
run         0    1   2   3    4   5   6    7   8
==========  ===  ==  ==  ===  ==  ==  ===  ==  ==
workload    32   6   0   5    0   7   10   4   0
stalls      39   10  1   26   2   9   10   3   5
single      5    1   0   1    0   1   1    0   0
reuse       3    2   0   1    0   1   1    3   1
fillwait    3    1   0   1    0   1   1    0   0
config      35   1   0   5    2   2   3    2   1
commands    2    2   0   2    0   0   1    0   0
reset       33   9   1   9    1   4   8    1   3
resetsweep  308  29  9   17   5   37  25   21  1
resready    138  4   0   98   1   5   42   36  0
random      34   1   8   1    3   2   2    5   0
all         632  66  19  166  14  69  104  75  11
==========  ===  ==  ==  ===  ==  ==  ===  ==  ==

The revision 1.2 testbench reads tests/cases/rev1_2/ and has the twelve runs
above. It compares every result word with the model's in full, and a mismatch
names each field that differs (tag, l0, l1, cost, sad, last_winner, bit 63).
Bit 63 is also required to be zero in every result on its own.

=============================  =================================================
command                        does
=============================  =================================================
``make rev1_2-model``          the patched model's tests
``make rev1_2-cases``          writes tests/cases/rev1_2/ again from the patched
                               model
``make rev1_2-bench``          the twelve runs on the patched RTL, outside
                               sign-off, in build/rev1_2/bench
``make rev1_2-bench-bad``      the revision 1.2 testbench on revision 1.1's RTL,
                               which passes only if ``workload`` stops at its
                               first result on ``last_winner``
``make rev1_2-winner-bad``     ``reuse`` on a copy of the patched RTL whose
                               result bit 62 is held at 0
                               (tests/cases/rev1_2_last_winner_bit3_bad.patch),
                               which passes only if the run stops on
                               ``last_winner`` at its first result won by index 8
``make rev1_2-formal``         ``make formal`` and ``make formal-bad`` on the
                               patched RTL, in build/rev1_2/formal
``make ci-rev1_2``             the patched model's tests, then ``signoff run
                               signoff/bme_rev1_2.toml --only
                               lock,design,bench,coverage,mutants``
=============================  =================================================

In run R12, on the patches of this revision over release 1.1, ``make
ci-rev1_2 NUM_CORES=4`` passed in 3 min 33 s beside a layout run on four
threads (out folder build/signoff/ci_rev1_2), with the 21 model tests
passing, and sign-off of revision 1.2's layout gave the same coverage and
mutant figures. All twelve runs pass on the patched RTL, and the
workload gives ``search_cycles`` 109 and ``block_cycles`` 215, as in release
1.0. Coverage reached 735 of 735 lines and 285 of 285 branches. The command
caught 27 of 30 mutants over all modules (90 %, one more proved equivalent and
one set aside) and 19 of 20 in control logic (95 %). The draw and its verdicts
are those of revision 1.1, because the patch changes one line of bme.sv that
the draw does not touch. The survivors are mutants 0, 11, 12 and 95 again, and
``make rev1_2-formal`` passed their four proofs on the patched RTL and saw the
three bad inputs fail, in 11 min 28 s beside a layout run on four threads. No
invariant was added.

On revision 1.1's RTL, ``make rev1_2-bench-bad`` stops ``workload`` at its
first result::

  BENCH FAIL: result 0 of segment 0 differs in last_winner: expected tag 0 l0 (3,-3) l1 (-3,3) cost 929 sad 929 last_winner 3 bit 63 0, got tag 0 l0 (3,-3) l1 (-3,3) cost 929 sad 929 last_winner 0 bit 63 0

Index 8 wins iteration 5 in 11 results only, none of them in ``workload``, so
``make rev1_2-winner-bad`` runs ``reuse``, whose sixth result is the first
that the held bit changes::

  BENCH FAIL: result 5 of segment 0 differs in last_winner: expected tag 5 l0 (3,3) l1 (3,3) cost 3483 sad 3483 last_winner 8 bit 63 0, got tag 5 l0 (3,3) l1 (3,3) cost 3483 sad 3483 last_winner 0 bit 63 0

A copy of the patched RTL that sets bit 63 stopped ``workload`` at its first
result with ``bit 63 is 1, not zero``. That copy was built by hand and is not
a make target.
