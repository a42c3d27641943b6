Akermanite-FQ protocol models
=============================

The request, merge, fill and wake-up protocol of the fill queue, with the way
grant and the install done that it exchanges with the tag pipeline, is
checked by two Murphi models with the rumur model checker. The message model
(``murphi/fq_messages.m``) lets the tag pipeline, the fill queue, the data
banks and the mesh stop exchange messages over one-place links in any
interleaving, and treats a message that its receiver does not expect in its
present state as an error. Its tag pipeline holds the tags of one set, so that
a line can be hit, evicted and installed. The pipeline model
(``murphi/fq_pipeline.m``) steps the lookup stage, the mesh stop request link,
the fill path, the way requests and the waiter path once per ``clk`` cycle,
with the tables of the plan, and applies only the stalls and bypasses that the
plan and the specification state. Both models check ownership, data, order and
deadlock at the smallest sizes at which requests collide.

The models were written at the same time as the RTL of the fill queue, not
before it, and were run against the specification only. The way request and
grant, the install done and the release four cycles after it were likewise
added to both models alongside the RTL change that brought them in, not
before it. The findings went into the specification and the testbench, and
the RTL was checked against them by the testbench, not by the models.

``make model`` builds each model into ``build/model/``, runs it, and then
runs the fault cases described below. It is not part of CI. The run fails on
any error, on a cover that is never reached, on an unproved liveness property
and on a run longer than 300 s.

Message model
-------------

The model has these agents:

* Tag pipeline. Two requesters each read the tags for a line. A hit is served
  at once. A miss waits in the tag pipeline for any number of steps, and is
  then either offered as a demand or sent back through the tag lookup. After
  a retry the demand goes back through the tag lookup. A prefetcher offers a
  prefetch for any line that misses in the tags. Way requests are taken in
  order, and each grant evicts the line in an unreserved way and reserves
  that way until the install notice for the new line. The install notice
  writes the tag. The install done for a notice is raised once no request
  for that line that read the tags before the install is still waiting to be
  transferred. Wake-ups are taken at any time.
* Fill queue. Entries with phase (read queued, presented, sent, filling,
  closed, written), line, prefetch and promoted flags, an ordered waiter list,
  way request progress and granted way, and notice, done and wake-up
  progress. A promotion queue, the beat-0 register, the lines waiting for a
  way request, the order of closed lines, the order of written lines, and the
  open flag that gates allocation after a core reset. The choice among waiting
  reads of one class is free.
* Mesh stop. One record per id (pending, first beat sent, second beat sent,
  returned). It returns each line as two consecutive beats and the lines of
  different reads in any order. It ignores a promotion for a read whose data
  has started, and drives ``ms_idle`` high when no read is pending or
  returning.
* Data banks, which take a line write at any time and keep, per way, the line
  whose data was written there.
* Core reset, possible in any state. The fill queue and the tag pipeline lose
  their state, the mesh stop keeps its reads, reserved ways are freed, and
  every miss the tag pipeline held or whose wake-up was lost goes back through
  the tag lookup. Valid tags are kept.

Every allocation of an entry carries a ghost epoch through its read, its
promotion and its beats, so a message left over from an earlier use of the
same entry is recognized. These messages are errors:

.. list-table::
   :header-rows: 1

   * - receiver
     - unexpected message
   * - fill queue
     - a beat that breaks the expected order while the queue is open
   * - mesh stop
     - a read for an id whose read is outstanding, a promotion for an id
       without a read, a promotion carrying another allocation of the entry
   * - data banks
     - a line whose data came from another read, a low-priority flag that
       does not match the merges, a line written into a way that the tags
       still show valid
   * - tag pipeline
     - a wake-up for a requester not waiting on that line, a wake-up or an
       install notice before the line's data-bank write, an install notice
       naming a way that is not reserved or does not hold the line, a way
       request that the queue did not present

Pipeline model
--------------

