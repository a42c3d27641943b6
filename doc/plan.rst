Akermanite-FQ plan
==================

Akermanite-FQ is the fill queue and prefetch pollution filter of one LLC
slice. It takes demand misses and prefetch requests from the slice's tag
pipeline, merges requests to a line that is already in flight, sends line
reads to memory through the mesh stop, buffers the returning lines, writes
them to the data banks and wakes the requesters that merged. Beside the queue,
a pollution filter drops prefetches to lines that were recently prefetched and
evicted unused, and per-source counters grade each of the 16 L2 prefetcher
sources and step its aggressiveness as in "Feedback Directed Prefetching",
sections 3.2 and 3.3.

The block is one flat level, ``akermanite_fq``, in ASAP7. A0 ships with
``clk`` at 1.156 ns (865 MHz). B0 reaches 1.111 ns (900 MHz) by timing ECO
rounds on the routed A0 database, and since the RTL, outline, pins and macros
are frozen at A0, we pipeline and floorplan for 1.111 ns from the start. What
is seen at the ports and registers is specified in the "Akermanite-FQ
interface specification".

Sizes
-----

=============================  ==================================================
item                           value
=============================  ==================================================
fill queue entries             ``ENTRIES`` = 32 (accepted range 32 to 64)
line address                   46 bits (52-bit physical address, 64-byte lines)
requester record               28 bits, opaque, one word of a waiter macro
prefetcher source              4 bits (16 sources)
aggressiveness level           0 to 4, reset value 2
waiters per entry              4
fill beat, data-bank write     256 bits, 512 bits
pollution filter               2 generations x 2 banks x 8,192 bits
counts per source              issued, used, late, evicted unused (16 bits each)
cells                          about 50,000 (estimate)
=============================  ==================================================

``ENTRIES`` is set at the first synthesis to come nearest the cell estimate,
but only as far as the lookup loop still meets 1.111 ns at placement. Extra
entries hold more lines in flight, so no logic is added to reach a size. The
first synthesis gave 63,992 cells at 48 entries and 52,965 at 32, so we set 32
(see the run record of the first synthesis). The
macros are at their full size from the first synthesis, and words above
``ENTRIES`` in the 64-word macros stay unused.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - unit
     - module
     - clock
     - function
   * - entry
     - ``fq_entry`` (x ``ENTRIES``)
     - ``clk``
     - line address, source, prefetch and promoted flags, waiter count,
       state, and the equality compare
   * - lookup
     - ``fq_lookup``
     - ``clk``
     - lookup stage, merge or allocate, free list, demand reserve
   * - waiters
     - ``fq_waiters``
     - ``clk``
     - four 64x28 macros and their write buffer
   * - issue
     - ``fq_issue``
     - ``clk``
     - line reads and promotions to the mesh stop in three classes
   * - fill
     - ``fq_fill``
     - ``clk``
     - beat register, 64x256 pair, data-bank output register, install
       notices, wake-ups, release
   * - filter
     - ``fq_filter``
     - ``clk``
     - four 256x32 banks, 1,024 word valid bits, hashes, insertion,
       generation swap
   * - counters
     - ``fq_counters``
     - ``clk``
     - per-source counts, interval timer, snapshot of the ended interval
   * - throttle
     - ``fq_throttle``
     - ``ctl_clk``
     - averages, classification, level stepping, throttle messages
   * - registers
     - ``fq_csr``
     - ``ctl_clk``
     - AXI4-Lite slave and register fields
   * - wrappers
     - ``fq_sram_64x28``, ``fq_sram_64x256``, ``fq_sram_256x32``,
       ``fq_clock_gate``, ``fq_reset_sync``
     - both
     - macros, ICG cells and reset synchronizers

The lookup unit holds the block's hardest path and is written first.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 18 6 14 12 34 8 8

   * - macro
     - count
     - size (um)
     - area (um2)
     - use
     - orient
     - power each
   * - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.80
     - 2 x 1,556 = 3,112
     - low and high half of each entry's fill line, word = entry
     - MY
     - 3.5 mW
   * - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.00
     - 4 x 351.1 = 1,404
     - pollution filter, generation g and bank b, 8 Kbit each
     - MY, R0
     - 1.2 mW
   * - ``fakeram7_64x28``
     - 4
     - 14.63 x 6.00
     - 4 x 87.8 = 351
     - waiter slots, slot k of entry e in macro (e + k) mod 4, word e
     - MY
     - 0.6 mW
   * - total
     - 10
     -
     - 4,868
     -
     -
     - 14.2 mW in all

