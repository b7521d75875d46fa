Integration
===========

dschubba-mig sits between the link layers of four hosts on the north side and
the DRAM controllers on the south side of the expander. It needs one core
clock, one APB clock, two resets, a fabric channel per host, and one memory
port for the page copy and one for the remap table. The pins, formats and
registers are given in the interface specification. These notes give what
the chip must provide around the block and how firmware drives it.


Clocks
------

``clk`` runs at 1.0 GHz and enters at the southwest corner, where the chip's
clock spine ends. Inside the block the insertion delay from the ``clk`` pin to
any flop or macro is at most 600 ps, and the skew across the partitions and
the top is at most 100 ps. Measured across both levels on the release build
(``make check-targets-eco`` after run 88, ``runs/release.rst``), ``clk``
reaches its 29,025 sinks in 381.0 to 428.1 ps, a skew of 47.1 ps, and
``pclk`` its 1,517 sinks in 213.5 to 229.2 ps, a skew of 15.7 ps. ``pclk``
runs at 100 MHz, asynchronous to ``clk``, and its period must be at least
eight ``clk`` periods. In scan shift both clocks run at 100 MHz. Both clocks
must run while their reset is asserted.


Resets
------

``rst_n`` resets the core domain and ``prst_n`` the APB domain. Both are
active low and may be asserted at any time without regard to the clock. Each
must stay low for at least 16 cycles of its clock. Either may be asserted
alone, and the interface specification gives what each does. ``test_mode``
must be 0 in function mode.

The neighbours on the host, fabric, copy and table ports must be reset by
``rst_n`` together with the block. After a core reset no completion, read
data or acknowledge may arrive for a request that was transferred before it,
because the block cannot tell an old answer from a new one. The block does
not accept host requests for at least 2,048 cycles after ``rst_n`` is
released, while it clears its caches.


Responders
----------

The memory behind the ``cp_`` and ``tbl_`` ports must meet these rules:

* Read data and write acknowledges return in the order of the accepted
  requests, one per request, at least one cycle after the request.
* The read data and acknowledge inputs have no ready. The block takes them in
  every cycle. Read data and a write acknowledge may arrive at the same edge.
* Table reads and writes are served in the order they were accepted across
  the two table channels.
* The table occupies 256 MB from the device page in ``TABLE_BASE``.

The fabric must return exactly one completion for each fabric request, in any
order, carrying the request's transaction id. The host must take its
completions. A fabric or host that holds completions back stalls the drain of
every move, because each move waits for the older requests of all four
ports.


Port budgets
------------

Every functional port is registered next to its pin inside the block. The
budget is the share of the clock period that the neighbour may use, measured
from the mean clock arrival at the block's port registers. It covers the
neighbour's launch and wire up to an input pin, or the wire from an output pin
to the neighbour's capture. The block is timed with a ``BUFx4_ASAP7_75t_R``
driving each input and 4 fF on each output.

==========================  ===========  ============================
ports                       budget       neighbour
==========================  ===========  ============================
hreq<i>, hcpl<i>            400 ps       host link layer i
freq<i>, fcpl<i>            550 ps       fabric channel i
cp\_, tbl\_                 500 ps       DRAM controllers
apb\_                       5 ns         APB requester, ``pclk``
scan and test, in shift     4 ns         tester
==========================  ===========  ============================


Outline and pin sides
---------------------

The block is a rectangle of 718.848 x 239.76 um. Its pins lie on these
sides and layers (read from the top's routed DEF, ``build/dmig_top/final.def``,
of the release build):

==========================================  ===============================  =====
pins                                        place                            layer
==========================================  ===============================  =====
hreq<i>, hcpl<i>                            north, over partition i, 0 to 3  M5
                                            west to east
freq<i>, fcpl<i>                            south, under partition i         M5
cp\_                                        south, southwest of the centre   M5
tbl\_                                       south, west of the centre        M5
clk, pclk, rst_n, prst_n                    southwest corner, south edge     M5
apb\_                                       west, near the southwest corner  M4
scan_en, test_mode, scan_in, scan_out       south, at the west end           M5
VDD, VSS                                    M9 straps over the whole height  M9
==========================================  ===============================  =====

Signals of the block route on M1 to M7. M8 and M9 carry power only, and the
block's supply pins are its M9 straps: 1.6 um wide over the whole height, a
VSS and a VDD strap in every 10.044 um. The block's static drop was judged
with every M9 strap fed, so the chip's grid must reach each of them. Of the
3% drop allowed on each rail, the partition uses 0.37% and the top 0.66% on
VDD and 0.68% on VSS, 1.03% and 1.05% in all, which leaves the chip about 2%
for its own grid and bumps. These figures rest on the memories' typical
views and are estimates.


Hand-off views
--------------

The Makefile builds these views from a clean checkout, for the top and for
the partition, before and after the late change:

=============  ==============================================================
view           content
=============  ==============================================================
GDS            layout with the kit's cells merged; the memories are empty
               cells of their own names, black boxes as the kit ships them
LEF            abstract with pins, obstructions and supply pins
Liberty        timing model of the partition at SS (0.63 V, 100 C), FF
               (0.77 V, 0 C) and TT (0.70 V, 25 C), each written in a
               session of its own
netlist        routed Verilog netlist
SPEF           extracted parasitics, one file a level that serves every
               corner: the kit has one set of extraction rules, which the
               sign-off command also applies to the slow and the fast corner
SDC            constraints, one file for function mode and one for scan shift
=============  ==============================================================

Timing of the top is reported flat across both levels with the parasitics of
both, and the partition budgets are handed over with it. The Liberty models
rest on the macros' typical view and their figures are estimates. Each set
carries a manifest with every file's size, checksum and the build file it
was copied from. The set after the late change is the one to integrate.


