Akermanite-FQ protocol models
=============================

The request, merge, fill and wake-up protocol of the fill queue is checked by
two Murphi models with the rumur model checker. The message model
(``murphi/fq_messages.m``) lets the tag pipeline, the fill queue, the data
banks and the mesh stop exchange messages over one-place links in any
interleaving, and treats a message that its receiver does not expect in its
present state as an error. The pipeline model (``murphi/fq_pipeline.m``)
steps the lookup stage, the mesh stop request link, the fill path and the
waiter path once per ``clk`` cycle, with the tables of the plan, and applies
only the stalls and bypasses that the plan and the specification state. Both
models check ownership, data, order and deadlock at the smallest sizes at
which requests collide.

The models were written at the same time as the RTL of the fill queue, not
before it, and were run against the specification only. Their findings went
into the specification and the testbench, and the RTL was checked against
them by the testbench, not by the models.

``make model`` builds each model into ``build/model/``, runs it, and then
runs the fault cases described below. It is not part of CI. The run fails on
any error, on a cover that is never reached, on an unproved liveness property
and on a run longer than 300 s.

Message model
-------------

The model has these agents:

* Tag pipeline. Two requesters each miss on a line, offer a demand, replay it
  after a retry and wait for the wake-up. A prefetcher offers prefetches to
  any line at any time. Install notices and wake-ups are taken at any time.
* Fill queue. Entries with phase (read queued, presented, sent, filling,
  closed, written), line, prefetch and promoted flags, an ordered waiter list,
  and notice and wake-up progress. A promotion queue, the beat-0 register,
  the order of closed lines, the order of written lines, and the open flag
  that gates allocation after a core reset. The choice among waiting reads of
  one class is free.
* Mesh stop. One record per id (pending, first beat sent, second beat sent,
  returned). It returns each line as two consecutive beats and the lines of
  different reads in any order. It ignores a promotion for a read whose data
  has started, and drives ``ms_idle`` high when no read is pending or
  returning.
* Data banks, which take a line write at any time.
* Core reset, possible in any state. The fill queue loses its state, the mesh
  stop keeps its reads, and the tag pipeline replays the misses whose
  wake-ups were lost.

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
       does not match the merges
   * - tag pipeline
     - a wake-up for a requester not waiting on that line, a wake-up or an
       install notice before the line's data-bank write

Pipeline model
--------------

One rule firing is one cycle. The rule's parameters are the inputs of that
cycle: a demand and a prefetch in the lookup stage (each to any line, or
none), ``ms_req_ready``, a beat from the mesh stop (beat 0 of any read
outstanding, or beat 1 of the read in progress), ``db_wr_ready``,
``tp_fill_ready`` and ``tp_wake_ready``. Every other value is a register that
the rule writes from the values of the cycle before, as the RTL will.

.. list-table::
   :header-rows: 1

   * - table
     - contents
   * - entries
     - phase, line, prefetch and promoted flags, waiter count, closed to
       merges, read presented, promotion (none, queued, presented),
       completion progress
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
   * - completion
     - written lines in order, install notice register, wake register with
       the records of one line
   * - waiters
     - four macros with slot k of entry e in macro (e + k) mod 4, the waiter
       write register behind the lookup, the write buffer
   * - mesh stop
     - one record per id, as in the message model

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
returns every read, the data banks and the tag pipeline eventually raise
ready), this is the usual Murphi form of "every demand is eventually
answered and every allocated line is eventually released". Covers confirm
that the cases of interest are reached, among them a demand merging in the
lookup after beat 1, a retry for a closed entry, for full waiter slots and
for no free entry, a prefetch retried by the reserve, a promotion queued,
cancelled, and sent after beat 0, a read moving to the demand class, the
bypass and the fill buffer path, a waiter write held behind a read, a
release waiting for a presented promotion, and two entries released in one
cycle.

Sizes and runs
--------------

Two entries and three lines are the smallest sizes at which the queue fills,
a prefetch meets the reserve, and two lines complete together. The pipeline
model also runs at three entries and two lines, where the free list holds an
entry behind its two heads. The pipeline model keeps the design's four waiter
slots, while the message model has two slots and two requesters, so its
slots never fill.

.. list-table::
   :header-rows: 1

   * - run
     - entries
     - lines
     - slots
     - ``RESERVE``
     - write buffer
     - states
     - rules fired
     - time (s)
   * - message
     - 2
     - 3
     - 2
     - 0
     -
     - 1,177,890
     - 7,282,307
     - 26 to 33
   * - pipeline
     - 2
     - 3
     - 4
     - 0
     - 1
     - 39,679
     - 7,395,588
     - 157 to 178
   * - pipeline, three entries
     - 3
     - 2
     - 2
     - 1
     - 1
     - 24,877
     - 1,776,688
     - 47 to 51

