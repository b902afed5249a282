P1: first placement
===================

The first synthesis of the full design at ``SAMPLES_PER_CYCLE`` = 16 gave
70,062 cells (Yosys statistics, 1_2_yosys.log), against the plan's estimate
of 50,000. The shuffle (24,140) and the nine lanes (2,535 each) make up most of
it. The floorplan was sized from that netlist to 52% (die 262.926 x 176.58 um,
core inset 2.16 um), with the macros placed by flow/macros.tcl.

Placement met the clock with ideal clocks::

    detailed place report_tns
    tns max 0.00
    detailed place report_wns
    wns max 0.00
    detailed place report_worst_slack
    worst slack max 33.38

The worst path runs from the reference fill buffer's read pointer through the
256-bit write data multiplexer to the write data pins of bank 7, at the far
east end of the south row (886 ps of arrival). The only negative slack is a
1.5 ps hold miss at the CTU memory with ideal clocks, which the tree and hold
repair address.

Global placement did not converge cleanly::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.189661, HPWL increase: 40.9129%.
    [WARNING GPL-0999] Revert to iter: 1820 overflow: 0.169 HPWL: 860479682

The layout picture (runs/bme_placed.png) shows the cause. The logic is packed
into the middle band west of x = 200 um, and the band east of the last bank
pair is almost empty, because the shuffle and lanes pull toward the banks'
read pins. Routing will show whether the middle band holds. The overflow at
revert (0.169) was not judged further in this run.

| figure | value |
|---|---|
| cells at synthesis | 70,062 |
| utilization at floorplan | 52% |
| worst setup slack, placed | +33 ps |
| global placement overflow | 0.169 |

Not run here: clock tree, routing, extraction, and every sign-off check beyond
lock, design, bench, coverage and mutants.
