Power
=====

Most of bme's dynamic power goes to the nine lanes, the shuffle and the
memories, and most of it is spent only while a search runs. Every register
group of the search pipeline sits behind a clock gate that opens only when
its stage advances, so stalled and idle cycles cost no clock power there.
Each memory is clocked through its own gate only in cycles in which it is read
or written, and the two banks of the held list that a cycle does not need are
not read. Following the guarded evaluation idea in Dynamic Power Reduction of
FPGA-based Reconfigurable Computers using Precomputation (section 2), the lane
operand registers also hold their value in lanes whose candidate is invalid.

The figures below are of run R8's finished layout (RTL 0449640, the signed-off
layout of 61a6f29) with its extraction, measured by ``make power`` of 61a6f29
in 5 min 5 s (three sessions at a time, two threads each). The operand hold
was measured by ``make power-guard`` of 6a240b3, which does not read the
layout. The memory figures are estimates, because the memory models are
abstract (integration notes, Memories).

Measurement
-----------

The activity comes from the testbench on the RTL. ``make power`` builds the
bench in Verilator with a small module bound into it (flow/power/) that dumps
SAIF of the design and counts the cycles of a window by pipeline state. A
window inside a run is the difference of two dumps from the start of the
run, one to each end of the window. Each corner and window then has an
openroad session of its own, with that corner's cell Liberty, the memories'
one typical view, the layout, its SPEF and the functional constraints, in
which the activity is set as follows:

* every flop's output from the RTL register of the same name, where register
  arrays that synthesis packed into wider words are mapped back to element and
  bit (all 8,748 flops of R8),
