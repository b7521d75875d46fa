Reset sweep of the second level's last set
==========================================

A one-line fault of the top passed every function step of CI at commit 38e7af8: the second
level's reset sweep ending after set 2046 (``rtl/top/dmig_l2_cache.sv``, ``sweep_index ==
11'd2046`` in place of ``11'd2047``). It is the fault of ``sweep_fault.rst`` in the other
cache. The RTL is unchanged. The runs below were made on one machine on 2026-12-25, in the main
build.

What the fault does at the pins
-------------------------------

Set 2047 keeps what it held before a core reset, or what the macros held at power-up. A page
whose second-level set is 2047 and whose entry firmware repaired during the reset is then sent
with the old dpn after the port misses, and no table line is read for it.

``sweep_every_set`` as written for the port's fault cached pages 0x7d0100 to 0x7d01ff at the
four ports. The port bits are not in the second-level set index, so those pages fell in only
256 of the 2,048 sets, and 0x7ff was not one of them. No other test held an entry in set 0x7ff
across a core reset, and the two-state bench starts the macros at zero, which reads as an
invalid entry with correct parity.

Test
----

``sweep_every_set`` (``tb/dmig_tb.sv``, commit 0303ecd) now covers both swept caches. It runs
at the end of ``dr2_drain_epoch`` and alone with ``+test=sweep_every_set``:

1. It maps 2,048 pages, page i at port i / 512 with hpn 0x7d0000 + i. Each port has two pages
   in each of its 256 sets (hpn bit 8 tells them apart), and the second-level set, i ^ 0x7a0,
   takes each of its 2,048 values once.
2. Two rounds request each page once, the pages with hpn bit 8 = 0 first. The table must be
   read 2,048 times. A third round asks again for the second round's pages, which must all hit
   at their ports (``PORT<i>_MISS`` unchanged), and a fourth for the first round's. No table
   line may be read in these two rounds, so every page is held by its port or by the second
   level when the reset falls.
3. A core reset. While it is held, firmware gives every page a new table entry.
4. After ``HOST_EN``, one request to each page. The reference model checks that each is sent
   with its new dpn; each ``PORT<i>_MISS`` must read 512, and the table must be read 2,048
   times.

``dr2_drain_epoch`` grows from 27,779 to 36,569 cycles at three ways (36,669 at four), and the
test alone runs 27,909 cycles.

Runs
----

The sign-off bench (``signoff run CONFIG --only bench``) on the RTL passes 16 of 16 for
``dmig_top`` (19.1 s of simulation for the twelve runs) and ``dmig_top_w4`` (23.4 s), against
the bench's budget of 40 s.

On copies of the repository with one fault each, made in ``/tmp`` and not committed, the same
check fails ``dr2_drain_epoch``:

- second-level fault, ``dmig_top``::

    FAIL  bench        15 of 16 items passed, 40 s
    BENCH ERROR at cycle 28457: freq0 hpn 7d005f sent with dpn 0c0109, not allowed now (mapping 0c0909)
    BENCH ERROR at cycle 35659: 2047 table reads, not 2048, for the first request to each page since the core reset, one page in each second-level set

- second-level fault, ``dmig_top_w4`` (its RTL copy made by ``make w4-rtl`` from the faulty
  ``rtl/``)::

    FAIL  bench        15 of 16 items passed, 41 s
    BENCH ERROR at cycle 28574: freq0 hpn 7d005f sent with dpn 0c0121, not allowed now (mapping 0c0921)

- the port's fault, ``dmig_top`` (17 errors; the first and the counters)::

    BENCH ERROR at cycle 30799: freq0 hpn 7d00ff sent with dpn 0c01a9, not allowed now (mapping 0c09a9)
    ...
    BENCH ERROR at cycle 35629: PORT0_MISS reads 510, not 512, after the first request to each of its 512 pages since the core reset
    BENCH ERROR at cycle 35629: 2040 table reads, not 2048, for the first request to each page since the core reset, one page in each second-level set

Hpn 0x7d005f is page 0x5f of port 0, whose second-level set is 0x05f ^ 0x7a0 = 0x7ff.

``make faults`` now applies both ``tests/cases/faults/port_sweep_stops_at_254.sed`` and
``tests/cases/faults/l2_sweep_stops_at_2046.sed``. In the four-state simulator each fault shows
first as unknown control outputs, from the set left unwritten since power-up, and the run
reaches the test's own line with the error limit raised::

    faults l2_sweep_stops_at_2046 caught by sweep_every_set: BENCH ERROR at cycle 57459: 1967 table reads, not 2048, for the first request to each page since the core reset, one page in each second-level set
    faults port_sweep_stops_at_254 caught by sweep_every_set: BENCH ERROR at cycle 57459: PORT0_MISS reads 254, not 512, after the first request to each of its 512 pages since the core reset

``make ci-bench-extra ci-xcheck`` passed on commit 0303ecd, with the patch of
``reset_in_miss_queue`` written again for the new bench.

Gate-level runs
---------------

``signoff run CONFIG -j 6 --only gatesim`` ran every bench run, the widened test included, on
the synthesized and final netlists, from three random starts and from all ones. The netlists
are those of the gate-level runs in ``sweep_fault.rst``, still in the build folder:

=============== ========================================== ===================== =======
Configuration   Netlists                                   Result                Time
=============== ========================================== ===================== =======
dmig_port_w4    release 1.1.1's partition, rebuilt equal   24 of 24 passed       250 s
dmig_top_w4     release 1.1.1's top, rebuilt equal         24 of 24 passed       430 s
dmig_port_eco   release 1.0.1's partition, rebuilt equal   24 of 24 passed       234 s
dmig_top_eco    release 1.0.1's top as rebuilt in run 112, 24 of 24 passed       382 s
                not run 107's signed-off layout
=============== ========================================== ===================== =======

CI
--

``.ci/run`` on a fresh clone of commit 0303ecd with an empty HOME passed 17 of 17 steps in
1,617 s of steps. The function checks of all four configurations passed with the same mutant
survivors as before (partition 97 and 101, top 94 at both sizes, derivative's partition 98),
and ``faults`` caught both faults with the lines above.
