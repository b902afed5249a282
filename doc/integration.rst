Integration notes
=================

bme is delivered as a hard macro with GDS, LEF, a netlist, Liberty timing
models at SS, TT and FF, SPEF, the SDC of each mode and its power figures. It
has one clock, ``clk``, and one asynchronous reset, ``rst_n``. The block
passes sign-off on run R9, the release run of release 1.0: ``make signoff``
in one invocation from an empty build folder at 6e62047, whose finished
database is R8's byte for byte. Figures in these notes are from run R8 (RTL
0449640, R6's detailed route, ECO of 8f2a212 and eb76d8c, finish of 61a6f29)
and hold for R9's identical layout unless marked, and the open items are
listed at the end.

Placement in the SoC
--------------------

The die is 262.926 x 176.58 um (46,427.5 um2), with the core inset by
2.16 um on every side. Fills, command, clock, reset and scan inputs are on the
west edge, because the reference cache and the command source sit west of the
block. The result and scan outputs are on the east edge, toward mode decision.

The north-east corner from x = 242.926 to 262.926 um and y = 156.58 to
176.58 um (die coordinates) is a keep-out for the SoC's process and thermal
monitor. It carries a placement blockage and an obstruction on every routing
layer, and no cell, rail, strap or wire of the block lies in it. The monitor
and the SoC wiring that reaches it may use the whole corner on every layer.
The LEF keeps the full rectangle as its size and leaves the keep-out open in
its obstructions, so the monitor must be placed there as a fixed instance.

Signals use M1 to M7. M8 and M9 carry the block's supply grid, and the SoC
grid joins it on M9.

Pins
----

Every signal pin is on M4 at the die edge (x = 0.042 um on the west edge and
x = 262.884 um on the east edge). Ports of different groups interleave where
their ranges overlap. The positions are those of R8's layout, read from its
LEF view (the pins are placed at the floorplan, which R5 to R8 share byte for
byte).

=================  =====  ====  ==================
port               width  edge  y range (um)
=================  =====  ====  ==================
scan_in            16     west  26.604 to 153.708
ref_fill_data      256    west  29.580 to 100.716
ref_fill_addr      9      west  84.876 to 100.620
clk                1      west  89.196
ref_fill_valid     1      west  101.100
ctu_fill_data      128    west  101.292 to 131.916
ref_fill_ready     1      west  102.924
rst_n              1      west  123.372
ctu_fill_addr      8      west  133.356 to 136.812
ctu_fill_valid     1      west  134.316
ctu_fill_ready     1      west  135.468
cmd_data           64     west  149.580 to 175.788
cmd_valid          1      west  165.708
cmd_ready          1      west  166.956
scan_en            1      west  170.028
scan_out           16     east  27.372 to 154.572
res_data           64     east  118.572 to 134.220
res_valid          1      east  125.772
res_ready          1      east  125.964
=================  =====  ====  ==================

The east pins stay below the keep-out. The clock pin is at the middle of the
west edge, where the block's tree is rooted.

Timing at the boundary
----------------------

All port budgets count from the mean clock arrival at the block's port
registers.

======================  ======  ======  ==============================
interface               input   output  note
======================  ======  ======  ==============================
reference and CTU fill  400 ps  400 ps  reference cache adjacent
command                 450 ps  450 ps
result                  500 ps  500 ps  mode decision across the die
scan (shift mode)       3.0 ns  3.0 ns  100 MHz
======================  ======  ======  ==============================

The block assumes the following of its neighbours:

* every input is driven by a BUFx2_ASAP7_75t_R or stronger, and ``clk`` by a
  BUFx4_ASAP7_75t_R,
* every output sees at most 5 fF,
* the registers of the reference cache, the command source and mode decision
  are clocked from ``clk`` at the mean arrival of the block's port registers,
  which is where the budgets count from,
* mode decision samples ``res_valid`` and ``res_data`` and drives
  ``res_ready`` within the result budget.

Every data and valid input is registered at the pin, with only buffers between
the pin and the register, and every output comes from a register. ``res_ready``
is the exception: it drives the load enables of the result registers in the
cycle in which it is high, so its budget ends at those registers.
``rst_n`` has no budget, only a 500 ps bound from the clock edge to the first
synchronizer stage.

Sign-off on R8 reads the port registers' clock at a mean of 347.1 ps at SS,
279.7 ps at TT and 244.5 ps at FF, with a port skew of 26.0 ps at SS (25.2 ps
at TT and 24.5 ps at FF, limit 50 ps). The tightest output is ``cmd_ready``
from the reset synchronizer, with 94.9 ps of setup slack at SS. The worst
hold path at SS and TT starts at an input pin (``ref_fill_data[119]`` with
12.8 ps at SS and 14.0 ps at TT), and the worst at FF is ``scan_in[15]`` into
a scan input (1.8 ps).

