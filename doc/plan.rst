bme plan
========

bme is the bi-prediction joint motion search engine of a mobile HEVC encoder.
It refines the integer-pel vector pair of one 16 x 16 luma block at a time,
starting from the coarse search's vectors, and returns the refined pair and
its cost to mode decision. It is one flat hard macro in ASAP7, closed at
1.0 GHz at SS (0.63 V, 100 C). Ports, words and ordering rules are given in
the interface specification (doc/interface.rst). This document defines the
search and the implementation.

Search
------

A search refines two vectors, one for each list. Each is kept as an offset
``d = (dx, dy)`` in integer pels from its list's start vector, and both start
at (0, 0).

A search runs six iterations, ``i = 0`` to ``5``. Iteration ``i`` uses phase
``p = i mod 2``. It tests list L1 when ``i`` is even and L0 when ``i`` is odd,
and holds the other list's vector. Block pixel (row ``r``, column ``c``),
with ``0 <= r, c < 16``, belongs to phase ``p`` when ``(r + c) mod 2 = p``, so
each phase has 128 pixels.

Candidate ``k`` adds offset ``n(k)`` to the tested vector ``t``.

===  ========  ===  ========  ===  ========
k    n(k)      k    n(k)      k    n(k)
===  ========  ===  ========  ===  ========
0    (0, 0)    3    (+1, -1)  6    (-1, +1)
1    (-1, -1)  4    (-1, 0)   7    (0, +1)
2    (0, -1)   5    (+1, 0)   8    (+1, +1)
===  ========  ===  ========  ===  ========

Candidate ``k``'s vector ``u = t + n(k)`` is valid when each component lies
within -8 to +8 and within the job's limits (``|ux| <= hlimit``,
``|uy| <= vlimit``). Candidate 0 is always valid.

With ``h`` the held vector, ``W_h`` and ``W_t`` the held and tested lists'
windows and ``C`` the current block, each pixel of the phase gives

* ``a = W_h[8 + hy + r][8 + hx + c]``,
* ``b = W_t[8 + uy + r][8 + ux + c]``,
* ``q = (a + b + 1) >> 1``,
* ``|C[r][c] - q|``,

and ``sad(k)`` is the sum over the 128 pixels of the phase.

The rate term uses the signed exp-Golomb length of each component of each
vector difference. For a value ``v``, ``code = 2|v| - 1`` when ``v > 0`` and
``code = 2|v|`` otherwise, and ``len(v) = 2 floor(log2(code + 1)) + 1``. With
the candidate's vector in place of the tested list's vector,

``bits(k) = len(d0x - pred_l0_x) + len(d0y - pred_l0_y) + len(d1x - pred_l1_x) + len(d1y - pred_l1_y)``

and ``cost(k) = sad(k) + ((lambda * bits(k)) >> 4)``. An invalid candidate's
cost is 65,535.

The lowest cost wins, and a tie goes to the lowest ``k``. The winner's vector
replaces the tested list's vector, which is then held in the next iteration.
After iteration 5 the result word carries both vectors and the winner's cost.
From revision 1.1 it also carries that winner's ``sad(k)`` as an unsigned
15-bit field (``sad``, bits 58:44), so the cost less ``sad`` is the winner's
rate term ``(lambda * bits(k)) >> 4``. From revision 1.2 it also carries that
winner's index ``k``, by the rule above, as an unsigned 4-bit field
(``last_winner``, bits 62:59, 0 to 8). Iteration 5 tests L0, so L0's final
offset is its offset after iteration 3 plus ``n(last_winner)``, and L1's final
offset is the one it reached in iteration 4. Bit 63 is zero.

Widths
~~~~~~

``sad`` needs 15 bits (at most 128 x 255 = 32,640). A predictor field spans
-512 to +511, so a difference spans -519 to +520, ``len`` is at most 21 and
``bits`` at most 84 (7 bits). ``lambda * bits`` fits 19 bits and the rate term
at most 21,498. A valid cost is therefore at most 54,138, and the 16-bit cost
never saturates. 65,535 is reserved for invalid candidates, which can never
win because candidate 0 is valid.

