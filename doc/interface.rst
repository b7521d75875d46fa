Interface
=========

dschubba-mig translates the requests of four hosts from host page to device
page and moves pages between device locations while the hosts keep running.
Each host has a port. A port takes one 80-bit request header per cycle,
looks up the host page number (hpn) in its remap cache and sends the header on
to its fabric channel with the device page number (dpn) in its place. Firmware
queues page moves over APB. A move fences the page at the hosts that map it,
waits until every port has finished the requests issued before the fence,
copies the 4 KB page, writes the new mapping to the remap table in device
memory and commits it to the ports. Requests that arrived during the move are
then sent with the new mapping.

This document gives what is seen at the pins of ``dmig_top`` and in its
registers. It is the reference for the testbench and its reference model.
Widths are in bits, times in cycles of the named clock. An edge is a rising
edge of ``clk`` unless another clock is named.


Clocks and resets
-----------------

========  ======================================================================
clock     use
========  ======================================================================
clk       core clock, 1.000 ns, all ports except APB
pclk      APB clock, 10.0 ns, asynchronous to clk, period at least 8 clk periods
========  ======================================================================

``rst_n`` resets the core domain and ``prst_n`` the APB domain. Both are
active low, asserted asynchronously and released through a synchronizer in the
clock of their domain. The clock must run while the reset is asserted. A
reset must be held for at least 16 cycles of that clock. Outputs reach their
reset values at most 8 cycles of their clock after the reset pin falls. With
``test_mode`` = 1 the synchronizers are bypassed. The behaviour of each reset
alone is given under `Resets`_.

In scan shift (``scan_en`` = 1) both clocks run at 10.0 ns and the functional
behaviour is not defined.


Ports
-----

Every output is driven from a flop at the pin and every input goes straight
into a flop. The budget is the part of the clock period used outside the
block, as input delay for inputs and output delay for outputs, counted from
the mean clock arrival at the port registers. The minimum outside delay is 0.
Each functional pin is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.
The index ``i`` (0 to 3) names the host and its port.

Host and fabric ports, one set per host:

==================  ===  =====  =====  ================================  ======
port                dir  width  clock  function                          budget
==================  ===  =====  =====  ================================  ======
hreq<i>_valid       in   1      clk    request valid                     400 ps
hreq<i>_ready       out  1      clk    request ready                     400 ps
hreq<i>_hdr         in   80     clk    request header                    400 ps
hcpl<i>_valid       out  1      clk    completion valid                  400 ps
hcpl<i>_ready       in   1      clk    host takes the completion         400 ps
hcpl<i>_hdr         out  20     clk    completion header                 400 ps
freq<i>_valid       out  1      clk    fabric request valid              550 ps
freq<i>_ready       in   1      clk    fabric takes the request          550 ps
freq<i>_hdr         out  80     clk    fabric request header             550 ps
fcpl<i>_valid       in   1      clk    fabric completion valid           550 ps
fcpl<i>_ready       out  1      clk    block takes the completion        550 ps
fcpl<i>_hdr         in   20     clk    fabric completion header          550 ps
==================  ===  =====  =====  ================================  ======

Copy and table ports toward device memory:

==================  ===  =====  =====  ================================  ======
port                dir  width  clock  function                          budget
==================  ===  =====  =====  ================================  ======
cp_rd_valid         out  1      clk    copy read request, one beat       500 ps
cp_rd_ready         in   1      clk    memory takes the read             500 ps
cp_rd_addr          out  30     clk    beat address {dpn, beat}          500 ps
cp_rdata_valid      in   1      clk    read data valid, no ready         500 ps
cp_rdata            in   128    clk    read data                         500 ps
cp_wr_valid         out  1      clk    copy write request with data      500 ps
cp_wr_ready         in   1      clk    memory takes the write            500 ps
cp_wr_addr          out  30     clk    beat address {dpn, beat}          500 ps
cp_wr_data          out  128    clk    write data                        500 ps
cp_wack_valid       in   1      clk    write acknowledge, no ready       500 ps
tbl_rd_valid        out  1      clk    table read request, one line      500 ps
tbl_rd_ready        in   1      clk    memory takes the read             500 ps
tbl_rd_addr         out  30     clk    line address, 16-byte units       500 ps
tbl_rdata_valid     in   1      clk    read data valid, no ready         500 ps
tbl_rdata           in   128    clk    read data, one line               500 ps
tbl_wr_valid        out  1      clk    table write request               500 ps
tbl_wr_ready        in   1      clk    memory takes the write            500 ps
tbl_wr_addr         out  30     clk    line address, 16-byte units       500 ps
tbl_wr_data         out  128    clk    entry repeated in all four words  500 ps
tbl_wr_strb         out  4      clk    word enables, one set             500 ps
tbl_wack_valid      in   1      clk    write acknowledge, no ready       500 ps
==================  ===  =====  =====  ================================  ======

