C2: clock tree of run R1
========================

The clock tree of run R1 (flow of commit 2929e2e, placement density 0.55) was
built by the stock tree builder, and the hook flow/cts_post.tcl then moved
each SRAM's clock gate up the tree, in one step from predicted arrivals, to
lead the earliest register that drives the SRAM's pins by 50 ps at SS.

Tree
----

The builder split the root net into 131 sinks that it treats as macros and
the 71 ungated flops, built a tree for each and under each clock gate, and
balanced the levels with 88 delay buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 131 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 71 sinks.
    [INFO CTS-0036]  inserted 88 delay buffers

With the clock wires estimated on M5, the flop clocks arrived from 451 to
561 ps at SS, 110 ps apart (1% to 99%: 455 to 559 ps). The own skew check,
which used the platform's default wire estimate on this unrouted database,
read 240.5 ps at SS and 221.9 ps at FF. Both are over the 80 ps target. The
routed figures are in R1.

SRAM clock lead
---------------

The one-step move put five of the nine gates on the same level-two net,
whose load and wire then delayed them, so the predicted leads were not met.

=======  ================  ================
SRAM     lead at SS (flow)  lead at FF (own)
=======  ================  ================
CTU      23                 31.3
bank 0   -19                -41.2
bank 1   -17                -38.6
bank 2   -54                -100.8
bank 3   -56                -105.2
bank 4   58                 47.3
bank 5   42                 39.2
bank 6   -2                 -30.5
bank 7   -3                 -31.6
=======  ================  ================

The own check reads the FF lead over the earliest driving register, with the
platform's wire estimate. Only bank 4 reaches 40 ps.

Repair
------

Setup repair after the tree stopped at -18.0 ps, on the enable of a clock gate
of the result registers (``result_port/_607_/ENA``). Hold repair at both
corners inserted 9,059 buffers, most on scan paths between flops of different
gated branches (``SI`` pins).

Next
----

An experiment on the same placed database (not part of R1) moved each gated
branch whose flops arrive 25 ps or more after the median one buffer up the
tree, in three rounds, and moved the SRAM gates up one buffer a round with a
timing update between rounds. The flop clocks then spread over 443 to 530 ps
instead of 443 to 544 ps, and the SRAM leads at SS were 43 to 90 ps. The
setup slack before repair fell from -164 to -224 ps, on the SRAM gates'
enables, whose clocks then arrive earlier still.