Window rows outside 0 to 31 and columns outside 0 to 31 are read only by
invalid candidates, so their content is never seen.

The reference model (model/bme_model.py) implements exactly this definition.

Units
-----

=====================  ======================================================
module                 function
=====================  ======================================================
``bme_cmd_port``       command input register, word decode, job queue of four
``bme_ref_loader``     reference fill buffer, slot states, bank write requests
``bme_ctu_loader``     CTU fill, row pairing, block states, memory writes
``bme_window_banks``   eight bank wrappers, pair write registers, read and
                       write multiplexing, read registers
``bme_ctu_buffer``     CTU memory wrapper and its read register
``bme_shuffle``        bank rotation, column shift and phase selection
``bme_lane_array``     nine ``bme_lane`` instances (bi-average, absolute
                       difference, adder tree, accumulator)
``bme_sequencer``      job start, iteration, list, phase and row counters,
                       read addresses, stall register
``bme_select``         9-way minimum, vector update, motion vector cost,
                       candidate validity
``bme_result_port``    result register pair
``bme_reset_sync``     two-stage reset synchronizer
``bme_clock_gate``     integrated clock gate (ICG cell)
``bme_sram_64x256``    bank macro with its own clock gate
``bme_sram_256x128``   CTU macro with its own clock gate
=====================  ======================================================

``SAMPLES_PER_CYCLE`` sets the samples that each lane takes per cycle. It
takes 16 or 8. Any other value stops elaboration with an error, because the
units divide it by 8 and would drop the remainder. At 16 (the design point) a
cycle covers two block rows and an iteration reads for 8 cycles. At 8 a cycle
covers one block row and an iteration reads for 16 cycles, so a search takes
at most 160 cycles (interface, Timing) and only one reference pair fits a
block.

Memories
--------

Each list has four fakeram7_64x256 banks (64 words of 256 bits). Window row
``r`` of slot ``s`` is stored in bank ``r mod 4`` of its list at address
``8s + r/4``, one row a word. Any four consecutive rows lie in four different
banks, so a single cycle reads the four rows that the tested list's nine
candidates need for two block rows (rows ``7 + ty + 2k`` to ``10 + ty + 2k``
for row pair ``k``). The held list needs two rows from two banks, and its
other two banks are not read.

The CTU memory is one fakeram_256x128 (256 words of 128 bits). The word at
address ``{block, phase, pair}`` holds the 16 phase samples of block rows
``2 pair`` and ``2 pair + 1``: sample ``j < 8`` is row ``2 pair``, column
``2j + phase``, and sample ``j >= 8`` is row ``2 pair + 1``, column
``2(j - 8) + 1 - phase``. One read gives the current samples of one cycle.

Both macros are single port, without a write mask. Read data is valid only in
the cycle after an enabled read, so every read register captures in exactly
that cycle. Loader writes use cycles in which the macro is not read.

The banks stand in four pairs whose pin edges face a shared channel: banks 0
and 1 and banks 2 and 3 of each list. Each pair has a write register placed
beside it in the channel, so that the write data and address reach the macro
pins over a short wire. The four pair registers together are the last entry of
the reference fill buffer, and they hold at most one row, the oldest.

=================  ====  =====================================================
pair register      bits  content
=================  ====  =====================================================
``row_data_q``     256   the window row
``row_address_q``  6     bank address, ``8s + r/4``
``bank_q``         1     bank within the pair
``request_q``      1     a row is held and free to be written
=================  ====  =====================================================

The loader offers the next row in line, its oldest queued row or else the row
in its pin register, to the pair of that row's bank. The pair register takes
it at the edge at which the row it holds is written, or at once when no row is
held. A held row is written in the first cycle in which its bank is not read.
A row accepted at the port at edge ``e`` therefore reaches its pair register at
``e + 1`` and is written at ``e + 2`` at the earliest. A row that waits for its
slot to be released may sit in a pair register with ``request_q`` low until the
release. The CTU memory stands at the west edge near its loader and is written
from the loader directly.

Pipeline and refinement loop
----------------------------

Edges are counted from the edge at which the banks perform the last read of
an iteration.