APB, clocks, resets and test:

==================  ===  =====  =====  ================================  ======
port                dir  width  clock  function                          budget
==================  ===  =====  =====  ================================  ======
apb_psel            in   1      pclk   select                            5 ns
apb_penable         in   1      pclk   access phase                      5 ns
apb_pwrite          in   1      pclk   write                             5 ns
apb_paddr           in   12     pclk   byte address                      5 ns
apb_pwdata          in   32     pclk   write data                        5 ns
apb_prdata          out  32     pclk   read data                         5 ns
apb_pready          out  1      pclk   access complete                   5 ns
apb_pslverr         out  1      pclk   access error                      5 ns
apb_irq             out  1      pclk   interrupt, level                  5 ns
clk                 in   1      clk    core clock
pclk                in   1      pclk   APB clock
rst_n               in   1      async  core reset, active low
prst_n              in   1      async  APB reset, active low
scan_en             in   1      clk    scan shift enable
test_mode           in   1      level  test mode, bypasses reset sync
scan_in             in   10     clk    scan chain inputs
scan_out            out  10     clk    scan chain outputs
==================  ===  =====  =====  ================================  ======

In scan shift every port has a budget of 4.0 ns of the 10.0 ns period. The
pin sides are given in the integration notes.


Transfers
---------

Every interface except the read data and acknowledge inputs is valid/ready. A
transfer takes place at an edge at which valid and ready are both sampled 1. A
source that raises valid holds valid and the header or data unchanged until
the transfer. The only exception is a core reset, which drops every valid
output of the block and must drop every valid input of its neighbours. The
block does not make valid depend on ready. Its ready outputs come from
flops, and the block takes every transfer offered while its ready is 1.

The inputs ``cp_rdata_valid``, ``tbl_rdata_valid``, ``cp_wack_valid`` and
``tbl_wack_valid`` have no ready and are taken at every edge at which they are
high. Read data and a write acknowledge may arrive at the same edge. The
memory returns read data and acknowledges in the order of the accepted
requests, at least one edge after the request transfer. It must return one
read data beat per accepted read and one acknowledge per accepted write. Table
reads and writes are served in the order accepted across the two table
channels, so a table read accepted after a table write to the same line
returns the written entry. When a table read and a table write are accepted at
the same edge, their order is free. The copy channels need no order between
them, because the block does not have a copy read and a copy write to one page
outstanding together.

Each fabric request gets one fabric completion, in any order. A
completion must carry a transaction id that is outstanding at its port. A
completion with an id that is not outstanding is an error of the environment
and the block's behaviour is then undefined.


Header formats
--------------

Host request header ``hreq<i>_hdr``:

=======  ============  =====  ============================================
bits     field         width  use
=======  ============  =====  ============================================
11:0     offset        12     byte offset within the 4 KB page, carried
35:12    hpn           24     host page number, translated
45:36    tag           10     host tag, returned in the completion
51:46    length        6      carried
55:52    opcode        4      0 = read, 1 = write, other values carried
79:56    attributes    24     carried
=======  ============  =====  ============================================

Fabric request header ``freq<i>_hdr``:

=======  ============  =====  ============================================
bits     field         width  use
=======  ============  =====  ============================================
11:0     offset        12     from the host header
33:12    dpn           22     device page number
35:34    reserved      2      0
43:36    id            8      transaction id
45:44    reserved      2      0
51:46    length        6      from the host header
55:52    opcode        4      from the host header
79:56    attributes    24     from the host header
=======  ============  =====  ============================================

Fabric completion header ``fcpl<i>_hdr``:

=======  ============  =====  ============================================
bits     field         width  use
=======  ============  =====  ============================================
7:0      id            8      transaction id of the request
9:8      reserved      2      ignored
11:10    status        2      copied to the host completion
19:12    info          8      copied to the host completion
=======  ============  =====  ============================================

Host completion header ``hcpl<i>_hdr``:

=======  ============  =====  ============================================
bits     field         width  use
=======  ============  =====  ============================================
9:0      tag           10     host tag of the request
11:10    status        2      completion status
19:12    info          8      from the fabric completion, 0 for status 2
=======  ============  =====  ============================================

Completion status:

======  ====================================================================
status  meaning
======  ====================================================================
0       OK, copied from the fabric
1       error reported by the fabric, copied
2       page not mapped, sent by the port itself with info = 0 and no
        fabric request
3       copied from the fabric unchanged
======  ====================================================================

A fabric completion's status and info are always copied unchanged, and status
2 can also come from the fabric. The port does not check host tags. A host
that reuses a tag while it is outstanding gets two completions with that tag.


Mapping
-------

A page is named by its key, ``{port[1:0], hpn[23:0]}`` (26 bits), so the
same hpn at two hosts names two independent pages. The remap table in device
memory holds one 32-bit entry per key:

=======  ============  ===============================================
bits     field         use
=======  ============  ===============================================
31       valid         1 = mapped
30:22    reserved      0
21:0     dpn           device page number
=======  ============  ===============================================

The table starts at device page ``TABLE_BASE`` and spans 256 MB (65,536
pages). Addresses are counted modulo 2^30 in 16-byte units:

=========================  ==========================================
item                       value
=========================  ==========================================
entry byte address         TABLE_BASE x 4096 + key x 4
line address (tbl_*_addr)  TABLE_BASE x 256 + key[25:2]
word within the line       key[1:0], at tbl_rdata[32w+31:32w]
write strobe               bit key[1:0] of tbl_wr_strb
copy beat address          {dpn[21:0], beat[7:0]}, beat 0 to 255
=========================  ==========================================

A table write carries the entry in all four words of ``tbl_wr_data`` with
a single strobe bit set. A table write always writes ``valid`` = 1 and
the destination dpn of a move, and the block writes the table for no other
purpose.

Each port caches entries in a remap cache of ``REMAP_WAYS`` ways by 256 sets,
indexed by ``hpn[7:0]`` with tag ``hpn[23:8]``. ``REMAP_WAYS`` is a parameter
of ``dmig_port`` (3 to 5). Release 1.0 is built with 3 and release 1.1 with
4. A page occupies at
most one way of its port. The way of a fill is chosen when its miss is looked
up: the way that holds the tag, else the lowest-numbered way with a
double-bit error, else the lowest-numbered invalid way, else the way named by
the port's victim pointer, one for all its sets, which then moves to the next
way. The pointer moves at no other time. Each way word is 64 bits:

=======  ===================================================================
bits     content
=======  ===================================================================
45:0     (46,39) SEC-DED codeword of {valid, tag[15:0], dpn[21:0]}:
         Hamming code with 6 check bits and an overall parity bit
63:46    written 0, ignored on read
=======  ===================================================================

The second level is shared by the four ports. It has two ways of 2048 sets,
with set ``key[10:0] ^ key[21:11]`` and tag ``key[25:11]``. Its 39-bit entry
is ``{parity, valid, tag[14:0], dpn[21:0]}`` with even parity over all 39
bits. The cache formats are given because the testbench places errors in the
memory models. They are otherwise not visible.

The testbench cannot read ``REMAP_WAYS``, so it finds the value at the pins at
the start of every run but the workload, which uses one page per set. After
the reset sweep, groups of 3 to 6 new pages are requested in empty sets of
every port, one page of each group at a time, and then each group again. A
group hits throughout only if it has no more pages than ``REMAP_WAYS``, so the
largest such group gives the value, which must be the same at all four ports.


Requests
--------

A request is accepted at its port when ``hreq<i>_valid`` and
``hreq<i>_ready`` are both 1. The port looks up the hpn. On a hit it sends
the fabric request with the cached dpn and a free transaction id. On a miss
the request waits in the port's 16-entry hold queue while the second level
looks up the key, reading the remap table when it misses too, and then replays
with the answer. Each port has 256 transaction ids. An id is outstanding from
the transfer of its fabric request to the transfer of its fabric completion.
The port does not send an id that is outstanding at that port. The choice of id
is free, and an id can be sent again in any cycle after its completion has
been transferred.

Each fabric completion is answered with one host completion that carries the
request's host tag and the completion's status and info. A request whose
table entry has ``valid`` = 0 gets a status 2 completion from the port and no
fabric request.

``hreq<i>_ready`` is 0 while the core domain is in reset or sweeping, while
the core copy of ``CTRL.HOST_EN`` is 0, while the hold queue, the output queue
or the transaction ids have no room, and in single cycles in which the port
writes its remap cache. Clearing ``HOST_EN`` stops new requests only.
Requests already accepted are sent, parked requests replay and completions
are returned.

Order of requests at one port:

* Requests to one page leave on ``freq<i>`` in the order they were accepted,
  whether they hit, miss, park or replay.
