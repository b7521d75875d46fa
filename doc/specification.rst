Specification
=============

dschubba-mig is the page-migration engine of a four-host CXL memory expander.
Each host owns one port. A port translates every request header from host
page to device page through a remap cache and forwards it to its fabric
channel. Firmware queues page moves over APB. For each move the engine fences
the page at every host that maps it, waits until every port has drained the
requests issued before the fence, copies the 4 KB page from the source to the
destination device page, writes the new mapping to the remap table in device
memory, and commits it to the ports' remap caches in the same cycle. Parked
requests then replay with the new mapping.

The block is built in ASAP7 at 1.0 GHz as four placements of one hardened
partition, ``dmig_port`` (instances ``u_port0`` to ``u_port3``, west to east),
under the top ``dmig_top``. What is seen at the pins and registers, with
every format, is given in the interface specification. This document
describes how the block is built.


Data flow
---------

A host request enters at the north edge into the boundary flops of its
partition. The partition's request pipeline checks the page against the
fences, reads every way of the remap cache in parallel, corrects the words,
compares the tags and allocates a transaction id. The request then leaves the
partition at its south edge and crosses the top's fabric register at the south
pins. A miss waits in the hold queue and asks the shared second-level cache in
the top, which reads the remap table in device memory when it misses too and
answers with a fill. Fabric completions come in at the south pins, find their
host tag in the partition's tag record and leave as host completions at the
north edge.

A move runs in the top. The sequencer takes a command from the queue that
the APB register file fills, fences the page at the masked ports, waits for
all four ports to drain the older epoch, streams the page through a page
buffer, writes the remap table, updates the second level and broadcasts the
commit.


Units
-----

Partition ``dmig_port``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - request pipeline
     - Stages R0 to R5. R0 is the input register, with the fence compare on
       the hpn and the epoch sample in the same cycle. R1 reads all ways, R2
       registers the read data, R3 corrects it, R4 compares the tags and
       selects the dpn, R5 allocates the transaction id, writes the tag
       record and holds the output register at the south pins.
   * - remap cache
     - ``REMAP_WAYS`` ways of ``fakeram_256x64``, the write path for fills,
       commits and fence probes, SEC-DED encoders and decoders, and the
       round-robin victim pointer.
   * - hold queue
     - 16 entries for requests to a fenced page and requests that missed.
       Replay into R0 has priority over the host.
   * - output queue
     - 8 entries in front of the fabric output. Host ready is computed from
       credits for hold-queue entries, output-queue entries, free
       transaction ids and scheduled write bubbles.
   * - completion path
     - Completion buffer, tag record (``fakeram7_256x34``, addressed by
       transaction id), host completion, in-flight counter per epoch and the
       transaction-id free list. Status 2 completions for unmapped pages.
   * - fence and epoch
     - Two fence slots holding the hpn and the way found by the fence probe,
       the current epoch, and the drained report with its epoch.
   * - status
     - Event pulses for corrected and uncorrectable ECC errors and misses.

Top ``dmig_top``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - migration sequencer
     - The control-heavy unit. Per move it pops the command, fences and
       bumps the epoch, waits for the drain, reads and writes the copy, waits
       for the write acknowledges, writes the table, updates the second
       level, broadcasts the commit, releases the fence by slot and reports
       the move done.
   * - second-level cache (``dmig_l2_cache``)
     - Two ways of ``fakeram7_2048x39``, a round-robin arbiter over the four
       ports' misses, the lookup pipeline and the table unit, which fetches
       entries from device memory and writes them in order.
   * - copy engine
     - Two ``fakeram_256x128`` page buffers used in turn, with 128-bit read
       and write streams of one beat per cycle.
   * - commit and fence broadcast
     - Equal flop stages to all four partitions.
   * - fabric and completion pipelines
     - One FIFO per port for each direction at the south pins, with its head
       register at the pin and credits toward the partition.
   * - APB register file (``dmig_apb_regs``)
     - Registers, the 8-entry command queue that crosses to ``clk`` as an
       asynchronous FIFO with Gray pointers, the done counter returned as a
       Gray count, the control copy into ``clk`` by handshake, the counters
       and the cross-synchronization of the two resets.
   * - reset and clock
     - Reset synchronizers for both domains, reset distribution by flop
       stages, clock-gate wrappers.

