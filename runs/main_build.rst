Main build on the strip floorplan
=================================

Runs 53 to 55 rebuilt both levels in ``build/`` at commit 59e0a55, whose flow is that of
a551a47 (host-port buffer strip, scan tie-offs deleted, second-level ways clocked from
matching leaves), with the pinned 8 layout threads. The synthesized netlists are those of
run 38, since neither the RTL nor the synthesis script changed.

======================================= ========== ========== ========== ==========
Measure                                 run 38     run 49/50  run 53-55  limit
======================================= ========== ========== ========== ==========
partition WNS, SS                       +58.4 (s)  +65.59 ps  +27.76 ps  0
partition worst hold, SS and FF         +12.9 (s)  +14.51 ps  +13.37 ps  0
top WNS, SS                             +12.57 ps  +27.24 ps  +19.40 ps  0
top worst hold, SS and FF               +13.46 ps  +11.10 ps  +10.73 ps  0
flat WNS, SS                            +14.06 ps  +32.21 ps  +17.70 ps  0
flat worst hold                         +13.00 ps  +11.10 ps  +10.73 ps  0
register and memory spread, flat        103.5 ps   44.9 ps    36.7 ps    100 ps
latest clock arrival, flat              418.7 ps   429.0 ps   427.3 ps   600 ps
partition standard cells                19,908     19,236     19,492
top standard cells                      40,605     44,395     45,401
======================================= ========== ========== ========== ==========

Standard cells exclude taps and fill. The flat figures come from ``make flat-timing`` and the
project's clock check (``make check-targets``, which passed every target it could judge: the IR
sum waits for the top's whole sign-off run). Run 49/50 is the side build of
``runs/top_strip.rst``, whose partition was built from settings that were not committed, so its
+65.59 ps was not reproduced; the committed flow gives +27.76 ps at the partition and +17.70 ps
flat, and the skew target is met with 63 ps to spare.

Global routing of the top left 7 tracks of overflow on its first pass and 1 after the repair,
and detailed routing ended with no violation at both levels.

The partition's whole sign-off run on this layout (run 56) passed 26 checks. It failed
``record``, because its setup figure moved from the recorded +58.4 ps to +32.1 ps with the new
layout, and drc stayed open on the two rules of ``signoff_port.rst``:

::

    OPEN  drc          3 of 5 items passed, 1049 s
            fail rule/M4.S.2: 36 of 'Min. horizontal spacing between M4 : 40nm' at (48.48, 58.96) ...
            fail rule/M4.W.5: 36 of 'Min. horizontal width of M4 : 44nm' at (48.50, 35.48) ...
    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.032144, recorded as 0.05837 (within 0.02)
    SIGNOFF FAIL dmig_port (not signed off): 26 passed; failed: record; open: drc

The markers lie on the pin columns of both mirrored ways (x = 48.5 and 101.9 um). Reading the
GDS at those places showed their cause, which the record of run 38 had not found. The kit's
memories have no GDS, so the layout carries their LEF geometry, and in that geometry every
signal pin is an M4 square of 24 nm whose edge lies 24 nm from one of the macro's own M4
supply stripes (0.048 to 16.672 um across the macro). M4.S.2 wants 40 nm there and M4.W.5
wants 44 nm of width, so the macro breaks both rules by itself, in any orientation and
whatever is routed to it. The unmirrored way's pin column lay outside the sampled windows in
both runs. The two rules are now pending as a fault of the sign-off command, and
``checks/macro_markers.py`` stands in: all 72 markers lie on the memories' own pin shapes.
