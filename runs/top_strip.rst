Host buffer strip, scan tie-offs and the second-level way clocks
================================================================

These runs were made in a side build (``make BUILD=build/next``) with 4 layout threads, from
the synthesized netlists of run 38. The partition therefore differs from run 38's, which was
placed with 8 threads, in placement and tree as well as in the changes below.

Sign-off's structure check failed the routed top of run 38 on its scan outputs:

    drivers: 10 nets with drivers that can fight: scan_out[0] .. scan_out[9]

Synthesis ties each scan output low through a buffer. The stitch moved the port onto the last
flop of its chain and deleted the old net only when the tie drove it directly, so the buffer
stayed on a net that kept the port's name (``net_scan_out_0_`` in the netlist, ``scan_out[0]``
in the DEF). In the partition that net also fed a way's write-data pins, and the placement
stage's repair removed its buffer and the name with it, which is why the partition passed. The
stitch now deletes the buffers and the tie that nothing else reads, and renames a tied net that
keeps other loads. Sign-off's structure group passed the drivers item on the layout of run 43
(that sign-off run was stopped after this group). It failed a second item, which the committed
layouts share, 46 unread inputs (``apb_paddr[1:0]``, ``apb_pwdata[31:24]`` and unused
``tbl_rdata`` bits) without an ``[[allow]]`` entry in the configuration.

The host ports got their buffers in a strip of rows between the partitions and the north core
edge. In run 42 the router stopped on eight shorts, one on M1 and one on M2 for each partition:

    violation type: Short
        srcs: net:VSS inst:u_port0
        bbox = (66.0960, 238.1310) - (219.8880, 238.1400) on Layer M1

The lowest strip row lay on the partition's edge, and half of its rail overlapped the
partition's M1 and M2 blockage. The strip now leaves that row out and is 0.81 um high, with
two rows of buffers.

In run 43 all 416 host ports had a buffer in the strip, but the top missed setup on
``hcpl<i>_ready`` (-4.04 ps at SS). The port buffer added 17 ps to paths that had 22 ps in
run 38, and the partition's own input paths carried up to four hold buffers (142 ps) from its
40 ps boundary hold margin. With a cell of the top now on every partition input, that margin
was set to 0 and the top pads the hold itself (runs 44 and 45).

The second-level ways had been clocked from the net of ``u_port0``'s clock pin, which the
macro step took as the nearest load of the tree, so they ran about 60 ps ahead of the
registers. Only leaf buffers now qualify. The nearest leaf was then 237 to 259 um away
(run 42) and the ways came out late. A placement region now holds the lookup registers in the
channel between the ways. In run 43 these registers settled at the channel's south end, 154
to 169 um from the clock pins at the north end, and the region kept the clock buffer out of
the channel, so the ways were still late (507.9 ps against at most 443.7 ps for the
registers). In run 45 the ways are turned upside down, their clock pins lie at the south end
and each buffer sits 7 um from its leaf.

The test pins then showed a fault that runs 38 and 43 had hidden. In run 45
``test_mode`` reached the partitions unbuffered, with up to 1.17 ns of slew:

    u_port3/test_mode                     320.00 1168.50 -848.50 (VIOLATED)

The placement stage estimated the wires before it lifted the case analysis on the test pins,
and a net that is constant at that moment gets no wire in the estimate (0 fF, 17 ps of slew
over 650 um), so the repair saw nothing to mend. In runs 38 and 43 a later repair had
buffered the net by chance. The estimate is now made after the case analysis is lifted. On the
placed design of run 45 that showed 4.27 ns of slew, and the repair buffered the net. Runs 48
to 50 rebuilt both levels with this change.

======================================= ========== ========== ========== ==========
Measure                                 run 38     run 43     run 49/50  limit
======================================= ========== ========== ========== ==========
top WNS, SS                             +12.57 ps  -4.04 ps   +27.24 ps  0
top TNS                                 0          -10.06 ps  0          0
top worst hold, SS and FF               +13.46 ps  +13.60 ps  +11.10 ps  0
flat WNS, SS                            +14.06 ps  not run    +32.21 ps  0
flat TNS                                0          not run    0          0
flat worst hold                         +13.00 ps  not run    +11.10 ps  0
register and memory spread, flat        103.5 ps   99.8 ps    44.9 ps    100 ps
latest clock arrival, flat              418.7 ps   507.9 ps   429.0 ps   600 ps
host ports buffered in the strip        0          416        416        416
slew, capacitance and fanout violators  0          0          0          0
partition standard cells                19,908     20,200     19,236
top standard cells                      40,605     42,380     44,395
======================================= ========== ========== ========== ==========

Standard cells exclude taps and fill. The flat figures of run 43 come from the project's
clock check on its layouts, the others from ``flat-timing``. The partition's WNS moved from
+27.76 ps (run 44) to +65.59 ps (run 48), where the only change to its flow was the repair of
its test nets at placement.

Run 46, on the layouts of runs 44 and 45, missed flat setup on the fabric inputs
``freq2_ready`` and ``freq3_ready`` (-3.53 ps, TNS -6.10 ps), which the top alone timed at
+12.01 ps. Flat timing takes its mean clock arrival over the partitions' registers as well,
which moved the reference of the input delay from 397.9 to 415.1 ps, and those paths carried
two hold buffers (84 ps) on the input segment that they share with the short paths. In run 50
the fabric inputs have at least +32.56 ps and the worst flat path (``cp_wr_ready``) has
+32.21 ps. That gain was not designed, so the miss may come back with another placement.

Sign-off's groups structure, electrical, slack and clocks were run on copies of the layouts of
runs 45 (run 47), 49 (run 51) and the partition of run 48 (run 52), each with a scratch
configuration pointed at the copies. Run 52 passed all four groups: 36 of 36 slack items
(setup +72.5 ps, hold +13.2 ps), 13 of 13 electrical items and 10 of 10 clock items. At the top
the structure group failed only on the unread inputs above, in both runs. The top's timing
corners run one after another, about 8 minutes each, and neither top run had finished when this
record was written. The corners that had finished gave the following, read from the timing
reports of the sign-off run:

========== ============ ============== ============ ===============================
Run        Corner       Worst setup    Worst hold   Worst slew against 320 ps
========== ============ ============== ============ ===============================
47         func SS      +11.7 ps       +29.5 ps     1,201 ps, ``u_port3/test_mode``
47         func FF      +197.4 ps      +10.3 ps     1,094 ps, ``u_port3/test_mode``
51         func TT      +133.2 ps      +18.0 ps     183 ps
51         shift SS     +397.3 ps      +28.6 ps     267 ps
========== ============ ============== ============ ===============================

So the verdicts of slack, electrical (``port_buffers`` among its items) and clocks on the top
of run 49 are not known, and the functional SS and FF corners of run 51 were not seen.