Clock
-----

The tree is rooted at the west pin and drives every flop through exactly one
clock gate or clock buffer. Each memory is clocked through its own gate on a
branch of its own, which is meant to lead the registers that drive the memory.

========================================  ===============  ===============
figure (R8, ps)                           SS               FF
========================================  ===============  ===============
flop clock arrival (own check)            344.8 to 421.1   243.1 to 301.1
flop skew (own check, target 80)          76.3             58.0
memory clock lead over its registers                       51.2 to 74.9
                                                           (target 40)
========================================  ===============  ===============

Sign-off reads a clock skew of 69.5 ps and a clock slew at the flops of
41.8 ps at TT (limit 60 ps). The timing models, each written in its corner's own
session from R8's layout and extraction, give the insertion delay of ``clk``
as ``min_clock_tree_path`` and ``max_clock_tree_path`` (ps):

=====  ==================  ==================
model  least (rise, fall)  most (rise, fall)
=====  ==================  ==================
SS     219.6, 232.7        390.4, 414.4
TT     174.4, 180.9        318.5, 342.5
FF     136.7, 139.4        281.8, 307.8
=====  ==================  ==================

A top-level tree should be balanced to the port registers' mean arrival
above, and hold at the boundary should be checked with flat timing, because
the models time the memories with their one typical view.

Reset
-----

``rst_n`` passes a two-stage synchronizer of plain flops. Reset becomes active
at the second rising edge of ``clk`` at which ``rst_n`` is sampled low and ends
at the second rising edge at which it is sampled high. ``rst_n`` must be low
across at least four rising edges, and the clock must run during reset,
because every register has a synchronous reset. Every ready output and
``res_valid`` are low while reset is active. Each ready output rises no later
than the third rising edge after reset ends. In scan shift ``rst_n`` is held
high.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal. Its pins
are the M9 straps, 1.6 um wide, with each rail repeating every 10.8 um: VDD at
x = 7.36 + 10.8k um and VSS 5.4 um further east. Under them M8 straps run
east-west, VDD at y = 7.2 + 10.8k um and VSS 5.4 um higher. M5 straps every
5.4 um join the cell rails and the memories' M4 bars to that mesh. The M9
straps over the keep-out stop at y = 155.58 um.

The block expects the SoC's bumps on a 54 um grid for each rail, with VSS
27 um from VDD in each direction. The drop analysis feeds each rail only at
its 15 bump sites over the block, each as a single point on an M9 strap of
that rail:

=====  =====================  ==========================
rail   x (um), i = 0 to 4     y (um), j = 0 to 2
=====  =====================  ==========================
VDD    7.36 + 54i             18 + 54j
VSS    34.36 + 54i            45 + 54j
=====  =====================  ==========================

The static drop at these points, with the memory estimates below added to the
memories' Liberty power, is given per rail in the power notes (Static
drop). The limit is 3% per rail for the block alone.
The supplies are ideal at the bump sites, so the SoC's own drop down to the
bumps comes on top, and the two levels must share the drop budget of the chip.

Power
-----

Stalled and idle cycles cost no clock power in the search pipeline, and each
memory is clocked only in cycles in which it is read or written. The power
notes give the power on the workload, in a long stall and idle, at SS, TT and
FF, by class and by unit, with the method and its limits.

Memories
--------

The memories are fakeram7_64x256 (eight banks) and fakeram_256x128 (the CTU
memory). Their models are abstract. The Liberty view charges 1.345 pJ on every
clock edge and gives a leakage of 0.129 mW a macro, with one typical view
that serves every corner. On the workload at TT this gives 1.30 mW for each
bank and 1.61 mW for the CTU memory. For the drop analysis the specification
estimates 2.0 mW for each bank and 1.5 mW for the CTU memory at 1 GHz, added
to the Liberty power. Every memory figure in these notes is therefore an
estimate. Its SS and FF power and timing are the typical view's, derated by
10% for timing.

Scan
----

Scan is full scan on SDFH flops, in 16 chains from ``scan_in[i]`` to
``scan_out[i]``, stitched west to east. In ``shift`` mode ``scan_en`` is high,
``rst_n`` is held high and ``clk`` runs at 100 MHz. ``scan_en`` is also the
test enable of every clock gate, memory gates included, and holds every
memory's own enable low. The flops have only an inverted output, so each flop
inverts the shifted data. R8's chains hold 533 to 556 flops (the two
synchronizer flops are left out). Shift setup has 458.8 ps of slack at SS,
on the path from ``rst_n`` to the first synchronizer stage, and 6.50 ns on
the outputs. In
functional mode ``scan_en`` must be held low and ``scan_in`` is ignored. The
capture cycle has not been simulated.

