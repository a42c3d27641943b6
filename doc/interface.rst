Akermanite-FQ interface specification
=====================================

Akermanite-FQ takes demand misses and prefetch requests from the tag pipeline
of one LLC slice, merges requests to lines already in flight, sends line reads
to memory through the mesh stop, writes the returning lines to the data banks
and wakes the merged requesters. A pollution filter drops prefetches to lines
that were recently prefetched and evicted unused, and per-source counters step
each of the 16 L2 prefetcher sources among five aggressiveness levels.

This document states what is seen at the ports and registers. It is written to
verify from: every rule that the testbench and the reference model need is here
once. Where two requests meet on one line, entry or resource, the outcome is
given, or the order is stated to be free.

Conventions
-----------

* A cycle is one period of ``clk`` unless it says ``ctl_clk`` cycle.
* A transfer (handshake) on a valid/ready link happens in a cycle in which
  both valid and ready are high at the rising edge that ends it. "Cycle t"
  of a transfer is that cycle.
* On every link that we drive, valid and the payload stay unchanged from the
  cycle valid rises until the transfer, except in reset. Ready may change at
  any cycle. On links that we receive, we assume the same of the sender.
* A line address is bits 51:6 of a 52-bit physical address (46 bits). Two
  requests are to the same line when their line addresses are equal.
* ``ENTRIES`` is 32. Entry numbers run from 0 to ``ENTRIES`` - 1.
* All outputs come from registers, except the ready outputs, which are
  decoded from registers inside the block with no path from an input port.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
   * - ``clk``
     - core clock, 1.156 ns (A0) and 1.111 ns (B0)
   * - ``ctl_clk``
     - control clock at half the core frequency, each rising edge on a
       rising edge of ``clk``
   * - ``rst_n``
     - asynchronous active-low reset of the core domain
   * - ``ctl_rst_n``
     - asynchronous active-low reset of the control domain

The core domain holds everything except the AXI4-Lite registers and the
throttle logic, which are in the control domain. Each reset is synchronized by
two flops in its own domain. The synchronized reset deasserts at the second
rising edge of its clock after the reset input rises, so the logic behind it
leaves reset two clock cycles after the input, in the cycle that begins at
that edge. Assertion takes the same path. The synchronized reset asserts at
the second rising edge after the input falls, and the domain is in reset from
that edge until it leaves reset. Its ready outputs are low from that edge,
and its valid outputs from the next.

``ms_fill_ready``, ``tp_evict_ready``, ``tp_use_ready`` and ``axi_arready``
rise in the cycle after the logic leaves reset. No other ready output rises
earlier.

The two domains exchange only levels and held values. No event crosses while
either domain is in reset.

Tag pipeline ports
------------------