One rule firing is one cycle. The rule's parameters are the inputs of that
cycle: a demand and a prefetch in the lookup stage (each to any line, or
none), ``ms_req_ready``, a beat from the mesh stop (beat 0 of any read
outstanding, or beat 1 of the read in progress), ``db_wr_ready``,
``tp_fill_ready``, ``tp_wake_ready``, and one choice for ``tp_way_ready``,
``tp_grant_valid`` and ``tp_fill_done``. Every other value is a register that
the rule writes from the values of the cycle before, as the RTL will. The
tag pipeline grants the lowest way that it has not reserved, in a cycle after
the way request transfer, and raises each install done in a cycle after its
``tp_fill`` transfer. With ``TAG_INPUTS`` at 1, ``tp_way_ready`` is high and
every grant and done comes in the first cycle that allows it. With 8, each of
the three is free in every cycle.

.. list-table::
   :header-rows: 1

   * - table
     - contents
   * - entries
     - phase, line, prefetch and promoted flags, waiter count, closed to
       merges, read presented, promotion (none, queued, presented), granted
       way, completion progress, install done, cycles left before release
   * - free list
     - entry numbers in release order, the demand taking the head and the
       prefetch the next one
   * - issue
     - the ``ms_req`` register, loaded from demand reads, then promotions,
       then prefetch reads
   * - promotion queue
     - one bit per entry
   * - fill path
     - beat-0 register, fill buffer word per entry, order of lines in the
       buffer, drain read register, data-bank output register with the
       bypass from beat 1
   * - way requests
     - lines after beat 0 without a way request, in line order, the
       ``tp_way`` register, way requests waiting for their grant, install
       notices waiting for their done
   * - completion
     - written lines in order, install notice register, wake register with
       the records of one line
   * - waiters
     - four macros with slot k of entry e in macro (e + k) mod 4, the waiter
       write register behind the lookup, the write buffer
   * - mesh stop
     - one record per id, as in the message model
   * - tag pipeline
     - per way, the entry it is reserved for, and the entry whose data the
       data banks hold there

Requester records are tags that name the entry and the slot, so a wake-up
carrying a stale or misplaced record is seen. A released entry's waiter and
fill buffer words are made undefined, and reading an undefined value is an
error in rumur, so a read of a slot that this allocation never wrote fails.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 14 50 18

   * - group
     - property
     - model
   * - ownership
     - at most one entry per line in flight
     - both
   * - ownership
     - no line fetched from memory while the tags hold it, so a demand or
       prefetch that read the tags before the install never allocates a
       second entry for the line
     - message
   * - ownership
     - the free list holds exactly the free entries
     - pipeline
   * - data
     - each waiter woken exactly once, after the line's ``db_wr`` transfer,
       and no wake-up for a requester that did not merge
     - both
   * - data
     - wake-ups carry the waiter's own record, in the order the waiters
       were added, and no entry is released with a waiter not woken or a
       waiter write pending
     - pipeline
   * - data
     - the line written holds the data of this entry's read, and
       ``db_wr_low_pri`` is set exactly when the entry came from a prefetch
       and no demand merged
     - both
   * - data
     - a line is written only into the way granted to it, never into a way
       that the tags still show valid, and the install names the way that
       holds its data
     - both
   * - data
     - every valid tag's way holds the data of its line, and no line is
       valid in two ways
     - message
   * - order
     - lines reach the data banks in beat-1 order, and notices and
       wake-ups follow in that order on each link
     - pipeline
   * - order
     - no waiting message of a higher class is passed over when the
       ``ms_req`` register is loaded
     - pipeline
   * - order
     - no promotion presented later than the cycle after beat 0
     - both
   * - order
     - at most one promotion per allocation
     - pipeline
   * - order
     - no entry released while a promotion for it is queued or presented
     - both
   * - order
     - no release point before the line's install done
     - pipeline
   * - order
     - no read for an id whose read is outstanding
     - both
   * - order
     - no beat of a read sent before a core reset taken by a new entry
     - message
   * - deadlock
     - from every reachable state a state can be reached in which every
       entry is free, every waiter write is done and every requester is
       served
     - both