Memories sit behind the ``dmig_sram_*`` wrappers, clock gates behind
``dmig_clock_gate`` and synchronizers behind ``dmig_sync``. Every flop has a
synchronous reset or none, because the kit's scan flops have no asynchronous
reset. Only the reset synchronizers use asynchronous flops.


Request pipeline
----------------

A hit takes seven edges from the transfer at the host pin to the fabric pin.
In the table the host holds the request on the pins in cycle 0 and the
transfer is at edge 1.

====  ====================================================================
edge  action
====  ====================================================================
1     R0 captures the header. In cycle 1 the hpn is compared with the two
      fences and the epoch is sampled, and the in-flight count of that epoch
      is raised.
2     Every way macro captures the set address (R1).
3     R2 captures the 64-bit words of all ways.
4     R3 captures the corrected words and the error flags.
5     R4 captures the hit, the way and the dpn.
6     R5 captures the fabric header with its transaction id, writes the tag
      record and drives the partition's south output.
7     The top's fabric register at the pin captures the header and raises
      ``freq_valid``.
====  ====================================================================

The testbench samples ``freq_valid`` high at edge 8, seven edges after the
transfer. There is no spare stage. The slack of the stages next to the
macros rests on the macro's typical-only view (about 220 ps from clock to
read data, 50 ps setup) and is an estimate. A stage added for timing must be
paid back elsewhere, for example by comparing raw tags in parallel with the
syndrome.

The ways have one port each, so every write takes a read slot. The port
frees the slot with a scheduled bubble. It drops host ``ready`` and holds
back replay for one cycle, so that R0 is empty in the cycle before the write.
Commits, fills, fence probes and the reset sweep all take a bubble.

A commit is issued by the sequencer at edge 0 and written at edge 5 in all
four partitions:

====  ====================================================================
edge  action
====  ====================================================================
0     The sequencer launches the commit.
1     The top's broadcast stage captures it.
2     The partition's input register captures it. In cycle 2 the port
      decides the bubble and starts encoding the entry.
3     The ready flop goes low for the bubble.
4     No transfer and no replay enter R0.
5     The way found by the fence probe is written and the fence slot is
      released.
6     ``commit_done`` is launched toward the sequencer.
====  ====================================================================

Five edges is the limit. The commit path has no spare stage either. An
assertion in the top checks that all four ``commit_done`` pulses arrive in the
same cycle at a fixed distance from the issue.

Remap cache
~~~~~~~~~~~

A page occupies at most one way of a port. The port raises one miss per hpn.
A request that misses while an older request to the same hpn is parked or in
the pipeline waits for that fill and sends no miss. A fill writes
the way that already holds the tag, else an invalid way, else the victim. A
fill is dropped when its hpn is fenced in its write cycle, and also when a
fence for its hpn arrived at any time after its miss was sent. The
outstanding miss is flagged when the fence arrives. The waiting requests
then replay, park while the fence holds, and miss again after the commit.

Epochs and drain
~~~~~~~~~~~~~~~~

Every move bumps the epoch at every port, and four epochs rotate. The epoch
is sampled at R0 in the cycle of the fence compare, and the in-flight count
of that epoch is raised there, so a request already past R0 when a fence
arrives belongs to the old epoch and the drain waits for it. A request that
parks gives its count back and takes the current epoch again when it
replays. The drained report carries the epoch it was computed for. A port is
drained for epoch e when every counter of an epoch older than e is zero. The
sequencer copies only after all four ports report drained for the epoch that
the fence introduced.

Completion path
~~~~~~~~~~~~~~~

The tag record has one port. A request in R5 and a completion in the same
cycle share one access. The request takes the id that the completion frees,
and the write returns the old record to the completion. This depends on the
macro returning the old word during a write (read-before-write), an
assumption about the macro that the project's models follow. Free ids are
part of the host ready credits. A request whose fill is unmapped gets a
status 2 completion from the port, merged into the completion stream, and no
fabric request.


Moves
-----

