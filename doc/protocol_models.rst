Protocol models
===============

The move protocol and the port's request pipeline are model-checked in
Murphi. Two models are kept in ``model/``, each at the smallest size at which
requests collide. ``migration.m`` is the message model of the sequencer, the
second level and two ports. ``pipeline.m`` is one port's request pipeline,
cycle by cycle. Both are checked with rumur, which translates a model to C.
The C is compiled with ``cc -O2 -mcx16`` and run with four threads.

Every design choice that a model depends on is a constant at the top of the
model, set to the specified behaviour. ``model/check.sh`` runs one model with
some of these constants changed and checks the outcome. A variant with a
changed rule must report its own counterexample, so a model that has lost the
power to find it fails as well. The message model of the specified design
must pass. The pipeline model of the specified design must report the late
change, and pass with the ECO's fill drop.


Message model
-------------

The message model contains the sequencer with two moves, two ports with two
fence slots each, two host pages, five device pages, the 2-bit epoch starting
at 3 (so the rotation wraps), the remap table in device memory with its
in-order read and write queue, and the second level. Each port takes two host
requests. A port's remap cache is two ways per host page, so a stale fill can
sit beside the committed entry.

The messages are the fence with its epoch bump, the drain report with its
epoch, the copy read and the copy write with its acknowledge, the table write
and its acknowledge, the second-level update, the commit broadcast with the
fence release by slot and the commit acknowledge, the misses and the fills.
Each port's fences and commits travel in one ordered queue, and its misses and
fills in miss order. A message that its receiver does not expect in its state
is an error. The steps of a port are the R0 step (fence compare, epoch sample
and count, or parking), the R4 step (lookup, and either the fabric request or
parking with a miss), the replay of a parked request, and the fabric
completion, which gives the count back and lands the access in device memory.

Two scenarios are explored from reset. In the independent one, page 0 of both
hosts moves from device page 0 to 1 and page 1 of host 0 alone moves from 2
to 3, so the moves overlap and host 1 sees a fence with ``fence_en`` = 0. In
the chained one, page 0 moves from 0 to 1 and then from 1 to 3, so the second
move depends on the first through both its source and its host page.

The model checks:

* ownership: a request that reaches the fabric carries the device page that
  its host page maps at that moment, and outside a fence no way holds an
  entry that differs from the committed mapping;
* data: every access lands in device memory before the copy reads its page,
  and no access lands in a destination page before the copy has written it,
  so every write accepted before the fence is in the destination after the
  copy (the check is on reads and writes alike);
* order: a request never reaches the fabric before an older request of the
  same host to the same host page;
* deadlock: no reachable state stops short of the end, and from every state
  the end (both moves done, every request completed) can still be reached.


Pipeline model
--------------

The pipeline model is one port at cycle level. One rule fires per clock cycle,
with that cycle's inputs as its parameters: a host request, a fence, a commit,
a fill (with its mapping old or new), a fabric completion and the
second-level update. The port has the stages R0 to R5, a hold queue of two
entries, the per-epoch in-flight counters with the 2-bit epoch starting at 3,
two fence slots with the way found by the probe, a miss queue of two entries
with the fence flag of each miss, the scheduled writes of fills, commits and
probes, and two ways of one set. The host sends three requests to pages 0
and 1. Page 2 occupies the second way at reset and is never requested, so a
fill needs the victim pointer. The first move fences page 0 and the second
page 1.

The timing follows the plan. The fence compare, the epoch sample and the count
are at R0. Fills, commits and probes reach the port three cycles before they
use the way macros, and the port keeps R0 empty in the cycle before, so no
way read meets a write. A fill is chosen its way when it arrives, and a commit
writes the way that the fence probe found. A fill's round trip is at least
four cycles after the miss is registered. The drain report is registered. The
sequencer fences no sooner than four cycles after the last fence or commit and
only after the previous move's drain has been seen, commits in order after its
own drain and the second-level update, and delivers a fill that was read
before the update no later than the cycle of the commit.

The model checks that the drain report is never true for the current epoch
while a request that passed R0 before the latest fence is still in the
pipeline or the fabric (DR1), that requests to one page reach the fabric in
arrival order, that a request reaching the fabric carries the current mapping,
that no page occupies two ways, that no way is read in a write cycle and that
the hold queue never overflows, and deadlock freedom as in the message model.


Running the models
------------------

``make model`` runs both models and every variant. It is not part of CI. Each
check is limited to 300 s and fails on a time-out, on a missing state count,
on an error that the variant does not expect, and on a variant whose
counterexample is not found. Scratch files go to ``build/model``.