The deadlock property is a rumur liveness property (from every state the
condition is reachable). Under peers that eventually answer (the mesh stop
returns every read, the tag pipeline grants every way request and answers
every install notice, and the data banks and the tag pipeline eventually
raise ready), this is the usual Murphi form of "every demand is eventually
answered and every allocated line is eventually released". Covers confirm
that the cases of interest are reached, among them a demand merging in the
lookup after beat 1, a retry for a closed entry, for full waiter slots and
for no free entry, a prefetch retried by the reserve, a promotion queued,
cancelled, and sent after beat 0, a read moving to the demand class, the
bypass and the fill buffer path, a waiter write held behind a read, a
release waiting for a presented promotion, two entries released in one
cycle, a grant before beat 1, a grant that evicts a line whose entry is still
in flight, a demand that read the tags before the install and is transferred
after it, a demand retried and a prefetch dropped after the install, and a
prefetch dropped in the last cycle before its entry is free.

Sizes and runs
--------------

Two entries and three lines are the smallest sizes at which the queue fills,
a prefetch meets the reserve, and two lines complete together. One way is
enough for a grant to evict a line that was installed by the queue, and two
ways let two reserved lines be told apart. Each run is a copy of a source
file with its constants changed by ``make``, and a run that cannot reach a
cover drops it.

.. list-table::
   :header-rows: 1

   * - run
     - entries
     - lines
     - ways
     - slots
     - ``RESERVE``
     - tag pipeline timing
     - liveness
     - states
     - rules fired
     - time (s)
   * - ``fq_messages``
     - 2
     - 3
     - 1
     - 2
     - 0
     - free
     - yes
     - 2,970,252
     - 20,172,063
     - 94 to 105
   * - ``fq_messages_2ways``, no core reset
     - 2
     - 3
     - 2
     - 2
     - 0
     - free
     - yes
     - 3,685,440
     - 21,381,015
     - 154 to 165
   * - ``fq_pipeline``
     - 2
     - 3
     -
     - 2
     - 0
     - earliest
     - yes
     - 51,135
     - 2,816,752
     - 107 to 126
   * - ``fq_pipeline_tag``
     - 2
     - 2
     -
     - 2
     - 0
     - free
     - yes
     - 59,175
     - 2,833,353
     - 161 to 172
   * - ``fq_pipeline_4slots``
     - 2
     - 3
     -
     - 4
     - 0
     - earliest
     - no
     - 239,443
     - 15,227,376
     - 90 to 103
   * - ``fq_pipeline_3x2``
     - 3
     - 2
     -
     - 2
     - 1
     - earliest
     - no
     - 152,963
     - 4,717,413
     - 36 to 37

The verifiers are built by rumur 2025.02.02 with ``--pack-state off`` and
four threads, and compiled with ``-O2 -mcx16``. The times are those that the
verifiers report over several runs on the project machine while other jobs
loaded it. A whole ``make model``, fault cases included, took 16 to 17
minutes.

Most of each run with liveness is the liveness pass, which rumur does on one
thread and which re-expands every state not yet proved. That pass would take
far beyond 300 s for the four-slot and three-entry runs, so they check safety
and covers only, and the liveness pass runs at two slots.

At the old sizes, and with the tag pipeline answering at once, the pipeline
model grew from 39,679 states to 239,443, mostly from the four cycles that an
entry now stays in flight after its release point. The design's four waiter
slots therefore moved from the main run to ``fq_pipeline_4slots``.

Results
-------

All properties hold at these sizes, with the decisions below. The models
found these things that the plan or the specification did not settle.

* **Low-priority flag on the bypass.** The plan sends a line straight into
  the data-bank output register in beat 1's cycle b, so ``db_wr_valid``
  could rise in b + 1. A demand accepted in cycle b may still merge, but its
  lookup is in b + 1, too late for a registered ``db_wr_low_pri``. The line
  then goes to the data banks at low priority although a demand merged,
  which breaks the rule of the specification, section "Fills and
  completion". Fault case ``fq_pipeline_early_bypass`` shows it. The model
  loads the line in cycle b but presents it from b + 2, taking the flag at
  the end of b + 1 from the promoted flag and the merge of that cycle. The
  write also waits for the grant, so the shortest trace has the grant arrive
  between the two beats.
