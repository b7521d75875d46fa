Outline for three remap-cache ways
==================================

``REMAP_WAYS`` was set to 3 because that brings the placed total nearest the planned 99,000
cells. The partition outline was derived again from its synthesis at three ways (15,657 cells,
5,031 registers, 5,010.7 um2 with 2,481.7 um2 of macros), as ``flow/README.rst`` sets out, and
came to 153.792 x 77.76 um. The top keeps its partitions abutting the north edge at a pitch of
164.160 um, which leaves 10.37 um channels, and shrinks to 718.848 x 239.76 um (3.0:1).

The macro script needed no change, because it already gives an odd way a channel of its own.
Both levels then ran through placement.

========================= ============ ============
Measure                   4 ways       3 ways
========================= ============ ============
partition die             164.16x82.08 153.79x77.76
partition utilization     49.5%        48.8%
partition placed cells    17,642       16,967
partition WNS             +46.55 ps    +25.75 ps
top die                   760.32x253.26 718.85x239.76
top placed cells          32,139       32,491
top WNS                   +65.37 ps    +34.47 ps
placed total              102,707      100,359
========================= ============ ============

Placed cells exclude taps. Clocks are ideal and hold is not yet repaired. The floorplan logs
55 warnings of a missing via between a way's M4 supply bar and an M5 strap at the way's edge.
The grid check still finds every supply shape connected.

The RTL of both levels changed after this run (15,607 partition cells and 27,582 top cells at
the last synthesis), so the routed runs in ``routed.rst`` count more cells.
