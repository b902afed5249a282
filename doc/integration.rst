Integration notes
=================

bme is delivered as a hard macro with GDS, LEF, a netlist, Liberty timing
models at SS and FF, SPEF, the SDC of each mode and its power figures. It has
one clock, ``clk``, and one asynchronous reset, ``rst_n``.

Placement in the SoC
--------------------

Fills, command, clock, reset and scan inputs are on the west edge, because the
reference cache and the command source sit west of the block. The result and
scan outputs are on the east edge, toward mode decision. The north-east corner
carries a 20 x 20 um keep-out for the SoC's process and thermal monitor, which
no cell or wire of the block uses. Signals use M1 to M7. M8 and M9 carry the
block's supply grid, and the SoC grid joins it there.

Timing at the boundary
----------------------

All port budgets count from the mean clock arrival at the block's registers.

=====================  ======  ======  =======================================
interface              input   output  note
=====================  ======  ======  =======================================
reference and CTU fill 400 ps  400 ps  reference cache adjacent
command                450 ps  450 ps
result                 500 ps  500 ps  mode decision across the die
scan (shift mode)      3.0 ns  3.0 ns  100 MHz
=====================  ======  ======  =======================================

Inputs are driven by a BUFx2 (clk by a BUFx4) and outputs see 5 fF.
``rst_n`` is synchronized inside and has no budget, only a 500 ps bound to the
first synchronizer stage. ``res_ready`` acts in the cycle in which it is high,
so its budget covers the load enables of the result registers.

Traffic rules
-------------

Jobs run in order, one at a time. Fill rows are written in the order in which
they arrive, so a window for a slot that is still in use holds back every row
behind it. A sender that refills slots must send the rows that queued jobs
need first, or the fill queue and the job queue deadlock. Each row of a window
or block must be sent exactly once per fill, because rows are counted.

Reset
-----

``rst_n`` must be low across at least four rising edges of ``clk``, and the
clock must run during reset. In scan shift ``rst_n`` is held high.

Power
-----

Stalled and idle cycles cost no clock power in the search pipeline, and each
memory is clocked only in cycles in which it is read or written. Power and IR
drop figures at the workload are given with the sign-off results once the
layout is complete. The memory power used for the drop analysis (2.0 mW for
each bank, 1.5 mW for the CTU memory) is an estimate, because the memory
models are abstract.
