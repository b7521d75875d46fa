Release build
=============

The release figures come from a build made in a fresh clone of commit 3b5f55f in another
folder (``/work/release``), with ``build/`` linked to an empty cache folder, on 2026-12-22. The
machine had been replaced since the last session, so no earlier build was left anywhere: every
file below was made from the committed files.

How it was run
--------------

A whole ``make signoff`` runs three builds, four sign-off runs and six checks one after
another. The two whole runs of the top take about three hours each at 12 sign-off threads, so
the whole target takes about seven hours, longer than one working session, and a stopped
session ends every run. It was therefore run step by step, with the same make targets that
``make signoff`` calls (``make signoff-step-STEP``), one heavy step at a time, and with
``SIGNOFF_FLAGS=--release`` on the four sign-off steps, so that each sign-off run was the
release run of its configuration. Under ``--release`` the sign-off command compares the
figures with ``runs/signoff.csv`` and does not rewrite it.

Steps, in the order run, with their exit status and time (``/work/release``, 2026-12-22; the
sign-off steps at 12 threads, the two partition runs at 3 threads beside the top's run)::

    build-port         exit 0     135 s   09:17 to 09:19
    build-top          exit 0     567 s   to 09:29
    build-eco          exit 0     520 s   to 09:37
    signoff-top-eco    exit 2   11325 s   11:19 to 14:27   run 83, SIGNOFF FAIL
    signoff-port       exit 0    2194 s   11:20 to 11:56   run 84, SIGNOFF PASS
    signoff-port-eco   exit 0    2275 s   11:56 to 12:34   run 85, SIGNOFF PASS
    scan-port          exit 0       2 s
    scan-top           exit 0      10 s
    xcheck             exit 0       1 s
    eco-test           exit 0       0 s
    targets-eco        exit 0                              14 passed, 0 failed (see below)

Not run in this build: ``signoff-top`` (the release run of ``signoff/dmig_top.toml``, about
three hours) and ``targets``, which reads that run's report. The session had no room left
for a second three-hour run. The top before the late change stands on run 80 (SIGNOFF PASS,
recorded) of the previous machine's main build, on the same inputs.

The order above was a mistake for run 83. ``make signoff`` runs the partition after the
change before the top after the change, as the sign-off command requires of levels ("run the
block whole, then the top"). Here the top's run was started first, to save time, and the
partition's run 85 ended three hours before the top's run did, but after it began.

An earlier attempt (2026-12-21, the previous machine) reached the first sign-off step of the
top after the change and failed there in 0 s, because ``build/checks``, where the step writes
its log, did not exist in a fresh build. Commit c019af4 makes each sign-off step create it.
That attempt's release run of the top after the change was then stopped by the end of its
session, after its corners check, and gave no verdict.

Builds
------

The three builds passed. Their flat timing with the extracted parasitics of both levels, from
``build/dmig_top/flat_*_slack.rpt`` (before the late change) and
``build/eco/dmig_top/flat_*_slack.rpt`` (after it), worst slack in ps::

    mode   corner  setup    hold     (before = after the late change)
    func   SS      +14.59   +32.75
    func   TT      +135.56  +19.80
    func   FF      +197.31  +12.05
    shift  SS      +370.64  +32.75
    shift  TT      +583.07  +19.80
    shift  FF      +697.22  +12.05

These equal the figures of the previous machine's release build and of its main build, in
which every file that the four sign-off configurations read had been compared byte by byte
with the main build's and found equal, the GDS aside, whose records differ only in their
dates. That comparison was run on the previous machine and its builds are gone; on this
machine only the figures above were compared. The ECO on the rebuilt partition added 37
cells and removed, resized and moved none (``build/eco/dmig_port/eco_changes.rpt``), as in
``runs/eco.rst``.

``make handoff`` in the clone passed in 1 min 42 s and wrote both sets with their manifests.
``runs/handoff_before.txt`` and ``runs/handoff_after.txt`` are those manifests, copied as
they were written (size, SHA-256 and source of each file), so that a later rebuild can be
compared file by file. The GDS checksums change from build to build with the dates in the
GDS records; every other file is expected to repeat.

CI
--

``.ci/run`` in a second fresh clone of commit 3b5f55f, with an empty HOME, passed all 14
steps in 13 minutes::

    tools            passed       0 s
    function-port    passed     160 s
    function-top     passed     309 s
    flow-port        passed      32 s
    flow-top         passed     101 s
    early-port       passed      79 s
    early-top        passed      74 s
    equiv-port       passed       6 s
    floorplan-port   passed       0 s
    floorplan-top    passed       2 s
    floorplan-cases  passed       2 s
    xcheck           passed       1 s
    eco              passed       0 s
    bench-extra      passed       2 s
    14 passed, 0 failed

Sign-off runs
-------------

Verdict lines::

    run 84  SIGNOFF PASS dmig_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    run 85  SIGNOFF PASS dmig_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    run 83  FAIL  levels       0 of 1 items passed, 0 s
                    fail dmig_port: no run of its own has judged this GDS; see 'signoff help levels'
            FAIL  record       19 of 20 items passed, 0 s
                    fail power_mw: 58.588, recorded as 205.9 (within 4.12)
            SIGNOFF FAIL dmig_top_eco (not signed off): 28 passed; failed: levels, record;
                    not applicable: frozen, antenna, rebuilt, faults

Runs 84 and 85 were made under ``--release`` and give the same figures as runs 81 and 82:
setup +31.8 ps at SS, hold +13.8 ps at FF, drop 0.37%, 19,181 and 19,216 placed cells,
utilization 51.65%, die 11,690 um2, every figure within the record.

Run 83 failed two checks, both from the order of the runs and not from the layout. Its
levels check found no passing run of the partition's own on the changed partition's GDS,
because run 85 had not finished when run 83 began. Without that run the top counted no power
for its four partitions, so its power was 58.6 mW against the 205.9 mW of the record, which
holds the top's own 58.6 mW and four partitions of 36.8 mW. A run of the levels check alone,
made after run 85 (``signoff run signoff/dmig_top_eco.toml --only levels``, its own
``--out``), passed::

    PASS  levels       1 of 1 items passed, 99 s
    SIGNOFF PARTIAL dmig_top_eco (not signed off): 1 passed; not run: ...

A run of levels and power alone, also after run 85 (``--only levels,power``, its own
``--out``), passed both and gave the top's power with its partitions as the record has it::

    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=205.68
    SIGNOFF PARTIAL dmig_top_eco (not signed off): 2 passed; not run: ...

Its other 28 checks passed, with setup +12.4 ps at SS, hold +12.0 ps at FF and every other
recorded figure within the record. Its static drop (0.542% on VDD, 0.535% on VSS) left the
partitions' current out for the same reason, so it is below the 0.66% and 0.68% of the
earlier runs and is not a valid figure: ``make check-targets-eco`` read it and summed 0.909%
on each rail, which the earlier runs put at 1.03% and 1.05%.

The top after the late change is therefore not signed off by a release run. What is needed is
one whole run of ``signoff/dmig_top_eco.toml --release`` after run 85 in the same build, then
``make check-targets-eco`` again, then the release run of ``signoff/dmig_top.toml`` and
``make check-targets``.

``make check-targets-eco`` on the release build::

    pass  insertion_clk          428.1 ps at u_l2_cache.g_way[1].u_way.u_macro/clk, 29025 sinks (at most 600)
    pass  skew_clk               47.1 ps, 381.0 to 428.1 ps over partitions and top (at most 100)
    pass  insertion_pclk         229.2 ps, 1517 sinks (at most 600)
    pass  skew_pclk              15.7 ps, 213.5 to 229.2 ps over partitions and top (at most 100)
    pass  dmig_port_slvt_share   1.40% (269 of 19218 standard cells, fill and taps aside; at most 35%)
    pass  dmig_port_outline      150.336 x 77.760 um, 1.93:1 (2:1 within 10%)
    pass  dmig_port_utilization  51.70% of 11202.1 um2 (52% within 0.5 points)
    pass  dmig_port_routing_layers 19567 routed nets, signals up to M6, supplies up to M6
    pass  dmig_top_slvt_share    4.98% (2265 of 45482 standard cells, fill and taps aside; at most 35%)
    pass  dmig_top_outline       718.848 x 239.760 um, 3.00:1 (3:1 within 10%)
    pass  dmig_top_partition_channels 4 partitions, channels 10.368 10.368 10.368 um (at most 12)
    pass  dmig_top_routing_layers 47133 routed nets, signals up to M7, supplies up to M9
    pass  ir_drop_VDD            0.909% = 0.366 + 0.542 (levels summed, at most 3%)
    pass  ir_drop_VSS            0.909% = 0.375 + 0.535 (levels summed, at most 3%)
    targets: 14 passed, 0 failed

The two drop lines rest on run 83's top figure, which is not valid (above).

Release builds on a second new machine
--------------------------------------

Before the next session the machine was replaced again, and every cache folder, the first
release clone among them, was gone. Two fresh clones were then made from the committed files,
each with ``build/`` linked to an empty cache folder:

- ``/work/release`` at commit bdf83ff, run step by step in the order that ``make signoff``
  keeps (each partition's run before its top's), runs 86 to 88;
- ``/work/release2`` at commit 67484ab, where ``make signoff SIGNOFF_FLAGS=--release`` ran
  once, whole, runs 89 to 92 (below).

The commits after 3b5f55f change documentation, ``runs/`` and the make targets of the drc
draws (``checks/checks.mk``, ``checks/drc_windows.py``); no RTL, constraint, flow script or
sign-off configuration changed.

This machine is several times faster than the last: the three builds took 70, 298 and 291 s,
and a whole top run 1 h 37 min at 12 sign-off threads, where the previous machine took 3 h
09 min.

Steps in ``/work/release``, with their exit status and time (2026-12-22)::

    build-port         exit 0      70 s   to 16:18
    build-top          exit 0     298 s   to 16:22
    build-eco          exit 0     291 s   to 16:27
    signoff-port-eco   exit 0     362 s   to 16:33   run 86, 12 threads, SIGNOFF PASS
    signoff-port       exit 0    1080 s   to 16:51   run 87,  3 threads beside run 88, SIGNOFF PASS
    signoff-top-eco    exit 0    5793 s   to 18:10   run 88, 12 threads, SIGNOFF PASS
    targets-eco        exit 0       9 s   to 18:10   14 passed, 0 failed

A release run of ``signoff/dmig_top.toml`` was started at 17:10 beside run 88, at 6 threads,
to use the cores that run 88's single-threaded checks left idle. Together the two held all
but 0.9 GB of the machine's 47 GB after twelve minutes, and a guard script stopped the second
run, as it was set to, so that run 88 went on. That run gave no verdict and is not counted.
The top before the late change was then left to the whole ``make signoff`` below.

Flat timing of both levels equals the earlier builds' in every mode and corner (func SS setup
+14.59 ps, FF hold +12.05 ps; the table above), and the ECO again added 37 cells and removed,
resized and moved none. ``make handoff`` passed in 25 s; its two manifests equal
``runs/handoff_before.txt`` and ``runs/handoff_after.txt`` line for line, but for the commit in
their first line and the checksums of the three GDS files of each set, whose sizes are equal.
Every other hand-off file, databases, DEF, netlists, SPEF, LEF, Liberty, SDC, budgets and flat
timing reports, is therefore byte for byte the one that the previous machine built.

Verdict lines::

    run 86  SIGNOFF PASS dmig_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    run 87  SIGNOFF PASS dmig_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    run 88  PASS  levels       1 of 1 items passed, 0 s
            PASS  record       20 of 20 items passed, 0 s
            SIGNOFF PASS dmig_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run 88's figures: setup +12.4 ps at SS, hold +12.0 ps at FF, power 205.68 mW with its four
partitions, 487,210 um of wire, every one within the record. Its ir check took the longest
(3,693 s from the start), then the timing corners (3,929 s), the constraint checks (5,095 s)
and routing (5,779 s).

``make check-targets-eco`` after run 88, on a valid drop of both levels::

    pass  insertion_clk          428.1 ps at u_l2_cache.g_way[1].u_way.u_macro/clk, 29025 sinks (at most 600)
    pass  skew_clk               47.1 ps, 381.0 to 428.1 ps over partitions and top (at most 100)
    pass  insertion_pclk         229.2 ps at u_apb_regs.u_storage.g_entry[0].stored_command[108]$_DFF_P_/CLK, 1517 sinks (at most 600)
    pass  skew_pclk              15.7 ps, 213.5 to 229.2 ps over partitions and top (at most 100)
    pass  dmig_port_slvt_share   1.40% (269 of 19218 standard cells, fill and taps aside; at most 35%)
    pass  dmig_port_outline      150.336 x 77.760 um, 1.93:1 (2:1 within 10%)
    pass  dmig_port_utilization  51.70% of 11202.1 um2 (52% within 0.5 points)
    pass  dmig_port_routing_layers 19567 routed nets, signals up to M6 (at most M6), supplies up to M6 (at most M6), 0 nets too high
    pass  dmig_top_slvt_share    4.98% (2265 of 45482 standard cells, fill and taps aside; at most 35%)
    pass  dmig_top_outline       718.848 x 239.760 um, 3.00:1 (3:1 within 10%)
    pass  dmig_top_partition_channels 4 partitions, channels 10.368 10.368 10.368 um (at most 12)
    pass  dmig_top_routing_layers 47133 routed nets, signals up to M7 (at most M7), supplies up to M9 (at most M9), 0 nets too high
    pass  ir_drop_VDD            1.027% = 0.366 + 0.661 (levels summed, at most 3%)
    pass  ir_drop_VSS            1.052% = 0.375 + 0.677 (levels summed, at most 3%)
    targets: 14 passed, 0 failed

This replaces the check on run 83's invalid drop above: summed over both levels the drop is
1.027% on VDD and 1.052% on VSS, as in the earlier main build.

Further drc draws of the partition
----------------------------------

Each drc run checks 36 of the partition's 128 windows, drawn by the sign-off command, which
names them by draw order only. ``make drc-draws`` runs the drc check alone with further seeds,
each into its own folder, and ``make drc-windows`` (``checks/drc_windows.py``) places each
drawn window on the 16 by 8 grid from the supply straps that the cut trims to it, checks that
no run draws one cell twice, and counts the cells drawn at least once. Its first two ways of
placing a window (the narrowest layer of 8 to 16 um, then the joined narrow layers) failed on
windows near the east edge and on cells kept whole across a window's edge; the count then
ended with exit 1 rather than guessing, and the strap rule replaced them. Its two bad-input
cases (``tests/cases/checks/drc_windows_*``) are caught.

In ``/work/release`` the default draw of run 87 and seeds 2 to 14, 31 to 38 and 41 to 56
(``make drc-draws DRC_SEEDS=...``, in two lanes of 3 threads, 6 to 7 min a draw) all passed,
and the count over these 38 draws is::

    runs: 38
    windows checked at least once: 107 of 128
    never checked: 0, 9, 15, 16, 32, 33, 36, 43, 51, 52, 56, 63, 64, 65, 67, 78, 83, 95, 120, 126, 127
      window 0: 0 logic, 2432 fill, 32 tap cells
      window 9: 7 logic, 2737 fill, 0 tap cells
      window 15: no standard cell
      window 16: 0 logic, 2736 fill, 36 tap cells
      window 32: 0 logic, 2812 fill, 37 tap cells
      window 33: 0 logic, 3219 fill, 0 tap cells
      window 36: no standard cell
      window 43: no standard cell
      window 51: no standard cell
      window 52: no standard cell
      window 56: no standard cell
      window 63: no standard cell
      window 64: 0 logic, 2812 fill, 37 tap cells
      window 65: 7 logic, 3177 fill, 0 tap cells
      window 67: no standard cell
      window 78: 21 logic, 2436 fill, 24 tap cells
      window 83: no standard cell
      window 95: 0 logic, 2719 fill, 36 tap cells
      window 120: 7 logic, 2760 fill, 17 tap cells
      window 126: 0 logic, 2806 fill, 0 tap cells
      window 127: 0 logic, 2410 fill, 32 tap cells
    logic cells in windows never checked: 42

The same 22 draws as ``closure.rst`` (the default and seeds 2 to 14 and 31 to 38, on a
layout whose hand-off files are byte for byte the same) give 100 windows here against its 99;
window 68 is the difference, placed there by another method. Seeds 41 to 56 added seven
windows, so further seeds are not expected to reach many more: the draws favour windows with
more layout, and the sign-off command offers no way to name a window. Of the 21 windows never
drawn, nine lie under the memories with no standard cell, and twelve hold fill and taps and
42 other cells in all (cells counted by their origin in ``final.def``). The partition's drc
has therefore checked 107 of its 128 windows at least once, not all. The top's 1,728 windows
had no further draws in this build (514 checked over two draws, ``closure.rst``).

The whole make signoff
----------------------

In ``/work/release2``, a fresh clone of commit 67484ab with ``build/`` linked to an empty
cache folder, ``make signoff SIGNOFF_FLAGS=--release`` ran once, whole, from 18:11 to 21:36 on
2026-12-22 (12,326 s, 8 sign-off threads, the default; the only other heavy work beside it was
the drc draws above and one ``.ci/run``). The end of its log::

    == summary
    build-port     passed       55 s
    build-top      passed      300 s
    build-eco      passed      249 s
    signoff-port   passed      426 s
    signoff-top    passed     5287 s
    signoff-port-eco passed      426 s
    signoff-top-eco passed     5554 s
    scan-port      passed        2 s
    scan-top       passed        6 s
    targets        passed       10 s
    targets-eco    passed       10 s
    xcheck         passed        1 s
    eco-test       passed        0 s
    0 of 13 steps failed

Verdict lines of its four release runs::

    run 89  SIGNOFF PASS dmig_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    run 90  SIGNOFF PASS dmig_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    run 91  SIGNOFF PASS dmig_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    run 92  SIGNOFF PASS dmig_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures equal runs 86 to 88 and the README's table: the partition +31.8 ps setup at SS
and +13.8 ps hold at FF, drop 0.366% on VDD and 0.375% on VSS, die 11,690 um2, power
36.77 mW; the top +12.4 ps and +12.0 ps, drop 0.661% and 0.677% at u_port1 and u_port3,
205.68 mW with its partitions, 487,210 um of wire; each run's record check passed every
recorded figure. The clock check gives the partition's insertion as 137.6 ps with 21.4 ps of
skew and the top's as 383.9 ps with 23.5 ps. ``make check-targets`` (before the change) and
``make check-targets-eco`` (after it) each passed 14 of 14, with the clock and drop lines of
run 88's check above; they differ only in the partition's cells (19,181 against 19,218
standard cells in the SLVT count, 19,530 against 19,567 routed nets) and its utilization,
51.65% before the change and 51.70% after it.

``make handoff`` in ``/work/release2`` after the whole run passed, and its manifests, like
those of ``/work/release``, equal ``runs/handoff_before.txt`` and ``runs/handoff_after.txt``
but for the commit line and the GDS checksums (the GDS sizes are equal).

The README's figures were compared with these. One was wrong: the partition after the change
has 19,218 placed cells (runs 86 and 91, the 19,181 of the partition and the ECO's 37), where
the README and the paragraph on runs 84 and 85 above gave 19,216, and the whole block 122,354
where they gave 122,346. The README now gives 19,218 and 122,354; the others agree.
