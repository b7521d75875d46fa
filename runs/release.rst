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