All three are single-port. Their signal pins sit on the west edge (in R0) on
M4, and they obstruct M1 to M4. Every input has a hold constraint of 50 ps.
The kit's Liberty for all three is typical only (0.7 V, 25 C) and gives
0.218 ns from ``clk`` to ``rd_out`` and 0.050 ns of setup, whatever the slew
and load. We derate the macros by 10%, and every macro path figure in this
plan is an estimate for that reason. The kit ships only empty stubs as models
for the 64x28 and 64x256 macros, so all three are simulated with our own
models, which write and read the addressed word at a clock edge with
``ce_in`` high.

Pipeline
--------

The decision loop is the lookup stage. In one cycle the demand and the
prefetch in the stage are compared with every entry and with each other, the
merge-or-allocate decisions are made, and the entries are written, so that
the next cycle's lookups see them. To keep the loop inside one cycle:

* The demand comes straight from its port register. The prefetch comes from
  a stage register behind its port register, and its filter bits come
  straight from the filter macro outputs.
* New entries come from a free list whose two head entries are registered,
  so no allocation searches the valid bits. Each cycle allows two allocations
  (one demand, one prefetch) and one release.
* The entry array (about 32 x 60 flops) uses mux enables, not clock gates,
  and is placed as one compact group.

.. list-table::
   :header-rows: 1

   * - stream
     - cycle 0
     - cycle 1
     - cycle 2
     - cycle 3
   * - demand
     - port handshake into the port register
     - lookup stage
     - answer on ``tp_drsp_*``
     -
   * - prefetch
     - port handshake into the port register
     - hash, filter banks read, stage register
     - lookup stage with the filter bits
     - answer on ``tp_prsp_*``

A demand is answered two cycles after its handshake and a prefetch three,
within the allowance of four. The prefetch's spare cycle is kept for a
register behind the filter banks if their read path needs it. A prefetch
waits in its port register while an insertion holds the filter banks.

A demand that matches an entry merges into it, unless the entry is closed or
has four waiters, in which case the answer is retry and the tag pipeline
replays the demand. A merge into an unpromoted prefetch entry counts late and
used for its source and promotes the entry. A promoted read that is still
queued goes out in the demand class, and one already sent is followed by a
promotion message, which is cancelled if the first beat arrives before it is
presented.

A line completes in one fixed order:

#. beat 0 is accepted, and the line's way request goes to the tag pipeline
   (``tp_way_*``), which evicts the victim and grants a reserved way
   (``tp_grant_*``),
#. beat 1 is accepted and the entry is closed to merges,
#. once the grant is in, the line is written to the data banks into that way
   (``db_wr`` transfer with ``db_wr_way``),
#. the waiter slots in use are read,
#. the install notice goes out on ``tp_fill_*`` with the way, and each waiter
   gets one ``tp_wake_*`` transfer,
#. the tag pipeline answers with ``tp_fill_done`` once every request that
   read its tags before the install has been handed over,
#. the entry stays closed for four more cycles, so that those requests reach
   the lookup stage and see it, and then returns to the free list.

The way must come from the tag pipeline before the data is written, because
the block has no other way to know which way the tags have freed, and a line
written over a victim that the tags still show would be read or written back
in its place. The done and the four closed cycles cover requests that missed
in the tags just before the install and reach the block after it. Without
them such a demand would allocate the line again and fetch an old copy from
memory.

Beat 0 is held in a 256-bit register. In beat 1's cycle the line is written
into the entry's word of both 64x256 macros, or, when the 512-bit data-bank
output register is free and no earlier line waits, goes straight into that
register. The drain reads both macros in one cycle.

Slot k of entry e lives in waiter macro (e + k) mod 4, so allocations spread
over the four macros and the four slots of an entry are read in one cycle. A
waiter write that meets a completion read of its macro waits one cycle in a
one-word write buffer. The buffered write then goes ahead of any read of that
macro, and the read waits for it, so the buffer never holds more than one
write and never refuses one.

Each filter bank has a valid bit per word in flops, and an invalid word reads
as zero. Reset and the generation swap clear a generation's valid bits in one
cycle. An insertion writes the current generation's two banks, as a plain
write when the word is invalid and as a read-modify-write over two cycles
when it is valid. At each interval end the older generation is cleared and
becomes the current one.