* every memory output from the memory model,
* the driver of every net that kept an RTL name (6,414 drivers),
* every clock gate's output and its loads from the share of cycles in which
  its latched enable is high, taken from the bench for the 534 gate cells
  that stem from gates written in the RTL (the tree step's copies included)
  and from the propagated activity of the enable for the 308 that stem from
  gates that synthesis added,
* the input ports from the bench.

All other nets take OpenSTA's propagated activity. The bench has no cell
delays, so glitches are not counted. ``make power-bad`` shows the collector
failing on a window whose content does not match its name and on a missing
report.

==========  ========  ===============  =========================================
window      run       cycles           content
==========  ========  ===============  =========================================
workload    workload  0 to 7,064       6,209 running, 376 idle, 480 stalled,
                                       4,804 port transfers
long stall  resready  86,935 to        every cycle stalled with the result pair
                      87,215           full and ``res_ready`` low, 64 fill
                                       transfers
idle        workload  6,880 to 7,040   every cycle idle (queue empty), no
                                       transfer
==========  ========  ===============  =========================================

Workload
--------

Power by class on the workload window, in mW. Memories, clock tree,
registers and logic are dynamic power, and leakage is that of every cell and
memory.

=================  ======  ======  ======
class              SS      TT      FF
=================  ======  ======  ======
memories           10.88   10.88   10.88
clock tree         4.14    5.18    6.97
registers          5.25    6.43    8.39
logic              20.62   25.39   33.50
leakage            1.96    1.24    1.21
total              42.85   49.13   60.94
=================  ======  ======  ======

The clock tree holds the tree's buffers and the clock gates with the wires
that they drive, and the registers include their own clock pins. The
memories' figures are the same at every corner, because they have one view.

Power by unit on the workload window, in mW, every class included. The
memories are a row of their own, and the clock tree root and top level row
holds the tree's buffers above the gates, the port buffers and the ties.

=============================  ======  ======  ======
unit                           SS      TT      FF
=============================  ======  ======  ======
lane array                     16.64   20.22   26.89
memories                       12.04   12.04   12.04
clock tree root and top level  4.50    5.57    7.27
shuffle                        4.01    4.73    6.14
window banks                   2.84    3.36    4.37
loaders                        1.77    2.07    2.73
select                         0.40    0.42    0.55
ports                          0.26    0.27    0.36
sequencer                      0.21    0.24    0.32
CTU buffer                     0.17    0.21    0.27
=============================  ======  ======  ======

Stall and idle
--------------

===========  ======  ======  ======
window       SS      TT      FF
===========  ======  ======  ======
workload     42.85   49.13   60.94
long stall   7.76    7.86    9.76
idle         6.18    6.06    7.66
===========  ======  ======  ======

In a long stall the search pipeline is frozen, while the loaders keep taking
fill rows and writing them into the memories. At TT it takes 7.86 mW: 3.94 mW
in the clock tree, 1.10 mW in registers, 0.82 mW in logic, 0.73 mW in the
memories and 1.28 mW of leakage.

Idle, with the queue empty and no traffic, takes 6.06 mW at TT, of which
3.90 mW is the clock tree, 0.88 mW registers and 1.28 mW leakage (1.16 mW of
it in the memories). The tree's buffers above the gates keep running. The
pin registers of the fills and the command port load in every cycle in which
their ready is high, whether valid is high or not, so their clock gates stay
open while the block is idle. By unit the loaders take 0.91 mW of the idle
power and the command and result ports 0.32 mW.

The cells leak about ten times as much at SS as at TT (0.80 against
0.08 mW on the workload), so a stalled or idle block takes more at SS than at
TT although its dynamic power is lower there.

Against sign-off
----------------

Sign-off's power check on the same layout and run reads 54.89 mW at TT
(R8's sign-off run of 61a6f29), with gate-level activity on every pin. It counts the specification's memory estimates into the memories.

=================  ==============  ==================
class (TT, mW)     ``make power``  sign-off
=================  ==============  ==================
memories           12.04           31.51, of which
                                   17.5 estimate
clock tree         5.19            5.19
registers          6.46            5.81
logic              25.45           12.38
of which leakage   1.24            1.24
total              49.13           54.89
=================  ==============  ==================

Both sides count each class with its share of leakage, and the leakage row is
the part of the total that is leakage. The clock tree and leakage agree, and
the registers are within 11%. The logic reads about twice sign-off's figure. Most
of the logic takes propagated activity, which treats the inputs of every gate
as independent, and that is the likely cause, not confirmed net by net. The
logic figures here are therefore upper estimates, and with them the unit
figures of the lane array and the shuffle. The Liberty power of the memories
is 2.0 mW lower here than in sign-off, which has not been traced.

Operand hold in the lanes
-------------------------

``make power-guard`` measures what the hold saves. flow/power/unguarded.py
writes a copy of the lane array, used only for this measurement, in which the
stage 1 and stage 2 registers of a lane also load while its candidate is
invalid. Both arrays are synthesized alone with Yosys to the kit's LVT cells
without scan and without wires, and each is run through the whole bench run
in its own build, where both pass the bench. Power is taken at TT as above, in the same
kind of session.

The stall term of the hold cannot be dropped. A copy whose stages also load
on stalled cycles was tried once and failed the workload run at its first
result (cost 1,048 against 929), because stage 2 then runs on while the
accumulator is frozen. That part of the hold belongs to the pipeline and is
not counted as a saving.

=========  ===================  ==============  ==========
run        lane array with      without hold    saved
           hold
=========  ===================  ==============  ==========
workload   11.15 mW             11.18 mW        0.03 mW
config     6.30 mW              6.83 mW         0.53 mW
=========  ===================  ==============  ==========

In the workload run every candidate is valid once the first windows are
loaded (cycle 133 on), so the hold saves nothing there. The config run
narrows the search limits, and lane 1 then loads in only 1,572 of the 2,220
cycles in which its stages advance. There the hold saves 7.8% of the lane
array without it, 0.28 mW in the registers and 0.22 mW in the logic.

Static drop
-----------

The static drop is judged per rail at 3%, with the specification's memory
estimates (integration notes, Memories) added to the memories' Liberty power,
17.5 mW in all. Each rail is fed only at the 15 bump sites of the
integration notes (Supply), as single points on its M9 straps, with ideal
supplies there.

=====================  ===========================  ===========================
run                    VDD                          VSS
=====================  ===========================  ===========================
sign-off, R8 layout,   1.72% (12.0 mV) at           1.58% (11.1 mV) at
workload               clkbuf_6_54__f_clk           hold13353
                       (187.54, 151.47)             (26.06, 105.84)
``make ir-place``,     2.10% (14.7 mV) at           1.74% (12.1 mV) at
run I1, placement,     window_banks/bank[1]         window_banks/bank[5]
0.2 toggles a cycle    .sram/memory                 .sram/memory
=====================  ===========================  ===========================

Limits
------

* The logic figures rest on propagated activity and are upper estimates.
* Glitch power is left out.
* The memories have one typical view, so their power is the same at every
  corner, and their internal power is what the abstract Liberty view charges.
* The lane array's hold was measured on the array synthesized alone, without
  wires, clock tree or scan, and only at TT.
* The idle window is the tail of the workload run after its last result. A
  longer idle spell has not been run.
