Closure of the static drop, the memories' drc and the partition outline
=====================================================================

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

=== ====================================== ========= ========= ===================================
Run Layout or check                         Setup     Hold      Result
=== ====================================== ========= ========= ===================================
63  top, new grid and strip, old partition  +41.60    +10.40    0 route violations, 65,204 um2
64  drop estimate, runs 55 and 63           n/a       n/a       table above
65  partition drc and lvs, empty memories   n/a       n/a       both pass
66  partition sign-off, whole, old outline  +32.1     +13.3     FAIL on lock alone (new limit)
67  partition, 150.336 um die               +27.74    +14.12    5,786 um2, 52%, 0 violations
68  partition ECO on run 67                 +27.73    +14.12    35 cells added, LEF unchanged
69  top on run 67, flat                     +20.22    -4.01     shift hold at FF misses
70  top with the shift-hold stage, flat     +14.59    +12.05    func and shift, every corner
71  partition sign-off, whole               +31.8     +13.8     FAIL on record alone (outline)
72  partition sign-off, whole, --record     +31.8     +13.8     SIGNOFF PASS, 28 checks
73  partition ECO sign-off, whole, --record +31.8     +13.8     SIGNOFF PASS, 29 checks
74  top sign-off after the ECO, whole       +12.4     +12.0     FAIL on three stale pending rows
75  partition sign-off, whole, new tests    +31.8     +13.8     SIGNOFF PASS, 29 checks
76  partition ECO sign-off, new tests       +31.8     +13.8     SIGNOFF PASS, 30 checks
77  top mutants, STATUS check mended        n/a       n/a       baseline passes, 100% and 90%
78  partition sign-off, whole, ea6d6d4      +31.8     +13.8     SIGNOFF PASS, 29 checks
79  partition ECO sign-off, ea6d6d4         +31.8     +13.8     SIGNOFF PASS, 30 checks
=== ====================================== ========= ========= ===================================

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