All tag pipeline ports are on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``tp_dmd_valid``, ``tp_dmd_ready``
     - in, out
     - 1, 1
     - demand miss link
   * - ``tp_dmd_addr``
     - in
     - 46
     - line address of the demand
   * - ``tp_dmd_req``
     - in
     - 28
     - requester record, returned unchanged on ``tp_wake_req``
   * - ``tp_pf_valid``, ``tp_pf_ready``
     - in, out
     - 1, 1
     - prefetch request link
   * - ``tp_pf_addr``
     - in
     - 46
     - line address of the prefetch
   * - ``tp_pf_src``
     - in
     - 4
     - prefetcher source (0 to 15)
   * - ``tp_evict_valid``, ``tp_evict_ready``
     - in, out
     - 1, 1
     - report of a prefetched line evicted unused
   * - ``tp_evict_addr``, ``tp_evict_src``
     - in
     - 46, 4
     - its line address and the source that prefetched it
   * - ``tp_use_valid``, ``tp_use_ready``
     - in, out
     - 1, 1
     - report of the first demand hit on a prefetched line in the cache
   * - ``tp_use_src``
     - in
     - 4
     - the source that prefetched that line
   * - ``tp_drsp_valid``
     - out
     - 1
     - demand answer, one cycle, no ready
   * - ``tp_drsp_outcome``
     - out
     - 2
     - 0 allocate, 1 merge, 2 retry
   * - ``tp_drsp_entry``
     - out
     - 6
     - entry of an allocate or merge, else 0
   * - ``tp_prsp_valid``
     - out
     - 1
     - prefetch answer, one cycle, no ready
   * - ``tp_prsp_outcome``
     - out
     - 2
     - 0 admit, 1 drop by the filter, 2 drop as duplicate, 3 retry
   * - ``tp_prsp_entry``
     - out
     - 6
     - entry of an admit, else 0
   * - ``tp_way_valid``, ``tp_way_ready``
     - out, in
     - 1, 1
     - way request, one per line
   * - ``tp_way_addr``
     - out
     - 46
     - line address of the filling line
   * - ``tp_grant_valid``
     - in
     - 1
     - way grant, one cycle, no ready, one per ``tp_way`` transfer
   * - ``tp_grant_way``
     - in
     - 4
     - data-bank way reserved for the line
   * - ``tp_fill_valid``, ``tp_fill_ready``
     - out, in
     - 1, 1
     - install notice, one per line
   * - ``tp_fill_addr``, ``tp_fill_src``, ``tp_fill_low_pri``, ``tp_fill_way``
     - out
     - 46, 4, 1, 4
     - line address, source of a line allocated by a prefetch, also when a
       demand merged into it (0 for a line allocated by a demand), the
       low-priority flag written with the line, and its granted way
   * - ``tp_fill_done``
     - in
     - 1
     - install done, one cycle, one per ``tp_fill`` transfer
   * - ``tp_wake_valid``, ``tp_wake_ready``
     - out, in
     - 1, 1
     - wake-up, one per merged requester
   * - ``tp_wake_req``, ``tp_wake_addr``
     - out
     - 28, 46
     - requester record and line address

Data bank ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``db_wr_valid``, ``db_wr_ready``
     - out, in
     - 1, 1
     - line write link, on ``clk``
   * - ``db_wr_addr``
     - out
     - 46
     - line address
   * - ``db_wr_data``
     - out
     - 512
     - the line, beat 0 in bits 255:0 and beat 1 in bits 511:256
   * - ``db_wr_low_pri``
     - out
     - 1
     - insert at low priority (prefetched and never promoted)
   * - ``db_wr_way``
     - out
     - 4
     - way granted for the line on ``tp_grant_way``

Mesh stop ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``ms_req_valid``, ``ms_req_ready``
     - out, in
     - 1, 1
     - request link, on ``clk``
   * - ``ms_req_addr``, ``ms_req_id``
     - out
     - 46, 6
     - line address and entry number
   * - ``ms_req_prefetch``
     - out
     - 1
     - a line read at prefetch priority
   * - ``ms_req_promote``
     - out
     - 1
     - 0 for a line read, 1 for a promotion of the read already sent for
       ``ms_req_id`` to demand priority (``ms_req_prefetch`` is then 0)
   * - ``ms_fill_valid``, ``ms_fill_ready``
     - in, out
     - 1, 1
     - fill beat link
   * - ``ms_fill_id``, ``ms_fill_beat``
     - in
     - 6, 1
     - entry number of the read, and beat number
   * - ``ms_fill_data``
     - in
     - 256
     - half a line
   * - ``ms_idle``
     - in
     - 1
     - high when no read of this block is outstanding in the mesh; a read
       is outstanding until its beat 1 has transferred

The mesh stop returns each line as two consecutive transfers on the fill link,
beat 0 then beat 1 of the same id, with no other beat between them. It may
hold any number of cycles between the two. It ignores a promotion for a read
whose data it has started to return.

Control and throttle ports
--------------------------

The AXI4-Lite slave (``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]``, ``axi_rresp[1:0]``) and the throttle link are on
``ctl_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``thr_valid``, ``thr_ready``
     - out, in
     - 1, 1
     - throttle message link
   * - ``thr_src``, ``thr_level``
     - out
     - 4, 3
     - source and its new aggressiveness level (0 to 4)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains; ``scan_out`` is low until scan is inserted