The verifiers are built by rumur 2025.02.02 with ``--pack-state off`` and
four threads, and compiled with ``-O2 -mcx16``. The times are the wall-clock
times of four runs on the project machine. Most of each run is the liveness
pass, which rumur does on one thread. The states were explored in about 11 s,
24 s and 8 s.

The three-entry run is made by ``make`` from the same source with its
constants changed, and drops the two covers that need a full queue.

Results
-------

All properties hold at these sizes, with the decisions below. The models
found four things that the plan or the specification did not settle:

* **Low-priority flag on the bypass.** The plan sends a line straight into
  the data-bank output register in beat 1's cycle b, so ``db_wr_valid``
  could rise in b + 1. A demand accepted in cycle b may still merge, but its
  lookup is in b + 1, too late for a registered ``db_wr_low_pri``. The line
  then goes to the data banks at low priority although a demand merged,
  which breaks the rule of the specification, section "Fills and
  completion". Fault case ``fq_pipeline_early_bypass`` shows it in six
  cycles. The model loads the line in cycle b but presents it from b + 2,
  taking the flag at the end of b + 1 from the promoted flag and the merge
  of that cycle.
* **Releases per cycle.** The plan allows one release per cycle, but the
  release rule of the specification fixes the cycle (free for lookups from
  h + 2). One transfer on each of ``tp_fill``, ``tp_wake`` and ``ms_req``
  can end three entries in the same cycle. Fault case
  ``fq_pipeline_one_release`` shows two entries reaching h together in
  twelve cycles, after which a single release port frees one of them a cycle
  late. The model releases every entry whose h has passed, so the free list
  must take up to three entries per cycle.
* **Meaning of** ``ms_idle``. The specification does not say whether a read
  whose beat 1 waits on ``ms_fill`` while the core is in reset is still
  outstanding. If the mesh stop drops ``ms_idle`` only until the beat is
  presented, the queue opens and takes the stale beat 1 as an order error
  (fault case ``fq_messages_idle_at_last_beat``). The model keeps a read
  outstanding until its beat 1 transfers.
* **Write buffer.** With the decisions below no completion read ever needs
  forwarding from the write buffer or from a write in the same cycle, and one
  place in the buffer is always enough at the models' sizes. The model does
  not bound the buffer at 32 entries. By arithmetic, a burst of demands that
  all write one waiter macro, while completions read that macro every second
  cycle, adds one pending write every two cycles. The bound of one pending
  write per word given in the plan, section "Throughput", therefore stands
  unless a bench assertion holds a smaller one.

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
* After a core reset the tag pipeline replays the misses whose wake-ups were
  lost. The specification only says that they are lost.

What the models leave out
-------------------------

* The pollution filter, eviction and use reports, the counters, throttling,
  the control domain and the registers. The filter never drops a prefetch,
  and no insertion stalls admission.
* The port registers in front of the lookup stage. The tag pipeline may offer
  any demand and any prefetch in every cycle and both ports are always
  ready, so feeding the lookup stage directly gives the same sequences of
  lookups. Answers on ``tp_drsp`` and ``tp_prsp`` are outcomes without timing.
* Line data and addresses. Lines are two or three symbolic values, and data
  is a tag naming the read that produced it.
* Reset in the pipeline model. Core reset is modelled only in the message
  model, which has no cycle timing. Cycle-level cases, such as the merge of a
  demand accepted in beat 1's cycle, are checked only without reset, and the
  first cycle after a reset is not modelled.
* Sizes. Two or three entries stand for 32, two requesters for any number,
  and ``RESERVE`` is 0 or 1 instead of its reset value of 4. Three entries
  released in one cycle need three lines in flight and are shown by argument
  only.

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
     - 7
   * - ``fq_pipeline_early_bypass``
     - the bypass presents the line in the cycle after beat 1
     - ``db_wr_low_pri`` does not match the merges
     - 6
   * - ``fq_pipeline_one_release``
     - one release per cycle
     - entry still in flight two cycles after its last transfer
     - 12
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

Without closing, the shortest failure of F2 is a demand that merges after its
line was presented to the data banks at low priority. With that check taken
out, the next failure is a wake-up for a line whose waiters were settled at
its data-bank write. Bench scenario 2 covers the design review's case of a
demand merging after the waiter slots were read.

Bench scenarios
---------------