Four-way derivative
-------------------

Release 1.1 is the same block with four remap-cache ways in each port
(``REMAP_WAYS`` = 4) and the late change built in, so it needs no ECO set. Its
function, ports, registers, clocks, resets, responders and port budgets are
those above. Only the size of each port's remap cache differs, and firmware
sees no difference. It is built by ``make signoff-w4`` and handed off by
``make w4-handoff`` as one set (``build/w4/handoff/w4``), whose manifest is
``runs/handoff_w4.txt``.

The block is a rectangle of 760.32 x 253.26 um, with its pins on the same
sides and layers as in the table above (read from
``build/w4/dmig_top/final.def``). The partitions stand at a pitch of
171.072 um, so each host's and each fabric channel's pins lie over or under
its own partition, further east than in release 1.0. The M9 supply straps are
1.6 um wide, a VSS and a VDD strap in every 10.692 um. Of the 3% static drop allowed on each
rail, the partition uses 0.48% on VDD and 0.53% on VSS and the top 0.76% and
0.78%, 1.24% and 1.31% in all (runs 98 and 99), estimates that rest on the
memories' typical views. The block draws about 238 mW in the workload.

Measured across both levels (``make check-targets-w4`` after run 99),
``clk`` reaches its 29,417 sinks in 398.3 to 445.6 ps, a skew of 47.3 ps, and
``pclk`` its 1,517 sinks in 185.5 to 204.7 ps, a skew of 19.2 ps.


Firmware
--------

Bring-up
~~~~~~~~

1. Release both resets and poll ``STATUS`` until ``CORE_READY`` = 1.
2. Fill the remap table in device memory through the memory controller. The
   block has no path for firmware to write the table.
3. Write ``TABLE_BASE``, then ``CTRL`` with ``HOST_EN`` = 1 and ``IRQ_EN`` as
   wanted.
4. Poll ``STATUS`` until ``HOST_EN_ACTIVE`` = 1. The hosts can then send.

``TABLE_BASE`` is changed only with ``HOST_EN`` = 0 and no move queued or
running.

Moving pages
~~~~~~~~~~~~

1. Write ``CMD_SRC``, ``CMD_DST`` and the ``CMD_HPN`` register of each host
   in the move.
2. Write the host mask to ``CMD_PUSH``. A push that ends with ``pslverr`` was
   not queued. When the queue is full (``STATUS.CMDQ_FULL``), push again
   later.
3. Wait for the move on ``DONE_COUNT`` or on ``IRQ.DONE``. The interrupt is
   cleared by writing 1 to ``IRQ.DONE``.

Moves complete in the order pushed. The source and destination must differ,
and the destination must be mapped by no host. The mask names exactly the
hosts that map the source. Up to 8 commands can be queued while moves run.

After a core reset
~~~~~~~~~~~~~~~~~~

A core reset stops the hosts, abandons every queued or running move and
clears ``DONE_COUNT``. An abandoned move may have written the table entries
of some of its hosts and not the others. Firmware recovers as follows:

1. Poll ``STATUS`` until ``CORE_READY`` = 1.
2. If ``STATUS.ABANDONED`` = 1, read the table entries of every move that was
   pushed and not yet seen complete. A move has completed when each of its
   masked entries holds its destination or the destination of a later move.
   Deciding on the entries as read, and taking the moves from the newest to
   the oldest, write every masked entry of each other move back to its
   source with ``valid`` = 1, and push the move again if it is still wanted.
3. Write 1 to ``STATUS.ABANDONED`` to clear it.
4. Write ``CTRL`` with ``HOST_EN`` = 1 and poll ``HOST_EN_ACTIVE``.

The block copies ``TABLE_BASE`` to the core domain by itself after the reset,
and its caches start empty. They fetch the repaired entries.

After an APB reset
~~~~~~~~~~~~~~~~~~

An APB reset alone clears the registers and the command queue, while the
hosts keep running on the core copies of ``CTRL`` and ``TABLE_BASE``. Moves
that had been taken by the engine finish, uncounted, and ``CMD_PUSH`` is
refused until they have. Firmware writes ``TABLE_BASE`` and then ``CTRL``
with the values in use, since the next core reset copies both to the core
domain. It then reads the table entries of the moves it had pushed to find
which completed, and pushes the others again.


Limitations
-----------

The block to integrate is the one after the late change. The frozen design
has two hazards of the commit that the late change removes, and its tests do
not provoke either on purpose:

* A fill planned into the commit's write slot for the same page can install
  the old mapping in another way.
* A request that enters a port in the cycle in which it takes the commit can
  leave with the old device page after the copy, so a write sent then is
  lost.

Releases 1.0 and 1.1 also carry two faults of the register file that releases
1.0.1 and 1.1.1 remove: a push taken as a core reset arrives can be lost with
``STATUS.ABANDONED`` = 0, and a write of ``HOST_EN`` = 1 during the sweeps is
taken and restarts the hosts at ``CORE_READY``.

These weaknesses remain after the late change:

* Misses to different pages of one set that wait together take the same
  way, so only the page of the last fill stays cached and the others miss
  again. Answers are correct.
* Inside the block, the partition's inputs ``hcpl_ready`` and ``hreq_valid``
  pass through logic before their first flop. The block's own ports are
  registered, so the budgets above are not affected.
* Power, static drop and every path through a memory rest on the memories'
  typical-only views.
* The DRC deck checks a sample of windows in each run. Further draws have
  been run on the partition (``make drc-draws``), and some of its windows,
  over the memories or holding only fill and taps, have never been drawn
  (``runs/release.rst``).

What is signed off and what is still open is listed in the README.
