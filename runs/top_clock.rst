Top clock tree and hold across the boundary
===========================================

Run 26 stopped at the constraint check after the tree:

    Error: clock_tree.tcl, 124 constraints leave paths open: Warning: There are 46 unconstrained endpoints.

The 46 were inputs that drive nothing (``apb_paddr[1:0]``, ``apb_pwdata[31:24]`` and the unused
bits of ``tbl_rdata``). The layout tool lists them once the input delays take a reference pin
from the tree. OpenROAD's own ``check_setup`` on the same constraints lists nothing. The flow's
check now passes over inputs without loads and still stops on every other gap.

Run 27 built the tree and repaired at both corners, but four hold checks stayed open at FF::

    Startpoint: hcpl0_ready (input port clocked by clk)
    Endpoint: u_port0 (rising edge-triggered flip-flop clocked by clk)
             -19.96   slack (VIOLATED)

``hcpl<i>_ready`` runs from the top's pin straight into the partition, so the top has no cell
to pad. The trunk of large buffers and long wires and the partition's tree of small buffers and
gates scale differently from SS to FF, and at FF the partition's registers are clocked later
against the top's mean arrival than at SS. The fix is in the partition: its clock and routing
stages repair hold as if every input could arrive 40 ps before its mean clock arrival. The
constraints and the views keep the least delay of 0 ps.

============================ ========== ==========
Measure                      run 27     run 29
============================ ========== ==========
top WNS after the tree       +0.09 ps   +4.73 ps
top worst hold               -31.02 ps  +9.97 ps
partition hold buffers       1,216      1,748
============================ ========== ==========

The second-level ways have their clock pins at their north ends, and their logic was placed
south and east of them, so their clock buffers sit about 180 um from the nearest load of the
tree. Their insertion delay (up to 528 ps by the placement estimate) was the latest of the top.

Not done: the hand-built trunk on M6 and M7 under a non-default rule that the plan describes.
The tree builder's own tree met the insertion and skew limits, so it was kept.
