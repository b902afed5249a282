Hand-off views
==============

bme is handed to chip integration as a hard macro. Its views are written from
the finished layout of the flow (``6_final.odb`` and ``6_final.gds``) by
``make views``, which runs the flow to ``finish`` first, into build/views/.
``make views-check`` then checks them. Every tool session that writes a view
keeps its log in build/views/logs/.

Views
-----

=============  ==================  ==============================================
file           corner              made by
=============  ==================  ==============================================
bme.gds                            copy of the flow's ``6_final.gds``
bme.lef                            ``write_abstract_lef -bloat_occupied_layers``,
                                   with the keep-out left open
bme.v                              ``write_verilog`` without supply pins, taps
                                   and fill left out
bme_pg.v                           ``write_verilog -include_pwr_gnd``, every
                                   cell
bme_ss.lib     SS, 0.63 V, 100 C   ``write_timing_model``, functional mode
bme_tt.lib     TT, 0.70 V, 25 C    ``write_timing_model``, functional mode
bme_ff.lib     FF, 0.77 V, 0 C     ``write_timing_model``, functional mode
bme.spef       SS, TT and FF       copy of the flow's extraction
                                   (``6_final.spef``)
bme_func.sdc                       constraints/bme_func.sdc as committed
bme_shift.sdc                      constraints/bme_shift.sdc as committed
bme_scan.def                       flow/views/scan.py, the scan chains in shift
                                   order as traced in bme.v
bme_scan.stil                      flow/views/scan.py, the shift protocol and
                                   the chains as traced in bme.v
=============  ==================  ==============================================

The kit has one set of extraction rules, so the one SPEF serves every corner.
Sign-off's own extractions of R8's layout at SS, TT and FF are the same file
byte for byte.

Timing models
-------------

Each model is written in an openroad session of its own, in which only that
corner's cell Liberty and the two SRAM views are loaded. With several corners
loaded in one session, the fast model takes the slow corner's clock-to-output.
The session reads the flow's SPEF where the layout has one. Otherwise it
estimates parasitics from placement and says so in its log.

The constraints are those of the functional mode without the
``set_driving_cell`` commands, because ``write_timing_model`` adds the driving
cell of ``clk`` to every arc. The tool sets port delays, output loads and
derates aside, so a model holds only the block's own delays:

* the clock insertion, as ``min_clock_tree_path`` and ``max_clock_tree_path``
  on ``clk``,
* setup and hold of every input against the rising edge of ``clk``, with the
  insertion included,
* clock-to-output of every output, with the insertion included.

The integrator applies its own drivers, loads, port budgets and derates.