Events (issued, used, late, evicted unused) are counted on ``clk``. At an
interval end the counts are copied to a snapshot, and the control domain
averages them as in "Feedback Directed Prefetching", section 3.2, compares
accuracy, lateness and pollution with the thresholds, and steps each source's
level as in section 3.3 of that paper.

Ordering rules
~~~~~~~~~~~~~~

The outcome wherever two requests meet on one line, entry or resource is
given at the ports in the "Akermanite-FQ interface specification", sections
"Demand lookup", "Prefetch admission", "Line reads and promotions", "Fills
and completion", "Pollution filter" and "Where requests meet". Inside the
block these orders produce them:

* within one lookup cycle the demand is ordered ahead of the prefetch,
* the mesh stop link serves demand reads, then promotions, then prefetch
  reads,
* a completion read is ordered ahead of a new waiter write in the same
  waiter macro, and a buffered waiter write ahead of a completion read,
* an insertion is ordered ahead of a prefetch's filter read,
* lines leave in the order their beat 1 arrived.

Throughput
----------

The lookup loop closes in one cycle, so one demand lookup and one prefetch
admission are possible every cycle. Admission stops only while an insertion
holds the filter banks. Eviction reports are accepted at most every second
cycle and an insertion holds the banks one or two cycles, so even with
reports at their full rate the prefetch reads keep one bank cycle in three.