The sequencer runs one move through these steps: pop the command, fence and
bump the epoch, wait for the drain, stream the copy read into a page buffer,
stream the copy write out of it, wait for the write acknowledges, write the
table entry of each masked host, update the second level, broadcast the
commit, release the fence by slot, and count the move done. The second-level
update is sent only after the table write is acknowledged. A table fetch in
flight for the same key is then marked stale, its data is discarded, and its
fills carry the updated dpn.

Move k+1's fence, drain and read overlap move k's write, table writes and
commit, using the second fence slot and the second page buffer. Move k+1
depends on move k when its source or destination equals move k's source or
destination, or when a host in both masks names the same hpn in both. A
dependent move waits for move k's commit. The sequencer issues a commit only
for a slot whose fence it issued, never fences a slot that is still fenced,
and keeps fence and commit pulses at least four cycles apart.


Ordering rules
--------------

* The epoch is sampled at R0 in the cycle of the fence compare.
* A request accepted while its hpn is fenced parks. Parked requests replay in
  arrival order before any newer request to the same page.
* A new request whose hpn matches a parked entry parks behind it, so requests
  to one page leave in order.
* A fill whose hpn was fenced after its miss was sent, or is fenced at its
  write, is dropped.
* The sequencer copies only after all four ports report drained for the new
  epoch.
* The fence is released by slot in the commit's write cycle.
* Table reads and writes complete in order, so a table read issued after a
  table write returns the new mapping.


Protocol models
---------------

The fence, drain, copy, commit and replay protocol is checked by a Murphi
model of its messages, and the request pipeline with its hold queue and
tables by a second model that steps it cycle by cycle. Both run at the
smallest size at which requests collide and check ownership, data, order and
deadlock, with ``make model`` outside CI. No result of either model is
recorded in this document yet.


Partition interface
-------------------

Every input and output of ``dmig_port`` is registered inside the partition
at its boundary. Every path between partition and top runs flop to flop.
All signals are synchronous to ``clk``.

=================  ===  =====  =====================================================
port               dir  width  function
=================  ===  =====  =====================================================
clk                in   1      core clock
rst_n              in   1      synchronous reset from the top's distribution stage
scan_en            in   1      scan shift enable
test_mode          in   1      test mode
scan_in            in   2      scan chain inputs
scan_out           out  2      scan chain outputs
host_enable        in   1      core copy of HOST_EN, level
hreq_valid         in   1      host request, straight from the top pin
hreq_ready         out  1      host ready, straight to the top pin
hreq_hdr           in   80     host request header
hcpl_valid         out  1      host completion, straight to the top pin
hcpl_ready         in   1      host takes the completion
hcpl_hdr           out  20     host completion header
freq_valid         out  1      fabric request toward the top's FIFO
freq_hdr           out  80     fabric request header
freq_credit        in   1      one pulse per entry freed in the top's FIFO
fcpl_valid         in   1      fabric completion from the top's FIFO
fcpl_hdr           in   20     fabric completion header
fcpl_credit        out  1      one pulse per entry freed in the completion buffer
miss_valid         out  1      miss request to the second level
miss_hpn           out  24     hpn of the miss
fill_valid         in   1      answer to a miss, in miss order
fill_hpn           in   24     hpn of the fill
fill_dpn           in   22     dpn of the fill
fill_mapped        in   1      0 when the table entry is unmapped
fence_valid        in   1      epoch bump, every port, every move
fence_en           in   1      this port also fences fence_hpn
fence_slot         in   1      fence slot
fence_hpn          in   24     fenced hpn
commit_valid       in   1      commit, every port in the same cycle
commit_en          in   1      this port holds the slot's fence
commit_slot        in   1      fence slot of the commit
commit_dpn         in   22     new dpn for the slot's hpn
commit_done        out  1      pulse in the cycle after the commit's way write
drained            out  1      every counter older than drained_epoch is zero
drained_epoch      out  2      epoch the report was computed for
sweep_done         out  1      the reset sweep has finished
ev_corrected       out  1      corrected ECC error, one-cycle pulse
ev_uncorrectable   out  1      uncorrectable ECC error, one-cycle pulse
ev_miss            out  1      miss request sent, one-cycle pulse
=================  ===  =====  =====================================================