Each model session prints the block's worst setup and hold slack before it
writes the model. Without driving cells, an input port switches with no slew
and no driver delay, so the hold of a fill input reads worse there than at
sign-off. On R5's layout the SS session read hold of -8.0 ps on
``ref_fill_data[174]`` into ``ref_loader/row_data_q[174]``; sign-off reads
+12.5 ps on the same path, where the BUFx2 of the constraints adds 19.4 ps at
the port and slows the buffer after it by 12.1 ps (build/views/logs and
sign-off's SS hold report of R5, both read). The model's hold arcs on the
inputs are therefore stated for an ideal driver, and the integrator's own
driver adds to them. The -10.5 ps that the R4 session read is taken to be the
same effect; that path was not reported.

Both rules were measured on an experimental database taken after clock tree
synthesis, before run C2 (not routed, parasitics estimated from placement). The figures
show the two effects and are not the block's final timing. Clock-to-output is
the rising value at the first load of the table (23 fF).

===============================  =====  =====  ================  ===============
arc (ps)                         SS     FF     SS, with driving  FF, both
                                               cells             corners loaded
===============================  =====  =====  ================  ===============
``clk`` insertion, least         417.2  268.1  451.2             268.1
``res_valid`` clock-to-output    826.7  515.9  866.9             823.5
``cmd_data[5]`` hold             452.0  289.2  471.8             289.2
===============================  =====  =====  ================  ===============

Power figures
-------------

``make power`` measures the power of the finished layout on three stretches
of the testbench's runs at SS, TT and FF, one openroad session for each corner
and stretch, and ``make power-guard`` measures what the lane operand hold
saves. Both are described with their figures in the power notes. They read
the flow's database unless ``POWER_DB`` names another, with its SPEF beside it
(``POWER_SPEF`` otherwise), and write to build/power/.

Abstract
--------

``-bloat_occupied_layers`` covers each layer that the layout uses (M1 to M9,
Pad and the threshold-voltage layers) with one obstruction over the outline.
That would also close the 20 x 20 um keep-out in the north-east corner, where
the SoC places its process and thermal monitor, so each obstruction is written
again as two rectangles that leave the keep-out open. The keep-out is found as
the block's own obstruction in that corner. Signal pins lie on M4 at the west
and east edges. The supply pins ``VDD`` and ``VSS`` are the M9 straps, and the
SoC grid joins them there.

Scan description
----------------

The chains are traced in bme.v by the tracer of the scan shift simulation
(tests/scan/check_chains.py), which follows each ``scan_out[i]`` back through
buffers and inverters to ``scan_in[i]``. No description is written when a
chain ends anywhere else or a scan flop is on no chain.

bme_scan.def holds the chains as a DEF ``SCANCHAINS`` section, with the design
name and units of the layout. Each chain starts at the pin ``scan_in[i]``,
stops at the pin ``scan_out[i]`` and lists its flops in shift order as
``ORDERED`` cells, each with ``SI`` as its input and ``QN`` as its output.
Instance names are escaped as in the flow's own DEF. Every chain is a
partition of its own, so that a reordering tool cannot move flops from one
chain to another and change the lengths that the STIL file gives. OpenROAD's
DEF reader also fails on a chain without a partition.

bme_scan.stil is a STIL 1.0 protocol file. It declares ``clk``, ``rst_n``,
``scan_en`` and the scan ports, and gives every chain as a ``ScanChain`` with
its ``ScanLength``, ``ScanIn``, ``ScanOut`` and ``ScanInversion``. The
``load_unload`` procedure holds ``scan_en`` and ``rst_n`` at 1 and shifts all
chains together, one ``clk`` pulse a cycle. The ``test_setup`` macro sets the
same levels and gives two pulses, which release the reset synchronizer, whose
two flops are on no chain. The file holds no patterns and no capture
procedure, and the functional inputs are not part of it (the shift simulation
holds them at 0).

The one waveform table (``shift``) has a period of 10 ns:

=============================  ===========
event                          time (ns)
=============================  ===========
inputs applied                 0
``scan_out`` strobed           5
``clk`` rises                  7
``clk`` falls                  9
=============================  ===========

An input therefore changes 3 ns after the rising edge and ``scan_out`` is
strobed 2 ns before the next one, inside the budgets of the shift
constraints.

The chains traced in R8's finished layout hold 8,746 flops in all. A chain
inverts where its length is odd, because each SDFH flop has only ``QN``.

=====  =====  =========  =====  =====  =========
chain  flops  inversion  chain  flops  inversion
=====  =====  =========  =====  =====  =========
0      550    0          8      544    0
1      549    1          9      551    1
2      545    1          10     548    0
3      546    0          11     537    1
4      556    0          12     550    0
5      544    0          13     544    0
6      540    0          14     556    0
7      553    1          15     533    1
=====  =====  =========  =====  =====  =========

The DEF was read back with ``read_def -incremental`` onto R6's database, and
OpenROAD found all 16 chains and 8,746 scan instances. No STIL reader is
installed, so bme_scan.stil has been read only by ``make views-check``.

Checks
------

``make views-check`` fails when a view is missing or empty, when the pins of
the LEF and the ports of either netlist differ in name or direction, or when
the pins of a timing model differ from the ports of bme_pg.v. It also fails
when the scan description does not hold the specification's number of
chains, when a chain does not run from ``scan_in[i]`` to ``scan_out[i]`` or
names a port that the LEF lacks, when a cell of a chain is not a scan flop of
bme.v or is on two chains, when the DEF and the STIL file differ in a chain's
length or ports, when the chains do not hold every scan flop of bme.v, or
when the STIL file lacks its period or the levels held in ``load_unload``. A
line of the DEF, or of the STIL file's ``ScanStructures``, that the check
does not recognize is a failure.

``make views-check-bad`` runs the same check on a damaged copy of the views,
made by tests/cases/views_bad.tcl. In that copy the fast model is empty, the
shift constraints are missing, ``res_valid`` is dropped from the LEF and
``scan_out[15]`` is renamed there, chain 3 is dropped from the DEF and the
length of chain 7 in the STIL file is one flop too long. The target passes
only if each of these faults is reported, and also the missing
``scan_out[15]`` of chain 15.

On R4's finished layout (``VIEWS_DB`` set to its ``6_final.odb``) all ten
views were built with one thread a session, ``make views-check`` passed with
574 pins in every view that has supply pins, and ``make views-check-bad``
reported each fault.

On R8's finished layout all twelve views were built with eight threads a
session, and ``make views-check`` passed with 574 pins and 16 chains of 8,746
flops. The damaged copy was checked on R6's finished layout (``VIEWS_DB`` set
to its ``6_final.odb``), where ``make views views-check views-check-bad`` took
4 min 10 s with four threads a session and reported each fault.