**Fill lines.** The mesh stop delivers one beat per cycle and a line is two
beats, so at most one line arrives every two cycles. Each line costs the
64x256 pair at most one write (in beat 1's cycle) and one read (the drain).
In a two-cycle line slot, beat 1's cycle takes the write and beat 0's cycle
is free for a read, so the drain keeps pace with arrivals at the full rate of
one line per two cycles. With ``db_wr_ready`` high and no backlog every line
goes straight to the output register and does not touch the macros. A backlog
left by a ``db_wr_ready`` stall drains at the arrival rate, and it shrinks
only in cycles without beats. Because every entry owns one word of the pair,
the fill buffers cannot overflow and ``ms_fill_ready`` never needs to fall.

**Waiters.** Each waiter costs one write (at allocate or merge) and one read
(at completion) in one macro. An entry has one slot in each macro, so a
completion reads a macro at most once, and at one completion per two cycles a
macro serves at most one read every second cycle. Over time every slot
written is read once, so a macro does at most one write per read and its load
stays within one access per cycle, reaching it only when every line has a
waiter in that macro. Neither ``tp_dmd_ready`` nor the retry rule depends on
the write buffer, so it must never refuse a write. It holds one write, which
always goes to its macro in the next cycle while completion reads of that
macro wait. A burst of writes to one macro therefore delays completions, and
never loses a requester. The burst is bounded, because the writes of one
macro go to distinct slots of in-flight entries, and with the queue full the
demands retry and write nothing.

Clocks, resets and modes
------------------------

=============  ========================  =====================================
clock          period A0 / B0            domain
=============  ========================  =====================================
``clk``        1.156 ns / 1.111 ns       everything but throttle and registers
``ctl_clk``    2.312 ns / 2.222 ns       throttle and registers
=============  ========================  =====================================

``ctl_clk`` comes from the slice's clock controller at half the core
frequency, with each rising edge on a rising edge of ``clk``. The two are
timed together as synchronous clocks, with no exceptions between them, and
the sign-off configuration must list them as related. Our clock script builds
one tree for each and matches the insertion delay of ``ctl_clk`` to that of
``clk``. The macros are not sinks of the tree builder, which would give them
a tree of their own. After the tree is built, each SRAM's clock pin is fed
through a BUFx8, with a repeater every 25 um, from the level of its register
tree path (or the clock port's own net) whose arrival at the fast corner
comes nearest 40 ps ahead of the registers' mean. The flops' clock to output
then covers most of the macros' 50 ps hold, and the read paths out of the
macros gain the same time.

The tree's leaf clusters hold at most 16 flops within 30 um. Clock gates
drive small trees of their own behind them, which the tree builder's latency
balancer matches to the free tree. The first pass's ``clk`` insertion
spread 124 ps at SS in sign-off's extraction, mostly between gated and free
branches. With the leaf limits above, these are the skew targets:

* the mean insertions of the gated and the free registers of ``clk`` lie
  within 15 ps of each other at SS,
* ``clk`` arrivals at the registers spread at most 90 ps at SS and 50 ps
  at FF with the final extraction,
* the mean insertion of ``ctl_clk`` lies within 30 ps of that of ``clk``,
  the skew allowance of the port budgets.

The flow's clock reports print the first two at the clock tree and global
routing. ``make check-routed`` measures the spread at each corner on the
final database and fails on a miss unless ``signoff/pending`` lists it
under ``clock_skew``, and it fails on the third. The lookup loop's own launch to
capture skew (47 ps on the A0 closure run, from a gated register into the
free entry array) is not bounded here; the closure ECO and the B0 rounds
recover it by Vt swaps on the loop's data path.

Nothing crosses between the domains as a one-cycle pulse, because a
``ctl_clk`` pulse spans two ``clk`` cycles and two toggles within one
``ctl_clk`` period would cancel. Every crossing is one of these:

.. list-table::
   :header-rows: 1
   :widths: 28 14 16 42

   * - signal
     - direction
     - carried as
     - why it is safe
   * - synchronized core reset
     - core to control
     - level
     - held for the whole reset
   * - synchronized control reset
     - control to core
     - level
     - held for the whole reset
   * - interval end
     - core to control
     - toggle
     - flips once per interval of at least 256 cycles, and is held at 0
       while the control domain is in reset
   * - interval snapshot (1,024 bits)
     - core to control
     - held value
     - stable from one interval end to the next, and read within 64 cycles
       of the toggle
   * - core open, fill error counts
     - core to control
     - held values
     - read only by register reads
   * - ``CONTROL``, ``INTERVAL``, ``RESERVE`` fields
     - control to core
     - held values
     - change only on a register write, and sit at their reset values
       during a control reset

The path between the domains is timed as a single-cycle path, so a crossing
has one ``clk`` period at most. Events themselves are counted on ``clk``, so
no event crosses.

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Each is
an asynchronous active-low input that enters a two-flop synchronizer of plain
D flops in its own domain. Every register reset behind it is synchronous, so
every flop is a plain D flop with a scan twin. Assertion therefore also takes
effect through the synchronizer, and the clock must run while the reset is
low. Ready outputs of a domain stay low while it is in reset. Each domain sees
the other's synchronized reset as a level. While either is in reset no event
crosses, and either reset restarts the interval in both. After a core reset
alone nothing is allocated until the mesh stop reports ``ms_idle``, and fills
that arrive meanwhile are accepted and dropped. What each reset does alone is
stated in the specification, section "Resets".

=========  ====================================  ===============================
mode       what runs                             clocks
=========  ====================================  ===============================
``func``   normal operation, ``scan_en`` = 0     ``clk`` 1.156 ns, ``ctl_clk``
                                                 2.312 ns
``shift``  scan shift, ``scan_en`` = 1           both at 10 ns, in phase
=========  ====================================  ===============================

Timing budgets
--------------

The figures below are estimates by arithmetic. Flop figures come from the
kit's SS LVT Liberty (SDFHx1: 54 ps from clock to output, 28 ps of setup,
which we round to 55 and 30 ps). Uncertainty is 3% of the period, sign-off
derates cells and nets by 5% and the macros by 10%, and the registers on port
paths may sit 30 ps from the mean clock arrival.

**Ports.** Budgets count from the mean clock arrival at the registers. What
remains for logic and wire is the period less the budget, the uncertainty and
the skew allowance, less the setup for an input and the clock-to-output for an
output.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget (ps)
     - left in, A0 / B0 (ps)
     - left out, A0 / B0 (ps)
   * - tag pipeline ``tp_``
     - ``clk``
     - 405
     - 656 / 613
     - 631 / 588
   * - data banks ``db_``
     - ``clk``
     - 445
     - 616 / 573
     - 591 / 548
   * - mesh stop ``ms_``
     - ``clk``
     - 555
     - 506 / 463
     - 481 / 438
   * - control ``axi_``, throttle ``thr_``
     - ``ctl_clk``
     - 1,000
     - 1,183 / 1,095
     - 1,158 / 1,070
   * - scan ``scan_``
     - both
     - 40% of the period
     - more than half the period in either mode
     -

For example the mesh stop inputs at B0 leave 1,111 - 555 - 33 - 30 - 30 =
463 ps. Every input goes first into a port register next to its pin, and
every output leaves from a register. The longest planned port path is the
512-bit data-bank output, from its register in the fill channel across the
fill buffers to the west pins. That is about 50 um of wire, or 60 ps with the
port buffer, well inside the 548 ps left at B0. The ports are not where
timing is decided.

**Lookup loop.** This is the path that sets the clock. The estimate for SS
and LVT cells, before routing, was made for 48 entries before the size was
set, so it bounds the 32-entry array from above:

=====================================================================  =====
step                                                                   ps
=====================================================================  =====
clock to output of the port or entry register                          55
address fan-out to 32 comparators                                      105
46-bit equality compare                                                130
hit reduction over 32 entries, demand against prefetch                 120
merge or allocate decision (closed, waiters, free count, reserve)      150
free-list head select and entry write enables                          115
enable fan-out to about 60 flops of an entry                           100
wire back across the entry array                                       65
input mux of the entry flop                                            28
setup                                                                  30
sum                                                                    898
5% late derate on all but setup                                        43
skew allowance inside the array                                        30
total                                                                  971
slack at 1.156 ns (1,156 - 35 - 971)                                   +150
slack at 1.111 ns (1,111 - 33 - 971)                                   +107
=====================================================================  =====

The 107 ps at B0 is what routing may use up on this loop. The wire terms
stay near these figures only if the array is placed as one compact group,
which is why the floorplan reserves the middle west for it.

**Macro paths.** Each macro read takes 0.218 x 1.1 = 0.240 ns to its output,
and each macro input needs 0.050 x 1.1 = 0.055 ns of setup (derating the
setup as well is pessimistic). The slack is the period less the uncertainty
and the total.

.. list-table::
   :header-rows: 1
   :widths: 30 46 8 8 8

   * - path
     - parts (ps)
     - total
     - A0
     - B0
   * - filter banks to the lookup decision
     - 240 read, 90 bit select, 45 valid bits and generations, 40 wire,
       488 for the decision to the entry write (as above), 32 derate,
       30 skew
     - 965
     - +156
     - +113
   * - beat register to 64x256 inputs
     - 55 clock to output, 90 wire, 30 mux, 55 setup, 9 derate, 30 skew
     - 269
     - +852
     - +809
   * - 64x256 to data-bank output register
     - 240 read, 30 mux, 20 wire, 30 setup, 4 derate, 30 skew
     - 354
     - +767
     - +724
   * - 64x28 to wake-up register
     - 240 read, 40 slot select, 30 wire, 30 setup, 5 derate, 30 skew
     - 375
     - +746
     - +703

The filter path is the only one near the loop's slack. If placement shows
less slack than the estimate, the spare answer cycle takes a register behind the
banks without changing the ports. At the fast corner a flop's clock to output
is about 23 ps against the macros' 50 ps hold and 8 ps of uncertainty, and a
hold buffer gives about 9 ps. With the macro clocked at the registers' mean
each macro input would need four or five hold buffers. The macro clocks lead
the registers (see "Clocks, resets and modes"), which leaves most inputs
without any, and the pin channels keep room for them where the lead falls
short.

The design is one flat level, so there is no flat timing across levels to
run. Sign-off timing of the block is its flat timing.

Scan
----

Scan is full scan. After the floorplan every flop is replaced by its scan twin
(SDFH, with no asynchronous reset), and after global placement the flops are
stitched into 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``) by
position, so that the chains follow the placement. The rules:

* a chain holds flops of one clock only, and the ``ctl_clk`` chains are the
  highest-numbered, their number in proportion to the flop counts,
* a reset synchronizer's two stages stay together and in order, so that no
  chain ends on a first stage,
* each ``SI`` takes the ``QN`` of the flop before it, so the data is inverted
  at every stage and the shift simulation allows for it,
* every clock gate is an ICG cell behind ``fq_clock_gate`` with its test
  enable on ``scan_en``, and the macros stay out of the chains,
* ``scan_out`` is driven low in the RTL until the chains are stitched,
* within its strip a chain takes one clock net's flops after another, so
  that few shifts cross between a gated branch and the free tree, where the
  skew between them would need hold buffers,
* every ``scan_in`` and ``scan_out`` port gets a buffer beside its pin, and
  ``scan_en`` reaches its SE pins through a buffer tree built in the scan
  stage, at most 48 pins a buffer.

We estimate about 9,300 flops (entries 2,900, counts and snapshot 2,050,
averages 1,020, filter valid bits 1,020, fill registers 1,080, ports, issue,
free list and registers about 1,200), so a chain holds about 580 flops. The
control domain has about 1,250 of them, which gives it two of the 16 chains.
Clock gates serve the wide register groups that load rarely (counts,
snapshot, averages, filter valid bits and register fields), never the lookup
loop. A project script simulates a shift through every chain.

Floorplan
---------

**Outline.** The core is a rectangle 1.3 tall to 1 wide, sized so that the
synthesized netlist, with every flop counted as its scan twin, and the macros
fill 52% of it. With the estimated cells:

* macros: 3,112 + 1,404 + 351 = 4,868 um2,
* cells: about 7,400 um2, an estimate in which 9,300 scan flops of
  0.365 um2 give 3,390 um2 and about 40,000 other cells of 0.1 um2 the rest,
* core: (4,868 + 7,400) / 0.52 = 23,592 um2,
* width sqrt(23,592 / 1.3) = 135 um and height 175 um.

The first full pass sized the core from the synthesized netlist, with the
width rounded to 0.432 um and the height to 2.16 um: 139.104 x 181.44 um in a
die of 143.424 x 185.76 um (26,642.4 um2). At RTL freeze this outline became
a limit, and the floorplan script now sets these die and core coordinates
directly, so that a change of synthesis or scan settings moves only the
utilization. Placement and repair add 8 to 24% to the cell area, so the
routed utilization is somewhat above 52%.

**Macros.** The placement follows the data flow. The widest bus in the
block is the 512-bit line, which comes from the fill buffers and leaves on the
west edge, so the buffers stand against that edge. Beats come from the east,
requester records come from and return to the tag pipeline in the west, and
the filter serves the prefetch and eviction logic next to the lookup.

* The two 64x256 fill buffers are stacked against the west edge from the
  north corner, flush with the core edge, high half on top. They are mirrored
  (MY) so that their pins face east toward the logic. The beats reach them
  from the east through a channel east of their pin edge, and the 512-bit
  read data crosses back over them on M6 to the ``db_`` pins beside them.
  The two stand 2.16 um apart. Abutting, the upper buffer's lowest M4 pin
  lies 48 nm from the lower one's M4 obstruction, which as wide metal wants
  72 nm, so the macro script derives the gap from that geometry and rounds
  it up to 8 rows (45 M4 tracks).
* The four 64x28 waiter macros are stacked against the west edge below the
  fill buffers, 2.16 um apart and mirrored, next to the ``tp_`` pins whose
  requester records they hold.
* The four 256x32 filter banks stand in a row along the north edge east of
  the fill channel, as one facing pair per generation. In each pair bank 0 is
  mirrored and bank 1 is not, so the two pin edges share one channel.
* The lookup stage and entry array sit as one group in the middle west, below
  the filter. The issue logic and the beat registers are toward the east
  pins, the fill drain next to the fill channel, and the counters, throttle
  and registers in the south next to their pins.
* Every macro has a 1 um halo, and the pin channels are soft blockages.

A pin channel must hold one vertical track on M3 or M5 for every signal pin to
turn on (1/0.036 + 1/0.048 = 48.6 tracks per um) and about five hold buffers
per input at half density:

==================  =====  ======  ======  =======  ========  =============
macro               pins   edge    inputs  turning  buffers   channel
==================  =====  ======  ======  =======  ========  =============
64x256 fill buffer  521    46.8    264     10.7     4.9       15.8 um
64x28 waiter        65     6.0     36      1.3      5.3       6.7 um
256x32 filter bank  75     42.0    42      1.5      0.9       2.6 um each,
                                                              5.2 per pair
==================  =====  ======  ======  =======  ========  =============

The fill channel is never narrower than 15 um. With a 175 x 135 um core the
fill buffers occupy y from 81.4 to 175 um at x 0 to 33.25 um, the fill channel
runs to x 49.0 um, the waiters occupy y 48.8 to 79.2 um, and the filter row
runs from x 49.3 to 95.2 um at y 133 to 175 um.

::

                          north (no pins)
     +----------+-------+----------------------------------+
     | FB high  |       | F00  F01   F10  F11    beat      |
     |          | fill  |  gen 0      gen 1      registers |
     +----------+ chan- |                                  |  east
     | FB low   | nel,  |   prefetch stage, insertion      |  ms_fill_*
  W  |          | drain |                                  |
 db_ +----------+-------+  lookup and entry array          |
 tp_ | W0 .. W3 |           (one compact group)   issue    |  ms_req_*
     |          |  wake-ups, free list                     |  ms_idle
     +----------+------------------------------------------+
        south: counters, throttle, registers; axi_, thr_, clocks,
               resets, scan