The top's fabric FIFO for each port holds 8 entries and the port starts with 8
credits after reset. The top starts with 8 completion credits and forwards a
completion only while it has one, which keeps the port's 8-entry completion
buffer from overflowing. A credit takes about five cycles from use to return
(the two boundary registers, the pin register and the credit register on each
side), so 8 credits are needed to sustain one transfer per cycle in each
direction. With 4, the sustained rate fell to 0.83 requests per cycle. The top's miss FIFO holds 16 entries per port, which covers
the 16 misses a port can have outstanding, so misses need no credit. Fills
have no back-pressure. The port sends ``commit_done`` for every commit, also
with ``commit_en`` = 0, and the four pulses arrive together.


Resets and sweeps
-----------------

``rst_n`` and ``prst_n`` pass through ``dmig_reset_sync`` in the clock of
their domain, which asserts asynchronously and releases after two flops.
``test_mode`` bypasses both synchronizers. The synchronized core reset is
distributed by flop stages, and each partition receives a registered copy of
its own, which is synchronous to ``clk`` at the partition. The partition
resets all its logic synchronously from that input.

Each reset is also synchronized into the other domain. Either reset clears
both sides of the command FIFO and the done counter, so no stale command runs
and no torn count is read. The core copies of ``CTRL`` and ``TABLE_BASE`` are
reset by ``rst_n`` only and are sent again after each core reset, before host
ready can rise. A core reset clears ``HOST_EN`` in both domains. Hosts stay
stopped until firmware has repaired the table entries of an abandoned move.

The macros power up with random contents and nothing in them is reset.
After a core reset every port writes an invalid, correctly encoded entry into
each of its 256 sets, and the second level does the same for its 2048 sets,
before host ready rises. The ports finish after 256 cycles and the second
level after 2048. The visible effect of each reset is given in the interface
specification, section Resets.


Memories
--------

Every kit macro has one port. The LEF sizes give these areas:

================  ======================  =====  ===============  =========  =====
macro             use                     count  size (um)        area um2   IR mW
================  ======================  =====  ===============  =========  =====
fakeram_256x64    remap-cache way         16     16.72 x 42.0     702.2      5
fakeram7_256x34   tag record              4      8.93 x 42.0      375.1      5
fakeram_256x128   page buffer             2      16.72 x 84.0     1,404.5    9
fakeram7_2048x39  second-level way        2      20.33 x 166.6    3,387.0    9
================  ======================  =====  ===============  =========  =====

The counts are for ``REMAP_WAYS`` = 4, which gives 24 macros. Every macro has
its pins on the west edge on M4, and its supply pins on M4.

The kit gives a typical view only, with a clock-to-output of about 220 ps and
a setup and hold of 50 ps on the inputs. Every timing figure that involves a
macro is therefore an estimate, and sign-off times the macros with a 10%
derate instead of 5%. The simulation models are written in the
project. A write replaces the word and returns the old word on ``rd_out``, and
``rd_out`` is unknown after a cycle without ``ce_in``. The tag-record sharing
depends on read-before-write, which the design assumes of the macro.


Sizing parameter
----------------

``REMAP_WAYS`` sets the number of remap-cache ways in each partition, from 3
to 5, with 4 planned. Each way adds one ``fakeram_256x64`` and its decoder
and compare. Throughput does not depend on it. The value is chosen at the
first synthesis to bring the four partitions and the top nearest to 99,000
placed cells. The value used for the block is set at first synthesis.


Floorplan
---------

Partition
~~~~~~~~~

The outline is sized at 52% utilization (cells, taps and macros over the
core) of the expected placed design, not of the first synthesis. The
synthesized cell area is raised by the growth expected from scan, hold
buffers at the 340 signal inputs of the macros, taps, the clock tree and
repair, about 20%. The cell area below assumes an average synthesized cell of
about 0.15 um2 and is an estimate until the first synthesis replaces it.

