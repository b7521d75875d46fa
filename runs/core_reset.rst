Register file around a core reset
=================================

Two faults of the APB register file (``dmig_apb_regs``) broke the core-reset rules of
doc/interface.rst. Both lie in the top, so release 1.0 (commit 67484ab) and release 1.1 (commit
02035f0) carry them. Releases 1.0.1 and 1.1.1 mend them. Every run below was made on one machine
on 2026-12-23 and 24 with 8 layout threads and 8 sign-off threads.

Faults and change
-----------------

A push taken as a core reset arrived was cleared by the flush with ``STATUS.ABANDONED`` = 0.
``queued_at_flush`` was sampled from ``queue_count`` in the first cycle of the flush, and the
flush itself forces ``queue_count`` to 0, so it never rose. ``ABANDONED`` then came only from
``flush_abandon``, which the core samples at its first reset edge, before the push pointer has
crossed into ``clk``. The flag is now sampled from ``push_binary`` against ``pop_binary_seen``.
The core's ``flush_abandon`` was read for the same cause. It is sampled at the first reset edge,
before ``flush_request`` forces ``cmd_valid`` low, and held after it, and a push that reaches
``clk`` later is counted on the ``pclk`` side, so it is unchanged.

A write of ``CTRL.HOST_EN`` = 1 was taken at any time, and only the core reset as seen in
``pclk`` cleared the bit, so a write during the sweeps restarted the hosts at ``CORE_READY``. The
write now takes ``pwdata[0]`` only while a second synchronizer of ``core_ready``, without reset,
reads 1. It reads 0 from every core reset, power-up included, until the core is ready, and an
APB reset alone leaves it at 1, so a ``HOST_EN`` = 1 written just after an APB reset alone is
kept.

The frozen RTL stays as it is. The change is ``eco/apb_core_reset.patch``, which make applies
with the late change's two patches to the copies in ``build/eco/rtl`` and ``build/w4/rtl``.
Synthesis of the patched top gives 27,225 cells and 11,016 registers (two more, the new
synchronizer), against 27,582 and 11,014 for the frozen top.

Tests
-----

``r2_reset_cases`` runs two more tests when given ``+core_reset_races``, which the
configurations of the patched RTL (``dmig_top_eco``, ``dmig_top_w4``) ask for. The frozen
configuration ``dmig_top`` does not, because its RTL fails them.

* ``push_reset_sweep`` moves a core reset across one ``CMD_PUSH`` access, from 30 ns before the
  edge that samples its setup phase to 30 ns after it in 2.5 ns steps (25 positions, the reset
  held 16 to 24 cycles). A push that ends without ``pslverr`` must leave ``ABANDONED`` = 1 once
  ``CORE_READY`` is back, and the sweep must give both a refused and a taken push.
* ``host_enable_in_sweep`` writes ``CTRL`` = 0x3 right after the release and in mid-sweep, after
  a core reset alone and after both resets, and checks that ``CTRL`` reads 0x2,
  ``HOST_EN_ACTIVE`` stays 0 and no ``hreq<i>_ready`` rises until ``HOST_EN`` = 1 is written
  once ``CORE_READY`` = 1, and that they rise after that write. It then writes ``HOST_EN`` = 1
  in the first access after an APB reset alone, which still reads ``CORE_READY`` = 0, and checks
  that the bit is kept and the hosts keep running.

Runs in the simulator (``tools/hooks/rtl_sim``, ``+test=r2_reset_cases +core_reset_races``)::

    RTL                        pslverr  ABANDONED  lost  verdict
    frozen (rtl/)              11       5          9     FAIL (-2.5 to +17.5 ns lost)
    patched, three ways        11       14         0     PASS, 119,829 cycles
    patched, four ways         11       14         0     PASS
    only the queued_at_flush   11       14         0     FAIL on host_enable_in_sweep
    only the HOST_EN change    11       5          9     FAIL on push_reset_sweep
    HOST_EN gated by the       11       14         0     FAIL on the APB-reset-alone check
    prst_n-reset synchronizer

On the frozen RTL the run also reports ``CTRL reads 00000003 after a write of 00000003 while
CORE_READY was 0`` after both kinds of reset, and the bench's monitor of ``hreq<i>_ready`` before
``HOST_EN`` fires from the end of the sweep on. The last three rows are scratch copies with part
of the patch or a wrong variant of it, made to see that each check fails on its own fault. The
APB-reset-alone check passes on the frozen RTL, since it guards the change and not a fault.
``r2_reset_cases`` without the plusarg, ``resets`` with seed 3 and ``workload`` pass unchanged on
both patched copies.

Shift path of the late change
-----------------------------

