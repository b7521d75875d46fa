Reset sweep of the last set
===========================

A one-line fault of the partition passed every test in CI at commit 053a7ac: the port's reset
sweep ending after set 254 (``rtl/port/dmig_port.sv``, ``sweep_set == 8'd254`` in place of
``8'd255``). The RTL is unchanged. The runs below were made on one machine on 2026-12-25, in
the main build, with 8 layout threads; the cache folder was empty at the start.

What the fault does at the pins
-------------------------------

With the fault, each port writes the invalid entry into sets 0 to 254 and leaves set 255 as it
was. ``sweep_done`` rises one cycle early, which no pin shows, because ``CORE_READY`` waits for
the second level's sweep of 2,048 sets as well. Set 255 keeps what it held before a core reset,
or what the macros held at power-up, so a request to a page of set 255 can hit an entry that
firmware has since repaired in the table, and it counts no miss.

No test cached a page in set 255 across a core reset. ``reset_in_fills`` uses sets 0x50 to
0x5b of port 0 only, and in two-state simulation the macros start at zero, which decodes as an
invalid entry.

Test
----

This section and the runs below describe the test as commit 814bc9d wrote it. Commit 0303ecd
widened it to the second level's sets (``l2_sweep_fault.rst``).

``sweep_every_set`` (``tb/dmig_tb.sv``) runs at the end of ``dr2_drain_epoch``, after
``reset_in_fills``:

1. It maps one page in each of the 256 sets at each of the four ports (tag 0x7d01) and requests
   each once.
2. It requests them again and checks that ``PORT<i>_MISS`` did not move, so every set holds a
   page of the test when the reset falls.
3. A core reset. While it is held, firmware gives every page a new table entry
   (``remap_page``).
4. After ``HOST_EN``, one request to each page. The reference model checks that each is sent
   with its new dpn, and each ``PORT<i>_MISS`` must read 256.

``dr2_drain_epoch`` grows from 15,409 to 27,779 cycles (0.9 s on the sign-off bench).

Runs
----

The sign-off bench (``signoff run ... --only lock,design,bench``) on the RTL passes 16 of 16.
On a copy of the RTL with the fault, made in ``build/sweep`` and not committed, the same check
fails ``dr2_drain_epoch`` at every port::

    FAIL  bench        15 of 16 items passed, 57 s
    BENCH ERROR at cycle 26235: freq0 hpn 7d01ff sent with dpn 0c01a9, not allowed now (mapping 0c05a9)
    BENCH ERROR at cycle 26239: freq1 hpn 7d01ff sent with dpn 0c02a9, not allowed now (mapping 0c06a9)
    BENCH ERROR at cycle 26243: freq2 hpn 7d01ff sent with dpn 0c03a9, not allowed now (mapping 0c07a9)
    BENCH ERROR at cycle 26247: freq3 hpn 7d01ff sent with dpn 0c04a9, not allowed now (mapping 0c08a9)
    BENCH ERROR at cycle 26839: PORT0_MISS reads 255 after the first request to one page of each of its 256 sets since the core reset

``make faults`` (``tests/faults/run.sh``, a CI step) repeats this on the four-state simulator
from ``tests/cases/faults/port_sweep_stops_at_254.sed``: the test passes on ``rtl/`` and fails
on the faulty copy with its own error line. There the fault shows first as unknown control
outputs, from set 255 left unwritten since power-up, and the run goes on with the error limit
raised::

    faults port_sweep_stops_at_254 caught by sweep_every_set: BENCH ERROR at cycle 33429: PORT0_MISS reads 254 after the first request to one page of each of its 256 sets since the core reset

The check was seen to fail on three bad inputs, made by hand in ``build/faults_bad`` and not
committed::

    faults no_change FAIL: build/faults_bad/no_change.sed does not change rtl/port/dmig_port.sv
    faults wrong_test FAIL: dr12_unmapped passes with the fault, see .../wrong_test/bad.log
    faults wrong_expect FAIL: sweep_every_set fails with the fault, but no error line holds 'no such error line', see .../wrong_expect/bad.log

Gate-level runs
---------------

``signoff run CONFIG --only gatesim`` ran every bench run, the new test included, on the
synthesized and final netlists, from three random starts and from all ones:

=============== ========================================== ===================== =======
Configuration   Netlists                                   Result                Time
=============== ========================================== ===================== =======
dmig_port_w4    release 1.1.1's partition, rebuilt equal   24 of 24 passed       341 s
dmig_top_w4     release 1.1.1's top (run 102), rebuilt     24 of 24 passed       435 s
                equal
dmig_port_eco   release 1.0.1's partition (run 106),       24 of 24 passed       244 s
                rebuilt equal
dmig_top_eco    release 1.0.1's top, rebuilt here; not     24 of 24 passed       479 s
                run 107's layout (below)
=============== ========================================== ===================== =======

"Rebuilt equal" means that the netlists, DEF, database, SPEF and views rebuilt from the
committed files equal ``runs/handoff_w4.txt`` and ``runs/handoff_after.txt`` file for file,
the GDS dates aside. The netlists and DEF of release 1.0's partition and top before the late
change, rebuilt here, equal ``runs/handoff_before.txt`` as well.

Release 1.0.1's top does not rebuild as recorded
------------------------------------------------

``make eco-top`` on this machine, from the committed files with an empty cache, gives a layout
that differs from run 107's, which run 111 signed off and ``runs/handoff_after.txt`` lists.
Every one of its files differs from the manifest. Its figures (run 112)::

    run  level                           final setup / hold   flat SS setup   flat FF hold
    107  top_eco, around run 106         +11.77 / +12.48      +28.42          +12.48
    112  top_eco, rebuilt here           +7.51 / +13.07       +17.46          +13.07

The router leaves no violation and the flat timing meets setup and hold, but run 112 has had
no sign-off run. A second build from an emptied ``build/eco/dmig_top`` gave the same files at
every stage (synthesis, scan, global and detailed placement, clock tree, final), so the flow is
repeatable here. The partition's views that the top reads equal the manifest, and no file of
the flow, the constraints or the patches has changed since commit f73a56a, but for the drc-draw
targets added to ``eco/eco.mk`` and ``checks/checks.mk``, which no build stage reads. Each stage records
the hashes of its inputs (tool versions and thread count included), but run 107's build folder
is gone, so they could not be compared, and the cause was not found. The
gate-level run of ``dmig_top_eco`` above is therefore on run 112's netlists, not on the
signed-off ones.

CI
--

``.ci/run`` on a fresh clone of commit 439cee0 with an empty HOME passed 15 of 16 steps and
failed ``bench-extra``: the patch of ``tests/bench_extra`` that adds ``reset_in_miss_queue`` to
the bench no longer applied once ``sweep_every_set`` was in the bench's case list. The patch was
written again (commit c158b2a), and ``.ci/run`` on a fresh clone of c158b2a passed 17 of 17
steps in 1,668 s, ``faults`` among them. The function checks of all four configurations passed,
with the same mutant survivors as before (partition 97 and 101, top 94, derivative's partition
98).
