Akermanite-FQ design review
===========================

The plan went through its design review before any design work, against
the requirements and the plan alone. The review worked concrete cases through the plan by reading
and arithmetic, and nothing was run for it. Ordinary traffic, limits, errors
and mode changes, and the area, pin, timing, clock and power budgets were all
covered. Only faults that could be shown with a failing case were kept. The
plan was changed for every finding except F12.

The last column names the test or run that covers each finding. Bench runs
are named by their plusarg, the protocol models run with ``make model``, and
flow results go to ``runs/``. Every bench run named here passes on the
committed design under ``signoff run --only lock,design,bench``, and both
protocol models pass under ``make model``. An entry marked *planned* names a
run that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - When beats of several lines interleave (A0 B0 C0 A1 B1 C1), each line
       needs a free cycle in both fill macros and there is one output
       register, so the drain falls to one line per three or four cycles.
     - serious
     - The mesh stop sends a line as two consecutive beats, beat 0 first.
       Beat 0 is held in a register, and in beat 1's cycle the line is
       written to both macros or straight into a free output register. The
       drain reads both macros in one cycle. A beat out of order is a
       counted error.
     - ``test=workload`` (``fill_rate_pct`` with back-to-back lines and
       ``db_wr_ready`` stalls outside the window) and ``test=completion``
       (beat-order error case)
   * - F2
     - A demand merges after the waiter slots were read and is never woken
       (last beat at 100, slots read at 101, drain held by ``db_wr_ready``,
       merge at 103).
     - serious
     - An entry is closed to merges when its last beat is accepted, and
       later demands get retry.
     - ``test=lookup`` (a demand in every cycle from the last beat to the
       release) and ``murphi/fq_pipeline.m``
   * - F3
     - The wake-up and install notice reach the tag pipeline before the
       data-bank write, so the replayed request reads stale data.
     - serious
     - One completion order: last beat and close, ``db_wr`` transfer, waiter
       reads, notice and wake-ups, release.
     - ``test=completion``, ``murphi/fq_messages.m`` and
       ``murphi/fq_pipeline.m``
   * - F4
     - Waiter slot 0 takes every allocation and every completion, so its
       macro saturates at one line per two cycles and completions starve.
     - serious
     - Slot k of entry e is in waiter macro (e + k) mod 4. A completion read
       wins over a new waiter write, which waits in a one-entry buffer. A
       buffered write goes to its macro before the next read there, so no
       read needs the buffered word.
     - ``test=workload`` and ``murphi/fq_pipeline.m``
   * - F5
     - A promotion queued behind demand reads goes out after the line has
       returned and the entry was reused, and promotes the wrong read.
     - serious
     - A promotion is sent only while no beat of the line has arrived, a
       queued one is cancelled at the first beat, and an entry is not
       released while a promotion for it is queued.
     - ``test=promote`` and ``murphi/fq_messages.m``
   * - F6
     - After a core reset alone, fills for reads sent before the reset land
       in reused entries and corrupt new lines.
     - serious
     - New input ``ms_idle``. After a core reset nothing is allocated until
       it is high, and fills arriving meanwhile are accepted and dropped.
     - ``test=core_reset`` and ``murphi/fq_messages.m``
   * - F7
     - The filter macros are not cleared at reset, so from all-ones or random
       contents prefetches are dropped wrongly and a four-state simulation
       sees an unknown answer.
     - serious
     - A valid bit per filter word in flops, cleared in one cycle by reset and
       by the generation swap. An invalid word reads as zero and is written
       without a read. There is no clear sweep.
     - ``test=filter``, the sign-off gate simulation from all ones
       (gatesim), and the four-state Icarus simulation, a project script
       (*planned*, first full pass)
   * - F8
     - With the queue full and a prefetch every cycle, each freed entry goes
       to a prefetch and a demand can be retried forever.
     - serious
     - A prefetch allocates only while more free entries remain than a
       demand reserve (register, reset value 4).
     - ``test=full_queue``
   * - F9
     - A reset of one domain alone flips a toggle and makes a false interval
       end in the other, with zero counts and spurious throttle messages.
     - serious
     - Each domain sees the other's synchronized reset as a level. While
       either is in reset no event crosses, and either reset restarts the
       interval in both. A source with no issued prefetches keeps its level.
     - ``test=ctl_reset`` and ``test=core_reset``
   * - F10
     - The pins of fill buffer FB0 face straight into the filter row, and
       422 nets must turn in a 4 um gap.
     - serious
     - A channel of at least 15 um east of the fill buffers' pin edge, with
       the filter pairs east of it. Both fill buffers are mirrored so that
       their pins face east.
     - the CI floorplan check (channel width, orientation) and the
       global-route congestion map at the pin edge (*planned*, first full
       pass)
   * - F11
     - The prefetch's lookup operand was overwritten by the next prefetch,
       and the filter bits were called registered while the timing table
       read them from the macro.
     - minor
     - A stage register holds the prefetch between the filter read and the
       lookup. The lookup takes the filter bits from the macro outputs, and
       the spare answer cycle is kept for a register if needed.
     - placed timing of the filter read path, +148.7 ps at 1.156 ns
       (``runs/first_placement.rst``)
   * - F12
     - Setting ``ENTRIES`` toward 50,000 cells could add logic to reach a size
       and lengthen the loop.
     - minor
     - No change. 32 to 64 is the accepted range and extra entries hold more
       lines in flight. ``ENTRIES`` follows the cell estimate only as far as
       the loop meets 1.111 ns at placement.
     - first-synthesis cell counts at 32, 36, 40 and 48 entries and placed
       loop slack (``runs/first_placement.rst``); 32 entries chosen
   * - F13
     - The throughput figures counted answers, so retries kept them at 100
       with a full queue.
     - minor
     - The figures count demand lookups answered allocate or merge,
       prefetches answered admit or drop, and lines written to the data
       banks. A retry never counts.
     - ``test=workload`` figures
   * - F14
     - Two events toggled across to ``ctl_clk`` within one of its periods
       cancel.
     - minor
     - Events are counted on ``clk``, and ``ctl_clk`` reads the counts.
     - ``test=throttle``
   * - F15
     - M6 and M8 are both horizontal, so stacked vias land only where an M8
       strap lies over an M6 strap of its own net.
     - minor
     - M8 straps are placed over M6 straps of their own net, with the stacks
       outside the reserved M7 bands.
     - sign-off grid and ir checks (*planned*, first full pass)