.. list-table:: Results of ``make model`` (4 threads)
   :header-rows: 1

   * - run
     - changed constants
     - outcome
     - states
     - time (s)
   * - migration
     - none
     - pass
     - 2,055,387
     - 125
   * - migration_drain_level
     - ``DRAIN_EPOCH`` = false
     - copy reads the source while a request to it is outstanding
     - 469
     - 0
   * - migration_no_dependency
     - ``DEPENDENT_MOVES`` = false
     - copy reads a page before its own copy was written
     - 270,848
     - 3
   * - migration_fill_in_pipe
     - ``FILL_AFTER_PIPE`` = false
     - request overtakes an older request to the same page
     - 1,829
     - 0
   * - migration_late_change
     - ``FILL_FLAG`` = false, ``FILL_BEFORE_COMMIT`` = true
     - cache disagrees with the owner
     - 596,977
     - 5
   * - migration_late_change_eco
     - as above, ``ECO_DROP`` = true
     - pass
     - 2,052,357
     - 111
   * - migration_stale_fill
     - ``FILL_FLAG`` = false, ``ECO_DROP`` = true
     - cache disagrees with the owner
     - 900,975
     - 8
   * - pipeline
     - none
     - a page occupies two ways (the late change)
     - 13,546
     - 0
   * - pipeline_eco
     - ``ECO_DROP`` = true
     - pass
     - 50,466
     - 28
   * - pipeline_flag_new_miss
     - ``FLAG_NEW_MISS`` = true
     - pass
     - 46,807
     - 29
   * - pipeline_epoch_at_r5
     - ``EPOCH_AT_R0`` = false, ``ECO_DROP`` = true
     - drain reported while an older request can still leave
     - 3
     - 0
   * - pipeline_close_misses
     - ``ONE_MISS_PER_PAGE`` = false, ``ECO_DROP`` = true
     - a page occupies two ways
     - 3,011
     - 0

The whole of ``make model`` took 8 minutes 37 seconds, translation and
compilation included. The state counts of the runs that stop at a
counterexample, and the lengths of their traces given below, vary from run to
run, because the four threads reach a counterexample in a different order. The
passing runs spend most of their time on the reachability check of the end
state.


Findings
--------

The first list gives what the plan left open and how the models settle it.
The second gives every counterexample found. Each item ends with the directed
test that the top testbench runs for it.

Decisions
~~~~~~~~~

#. A request whose R4 lookup misses while its page is fenced parks for the
   fence and sends no miss, because its fill could only be stale.
   Test ``fence_pipe_miss``: a read to an uncached page enters one to three
   cycles before the fence arrives; no ``miss_valid`` for that hpn appears
   until the commit, and the read after the commit goes to the destination.
#. A fill is dropped when its miss was flagged or its page is fenced in its
   write cycle. A fence flags every registered miss of its page and every
   fill of that page already in the write path. The release by the commit in
   the same cycle counts as released, as the plan states.
   Test ``r2_stale_fill``: a miss outstanding at the fence, its fill returned
   before, in and after the commit's cycle; the cache never returns the old
   device page after the commit.
#. A fill's way is chosen when the fill arrives, and the commit writes the
   way found by the fence probe. When both write the same way in one cycle,
   the commit wins and the fill is lost. The commit can also overwrite a
   page that a fill put into the probe's way after the probe, which costs
   one more miss and nothing else.
   Test ``commit_evicts_fill``: a fill to another page of the set between
   the probe and the commit; that page misses once more and returns correct
   data.
#. The sequencer accepts a drain report only with ``drained_epoch`` equal to
   the move's epoch, so it must see the report before it fences the next
   move, which moves the port's epoch on. The plan's overlap (the next fence
   after the copy read) meets this.
   Test ``dr2_drain_epoch``: two independent moves back to back with slow
   fabric completions; the second fence comes after the first drain.
#. With the 2-bit epoch, "older than e" means every epoch other than e. This
   is safe because at most two moves are open, so at most three epochs hold
   counts, and a port never enters an epoch whose counter is not zero. Both
   models check that at the wrap from 3 to 0.
   Test ``epoch_wrap``: five moves in a row with requests in flight at every
   fence.
#. Requests to one page stay in order with the plan's R0 rule alone (a new
   request whose page matches a parked entry parks behind it), and R4 needs
   no compare of hits against parked entries. A fill is written three cycles
   after it reaches the port, which is no less than the distance from R1 to
   R4, so a request that followed a missing one into the pipeline has read
   the ways before the fill is written, misses and parks behind it. The
   parked request therefore never replays behind a younger request to its
   page. The message model, in which a fill can land at any time, shows the
   overtaking otherwise, so a shorter write path would need the replay to
   wait until no younger request to its page is between R0 and R4.
   Test ``replay_order``: three requests to one uncached page on consecutive
   cycles with the fill at its earliest; they reach the fabric in arrival
   order.
