Akermanite-FQ integration notes
===============================

Akermanite-FQ is delivered as one hard block, ``akermanite_fq``, with its
routed database, GDS, LEF, Liberty, netlist, SPEF and SDC. It sits between
the slice's tag pipeline and data banks on its west side and the mesh stop on
its east side, with the control and throttle links on its south side. The
port behaviour is in the "Akermanite-FQ interface specification", and these
notes give what the chip must supply and what the block expects of its
neighbours.

Clocks
------

=============  =====================  ==================================
clock          period A0 / B0         supplied by
=============  =====================  ==================================
``clk``        1.156 ns / 1.111 ns    the slice's core clock
``ctl_clk``    2.312 ns / 2.222 ns    the slice's clock controller
=============  =====================  ==================================

``ctl_clk`` must run at exactly half the frequency of ``clk``, from the same
source, with each of its rising edges on a rising edge of ``clk``. The block
times the two as synchronous clocks and has no synchronizer between them.
Inside, our clock script matches the insertion delay of ``ctl_clk`` to that
of ``clk``. The block is timed with both clocks arriving together at its
pins, and its Liberty model can't show the paths between the two domains.
The chip must therefore bring both to our pins with nearly equal latency. A
later ``ctl_clk`` takes from the hold slack of the paths from ``clk`` to
``ctl_clk`` and from the setup slack of the paths back, and an earlier one
the other way round. Timed with the views' own extraction, the delivered
A0 takes ``ctl_clk`` from 68.0 ps before ``clk`` to 0.8 ps after it, and
B0 from 68.0 ps before to 9.1 ps after. A0's late side is set by the hold
of ``u_throttle.toggle_seen`` at FF, B0's by that of
``u_csr.axi_rdata[31]``, and the early side of both by the hold of
``u_counters.last_cycle`` at FF. The late side moves between builds (2.3
ps on A0 in release 1.2's build). ``make report-crossing`` prints the
worst slack each way at each corner.

Both clocks must run while either reset is asserted, because the resets act
through synchronizers. In scan shift both run at 10 ns, in phase.

Resets
------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both
are asynchronous and active low, and each goes through a two-flop
synchronizer in its own domain. Each must stay low for at least four cycles
of its own clock with the clock running (four ``clk`` cycles for ``rst_n``,
eight for ``ctl_rst_n``), which covers the two stages, the cycle in which the
synchronous reset acts and the unknown phase of the input. The logic leaves
reset two cycles of its clock after the input rises.

The two may be asserted and released in any order, and each may be used
alone. The specification, section "Resets", gives what each does alone. The
points that matter to the chip:

* During a core reset the core ports hold ready low, including
  ``ms_fill_ready``, so the mesh stop must hold its beats.
* After a core reset, ``tp_dmd_ready`` and ``tp_pf_ready`` stay low until
  the block has seen ``ms_idle`` high. Eviction and use reports are taken
  before that, and fill beats are accepted and dropped.
* A control reset sets every level back to 2 and then sends one throttle
  message for each of the 16 sources with that level, so a prefetcher that is
  not reset with the block still learns it.
* Either reset restarts the measurement interval in both domains.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. The
minimum input and output delays are zero. Every input is assumed to be
driven by ``BUFx4_ASAP7_75t_L`` and every output to see 4 fF. Other drivers
and loads must be timed again at the chip with the block's Liberty.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input and output delay (max)
   * - tag pipeline
     - ``tp_*``
     - ``clk``
     - 405 ps
   * - data banks
     - ``db_*``
     - ``clk``
     - 445 ps
   * - mesh stop
     - ``ms_*``, ``ms_idle``
     - ``clk``
     - 555 ps
   * - control
     - ``axi_*``
     - ``ctl_clk``
     - 1.0 ns
   * - throttle
     - ``thr_*``
     - ``ctl_clk``
     - 1.0 ns
   * - scan
     - ``scan_*``
     - the chain's clock
     - 40% of the period
   * - resets
     - ``rst_n``, ``ctl_rst_n``
     - none
     - asynchronous

Every output comes from a register, except the ready outputs, which are
decoded from registers with no path from an input port. Every input ends at
a register.

Pins and routing
----------------

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - ports
   * - west, north part
     - M6
     - ``db_*`` (565 pins beside the fill buffers)
   * - west, south part
     - M4, M6
     - ``tp_*`` (391 pins)
   * - east
     - M4, M6
     - ``ms_*`` (322 pins), fill beats toward the north, requests toward the
       south
   * - south
     - M5
     - ``axi_*``, ``thr_*``, ``clk``, ``ctl_clk``, ``rst_n``, ``ctl_rst_n``,
       ``scan_*`` (152 pins)
   * - north
     -
     - none

The block routes signals on M2 to M7. A third of the M7 tracks are left to
the chip for mesh wires over the slice: five vertical bands of 150 tracks
(9.6 um), one centred in each 28.7 um of the block's width, over its full
height. The block puts no wire in them. In the block's LEF the bands are
open and the rest of M7 is obstructed, since the block's own M7 wires and
straps run there. M8 and M9 over the block carry its power grid only.

Power
-----

The supply pins are the block's M9 straps, VDD and VSS, each 1.6 um wide
and vertical, a pair every 10.8 um across the block. The chip's grid must
connect to every strap. Sign-off holds the block's own static drop within 3%
of the supply per rail, measured from these pins with the macro powers of
3.5 mW for each 64x256, 1.2 mW for each 256x32 and 0.6 mW for each 64x28,
and the workload's activity for the cells. The drop is worst at the four
waiter macros, which lie under a reserved M7 band and take their current
along M6 from the M7 straps beside them.

=========  ==========  ==========  ========  ===========
database   clock       power       VDD drop  VSS drop
=========  ==========  ==========  ========  ===========
A0         1.156 ns    55.0 mW     2.26%     1.77%
B0         1.111 ns    56.5 mW     2.33%     1.82%
=========  ==========  ==========  ========  ===========

These are sign-off's estimates on A0 run 2 and B0 round 1. Later builds
gave the same figures within 0.01 points of drop and 0.1 mW of power (A0
54.9 mW, 2.27% and 1.77%, and B0 round 2 56.5 mW, 2.33% and 1.83%, in
release 1.3's build). The drop in the
chip's grid up to our M9 pins adds to the block's, so the chip must keep its
own share within what is left of its total limit after the block's
figure.

Scan
----

=============  ======================================================
mode           settings
=============  ======================================================
``func``       ``scan_en`` = 0, functional clocks
``shift``      ``scan_en`` = 1, ``clk`` and ``ctl_clk`` at 10 ns in phase
=============  ======================================================

The block is full scan with 16 chains, from ``scan_in[k]`` to
``scan_out[k]``, of about 580 flops each (estimate). Each chain holds flops of
one clock only. The ``ctl_clk`` chains are the highest-numbered, and the run
records give the final split and lengths. The data is inverted at every
stage of a chain. Clock gates pass the clock while ``scan_en`` is high.

Control registers
-----------------

The block is an AXI4-Lite slave on ``ctl_clk`` with a 12-bit address and
32-bit data. It takes one write and one read at a time, honours the write
strobes, answers SLVERR to a write to a read-only or unused address and to a
read of an unused address, and OKAY otherwise. Its registers are ``ID``,
``CONTROL`` (filter and throttle enables), ``INTERVAL``, ``RESERVE``,
``ACCURACY``, ``LATENESS``, ``POLLUTION``, ``STATUS``, ``FILL_ERRORS``,
``LEVELS_LOW``, ``LEVELS_HIGH`` and the ``AVERAGE`` array. Their addresses,
fields and reset values are in the specification, section "Registers".

Throttle link
-------------

``thr_valid``, ``thr_ready``, ``thr_src`` and ``thr_level`` form a
valid/ready link on ``ctl_clk`` to the L2 prefetchers. At each interval end
every source whose level changed gets one message with its new level (0 to
4), in ascending source order, within 64 ``clk`` cycles. A message waits
until ``thr_ready`` is high, and a source whose level changes again before
its message goes gets one message with the latest level. With
``CONTROL.throttle`` clear no levels change, so no new messages arise.
Messages already pending, such as those of a control reset, still go out.

What the block expects of the mesh stop
---------------------------------------

* Each line returns as two consecutive transfers on ``ms_fill``, beat 0
  then beat 1 of the same id, with no other beat between them. Any number of
  cycles may pass between the two. A beat out of this order, or for an id
  with no read outstanding, is dropped and counted in ``FILL_ERRORS``.
* Once it has started to return the data of a read, the mesh stop ignores a
  promotion for that read.
* ``ms_idle`` is high only when no read of this block is outstanding,
  including reads sent before a core reset, and it must rise eventually
  after a core reset, or the block stays closed to demands and prefetches.
* ``ms_fill_ready`` is low only while the core domain is in reset and in the
  cycle in which it leaves reset.

What the block expects of the tag pipeline
------------------------------------------

* A demand or prefetch answered retry is not kept by the block. The tag
  pipeline replays it, and the replay looks up the tags again.
* Each filling line asks for a way on ``tp_way_*``. Before the grant on
  ``tp_grant_*`` the tag pipeline evicts the line in that way, with its
  write-back, and it keeps the way reserved, neither hitting on it nor
  granting it again, until the install notice for the new line. Grants come
  in the order of the requests. The block writes the line into that way
  (``db_wr_way``) and names it in the notice (``tp_fill_way``).
* The tag pipeline answers each install notice with ``tp_fill_done``, in
  order, once every request that read its tags before the install has been
  handed to the block or sent back through the tag lookup. The block keeps
  the entry in flight until then, so such a request retries and does not
  fetch the line a second time.
* The tag pipeline is reset with the block's core domain (``rst_n``), so that
  no grant or done from before a core reset arrives after it.
* ``tp_drsp_*`` and ``tp_prsp_*`` have no ready. Each answer is valid for
  exactly one cycle and must be taken then. A demand is answered two cycles
  after its transfer and a prefetch at least three.
* The install notice on ``tp_fill_*`` and the wake-ups on ``tp_wake_*`` come
  only after the line has been written to the data banks, and wait for
  their ready. The tag pipeline must take each of the two links without
  waiting for a transfer on the other. A line with waiters may hold its
  notice behind an earlier line's wake-ups, so holding ``tp_wake_ready``
  until a notice transfers, or ``tp_fill_ready`` until a wake-up transfers,
  can stop both links.
* ``tp_evict_*`` reports a prefetched line evicted unused and ``tp_use_*``
  the first demand hit on a prefetched line, each with its source.

The data banks receive one 512-bit line per ``db_wr`` transfer, in the
order the lines arrived. Holding ``db_wr_ready`` low stalls the drain but
loses nothing, and the notices and wake-ups of the lines behind it wait.

Databases and views
-------------------

Two databases are delivered. A0 runs at 865 MHz and B0 at 900 MHz. B0 is A0
after two timing ECO rounds:

* Round 1 swaps cell masters for their SLVT twins, a change of Vt only, and
  keeps every wire.
* Round 2 adds buffers. Hold buffers go beside the endpoints of scan paths
  and of paths from input ports, and slew buffers split the loads of a net.
  They are placed without moving any other instance. Only the nets that the
  round touches are rerouted, together with any held net that the router or
  its check names in a marker with a new wire or that lies beside such a
  marker, and any that runs beside a cell with a pin that the router cannot
  reach. ``make check-eco`` lists each
  rerouted net with its reason.

The logic function, pins, outline, macros, power grid and clock tree
topology of B0 are those of A0, so the chip's floorplan and grid serve both.
The cell masters, the added buffers with their nets and the rerouted nets
differ, and so do the timing, power and drop. The round table in the run
records ("B0 rounds", section "Round 2") gives the cells added and the nets
rerouted in each round of the delivered build.

=========  =================================  ==========================
database   rebuilt by                         views in
=========  =================================  ==========================
A0         ``make eco views``                 ``build/flow/views``
B0         ``make b0 views-b0``               ``build/b0/views``
=========  =================================  ==========================

Each view set holds the GDS, the LEF, the netlist, and for each corner the
Liberty timing model, the SPEF and the SDC of each mode (``func`` and
``shift``). ``make check-views`` and ``make check-views-b0`` read each view
back into a fresh session and compare it with its database. The Liberty
models cover the functional mode only. They rest on the SRAMs'
typical-only timing with a 10% derate, so every path through an SRAM is an
estimate. The hand-off SDC leaves out the driving cells and output loads,
which the chip supplies. The kit's extraction rules hold one RC corner, so
both SPEF files come from the same model.