Each counterexample gives a testbench case. Cycles are transfer cycles at the
ports. Unless a case says otherwise, ``db_wr_ready``, ``ms_req_ready``,
``tp_fill_ready`` and ``tp_wake_ready`` are high, ``RESERVE`` is at its reset
value, the filter misses, and the queue is empty at the start.

#. **Merge in the beat-1 cycle on the bypass** (``fq_pipeline_early_bypass``).
   A prefetch to line A is admitted and its read transfers. The mesh stop
   returns beat 0 of A in cycle b - 1 and beat 1 in cycle b, with no other
   line waiting for the data banks. A demand to A is accepted in cycle b.
   Expect the answer merge, a single ``db_wr`` of A with ``db_wr_low_pri`` =
   0, ``tp_fill`` of A with ``tp_fill_low_pri`` = 0, one ``tp_wake`` for the
   demand's requester after the ``db_wr`` transfer, and one late and one used
   count for A's source. Repeat with the demand accepted in b + 1, which must
   be retried while ``db_wr_low_pri`` is 1.
#. **Demands from beat 1 to the release** (``fq_pipeline_no_close``, review
   F2). As in scenario 1, but ``db_wr_ready`` is low from b to b + 5, and a
   demand to A with a new requester record is offered in every cycle from b
   on. Let h be the cycle of the last of A's ``tp_fill`` and ``tp_wake``
   transfers. Expect merge for the demand accepted in b, retry for every
   demand accepted from b + 1 to h, and a new allocation for the demand
   accepted in h + 1. Exactly one wake-up goes out, for the demand of cycle
   b, after the ``db_wr`` transfer.
#. **Two entries released in one cycle** (``fq_pipeline_one_release``).
   Prefetches to lines A and B are admitted in successive lookups and both
   reads transfer. The mesh stop returns A's beats in cycles c and c + 1 and
   B's in c + 2 and c + 3. A demand to A is accepted in c + 1 (merge).
   ``tp_wake_ready`` stays low until the cycle h in which B's install notice
   transfers, and A's wake-up transfers in h too, after A's notice in an
   earlier cycle. Expect a demand to A accepted in h to be retried, a demand
   to A accepted in h + 1 to allocate, and a prefetch to B accepted in h
   (looked up in h + 2) to be admitted, not dropped as a duplicate, with the
   two allocations on different entries. Run two more variants: A's last
   transfer is a promotion held on ``ms_req`` by ``ms_req_ready`` (as in
   scenario 4) while B's notice transfers in h, and three lines end together
   in h through a promotion, a wake-up and a notice.
#. **Promotion around beat 0** (``fq_messages_no_cancel``, review F5). A
   prefetch to A is admitted and its read transfers, and a demand to A is
   accepted in cycle d. (a) Beat 0 of A is accepted in d + 1. No promotion
   for A may ever appear on ``ms_req``. (b) Beat 0 of A is accepted in d + 2
   with the link idle. The promotion is presented in d + 3 and
   ``ms_req_ready`` is then held low until A's notice and wake-up are done.
   A must stay in flight, with demands to A retried, until the promotion
   transfers in cycle h, and be free for lookups from h + 2. (c) Another
   read is presented from d + 2 and held by ``ms_req_ready`` low until at
   least the cycle after A's beat 0. No promotion for A is sent. In every variant a promotion for
   A is first presented no later than the cycle after A's beat 0.
#. **Core reset with reads outstanding** (``fq_messages_no_idle_wait``,
   review F6). Prefetches to A and B are admitted and both reads transfer.
   The mesh stop returns beat 0 of A, then the core is reset, and
   ``ms_idle`` stays low. After the reset the mesh stop returns beat 1 of A
   and both beats of B, and raises ``ms_idle`` only after the last of them.
   Expect the beats to be accepted and dropped, ``FILL_ERRORS`` to read 0,
   no ``db_wr``, ``tp_fill`` or ``tp_wake`` for either line, and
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
   least cycle d + 2. Expect
   A's read to be presented with ``ms_req_prefetch`` = 0 after B's, and no
   promotion for A.
#. **Full queue and reserve.** With ``RESERVE`` written to 0, fill the queue
   to one free entry. In one lookup cycle offer a demand and a prefetch to
   two lines not in flight. Expect the demand to allocate and the prefetch to
   be retried. A demand to a third new line in the next lookup is retried.
#. **Waiter write buffer.** Aim every demand of a long burst at slots of one
   waiter macro (allocations of entries e with e mod 4 = m, second waiters of
   entries with e mod 4 = m - 1, and so on) while lines with one waiter in
   that macro complete every second cycle. The RTL should carry an assertion
   on the buffer's occupancy, and this run should report its peak.