Release 1.0's top after the late change was the frozen top's database with the changed
partition merged in. It is now laid out from the patched RTL around the changed partition
(``make eco``), and ``make check-scan-top-eco`` traces and shifts its chains. Its first run
failed::

    scan chains FAIL: dmig_port scan_in[1]: 0 scan loads after 1436 flops on net _04710_

The late change's script moved every load of ``plan_fill``'s output but the ``SI`` pins onto the
gated fill. The shift path from ``plan_fill`` to the next flop runs through a hold buffer
(``hold3024``), which was moved too, so the chain passed through the new OR2 with the stale
term, which would force the shifted bit to 1 whenever the compared plan registers matched. No
earlier check had traced the changed partition's chains. ``flow/eco.tcl`` now keeps every load
that reaches only scan inputs, directly or through buffers, on the register's output. The change
still moves the two functional loads and adds 37 cells, and both chains of the changed partition
shift 128-bit patterns with no mismatch.

Layout
------

Flow figures, worst slack in ps by the flow's own timing after its last stage, and the flat
timing of both levels one corner a session (``flat_*_slack.rpt``)::

    run  level                           final setup / hold   flat SS setup   flat FF hold
    102  top_w4, new layout              +13.56 / +11.67      +17.73          +9.08
    103  top_eco, first (shift fault)    +22.63 / +12.90      +25.93          +12.90
    106  port_eco, shift path kept       +27.73 / +14.12      n/a             n/a
    107  top_eco, around run 106         +11.77 / +12.48      +28.42          +12.48

Sign-off
--------

``signoff run`` with 8 threads in the main build. The derivative's partition did not change
and ran under ``--release`` against the record. The three levels that changed ran with
``--record``, which wrote their figures to ``runs/signoff.csv``, because a run under
``--release`` compares its figures with the record and the new layouts moved them (a first
start of run 105 with both flags ended at once in SIGNOFF ERROR, since the two do not go
together). Runs 104
and 105 read the documents before the last corrections of commits 1dafde9 and f73a56a; the
design, flow, constraints and bench that all four read are those of commit f73a56a. The project
keeps one whole sign-off at a time. To land within the session, run 108 was started while run
105 was in its last timing audit on one core, and run 109 while run 105 computed its IR drop on
one core; the memory in use stayed under 40 GB. Run 109 was stopped unfinished at the end of
that session.

Runs 110 and 111 were made on 2026-12-24 in the next session, from the same build folder, whose
layouts ``make eco`` found up to date (no stage rerun). Run 110 repeated release 1.0.1's
partition under ``--release`` against run 108's record, and run 111 is the whole sign-off of
release 1.0.1's top, with ``--record``, started after run 110 had ended. Run 111 took 3 h 14 min
with no other whole sign-off run beside it: eight seeded drc draws of the partition (3
threads, ``make drc-draws-eco``) ran beside it for two hours, and the CI check of a fresh clone
for its last half hour. For most of its third hour it ran on one core.

The verdict lines::

    run 104  SIGNOFF PASS dmig_port_w4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    run 105  SIGNOFF PASS dmig_top_w4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    run 108  SIGNOFF PASS dmig_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    run 109  stopped unfinished: 23 passed, 3 not applicable, none failed
    run 110  SIGNOFF PASS dmig_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    run 111  SIGNOFF PASS dmig_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Run 104 repeated every figure of runs 98 and 100. Run 108 gave the figures of release 1.0's
changed partition (run 91): setup +31.8 ps, hold +13.8 ps, 37 cells added, none removed or
moved, control mutants 90%. Its reference synthesis of the patched partition, which only the
equivalence check reads, has 15,540 cells where the record had 15,532, from the same RTL.
Run 110 repeated run 108's figures and passed the record's comparison. Run 111 repeated the
timing figures that run 109 had read before it was stopped (+18.1 and +12.3 ps).

======================== ============== ============== ============== ==============
Figure (s)               run 101        run 105        run 92         run 111
                         top_w4, 1.1    top_w4, 1.1.1  top_eco, 1.0   top_eco, 1.0.1
======================== ============== ============== ============== ==============
setup slack              +15.6 ps       +11.9 ps       +12.4 ps       +18.1 ps
hold slack               +12.3 ps       +10.4 ps       +12.0 ps       +12.3 ps
clock insertion          399.2 ps       389.7 ps       383.9 ps       380.0 ps
clock skew               30.9 ps        37.5 ps        23.5 ps        25.4 ps
IR drop                  0.78%          0.78%          0.68%          0.68%
placed cells             44,363         41,143         45,482         46,703
synthesized cells        27,574         27,217         27,574         27,217
mutants, control         100%, 95%      100%, 95%      100%, 95%      100%, 95%
lines, branches          99.6%, 98.8%   99.6%, 98.8%   99.6%, 98.8%   99.6%, 98.8%
power                    237.5 mW       236.8 mW       205.7 mW       205.8 mW
======================== ============== ============== ============== ==============

