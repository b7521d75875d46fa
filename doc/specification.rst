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
       the hpn and the epoch sample in the same cycle. R1 is the input
       register beside each way macro, R2 the way read, R3 the correction
       register, R4 the tag compare and decision, and R5 the output register
       at the south pins, where the transaction id is allocated and the tag
       record written.
   * - remap cache
     - ``REMAP_WAYS`` ways of ``fakeram_256x64``, the write path for fills,
       commits and fence probes, SEC-DED encoders and decoders, and the
       round-robin victim pointer.
   * - hold queue
     - 16 entries for requests to a fenced page and requests that missed.
       Replay into R0 has priority over the host.
   * - output queue
     - 8 entries in front of the fabric output, and 8 fabric credits toward
       the top. Host ready is computed from credits for hold-queue entries,
       output-queue entries, free transaction ids and scheduled write
       bubbles.
   * - completion path
     - 8-entry completion buffer, tag record (``fakeram7_256x34``,
       addressed by transaction id), host completion, in-flight counter per
       epoch and the transaction-id free list. Status 2 completions for
       unmapped pages.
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

====  =====  ===============================================================
edge  stage  action
====  =====  ===============================================================
1     R0     The input register captures the header. In cycle 1 the hpn is
             compared with the two fences, the epoch is sampled and the
             in-flight count of that epoch is raised.
2     R1     The input register beside every way macro captures the set
             address and the enable. The write path drives the same
             registers, so reads and writes reach the macro from one place.
3     R2     Every way macro reads the set.
4     R3     The correction register captures the corrected words and the
             error flags, decoded straight from the macro outputs.
5     R4     The tag compare and the hold-queue check are registered with
             the hit, the way, the dpn and the decision (send, park or
             miss).
6     R5     The output register at the partition's south pins captures the
             fabric header with its transaction id, and the tag record is
             written.
7     top    The top's register at the fabric pin captures the header and
             raises ``freq_valid``.
====  =====  ===============================================================

The testbench samples ``freq_valid`` high at edge 8, seven edges after the
transfer. There is no spare stage. The cycle into R3 holds both the macro's
clock-to-output (about 220 ps in its typical-only view) and the SEC-DED
decode, so its slack rests on that view and is an estimate. A stage added for
timing must be paid back elsewhere, for example by comparing raw tags in
parallel with the syndrome.

The ways have one port each, so every write takes a read slot. The port
frees the slot with a scheduled bubble. It drops host ``ready`` and holds
back replay for one cycle, so that no read is loaded into R1 at the edge at
which the write is. Commits, fills, fence probes and the reset sweep all take
a bubble.

A commit is issued by the sequencer at edge 0 and written at edge 5 in all
four partitions:

====  ====================================================================
edge  action
====  ====================================================================
0     The sequencer launches the commit.
1     The top's broadcast stage captures it.
2     The partition's input register captures it. In cycle 2 the port
      plans the write, encodes the entry and takes the read slot.
3     The write path's plan register captures the write. The ready and
      slot-plan flops go low, so R0 sends no read in cycle 3 and no host
      transfer takes place at edge 4.
4     The macro input register (R1) of the way found by the fence probe
      captures the address, the enable and the word. The fence compare at
      R0 treats the slot as released from cycle 4.
5     The way is written and the fence slot is cleared.
6     ``commit_done`` is launched toward the sequencer.
====  ====================================================================

Five edges is the limit. The commit path has no spare stage either. An
assertion in the top (``dmig_broadcast``) checks that ``commit_done`` comes
from all four partitions in the same cycle, six cycles after the issue.

Remap cache
~~~~~~~~~~~