====  ========================================================================
edge  stage
====  ========================================================================
1     bank and CTU read
2     read registers (tested list 4 x 256 bits, held list 2 x 256, CTU 128)
3     shuffle register (tested strip 4 rows x 18 pixels, held 16 samples,
      current 16 samples)
4     lane stage 1: bi-average and absolute difference
5     lane stage 2: adder tree of 16
6     accumulator, preloaded with the candidate's motion vector cost
7     9-way minimum, first two levels
8     9-way minimum, last two levels, winner index
9     vector update, next read addresses registered at the bank pins
10    first read of the next iteration
====  ========================================================================

The loop from the last read of one iteration to the first read of the next
is therefore 9 cycles, and an iteration takes 16. After iteration 5 the result
is registered at edge 10, and ``res_valid`` rises 9 cycles after the last read
of the search. The motion vector cost and the validity of the next
iteration's candidates are computed during the loop, from the updated vectors,
so the accumulator preload is ready when the first row pair arrives. The path
from edge 6 to edge 9 cannot be pipelined further.

The shuffle's rotators take the largest step first, so every stage builds only
the pixels that the smaller steps after it still need. A tested row passes
stages of 32, 25, 21, 19 and 18 pixels, and a held row stages of 31, 23, 19,
17 and 16. The bank rows are turned into strip rows after the column shift,
where they are 18 pixels wide.

Register copies
~~~~~~~~~~~~~~~

A control register that steers a wide part of the datapath is held in
several copies, and each copy drives a bounded group of that logic, so that
placement can put it beside its group instead of building a buffer tree
across the middle band. The copies of one register are exact duplicates, with
the same clock gate, reset, enable and D, so they add no latency. Every stall
copy is registered from ``stall_next`` and resets to 1, so all of them change
on the same edge. Synthesis merges flops that share D, clock and enable in one
module, so each copy is an ``always_ff`` of its own with a ``keep`` attribute,
and an original that stays beside its copies is kept as well.

========================  ======  =====================  ==================================
register                  copies  module                 each copy drives
========================  ======  =====================  ==================================
``tested_shift``          16      ``bme_sequencer``      one bank row, one quarter of the
                                                         pixels of every rotator stage
``held_shift``            8       ``bme_sequencer``      one held row, one quarter of the
                                                         pixels of every stage
``iteration_q[0]``        1 + 8   ``bme_sequencer``      ``tested_list`` (original), one
                                                         tested view or the phase pick of
                                                         one held row (copies)
``read_tested_rotation``  8       ``bme_sequencer``      one strip row and half of its 18
                                                         pixels, in both turns
``read_held_rotation``    2       ``bme_sequencer``      the phase pick and the swap of one
                                                         held row
``stall_q``               1 + 13  sequencer (original),  the clock-gate enables of one
                                  shuffle 1, lane array  group, one group per lane in the
                                  10, select 2           lane array
``stage2_first``          9       ``bme_lane_array``     the preload select and the
                                                         accumulator gate of one lane
``tail_valid_q``          1 + 3   ``bme_result_port``    the port control (original),
                                                         ``result_full`` and each half of
                                                         the head select (copies)
``read_ptr_q``            1 + 4   ``bme_ctu_loader``     the loader control (original),
                                                         each half of the even and odd head
                                                         words (copies)
``phase_q``               1 + 2   ``bme_ctu_loader``     the write address (original), each
                                                         half of the write data (copies)
========================  ======  =====================  ==================================

Nothing fixes where a copy is placed. The placer is expected to pull each one
towards the group it drives, because that group holds all of its loads. A copy
that is used as an array read address is merged in synthesis even with
``keep``, so the CTU loader selects its head words with a plain multiplexer.

Stall
-----

The global stall ``stall_q`` is one register after its sources:

* a loader whose buffer is full of rows waiting for an idle memory cycle
  (``force_write`` of either loader),
* a full result register pair (``result_full``),
* no search in flight and no job able to start.