The review also checked these budgets by arithmetic and found them met: the
outline of 135 x 175 um at 51.9%, the west-edge pin count, every port budget
at 1.111 ns, the macro paths with the 10% derate, the lookup loop at the slow
corner before routing (positive at both periods, with about 100 ps to spare
at 1.111 ns), the IR drop fed from M9, and B0 by Vt swaps alone. The plan
derives each of these.

Second review
-------------

A second reading of the plan against the requirements, again by reading
alone, gave five more cases. Each was turned into a bench case or a flow
check and run on the design as it stood. Cases R1 and R2 needed new ports,
so they could not be run on that design, and the failing case is shown by
the reasoning in the table. R3 passed there, and R5 failed
(``0 throttle messages within 24 ctl_clk cycles after the control reset,
expected 16``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A demand for line X reads the tags just before X is installed, misses,
       and reaches the block after X's entry was released. It allocates X
       again and fetches an old copy from memory over the one in the cache.
       A prefetch that read the tags then is exposed one cycle longer.
     - serious
     - The tag pipeline answers each install notice with ``tp_fill_done``
       once every request that read its tags before the install has been
       handed over. The entry stays in flight until four cycles after the
       done, the longest a prefetch waits for its lookup, so such requests
       retry or are dropped as duplicates. A replay looks up the tags again.
     - ``test=lookup`` (demand and prefetch transferred up to the done cycle,
       prefetch looked up at h + 4), release check in every run, and the
       message model
   * - R2
     - The fill data is written to the data banks before the tags have
       chosen or freed a way, since no port brings a way into the block. A
       hit on the victim, or its write-back, then sees the new line's data.
     - serious
     - Each line asks for a way on ``tp_way_*`` at its beat 0. The tag
       pipeline evicts the victim, reserves the way and grants it on
       ``tp_grant_*``. The line is written only after its grant, with the way
       on ``db_wr_way``, and the install notice names it on ``tp_fill_way``.
     - ``test=completion`` (a grant held for 60 cycles with lines queued
       behind it), way checks in every run, ``make bench-faults`` (wrong way
       on either link), and the message model
   * - R3
     - Out-of-order returns leave the free list holding entries whose slot 0
       is in waiter macro 0. A burst of demands writes that macro every
       cycle while completions read it, and a write buffer of four
       overflows and loses a requester.
     - none
     - Already handled. The write buffer holds one write, which goes to its
       macro in the next cycle ahead of any completion read, so it never
       overflows. Completions wait for the burst to end. The plan now says so.
     - ``test=completion`` (twelve writes to macro 0 in consecutive cycles,
       at two timings), passing before and after the other changes
   * - R4
     - The band obstructions that keep the block's wires out of the reserved
       M7 tracks also reach the block's LEF, where they keep the top's mesh
       wires out. Without them, the LEF shows the block's own M7 wires as
       free tracks.
     - serious
     - The delivered LEF leaves the bands open and obstructs M7 everywhere
       else. The band obstructions serve only the block's own routing.
     - ``make views`` (the LEF is written with that M7 obstruction) and the
       routed check that no M7 wire lies in a band
   * - R5
     - After a control reset alone the block's levels return to 2 but the
       prefetchers keep theirs, and nothing tells them, so the two disagree
       until a step happens to resend a level.
     - serious
     - Every control reset leaves a message pending for each of the 16
       sources with its level, sent in ascending order within 20
       ``ctl_clk`` cycles.
     - ``test=ctl_reset`` (failed on the design before the fix)

Closure findings
----------------

Reading the first full pass found these faults in the plan's clock,
floorplan, scan and power sections. Each changes the plan, and each was
measured before and after on the same placement or in the next A0 run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - A scan chain walked its strip without regard to clock nets, so its
       shifts crossed between gated branches and the free tree, whose
       insertion differed by up to 76 ps at SS. Scan inputs took 3,477 of
       the 7,478 hold buffers at the clock tree stage, and the routed block
       held 12% hold buffers, most of them on a crowded M2.
     - serious
     - The stitch walks each strip one clock net after another.
     - ``runs/closure_diagnosis.rst`` (3,477 before, 377 after), hold
       buffer classes in every clock tree report
   * - C2
     - The SRAMs were clocked about 50 ps behind the registers that feed
       them, so every macro input needed its 50 ps of macro hold plus the
       lag in hold buffers.
     - serious
     - Each SRAM is clocked from the tree level, or the clock port's net,
       nearest 40 ps ahead of the registers' mean, with repeaters every
       25 um.
     - ``runs/closure_diagnosis.rst`` (673 SRAM hold buffers before, 0
       after)
   * - C3
     - The two fill buffers abutted, and the upper one's lowest M4 pin lay
       48 nm from the lower one's wide M4 obstruction, which wants 72 nm.
       One spacing violation could never be routed.
     - serious
     - A gap derived from the pin and obstruction geometry, rounded to
       2.16 um.
     - ``make check-floorplan`` (``fill_gap``, seen to fail on the abutting
       placement), the router's violation count
   * - C4
     - Port buffering runs before the scan stitch, so twelve scan inputs met
       a flop's SI pin directly, and ``scan_en`` reached 512 SE pins of the
       data-bank register on one unbuffered branch (slew over 0.32 ns in
       shift).
     - serious
     - The scan stage buffers every scan port and builds the ``scan_en``
       tree (341 buffers, at most 35 pins each).
     - sign-off ``port_buffers`` and slew items
   * - C5
     - Design repair aimed at the slew limit itself, and sign-off's own
       extraction found 124 pins over it.
     - minor
     - Repair keeps 20% inside the slew and capacitance limits.
     - sign-off slew items
   * - C6
     - The drop at a waiter macro, 2.76% of 3%, would reach about 2.9% at
       900 MHz with the ECO's cells, on a grid frozen at A0.
     - minor
     - Three times the M5 straps over the waiter macros read 3.02% on the
       next run, since they cut the core M5 straps that had reached the M6
       straps around the macros. The macros lie under a reserved M7 band,
       so their current runs along M6 to the M7 straps at 5.2 um. M6 pairs
       at 1.8 um over them were chosen from grid variants solved on that
       run's database, and A0 run 2 read 2.26% on VDD and 1.77% on VSS.
     - sign-off ``ir`` item (``runs/ir_grid.rst``, ``runs/a0_run2.rst``)
   * - C7
     - The plan's ECO rounds size, buffer and swap Vt on the routed
       database and reroute the touched nets. Every such round on the
       A0 closure run ran away in detailed routing, because the ECO session
       extracted its own parasitics, which orders every wire and drops the
       detailed router's patches (20,862 minimum-area markers on M2 in
       sign-off's routing check of one trial). Vt swaps made after global
       routing's incremental mode had started also lost the wires of the
       swapped cells' nets.
     - serious
     - The closure ECO and the B0 rounds read the start's SPEF and repair
       by Vt swaps made before incremental routing starts, which keep every
       wire. A macro input that misses hold takes its clock earlier through
       SLVT buffers on the macro's own clock line. A round that needs new
       wires routes them in a session of its own with every other net held
       as special metal, checks the copied wires with the router's checker
       at two tile sizes, and routes again, as ordinary nets, the held nets
       named in or lying beside a marker with a new wire. Round 2 adds its
       buffers that way.
     - ``make check-eco`` (``signal_wires``, seen to fail on the trial that
       extracted and on a planted removed wire), ``runs/eco_routing.rst``,
       ``runs/eco_false_markers.rst``, sign-off of round 2
       (``runs/b0_rounds.rst``)