The chains in shift order and the shift protocol are handed over as
bme_scan.def and bme_scan.stil, traced in the netlist view (Hand-off views,
section Scan description).

Revision 1.1
------------

Revision 1.1 adds the winner's distortion to the result word: ``sad`` in bits
58:44, the decimated SAD of the candidate whose cost is in bits 43:28, so that
mode decision forms its own rate term as cost less ``sad`` (interface, Result
word). Bits 63:59 stay zero. Release 1.0 drives bits 58:44 zero, so a mode
decision that reads the field must know which release it is connected to.
Nothing else at the ports changes: the timing of ``res_data`` and the result
budget are those of release 1.0, and the workload's search and block cycle
counts, with its fills, stay 109 and 215.

Revision 1.1 is an ECO on release 1.0's routed layout (run R11). Every cell
of release 1.0 keeps its place, and the pins, their order and the outline are
unchanged, as sign-off's frozen check confirms against release 1.0's routed
database. Its LEF equals release 1.0's byte for byte (R11, ``cmp`` of the two views),
so the SoC keeps 1.0's abstract. Its scan description (bme_scan.def and
bme_scan.stil) is also 1.0's byte for byte, because the ECO changes no flop
and no scan link. Its GDS, netlists, SPEF and timing models are new.

The layout holds spare cells for later metal-only fixes: 36 groups of
13 gates (two DFFHQNx1 flops, two NAND2x1, two NOR2x1, two INVx1, an AO22x1
in place of a 2:1 multiplexer, which the kit's library lacks, an XOR2x2, an
AOI22x1 and two BUFx2, all RVT) with a TIEHIx1 and a TIELOx1, 468 spare
cells and 72 tie cells, 60.89 um2 in all (R11). Every logic cell has a group
within 26.3 um of its centre (limit 30 um). The inputs of each group are tied
to its own tie cells (the NAND2 inputs high, every other input low, the flops'
clocks included) and the outputs are open. The cells are named
``spare_g<N>_<gate>`` and are placed LOCKED. A metal-only fix disconnects the
inputs that it uses from the group's tie net, connects them and the output to
the nets of the fix, and reroutes those nets; base layers stay as they are. A
spare flop is clocked by connecting its ``CLK`` to a leaf net of the clock
tree near it, which adds load to that leaf, so skew is to be checked again.
Spare flops have no scan and are outside the chains, and the own skew, gating
and chain checks leave the ``spare_`` cells out by rule and print their count.

Sign-off of revision 1.1 on run R11 (``SIGNOFF PASS bme_rev1_1``, 29
checks), against release 1.0 on R9 and R10:

=====================================  ====================  ====================
figure                                 release 1.0           revision 1.1
=====================================  ====================  ====================
setup, func, SS / TT / FF (ps)         +11.0 / +163.5 /      +11.0 / +160.0 /
                                       +219.3                +206.8
hold, func, SS / TT / FF (ps)          +12.8 / +14.0 / +1.8  +13.2 / +14.7 / +1.3
setup, shift, SS (ps)                  +458.8                +458.8
clock skew, port skew, clock slew      69.5, 26.0, 41.8      69.3, 25.9, 41.8
(ps)
skew over all flops, SS / FF (ps)      76.3 / 58.0           76.1 / 57.8
memory clock leads at FF (ps)          51.2 to 74.9          51.5 to 75.1
IR drop, worst rail                    1.72%                 1.72%
power, workload, TT                    54.9 mW               54.9 mW
cells placed                           74,572                75,528
=====================================  ====================  ====================

The worst setup path of revision 1.1 is release 1.0's own; the new paths from
the winner's registers through the rate-term multiplexer and the subtractor
into the result registers meet setup after the ECO sized the copied cells
(R11 record). The path of the worst hold at FF (1.3 ps) was not read.

Revision 1.2
------------

Revision 1.2 adds ``last_winner`` in bits 62:59, the index of the candidate
that won the search's last iteration (interface, Result word). That iteration
tests L0, so the field is L0's last step. It tells nothing about L1 and is not
a convergence flag. Bit 63 stays zero, and releases 1.0 and 1.1 drive bits
62:59 zero, so a mode decision that reads the field must know which release
it is connected to. Nothing else at the ports changes, and the workload's
search and block cycle counts, with its fills, stay 109 and 215.