``stall_q`` freezes the read registers, the shuffle, the lanes and the select
through the enables of their clock gates. Read issue runs one stage ahead of
them, so it stops on the unregistered sources (``stall_next``, the D input of
``stall_q``). A read waits only while a search is in flight, when the idle
source is low, so read issue and the bank and CTU read enables take only the
loader and result sources (``read_stall``). The enables are gated with it
after the address registers, and those registers hold while it is high. A read
already at the pins is therefore not performed in the cycle before the later
stages freeze, and no read is in flight when they do. In a forced cycle no
memory is read, and the waiting row is written.

The reference fill buffer holds four rows: three queued in the loader and the
one in the pair registers. ``force_write`` is registered from the occupancy of
both, and it is high in the cycle after an edge at which four rows are held and
none waits for a release. The pair registers hold the oldest row whenever the
buffer is not empty, so the row to be forced is already beside its bank at the
edge at which ``force_write`` rises, and the one stalled cycle writes it. A
register placed behind a full buffer would receive the forced row one edge
later, in the cycle in which the held read is performed, and each forced write
would then cost a second stall cycle. The longest search of the testbench's
workload run takes 109 of its 110 cycles with several forced writes in it, so
that cycle is not available.

A job that cannot start holds back only the next job start. The stall for
idleness rises only once the running search has drained, so a search always
finishes and returns its result. A fill row that waits for its slot or block
to be released never raises the stall. The synchronized reset is ORed into
every clock-gate enable, so that reset reaches every register whatever the
stall was doing.

Clock, reset and test
---------------------

``clk`` is the only clock, 1.0 GHz in ``func`` and 100 MHz in ``shift``. Every
register group but the result registers sits behind an ICG cell, enabled by
its stage's advance condition, so that stalled and idle cycles cost no clock
power. At least 85% of the flops are gated. Skew across all flops is held to
80 ps.

Clock tree
~~~~~~~~~~

Every flop is exactly one driver below a single tree that is rooted at the
west pin. The drivers are the clock gates and, for the ungated flops, clock
buffers that stand in their place. Before the tree is built, the flops of each
gate are halved at the median of their longer side until a group's load (pin
capacitance and estimated wire) and extent are within the limits below. Each
group gets its own copy of the gate, on the same enable and test enable,
placed at the centre of its flops. A gate that clocks other gates is split
over their copies in the same way. The ungated flops (the result registers
and the reset synchronizer among them) are grouped alike, each group behind a
buffer. Each driver is sized by its load, so that a light group gets a weak
cell and arrives with the rest.

The tree builder then balances an H-tree over the drivers, without sink
clustering, down to about 15 drivers a leaf, and builds nothing below them, so
that all branches have the same depth and need no delay padding. A BUFx16f
beside the clock pin drives the wire to the tree root and the memory lines.
The H-tree puts each leaf buffer at its tree point, which can lie away from its
drivers: in R5, 17 of the 19 gates of one leaf stood 45 um west of it, and
their clocks came 40 ps after the leaf's output, against a median of 6 ps. A
leaf whose drivers' clocks come more than 15 ps after its output is therefore
split at the widest gap between its drivers along its longer side, each part
with a buffer at its centre (the leaf itself, and a copy on the same input), so
that the long wire moves to the lightly loaded net above. After the tree, each
driver moves one size up or down per round, for four
rounds, toward the median flop arrival at SS. A driver still two steps early
that cannot move down gets a BUFx2 in front, because a gate with one or two
flops arrives up to 30 ps before a full group. A gate that is clocked by
another gate moves up one tree buffer, because its flops are a gate delay
late.

=============================  ==========================================
setting (flow/config.mk)       value
=============================  ==========================================
group load, extent             at most 16 fF and 30 um
gate cells                     ICGx1 (RVT), then ICGx1 to ICGx5 (LVT)
buffers for ungated flops      BUFx2 to BUFx5 (LVT)
tree                           BUFx16f, BUFx12, BUFx8 (LVT), H-tree
                               without clustering, wires estimated on M5
balance                        8 ps steps, clock slew at most 60 ps at SS,
                               BUFx2 delay stages
leaf split                     drivers' clocks over 15 ps after the leaf
=============================  ==========================================

