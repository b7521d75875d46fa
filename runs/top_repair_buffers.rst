Repair buffers of the four-way top
==================================

The routed top of the four-way derivative (``build/w4/dmig_top/final.odb``, after the shift-path
hold repair and fill) was read by ``flow/repair_buffers.tcl``, the script of the flow's
``repair-buffers`` target. HEAD was ``1814613`` when the database was written, with the route and
derivative settings still uncommitted. The hashes of those files in the stage stamps are the
ones committed in ``3e3a943``, and every input hash in the derivative's stamps matches the tree
at ``12f2a0e``. The same script on the DEF beside the database, with the partition's abstract
``build/w4/dmig_port/final.lef``, gives an identical report, and ``shift_hold.odb`` gives the
same counts, since the final stage adds only fill.

Classification
--------------

A repair buffer is a buffer or inverter named ``rebuffer``, ``hold``, ``output``, ``input``,
``load_slew``, ``max_length``, ``split``, ``wire``, ``fanout`` or ``max_cap`` followed by a
number. The top has no inverters among them and none of the last four kinds. Each buffer is
traced back through other repair buffers to its real driver and forward to the real loads behind
it, and it is given the first class that fits, in this order:

========== ================================================================================
Class      Rule
========== ================================================================================
ports      the real driver or a load behind the buffer is a top-level port or a pin of
           ``u_port0`` .. ``u_port3``
fanout     the whole real net has more than 16 loads
long_wire  a load behind the buffer sits in another unit than the real driver
hold       the buffer is named ``hold``
rest       all other buffers
========== ================================================================================

A unit is the first level of an instance name. The page buffers are inside ``u_copy_engine``
(``u_copy_engine.g_buffer[0].u_page_buffer.u_macro``), so they count as that unit, and the reset
flops at the top level form a unit of their own (``top``). Synthesis flattened the top, and most
of its logic cells carry only a number (``_40880_``). Each of them takes the most common unit
among its neighbours on nets of up to 16 loads, working outwards from the named cells. That gave
16,461 cells a unit, and for 1,842 of them the neighbours were in more than one unit, so the
long-wire pairs are an estimate. The net count of a class counts each real net once, and a net
whose buffers fall in two classes is counted in both. Wire lengths are the routed lengths from
the database, summed over the driver's own segment and the segments that the buffers drive.

Totals
------

=============================================== ======= =========== ======
Cells of ``dmig_top``                           Count   Area (um2)  Area %
=============================================== ======= =========== ======
placed standard cells, fill and taps aside      44,363  7,336.89    100
repair buffers                                  15,724  1,387.72    18.9
clock tree buffers (``clkbuf*``)                394     64.68       0.9
clock gate enable buffers (``clkgate*``)        272     57.55       0.8
clock gate copies (``clone_*``)                 408     116.93      1.6
=============================================== ======= =========== ======

The cell-type report of the final stage lists 15,996 timing repair buffers, which are the 15,724
above and the 272 enable buffers of the cloned clock gates.

========== ======= ===== ========== ======
Class      Buffers Nets  Area (um2) Area %
========== ======= ===== ========== ======
ports      8,390   2,355 731.89     9.98
fanout     1,182   433   121.32     1.65
long_wire  638     420   50.46      0.69
hold       2,749   2,395 211.40     2.88
rest       2,765   1,727 272.66     3.72
total      15,724        1,387.72   18.91
========== ======= ===== ========== ======

=========== ===== ====== ========= ===== ===== ======= ==========
Name        ports fanout long_wire hold  rest  Buffers Area (um2)
=========== ===== ====== ========= ===== ===== ======= ==========
rebuffer    5,160 1,149  569       0     2,690 9,568   896.98
hold        1,741 30     67        2,749 0     4,587   369.44
output      845   0      0         0     0     845     61.60
input       570   0      0         0     0     570     46.87
load_slew   72    2      2         0     54    130     10.92
max_length  2     1      0         0     21    24      1.91
=========== ===== ====== ========= ===== ===== ======= ==========

By cell master
--------------

