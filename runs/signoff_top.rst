Top sign-off on run 38
======================

The top's routed layout of run 38 (commit 6ed7aac) was judged by a whole sign-off run, which
was stopped in drc, and then by a run of the remaining groups with ``--only`` (commit
04376cf, configuration as there). Neither covers the strip and stitch changes of a551a47.

The whole run passed lock, size, design, bench (16 of 16), coverage, gatesim (24 of 24),
mutants, grid and lvs before it was stopped. Its drc took about five minutes a window on the
346 windows that the deck draws from a top with 3.4 million filler cells, and had finished 47
after 35 minutes, so the run was stopped there. drc of the top has therefore not been judged.

Lines from the two runs::

    FAIL  structure    4 of 6 items passed
            fail unread_input: 46 unread inputs not listed under [[allow]] ...
            fail drivers: 10 nets with drivers that can fight ...: scan_out[0], scan_out[1] ...
    FAIL  equiv        5 of 6 items passed
            fail macros: 8 of 1228 macro inputs differ from the synthesised netlist: u_port3/scan_in[0] ...
    FAIL  rtl          4 of 6 items passed
            error registers: 1 of 11014 registers' next states are undecided ...: u_l2_cache.mem_write_data[38]
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 348 ports meet logic with no buffer or pad between: hcpl0_hdr[0] ...
    PASS  slack        42 of 42 items passed
            note: timed by the project's Liberty views as given, not flat: dmig_port
    PASS  corners      11 of 11 items passed

Causes and what followed. The unread inputs are the APB's byte-address bits and upper data
bits and the unused bits of the table words; the configuration now lists them with their
reason. The scan outputs kept the RTL's tie-off buffer beside the chain's output buffer; the
stitch of a551a47 deletes it. The host ports went straight to the partitions' pins; a551a47
buffers them in a strip under the north edge. The partitions' scan inputs are rewired by the
stitch, which the synthesized netlist ties low, and the configuration can name only the top's
own pins as inserted, so equiv and rtl keep that item open. The parity bit of the
second-level write data was undecided in the same run, and is open.

Top sign-off on the main build and after the late change
--------------------------------------------------------

Run 61 was the whole run of the main build's top (``signoff/dmig_top.toml``, commit
3324c11 with the pending rows of 8221df7). It passed lock, size, structure (7 of 7, with the
stitch of a551a47), design, bench (16 of 16), equiv and rtl (6 of 6 each, with the
partitions' scan inputs held low), coverage, gatesim (24 of 24), mutants and placement, and
failed crossings::

    FAIL  crossings    1 of 2 items passed, 638 s
            fail unlisted/func: 2556 crossings with no [[crossing]] entry: apb_rst_stage_n (pclk)
            to u_apb_regs.u_core.u_sync_apb_reset.stage1 (clk), prst_n (asynchronous) to
            u_apb_reset_sync.stage2 (pclk), rst_n (asynchronous) to u_core_reset_sync.stage2 (clk)
            and 22 more.

The configuration had no ``[[crossing]]`` entry at all, and the earlier top runs had not
reached this check. The entries now list the two-flop synchronisers, the two reset
synchronizers, the APB reset seen in ``clk``, the reset distribution stages and the four
held-data handshakes (the command FIFO words, the control copy, the snapshot select and the
snapshot), each with its reason. A crossings-only run on the same top then passed 12 of 12
items (commit ea6289a). The two distribution stages are listed as ``other``, which sign-off
prints as not verified: the synchronizer's second stage clears asynchronously when the reset
pin asserts, and the first distribution stage samples that level on the clock.

Run 61 was then killed by the kernel for memory while its timing corners ran, because the
top's run after the late change (run 62), a CI run in a fresh clone and the flat timing ran
beside it (the sign-off process alone held 12.9 GB). It has not been repeated, so the main
build's top has no verdict of its own. Its database is the one that run 62 judges, where
only the partition's GDS, abstract views and RTL differ.

Run 62 is the whole run of the top after the late change (``signoff/dmig_top_eco.toml``,
commit ea6289a): the top's routed database of run 54 with the changed partition's GDS, LEF,
Liberty and patched RTL. It is the first whole top run to reach its end::

    PASS  crossings    12 of 12 items passed, 813 s
    PASS  electrical   13 of 13 items passed, 4227 s
    PASS  slack        42 of 42 items passed, 4231 s
    OPEN  drc          3 of 5 items passed, 4431 s
            fail rule/M4.S.2: 304 of 'Min. horizontal spacing between M4 : 40nm' at (306.77, 5.77) ...
            fail rule/M4.W.5: 10 of 'Min. horizontal width of M4 : 44nm' at (538.22, 172.36) ...
            note: the deck ran on 346 of the die's 1728 windows; --seed draws others
    FAIL  ir           0 of 2 items passed, 10462 s
            fail drop/VDD: 3.6931 % (at most 2), 25.9 mV at rebuffer8064 (66.042, 238.41)
            fail drop/VSS: 2.4341 % (at most 2), 17 mV at u_port3 (635.472, 198.42)
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL dmig_top_eco (not signed off): 26 passed; failed: ir; open: drc, levels

Every other check passed: lock, size, structure, design, bench (16 of 16), equiv, rtl,
coverage (99.6% of lines, 98.8% of branches), gatesim (24 of 24), mutants (27 of 30, control
19 of 20), parasitics, corners, lvs, placement, power (205.9 mW), exceptions, clocks (16 of
16), constrained, sdc (23 of 23), grid, macros (15 of 15) and routing. The electrical check,
which failed on 348 unbuffered host ports in run 38, passes with the strip of a551a47.

==================================== ========== ==========
Measure, sign-off                    run 62     limit
==================================== ========== ==========
setup, func SS                       +25.5 ps   0
hold, func FF                        +10.4 ps   0
setup, shift SS                      +392 ps    0
hold, shift FF                       +10.4 ps   0
clock latency, top registers, SS     385.6 ps   600 ps
clock skew, top registers            29.3 ps    100 ps
static drop, VDD                     3.69%      2.0%
static drop, VSS                     2.43%      2.0%
==================================== ========== ==========

All 314 drc markers lie on the memories' own pin shapes (``make check-macro-markers``), as in
the partition.

The drop is the top's own fault and was not seen before, because no earlier top run reached
the ir check. Of the 2,846 cells whose VDD pin lies more than 2% below the supply, 2,842 sit
in the host-buffer strip, the two rows between the partitions and the north core edge. The
strip's M1 and M2 rails are 18 nm wide and run about 150 um along each partition. The drop
is worst at the strip's west end above ``u_port0`` (3.7%), which suggests that the rails are
fed only from the 10 um channels between the partitions and not from straps above them. In
the final DEF the M7 straps over the partitions end at y = 235.7 um, below the strip's rows
(238.1 to 238.9 um), and only short M5 pieces stand over the strip; whether any M6 shape
joins those pieces to the mesh was not traced. The partitions' own
supply pins read 2.3 to 2.5% on a 60 by 20 um map of the drop, which points at the M7 straps
over the partitions (8.64 um pitch) and the M8 and M9 mesh (20 um pitch) as a second,
smaller cause. The fix is in the top's grid (``flow/dmig_top/grid.tcl``): straps over the
strip that join its rails to the M7 straps above the partitions, and a denser M7 grid over
the partitions. It needs a new top layout and another whole top run, which did not fit into
this session. Summed with the partition's drop, VDD reads 4.02% against the 3% limit
(``make check-targets-eco``); VSS reads 2.76% and passes.