=========================================  ===============================
item                                       value
=========================================  ===============================
macros, 4 x 702.2 + 375.1                  3,184 um2
synthesized cells, 21,000 x 0.15           3,150 um2
placed cells, 3,150 x 1.20                 3,780 um2
placed total, 3,184 + 3,780                6,964 um2
core at 52%, 6,964 / 0.52                  13,392 um2
outline at 2:1, sqrt(2 x 13,392) = 163.7   164 x 82 um (13,448 um2)
utilization of that outline                51.8%
=========================================  ===============================

With 3 ways the macros take 2,482 um2 and with 5 ways 3,886 um2. The outline
is derived again in the same way from the synthesized area once the value is
set.

The ways form a bank of mirrored pairs. In each pair the west macro is
mirrored so that its pins face east, the east macro keeps its pins on the
west, and the shared channel between them holds the read registers, the
correction and the compare for both. With an odd number of ways the last way
faces a channel of its own. Two pairs with channels of 20 um make a bank 106.9
um wide and 42 um tall, and every macro keeps a halo of 2 um. The tag record
sits at the south edge beside the completion path. The bank and the tag record
are both 42 um tall, so they cannot share a column within the 82 um height,
and the tag record is placed outside the bank's width. Spare cells and routing
room are kept beside the ways' write path for the late change.

The partition has 104 pins on the north edge (the host request and
completion) and 246 on the south edge (fabric, links to the top, clock,
reset and test). ``clk`` is placed on the south edge at the point that
balances the top and partition trees, at the same place in every placement.
Signals route on M1 to M6 and the supply pins are on M6.

Top
~~~

The four partitions abut the north edge, west to east, with channels of 10
um, within the limit of 12 um. A column at the west end holds the two
second-level ways as a mirrored pair facing their lookup logic. The width
follows from the row:

===============================================  =============
item                                             value
===============================================  =============
second-level column, 2 x 20.33 macros + 24.3     65 um
partitions, 4 x 164                              656 um
channels, 3 x 10                                 30 um
row                                              751 um
outline width with end margins                   760 um
outline height at 3:1, 760 / 3                   253 um
band south of the partitions, 253 - 82           171 um
===============================================  =============

The outline is set by the row and the aspect ratio, not by the top's
area. The core is 192,280 um2, of which the partitions take 4 x 13,448 =
53,792 um2. The top's macros take 2 x 3,387.0 + 2 x 1,404.5 = 9,583 um2 and
its cells about 15,000 x 0.15 x 1.20 = 2,700 um2. The top fills about 8.9%
of the remaining 138,488 um2.

The southwest corner holds the clock and APB pins, the APB register file, the
command queue, the reset synchronizers and the sequencer. The page buffers
and the copy engine lie southwest of the centre beside the copy pins, and the
table unit sits next to the second-level ways and the table pins. Each port's
fabric pins and south registers lie under its partition. Broadcasts, misses,
fills and drain reports run east to west in the band just south of the
partitions. Signals over the partitions use M7 only, and M8 and M9 carry
power alone.

======================================  =====  ===============================
pins                                    count  place
======================================  =====  ===============================
hreq<i>, hcpl<i>                        416    north, over partition i
freq<i>, fcpl<i>                        416    south, under partition i
cp\_                                    322    south, southwest of the centre
tbl\_                                   326    south, west of the centre
apb\_, clk, pclk, rst_n, prst_n         86     southwest corner
scan_en, test_mode, scan_in, scan_out   22     south, west half
======================================  =====  ===============================


Clocking
--------

The clock enters at the southwest corner. A top trunk runs to the centre of
the band south of the partitions and splits as a balanced binary tree to the
four partition clock pins. The distance from the corner to the farthest
partition pin is about 410 um east and 160 um north to the centre of the band,
and about 260 um more to the far pin, or about 830 um. The trunk is built from
LVT or SLVT ``BUFx12f`` and ``BUFx16f`` on M6 and M7 under a non-default rule,
and the tree builder is given that layer's resistance, about 45 ps per 100 um
at SS against about 60 on M4 and M5. The trunk thus takes about 375 ps.

========================================  ======
insertion budget at SS with 5% derate     ps
========================================  ======
top trunk to partition clock pin          380
partition clock pin to any sink           170
margin                                    50
limit                                     600
========================================  ======