A page occupies at most one way of a port. The port raises one miss per hpn. A
request that misses while an older request to the same hpn is parked or in the
pipeline waits for that fill and sends no miss. A fill writes the way chosen
at the lookup of its miss: the way that holds the tag, else the
lowest-numbered way with a double-bit error, else the lowest-numbered invalid
way, else the way under the port's victim pointer, which then moves on. Misses
to different pages of one set that wait at once can therefore be given the
same invalid way, and only the last of their fills stays cached. This is a
known weakness of the frozen design: the answers are right, and the lost pages
miss again. Choosing the way when the fill is written would keep up to
``REMAP_WAYS`` of them. A fill is dropped when its hpn is fenced in its write
cycle, and also when a fence for its hpn arrived at any time after its miss
was sent. The outstanding miss is flagged when the fence arrives. The waiting
requests then replay, park while the fence holds, and miss again after the
commit.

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
deadlock, with ``make model`` outside CI. Their results, the choices they
settled and what each model leaves out are given in the protocol models
document.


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
side). Eight credits therefore cover the loop with room to spare and sustain
one transfer per cycle in each direction. The top's miss FIFO holds 16
entries per port, which covers the 16 misses a port can have outstanding, so
misses need no credit. Fills have no back-pressure. The port sends
``commit_done`` for every commit, also with ``commit_en`` = 0, and the four
pulses arrive together.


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

The assertions in the top's units are armed only after their own reset input
has been held low for eight cycles, and are off while it is low. In a
netlist run from random flop states the reset tree can pass a short false
reset before the real one arrives, and a check armed by it would fail on
state that the real reset then clears. The partition has no assertions.


Memories
--------

Every kit macro has one port. The LEF sizes give these areas:

================  ======================  =====  ===============  =========  =====
macro             use                     count  size (um)        area um2   IR mW
================  ======================  =====  ===============  =========  =====
fakeram_256x64    remap-cache way         12     16.72 x 42.0     702.2      5
fakeram7_256x34   tag record              4      8.93 x 42.0      375.1      5
fakeram_256x128   page buffer             2      16.72 x 84.0     1,404.5    9
fakeram7_2048x39  second-level way        2      20.33 x 166.6    3,387.0    9
================  ======================  =====  ===============  =========  =====

The counts are for ``REMAP_WAYS`` = 3, which gives 20 macros. The four-way
derivative (release 1.1) has 16 remap-cache ways and 24 macros. Every macro has
its pins on the west edge on M4, and its supply pins on M4.

The kit gives a typical view only, with a clock-to-output of about 220 ps and
a setup and hold of 50 ps on the inputs. Every timing figure that involves a
macro is therefore an estimate, and sign-off times the macros with a 10%
derate instead of 5%. The simulation models are written in the
project. A write replaces the word and returns the old word on ``rd_out``, and
``rd_out`` is unknown after a cycle without ``ce_in``. The tag-record sharing
depends on read-before-write, which the design assumes of the macro.


Sizes
-----

``REMAP_WAYS`` sets the number of remap-cache ways in each partition, from 3
to 5. Each way adds one ``fakeram_256x64`` with its decoder and compare, and
throughput does not depend on it. The block is built with ``REMAP_WAYS`` = 3,
the value that brings the four partitions and the top nearest to 99,000
placed cells.

The value was chosen from the first synthesis (``make cell-counts``), which
gave 15,586, 16,057 and 16,553 cells per partition at 3, 4 and 5 ways and
24,597 for the top. Placed at 4 ways before the clock tree and hold repair,
the block held 4 x 17,642 + 32,139 = 102,707 cells, taps aside. The same
growth gives about 100,000 cells at 3 ways and about 104,900 at 5.

The first estimates of 21,000 cells per partition and 15,000 for the top are
replaced by the measured counts below. A cell count is an estimate until the
design is synthesized, so the planned size is corrected to what is measured,
and the design is never padded or cut to meet the estimate.

==============  ========  ===============  ===============  ===============
level           estimate  first synthesis  placed           routed
==============  ========  ===============  ===============  ===============
``dmig_port``   21,000    15,586           16,967 (run 20)  19,487 (run 28)
``dmig_top``    15,000    24,597           32,491 (run 21)  38,803 (run 30)
total           99,000    86,941           100,359          116,751
==============  ========  ===============  ===============  ===============

Placed and routed counts leave out taps and fill. The top's RTL grew after
the placed runs (27,582 cells at the synthesis that was routed), and hold
buffers on the macro inputs and on the padded partition inputs add about
2,500 cells per partition after placement, so the routed total is above the
planned 99,000.

Four-way derivative
~~~~~~~~~~~~~~~~~~~

