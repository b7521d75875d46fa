Late change: fill against commit
================================

The late change (doc/specification.rst, "Late change") went in as an ECO on the routed
partition of run 53, at commit 45a9cc3. ``make eco`` copies the frozen RTL, applies
``eco/fill_commit.patch``, synthesizes the patched partition for the equivalence checks, and
runs ``flow/eco.tcl`` on ``build/dmig_port/final.odb``. The script finds the plan registers of
the write path by name, adds the compare of the planned fill against the planned commit (set
and tag, 24 bits), and moves the two loads of ``plan_fill`` onto the gated fill. New cells go
to the centre of the pins they join, and the detailed placer legalises them with every other
cell locked. The nets whose pins changed are rerouted incrementally. The flow's last stage
then fills, extracts and writes the views, which must give the same abstract as before.

The spare clusters in the way channels hold 16 XNOR2 cells, and the compare needs 24, so the
change uses new cells and leaves the spares for a later metal-only change.

Directed tests
--------------

``make eco-test`` runs two benches (``tests/eco``). The partition bench builds the race at
the partition's pins: a request passes the fence compare one edge before its page's fence,
misses, and parks unflagged, and its fill with the old dpn is then planned into the commit's
write slot. On the frozen RTL the fill is written beside the commit, two ways hold the page,
and three requests leave with the old dpn (5 errors). On the patched copy all three leave
with the new dpn and one way holds the page. The write-path bench drives 24 cases of a commit
and a fill in one slot (same page, another tag, another set, the commit's own way, a lone
fill). The frozen RTL fails 12 of them, all of the same page, and the patched copy passes
every one.

Results
-------

=================================== =============== =============== ==========
Measure                             before (run 53) after (run 58)  limit
=================================== =============== =============== ==========
partition standard cells            19,492          19,527
cells added, removed, resized       n/a             35, 0, 0        0 removed
cells moved                         n/a             0               0
nets rerouted                       n/a             97
partition setup, sign-off SS        +32.14 ps       +32.13 ps       0
partition hold, sign-off            +13.28 ps       +13.28 ps       0
partition setup, flow SS            +27.76 ps       +27.75 ps       0
flat setup, SS                      +17.70 ps       +17.68 ps       0
flat hold                           +10.73 ps       +10.73 ps       0
flat register and memory spread     36.7 ps         36.7 ps         100 ps
partition abstract (LEF)            n/a             unchanged
=================================== =============== =============== ==========

The cells added are 24 XNOR2x1, 6 AND4x1, 3 AND3x1, one INVx1 and one OR2x2, all RVT, at
x = 32.2 to 65.7 um and y = 40.0 to 67.5 um, around the plan registers beside the first way
pair (``build/eco/dmig_port/eco_changes.rpt`` lists each with its place). The ECO's
detailed route left no violation.

The partition's ECO sign-off run (run 60, ``signoff run signoff/dmig_port_eco.toml``) read
the patched RTL, the resynthesized netlist and the changed layout, with a [frozen] table
against the start DEF and three goals (no cell removed, none moved, at most 40 added)::

    PASS  frozen       6 of 6 items passed, 223 s
    PASS  equiv        6 of 6 items passed, 281 s
    PASS  rtl          7 of 7 items passed, 978 s
    PASS  bench        15 of 15 items passed, 885 s
    PASS  mutants      2 of 2 items passed, 1732 s
    OPEN  drc          3 of 5 items passed, 1597 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN dmig_port_eco (not signed off): 28 passed; open: drc

The rtl check proves the changed netlist against the patched RTL, apart from 125 of 15,038
compare points (the correction registers), which rest on 20,000 random cycles as in the
frozen design's run. drc is open on the two rules that the memories' own LEF geometry
breaks (``main_build.rst``), with the same 72 markers, all on the memories' pin shapes.

The frozen table was first given the start database (``final.odb``); the sign-off
command's OpenROAD could not read it ("incompatible database schema revision 0.139 >
0.129"), so the table names the start DEF.

The flat timing (``make eco-top``) linked the top's final netlist with the changed
partition's netlist and extraction in all four places. The top's database is unchanged, and
its GDS is merged again around the changed partition's GDS. The top's ECO sign-off run is in
``signoff_top.rst``.

Second part: request against commit
------------------------------------

A directed top-level test found a second race of the commit on the frozen RTL (commit
f495aca's bench with one more test, not kept in the bench). Each of 24 rounds warmed a page,
moved it with a table latency of 10 cycles, and sent one request N cycles after the move's
first table write. At N = 15 the reference model flagged::

    BENCH ERROR at cycle 19857: freq0 hpn 7b554f sent with dpn 0c0010, not allowed now (mapping 0c0010)

The request entered the pipeline in the cycle in which the partition took the commit
(``commit_now``). It was fenced at entry, its way read came before the commit's write, and
the release two cycles later cleared its fence bit in flight, so the decision found it
unfenced and sent it with the old dpn after the copy. ``eco/fence_release.patch`` keeps the
fence bits through the pipeline and lets the park keep only fences whose slot is still
active. The same test then passed on the patched RTL, and the bench's 12 runs passed on it
too (``--only bench`` on ``signoff/dmig_top_eco.toml``, 16 of 16).

``flow/eco.tcl`` applies it after the fill compare. Each fence stage register is fed by a
NOR2 of its predecessor's QN and the release mask, and the script finds these by the
registers' names, so that both inputs of each NOR2 now take the predecessor's QN. The NOR2
of each ``result_fence`` bit reads, in place of the release mask, a new OR2 of the mask and
the QN of ``slot_active``. The partition bench ``tests/eco/fence_release_tb.sv`` sends one
request at each offset from three cycles before the commit to four after it. The frozen RTL
sends the request at offset 0 with the old dpn, and a copy with only the pipeline half of
the fix leaves it parked behind a fence that never releases. The patched copy passes.

=================================== =============== ====================== ==========
Measure                             fill compare    both parts (c743ed0)   limit
                                    (runs 68-79)
=================================== =============== ====================== ==========
cells added, removed, resized       35, 0, 0        37, 0, 0               0 removed
cells moved                         0               0                      0
nets rerouted                       95              104
partition setup, flow SS            +27.73 ps       +27.73 ps              0
partition hold, flow                +14.12 ps       +14.12 ps              0
flat setup, SS                      +14.59 ps       +14.59 ps              0
flat hold, FF, func and shift       +12.05 ps       +12.05 ps              0
partition abstract (LEF)            unchanged       unchanged
=================================== =============== ====================== ==========

The two OR2x2 cells stand at (60.9, 68.3) and (58.0, 58.6) um beside the fence registers,
and the detailed route left no violation. The sign-off's rtl check of
``signoff/dmig_port_eco.toml`` proves the changed netlist against the patched RTL
(``--only rtl,frozen``)::

    PASS  frozen       6 of 6 items passed, 102 s
    PASS  rtl          7 of 7 items passed, 291 s
            note: not a full proof: 125 of 15038 compare points rest on 20000 random cycles

As before, the 125 compare points are the correction registers. The spares were not used
for this part either: they lie in the way channels, and the fence registers sit in the
pipeline 20 um away.
