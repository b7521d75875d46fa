Outline for three remap-cache ways
====================== =============== ===============
Measure                4 ways          3 ways
====================== =============== ===============
partition die          164.16 x 82.08  153.79 x 77.76
partition utilization  49.5%           48.8%
partition placed cells 17,642          16,967
partition WNS          +46.55 ps       +25.75 ps
top die                760.32 x 253.26 718.85 x 239.76
top placed cells       32,139          32,491
top WNS                +65.37 ps       +34.47 ps
placed total           102,707         100,359
====================== =============== ===============

Placed cells exclude taps. Clocks are ideal and hold is not yet repaired. The floorplan logs
55 warnings of a missing via between a way's M4 supply bar and an M5 strap at the way's edge.
The grid check still finds every supply shape connected.

The RTL of both levels changed after this run (15,607 partition cells and 27,582 top cells at
the last synthesis), so the routed runs in ``routed.rst`` count more cells.
