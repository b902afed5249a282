Interface
=========

bme is a flat hard macro with one clock, one reset and four valid/ready
interfaces. A transfer takes place at a rising edge of ``clk`` at which both
valid and ready are high. Once valid is raised it stays high, with its data
unchanged, until the transfer. Ready may rise and fall at any time.

Ports
-----

=================  ===  =====  ====  ==========================================
port               dir  width  edge  function
=================  ===  =====  ====  ==========================================
clk                in   1      west  clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
rst_n              in   1      west  reset, active low, asynchronous at the pin
ref_fill_valid     in   1      west  reference fill row offered
ref_fill_ready     out  1      west  reference fill row accepted
ref_fill_addr      in   9      west  slot, list and window row
ref_fill_data      in   256    west  one window row, 32 pixels
ctu_fill_valid     in   1      west  CTU fill row offered
ctu_fill_ready     out  1      west  CTU fill row accepted
ctu_fill_addr      in   8      west  CTU block and block row
ctu_fill_data      in   128    west  one block row, 16 pixels
cmd_valid          in   1      west  command word offered
cmd_ready          out  1      west  command word accepted
cmd_data           in   64     west  job and configuration words
res_valid          out  1      east  result offered
res_ready          in   1      east  result accepted
res_data           out  64     east  refined vectors, cost and SAD
scan_en            in   1      west  scan shift enable, test enable of every clock gate
scan_in            in   16     west  scan chain inputs
scan_out           out  16     east  scan chain outputs
=================  ===  =====  ====  ==========================================

Every data and valid input is registered at the pin, and every output comes
from a register, with one exception: ``res_ready`` acts on the result
registers in the cycle in which it is high. In functional mode ``scan_en`` is
held low and ``scan_in`` is ignored.

Pixels are 8-bit unsigned luma samples. In every data word, pixel ``c`` lies in
bits ``8c+7`` to ``8c``.

Reference fill
--------------

A reference window is 32 x 32 pixels, centred on the start vector of one list.
Window pixel (row ``r``, column ``c``) is the reference sample at block
position plus start vector plus ``(c - 8, r - 8)``. Eight window slots each hold
an L0 and an L1 window.

==========  =====  =============================
field       bits   meaning
==========  =====  =============================
slot        8:6    window slot, 0 to 7
list        5      0 for L0, 1 for L1
row         4:0    window row, 0 to 31
==========  =====  =============================

``ref_fill_data`` holds window columns 0 to 31 of that row.

CTU fill
--------

The CTU buffer holds the current CTU's 16 blocks of 16 x 16 pixels.

==========  =====  =============================
field       bits   meaning
==========  =====  =============================
block       7:4    block within the CTU, 0 to 15
row         3:0    block row, 0 to 15
==========  =====  =============================

``ctu_fill_data`` holds block columns 0 to 15 of that row.

Rows are stored in pairs (rows ``2k`` and ``2k+1``). The CTU loader holds one
even row. An odd row completes the pair if the held even row is row ``2k`` of
the same block and the odd row is row ``2k+1``. Every other odd row is
discarded and leaves the held row in place. An even row that arrives while
another even row is held replaces it, and the replaced row is discarded.

Command words
-------------

Bits 63:62 of ``cmd_data`` give the kind of word.

=====  ====================  =========================================
63:62  word                  action
=====  ====================  =========================================
0      job head              held until the next word
1      job predictors        with the held head, forms a job
2      configuration         applies to job heads accepted after it
3      reserved              discarded
=====  ====================  =========================================

A job is a head word followed directly by a predictor word. A predictor word
that does not directly follow a head word is discarded, and so is a head word
that is not directly followed by a predictor word.

Job head word:

==============  =====  ====================================================
field           bits   meaning
==============  =====  ====================================================
tag             7:0    returned with the result
slot            10:8   window slot that holds the job's L0 and L1 windows
block           14:11  CTU block searched
release_slot    15     the slot is released when the result is returned
release_block   16     the block is released when the result is returned
==============  =====  ====================================================

Job predictor word:

==========  =====  ========================================================
field       bits   meaning
==========  =====  ========================================================
pred_l0_x   9:0    L0 predictor minus L0 start vector, horizontal
pred_l0_y   19:10  L0 predictor minus L0 start vector, vertical
pred_l1_x   29:20  L1 predictor minus L1 start vector, horizontal
pred_l1_y   39:30  L1 predictor minus L1 start vector, vertical
==========  =====  ========================================================

Predictors are two's complement, in integer pels, and relative to the start
vector of their list, so that the engine never needs the start vectors
themselves. An encoder whose predictor is (18, -3) and whose start vector is
(20, -3) sends (-2, 0).

Configuration word:

==========  =====  =====================================  ===========
field       bits   meaning                                after reset
==========  =====  =====================================  ===========
lambda      11:0   rate weight, unsigned, in 1/16         0
hlimit      15:12  horizontal search limit in pels        8
vlimit      19:16  vertical search limit in pels          8
==========  =====  =====================================  ===========

A limit above 8 acts as 8. Bits that no table names are ignored in every word.

Result word
-----------

===========  =====  =======================================================
field        bits   meaning
===========  =====  =======================================================
tag          7:0    the job's tag
l0_x         12:8   refined L0 offset from the start vector, horizontal
l0_y         17:13  refined L0 offset, vertical
l1_x         22:18  refined L1 offset, horizontal
l1_y         27:23  refined L1 offset, vertical
cost         43:28  cost of the last iteration's winner
sad          58:44  decimated SAD of the same candidate, unsigned
last_winner  62:59  index of that candidate (0 to 8), L0's last step
(zero)       63
===========  =====  =======================================================

