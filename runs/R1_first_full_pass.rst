R1: first full pass, to detailed routing
========================================

Run R1 takes the RTL of commit d46c07e through the flow of commit 2929e2e
(`make route` with `NUM_CORES` = 8). The flow files are unchanged in 35843ed.
It reached detailed routing, which had not converged when this record was
written, so no GDS and no full sign-off run exist yet.

Stages
------

================  ============================================================
stage             result
================  ============================================================
synthesis         73,288 cells, 22,398 um2 with the macros, 133 clock gates
placement         density 0.55, cells spread over the whole middle band
clock tree        run C2: setup -18.0 ps, 9,059 hold buffers
global route      0 overflow after the extra iterations (run G1)
repair at global  setup -65.0 ps on two clock gate enables, hold -12.4 ps
route             (TNS -68 ps), 89,749 cells
detailed route    49,397 violations after the first iteration, 11,500 after
                  the second and 9,994 after the third, mostly on M2
================  ============================================================

The worst setup paths at global route end on the enables of two clock gates
of the result registers (``result_port/_607_/ENA``). ``res_ready`` arrives
500 ps after the mean flop clock and must settle a gate's 59 ps setup ahead
of the gate's own clock, which arrives 171 ps earlier (323 against 494 ps at
SS after the tree), because the gate drives a tree of its own. The repair
could not buffer that away.

Detailed route
--------------

The first iteration took 52 minutes on 8 threads and 32 GB::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4  ...     M6     V6     M7
    EOL                  0      0   3150      0    639      0    429  ...     66      0      1
    Metal Spacing       87      0   1319      0   2120      0   1039  ...    430      0     23
    Short                0      2   4948    176   1022     23   1590  ...    226     41    110
    eolKeepOut           0      0  14181      0   2185      0   2321  ...    102      0     30
    [INFO DRT-0199]   Number of violations = 49397.

The second iteration took 69 minutes, with other runs sharing the machine,
and left 11,500 violations (M2 5,895, M3 2,452, M4 2,209)::

    Viol/Layer          M1     M2     V2     M3     V3     M4  ...     M6     V6     M7
    EOL                  0    875      0    198      0    224  ...     14      0      0
    Metal Spacing       60    251      0   1110      0    361  ...    197      0      6
    Short                0    859     22    291      4    546  ...     52      4     29
    eolKeepOut           0   3648      0    675      0   1055  ...     35      0     33
    [INFO DRT-0199]   Number of violations = 11500.

The third took 51 minutes and left 9,994 (M2 5,096), so the router had
nearly stopped gaining when this record was written.

Most violations lie on M2,
which global route filled to 46% with a 25% derating, next to the cells'
pins. Derating M2 and M3 more, so that global route lifts nets to M4 to M7
(M5 was 21% used and M7 5%), did not converge in global route (run G1), so
the horizontal demand across the east bank pair must come down first.

Not run
-------

Fill, GDS, the final report, the own checks on the routed database and the
whole `signoff run`.