* **Releases per cycle.** The plan allows one release per cycle, but the
  release rule of the specification fixes the cycle. One transfer on each of
  ``tp_fill_done``, ``tp_wake`` and ``ms_req`` can bring three entries to
  their release point in the same cycle. Fault case
  ``fq_pipeline_one_release`` shows two entries at their release point
  together, after which a single release port frees one of them a cycle
  late. The model releases every entry whose four cycles have passed, so the
  free list must take up to three entries per cycle.
* **Meaning of** ``ms_idle``. The specification does not say whether a read
  whose beat 1 waits on ``ms_fill`` while the core is in reset is still
  outstanding. If the mesh stop drops ``ms_idle`` only until the beat is
  presented, the queue opens and takes the stale beat 1 as an order error
  (fault case ``fq_messages_idle_at_last_beat``). The model keeps a read
  outstanding until its beat 1 transfers.
* **Replay of a retried demand.** The specification lets the tag pipeline
  raise ``tp_fill_done`` once every request that read its tags before the
  install has been transferred. A demand that was transferred before the
  done and then retried has been transferred, so if its replay skips the
  tag lookup it reaches the queue after the release and fetches the line
  again, although the tags hold it (fault case
  ``fq_messages_replay_without_lookup``). The model sends every retried
  demand back through the tag lookup. The specification must say so, or
  count a retried demand as not yet transferred.
* **Which requests hold back the done.** The model's tag pipeline holds back
  the done only for requests to the installed line, which is less than the
  specification asks, and all properties still hold. A tag pipeline that
  tracks every request in flight meets the rule with margin.
* **Write buffer.** In the pipeline model a completion read wins its waiter
  macro, and a waiter write that meets it waits in a one-place buffer. With
  the decisions below no completion read ever needs forwarding from the
  buffer or from a write in the same cycle, and one place was always enough
  at the models' sizes. The plan now lets the buffered write go ahead of the
  read, which bounds the buffer at one write by construction. That order is
  not modelled.