* Requests to different pages may leave in any order. A miss lets later hits
  go ahead of it.
* Host completions may come in any order. The testbench matches them by
  host tag.


Page moves
----------

Firmware writes ``CMD_SRC``, ``CMD_DST`` and ``CMD_HPN0`` to ``CMD_HPN3`` and
then writes the host mask to ``CMD_PUSH``, which places the command in an
8-entry queue. For a command {src, dst, mask, hpn0..3} the engine fences hpn_h
at port h for every host h with mask bit h set. It waits until each port has
received the fabric completions of the requests that passed the fence check
before the fence, leaving out requests that were then waiting in the hold
queue. It copies the page from src to dst, writes the table entry of key {h,
hpn_h} with {valid = 1, dpn = dst} for each masked host, updates the second
level and commits dst into the remap caches of the masked ports. The commit
lands in all masked ports at the same edge, and the fences are released at
that edge. ``DONE_COUNT`` then rises by one and ``IRQ.DONE`` is set. Every
move waits for the older requests of all four ports, masked or not.

Seen at the pins, a move of page src to dst does the following:

1. 256 copy reads at ``cp_rd_addr`` = {src, beat}, beats 0 to 255 in
   increasing order, with no other read between them.
2. 256 copy writes at ``cp_wr_addr`` = {dst, beat}, beats 0 to 255 in
   increasing order, with no other write between them. Beat b carries the
   read data of beat b.
3. After the last copy write acknowledge, one table write per masked host.
   Their order among themselves is free.
4. After the last table write acknowledge, the commit and release inside the
   block. ``DONE_COUNT`` rises and ``IRQ.DONE`` is set at most 20 ``clk``
   cycles and 3 ``pclk`` cycles after that acknowledge.

A request of host h to hpn_h of a masked move leaves with either src or dst:

* A request sent with src has its fabric completion transferred before the
  move's first copy read.
* A request accepted after the move's first copy read is sent with dst.
* A request sent with dst leaves after the move's last table write
  acknowledge.
* Requests that waited for the move replay in the order they were accepted,
  ahead of any newer request to the page.

The engine overlaps a move's fence, drain and copy read with the copy write
and table writes of the move before it. Move k+1 depends on move k when its
src or dst equals the src or dst of move k, or when some host is in both
masks with the same hpn. A dependent move starts after move k's commit, so
its first copy read comes after move k's last table write acknowledge. Moves
complete in command order.

Firmware rules, not checked by the block:

* src differs from dst. A command with src = dst has an undefined result.
* dst is mapped by no host when the command is pushed.
* The mask names exactly the hosts that map src.
* ``TABLE_BASE`` is written only while ``HOST_EN`` is 0 and no move is queued
  or running. The caches keep their entries, so the table at the new base
  must hold the same entries as the old one.


Registers
---------

The registers are 32 bits wide in the ``pclk`` domain. ``apb_paddr[11:2]``
selects the register and ``apb_paddr[1:0]`` is ignored. Bits not listed read 0
and are not written. An offset not listed reads 0 with ``pslverr`` = 0, and a
write to it is ignored. A write to a read-only register is ignored, with
``pslverr`` = 0 except in the cases listed under `APB accesses`_. Reset
values are those after both resets.

======  ===============  ======  =================================================
offset  register         access  content
======  ===============  ======  =================================================
0x00    CTRL             RW      host enable, interrupt enable
0x04    STATUS           RO      core and queue state, ABANDONED (W1C)
0x08    TABLE_BASE       RW      device page of the remap table
0x0C    CMD_SRC          RW      source dpn of the next command
0x10    CMD_DST          RW      destination dpn of the next command
0x14    CMD_HPN0         RW      hpn of host 0 in the next command
0x18    CMD_HPN1         RW      hpn of host 1
0x1C    CMD_HPN2         RW      hpn of host 2
0x20    CMD_HPN3         RW      hpn of host 3
0x24    CMD_PUSH         WO      host mask, pushes the command
0x28    DONE_COUNT       RO      moves completed
0x2C    IRQ              RW1C    move done pending
0x30    PORT0_ECC        RO      ECC error counts, port 0
0x34    PORT1_ECC        RO      port 1
0x38    PORT2_ECC        RO      port 2
0x3C    PORT3_ECC        RO      port 3
0x40    PORT0_MISS       RO      remap-cache misses, port 0
0x44    PORT1_MISS       RO      port 1
0x48    PORT2_MISS       RO      port 2
0x4C    PORT3_MISS       RO      port 3
0x50    L2_PARITY        RO      second-level parity errors
======  ===============  ======  =================================================

