Closure of the static drop, the memories' drc and the partition outline
=======================================================================

Runs 63 to 79, on the layouts of commit 28e5103. Every layout was made with 8
layout threads in the main build.

Top static drop
---------------

The top's whole run after the late change (run 62) failed ir: VDD 3.69% and VSS 2.43% against
the top's share of 2.0%. Two causes were read from the solver's voltage and current files.

- The strip of host buffers had two rows, both inside the partitions' 2 um halo. There the core
  grid's M5 straps were cut to 0.16 um pieces, its M6 strap was clipped to 32 nm by the core
  edge, and no via joined the M5 pieces to M6. The strip's 18 nm rails, 635 um long, were fed
  from the ends and the channels only. 2,842 of the 2,846 cells over 2% were in it.
- The analysis draws a hardened block's whole current at the middle of each of its supply pins.
  The nearest top M7 strap was 2.6 um from that middle, and 2.76 mA flowed in that piece of a
  0.288 um M6 pin (about 9.6 mV of the 17 mV at u_port0). From there all the current of a
  partition went to the M8 and M9 crossing nearest its middle (6.8 mA in one M8 segment).

The fix, in ``flow/dmig_top``: the strip is 20 rows (5.67 um), so that a whole M5 to M8 grid
lies over it, and the grid is laid out from the partitions' supply pins. M7 is at 4.32 um over
the partitions with a VSS and a VDD strap 0.384 um either side of each middle, M8 is a 1.16 um
strap at 4.32 um each 0.888 um from a pin of its net, and M9 has 16 pairs to the partition pitch
with a pair 1.3 um either side of each middle.

``make ir-estimate`` (``flow/ir_estimate.tcl``) runs OpenROAD's analysis on the routed top from
its DEF, with the typical corner, a toggle rate of 0.1 and each partition at 36.8 mW (run 60).
These are estimates, and sign off nothing:

=========================================== ============ ============ =====================
Layout                                       VDD worst    VSS worst    at the partitions
=========================================== ============ ============ =====================
run 55 (run 62's top), sign-off's ir         3.69%        2.43%        2.47% VDD, 2.43% VSS
run 55, estimate                             6.20%        3.27%        2.47% VDD, 2.43% VSS
run 63, new grid, old partition, estimate    0.66%        1.31%        0.66% VDD, 0.68% VSS
run 70, final top, estimate                  0.66%        0.68%        0.66% VDD, 0.68% VSS
=========================================== ============ ============ =====================

On run 55 the estimate gives the sign-off's own figures at the partitions, and more in the
strip, whose buffers toggle less in the workload than at 0.1. The 1.31% of run 63 lay at a clock
leaf beside a page buffer and is gone in run 70.

The memories' drc
-----------------

The partition's whole run on the new GDS merge (run 66, the old outline) passed drc, which had
failed since run 56 on M4.S.2 and M4.W.5 at the memories' 24 nm pins. The merge had drawn each
memory's LEF abstract on the mask layers, because the kit ships no layout for it, and the deck
judged the abstract as layout. Each memory is now an empty cell of its own name. A drc and lvs
run on the same partition with only that change (run 65) showed it first::

    PASS  lvs          7 of 7 items passed, 106 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x34, fakeram_256x64
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 128 windows; --seed draws others

Partition outline
-----------------

Run 66 failed lock alone. The locked limits now hold the partition's die to 11,700 um2, the
specification's 52% of the routed cells, taps and macros (5,810 um2 in run 57) with the 1.08 um
margin. The die went from 153.792 x 77.76 um to 150.336 x 77.76 um (11,690 um2) and the top's
partition pitch from 164.160 to 160.704 um, with the same 10.37 um channels.

Shift hold at the top
---------------------

Flat timing of run 69 read -4.01 ps of hold at FF in shift mode, from ``prst_n`` through the
reset bypass to ``apb_rst_stage_n``::

    Startpoint: prst_n (input port clocked by pclk)
    Endpoint: apb_rst_stage_n$_DFF_P_
      12.09  138.72 v input12592/Y (BUFx6f_ASAP7_75t_R)
      10.52  149.24 v _43386_/Y (OA222x2_ASAP7_75t_R)
              -4.01   slack (VIOLATED)

The flow's functional constraints hold ``test_mode`` at 0 and take the resets' paths out of the
hold check, so no stage repaired that path; earlier layouts had passed it by 1.75 ps. A stage
on the routed top (``flow/shift_hold.tcl``) now reads the shift mode's constraints alone and
repairs hold there. It added 3 cells in run 70 (before -5.70 ps, after +12.05 ps).

Runs
----

=== ======================================= ========= ========= ===================================
Run Layout or check                          Setup     Hold      Result
=== ======================================= ========= ========= ===================================
63  top, new grid and strip, old partition   +41.60    +10.40    0 route violations, 65,204 um2
64  drop estimate, runs 55 and 63            n/a       n/a       table above
65  partition drc and lvs, empty memories    n/a       n/a       both pass
66  partition sign-off, whole, old outline   +32.1     +13.3     FAIL on lock alone (new limit)
67  partition, 150.336 um die                +27.74    +14.12    5,786 um2, 52%, 0 violations
68  partition ECO on run 67                  +27.73    +14.12    35 cells added, LEF unchanged
69  top on run 67, flat                      +20.22    -4.01     shift hold at FF misses
70  top with the shift-hold stage, flat      +14.59    +12.05    func and shift, every corner
71  partition sign-off, whole                +31.8     +13.8     FAIL on record alone (outline)
72  partition sign-off, whole, --record      +31.8     +13.8     SIGNOFF PASS, 28 checks
73  partition ECO sign-off, whole, --record  +31.8     +13.8     SIGNOFF PASS, 29 checks
74  top sign-off after the ECO, whole        +12.4     +12.0     FAIL on three stale pending rows
75  partition sign-off, whole, new tests     +31.8     +13.8     SIGNOFF PASS, 29 checks
76  partition ECO sign-off, new tests        +31.8     +13.8     SIGNOFF PASS, 30 checks
77  top mutants, STATUS check mended         n/a       n/a       baseline passes, 100% and 90%
78  partition sign-off, whole, ea6d6d4       +31.8     +13.8     SIGNOFF PASS, 29 checks
79  partition ECO sign-off, ea6d6d4          +31.8     +13.8     SIGNOFF PASS, 30 checks
80  top sign-off, whole, --record, c743ed0  +12.4     +12.0     SIGNOFF PASS, 29 checks
81  partition ECO sign-off, both parts       +31.8     +13.8     SIGNOFF PASS, 30 checks
82  partition sign-off, whole, c743ed0       +31.8     +13.8     SIGNOFF PASS, 29 checks
=== ======================================= ========= ========= ===================================

The sign-off rows give the sign-off's own slack, the layout rows the flow's final report, and
the flat rows the worst of flat timing one corner a session. Run 69's setup is the func SS
figure, its hold the shift FF figure.

The top after the late change
-----------------------------

Run 74 (``signoff/dmig_top_eco.toml``, 12 sign-off threads, 3 h 25 min) passed 28 checks,
among them drc on 346 windows, lvs, routing, slack (42 of 42), crossings, electrical and the
static drop. It ended FAIL on ir and levels because three pending rows written for run 62 (the
drop on each rail, and the levels row for the partition's old OPEN runs) still stood while
nothing failed under them::

    PASS  drc          3 of 3 items passed, 3633 s
            note: the deck ran on 346 of the die's 1728 windows; --seed draws others
    PASS  power        4 of 4 items passed, 4633 s
    FAIL  ir           2 of 4 items passed, 8825 s
            fail pending/drop/VDD: nothing fails under the pending row dmig_top*:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row dmig_top*:ir:drop/VSS: remove the row
    PASS  routing      6 of 6 items passed, 11911 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row dmig_top*:levels: remove the row
    SIGNOFF FAIL dmig_top_eco (not signed off): 28 passed; failed: ir, levels

The drop itself is 0.66% on VDD at u_port1's supply pins and 0.68% on VSS, against 3.69% and
2.43% in run 62; with the partition's 0.37% the levels add to 1.03% and 1.05%. Setup at SS is
+12.4 ps and hold at FF +12.0 ps, against +25.5 and +10.4 ps in run 62. The clock reaches its
last sink at 383.9 ps with 23.5 ps of skew, and the top has 45,482 placed cells. The rows were
removed after the run.

New tests after run 74
----------------------

Six directed tests were added to close six surviving mutants (commit 7c7f17a). The partition's
bench, coverage and mutants were run again on them (``--only``): 100% of mutants and 85% of
control mutants are caught (96.7% and 80% before), with three survivors left. The top's mutant
run fails its baseline on one of them, the 520-move ``DONE_COUNT`` test, which reads STATUS
without BUSY during a copy at cycle 174219 of 175239 in that run's reading of the RTL. The same
test passes in the top's bench check and in gatesim on both netlists (24 of 24).

The cause was in the bench. ``wait_moves_done`` reads STATUS whenever the reference model has a
copy running, and flags a clear BUSY bit. The read takes several pclk cycles, so a copy that
ends during it leaves BUSY clear by the time the register is sampled. The check now also needs
the copy to run once the read is done (commit ea6d6d4). The top's mutant run on that bench
(run 77, ``signoff/dmig_top.toml --only mutants``) passes its baseline, catches 100% of
mutants and 90% of control mutants, and leaves control survivors 94 and 107. Runs 78 and 79
are the partition's whole runs on that bench.

Sign-off of the frozen top, and the second race
------------------------------------------------

Runs 80 to 82 were made on commit c743ed0's inputs, which later commits leave unchanged.
Run 80 (``signoff/dmig_top.toml --record``, 12 sign-off threads, 3 h 06 min, 24.6 GB at its
peak) is the first whole run of the top before the late change on the layouts of commit
28e5103::

    PASS  bench        16 of 16 items passed, 205 s
    PASS  mutants      2 of 2 items passed, 642 s
            note: survivor 94 (control): rtl/top/dmig_l2_cache.sv:434: u_l2_cache.g_miss[0].u_fifo.rst_n stuck at 1
    PASS  drc          3 of 3 items passed, 3373 s
    PASS  slack        42 of 42 items passed, 5718 s
    PASS  ir           2 of 2 items passed, 10043 s
    PASS  routing      6 of 6 items passed, 11108 s
    SIGNOFF PASS dmig_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS is +12.4 ps and hold at FF +12.0 ps, the drop is 0.661% on VDD and 0.677% on
VSS, and the top has 45,482 placed cells. Its figures are the first ``dmig_top`` rows of
``runs/signoff.csv``. ``make check-targets`` then passed all 14 targets on these reports,
with the drop of both levels summed to 1.027% on VDD and 1.052% on VSS. Two earlier starts
were stopped: one after 70 minutes, when the new tests changed the bench, and one after 30
minutes, since the record had no rows for this configuration and a run without
``--record`` would have failed it.

Run 81 (``signoff/dmig_port_eco.toml``) is the partition after both parts of the late
change::

    PASS  frozen       6 of 6 items passed, 150 s
    PASS  rtl          7 of 7 items passed, 336 s
    PASS  mutants      2 of 2 items passed, 579 s
            note: survivor 97 (control): ...g_entry[3].fill_finished
            note: survivor 101 (control): ...result_out
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS dmig_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup is +31.8 ps and hold +13.8 ps, the drop 0.37%, and the mutant run catches 30 of 30
mutants and 18 of 20 control mutants. Run 82 (``signoff/dmig_port.toml``) is the partition
before the late change, with the same slack and drop::

    SIGNOFF PASS dmig_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The second race of the commit and its fix are in ``runs/eco.rst``. The top after the late
change (``signoff/dmig_top_eco.toml``) was not run on these inputs in this session.

Misses that wait together, and the last survivors
-------------------------------------------------

``fills_in_one_set`` (commit f495aca, closing ``r2_stale_fill``) sends two and then three
misses to one empty set of port 0 with the table reads held for 200 cycles, so that all
of them wait together, and then requests each page once more, one at a time. Every answer
carries the right dpn, but only one page of each set stays cached::

    NOTE 2 misses to set a2 waited together and raised PORT0_MISS by 2
    NOTE set a2: PORT0_MISS 27 before the second round and 28 after it, 1 of 2 pages stayed cached
    NOTE 3 misses to set a3 waited together and raised PORT0_MISS by 3
    NOTE set a3: PORT0_MISS 31 before the second round and 33 after it, 1 of 3 pages stayed cached

Each miss is given the way that was free at its lookup, and the fills then overwrite each
other. The specification had counted a later request to such a page as certain to hit, and
had said that a fill writes an invalid way. It now states that the way is chosen at the
lookup and lists the loss as a known weakness of the frozen design, and the reference model
no longer times requests to a set whose pages missed together. The hit latency is then
timed over 8,677 requests in ``random`` (9,152 before), 7,079 in ``resets`` (7,350) and 599
in ``stalls`` (641), and the other runs are unchanged. A version of the test that flagged
the loss as an error failed on the RTL as expected, and was not kept, since the weakness
costs performance only.

Two survivors were closed by tests that follow the specification:

- Partition control mutant 102 leaves entry 13's fence bits unchanged by fence arrivals and
  releases except in the cycle it parks. ``refetch_meets_fence`` (closing ``dr3_txid_share``)
  makes a replay park again in the cycle in which its page's fence arrives, sweeping the
  request over five cycles. The mutant's request never completes.
- Top control mutant 107 also queues a second-level hit that goes straight to its port.
  ``miss_queue_behind_hit`` (closing ``r2_same_page_miss``) holds that copy behind a slow
  table read while port 0 misses the same page again, and the extra answer then overwrites
  a waiting miss. The mutant's request never completes.

Three control survivors remain, each argued and not proved:

- Partition 97 lets entry 3 of the hold queue replay a cycle early. The replay still reads
  the written fill, and requests to one page stay in order, so only timing changes. Pin
  traces of port 0 in all twelve runs were equal cycle for cycle with and without it.
- Partition 101 removes the reset of ``result_out``, which is read only with
  ``result_valid``, which is reset. A proof with the hold queue, remap cache, completion
  path and output queue cut out found the two equivalent from reset; over the whole
  partition the proof was undecided.
- Top 94 removes the reset of the second level's ``s2_valid`` (the flattened net carries a
  miss FIFO's port name). Whatever reads stage 2 in the first reset cycle is reset at the
  same edge or rewritten before it is read, so nothing changes at the pins for resets of two
  cycles or more, and the interface asks for 16. A bounded proof found the expected
  difference for one-cycle resets and was undecided for longer ones.

Records
-------
Placed cells by origin
~~~~~~~~~~~~~~~~~~~~~~

``make cell-origins`` reads every saved stage of both levels, a session a stage, and sorts the
placed standard cells by the names that each step gives them (``flow/cell_origins.tcl``). The
top's run on the layouts of commit 28e5103::

    stage          synthesis port_buffer      repair hold_buffer  clock_tree       spare     cells
    floorplan          27574           0           0           0           0           0     27574
    gplace             27563           0       10041           0           0           0     37604
    place              27565        1425       10075           0           0           0     39065
    cts                27565        1425       10075        2141        1070           0     42276
    route              27565        1425       10075        5344        1070           0     45479
    shift_hold         27565        1425       10075        5347        1070           0     45482

The 17,908 cells over the synthesized 27,574 are 10,075 repair buffers (10,041 of them from
the repair that timing-driven global placement runs and keeps, GPL-0107 with +13% of area in
the first pass), 5,347 hold buffers (2,141 at the clock tree, 3,203 on extracted wires after
routing, 3 in shift mode), 1,425 port buffers and 1,070 clock-tree cells (347 buffers, 445
copies of clock gates and 278 buffers on the copies' enables). The top has no spares. Taps and
end caps are 11,810 (189 of them in the host strip), aside from the count, as are fill and the
four partitions and four memories. In the partition the same run gives 15,604 synthesized
cells, 1,199 repair buffers, 1,669 hold buffers, 345 port buffers, 290 clock-tree cells and
74 spares, 19,181 in all.

Utilization band
~~~~~~~~~~~~~~~~

The band of ``make check-targets`` is now 0.5 points (``checks/README.rst``). On the old
153.792 um outline (the layout of run 57's successor, kept in the cache) it fails, and on
today's it passes::

    FAIL  dmig_port_utilization  50.93% of 11463.4 um2 (52% within 0.5 points)
    pass  dmig_port_utilization  51.65% of 11202.1 um2 (52% within 0.5 points)

Worst paths
~~~~~~~~~~~

The three worst setup paths at SS and hold paths at FF of each level, from the sign-off's
timing reports (slack in ps, the partition after the late change from run 81 and the top
from run 80), and of the flat timing of both levels after the late change (``make
eco-top``, one corner a session)::

    level      check       slack  corner  start -> end
    partition  setup        31.8  SS      u_remap_cache.g_way[1].u_ram.u_macro -> u_remap_cache.entry[52]
    partition  setup        33.9  SS      u_remap_cache.g_way[1].u_ram.u_macro -> u_remap_cache.entry[51]
    partition  setup        33.9  SS      u_remap_cache.g_way[1].u_ram.u_macro -> u_remap_cache.entry[53]
    partition  hold         13.8  FF      u_hold_queue.g_entry[0].stored_header[55] -> result_header[75]
    partition  hold         14.0  FF      u_output_queue.g_entry[7].stored_header[62] -> u_output_queue.g_entry[1].stored_header[62]
    partition  hold         14.1  FF      u_hold_queue.g_entry[13].stored_header[6] -> stage_header[0][73]
    top        setup        12.4  SS      freq2_ready -> u_freq_stage2.u_queue.count[1]
    top        setup        12.9  SS      freq2_ready -> u_freq_stage2.u_queue.count[0]
    top        setup        17.7  SS      freq3_ready -> u_freq_stage3.u_queue.count[2]
    top        hold         12.0  FF      u_l2_cache.s2_word[1][31] -> u_l2_cache.s2_word[1][32]
    top        hold         12.2  FF      u_l2_cache.s2_word[0][38] -> u_l2_cache.s2_word[1][10]
    top        hold         12.2  FF      u_l2_cache.s2_word[1][10] -> u_l2_cache.s2_word[1][23]
    flat       setup        14.6  SS      freq2_ready -> u_freq_stage2.u_queue.count[1]
    flat       setup        15.2  SS      freq2_ready -> u_freq_stage2.u_queue.count[0]
    flat       setup        20.2  SS      freq3_ready -> u_freq_stage3.u_queue.count[2]
    flat       hold         12.1  FF      u_l2_cache.s2_word[1][31] -> u_l2_cache.s2_word[1][32]
    flat       hold         12.2  FF      u_l2_cache.s2_word[1][10] -> u_l2_cache.s2_word[1][23]
    flat       hold         12.6  FF      u_l2_cache.s2_word[0][29] -> u_l2_cache.s2_word[0][30]

Shift mode has the same hold paths at both levels, and its worst setup paths keep 380 ps at
the top (APB snapshot registers) and 5.5 ns in the partition. Register names drop the cell
suffix that synthesis adds.

DRC draws
~~~~~~~~~

Each drc run checks a sample of the die's windows. Besides the whole runs, the partition's
drc ran with ``--seed`` 2 to 14 and 31 to 38 (``signoff/dmig_port.toml --only drc``), and the
top's with ``--seed`` 2. Every draw passed. Counted from the extent of each window's GDS on a
16 by 8 grid, the partition's 22 draws checked 99 of its 128 windows at least once. The 29
windows never drawn lie mostly over the three way memories, the tag record and the empty
west edge::

    0, 9, 15, 16, 32, 33, 35, 36, 43, 48, 51, 52, 56, 57, 63, 64, 65, 67, 68, 72, 73, 78,
    83, 84, 88, 95, 120, 126, 127

The draws favour windows with more layout, so further seeds added few windows (77 after four
draws, 92 after fourteen). The top's two draws, counted on a 72 by 24 grid, checked 514 of
its 1,728 windows. A complete check of the partition's windows is not done.