Release 1.1 is a derivative with the planned ``REMAP_WAYS`` = 4, which makes
24 macros. Its RTL is a copy of the frozen RTL with the patches in ``eco/``
applied and one more, ``w4/remap_ways.patch``, which changes only
the default of ``REMAP_WAYS`` in ``dmig_port`` from 3 to 4. The parameter is
therefore never overridden. Synthesis, the equivalence reference and the
testbench all read the default of the patched copy, and the files under
``rtl/`` stay as frozen. ``make w4-rtl`` writes the copy to ``build/w4/rtl``,
and the derivative's design files (``designs/dmig_port_w4.json`` and
``designs/dmig_top_w4.json``) list it.

The derivative synthesizes to 16,091 partition cells and 27,225 top cells.
Routed, it holds 19,987 cells per partition and 44,363 in the top, taps and
fill aside, 124,311 in all (``runs/w4.rst``).


Floorplan
---------

Partition
~~~~~~~~~

The outline is sized at 52% utilization (cells, taps and macros over the
core) of the routed partition. The first outline was sized from the
synthesis at three ways, raised by the scan swap and by 20% for hold
buffers at the macro inputs, taps, the clock tree and repair (5,957 um2,
153.792 x 77.76 um). The routed partition came to 5,810 um2 in it (run 57),
which is 50.7%, so the die was narrowed to the routed figure:

==============================================  ===============================
item                                            value
==============================================  ===============================
cells, taps and macros, routed (run 57)         5,810 um2
core at 52%, 5,810 / 0.52                       11,173 um2
core, 148.176 x 75.60                           11,202 um2
die with a 1.08 um margin                       150.336 x 77.76 um (1.93:1)
die area, within 11,700 um2                     11,690 um2
==============================================  ===============================

The die width is a multiple of 0.864 um, so the middle of the south edge lies
on the site and M5 track grid. The height keeps 18 pairs of M6 supply pins
at 4.32 um.

The ways form a bank in the middle of the die, centred in height. Their pins
lie on one edge, so the first two ways are mirrored (MY, then R0) to face one
shared channel, and the third (MY) faces a channel of its own on its east
side. Each channel is 20 um wide and keeps 16 um of rows between the 2 um
halos, because shorter rows get no tap cells. The channels hold the macro
input registers, the correction and the compare. The bank is 3 x 16.72 + 2 x
20 = 90.2 um wide and 42 um tall. The tag record sits in the south-east
corner, flush with both core edges and with its pins facing west. The bank
and the tag record are both 42 um tall, so they cannot share a column within
the 75.6 um core height, and the tag record lies outside the bank's width.

The south 12 um of each way channel is held to 50% cell density and holds a
cluster of 40 spare gates with their inputs tied low, kept for the late
change on the write path.

The partition has 104 pins on the north edge (the host request and
completion) and 246 on the south edge (fabric, links to the top, clock,
reset and test), all on M5. ``clk`` is placed at the middle of the south
edge, at the same place in every placement. Signals route on M1 to M6 and
the supply pins are on M6.

Top
~~~

The four partitions sit along the north core edge, west to east, under a
strip of rows 5.67 um high that holds the buffers of the host ports right
under their pins (flow/README.rst derives its height). Their pitch is a
multiple of 0.432 um, so every copy lies on the same site and M5 track grid.
A column at the west end holds the two second-level ways as a mirrored pair
(R180 and MX) around a 22 um channel for their lookup logic, with their clock
pins at the channel's south end. The width follows from the
row:

===============================================  =================
item                                             value
===============================================  =================
second-level column, 2 x 20.33 + 22 = 62.7       65 um
partitions, 4 x 150.336                          601.344 um
pitch                                            160.704 um
channels, 3 x 10.368                             31.104 um
east end of the row (core edge at 1.08 um)       698.544 um
die width at 3:1                                 718.848 um
die height                                       239.76 um
band south of the partitions                     154.17 um
===============================================  =================

The channels between partitions are 10.37 um, within the limit of 12 um, and
are closed to cells because their rows are too short for taps. The outline
is set by the row and the aspect ratio, not by the top's area, and the east
end keeps about 19 um of rows beyond the last partition. The core is
716.688 x 237.6 um (170,285 um2), of which the partitions take 4 x 11,690.1
= 46,760 um2. In the routed top (run 30) the partitions and the top's
macros take 57,418 um2 of the 64,589 um2 of cells and macros, so the top's
own cells and macros fill about 14% of the 122,450 um2 beside the
partitions.