CTRL (0x00)
~~~~~~~~~~~

====  ==========  ======  =====  =============================================
bits  field       access  reset  function
====  ==========  ======  =====  =============================================
0     HOST_EN     RW      0      hosts may send requests
1     IRQ_EN      RW      0      ``apb_irq`` follows ``IRQ.DONE``
====  ==========  ======  =====  =============================================

A core reset clears ``HOST_EN``. From then until ``STATUS.CORE_READY`` = 1 the
bit stays 0 and a write of 1 to it is ignored, while ``IRQ_EN`` is written as
usual. Each write to ``CTRL`` or ``TABLE_BASE`` copies that register to the
core domain, and both are copied after a core reset. ``STATUS.HOST_EN_ACTIVE``
shows the copy in use. While ``CORE_READY`` = 1, the copy lands, and
``HOST_EN_ACTIVE`` shows it, at most 8 ``pclk`` cycles after the write ends.

STATUS (0x04)
~~~~~~~~~~~~~

====  ==============  ======  =====  =========================================
bits  field           access  reset  function
====  ==============  ======  =====  =========================================
0     CORE_READY      RO      0      core out of reset, sweeps and control
                                     copy done
1     BUSY            RO      0      a move is queued or running
2     CMDQ_FULL       RO      0      8 commands queued
3     CMDQ_EMPTY      RO      1      no command queued
7:4   CMDQ_COUNT      RO      0      commands queued, 0 to 8
8     HOST_EN_ACTIVE  RO      0      core copy of HOST_EN
9     ABANDONED       W1C     0      a core reset abandoned moves
====  ==============  ======  =====  =========================================

A command counts as queued from its push until the engine takes it. The
fields that come from the core domain show a change made there at most
three ``pclk`` cycles later. ``BUSY`` can stay 1 for one ``pclk`` cycle after
``DONE_COUNT`` has counted the last move. Completion is polled on
``DONE_COUNT`` or ``IRQ.DONE``. Writing 1 to bit 9 clears ``ABANDONED``, and
the rest of a write to ``STATUS`` is ignored.