In run R6 (placement parasitics, wires on M5) three leaves are split, and the
flop clocks arrive between 330.3 and 391.5 ps at SS (median 363.7) and between
229.1 and 267.6 ps at FF, so they spread over 61.2 and 38.5 ps at the tree
stage (R5, without the split: 69.6 and 63.0 ps). The earliest flop
arrives at 330.3 ps in both runs; the split moved only the late end. The insertion
delay is higher than the 300 ps aimed at, because the memory leads below set
it. The far banks need about 240 ps at SS from the pin to their clocks
(about 250 um of line and the gate), so a lead of 55 ps at FF, about 92 ps at
SS, puts the earliest flop near 330 ps.

The result registers carry no clock gate. ``res_ready`` loads them in the
cycle in which it arrives, 500 ps after the edge, and a gate's enable would
have to settle a gate's setup ahead of the gate's own clock, which runs a
gate delay ahead of the flops. They are clocked from the same tree through
buffers at their groups' centres, balanced to the flops' median like the
gates.

Memory clocks
~~~~~~~~~~~~~

Each memory macro is clocked through its own clock gate (ICGx8DC) placed
2.5 um outside its clock pin, with ``scan_en`` as test enable. The gate opens
whenever a read waits at the macro's pins or a write for it waits in its
pair register (in the loader for the CTU memory), which is a superset of the
access, because the exact choice between stall,
read and write settles too late for the gate's early clock. The macro's own
enable (``ce_in``) is the exact access, and it is held low while ``scan_en`` is
high. The macro's Liberty charges 1.345 pJ on every clock edge, so nine
free-running macro clocks would cost 24 mW.