Revision 1.2 is a metal-only fix on release 1.1's final layout (run R12). No
cell is added, removed, moved or resized, fillers and spares included, so
only the metal and via masks change; sign-off's frozen check keeps the base
layers, and ``make base-check-rev1_1`` holds the start to a digest of release
1.1's released base (eco/base/rev1_1.sha256, from run R11's final database).
The abstract (LEF) and the scan description are release 1.1's, and so 1.0's,
byte for byte.

The result port of release 1.1 already holds the gates that revision 1.2
needs. Release 1.0 was synthesised with bits 62:59 of the incoming word at
zero, and each of those zeros is a tie cell on one input of a gate that
selects the incoming word: a NAND2x1 of the head entry's select and an
OA211x2 of the tail entry's load, one pair for each bit. The fix moves those
eight inputs from their tie cells to the nets that carry the winner bits (the
buffered copies that already run to the result port), and the eight TIELOx1
cells stay in place with open outputs. No spare cell is used, so all 36
groups stay free for later fixes:

=============================  =================================  ===========================
gate (input)                   was on                             now on
=============================  =================================  ===========================
result_port/_0887_ (A)         result_port/_0887__20 (TIELOx1)    ``winner[0]``, head bit 59
result_port/_0883_ (A)         result_port/_0883__19 (TIELOx1)    ``winner[1]``, head bit 60
result_port/_0879_ (A)         result_port/_0879__18 (TIELOx1)    ``winner[2]``, head bit 61
result_port/_0875_ (A)         result_port/_0875__17 (TIELOx1)    ``winner[3]``, head bit 62
result_port/_1206_ (B)         result_port/_1206__39 (TIELOx1)    ``winner[0]``, tail bit 59
result_port/_1203_ (B)         result_port/_1203__38 (TIELOx1)    ``winner[1]``, tail bit 60
result_port/_1200_ (B)         result_port/_1200__37 (TIELOx1)    ``winner[2]``, tail bit 61
result_port/_1197_ (B)         result_port/_1197__36 (TIELOx1)    ``winner[3]``, tail bit 62
=============================  =================================  ===========================

A fix on the spare cells alone was built and routed first (R12, attempt 1).
The result registers sit at the block's right edge, and the nearest groups
with a free AO22 and AOI22 lie 20 to 105 um away, so the enables from
``res_ready`` ran through two spare gates there and back and missed setup by
159.8 ps at SS. That binding stays in the ECO scripts (eco/rev1_2/cut.py and
bind.tcl) for a change that no gate of the layout can take.

Sign-off of revision 1.2 on run R12 (``SIGNOFF PASS bme_rev1_2``, 29
checks) reads setup of +11.0, +159.2 and +207.1 ps at SS, TT and FF, hold of
+13.2, +13.6 and +1.6 ps, skew over all flops of 76.3 ps at SS and 58.0 ps at
FF, memory clock leads of 51.2 to 74.9 ps, 1.72% of IR drop and 54.9 mW on
the workload at TT. The new paths, from the winner registers to bits 62:59,
have 486 ps or more at SS. The winner copies that now run on to the result
port also feed the refinement loop's registers, whose paths from the winner
lost up to 88 ps there and keep 221 ps or more (R12 record). The worst hold
path at FF is release 1.1's, from ``scan_in[15]`` into the first flop of
chain 15 in the functional mode, and the fix touches none of its nets.

A later fix that needs a register has 72 spare flops (DFFHQNx1, two a group).
A spare flop has no scan, no reset and no clock: its ``CLK`` must be joined to
a leaf net of the clock tree near it, which loads that leaf, so skew and hold
are to be checked again. It stays outside the 16 chains, so its logic is not
tested by scan and the scan description keeps its chains; the chains cannot
be lengthened by a metal-only change.

Open items
----------

Sign-off passes on R9 and R8 (``SIGNOFF PASS``, 28 checks passed) with no
pending item. What is open in release 1.0:

===================================  ====================================
item                                 state
===================================  ====================================
global placement                     still reverts to its least
                                     congested snapshot (run G2)
power of the logic                   an upper estimate from propagated
                                     activity (power notes, Limits)
repeated code                        small pieces of code are repeated
                                     (README, Open)
ECO route marker                     the first ECO route leaves one M3
                                     spacing marker at bank 2's edge,
                                     mended by a second attempt, whose
                                     router report still names it (R9
                                     record); sign-off's routing and drc
                                     checks pass
===================================  ====================================

Setup and hold in the functional mode are met at every corner on R8 (setup
11.0 ps at SS, hold 12.8 ps at SS and 1.8 ps at FF), no pin is over the slew
or capacitance limit, and every memory clock leads its registers by at least
51.2 ps at FF.