The page buffers form a mirrored pair on the south edge west of the centre,
beside the copy pins. The southwest corner holds the clock and reset pins,
the APB register file, the command queue, the reset synchronizers and the
sequencer, and the APB pins lie on the west edge near that corner. The table
unit sits next to the second-level ways and the table pins. Each port's
fabric pins and south registers lie under its partition, and each host pin
lies straight above the partition pin that it feeds. Broadcasts, misses,
fills and drain reports run east to west in the band just south of the
partitions. Signals route on M1 to M7, and M8 and M9 carry power alone.

======================================  =====  ===============================
pins                                    count  place
======================================  =====  ===============================
hreq<i>, hcpl<i>                        416    north, over partition i
freq<i>, fcpl<i>                        416    south, under partition i
cp\_                                    322    south, southwest of the centre
tbl\_                                   326    south, west of the centre
clk, pclk, rst_n, prst_n                4      southwest corner
apb\_                                   82     west edge, near the southwest
                                               corner
scan_en, test_mode, scan_in, scan_out   22     south, at the west end
======================================  =====  ===============================


Clocking
--------

The clock enters at the southwest corner. The top's tree runs from there to
the four partition clock pins, which sit at the middle of each partition's
south edge, and to the top's own sinks. The farthest partition pin is about
640 um east and 160 um north of the corner. Both levels build their trees
with the tree builder from SLVT buffers of ``BUFx4`` to ``BUFx16f``. Its wire
estimate is set to the layer that carries most of the tree (M6 at the top,
M5 in the partition), because the platform's default clock wire is nearly
three times as resistive. The top's tree is balanced against the insertion
delay that the partition's timing model carries, so the top's registers and
the partitions' registers are clocked together.

The macro clock pins load like about fifty flops each. They are taken off the
net before the tree is built, and each then gets its own ``BUFx8`` beside the
nearest leaf buffer that reaches ``clk`` through buffers alone, fed from that
buffer's input. A leaf behind a clock gate would stop the macro's clock with
the gate. The partition's tree may copy a clock gate, which removes a buffer
level behind the gates.

========================================  ======
insertion budget at SS with 5% derate     ps
========================================  ======
top pin to partition clock pin            380
partition clock pin to any sink           170
margin                                    50
limit                                     600
========================================  ======

The budget was derived for a trunk of large buffers on M6 and M7 under a
non-default rule. The built tree meets it without that trunk. The routed
levels, extracted and timed at SS with the derates, give the following
(runs 28 and 30, flat rows from run 31). The rows that end at a macro rest on
the macros' clock pin load from their typical-only view and are estimates.

================================================  ================  ======
measure                                           result            limit
================================================  ================  ======
insertion, partition pin to its registers         150.8 to 164.4    170
insertion, partition pin to its macros            165.3 to 168.7    170
insertion, top pin to a partition pin             255.3 to 263.7    380
insertion, top pin to any register, flat          380.3 to 420.6    600
insertion, top pin to any macro, flat             350.3 to 424.7    600
spread of register arrivals, flat                 40.3              100
spread of register and macro arrivals, flat       74.4              100
================================================  ================  ======

All figures are in ps. Paths between top and partitions run flop to flop.
The top's tree of large buffers and long wires and the partition's tree of
small buffers and gates scale differently from SS to FF, and at FF the
partition's registers are clocked later against the top's mean arrival than
at SS. The host inputs run from the top's pins straight into a partition,
where the top has no cell to pad. The partition's clock and routing stages
therefore repair hold as if every input could arrive 40 ps before its mean
clock arrival. The constraints and the partition's views keep the least
delay of 0 ps, and flat timing across both levels is the check. Run 31 gives
+26.27 ps of setup at SS and +7.32 ps of hold at SS and FF. These figures
include paths at the macros and are estimates.


Power grid
----------