The models measure no throughput. The original waiter mapping of fault F4 of
the design review (every entry's slot k in macro k) passes the pipeline model,
since it costs bandwidth and not correctness, and is left to the sustained
all-miss bench run.

Decisions
---------

These choices are not stated by the specification or the plan, and the
models depend on them:

* The bypass presents a line two cycles after its beat 1, as above.
* Up to three entries are released in one cycle and appended to the free
  list in ascending entry number.
* A beat-1 write into the fill buffer wins over a drain read of the same
  cycle, because ``ms_fill_ready`` cannot fall. A drain read is started only
  when the output register is free at the end of that cycle, and its data
  reaches the register one cycle later.
* The waiter slots of one line are read at once, at the earliest in the
  cycle after the line's ``db_wr`` transfer and only while the wake register
  is empty. A line without waiters skips the read. The one-cycle latency of
  the waiter macros is not modelled, since no write can reach a slot after
  its read.
* Waiter writes forwarded into a completion read are dropped from the write
  buffer, since the slots are dead once read. The buffer drains oldest first,
  one write per macro per cycle, into macros that no read uses.
* Within an issue class the pipeline model takes the lowest entry number,
  while the message model takes any.
* A merge queues a promotion when the entry's read was presented before the
  lookup cycle or is chosen for presentation in that cycle, which is the
  specification's "first presented in cycle d + 2 or earlier".
* A read stays outstanding, and ``ms_idle`` low, until its beat 1 transfers.
* The way request of a line is presented from the cycle after its beat 0 and
  held until it transfers. The granted way is kept per entry, and
  ``tp_fill_way`` and ``db_wr_way`` both come from it.
* A line takes the bypass, or is drained into the output register, whether
  or not its grant is in, and waits there for it. ``db_wr_valid`` rises in a
  cycle after the grant. A design that takes the bypass and drains only
  granted lines gives the same order at the ports, and was not modelled
  because it made the free-timing run too long.
* The tags change at the ``tp_fill`` transfer. A tag lookup in a later step
  hits the line, and one before it is a request that read the tags before
  the install.
* A retried demand goes back through the tag lookup, as above.
* After a core reset the tag pipeline replays the misses whose wake-ups were
  lost, and keeps the lines its tags hold. The specification only says that
  wake-ups are lost and reserved ways are freed.

What the models leave out
-------------------------

* The pollution filter, eviction and use reports, the counters, throttling,
  the control domain and the registers. The filter never drops a prefetch,
  and no insertion stalls admission.
* The port registers in front of the lookup stage. The tag pipeline may offer
  any demand and any prefetch in every cycle and both ports are always
  ready, so feeding the lookup stage directly gives the same sequences of
  lookups. Answers on ``tp_drsp`` and ``tp_prsp`` are outcomes without timing.
* The four cycles after the release point. Without port registers and filter
  stalls the pipeline model cannot show that a prefetch transferred in the
  cycle of the install done is looked up within four cycles. It keeps the
  entry in flight for those cycles and checks that the release point is not
  before the done. The message model has no cycles, so there the release
  waits until no request for the line is on either link. That it is four
  cycles rests on the arithmetic of the specification, section "Prefetch
  admission".
* Line data and addresses. Lines are two or three symbolic values, and data
  is a tag naming the read or the line that produced it. The tags have one
  set of one or two ways, and nothing but the queue's own grants evicts a
  line.
* Reset in the pipeline model. Core reset is modelled only in the message
  model, which has no cycle timing, and only in its one-way run. Cycle-level
  cases, such as the merge of a demand accepted in beat 1's cycle, are
  checked only without reset, and the first cycle after a reset is not
  modelled. The message model resets the tag pipeline and the queue in one
  step, so the stray grants and install dones that the specification allows
  around a core reset are not modelled.
* Sizes. Two or three entries stand for 32, two requesters for any number,
  and ``RESERVE`` is 0 or 1 instead of its reset value of 4. Three entries
  released in one cycle need three lines in flight and are shown by argument
  only. The liveness property is proved at two waiter slots and two entries
  only, and with free tag pipeline timing only at two lines.

Fault cases
-----------

Each case is a patch in ``tests/cases/`` applied to a copy of a model in
``build/model/``, with the error it must produce on its first line.
``make model-faults`` runs them on one thread, so that each gives the same
shortest trace, and prints the trace as one line per step.

.. list-table::
   :header-rows: 1
   :widths: 26 38 26 10

   * - case
     - change
     - error found
     - steps
   * - ``fq_pipeline_no_close``
     - entries are never closed to merges (fault F2)
     - ``db_wr_low_pri`` does not match the merges
     - 8
   * - ``fq_pipeline_early_bypass``
     - the bypass presents the line in the cycle after beat 1
     - ``db_wr_low_pri`` does not match the merges
     - 8
   * - ``fq_pipeline_one_release``
     - one release per cycle
     - entry still in flight five cycles after its release point
     - 17
   * - ``fq_pipeline_release_at_notice``
     - the release point counts the ``tp_fill`` transfer instead of the
       install done
     - release point before the install done
     - 10
   * - ``fq_messages_no_cancel``
     - no cancel at beat 0, and release ignores queued promotions (fault F5)
     - promotion presented after its cancel point
     - 10
   * - ``fq_messages_no_idle_wait``
     - the queue opens at once after a core reset (fault F6)
     - beat 0 not expected
     - 8
   * - ``fq_messages_idle_at_last_beat``
     - ``ms_idle`` rises once beat 1 is presented
     - beat 1 not expected
     - 10
   * - ``fq_messages_release_at_notice``
     - the entry is released after its install notice, without waiting for
       the done
     - line fetched again while the cache holds it
     - 19
   * - ``fq_messages_write_before_grant``
     - the line is written with the way of the latest grant, without
       waiting for its own
     - install names a way that does not hold the line
     - 25
   * - ``fq_messages_replay_without_lookup``
     - a retried demand is replayed without a new tag lookup
     - line fetched again while the cache holds it
     - 22

In ``fq_messages_release_at_notice`` a demand reads the tags first and waits.
A prefetch to the same line fills and installs it, the entry is released on
the notice, and the waiting demand then allocates the line again. In
``fq_messages_write_before_grant`` two lines return back to back and the
second is written over the first in the way granted to the first, so the
first install names a way that holds the other line. In
``fq_messages_replay_without_lookup`` a demand transferred before the install
is retried on the closed entry after the done, and its replay arrives after
the release. Each fault case takes 40 s or less.

Without closing, the shortest failure of F2 is a demand that merges after its
line was presented to the data banks at low priority. With that check taken
out, the next failure is a wake-up for a line whose waiters were settled at
its data-bank write. Bench scenario 2 covers the design review's case of a
demand merging after the waiter slots were read.

Bench scenarios
---------------

Each counterexample gives a testbench case. Cycles are transfer cycles at the
ports. Unless a case says otherwise, ``db_wr_ready``, ``ms_req_ready``,
``tp_way_ready``, ``tp_fill_ready`` and ``tp_wake_ready`` are high, each grant
comes in the cycle after its way request and each install done in the cycle
after its notice, ``RESERVE`` is at its reset value, the filter misses, and
the queue is empty at the start.

#. **Merge in the beat-1 cycle on the bypass** (``fq_pipeline_early_bypass``).
   A prefetch to line A is admitted and its read transfers. The mesh stop
   returns beat 0 of A in cycle b - 3 and beat 1 in cycle b, so that the
   grant is in before beat 1, with no other line waiting for the data banks.
   A demand to A is accepted in cycle b. Expect the answer merge, a single
   ``db_wr`` of A with ``db_wr_low_pri`` = 0, ``tp_fill`` of A with
   ``tp_fill_low_pri`` = 0, one ``tp_wake`` for the demand's requester after
   the ``db_wr`` transfer, and one late and one used count for A's source.
   Repeat with the demand accepted in b + 1, which must be retried while
   ``db_wr_low_pri`` is 1.
#. **Demands from beat 1 to the release** (``fq_pipeline_no_close``, review
   F2). As in scenario 1, but ``db_wr_ready`` is low from b to b + 5, and a
   demand to A with a new requester record is offered in every cycle from b
   on. Let h be the cycle of the last of A's ``tp_fill_done`` and
   ``tp_wake`` transfers. Expect merge for the demand accepted in b, retry
   for every demand accepted from b + 1 to h + 3, and a new allocation for
   the demand accepted in h + 4. Exactly one wake-up goes out, for the demand
   of cycle b, after the ``db_wr`` transfer.