Fill queue entries
------------------

Each entry holds a line address, a source, a prefetch flag (allocated by a
prefetch), a promoted flag, a waiter count (0 to 4) and a state. An entry is
*in flight* from the edge that ends its allocating lookup until it is released.
The states, in order, are: read queued, read sent (the ``ms_req`` transfer of
its read has happened), filling (beat 0 accepted), closed (beat 1 accepted).

Which free entry an allocation takes is free. The testbench must accept any
entry that is not in flight at the lookup.

Demand lookup
-------------

``tp_dmd_ready`` is high whenever the core domain is out of reset and open
(see the core reset below). A demand accepted in cycle t is looked up in cycle
t + 1 and answered on ``tp_drsp_*`` in cycle t + 2, for exactly one cycle.
Lookups see every entry as written by the lookups, fills and releases of
earlier cycles.

The outcome of a demand to line A:

1. If an entry for A is in flight:

   * retry, if the entry is closed (its beat 1 was accepted in a cycle before
     the demand's cycle t) or already has four waiters;
   * otherwise merge. The requester is added as the entry's next waiter. If
     the entry was allocated by a prefetch and is not yet promoted, the merge
     counts one late and one used prefetch for the entry's source and marks
     the entry promoted.

2. If no entry for A is in flight, allocate when at least one entry is free,
   else retry. The new entry has this requester as its only waiter, the
   prefetch flag clear and source 0.

A demand accepted in the same cycle as beat 1 of its line can still merge.
The block keeps no retried request. The tag pipeline replays it, and the
replay looks up the tags again, so that it hits a line installed meanwhile.

Prefetch admission
------------------

A prefetch accepted in cycle t waits in a port register. It reads the filter
in the first cycle u >= t + 1 in which no insertion uses the filter banks (see
the pollution filter), is looked up in cycle u + 1 and is answered on
``tp_prsp_*`` in cycle u + 2. ``tp_prsp_valid`` is high for exactly one
cycle. Without insertions u = t + 1 and the answer comes three cycles after
the transfer. Insertions use the banks for at most two cycles in a row, so u
is at most t + 3 and a prefetch is looked up at most four cycles after its
transfer. ``tp_pf_ready`` is high when the core domain is out of reset and
open, and the port register is empty or reads the filter in this cycle.

The outcome of a prefetch to line A from source s, in this order:

1. Drop as duplicate, if an entry for A is in flight at the lookup (in any
   state), or the demand looked up in the same cycle is to A (whatever its
   own outcome).
2. Drop by the filter, if the filter is enabled (``CONTROL.filter``) and A
   hits the filter as read in cycle u.
3. Admit, if the free entries at the lookup, less one when the demand of the
   same cycle allocates, number more than the demand reserve
   (``RESERVE``). The new entry has the prefetch flag set, source s, no
   waiters, and counts one issued prefetch for s.
4. Otherwise retry.

Within one lookup cycle the demand is ordered ahead of the prefetch. A prefetch
looked up one cycle after a demand to the same line sees the demand's entry,
and a demand looked up one cycle after an admitted prefetch merges into it.

Line reads and promotions
-------------------------

Every allocated entry sends one line read on ``ms_req`` (``ms_req_promote``
= 0) with its line address and entry number as ``ms_req_id``. The mesh stop
link carries three classes, in strict priority: demand reads, promotions,
prefetch reads. A message is waiting from the cycle after the lookup that
creates it. A message first presented in cycle p was chosen in cycle p - 1
from the messages waiting then, highest class first, and the order within a
class is free. Once presented, a message stays on the link until its
transfer. A message is presented in cycle p whenever one was waiting in
p - 1 and the link was empty in p - 1 or its message transferred then.

A demand read is the read of an entry allocated by a demand, or of a prefetch
entry promoted before its read was first presented. A prefetch read is
presented with ``ms_req_prefetch`` = 1.

A merge that promotes a prefetch entry (demand accepted in cycle d, lookup in
d + 1) acts on the entry's read as follows:

* If the read has not been presented by cycle d + 2, it moves to the demand
  class and is presented with ``ms_req_prefetch`` = 0. No promotion is sent.
* If the read was first presented in cycle d + 2 or earlier, a promotion for
  the entry is queued, unless beat 0 of the line was accepted in cycle d or
  earlier. A queued promotion that has not been presented by the cycle after
  beat 0 is accepted is cancelled and never sent.

A promotion carries ``ms_req_promote`` = 1, ``ms_req_prefetch`` = 0, the
line address and the entry number. At most one promotion is sent per
allocation.

Fills and completion
--------------------

Once it has risen after a core reset, ``ms_fill_ready`` stays high until the
next one. A beat is *expected* as follows. When no beat 0 is held, a beat 0 is
expected for any entry whose read transfer happened in an earlier cycle and
which has not yet had its beat 0. After a legal beat 0 of entry e, beat 1 of e
is expected next. A beat that breaks this order is dropped and counted:

.. list-table::
   :header-rows: 1

   * - beat seen
     - while expecting
     - result
   * - beat 1, any id
     - a beat 0
     - order error, dropped
   * - beat 0, id without a read outstanding
     - a beat 0
     - id error, dropped
   * - beat 0, any id
     - beat 1 of e
     - order error, dropped, beat 1 of e still expected
   * - beat 1, id other than e
     - beat 1 of e
     - order error, dropped, beat 1 of e still expected

The errors count in ``FILL_ERRORS``, saturating at 65535.

Each line needs a data-bank way before it is written. The block asks the tag
pipeline for one on the ``tp_way`` link, and the tag pipeline answers on
``tp_grant`` with the way it has reserved for the line. Before it grants a
way, the tag pipeline evicts the line that held it (with its write-back, if
dirty), and until the install notice for the new line it neither hits on that
way nor grants it again. Way requests are presented in line order, each no
earlier than the cycle after the line's beat 0 is accepted. Grants come in the
order of the requests, each in a cycle after its request transfer.

A line completes in this order:

1. Beat 1 is accepted. The entry is closed to merges for demands accepted
   from the next cycle on.
2. In a cycle after the line's grant, the line is written to the data banks
   by one ``db_wr`` transfer, with ``db_wr_way`` set to the granted way and
   ``db_wr_low_pri`` set when the entry was allocated by a prefetch and no
   demand merged into it.
3. The install notice goes out on ``tp_fill`` (``tp_fill_low_pri`` as
   ``db_wr_low_pri``, ``tp_fill_way`` as ``db_wr_way``), and each waiter is
   woken by one ``tp_wake`` transfer, in the order the waiters were added.
   Both come in cycles after the ``db_wr`` transfer of the line. The order
   between the notice and the wake-ups of one line is free.
4. The tag pipeline answers each ``tp_fill`` transfer with ``tp_fill_done``,
   in the order of the transfers and in a cycle after its own. It raises it
   once every request whose tag lookup came before the install has been
   transferred on ``tp_dmd`` or ``tp_pf``, or sent back through the tag
   lookup. A request transferred up to and including the cycle of
   ``tp_fill_done`` still finds the entry in flight.
5. The entry is released. Let h be the cycle of the last of: its
   ``tp_fill_done``, its last ``tp_wake`` transfer, and the transfer of a
   promotion for it that was presented. The entry is still in flight (closed)
   for lookups in cycles h + 1 to h + 4 and is free for lookups from cycle
   h + 5. The four cycles cover a prefetch transferred in cycle h, which is
   looked up at most four cycles later.

Lines go to the data banks in the order their beat 1 was accepted, and their
notices and wake-ups follow in the same order on each link. With
``db_wr_ready`` and ``tp_way_ready`` high, each grant in the cycle after its
request transfer, and beats arriving back to back, the block writes one line
every two cycles.

Between the two links the order of different lines is free, with one
exception. A line without waiters (allocated by a prefetch that no demand
merged into, so ``tp_fill_low_pri`` = 1) never waits for a wake-up. Its
notice is presented no later than the second cycle after the later of its
``db_wr`` transfer and the transfer of the notice before it, if any. A line
with waiters may hold its notice and its wake-ups behind the wake-ups of
earlier lines, and its wake-ups behind the notice of the line before it.
The tag pipeline must therefore take each link without waiting for a
transfer on the other, because holding ``tp_wake_ready`` until a notice
transfers, or ``tp_fill_ready`` until a wake-up transfers, can stop both.

Only a legal beat 0 makes a way request. Beats dropped as errors, or before
the core opens after a reset, make none. A way request or a notice waits for
its answer from the cycle after its transfer. A grant or an install done that
arrives while no request or notice is waiting for one is ignored. Around a
core reset this can happen, because the block leaves reset through its
synchronizer a few cycles after the tag pipeline does.

Pollution filter
----------------

The filter holds two generations, each of two banks of 8192 bits. Bank 0 is
indexed by ``h0`` and bank 1 by ``h1``, two XOR folds of the line address
``a``:

* ``h0 = a[12:0] ^ a[25:13] ^ a[38:26] ^ {6'b0, a[45:39]}``
* ``h1 = a[12:0] ^ {a[13], a[25:14]} ^ {a[27:26], a[38:28]} ^ {a[41:39], 6'b0, a[45:42]}``

The second fold rotates each 13-bit field of the first by one more place, so
the two indexes are independent except for their common parity. A fold of
the same fields taken at other offsets would only rotate ``h0`` and give the
second bank no new information. Each bank is 256 words of 32 bits. Index
``h`` selects word ``h[12:5]`` and bit ``h[4:0]``.

A line hits a generation when both its bits are set in that generation, and
hits the filter when it hits either generation. After reset both generations
are empty, and generation 0 is current.

An eviction report accepted in cycle t inserts its line into the current
generation. The insertion uses the banks in cycle t + 1, and also in cycle
t + 2 when either of the two words it writes already holds a set bit.
Once it has risen after a core reset, ``tp_evict_ready`` is high whenever no
insertion is in progress, so reports are accepted at most every second cycle.
A prefetch accepted in the same cycle as an eviction report or later sees the
insertion, and one accepted earlier does not.

At each interval end the older generation is cleared and becomes current.
For prefetches and eviction reports accepted within four cycles of an interval
end, which generation they read or write is free, but the report is never
lost to the clear.

Counters and throttling
-----------------------

For each source the core domain counts, within the interval: issued (admitted
prefetches), used (merges into unpromoted prefetch entries, plus ``tp_use``
reports), late (the same merges) and evicted unused (``tp_evict`` reports).
Once it has risen after a core reset, ``tp_use_ready`` stays high until the
next one. Each count is 16 bits and saturates. An admission or a merge counts
in its lookup cycle, and a report in its transfer cycle. An event within two
cycles of an interval end may fall in either interval.

An interval lasts ``INTERVAL`` cycles of ``clk``. The first starts when both
domains are out of reset, and a reset of either domain restarts it. At an
interval end the control domain updates, for each source, the average of each
count as in "Feedback Directed Prefetching", section 3.2:
``average = (average + count) >> 1``, 16 bits, starting from 0. It then
classifies the source, comparing products so that no division is needed. The
thresholds are fractions of 1024.

.. list-table::
   :header-rows: 1

   * - metric
     - rule, with averages issued ``I``, used ``U``, late ``L``, evicted ``E``
   * - accuracy high
     - ``U * 1024 >= ACCURACY.high * I``
   * - accuracy low
     - ``U * 1024 < ACCURACY.low * I``, and not high
   * - late
     - ``U > 0`` and ``L * 1024 >= LATENESS * U``
   * - polluting
     - ``E * 1024 >= POLLUTION * I``

A source with ``I = 0`` keeps its level. Otherwise its level (0 to 4, reset
value 2) steps as in Table 2 of that paper, saturating at 0 and 4:

.. list-table::
   :header-rows: 1

   * - accuracy
     - late, not polluting
     - late, polluting
     - not late, not polluting
     - not late, polluting
   * - high
     - +1
     - +1
     - 0
     - -1
   * - medium
     - +1
     - -1
     - 0
     - -1
   * - low
     - 0
     - -1
     - -1
     - -1

With ``CONTROL.throttle`` clear, the averages are updated and the levels are
held. Each source whose level changes gets one throttle message with its new
level. Pending messages go out one at a time, and the lowest-numbered pending
source goes next. A source whose level changes again before its message is
presented gets one message with the latest level. A change after presentation
gives a second message. All level updates of an interval are done, and their
messages pending, within 64 cycles of ``clk`` after its end. ``INTERVAL`` is
at least 256, so intervals never overlap this work. A write to ``ACCURACY``,
``LATENESS``, ``POLLUTION`` or ``CONTROL.throttle`` that applies within 64
cycles after an interval end may or may not be used for each source's update
of that end.

Every control reset, alone or with the core reset, leaves one message pending
for every source, with its level (2). They go out in ascending source order
once the control domain is out of reset. With ``thr_ready`` high the last is
transferred within 20 ``ctl_clk`` cycles after the control domain leaves
reset, before the first interval can end. A level change before a source's message
is presented is carried by that same message.

Registers
---------

Addresses are byte addresses, and bits 1:0 are ignored. A write and a read can
be in progress at once, each one at a time. ``axi_awready`` and
``axi_wready`` are high together for one cycle, in the cycle after one in
which both valid inputs were high and no write response was left pending at
its end (a response transferred in that cycle does not count), so the address
and data transfer together. ``axi_bvalid`` follows in the next cycle.
``axi_arready`` is high when no read data is pending, and ``axi_rvalid``
follows in the next cycle. Byte lanes with a low strobe keep their value. A
write to a read-only or unused address has no effect and answers SLVERR
(2'b10). A read of an unused address returns 0 with SLVERR. All other
responses are OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - 0x41465130
   * - 0x004
     - ``CONTROL``
     - RW
     - bit 0 ``filter`` (1), bit 1 ``throttle`` (1)
   * - 0x008
     - ``INTERVAL``
     - RW
     - bits 15:0 interval length in ``clk`` cycles (8192); a value below 256
       is stored as 256
   * - 0x00C
     - ``RESERVE``
     - RW
     - bits 5:0 demand reserve (4)
   * - 0x010
     - ``ACCURACY``
     - RW
     - bits 9:0 ``low`` (410), bits 25:16 ``high`` (768)
   * - 0x014
     - ``LATENESS``
     - RW
     - bits 9:0 (102)
   * - 0x018
     - ``POLLUTION``
     - RW
     - bits 9:0 (256)
   * - 0x01C
     - ``STATUS``
     - RO
     - bit 0 core domain in reset, bit 1 core domain open, bits 31:16
       interval ends since the last reset of either domain (wraps)
   * - 0x020
     - ``FILL_ERRORS``
     - RO
     - bits 15:0 order errors, bits 31:16 id errors (0, cleared by a core
       reset)
   * - 0x024
     - ``LEVELS_LOW``
     - RO
     - level of source s in bits 4s+2:4s, sources 0 to 7 (2 each)
   * - 0x028
     - ``LEVELS_HIGH``
     - RO
     - sources 8 to 15 likewise
   * - 0x100 + 16s + 4k
     - ``AVERAGE``
     - RO
     - bits 15:0 average of count k of source s: 0 issued, 1 used, 2 late,
       3 evicted unused (0)

Bits that the table does not list read as 0, and writes to them are ignored.
A read whose address transfers in the same cycle as a write to that register
returns the value before the write.

A value written to ``CONTROL``, ``INTERVAL`` or ``RESERVE`` applies to the core
domain no later than the cycle after ``axi_bvalid`` rises. A new ``INTERVAL`` applies to
the running interval, which ends at once if it has already run that long. A
read of ``STATUS`` or ``FILL_ERRORS`` shows the core domain's state of a cycle
within six ``clk`` cycles of the address transfer.

Resets
------

**Core reset alone.** All fill queue state is lost: entries, queued reads
and promotions, held beats, lines not yet written, pending notices and
wake-ups, the filter (both generations empty, generation 0 current),
the interval counts and the error counts. Outputs of the core domain drop
valid. The control domain keeps its registers, levels and averages, sees no
interval end while the core is in reset, and restarts the interval with it.
A throttle message already presented completes.

Way requests, grants, notices and install dones in flight at a core reset are
abandoned. The tag pipeline is reset by the same reset, so that no grant or
done for a request from before the reset arrives after it, and a way it
reserved is released with its reset.

After a core reset, reads sent before it may still return. The block accepts
``ms_fill`` beats as soon as ``ms_fill_ready`` rises and drops them without
counting an error. ``tp_dmd_ready`` and ``tp_pf_ready`` stay low until
``ms_idle`` is seen high in a cycle out of reset, counting the cycle in which
the core logic leaves reset. The two readies rise in the cycle after the first
such cycle with ``ms_idle`` high. The core domain is open from then on, and
``ms_idle`` is ignored until the next core reset. Eviction and use reports are
accepted before that.

**Control reset alone.** It keeps ``FILL_ERRORS`` and ``STATUS`` bits 1:0,
which hold core-domain state. The other registers return to their reset
values, every level to 2, the averages to 0, and the throttle link drops
valid. A message with the level of each of the 16 sources is then pending, so
the prefetchers learn the reset levels (see counters and throttling). The core
domain keeps its entries and filter, but zeroes its interval counts and
restarts the interval while the control domain is in reset, and uses the reset
values of ``CONTROL``, ``INTERVAL`` and ``RESERVE`` meanwhile.

**First cycle after a reset.** A transfer offered in the first cycle that a
ready is high is accepted and handled as in normal operation.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - demand and prefetch to one line, same lookup cycle
     - the demand allocates or merges, and the prefetch is dropped as
       duplicate
   * - prefetch looked up one cycle after a demand to its line
     - dropped as duplicate, since the demand's entry is in flight (if the
       demand retried, the prefetch is judged on its own)
   * - demand looked up one cycle after an admitted prefetch to its line
     - merge, counted late and used, promotion as under line reads
   * - demand to a closed entry, or to an entry with four waiters
     - retry
   * - demand accepted in the cycle of beat 1 of its line
     - merge
   * - demand or prefetch transferred up to the cycle of its line's
       ``tp_fill_done``
     - the entry is in flight, so the demand retries and the prefetch is
       dropped as duplicate
   * - demand looked up in cycle h + 5 or later after its entry's release
       point h
     - treated as no entry in flight, so allocate or retry
   * - grant or install done with none outstanding
     - ignored
   * - two allocations in one cycle
     - the demand and the prefetch get different entries
   * - notice of one line and wake-ups of another
     - free, except that a line without waiters waits for no wake-up (see
       fills and completion)
   * - waiter write against a completion read of one waiter macro, also
       in bursts of consecutive cycles
     - not visible at the ports; the wake-ups carry every waiter that merged
   * - insertion against a prefetch lookup of one filter word
     - by acceptance cycle, as under the pollution filter
   * - promotion against the first beat
     - as under line reads; a presented promotion is still sent, and the
       entry waits for it before release
   * - beat out of order, or beat for an id with no read outstanding
     - dropped and counted
   * - counter at 65535
     - holds
   * - zero issued or zero used average
     - level kept, or not late
   * - interval end within four cycles of a filter access or two of an event
     - which interval or generation is free
   * - core reset with reads outstanding
     - fills dropped until ``ms_idle``; no allocation before
   * - reset of one domain mid-interval
     - the interval restarts in both, and no level changes from it