``VIEWS_DB`` names another database, with its GDS and SPEF beside it
(``VIEWS_GDS`` and ``VIEWS_SPEF`` otherwise). The flow is then not run, and a
view whose source is missing fails to build. On an experimental database after
the clock tree (before run C2), which had neither GDS nor SPEF, the other
seven views were built in 94 s with two jobs of two
threads each, and the check reported exactly the GDS and the SPEF as missing.

Pin access
----------

``make pin-access`` places bme from its LEF alone as a fixed macro in a
scratch top level (flow/views/pin_access.tcl), whose die is 34.56 um larger on
every side, a multiple of every track pitch. Each signal pin gets a port on M4
at the die edge in front of it, and OpenROAD's global and detailed router
route every net on M2 to M7. The trial passes only when each pin is joined to
its port by the net's own metal, global routing has no overflow and the
detailed route ends with no violation, and it prints the pins reached on each
edge. ``PIN_ACCESS_LEF`` names another LEF. ``make pin-access-bad`` runs it
on a copy with an M4 obstruction over ``clk`` that reaches past the outline
(tests/cases/pin_access_bad.tcl), and passes only if the trial fails and names
that pin.

On release 1.0's LEF (run R10) all 572 signal pins were
reached, 490 on the west edge and 82 on the east edge, with 0 violations in
88 s of routing at two threads. The router found three access points on M4 at
the outer edge of each pin, and each wire runs straight in on M4. The damaged
copy failed with ``FAIL: pin clk of bme has no access point``. The ports face
their pins head-on; an approach from another direction was not tried.

Revision 1.1
------------

``make rev1_1-views`` writes revision 1.1's views into build/rev1_1/views/ from
its finished layout (build/rev1_1/flow/results/asap7/bme/base/6_final.odb),
with the same scripts, and ``make rev1_1-views-check`` checks them. On run
R11 the LEF, bme_scan.def and bme_scan.stil equal release 1.0's byte for byte
(``cmp``): the ECO keeps every pin, the outline and every flop and scan link,
and the abstract's obstructions cover each layer whole. ``make
rev1_1-pin-access`` runs the pin-access trial on 1.1's LEF. The GDS, both
netlists, the SPEF and the three timing models are new; the result outputs
``res_data[58:44]`` now come from registers that carry the field instead of
zero, with the same clock and output buffers.

Revision 1.2
------------

``make rev1_2-views`` writes revision 1.2's views into build/rev1_2/views/
from its finished layout (build/rev1_2/flow/results/asap7/bme/base/6_final.odb)
with the same scripts, and ``make rev1_2-views-check`` checks them. ``make
rev1_2-views-same`` compares the LEF, bme_scan.def and bme_scan.stil of the
three releases with ``cmp`` and fails on any difference (``make
rev1_2-views-same-bad`` shows it failing on a copy of 1.2's LEF with one pin
shifted by 2 nm). The fix moves no cell, pin or scan link, so the SoC keeps
release 1.0's abstract and scan description. The GDS (metal and via layers
only), both netlists, the SPEF and the three timing models are new; the
result outputs ``res_data[62:59]`` now come from registers that carry
``last_winner`` instead of zero, with the same clock and output buffers.

Known limits
------------

* The models time the SRAMs with the one typical view of each fakeram, so
  their SRAM arcs at SS and FF are estimates.
* The three models use the same extracted RC.
* The models cover the functional mode only. ``scan_en`` is held low there,
  so it has no arcs. Shift timing at the top needs a netlist, the SPEF and
  bme_shift.sdc.
* The models give ``VDD`` and ``VSS`` as plain inputs without arcs, not as
  supply pins.
* ``rst_n`` has a setup arc to ``clk`` in the models, although it enters only
  the reset synchronizer. The SoC times it as an asynchronous input.
* Both mode SDCs source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``. A
  tool that reads them needs that file or its own procedure of that name.
* The LEF keeps the full rectangle as its size, so a placer treats the
  keep-out as part of the block. The monitor must be placed there as a fixed
  instance.
* The M4 signal pins lie inside the M4 obstruction of the outline. OpenROAD's
  router reaches every one of them from outside (section Pin access), because
  its short check skips an overlap with an obstruction that lies inside the
  net's own pin. A router or DRC tool that takes an obstruction over a pin as
  a short would flag every pin; no such tool was tried.