#. **Two entries released in one cycle** (``fq_pipeline_one_release``).
   Prefetches to lines A and B are admitted in successive lookups and both
   reads transfer. The mesh stop returns A's beats in cycles c and c + 1 and
   B's in c + 2 and c + 3. A demand to A is accepted in c + 1 (merge).
   ``tp_wake_ready`` stays low until the cycle h in which B's install done
   arrives, and A's wake-up transfers in h too, after A's done in an earlier
   cycle. Expect a demand to A accepted in h + 3 to be retried, a demand to A
   accepted in h + 4 to allocate, and a prefetch to B accepted in h + 3
   (looked up in h + 5) to be admitted, not dropped as a duplicate, with the
   two allocations on different entries. Run two more variants: A's last
   transfer is a promotion held on ``ms_req`` by ``ms_req_ready`` (as in
   scenario 4) while B's done arrives in h, and three lines reach h together
   through a promotion, a wake-up and an install done.
#. **Promotion around beat 0** (``fq_messages_no_cancel``, review F5). A
   prefetch to A is admitted and its read transfers, and a demand to A is
   accepted in cycle d. (a) Beat 0 of A is accepted in d + 1. No promotion
   for A may ever appear on ``ms_req``. (b) Beat 0 of A is accepted in d + 2
   with the link idle. The promotion is presented in d + 3 and
   ``ms_req_ready`` is then held low until A's done and wake-up are in. A
   must stay in flight, with demands to A retried, until the promotion
   transfers in cycle h, and be free for lookups from h + 5. (c) Another
   read is presented from d + 2 and held by ``ms_req_ready`` low until at
   least the cycle after A's beat 0. No promotion for A is sent. In every
   variant a promotion for A is first presented no later than the cycle
   after A's beat 0.