Run 111's check lines, in the order that they ended (seconds from its start)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 172 s
    PASS  structure    7 of 7 items passed, 177 s
    PASS  bench        16 of 16 items passed, 232 s
    PASS  design       14 of 14 items passed, 261 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  coverage     3 of 3 items passed, 279 s
    PASS  rtl          6 of 6 items passed, 292 s
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      24 of 24 items passed, 667 s
    PASS  mutants      2 of 2 items passed, 901 s
    PASS  placement    4 of 4 items passed, 1166 s
    PASS  grid         7 of 7 items passed, 3348 s
    PASS  power        4 of 4 items passed, 4246 s
    PASS  crossings    12 of 12 items passed, 4305 s
    PASS  lvs          7 of 7 items passed, 5977 s
    PASS  electrical   13 of 13 items passed, 6374 s
    PASS  parasitics   3 of 3 items passed, 6378 s
    PASS  slack        42 of 42 items passed, 6382 s
    PASS  corners      11 of 11 items passed, 6383 s
    PASS  drc          3 of 3 items passed, 7171 s
    PASS  ir           2 of 2 items passed, 9198 s
    PASS  exceptions   3 of 3 items passed, 10185 s
    PASS  clocks       16 of 16 items passed, 10186 s
    PASS  constrained  19 of 19 items passed, 10186 s
    PASS  sdc          23 of 23 items passed, 10188 s
    PASS  macros       15 of 15 items passed, 10555 s
    PASS  routing      6 of 6 items passed, 11663 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmig_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The one control survivor of each top is mutant 94, the reset of the second level's
``s2_valid``, as before.

The drc deck samples its windows. It drew 401 of the derivative top's 2,002 windows in run 105
and 346 of release 1.0.1's top's 1,728 in run 111, and neither layout has had another draw.
Release 1.0.1's partition had 36 of its 128 windows drawn in run 108; run 110 drew the same
36. Eight further draws (``make drc-draws-eco``, seeds 41 to 48, each a ``signoff run --only
drc`` in a folder of its own) all passed, and with run 110 they have checked 81 of the 128
windows. The 47 windows never drawn hold 490 logic cells. ``checks/drc_windows.py`` could not
place 3 of run 111's windows on the top's grid (no supply strap across them), so the top's
windows are counted only as the deck reports them. A further draw of release 1.0.1's top (seed 41, 6
threads, ``make drc-draws`` with the top's configuration) was stopped after 60 of its windows
in 25 minutes, since at that rate it would not have ended within the session; it gave no
verdict and is not counted.

Checks
------

``make check-targets-w4`` passed 14 of 14 (insertion 440.2 ps and skew 43.0 ps flat, SLVT share
4.11% at the top, IR drop summed 1.239% on VDD and 1.312% on VSS). ``make check-targets-eco``
passed 14 of 14 after run 111 (insertion 420.7 ps and skew 40.8 ps flat, SLVT share 5.99% at
the top, outline 3.00:1, channels 10.368 um, IR drop summed 1.027% on VDD and 1.052% on VSS).
Before run 111 it had failed the IR drop, which reads the top's report. The scan shift passed through both chains of each partition and the ten of each
top (``check-scan-w4``, ``check-scan-top-eco``), and the four-state runs of both patched copies
found no unknown control output (8,889 and 8,929 cycles). ``make eco-test`` passed its three
benches on the patched copy, and each failed on the frozen RTL as it must.

``.ci/run`` on fresh clones of commits ca7f9aa and d86b41b, with an empty HOME and the cache
folder empty, passed 16 of 16 steps (1,553 s of steps for d86b41b, with the top's stopped drc draw
beside it for its first 25 minutes).

The hand-off set before the late change, rebuilt on this machine, equals
``runs/handoff_before.txt`` but for the two GDS checksums, which carry build dates. The sets
after the late change and of the derivative were written again for the new layouts
(``runs/handoff_after.txt``, ``runs/handoff_w4.txt``).

Not done
--------

Both releases are signed off: release 1.1.1 by runs 104 and 105 and release 1.0.1 by runs 110
and 111. The two tops' runs (105, 111) wrote the record and have not been repeated under
``--release``, and no fresh-clone build with an empty cache folder was made of the changed
levels. Each top's layout has one drc draw. The APB-reset-alone check passes on the frozen RTL
too, and a true power-up in mid-run was not simulated.
