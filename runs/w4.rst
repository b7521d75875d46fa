Four-way derivative
===================

Release 1.1 builds the planned ``REMAP_WAYS`` = 4 as a derivative of release 1.0: the frozen
RTL with both patches of the late change and ``w4/remap_ways.patch``, laid out by the same
scripts in ``build/w4`` with the outlines in ``flow/w4`` (``flow/README.rst``, "Four-way
derivative"). Every run below was made on this machine with 8 layout threads, on 2026-12-23.

Outline
-------

The first partition outline, 163.296 x 82.08 um, was sized from the synthesis area (5,742 um2)
and the ratio of routed to synthesized area of release 1.0 (1.167). It routed with 6,591 um2 of
cells, taps and memories, 51.18% of its core, outside 52% within 0.5 points. The width was
taken down by 2.592 um to 160.704 um (run 94), where the same content gave 51.95%.

========================== ================= =================
Run                        93                94
========================== ================= =================
die                        163.296 x 82.08   160.704 x 82.08
core area                  12,878 um2        12,671 um2
cells, taps, memories      6,591 um2         6,582 um2
utilization                51.18%            51.95%
flow setup / hold          +72.5 / +12.8 ps  +21.5 / +13.8 ps
========================== ================= =================

Slew on the scan enable
-----------------------

The first sign-off of the partition (run 94, not recorded) failed its electrical check on one
net::

    fail slew/func/SS: 9 pins over; worst rebuffer2662/A 0.342 ns (at most 0.32)

An INVx1 that the setup repair of the clock-tree stage had put on ``scan_en`` drove eight
inverters. The flow never saw its slew, because ``scan_en`` is constant under the functional
mode's case analysis and the net then carries no slew. The routing stage now repairs slew and
capacitance with the test pins freed when ``route_slew_margin`` is set (10% for the derivative),
as the placement stage already did. That resized the inverter and added one buffer, and the
electrical check then passed (13 of 13). Release 1.0 leaves the variable unset.

Bench at four ways
------------------

The same run failed ``dr2_drain_epoch`` by its watchdog: ``reset_in_fills`` filled sets with
three pages, which at four ways never forced the evictions that the test waits for. The bench
now finds the number of ways at the pins at the start of every run but the workload (groups of
3 to 6 new pages in empty sets, each requested again, counted with ``PORTi_MISS``), and every
test that counted ways follows it. The sign-off rules forbid a bench to reach inside the design,
so the parameter cannot be read. Two four-way mutants then survived: port 101 (the victim
pointer moving on every miss) and top 20 (way 3's uncorrectable flag), and each got a test that
kills it. Port 93 (way 3's stale-fill term stuck at 1) was killed by ``fill_into_commit``, which
brings a fill into its commit's cycle with each way in turn. The RTL before the late change
fails that test, so it runs only where a configuration asks for it (``+fill_into_commit`` on
``r2_stale_fill`` in the derivative's designs).

The three directed tests that rested on pipeline timings now fail when the case they aim at
did not happen. Each was run once on a bad copy of the bench with the simulator
(``poppy sim ... +test=TEST``):

==================== ==================================== =====================================
Bad copy             Change                               Result
==================== ==================================== =====================================
fill_late1           fence race request 1 cycle later     BENCH FAIL: request taken -2 edges
                                                          from the probe bubble, outside 3 to 6
fill_early1          the same, 1 cycle earlier            BENCH FAIL (round 4, -7 edges)
fill_slow_table      table latency 1,500 cycles           BENCH FAIL: no table answer while the
                                                          fence held (4 rounds)
l2_late3             second-level round 3 cycles later    BENCH FAIL: no lookup entered the
                                                          answer slot in the cycle of its update
l2_slot3             new page aimed at slot 3             BENCH FAIL (5 errors)
refetch_late3        reparked entry 3 cycles later        BENCH FAIL: no reparked entry met the
                                                          fence in the cycle of its park
refetch_spill_late   spill 300 cycles later               BENCH FAIL: PORT0_MISS rose by 2, not 3
commit_late1         fill_into_commit 1 cycle later       BENCH FAIL: the fill did not meet its
                                                          commit (4 rounds)
l2_late1             second-level round 1 cycle later     BENCH PASS: the case moves to round 1
refetch_late1        reparked entry 1 cycle later         BENCH PASS: the case moves to round 1
==================== ==================================== =====================================

The second-level and refetch checks ask that the aimed cycle occurs in one of five rounds, so
a shift of one cycle still meets it in a neighbouring round, as the last two rows show.

Function at three and four ways (``--only lock,design,bench,coverage,mutants``):

============== ====== ======== ================ ==================
Configuration  Lines  Branches Mutants, control Survivors
============== ====== ======== ================ ==================
dmig_port_w4   100%   99.5%    100%, 95%        98
dmig_top_w4    99.6%  98.8%    100%, 95%        94
dmig_port      100%   99.5%    100%, 90%        97, 101
dmig_top       99.6%  98.8%    100%, 95%        94
============== ====== ======== ================ ==================

Port 98 at four ways is release 1.0's port 97 (entry 3's fill wait cleared a cycle early, which
changes only timing), and top 94 is release 1.0's (``runs/closure.rst``).

Placed cells
------------

``make w4-cell-origins``, from the databases of the recorded runs. Taps and fill are not counted
in "cells".

Partition::

    stage          synthesis port_buffer      repair hold_buffer  clock_tree       spare     cells      tap
    floorplan          16091           0           0           0           0           0     16091     1772
    scan               16091           0           0           0           0           0     16091     1772
    gplace             15984           0        1570           0           0          74     17628     1772
    place              16088         345        1579           0           0          74     18086     1772
    cts                16046         345        1492         881         272          74     19110     1772
    route              16046         345        1493        1757         272          74     19987     1772
    final              16046         345        1493        1757         272          74     19987     1772

Top::

    stage          synthesis port_buffer      repair hold_buffer  clock_tree       spare     cells      tap
    floorplan          27574           0           0           0           0           0     27574    12884
    scan               27574           0           0           0           0           0     27574    12884
    gplace             27563           0        9568           0           0           0     37131    12884
    place              27565        1415        9613           0           0           0     38593    12884
    cts                27565        1415        9613        1829        1074           0     41496    12884
    route              27565        1415        9722        4585        1074           0     44361    12884
    shift_hold         27565        1415        9722        4587        1074           0     44363    12884
    final              27565        1415        9722        4587        1074           0     44363    12884

========================== =========== ============ ===========
Placed cells, taps aside   Estimate    Release 1.0  Release 1.1
========================== =========== ============ ===========
partition                  21,000      19,218       19,987
four partitions            84,000      76,872       79,948
top                        15,000      45,482       44,363
total                      99,000      122,354      124,311
========================== =========== ============ ===========

The derivative is 25.6% over the plan's estimate and 1.6% over release 1.0. The top's repair
buffers, most of the top's excess, are broken down in ``top_repair_buffers.rst``.

Worst paths
-----------

The three worst setup and hold paths of each level come from the recorded sign-off runs (98 and
99, ``build/signoff/dmig_port_w4/timing`` and ``build/signoff/dmig_top_w4/timing``, functional
mode, setup at SS with the 5% derates and hold at SS and FF). The flat ones come from
``make w4-flat-timing`` (``build/w4/dmig_top/flat_func_*``), both levels linked flat with the
extraction of each partition copy. Slack in ps.

Partition, setup at SS::

    24.0  u_remap_cache.g_way[0].u_ram.u_macro -> u_remap_cache.entry[135]$_DFF_P_
    24.6  u_remap_cache.g_way[0].u_ram.u_macro -> u_remap_cache.entry[141]$_DFF_P_
    30.2  u_remap_cache.g_way[0].u_ram.u_macro -> u_remap_cache.entry[150]$_DFF_P_

Partition, hold at FF (at SS the least is +37.2)::

    13.4  u_hold_queue.g_entry[11].stored_header[47]$_DFF_P_ -> result_header[72]$_DFF_P_
    13.5  commit_slot_q$_DFF_P_ -> slot_hpn[0][23]$_DFFE_PP_
    13.6  u_output_queue.g_entry[1].stored_header[61]$_DFF_P_ -> u_output_queue.g_entry[7].stored_header[61]$_DFF_P_

Top, setup at SS::

    15.6  freq3_ready -> u_freq_stage3.u_queue.g_entry[2].u_gate.u_icg
    15.6  freq3_ready -> u_freq_stage3.u_queue.g_entry[5].u_gate.u_icg
    16.4  freq3_ready -> u_freq_stage3.u_queue.g_entry[1].u_gate.u_icg

Top, hold at FF (at SS the least is +28.7; shift mode gives the same paths)::

    12.3  u_l2_cache.u_table.response_data[14]$_DFF_P_ -> u_l2_cache.u_table.response_data[18]$_DFF_P_
    12.8  u_l2_cache.s2_word[0][17]$_DFF_P_ -> u_l2_cache.s2_key[13]$_DFF_P_
    13.0  l2_rst_n$_DFF_P_ -> u_l2_cache.answer_fetch[1]$_DFFE_PP_

Flat, setup at SS (the same path in the first three partition copies)::

    25.9  u_port0/u_completion.u_free_list.free[240]$_SDFFE_PP1P_ -> u_port0/u_completion.u_free_list.free[45]$_SDFFE_PP1P_
    25.9  u_port1/u_completion.u_free_list.free[240]$_SDFFE_PP1P_ -> u_port1/u_completion.u_free_list.free[45]$_SDFFE_PP1P_
    25.9  u_port2/u_completion.u_free_list.free[240]$_SDFFE_PP1P_ -> u_port2/u_completion.u_free_list.free[45]$_SDFFE_PP1P_

Flat, hold at FF (at SS the least is +29.0)::

    12.7  u_l2_cache.u_table.response_data[14]$_DFF_P_ -> u_l2_cache.u_table.response_data[18]$_DFF_P_
    12.8  u_l2_cache.s2_word[0][17]$_DFF_P_ -> u_l2_cache.s2_key[13]$_DFF_P_
    13.1  l2_rst_n$_DFF_P_ -> u_l2_cache.answer_fetch[1]$_DFFE_PP_

The partition's worst setup path is the read of way 0 into the entry register, through the
correction and compare in the channel. The top's is the fabric ready of port 3, a fabric input
with its 550 ps budget, into the clock-gate enables of that port's request queue at the east
end of the die. Flat, the worst path is the partition's free-list update, its fourth worst
alone (+32.1 ps there, +25.9 flat), and the read of way 0 reads no worse than +25.9. The
reason for that difference was not traced.

Sign-off runs
-------------

Runs 98 and 99 come from one ``make signoff-w4 SIGNOFF_FLAGS=--record`` in the main build at
commit 60c8f7b (04:32 to 06:23), which wrote the rows of ``dmig_port_w4`` and ``dmig_top_w4`` to
``runs/signoff.csv``. Its summary::

    build-port     passed        1 s
    build-top      passed        4 s
    signoff-port   passed      419 s
    signoff-top    passed     6202 s
    scan           passed        8 s
    targets        passed       11 s
    xcheck         passed        1 s
    0 of 7 steps failed

The verdict lines::

    SIGNOFF PASS dmig_port_w4: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dmig_top_w4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make check-targets-w4``, 14 of 14::

    pass  insertion_clk          445.6 ps at u_l2_cache.g_miss[0].u_fifo.g_entry[4].stored_hpn[12]$_DFF_P_/CLK, 29417 sinks (at most 600)
    pass  skew_clk               47.3 ps, 398.3 to 445.6 ps over partitions and top (at most 100)
    pass  insertion_pclk         204.7 ps at u_apb_regs.u_storage.g_entry[6].stored_command[55]$_DFF_P_/CLK, 1517 sinks (at most 600)
    pass  skew_pclk              19.2 ps, 185.5 to 204.7 ps over partitions and top (at most 100)
    pass  dmig_port_slvt_share   2.53% (505 of 19987 standard cells, fill and taps aside; at most 35%)
    pass  dmig_port_outline      160.704 x 82.080 um, 1.96:1 (2:1 within 10%)
    pass  dmig_port_utilization  51.94% of 12670.8 um2 (52% within 0.5 points)
    pass  dmig_port_routing_layers 20383 routed nets, signals up to M6 (at most M6), supplies up to M6 (at most M6), 0 nets too high 
    pass  dmig_top_slvt_share    5.34% (2370 of 44363 standard cells, fill and taps aside; at most 35%)
    pass  dmig_top_outline       760.320 x 253.260 um, 3.00:1 (3:1 within 10%)
    pass  dmig_top_partition_channels 4 partitions, channels 10.368 10.368 10.368 um (at most 12)
    pass  dmig_top_routing_layers 46014 routed nets, signals up to M7 (at most M7), supplies up to M9 (at most M9), 0 nets too high 
    pass  ir_drop_VDD            1.239% = 0.475 + 0.764 (levels summed, at most 3%)
    pass  ir_drop_VSS            1.312% = 0.529 + 0.783 (levels summed, at most 3%)

Figures of the two runs (``build/signoff/dmig_*_w4/report.json``):

=========================== ================ ================
Figure                      dmig_port_w4     dmig_top_w4
=========================== ================ ================
setup slack, SS             +24.0 ps         +15.6 ps
hold slack, SS and FF       +13.4 ps         +12.3 ps
clock latency, mean         146.6 ps         399.2 ps
clock skew                  16.2 ps          30.9 ps
static drop, worst rail     0.53%            0.78%
power, workload             44.8 mW          237.5 mW
wire length                 147,077 um       503,992 um
placed cells, taps aside    19,987           44,363
synthesized cells           16,091           27,574
die                         160.704 x 82.08  760.32 x 253.26
=========================== ================ ================

Before them, run 97 ran every check of ``dmig_top_w4`` but the function checks and the record
(``--only``, 03:08 to 04:47, on the same layout). Every check that it reached passed. It was
stopped before its routing and levels checks, because with run 99 beside it 7 GB of memory were
left, and it gave no verdict.

Release run
-----------

``make signoff-w4 SIGNOFF_FLAGS=--release`` ran once, whole, in ``/work/rel11``, a fresh clone
of commit 02035f0 with ``build/`` linked to an empty cache folder, from 07:41 to 11:37 on
2026-12-23 (3 h 56 min, 8 sign-off threads). The machine had been replaced since the record
run, so nothing of the earlier builds was left. The top's run took 3 h 27 min, against 1 h 43
min for run 99, because a drc draw of the same top (below) ran beside it at 4 and then 6
threads. The end of its log::

    == summary
    build-port     passed      143 s
    build-top      passed      644 s
    signoff-port   passed      920 s
    signoff-top    passed    12432 s
    scan           passed       15 s
    targets        passed       24 s
    xcheck         passed        1 s
    0 of 7 steps failed

The verdict lines::

    run 100  SIGNOFF PASS dmig_port_w4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    run 101  SIGNOFF PASS dmig_top_w4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Under ``--release`` the command compares each figure with ``runs/signoff.csv``, and the record
check passed at both levels (19 of 19 and 20 of 20). Every figure in the table of runs 98 and
99 above came out the same in ``report.json`` of runs 100 and 101. ``make check-targets-w4``
passed 14 of 14 with the same lines as after run 99, the scan shift passed through all 2 and
10 chains, and the four-state check found no unknown control output in 8,889 cycles. The flat
timing of the release build (``build/w4/dmig_top/flat_*_slack.rpt``), worst slack in ps::

    mode   corner  setup    hold
    func   SS      +25.90   +28.99
    func   TT      +126.55  +17.88
    func   FF      +196.01  +12.65
    shift  SS      +320.35  +28.99
    shift  TT      +545.12  +17.88
    shift  FF      +667.50  +12.65

``make w4-handoff`` in the same clone then wrote the derivative's set in 50 s. Its manifest
equals ``runs/handoff_w4.txt``, which the earlier machine's clone of the same commit wrote,
line for line but for the checksums of the two GDS files, whose sizes are equal and whose
records carry their build dates. Every other file of the set, the databases, netlists, SPEF,
views and flat reports among them, is byte for byte the same on both machines.

Release 1.0 after the derivative
--------------------------------

The derivative changes release 1.0's scripts only behind settings that it alone sets
(``FLOW_VARIANT``, ``route_slew_margin``, ``HANDOFF_BUDGETS``). A fresh clone of commit 84891f3,
with ``build/`` linked to an empty cache folder, ran ``make handoff`` in 10 min 9 s. Both
manifests equal ``runs/handoff_before.txt`` and ``runs/handoff_after.txt`` line for line, but
for the header and the checksums of the four GDS files, whose sizes are equal and whose records
carry their build dates::

    == before
    < 38804106  9d5724d7...  dmig_port/final.gds
    > 38804106  17d5c43f...  dmig_port/final.gds
    < 361965814  61e8d925...  dmig_top/final.gds
    > 361965814  05cc5b70...  dmig_top/final.gds
    == after
    < 38832062  3c5f187f...  dmig_port/final.gds
    > 38832062  22da214c...  dmig_port/final.gds
    < 361994146  7302487c...  dmig_top/final.gds
    > 361994146  92a1ea72...  dmig_top/final.gds

The later commits change only the bench, the derivative's design files, documents and ``runs/``,
which ``make handoff`` does not read.

Further drc draws
-----------------

``make drc-draws-w4`` ran twelve more drc draws of the derivative's partition (seeds 41 to 46 and
51 to 56, ``--only drc``, two at a time at 3 threads each, 06:27 to 07:12), and all twelve
passed. The deck divides this die into 17 by 9 windows (153) and draws 36 a run. Counted by
``make drc-windows-w4`` over run 98 and the twelve draws::

    runs: 13
    windows checked at least once: 102 of 153
    logic cells in windows never checked: 243

Two windows of the draws (window 35 of seed 44 and window 34 of seed 53) could not be placed,
because no supply strap crosses them, so they are not counted, and the count exits with an
error, as it must while windows are left. The 51 windows never drawn hold 243 logic cells in
all, the rest of them fill, taps and memory area.

The top's drc had the one draw of run 99 (repeated by run 101, whose seed is the same). Three
more draws ran from the release clone's build (``signoff run signoff/dmig_top_w4.toml --only
drc --seed N``, seeds 2 to 4, each with its own ``--out``), and all three passed: seed 2 in
7,443 s at 4 threads beside run 101, seed 3 in 4,385 s at 6 threads, seed 4 in 3,665 s at 8
threads beside a CI run. The deck divides the top into 77 by 26 windows (2,002) and draws 401
a run. ``checks/drc_windows.py`` on the top's ``final.def``, over run 101 and the three
draws::

    runs: 4
    windows checked at least once: 917 of 2002
    logic cells in windows never checked: 1743

After three runs the count was 776 windows.

Cells are counted from the top's own DEF, so a window over a partition shows none of the
partition's cells. The top's drc has therefore checked 917 of its 2,002 windows, not all.