**Pins.** Pins go on every second track of a layer, two tracks clear of each
power strap and 2 um clear of the corners. The horizontal pin layers are M4
(0.048 um pitch) and M6 (0.064 um pitch), and the south edge uses M5
(0.048 um pitch). The M6 straps take about 20% of the M6 slots and the M5
straps about 9% of the M5 slots. Where a macro stands at the edge it obstructs
M4, so only M6 is left there.

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - interfaces
     - pins
     - slots
     - use
   * - west, beside the fill buffers (93.6 um)
     - M6
     - ``db_``
     - 565
     - 572
     - 99%
   * - west, below them (81.4 um)
     - M4, M6
     - ``tp_``
     - 391
     - 1,065
     - 37%
   * - east (175 um)
     - M4, M6
     - ``ms_``, fill beats in the north
     - 322
     - 2,850
     - 11%
   * - south (135 um)
     - M5
     - ``axi_``, ``thr_``, clocks, resets, ``scan_``
     - 152
     - 1,242
     - 12%
   * - north
     -
     - none
     -
     -
     -

Beside the fill buffers, (93.6 - 2) x 0.8 / 0.128 = 572 slots hold the
565 ``db_`` pins, so the data-bank pins take nearly every M6 slot there and
any that do not fit continue south. Below the buffers, M6 gives
(81.4 - 2) x 0.8 / 0.128 = 496 slots and M4, outside the four waiters,
(79.4 - 24.8) / 0.096 = 569. The whole west edge holds 956 pins in about
1,640 slots (58%). It is the busiest edge, and the first floorplan's pin
report replaces these figures.

**Routing layers.** Signals route on M2 to M7, and clock nets on M4 and
above. The top reserves a third of the M7 tracks for mesh wires over the
slice. The estimate for a 135 um width is 2,109 M7 tracks, with 703 reserved
as five vertical bands of 141 tracks (9.0 um), one centred in each 27 um of
width, over the full height. Inside the block each band is an M7 routing
obstruction. The delivered LEF turns this round: the bands are open, so that
the top can route in them, and M7 outside them is obstructed, because the
block's own M7 wires and straps are there. The band obstructions serve only
the block's own routing. M8 and M9 carry power only.

Power grid
----------

==========  ==========  ===================================================
layer       direction   use
==========  ==========  ===================================================
M1, M2      horizontal  rails on every row, 0.018 um
M5          vertical    straps 0.12 um, a VDD and VSS pair every 5.4 um
M6          horizontal  straps 0.288 um, VDD and VSS 2.7 um apart, pair
                        every 5.4 um
M7          vertical    one strap pair in each gap between the reserved
                        bands, for the via stacks from M6 to M8
M8          horizontal  straps 1.6 um, each centred on an M6 strap of its
                        own net, over every other M6 pair (10.8 um)
M9          vertical    straps 1.6 um, a pair every 10.8 um, which are the
                        block's supply pins
==========  ==========  ===================================================

M6 and M8 run the same way, so each M8 strap lies over an M6 strap of its
own net and the via stacks between them land on the M7 straps, outside the
reserved bands. The macros' supply bars on M4 are taken by the M5 straps over
them. Over the four waiter macros those straps stand every 1.8 um instead of
5.4 um, because the first pass's drop was worst at a waiter macro (2.76%)
and the grid is frozen for B0, whose 4% faster clock and added cells would
take that to about 2.9%. The first run with these straps read 3.02% at the
waiter macros, so their supply path still needs a fix at A0.

**IR drop.** The limit is 3% per rail. At the typical corner, where sign-off
computes power and drop, that is 21 mV of 0.70 V, and we hold the estimate
to 3% of 0.63 V, 18.9 mV, as well. The power is 14.2 mW of macros
(2 x 3.5 + 4 x 1.2 + 4 x 0.6) and about 20 mW of cells (estimate, until the
workload gives it), 34 mW in all, or 49 mA and 2.1 uA per um2 on average.
The fill buffers draw 3.5 mW on 1,556 um2, 1.55 times the average density.
Sign-off feeds each net at its M9 pins, so the estimate starts there:

===================================================  ==========
part of the path                                     drop (mV)
===================================================  ==========
M9 and M8 straps to the via stacks                   0.4
M8 to M6 via stacks, one per net in 27 x 10.8 um     0.4
M6 straps between stacks 27 um apart                 2.7
M5 straps to the M6 straps not under M8              1.3
M2 and M1 rails and their vias                       0.1
sum at average density                               4.9
at the fill buffers (x 1.55)                         7.6
limit, 3% of 0.63 V                                  18.9
===================================================  ==========

