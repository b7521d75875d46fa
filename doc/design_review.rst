Design review
=============

The plan of dschubba-mig was reviewed against the requirements before design
work, by working concrete cases through it and recomputing its budgets. Only
faults that could be shown with a failing case were kept. A first round found
DR1 to DR13, and a second round on the corrected plan found R2-1 to R2-6.
Every fix below is part of the specification. Tests are named by their
``test=`` plusarg of the top testbench, whose twelve runs all pass on the
current RTL. The last column gives the state of each check on the current
design.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 25 18 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR1
     - The fence was compared at R0 while the epoch was taken at R5. A write
       to the page accepted one to four cycles before the fence passes the
       compare, takes the new epoch and reaches the fabric after the drain,
       racing the copy read, and its data is lost at the commit.
     - high
     - The epoch is sampled at R0 in the cycle of the fence compare and
       counted from there. A parked request gives its count back and takes
       the current epoch on replay.
     - pipeline model, ``test=dr1_fence_race``
     - The model passes with the ECO's fill drop and finds the race with
       the epoch taken at R5. The test passes.
   * - DR2
     - The drained flag was a plain level behind flop stages. Just after a
       bump the sequencer still sees the old drained for about four cycles
       and can copy while old-epoch requests are outstanding.
     - high
     - The drained report carries its epoch, and the sequencer waits for
       drained for the new epoch from all four ports.
     - message model, ``test=dr2_drain_epoch``
     - The model passes and finds the race with a bare drained level. The
       test passes.
   * - DR3
     - The single-port tag record needs a write and a read every cycle at
       full rate, which halves throughput.
     - high
     - A request and a completion in the same cycle share one access, the
       request taking the freed id and the write returning the old record.
       Free ids are part of host ready.
     - ``test=workload`` (1.0 request per port per cycle with a 128-cycle
       fabric round trip), ``test=dr3_txid_share``
     - Both pass. The workload measures 1.000 requests per port per cycle.
   * - DR4
     - A commit written at edge 3 collides with the read of the request in
       R0, and the old word read during the write is taken as a hit on the
       old page.
     - high
     - A scheduled read-slot bubble for every write. The commit is written at
       edge 5 in all four partitions, and write cycles count as contention.
     - assertion in ``dmig_broadcast`` that ``commit_done`` comes from all
       four ports in the same cycle, six cycles after the issue, armed in
       every run
     - The assertion holds in all twelve runs. Requests meet commits only in
       the random traffic of ``test=random``. There is no directed test of a
       request in each cycle around a commit.
   * - DR5
     - Two overlapped moves depend on each other. Move k+1 reads a page
       that move k is still writing, or both name one host page and k's
       commit releases k+1's fence.
     - high
     - The sequencer checks source, destination and host pages and runs
       dependent moves one after the other. Fences are released by slot.
     - message model, ``test=dr5_dependent_moves``
     - The model passes and finds the race without the dependency check.
       The test passes.
   * - DR6
     - A reset of one domain alone breaks the command path. The APB reset
       corrupts the command FIFO's Gray pointer and stale commands run, the
       core reset reruns popped commands and tears the done count, and the
       table base changes under a running move.
     - high
     - Each reset is synchronized into the other domain, and either clears
       both FIFO sides and the done counter. APB answers ``pslverr`` on
       queue and counter accesses while the core is in reset. Control and
       table base are copied by handshake and reset by ``rst_n`` only.
     - ``test=resets``, ``test=r2_reset_cases``
     - Both pass.
   * - DR7
     - Nothing clears the valid bits in the macro words. About 37% of random
       words decode as good or correctable. The first request can then hit a
       random dpn, and ``freq_valid`` is unknown in four-state simulation.
     - high
     - After a core reset every set of the ports (256 cycles) and of the
       second level (2048 cycles) is written with an invalid, correctly
       encoded entry before ready rises.
     - four-state run (``tests/xcheck``), netlist runs from random starts,
       ``test=resets`` (first access after reset)
     - The four-state run and ``test=resets`` pass. The netlist runs from
       random starts stopped on false assertion failures, described below.
       The RTL now passes from random and all-ones starts, and the netlist
       runs have not been repeated since the fix.
   * - DR8
     - A single register at each south pin cannot absorb back-pressure, so
       requests or completions are overwritten, an epoch count never reaches
       zero and the next drain hangs.
     - high
     - Every valid/ready interface across registered stages uses credits with
       a receiving FIFO sized for the round trip.
     - ``test=stalls``
     - Passes.
   * - DR9
     - With two fence slots the batch copy rate depends on outside latencies
       and falls well below 16 bytes per cycle. A batch target would then
       measure the memory model.
     - medium
     - The copy rate is defined per page stream of 256 beats, and the batch
       rate is reported with its formula.
     - ``test=workload``
     - Passes with 16.000 bytes per cycle in every page stream, and reports
       a batch rate of 11.3 bytes per cycle.
   * - DR10
     - An 800 um trunk of RVT clock buffers with the default clock-wire
       resistance takes 480 to 690 ps, over the 600 ps limit before the
       partition tree.
     - high
     - LVT or SLVT large buffers on M6 and M7 under a non-default rule, with
       that layer's resistance given to the tree builder, top sinks clocked
       from the trunk's far end, and a budget of 380 ps trunk, 170 ps
       partition and 50 ps margin.
     - clock-tree runs of each level (``runs/port_clock.rst``,
       ``runs/top_clock.rst``), insertion and skew measured flat on the
       routed levels (``runs/routed.rst``)
     - Met with the tree builder's own SLVT tree, without the planned trunk
       under a non-default rule. The partition's registers see 150.8 to
       164.4 ps and its macros 165.3 to 168.7 ps (170 ps). Flat, every sink
       is reached in 350.3 to 424.7 ps (600 ps) with a spread of 74.4 ps
       (100 ps). The macro figures are estimates. Sign-off's clock checks of
       the top have not been run.
   * - DR11
     - An outline at 52% of the first synthesis leaves no room for hold
       buffers at the macro inputs, taps, scan, the clock tree and repair.
       Placed utilization reaches 56 to 59%.
     - medium
     - The outline is sized at 52% of the expected placed area. With three
       ways this gave 153.792 x 77.76 um for the partition and 718.848 x
       239.76 um for the top. The routed partition came to 50.7% in it, so
       the die was narrowed to 150.336 x 77.76 um (52% routed).
     - ``tests/floorplan/check.tcl`` in CI (47% to 57% on the placed
       partition)
     - Passes in CI (47.9% at global placement). The partition came to
       48.8% placed (run 20) and 50.8% routed (run 28).
   * - DR12
     - An unmapped page has no way out, because only fabric completions
       make host completions. Its requests stay parked and sixteen of them
       stop the port.
     - medium
     - The port answers an unmapped page with a status 2 completion and no
       fabric request.
     - ``test=dr12_unmapped``
     - Passes.
   * - DR13
     - The kit's macro models OR the write data into the old word and read
       unknown when ``ce_in`` is low, and overwrites corrupt simulation data.
     - medium
     - Macro models written in the project, named as the macro models in the
       sign-off configuration.
     - every run of the top testbench, because the tag-record sharing
       relies on read-before-write
     - All twelve runs pass on the project's models. There is no separate
       unit test of the models.
   * - R2-1
     - A fill whose miss was sent before the fence lands after the commit's
       write cycle, when no fence blocks it, and installs the stale mapping.
     - high
     - A miss is flagged when a fence for its hpn arrives, and its fill is
       dropped. The waiting requests replay.
     - message model, ``test=r2_stale_fill``
     - The model passes and finds the stale fill without the miss flag. The
       test passes.
   * - R2-2
     - Two close misses to one page fill two ways, and the commit updates
       only the way found by the fence probe, and the other way keeps the old
       dpn.
     - high
     - One outstanding miss per hpn per port. Later requests wait for its
       fill, and a fill writes the way that already holds the tag.
     - pipeline model, ``test=r2_same_page_miss``
     - The model passes with the ECO's fill drop and finds two ways without
       one miss per page. The test passes.
   * - R2-3
     - A core reset alone loses the core copy of the table base while the
       APB register still shows it, and table fetches read the wrong place.
     - high
     - ``CTRL`` and ``TABLE_BASE`` are copied to the core domain again after
       every core reset, before ``CORE_READY`` rises.
     - ``test=r2_reset_cases``
     - Passes.
   * - R2-4
     - A core reset between the table writes of one move leaves two hosts on
       different copies of a shared page.
     - high
     - A core reset clears ``HOST_EN`` in both domains and sets
       ``STATUS.ABANDONED``. Firmware repairs the entries before it enables
       the hosts again.
     - ``test=r2_reset_cases``
     - Passes.
   * - R2-5
     - Table and copy responses to requests from before a core reset arrive
       after it and are taken as answers to new requests.
     - high
     - The memory, fabric and host neighbours are reset by ``rst_n`` with
       the block, and no answer to an older request arrives after the reset.
     - ``test=r2_reset_cases``
     - Passes.
   * - R2-6
     - After an APB reset alone, a move taken before the reset finishes and
       is counted as the completion of a command pushed after it.
     - high
     - Moves running at an APB reset are not counted, and ``CMD_PUSH`` ends
       with ``pslverr`` until they have finished.
     - ``test=r2_reset_cases``
     - Passes.

The runs themselves found three faults that the review had not. The first
top testbench runs measured a hit at 8 cycles against the limit of 7, because
the way macros take their address, enable and data from an input register
beside each macro, which the planned stage count left out. The read-data
register was dropped and the SEC-DED word is decoded straight from the macro
output into the correction register, which gives 7 cycles again. The
workload then measured 0.83 requests per port per cycle, because each credit
loop between partition and top takes about five cycles and held 4 credits.
The loops now hold 8, and the workload measures 1.000. Netlist runs from
random flop states failed on the top's credit assertions two cycles in,
before the reset had reached the checking unit. The assertions are now
armed only after their reset has been held for eight cycles.

The collision of a fill and a commit to one set in the same cycle is not a
finding. It is the late change, which went in as an ECO on the routed
partition (``runs/eco.rst``). Its directed tests in ``tests/eco`` fail on the
frozen RTL and pass on the patched copy.