#. Host ``ready`` for the next cycle is low when the hold queue and R0 to R4
   together hold as many requests as the hold queue has entries, when the
   way macros are written in the cycle after next, or when a parked request
   can replay. A transfer taken while ``ready`` was high always enters R0,
   and the replay waits for the next cycle.
   Test ``replay_priority``: a host request stream to one page across a
   commit; parked requests leave before every newer one.
#. Moves are dependent when the source or destination of one equals the
   source or destination of the other, or when a host in both masks names
   the same hpn. The dependent move is fenced only after the commit of the
   one before it.
   Test ``dr5_dependent_moves``: chained moves A to B and B to C, and two
   moves of one host page; data at C equals the last write to the page.

Counterexamples
~~~~~~~~~~~~~~~

#. Drain report without its epoch (DR2, message model, 6 steps). Right after
   the fence the sequencer still sees the old drained level, and the copy
   reads the source while a request to it is in the fabric.
   Test ``dr2_drain_epoch``: 40 requests of the old epoch outstanding at the
   fence with slow fabric completions; no copy read before the last of them
   completes.
#. Dependent moves overlapped (DR5, message model, 14 steps). The second
   move of the chain reads page B before the first has written it.
   Test ``dr5_dependent_moves`` (as above).
#. Replay behind a younger request (message model, 9 steps, only with fills
   faster than R1 to R4). The first request misses and parks, the fill
   lands, the parked request replays behind a younger request to the same
   page that is still in the pipeline, and the younger one leaves first.
   Test ``replay_order`` (as above).
#. Fill in the commit's write cycle with the plan's fill rule (message model,
   40 steps). A fill read before the second-level update is not flagged,
   passes the released fence in the commit's cycle and puts the old device
   page into the other way. The ECO's compare against the commit removes it.
   Test ``late_fill_commit``: as in the next item.
#. Stale fill after the commit with the plan's fill rule and the ECO's drop
   (message model, 38 steps). The fill arrives after the commit, sees no
   fence and installs the old device page. The fence flag on the miss
   removes it, so the ECO alone is not enough.
   Test ``r2_stale_fill`` (as above).
#. The late change in the specified port (pipeline model, 27 cycles). A
   request to an uncached page is in R4 in the cycle the fence arrives. Its
   miss is registered at the end of that cycle, so the fence finds no miss
   to flag and R4 saw no fence. The stale fill reaches the port in the
   commit's cycle, is written in the commit's write cycle past the released
   fence, and lands in the victim way beside the committed entry. The page
   then holds the old and the new device page in two ways. The ECO's drop
   removes it, and so would flagging a miss raised in the fence's own cycle.
   Test ``late_fill_commit``: a request to an uncached page reaches R4 in the
   fence's arrival cycle, and the table read is delayed so that its fill
   reaches the port in the commit's cycle; after the commit, no request
   reaches the source page (fails before the ECO, passes after).
#. Epoch sampled at R5 (DR1, pipeline model, 1 cycle). A request in R0 when
   the fence arrives is not counted yet, and the port reports drained for
   the new epoch at once.
   Test ``dr1_fence_race``: a write to the page in each of the four cycles
   before the fence arrives, then a read after the commit returns the data.
#. Two close misses to one page (R2-2, pipeline model, 14 cycles). Without one
   outstanding miss per page, two misses a cycle apart bring two fills that
   choose their ways before either is written, and the victim pointer puts
   the page into both ways.
   Test ``r2_same_page_miss``: two requests to one uncached page on
   consecutive cycles with a full set; one ``miss_valid`` only.

Open question
~~~~~~~~~~~~~

A fence and a fill that reach a port in the same cycle put the fence probe's
read and the fill's write into one cycle of the way macros. The pipeline
model avoids this by having the top never send both to a port in one cycle.
Either the top holds the fill for a cycle or the port delays the probe. The
choice belongs to the interface between the top and the port and is not yet
made.


What the models leave out
-------------------------

The message model is untimed: every step can happen between any two others,
except for the two timing facts stated as constants (a fill never lands
while a request that entered the pipeline behind its miss is between R1 and
R4, and, in two variants, a stale fill never arrives after the commit). It
has two ports, not four, and the ports do not commit in the same cycle. The
cycle-level same-cycle case is therefore only in the pipeline model.

The pipeline model has one set, three requests and two moves with fixed
pages. It has no fabric back-pressure, output queue, transaction ids, tag
record, ECC errors, unmapped pages, resets, reset sweep or ``commit_en`` = 0.
The second level is reduced to the choice of an old or a new mapping in each
fill. Neither model has more than two requests per port in flight, so the
16-entry hold queue and the 256 transaction ids are checked only for their
rules, not their depth.