The nine gates are kept off the register tree, because hung on it they
spread the flop clocks. Each memory line starts at the end of the clock pin's
wire nearer its gate and runs through BUFx16f repeaters every 100 um. The
memory branch is built before the drivers are balanced, so that the balancing
sees its load. Each memory clock is given a lead of 65 ps at FF over the
earliest register that drives its pins. A register short of it whose clock is
still before the median at SS gets a BUFx2 on its driver, and a branch that
leads by more than one balance step extra gets BUFx2 stages in front of its
gate. The lead is taken from the setup budget of the write data and address,
which is 920 ps less the lead, counted from the driving register's clock
(1,000 ps less 30 ps of uncertainty and the macro's 50 ps setup). At the
fast corner the lead, the register's clock-to-output and the wire together
must cover the macro's 50 ps hold and 8 ps of uncertainty. The 65 ps aim is
above the 40 ps that the own check asks for, because routing took 6 to 10 ps
of the leads in R4.

The table gives the memory clocks of run R5 at the clock tree stage, with
placement parasitics (wires on M5), after the stage's timing repair. The
leads are over the earliest of the driving registers (550 for the CTU
memory, 274 for each bank).

=========  ===========  ===========  ===========  ===========
memory     clock, SS    lead, FF     setup slack  hold slack
                                     of inputs,   of inputs
                                     SS
=========  ===========  ===========  ===========  ===========
CTU        281.3 ps     65.0 ps      231.4 ps     53.2 ps
bank 0     243.3        60.9         146.8        34.1
bank 1     235.6        66.4         148.0        31.0
bank 2     241.6        61.2         191.7        35.1
bank 3     249.4        55.4         142.6        31.4
bank 4     245.5        57.7         105.0        32.1
bank 5     237.8        63.3         107.8        35.0
bank 6     243.8        58.9         176.1        25.9
bank 7     251.8        53.0         98.4         24.4
=========  ===========  ===========  ===========  ===========

Every lead is above the 40 ps target at this stage, and seven of the nine stay
short of the 65 ps aim once the rounds end (bank 7 at 53.0 ps). Every input
keeps at least 98.4 ps of setup at SS. Run R6 gives the same clocks and leads
at this stage. After routing (``make own-checks`` on R6) the leads at FF are
51.3 ps (bank 4) to 75.2 ps (CTU memory); the run's record gives each.

Reset and scan
~~~~~~~~~~~~~~

``rst_n`` passes a two-stage synchronizer of plain flops, so both assertion
and release take effect two edges after the pin. Every other register that
needs a reset has a synchronous one, because the kit's scan flops have no
asynchronous reset, so the clock must run during reset. The minimum reset
pulse of 4 cycles covers the synchronizer and one edge of reset for every
register. Pipeline registers behind a valid bit are not reset.

Scan is full scan on SDFH flops, which have only an inverted output, so
chains invert. 16 chains are stitched by location from ``scan_in`` on the
west edge to ``scan_out`` on the east edge, with ``scan_en`` as the test enable
of every clock gate. The two synchronizer flops are left out of the chains.
In ``shift`` the tester holds ``rst_n`` high.

The chains are stitched twice. After global placement they run through 16
bands by location. Once the clock tree step has given every flop its clock
driver, they are stitched again group by group: the groups fall whole into
16 bands from south to north, each chain runs west to east through its band,
and inside a group the flops follow each other west to east. Links inside a
group share one clock and need no hold buffer, so only the links between
groups do. In run R4 this took the tree step's hold repair from 4,795
endpoints and 7,460 buffers to 1,373 endpoints and 2,885 buffers, with
chains of 532 to 557 flops.

Size
----

The first synthesis at ``SAMPLES_PER_CYCLE`` = 16 gave 70,062 cells (run P1),
against the 50,000 first estimated. The shuffle takes 24,140 of them, because
its column shift runs over all 32 pixels of six rows before the phase
selection, and the nine lanes take 2,535 each. Setting the parameter to 8
would come nearer to 50,000 but would lengthen a search to about 150 cycles,
past the 110 that the block budget allows, so the parameter stays at 16 and
the planned size is 70,000 cells.

After the rotators were reordered and the register copies added, synthesis of
commit 07a9f29 gave 69,035 cells, 17,989 of them in the shuffle.

Floorplan
---------

The outline is a rectangle of 1.5:1, wide east-west. After the scan swap the
standard cells take 9,105 um2 and the macros 13,853 um2 (eight banks of
33.25 x 46.8 um and the CTU memory of 16.72 x 84 um). At 52% of the core less
the 20 x 20 um keep-out, the core is 44,551 um2, 258.606 x 172.26 um, and the
die is 262.926 x 176.58 um with a 2.16 um margin.

The L0 banks stand in a row along the north edge of the core and the L1 banks
along the south edge, in pairs whose pin edges face a shared channel. The
macros' pins all lie on their west edge in M4, with the read data in the
lowest quarter, so the north pairs are placed MY and R0, and the south pairs
R180 and MX. The read pins of every bank then lie next to the middle band,
which is 172.26 - 2 x 46.8 = 78.7 um high. The CTU memory is taller than the
band, so it stands 4.32 um from the west edge of the core, west of both bank
rows, with its pins toward the shuffle. The bank columns start 8 um east of
it and end west of the keep-out. Each pair's channel is 28 um wide, enough for
the 512 read and 256 write nets of a pair to turn into the band, and the
remaining width lies between the pairs. The bank rows carry no placement
blockage: in run R1 a soft blockage over them kept every cell in the middle
band, and detailed routing stalled near 10,000 violations, mostly on M2. The
channels and the gap between the pairs take the bank-side registers and
buffers.

The command port and the loaders lie between the west pins and the banks, the
shuffle under the bank pairs, and the lanes and select run east toward the
result pins. The result port's cells are held in the strip east of the east
bank pair by a placement region, which leaves a 2 um column along the core edge
for the port buffers. Without it the placer put the result registers near
x = 80 um, some 180 um from their pins (run R4's trial placements), and the
result data missed its output budget in run R3. The detailed placer's
improvement pass ignores regions and moved seven result port cells out of
theirs, so it is switched off (``ENABLE_DPO = 0``). The keep-out at the
north-east corner is a placement and routing blockage.

Power
-----

Standard cells take their supply from M1 and M2 rails, which rise through via
stacks to vertical M5 straps. The main grid is a mesh of M8 and M9 straps,
where the block's supply pins are. Each memory's M4 supply bars join M5 straps
over it. Signals use M1 to M7, and the grid takes M6 and M7 only for the via
stacks from M5 to M8.

.. list-table:: Supply grid (strap centres in die coordinates, sizes in um)
   :header-rows: 1
   :widths: 14 11 8 10 32 25

   * - layer
     - direction
     - width
     - pitch of a rail
     - position
     - joined to the layer below by
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails
     - vias along the rail
   * - M5 (core)
     - vertical
     - 0.12
     - 5.4
     - VSS at x = 2.46 + 5.4k, VDD 0.192 further east
     - via stacks from M2 at every rail crossing
   * - M5 (memories)
     - vertical
     - 0.12
     - 5.4
     - first VSS strap 1.0 inside the macro's west edge
     - vias from the macro's M4 bars
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - VDD at y = 7.2 + 10.8k, VSS 5.4 higher
     - via stacks from M5, cut pitch 0.078, four cut rows in the core and
       eight over the memories
   * - M9
     - vertical
     - 1.6
     - 10.8
     - VDD at x = 7.36 + 10.8k, VSS 5.4 further east (supply pins)
     - vias from M8, cut pitch 0.114

The core straps stop 0.5 um from a memory, so that they still cross the
outermost cell rails of the middle band. Every cell rail then reaches a via
stack up to M5 at least every 5.4 um along its length. A full via array
between M5 and M8 would fill the whole 1.6 um crossing and cut about 25 M6
tracks at each of some 1,400 crossings, so the stacks are held to four cut
rows in the core and eight over the memories, whose current comes up there.

The static drop is held to 3% per rail, with 2.0 mW for each bank and 1.5 mW
for the CTU memory added to their Liberty power (estimates, because the
memory models are abstract).

The SoC feeds the block through bumps on a 54 um grid for each rail, with the
VSS grid 27 um from the VDD grid in each direction. The drop analysis feeds
each rail only at its 15 bump sites over the block, VDD at x = 7.36 + 54i,
y = 18 + 54j and VSS at x = 34.36 + 54i, y = 45 + 54j (i = 0 to 4, j = 0 to
2, in um), and not over the whole length of its straps. 54 um is five strap
pitches and 27 um two and a half, so with the rails 5.4 um apart every site
lies on an M9 strap of its own rail, where it crosses an M8 strap of that rail.
Each bump is fed at a single point, because the SoC's pad size is not given.
The M9 straps over the keep-out stop at y = 155.58 um, so the VSS site at
(250.36, 153) still lies on its strap.

At placement the drop is estimated by ``make ir-place`` (run I1), with the
same feed points and memory power, the typical corner and every net toggling
0.2 times a cycle. The target also checks that each feed point lies on a strap
of its own rail and that no cell rail runs more than 5.4 um without a via
stack.

=====  =======================  =====================================
rail   drop at placement (I1)   worst instance
=====  =======================  =====================================
VDD    2.10% (14.7 mV)          window_banks/bank[1].sram/memory
VSS    1.74% (12.1 mV)          window_banks/bank[5].sram/memory
=====  =======================  =====================================

Clock gating on the stall and on idle stages is the main dynamic power
measure. Following the guarded evaluation idea in Dynamic Power Reduction of
FPGA-based Reconfigurable Computers using Precomputation (section 2), the
lane operand registers hold their value on stalled cycles and in lanes whose
candidate is invalid, and the two idle banks of the held list are not read.

RTL freeze
----------

The RTL is frozen at commit d871568. Its last change opened each memory's
clock gate on a superset of the access, because the exact enable missed the
gate's early clock at global route. From this commit on, an RTL change needs a
reason from a report, a review or a failing test, and the outline above is
fixed. The pair write registers of the banks were added after the freeze,
because in the routed layout of run R3 the write data of bank 3 (``wd_in[44]``)
missed setup by 265.1 ps at SS on its one-cycle path across the die from the
loader (design review, finding K1).

The register copies and the reordered rotators (commits 1dc430d to 07a9f29)
were added after the freeze, because the routed worst path of run R3 ran from
the sequencer's ``tested_shift`` to the shuffle's ``tested_views`` at
-368.7 ps at SS (design review K3).

Verification
------------

The reference model and the self-checking testbench are described in the
verification notes (doc/verification.rst), and the review findings with the
runs that cover them in doc/design_review.rst.