#. **Core reset with reads outstanding** (``fq_messages_no_idle_wait``,
   review F6). Prefetches to A and B are admitted and both reads transfer.
   The mesh stop returns beat 0 of A, then the core is reset, and
   ``ms_idle`` stays low. After the reset the mesh stop returns beat 1 of A
   and both beats of B, and raises ``ms_idle`` only after the last of them.
   Expect the beats to be accepted and dropped, ``FILL_ERRORS`` to read 0,
   no ``tp_way``, ``db_wr``, ``tp_fill`` or ``tp_wake`` for either line, and
   ``tp_dmd_ready`` and ``tp_pf_ready`` low until ``ms_idle`` has been seen
   high. A demand to A offered in the first cycle that ``tp_dmd_ready`` is
   high then allocates and completes normally.
#. **Beat 1 waiting through a core reset** (``fq_messages_idle_at_last_beat``).
   The mesh stop presents beat 1 of A in the cycle that the core enters reset,
   so it waits on ``ms_fill`` until the core leaves reset, and ``ms_idle``
   stays low until that beat transfers. Expect the beat to be dropped and
   ``FILL_ERRORS`` to read 0. The bench's mesh stop model must hold
   ``ms_idle`` low until beat 1 of every read has transferred.
#. **Read moving to the demand class.** A demand read of line B is presented
   and held by ``ms_req_ready`` low. A prefetch to A is admitted behind it,
   and a demand to A is accepted in cycle d while B's read is held until at
   least cycle d + 2. Expect A's read to be presented with
   ``ms_req_prefetch`` = 0 after B's, and no promotion for A.
#. **Full queue and reserve.** With ``RESERVE`` written to 0, fill the queue
   to one free entry. In one lookup cycle offer a demand and a prefetch to
   two lines not in flight. Expect the demand to allocate and the prefetch to
   be retried. A demand to a third new line in the next lookup is retried.
#. **Waiter write buffer.** Aim every demand of a long burst at slots of one
   waiter macro (allocations of entries e with e mod 4 = m, second waiters of
   entries with e mod 4 = m - 1, and so on) while lines with one waiter in
   that macro complete every second cycle. The RTL should carry an assertion
   on the buffer's occupancy, and this run should report its peak.
#. **Late grants** (``fq_messages_write_before_grant``). Prefetches to A and
   B are admitted and their lines return back to back. The grant for A is
   held until several cycles after B's beat 1, and B's grant follows two
   cycles later with another way. Expect no ``db_wr`` of A before the cycle
   after A's grant, ``db_wr_way`` and ``tp_fill_way`` of each line equal to
   its own grant, the lines in beat-1 order, and one way request per line,
   each in a cycle after that line's beat 0.
#. **Late install done** (``fq_messages_release_at_notice``,
   ``fq_pipeline_release_at_notice``). A's notice and wake-up transfer, and
   ``tp_fill_done`` is held for ten cycles, arriving in cycle h. (a) Offer a
   demand to A in every cycle from the notice to h + 4. Expect every demand
   accepted up to h + 3 to be retried and the one accepted in h + 4 to
   allocate. (b) Offer no demand, and a prefetch to A in cycle h while an
   eviction report keeps the filter banks busy in h + 1 and h + 2, so that it
   is looked up in h + 4. Expect it to be dropped as duplicate, and a
   prefetch to A accepted in h + 3 (looked up in h + 5) to be admitted.
#. **Replay after a retry** (``fq_messages_replay_without_lookup``). This is
   a rule for the bench's tag pipeline model rather than for the block. The
   model sends every retried demand back through its tag lookup and raises
   ``tp_fill_done`` only when no request that read its tags before the
   install waits to be transferred. It flags a ``tp_dmd`` or ``tp_pf``
   transfer, and an allocation, for a line that its tags hold.