==================== ===== ====== ========= ===== ===== ======= ==========
Master               ports fanout long_wire hold  rest  Buffers Area (um2)
==================== ===== ====== ========= ===== ===== ======= ==========
BUFx2_ASAP7_75t_L    449   71     42        0     200   762     55.55
BUFx2_ASAP7_75t_R    4,783 288    422       2,372 1,405 9,270   675.78
BUFx2_ASAP7_75t_SL   102   35     14        0     37    188     13.71
BUFx3_ASAP7_75t_L    28    35     8         0     47    118     10.32
BUFx3_ASAP7_75t_R    852   285    94        0     311   1,542   134.89
BUFx3_ASAP7_75t_SL   37    58     6         0     61    162     14.17
BUFx4_ASAP7_75t_L    1     5      0         0     1     7       0.71
BUFx4_ASAP7_75t_R    1,080 93     35        377   222   1,807   184.42
BUFx4_ASAP7_75t_SL   1     5      0         0     2     8       0.82
BUFx4f_ASAP7_75t_L   6     18     4         0     10    38      4.43
BUFx4f_ASAP7_75t_R   44    20     1         0     45    110     12.83
BUFx4f_ASAP7_75t_SL  0     3      0         0     13    16      1.87
BUFx5_ASAP7_75t_L    1     23     1         0     13    38      4.43
BUFx5_ASAP7_75t_R    539   28     4         0     45    616     71.85
BUFx5_ASAP7_75t_SL   1     3      0         0     4     8       0.93
BUFx6f_ASAP7_75t_L   4     57     1         0     77    139     20.27
BUFx6f_ASAP7_75t_R   260   38     3         0     43    344     50.16
BUFx6f_ASAP7_75t_SL  11    49     0         0     15    75      10.93
BUFx8_ASAP7_75t_L    0     1      0         0     2     3       0.52
BUFx8_ASAP7_75t_R    89    6      0         0     8     103     18.02
BUFx8_ASAP7_75t_SL   0     2      0         0     0     2       0.35
BUFx10_ASAP7_75t_L   0     10     0         0     7     17      3.47
BUFx10_ASAP7_75t_R   14    5      0         0     12    31      6.33
BUFx10_ASAP7_75t_SL  2     2      0         0     1     5       1.02
BUFx12_ASAP7_75t_R   3     0      0         0     2     5       1.17
BUFx12f_ASAP7_75t_L  22    9      1         0     45    77      20.21
BUFx12f_ASAP7_75t_R  17    3      1         0     15    36      9.45
BUFx12f_ASAP7_75t_SL 9     15     0         0     46    70      18.37
BUFx16f_ASAP7_75t_L  11    3      0         0     10    24      7.70
BUFx16f_ASAP7_75t_R  23    6      1         0     62    92      29.51
BUFx16f_ASAP7_75t_SL 1     6      0         0     4     11      3.53
==================== ===== ====== ========= ===== ===== ======= ==========

Ports
-----

Nets that reach a partition pin take 3,746 buffers (330.5 um2), nets that reach only functional
top-level ports 3,490 (279.7 um2) and the test pins 1,154 (121.6 um2). The largest groups
follow, where a group with two names holds nets between a port and a partition.

======================= ======= ==== ========== ============
Port or partition       Buffers Nets Area (um2) Wire (um)
======================= ======= ==== ========== ============
``u_port3``             1,325   238  135.20     57,947
``scan_en``             934     1    100.59     16,719
``u_port2``             915     212  73.02      35,761
``cp_rdata``            719     128  62.43      7,054
``tbl_rdata``           686     92   56.19      2,367
``u_port1``             500     199  41.07      16,629
``u_port0``             447     166  35.12      19,001
``freq1_hdr``           247     80   18.06      6,246
``cp_wr_data``          204     128  14.90      1,910
``hreq0_hdr u_port0``   150     80   13.21      577
======================= ======= ==== ========== ============

All but four of the buffers in the four partition-only groups are ``rebuffer`` cells. Of the
input buses, ``cp_rdata`` has 591 hold buffers and ``tbl_rdata`` 594.

Long wires between units
------------------------