The skew across partitions and top is at most 100 ps, measured flat. The
top's own sinks, most of them in the southwest, are clocked from a branch
taken at the trunk's far end rather than from a delay branch near the root. A
branch built from cells and matched at SS runs about 40% faster at FF, which
would open about 150 ps of skew against the wire-dominated trunk at the fast
corner.

Paths between top and partitions run flop to flop. Their common clock path
ends at the split at the trunk's far end, and common-path pessimism is
removed up to there. Past the split each side has up to about 290 ps of clock
path (120 ps of branch and 170 ps in the partition), so the 5% derate costs
up to about 0.05 x (290 + 290) = 29 ps of hold, plus 8 ps of uncertainty.
These paths get hold buffers sized for that, at SS and at FF. The
figures are estimates before the clock tree is built.


Power grid
----------

Both levels have M1 and M2 rails and M5 and M6 straps. The M5 straps cross
the macros and connect to their M4 supply pins. The partition's supply pins
are on M6. The top adds M7 straps over the partitions, which connect to
those pins, and a mesh on M8 and M9.

The static IR drop limit of 3% of the supply per rail is split between the
levels, since their drops add: 1.0% inside the partition and 2.0% at the top.
For the analysis each ``fakeram_256x64`` and ``fakeram7_256x34`` draws 5 mW
and each ``fakeram_256x128`` and ``fakeram7_2048x39`` 9 mW. The macros of a
partition draw 25 mW and those of the top 36 mW. The cells' power comes from
the workload run's activity.


Timing
------

Setup is checked at SS, 0.63 V and 100 C, and hold at SS and at FF (0.77 V),
with a 5% OCV derate and extracted parasitics. Clock uncertainty is 30 ps for
setup and 8 ps for hold. SLVT cells are limited to 35% of the cells of each
level.

=========  ========  =======================================================
clock      period    use
=========  ========  =======================================================
clk        1.0 ns    core, function mode
pclk       10.0 ns   APB, asynchronous to clk
both       10.0 ns   scan shift mode
=========  ========  =======================================================

Paths between ``clk`` and ``pclk`` end in synchronizers. The Gray-coded
pointers and counts among them are held to a maximum delay of 1.0 ns, so that
their bits arrive within one core cycle of each other.

Every functional port is registered next to its pin. The outside budgets are
counted from the mean clock arrival at the port registers:

==========================  ===============
ports                       outside budget
==========================  ===============
hreq<i>, hcpl<i>            400 ps
freq<i>, fcpl<i>            550 ps
cp\_, tbl\_                 500 ps
apb\_                       5 ns
every port in scan shift    4 ns
==========================  ===============

The host ports are registered by the partition's boundary flops, which sit at
the north edge because the partitions abut it. All other ports are
registered by top flops placed at the south edge.


Scan
----

The design has full scan. Every flop except those of the reset synchronizers
is a scan flop, and ``test_mode`` bypasses the synchronizers so that the
resets are controlled from their pins. Clock gates pass the clock in shift,
because their scan enable is ``scan_en``. The partition has 2 chains and the
top 10. Chains 2i and 2i+1 run through ``u_port<i>``, and chains 8 and 9 hold
the top's own flops, one for each clock domain. The RTL ties the scan inputs
off and drives the scan outputs to 0, and the chains are stitched in the flow.
Shift runs at 100 MHz.


Late change
-----------

After the RTL freeze a race was found between a fill and a commit. A fill to
the same set that reaches the write path in the commit's write cycle passes
the fence compare, because the fence is released in that cycle, and installs
the stale mapping in another way. Later requests can then hit the old dpn.

The fix compares the fill against the commit in the partition's write path
beside the way macros and drops the fill when they meet in the same cycle.
The waiting requests then replay and miss again. The fix goes in after
sign-off as an ECO on the signed-off partition master, keeping its outline
and pins, and the top is then reassembled and timed flat. The frozen RTL and
scripts stay as they are, the RTL change is a patch in ``eco/`` that is
applied to a copy, and the ECO has its own sign-off configuration with the
same limits. The run record lists the instances added, removed and resized.
The ECO also adds the directed test that aligns a fill with a commit.
