R2: second pass, to global route
================================

Run R2 takes the same RTL (d46c07e) through the flow of the commit that
brought this record, with `NUM_CORES` = 6, in a work folder of its own. One
change came after the run: tree buffers that the branch balancing leaves
without loads are now removed, as those of the memory gates were. R2
differs from R1 in three places, each answering a finding of R1 or C2:

* Synthesis puts no clock gates on the result registers, whose load enable is
  ``res_ready`` in its own cycle. 130 clock gates remain, and 22,464 um2 with
  the macros.
* After the tree, each gated branch whose flops arrive 25 ps or more after
  the median moves its gate one buffer up the tree, and one 25 ps or more
  before the median gets a buffer in front of its gate, in three rounds with a
  timing update each.
* Each memory's clock gate then climbs the tree one buffer per round, with a
  timing update between rounds, until its clock leads the earliest register
  driving its pins by 50 ps at SS.

The run was stopped in the hold repair after global route, because detailed
routing needs about 30 GB and R1's detailed route was still running.

Clock tree
----------

::

    cts: round 0, flop clocks from 435 to 546 ps, median 481 ps
    cts: round 0, 43 gates moved up the tree, 5 delayed
    cts: round 1, flop clocks from 437 to 533 ps, median 481 ps
    cts: round 2, flop clocks from 437 to 541 ps, median 481 ps

The spread fell from 111 to 96 ps and rose again in the last round, so the
rounds move too coarsely to reach 80 ps. The memory leads at SS came out at
55 to 107 ps (R1: -56 to 58 ps).

==========================  =========  =========
after the tree              R1         R2
==========================  =========  =========
setup slack, SS             -18.0 ps   -43.1 ps
worst setup endpoint        result     result
                            register   register
                            gate       data
hold buffers                9,059      5,857
==========================  =========  =========

The worst setup path after the tree, read on the tree's database at SS with
estimated parasitics, shows that the result registers now miss through clock
skew rather than logic::

    551.6  551.6   clock network delay (propagated)
    500.0 1051.6 v input external delay
           1055.8 v res_ready (in)
           1450.9 v result_port/res_data[57]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    452.0 1452.0   clock network delay (propagated)
                   -47.4   slack (VIOLATED)

``res_ready`` counts from the mean clock arrival of the port registers,
551.6 ps, while the ungated result registers are clocked at 452.0 ps, on the
tree that the builder makes for the ungated flops. Clocked at the mean, the
path would have 52 ps to spare. The branch balancing moves only gated
branches, so the ungated flops' leaf nets must be balanced as well.

Global route
------------

Global route reached zero overflow after 11 extra iterations (R1: zero
overflow as well). Setup repair at global route then stopped at -79.9 ps
with 92 endpoints failing, on the clock-gate enables of the memories, whose
clocks now arrive early. Hold repair found 1,761 endpoints and was stopped. Each
enable is the bank's read at the pins, less the stall, or its write, which
the loader selects with its read pointer. In the experiment that preceded
R2 the worst such path started at ``ref_loader/read_ptr_q`` and crossed two
buffer trees of fanout 31 and 34. The lead and this enable path trade against each
other, so the enable must come from a register, which is an RTL change.

Later tests
-----------

Three further versions of the tree step were tried on R1's placed database
in a session of their own, up to the memory leads and without repair; none is
in the flow. Balancing the leaf buffers of ungated flops as well changed the
spread of the flop clocks not at all at a 25 ps step, and widened it by 3 ps
at 15 ps. Letting the memory gates climb to the root buffer's net, where most of them
then stopped, moved the flop clocks from 443 to 530 ps to 462 to 610 ps at
SS, because the nine gates and their long wires load the top of the tree,
and the leads still came out at -18 to 50 ps. The memory clocks therefore
need a branch of their own from the root, delay-matched to give the lead,
instead of loads hung on the register tree.