The M6 figure is the usual mid-span drop of a strap fed at both ends,
22.4 uA/um x 1.32 ohm/um x 27^2 / 8 = 2.7 mV. The estimate uses about 1.2% of
the supply against the 3% limit. The drop in the chip's grid up to our M9
pins adds to this and is the chip's own share.

Threshold voltages
------------------

Flops and clock buffers are LVT, and synthesis maps to LVT first. SLVT is used
only where repair needs it, and at most 35% of the cells may be SLVT (our own
count). A0 aims at no more than 15% SLVT, which leaves B0 most of the
allowance for Vt swaps.

RTL freeze
----------

The RTL is frozen at commit ``cb2a37f`` ("Add way requests, install done and
the release delay to the fill unit"). That commit fixed the cases of the
second design review, and the first full pass to GDS was built from it. From
here on an RTL change needs a reason from a report, a review finding or a
failing test, and it is listed in this section with that reason. The
testbench, the model and the flow scripts may still change. Each change below
was carried into a new A0 run, and B0's rounds were run again on it.

=====================================  ======================================
change                                 reason
=====================================  ======================================
The prefetch room tests in             With ``RESERVE`` = 63 and 32 entries,
``fq_lookup`` compare at a width that  63 + 1 wrapped to 0 in the 6-bit count,
holds ``RESERVE`` + 1.                 so a prefetch looked up beside an
                                       allocating demand was admitted. The
                                       bench's ``reserve_wrap`` test fails on
                                       the old RTL.
Every ready output is qualified with   The readies came from registers that
its domain's synchronized reset        the reset clears only at the end of
(``tp_dmd_ready``, ``tp_pf_ready``,    the first reset cycle, so a transfer
``tp_evict_ready``, ``tp_use_ready``,  offered in that cycle was taken and
``ms_fill_ready``, ``axi_awready``,    lost. The bench's ``reset_edge`` test
``axi_wready``, ``axi_arready``).      fails on the old RTL.
=====================================  ======================================

Every other sum or compare of a register field with a count was read for the
same width fault: the throttle's threshold products and compares (26 bits),
the interval timer's compare (17 bits) and the averages (17 bits) hold their
largest values.

B0 by timing ECO
----------------

At A0 the RTL, logic, outline, pins, macros, power grid and clock tree
topology are frozen. Each B0 round runs on the routed A0 database and may
only resize cells, swap their Vt and add buffers. The frozen A0 RTL and
scripts stay as they are, so make still rebuilds A0. Each round is a script
on that database, and any change to RTL or tests is a patch in ``eco/`` that
make applies to a copy.

==========================  ==============================================
rule                        how it is checked
==========================  ==============================================
RTL unchanged               the lock, and equivalence of every round's
                            netlist with the frozen RTL
logic: sizes, Vt, buffers   the ``logic`` item of the frozen check
outline, pins, pin order    the ``outline``, ``pins`` and ``pin_order``
                            items
clock tree topology         the ``clock_tree`` item
power grid                  the frozen wires on M8 and M9, and the grid and
                            drop checks
macros                      the floorplan check against A0's positions
added cells under 2%        our own script, from the cell area of the two
                            databases
moved instances under 5%    the frozen check's ``cells_moved`` figure
                            against the placed cell count
==========================  ==============================================

Sign-off of each round uses its own configuration, ``akermanite_fq_b0``. It
includes the same limits, adds a ``[frozen]`` table that starts from the
routed A0 database, and has its own targets: ``clk`` at 1.111 ns and
``ctl_clk`` at 2.222 ns. Each round's WNS, TNS and SLVT share go into the run
records. The lookup loop estimate leaves about +107 ps at 1.111 ns before
routing, which is why we expect Vt swaps and sizing to be enough.

Round 1 swaps Vt only, which keeps every wire, and ``make check-eco``
holds that every net keeps its wire unless the ECO rerouted it and
recorded why. Round 2 adds buffers for margin, and its new nets are routed
in a session of their own in which every other net is held as fixed
metal, then checked with the router's checker around every new wire at
two tile sizes (``runs/eco_routing.rst``, ``runs/eco_false_markers.rst``). On A0 run 2 one round of 601 swaps met 1.111 ns.

What rests on estimates
-----------------------

Nothing in this plan comes from a flow run. The flop and macro figures are
read from the kit's Liberty, and everything else is arithmetic. The cell
area, the loop and macro path slacks, the power and the IR drop are
estimates. The SRAM timing rests on typical-only abstract models, so every
figure that involves a macro is an estimate even after sign-off. The first
synthesis and placement replace these figures, and the run records keep
them.