103 unit pairs carry 638 buffers (50.4 um2) on 25.8 mm of wire. The largest pairs follow.

===================================== ======= ==== ========== =========
Driver unit, load unit                Buffers Nets Area (um2) Wire (um)
===================================== ======= ==== ========== =========
``u_sequencer``, ``u_broadcast``      88      88   6.84       5,100
``u_l2_cache``, ``u_apb_regs``        58      36   4.59       1,747
``u_sequencer``, ``u_l2_cache``       44      42   3.27       1,439
``u_apb_regs``, ``u_l2_cache``        30      21   2.76       1,433
``u_port_link``, ``u_l2_cache``       28      23   2.07       693
``u_l2_cache``, ``u_port_link``       19      17   1.41       476
``u_l2_cache``, ``u_fcpl_stage0``     17      12   1.39       490
``u_copy_engine``, ``u_freq_stage2``  12      3    0.96       635
===================================== ======= ==== ========== =========

High fanout
-----------

433 nets of more than 16 loads carry 1,182 buffers (121.3 um2), and 23 of them have more than
100 loads. By driver, ``u_l2_cache`` accounts for 378 of the buffers and ``u_apb_regs`` for 131.
The largest nets follow. A unit of ``-`` marks an unnamed driver that no net of up to 16 loads
ties to a named cell.

=========== ============== ============== ===== ======= ==========
Net         Driver         Unit           Loads Buffers Area (um2)
=========== ============== ============== ===== ======= ==========
``_24548_`` ``_40880_/Y``  ``-``          437   28      3.38
``_14165_`` ``_30504_/Y``  ``-``          303   17      1.62
``_17438_`` ``_33777_/Y``  ``-``          121   17      1.43
``_12674_`` ``_29018_/Y``  ``-``          258   15      1.20
``_16449_`` ``_32788_/Y``  ``top``        18    12      1.20
``_12900_`` ``_29241_/Y``  ``u_l2_cache`` 17    6       1.11
``_13187_`` ``_29526_/Y``  ``-``          84    12      1.09
``_19884_`` ``_36223_/Y``  ``u_l2_cache`` 84    9       1.02
=========== ============== ============== ===== ======= ==========

Area recovery
-------------

Repair buffers are 35 % of the top's placed standard cells and 18.9 % of their area, and almost
all of them are minimum or near-minimum drive (``BUFx2``, ``BUFx3`` and ``BUFx4`` make 88 % of
the count), so downsizing has little left to give and recovery must come from removing buffers.
The ports class is the largest. The setup rebuffering towards ``u_port3`` and ``u_port2`` (2,240
buffers on 94 mm of wire) comes from the distance between those partitions' pins and the
top-level logic that serves them, and only pin or partition placement will shrink it. The 934
buffers on ``scan_en`` (100.6 um2) sit on a pin that is held constant in functional mode, so a
tree built for its fanout and the shift timing alone could replace most of them. The 4,587 hold
buffers (369 um2, 1,185 of them on ``cp_rdata`` and ``tbl_rdata``) follow the 10 ps hold margin
of the top's settings and those buses' input constraints, and they shrink if either is relaxed
to what sign-off needs. The 2,765 buffers of the rest class (273 um2) are mostly local setup repair,
which a removal pass can trim where the slack allows. High fanout (121 um2) and long wires
between units (50 um2) are small.

Not checked
-----------

No timing was run, so the slack cost of removing any of these buffers is unknown. The units of
the unnamed cells are inferred, and the long-wire pairs and the driver units of high-fanout nets
depend on that inference. The enable buffers of the cloned clock gates are left out as clock
tree cells, and the partitions' own repair buffers are not counted. ``make w4-repair-buffers``
was checked with ``make -n``, and the report itself was made by the same sub-make with ``-o
build/w4/dmig_top/final.odb`` and 4 threads, so the stage stamps were not evaluated in that run.
The script stops with exit status 1 on a DEF whose ``rebuffer`` cells were renamed (``repair
buffers: rebuf_1 (BUFx3_ASAP7_75t_R) belongs to no known group of names``).