Offsets are 5-bit two's complement, from -8 to +8. The search, its cost and
``sad`` are defined in the plan. Release 1.0 drives bits 58:44 zero, and the
field is present from revision 1.1 on.

``last_winner`` is present from revision 1.2 on, and releases 1.0 and 1.1
drive bits 62:59 zero. The last iteration always tests L0, so the field is the
candidate index ``k`` whose offset ``n(k)`` (plan, Search) L0 took last, and 0
means that L0 kept its vector in that iteration. It tells nothing about L1,
whose last test comes one iteration earlier, and it is not a convergence flag:
a result with ``last_winner`` 0 can follow a search in which L1 moved in each
of its tests. Bit 63 is zero in every revision.

Jobs, slots and blocks
----------------------

The command port holds up to four jobs that have not started. With four
waiting and none able to start, it also takes a fifth head word and holds it,
and that job's predictor word waits. With ``res_ready`` low it takes seven
jobs: two whose results are held, one that has started and stalls, and four
that have not started. Jobs start in the order in which they were accepted,
one at a time, and their results leave in the same order. A job starts when
the previous search has finished and both its slot and its block are valid.

Each window slot and each CTU block is in one of four states.

===========  ===============================================================
state        left when
===========  ===============================================================
free         a fill row for it is written (to loading)
loading      its last row is written (to valid): 64 rows for a slot, 8 row
             pairs for a block, counted since it was free
valid        a job that names it with its release flag set starts (to
             retiring)
retiring     that job's result is transferred (to free)
===========  ===============================================================

Rows are counted, not checked. A row written twice counts twice, so the
sender must write each row of a window or block exactly once. A job that does
not release its slot or block leaves it valid for later jobs.

A reference row, or a completed CTU row pair, is written only while its slot
or block is free or loading. One whose slot or block is valid or retiring
when its turn comes waits in its loader until the slot or block is free, and
every row accepted after it waits behind it. A waiting row never stalls the
search. Ready falls once the loader is full, and also while a row waits. While
a row waits the port accepts at most four more rows of any kind.

A completed CTU row pair leaves no even row held, so an odd row repeated
after its pair is discarded.

Rows are written in the order in which they were accepted. A row for a slot
that is still in use therefore holds back every row behind it, and the sender
must not send it ahead of rows that earlier jobs still need, or the queue
deadlocks.

Reset discards all queued jobs, held head words, fill rows, the running search
and results that have not been transferred, and makes every slot and block
free. The configuration returns to its values after reset. Memory contents
are kept but are never read before they are written again.

Conflicts
---------

Where two requests meet on one resource, the outcome is as follows.

==================================  ==========================================
requests                            outcome
==================================  ==========================================
fill write and search read on one   the read goes first. The row is written in
bank or on the CTU memory           a later cycle in which the memory is not
                                    read. When the reference fill buffer holds
                                    four rows, or the CTU loader holds two
                                    pairs, that are ready to be written, the
                                    search stalls for one cycle and the oldest
                                    is written. Results are unchanged.
fill row for a slot or block in     the row waits, as above
use by a queued or running job
configuration word between jobs     jobs whose head was accepted before it
                                    keep the old values
result not taken (res_ready low)    two results are held. While two are held
                                    the search stalls. Results are never lost
                                    or repeated.
job whose slot or block is not      it and every job behind it wait. The
valid                               running search finishes and returns its
                                    result.
reset during a transfer             a transfer completes only at an edge with
                                    ready high. Ready is low in every cycle in
                                    which reset is active.
==================================  ==========================================

Reset
-----

``rst_n`` passes a two-stage synchronizer. Reset becomes active at the second
rising edge at which ``rst_n`` is sampled low and ends at the second rising
edge at which it is sampled high. Every ready output and ``res_valid`` is low
while reset is active. The minimum reset pulse is 4 cycles of ``clk``: rst_n
low across four rising edges. A shorter pulse may be ignored or may reset only
part of the block. Each ready output rises no later than the third rising edge
after reset ends, provided that the logic behind it has room, and a transfer
offered in the first cycle after reset ends is then accepted.

The clock must run during reset, because every register has a synchronous
reset.

Timing
------

A job's search counts from the later of two events: the rise of
``res_valid`` for the previous job, and the transfer of the last command word
or fill row that the job needs, with no waiting row ahead of it. With
``res_ready`` high and no fill row forced into a memory (Conflicts),
``res_valid`` rises for the job at most 110 cycles after that event at
``SAMPLES_PER_CYCLE`` = 16, so with two jobs per block a block takes at most
256 cycles. At 8 the bound is 160 cycles, and one job fits a block. Each
forced write adds one cycle to the search in which it falls.

Scan
----

In ``shift`` mode ``scan_en`` is high, ``rst_n`` is held high, and ``clk`` runs
at 100 MHz. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``, stitched
from west to east, each through a band of the flops sorted from south to
north. The scan flops have only an inverted output, so each flop inverts the
shifted data, and a chain of odd length inverts from end to end. Chain ``i``
holds ``floor(N (i + 1) / 16) - floor(N i / 16)`` flops, where ``N`` is the number
of scan flops in the layout (every flop but the two of the reset
synchronizer). The chain lengths and polarities of a layout are printed by
``make scan-sim``.