TABLE_BASE (0x08), CMD_SRC (0x0C), CMD_DST (0x10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ======  ======  =====  ================================================
bits   field   access  reset  function
=====  ======  ======  =====  ================================================
21:0   DPN     RW      0      device page number
=====  ======  ======  =====  ================================================

CMD_HPN<h> (0x14 + 4h, h = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ======  ======  =====  ================================================
bits   field   access  reset  function
=====  ======  ======  =====  ================================================
23:0   HPN     RW      0      host page number of host h
=====  ======  ======  =====  ================================================

CMD_PUSH (0x24)
~~~~~~~~~~~~~~~

=====  ======  ======  =====  ================================================
bits   field   access  reset  function
=====  ======  ======  =====  ================================================
3:0    MASK    WO      0      hosts in the move, bit h for host h
=====  ======  ======  =====  ================================================

A write pushes {``CMD_SRC``, ``CMD_DST``, MASK, ``CMD_HPN0`` to
``CMD_HPN3``}. The staging registers keep their values. A read returns 0.

DONE_COUNT (0x28)
~~~~~~~~~~~~~~~~~

=====  ======  ======  =====  ================================================
bits   field   access  reset  function
=====  ======  ======  =====  ================================================
15:0   COUNT   RO      0      moves completed since the last reset of either
                              domain, wraps at 65,536
=====  ======  ======  =====  ================================================

IRQ (0x2C)
~~~~~~~~~~

=====  ======  ======  =====  ================================================
bits   field   access  reset  function
=====  ======  ======  =====  ================================================
0      DONE    RW1C    0      set when ``DONE_COUNT`` rises
=====  ======  ======  =====  ================================================

When a move completes in the ``pclk`` cycle of a write that clears ``DONE``,
the bit stays set. ``apb_irq`` is ``IRQ.DONE`` and ``CTRL.IRQ_EN``, from a
flop.

PORT<i>_ECC (0x30 + 4i)
~~~~~~~~~~~~~~~~~~~~~~~

=====  =============  ======  =====  =========================================
bits   field          access  reset  function
=====  =============  ======  =====  =========================================
15:0   CORRECTED      RO      0      lookups with a corrected single-bit
                                     error, saturating
31:16  UNCORRECTABLE  RO      0      lookups with a double-bit error,
                                     saturating
=====  =============  ======  =====  =========================================

PORT<i>_MISS (0x40 + 4i)
~~~~~~~~~~~~~~~~~~~~~~~~

=====  ======  ======  =====  ================================================
bits   field   access  reset  function
=====  ======  ======  =====  ================================================
31:0   COUNT   RO      0      miss requests sent to the second level, wraps
=====  ======  ======  =====  ================================================

L2_PARITY (0x50)
~~~~~~~~~~~~~~~~

=====  ======  ======  =====  ================================================
bits   field   access  reset  function
=====  ======  ======  =====  ================================================
15:0   COUNT   RO      0      second-level parity errors, saturating
=====  ======  ======  =====  ================================================

The error and miss counters are kept in the core domain and cleared by a core
reset only.

APB accesses
~~~~~~~~~~~~

The completer follows APB with ``pready`` and ``pslverr``. Because its inputs
and outputs are registered at the pins, every access has wait states. An
access completes (``pready`` = 1) at most 16 ``pclk`` cycles after its setup
phase. ``pready`` stays 0 while the APB domain is in reset. An access whose
setup phase falls in the first ``pclk`` cycle after ``prst_n`` rises also
completes within 16 cycles. ``prdata`` is valid in the cycle with ``pready`` =
1 and is 0 in a write. An access that ends with ``pslverr`` = 1 has no effect.

``pslverr`` is 1 in these cases and no others:

==============================  ==============================================
access                          error when
==============================  ==============================================
write to CMD_PUSH               ``CORE_READY`` = 0, the queue is full, MASK =
                                0, or a move that was running at an APB reset
                                has not finished
access to DONE_COUNT            ``CORE_READY`` = 0
access to PORT<i>_ECC           ``CORE_READY`` = 0
access to PORT<i>_MISS          ``CORE_READY`` = 0
access to L2_PARITY             ``CORE_READY`` = 0
==============================  ==============================================

``STATUS`` always answers without error. ``CORE_READY`` as read in ``STATUS``
decides the error. It is 0 during a core reset, the sweeps and the control
copy that follows them, and for at most 5 ``pclk`` cycles after ``prst_n``
rises while the core state is synchronized again.


Latency and throughput
----------------------

Hit latency
~~~~~~~~~~~

For a request accepted at port i at edge T, let F be the first edge at which
``freq<i>_valid`` is sampled 1 with that request's header. The hit latency is
F - T. It is at most 7 for every hit without contention, and the pipeline
gives 7.

A request is timed only when it is certain to hit. That holds when the page
is mapped, an earlier request to it at that port left on ``freq<i>`` before
edge T, at most ``REMAP_WAYS`` different pages of its set have been requested
at that port since the last core reset, each of them first requested after
every earlier one had left on ``freq<i>``, no move has named a page of that
set at that port since then, and no error has been placed in that port's
remap cache. Requests that are not certain to hit are not timed.

Contention is any event besides the lookup that can hold a request in the
port: a replay, a remap-cache write (fill, commit, fence probe or
sweep), a full queue or a stop on ``freq<i>``. At the pins, a timed request
is without contention when both of these hold:

* ``hreq<i>_ready`` was 1 at every edge from T - 8 to F.
* ``freq<i>_ready`` was 1 at every edge from E to F, where E is the last edge
  at or before T at which ``freq<i>_valid`` was sampled 0.

Every run reports the highest hit latency of its timed requests and how many
it timed (``bench_max_hit_latency_cycles``). A run that times no request has
no figure, and the check then fails.

Request rate
~~~~~~~~~~~~

``req_per_cycle`` is measured in the workload over a window of at least 2,000
cycles in which no move is queued or running. Every host offers a request at
every edge, every request is certain to hit, ``freq<i>_ready`` and
``hcpl<i>_ready`` are held at 1, and each fabric completion is offered 128
cycles after its request was transferred. For each port the figure is the
number of transfers on ``hreq<i>`` at edges in the window divided by the
number of edges in the window. The lowest port is reported
(``bench_req_per_cycle``, at least 1.0). The 128-cycle round trip keeps more
than 100 transaction ids outstanding at each port.

Copy rate
~~~~~~~~~

A page stream is the 256 copy reads, or the 256 copy writes, of one move. Its
length in cycles is the edge of its last transfer minus the edge of its first
plus 1. ``copy_bytes_per_cycle`` is 4096 divided by that length, and the
workload reports the lowest over every stream it runs
(``bench_copy_bytes_per_cycle``, at least 16). During the streams the memory
holds ``cp_rd_ready`` and ``cp_wr_ready`` at 1.

Batch rate
~~~~~~~~~~

The rate over a batch of N moves also depends on outside latencies. The
workload measures the move period P as the number of edges from the first
copy read of the first move to the first copy read of the last move, divided
by N - 1, and reports 4096 / P bytes per cycle. A fence slot is held by a move
from its fence to its commit, for

  S = D + 512 + L\ :sub:`rd` + L\ :sub:`wack` + T\ :sub:`tbl` + C

cycles, where D is the drain time (from the fence to the last fabric
completion of the older requests), L\ :sub:`rd` the copy read latency,
L\ :sub:`wack` the copy write acknowledge latency, T\ :sub:`tbl` the cycles
from the move's first table write to its last table write acknowledge, and C
the engine's cycles for the fence, the second-level update and the
commit. Of C, at most 16 cycles fall between the last table write
acknowledge and the commit. Two fence slots let two independent moves
overlap, so

  P = max(256, S / 2)

for independent moves and P = S for moves that each depend on the one before.
The batch rate is therefore below 16 bytes per cycle whenever S exceeds 512,
which it always does. The workload reports P, S and the outside latencies
beside the batch rate.

Commit timing
~~~~~~~~~~~~~

A commit is written into the remap caches of all masked ports at the same
edge, 5 edges after the engine issues it. This is not visible at the pins and
is checked by an assertion in the design. The design's assertions are armed
once the core reset has been held low for eight cycles at their unit, so a
run begins with a core reset of at least 16 cycles, as the reset rule
requires.


Meeting requests
----------------

The table gives the outcome wherever requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Requests to one page from one host
     - Sent on ``freq<i>`` in the order accepted, through hits, misses,
       parking and replay.
   * - Requests to one hpn from different hosts
     - Different keys with separate table entries. Order between ports is
       free, also when both keys map to the same dpn.
   * - Requests to different pages of one set at one port
     - Independent. Up to ``REMAP_WAYS`` pages of a set are cached together.
       Order among them is free.
   * - Misses to different pages of one set that wait at once
     - Known weakness of the frozen design. Each miss is given the way that
       was free at its lookup, so they can take the same way, and each fill
       overwrites the one before. Every answer carries its own dpn, and only
       the page of the last fill stays cached. The others miss again on their
       next request.
   * - Misses to one page at one port
     - One miss request to the second level. Later requests to the page wait
       for its fill and leave in order behind the first.
   * - Misses of different ports
     - Served in any order across ports and in miss order per port. The
       order of the table reads they cause is free.
   * - Fill and commit to one set at the same edge
     - Known hazard of the frozen design. The fill can install the old
       mapping in another way, and later requests can leave with the old
       dpn. The late change drops such a fill and its requests replay. Tests
       of the frozen design do not align a fill with a commit on purpose.
   * - Request to a fenced page in the cycle in which the port takes the
       commit
     - Known hazard of the frozen design. The request can leave with the
       old dpn after the copy. The late change parks it, and it replays
       with dst after the commit. Tests of the frozen design do not align a
       request with a commit on purpose.
   * - Fill for a page fenced after its miss was sent (any other edge)
     - The fill is dropped and the waiting requests replay. While the fence
       holds they park. After the commit they miss again and get the new
       mapping.
   * - Fence and replay of a request to the fenced page
     - A replay that reaches the fence check after the fence parks again and
       leaves with dst after the commit. A replay that passed it before the
       fence belongs to the older requests and completes before the copy.
   * - Request to a page being moved
     - Parks in the hold queue and replays with dst after the commit, in
       arrival order, ahead of newer requests to the page. When the hold
       queue is full, ``hreq<i>_ready`` is 0 for all pages of that port
       until entries replay.
   * - Fabric completion freeing an id in the cycle a request takes an id
     - The request may take the id being freed. It is sent after the
       completion's transfer. Which id is taken is free.
   * - Request to an unmapped page
     - Status 2 completion with info = 0 and no fabric request. Every request
       waiting for the same fill gets status 2. Nothing is cached, so each
       later request looks the page up again.
   * - Single-bit error in a way word
     - Corrected, translation unchanged, hit latency unchanged. The word is
       not written back. ``CORRECTED`` rises by one for each lookup that
       reads such a word.
   * - Double-bit error in a way word
     - Treated as a miss and fetched again, and the fill overwrites that
       way. ``UNCORRECTABLE`` rises by one for each such lookup.
   * - Parity error in a second-level entry
     - Treated as a miss and fetched from the table again. ``L2_PARITY``
       rises by one.
   * - Table read and table write to one line
     - Served in the order accepted. At the same edge the order is free.
   * - Copy read and copy write to one page
     - Never outstanding together.
   * - APB access while the core is in reset or sweeping
     - ``STATUS`` answers. ``CMD_PUSH``, ``DONE_COUNT`` and the counters
       end with ``pslverr``. Other registers work as usual, and the control
       copy after the sweeps takes their values.
   * - Command pushed while moves run
     - Queued and run in command order. When 8 commands are queued the push
       ends with ``pslverr``.
   * - Dependent moves (shared src or dst, or one host page in both)
     - The later move starts after the earlier move's commit. Independent
       moves overlap. Moves complete in command order.
   * - Two masked hosts in one move
     - Committed at the same edge at all masked ports.
   * - ``HOST_EN`` cleared with requests in flight
     - New requests stop. Accepted and parked requests are sent, and
       completions are returned.


Resets
------

No port accepts a transfer while the logic behind it is in reset or sweeping.
During a core reset and the sweeps that follow it, ``hreq<i>_ready`` and
``fcpl<i>_ready`` are 0 and every valid output of the core domain is 0. During
an APB reset ``apb_pready`` and ``apb_irq`` are 0. A transfer offered in the
first cycle after a reset ends waits for ready like any other.

Core reset alone
~~~~~~~~~~~~~~~~

A reset on ``rst_n`` with ``prst_n`` high does the following:

* Every request, completion, miss and move inside the core domain is lost.
  The running move and the queued commands are abandoned, and both sides of
  the command queue are cleared.
* ``DONE_COUNT``, the error counters and the miss counters are cleared.
* ``CTRL.HOST_EN`` and its core copy are cleared.
* ``STATUS.ABANDONED`` is set if a move was queued or running.
* After release, every port writes an invalid, correctly encoded entry into
  each of its 256 sets (256 cycles), and the second level does the same for
  its 2048 sets (2048 cycles).
* ``CTRL`` and ``TABLE_BASE`` are then copied to the core domain again, and
  ``STATUS.CORE_READY`` rises.
* ``fcpl<i>_ready`` and ``hreq<i>_ready`` rise only after firmware has
  written ``HOST_EN`` = 1 and the copy has landed. Clearing ``HOST_EN``
  after that does not lower ``fcpl<i>_ready``.

``CTRL.IRQ_EN``, ``TABLE_BASE``, the command staging registers and
``IRQ.DONE`` keep their values.

After a core reset firmware finds ``STATUS.ABANDONED`` = 1 if moves were lost,
``HOST_EN`` = 0, ``DONE_COUNT`` = 0 and an empty queue. A move that was
abandoned may have written the table entries of some of its hosts and not the
others, and its destination page may be partly written. Firmware repairs those
entries in device memory before it sets ``HOST_EN``, as the integration notes
describe. The caches hold nothing after the sweeps and fetch the repaired
entries.

APB reset alone
~~~~~~~~~~~~~~~

A reset on ``prst_n`` with ``rst_n`` high does the following:

* The APB registers are cleared: ``CTRL``, ``TABLE_BASE``, the command
  staging registers, ``IRQ`` and ``STATUS.ABANDONED``.
* Both sides of the command queue are cleared, so commands not yet taken by
  the engine are dropped. ``DONE_COUNT`` is cleared.
* Moves that the engine has taken run to completion. They are not counted in
  ``DONE_COUNT`` and do not set ``IRQ.DONE``. ``CMD_PUSH`` ends with
  ``pslverr`` until they have finished.
* The core copies of ``CTRL`` and ``TABLE_BASE`` keep their values and host
  traffic goes on. ``STATUS.HOST_EN_ACTIVE`` can read 1 while ``CTRL.HOST_EN``
  reads 0.
* While ``CORE_READY`` reads 0 after the release, ``BUSY`` and
  ``HOST_EN_ACTIVE`` read 0 too.
* The error and miss counters keep their values.

Firmware then writes ``TABLE_BASE`` and then ``CTRL`` with the values in use,
because the next core reset copies both to the core domain. It finds out which
of its moves completed from the remap table.

Both resets
~~~~~~~~~~~

When both resets are asserted together every register takes its reset value,
``STATUS.ABANDONED`` included, and the core sweeps as after a core reset
alone.

Neighbours
~~~~~~~~~~

The host links, the fabric and the memory behind the ``cp_`` and ``tbl_``
ports must be reset by ``rst_n`` together with the block. No completion, read
data or acknowledge for a request transferred before a core reset may arrive
after it. The testbench's responders drop their pending answers when
``rst_n`` falls.