Both levels have M1 and M2 rails and M5 and M6 straps at a pitch of 4.32 um.
The M5 straps cross the macros and connect to their M4 supply pins. The
partition's M6 straps are its supply pins. The top adds M7 straps over the
whole die (8.64 um apart, 4.32 um over the partitions), which land on the
partitions' M6 pins, M8 straps at 4.32 um and M9 straps at 10.044 um, whose M9
straps are the top's supply pins. The M7, M8 and M9 straps over each
partition are laid out from the middle of its supply pins, where the drop
analysis draws a hardened block's current.

The static IR drop limit of 3% of the supply per rail is split between the
levels, since their drops add: 1.0% inside the partition and 2.0% at the top.
For the analysis each ``fakeram_256x64`` and ``fakeram7_256x34`` draws 5 mW
and each ``fakeram_256x128`` and ``fakeram7_2048x39`` 9 mW. The macros of a
partition draw 20 mW and those of the top 36 mW. The cells' power comes from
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
their bits arrive within one core cycle of each other. ``STATUS.BUSY``
combines two synchronized bits that change on one ``clk`` edge within five
``clk`` cycles of a push. It is read consistently while the ``pclk`` period
is at least eight ``clk`` periods, because no ``pclk`` edge then falls near
that change.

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

The host ports are buffered in the strip and registered by the partition's
boundary flops, which sit at the partition's north edge, 0.81 um from the pins. All other ports are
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

After the RTL freeze a race was found between a fill and a commit. A request that passes
the fence compare one edge before its page's fence arrives can still miss, and its miss
leaves after the fence. Its entry then parks unflagged, because only entries already parked
are flagged by a fence. When that fill is planned into the commit's write slot, the fence no
longer holds it, since the fence is released by that commit, and the fill installs the old
mapping in another way. Later requests can then hit the old dpn.

The fix compares the fill against the commit in the partition's write path, at the plan
registers beside the way macros. When a commit and a fill are planned into one slot for
the same set and tag, the fill's write is dropped. The fill still counts as done, so the
waiting requests replay and hit the mapping that the commit has just written. The fix goes
in after sign-off as an ECO on the signed-off partition master, keeping its outline and
pins, and the top is laid out around it and timed flat. The frozen RTL and scripts stay as
they are, the RTL change is a patch in ``eco/`` that is applied to a copy, and the ECO has
its own sign-off configuration with the same limits. The run record lists the instances
added, removed and resized.

A second race of the same commit was found later, between a request and the commit. A
request that enters the pipeline in the cycle in which the partition takes the commit is
fenced, but its way read comes before the commit's write. The release, two cycles later,
cleared the fence bits of requests in flight, so the request was no longer fenced at the
decision, hit the old word and left with the old dpn after the copy. A write sent so is lost.
The late change also keeps the fence bits in the pipeline, so that every request fenced at
entry parks, and at the park it keeps only the fences whose slot is still active. The
request then replays after the commit and hits the new word. This part is a second patch
in ``eco/`` and the same ECO. It rewires four NOR2 inputs and adds two OR2 cells.

The directed tests in ``tests/eco`` (``make eco-test``) align a fill with a commit. The
partition bench builds the case above at the partition's pins and checks that every
request leaves with the new dpn and that one way holds the page. The write-path bench
drives a commit and a fill into one slot for the same page, for another tag, for another
set and for the commit's own way. A third bench sends a request at each offset from three
cycles before the commit to four after it and checks that every one leaves with the new
dpn. All three fail on the frozen RTL and pass on the patched copy.

Register-file change
~~~~~~~~~~~~~~~~~~~~

A third patch in ``eco/`` mends the register file around a core reset. The flag that marks a
command queued when a flush starts is taken from the push and pop pointers, because the
flush forces the queue count to 0, so a push taken as a core reset arrives sets
``ABANDONED``. A write of ``HOST_EN`` = 1 takes effect only while a second synchronizer of
the core's ready flag, which has no reset, reads 1, so the bit stays 0 from every core reset
until ``CORE_READY``, and a write made just after an APB reset alone is kept. The change is in
the top, so the top is laid out again from the patched RTL (release 1.0.1 around the changed
partition, release 1.1.1 in the derivative's build). ``r2_reset_cases`` checks both with
``+core_reset_races``, which the frozen RTL fails.
