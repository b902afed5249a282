G1: global route across the east bank pair
===========================================

The first global route of a placed bme, run by hand on the placement of P1's
scripts at commit e193c16 (placement density 0.62), overflowed on 1,141
horizontal gcell edges (M6 741, M4 274, M2 123) and did not converge in its
extra iterations.

Cause
-----

The overflow lay in one column, x = 140 to 180 um, from the south edge to the
north edge, over the west bank of the east pair as much as in the middle band.
The nets named in the congestion report were bank read data, the shuffle, the
window bank registers and the lanes. Read data from the east pair's channel
runs west to the tested and held registers and the shuffle, and the write data
runs east, so every horizontal track at that x carries them. Over a bank only
M6 is horizontal and free, which is why M6 had most of the overflow. At the
same time M7 was 4% used and M5 24%, and the platform derates every layer by
25%. The placement had also left the east end of the middle band empty,
because the density target of 0.62 packed the cells westward.

Fix
---

The placement density went down to 0.55, so that the cells spread to the east
end of the band, and global route derates M5 to M7 by 10% and M4 by 20%
(flow/route_pre.tcl), because those layers carry no cell pins. M2 and M3 keep
25%.

=========================================  ========  =========================
placement and derating                     overflow  per layer
=========================================  ========  =========================
density 0.62, 25% on every layer            1,141     M6 741, M4 274, M2 123
density 0.55, 25% on every layer              754     M6 465, M4 201, M2 85
density 0.55, M4 20%, M5 to M7 10%              2     M6 2
=========================================  ========  =========================

The last two rows are ten congestion iterations on the same placed database
(commit 2929e2e's placement, before the clock tree). In run R1, with the clock
tree and its 9,059 hold buffers, the flow's own global route with the new
derating reached zero overflow after its extra iterations::

    M2   852152  389694  45.73%   0 / 0 / 0
    M4   861933  401744  46.61%   0 / 0 / 0
    M6  1085028  308652  28.45%   0 / 0 / 0
    M7  1109386   50915   4.59%   0 / 0 / 0
    Total 6128404 1763132 28.77%  0 / 0 / 0

Whether the lower derating costs detailed routing time or violations is
answered by run R1's detailed route.

A third setting, with M2 derated by 50% and M3 by 40% so that global route
would leave more of M2 to the cells' pins, was tried on R1's database after
the clock tree. It had not removed the overflow after 20 extra iterations,
then took the non-default rules off clock nets and started again, and was
stopped there. The horizontal capacity across the east pair therefore looks
like the binding limit, so M2 can be derated further only where the demand is
lower, or once the floorplan or the shuffle carries less across that column.
