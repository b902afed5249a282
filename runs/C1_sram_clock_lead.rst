C1: SRAM clock lead at the clock tree
=====================================

The clock tree step holds the nine memory clock pins out of the tree builder
(flow/cts_pre.tcl) and then moves each memory's clock gate onto a tree buffer
whose arrival should make the memory clock lead the registers that drive it by
75 ps at SS (flow/cts_post.tcl). The run started from the P1 placement.

Three faults were found and fixed in turn:

* The tree builder deletes a gated clock net that has lost its only sink, so
  ``findNet`` returned nothing. The net is now made again on the gate's output.
* A tree buffer with an unconnected output stopped the walk over the tree
  (``invalid command name "NULL"`` at ``$net getITerms``). Such buffers are
  skipped.
* Every arrival read 0 ps, because the path iterator does not start the
  arrival search. A ``report_worst_slack`` after each parasitic estimate does,
  and the arrivals then read about 530 ps at the registers.

The step still misses its aim::

    cts: ctu_buffer/sram/memory clock leads its 601 registers by -236 ps at the slow corner, from clkbuf_3_3__f_clk_regs/Y
    cts: window_banks/bank[0].sram/memory clock leads its 1137 registers by -314 ps at the slow corner, from clkbuf_3_3__f_clk_regs/Y
    cts: window_banks/bank[1].sram/memory clock leads its 1137 registers by -221 ps at the slow corner, from clkbuf_3_1__f_clk_regs/Y
    cts: window_banks/bank[2].sram/memory clock leads its 1137 registers by -35 ps at the slow corner, from clkbuf_leaf_25_clk/Y

Limiting the choice to buffers within 40 um of the gate did not change the
first three. Two causes remain to be separated: the register set is the whole
fan-in of the memory's inputs (601 and 1,137 startpoints, most of them not the
registers that drive the pins directly), and an upper-level tree buffer slows
down when the gate is added to its load, which the arrival read before the
move does not include. The run was stopped in this step, so no tree, hold
repair or routing exists yet.

| figure | before | after the three fixes |
|---|---|---|
| step completes | no | yes |
| memory clock lead, SS | not measured | -314 to -35 ps, 75 ps wanted |
