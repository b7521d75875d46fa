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
