Partition clock tree
====================

The plan gives the partition 170 ps from its clock pin to any register or memory at SS with
the derates. The first tree, of LVT buffers with the memories left on the clock net, missed it.

===================================== ============= ============= =============
Run                                   registers     memories      skew (tree)
===================================== ============= ============= =============
22, LVT, memories on the nearest leaf 197.5-209.1   up to 257.6   11.6
23, SLVT, own buffer a memory         156.8-171.4   174.3-193.7   14.6
24, as 23 with gate copies            149.6-173.6   below 190     24.1
===================================== ============= ============= =============

The figures of runs 22 and 23 are the tree builder's. A memory clock pin loads 25 fF, about
fifty flops, so a memory hung straight on a leaf net slowed that leaf and arrived 50 ps after
the registers. Each memory now gets a BUFx8 of its own, fed from the input of the nearest leaf
buffer. The first version of that script also took a leaf behind a clock gate for way 0, which
would have stopped the way's clock with the gate. Only nets that reach ``clk`` through buffers
alone are now taken.

In run 23 the latest registers were those behind the clock gates, which the tree reached
84.8 ps before its last register.
Swapping the gates for larger SLVT ones before the tree made it worse (197.6 ps with ICGx3),
and the builder sizes the gates itself, so that was dropped. Letting the builder copy the gates
(40 gates became about 200) removed a buffer level behind them. After
routing and extraction the partition's registers see 150.8 to 164.4 ps and its memories 165.3
to 168.7 ps, within the budget.

Not checked here: the clock slew at the typical corner, which sign-off judges, and whether the
copied gates pass the equivalence check.
