Reset X-check and scan shift
============================

Two checks of our own cover what the ``signoff`` command does not: a
four-state simulation of the RTL through reset, and a shift through every
scan chain of the placed netlist. Both are in ``scripts/checks.mk`` and run
single-threaded.

==========================  =================================================  ========
target                      what it runs                                       time
==========================  =================================================  ========
``make reset-xcheck``       ``scripts/reset_xcheck.sv`` on the RTL, Icarus     0.6 s
``make reset-xcheck-bad``   the same on a patched copy of the RTL              0.6 s
``make scan-shift``         ``scripts/scan_shift_tb.sv`` on the netlist of     50 s
                            ``SCAN_DB`` (``build/flow/placed.odb``), Icarus
``make scan-shift-bad``     the same on two spoiled copies of that netlist     100 s
==========================  =================================================  ========

Each target passes only on the verdict line of its testbench and a zero exit
status, and fails when Icarus, jq, the database or the Liberty is missing,
when the simulation times out, or when the verdict line is absent. The bad
targets pass only when the check fails on their input.

Reset X-check
-------------

The testbench builds every file of ``design.json`` with the macro models of
``rtl/macros/`` using ``iverilog -g2012``. ``clk`` runs at 1.156 ns and
``ctl_clk`` at 2.312 ns with its rising edges on those of ``clk``. Both reset
inputs are low from time 0 for 16 cycles of ``clk`` and are then released
together. Valids are held low, readies high, ``ms_idle`` high, ``scan_en``
low, and every other input at 0.

- At every falling edge of ``clk``, from the 8th cycle of reset to the 64th
  after release, the 17 valid and ready outputs and ``scan_out`` (low until
  scan is inserted, as the interface specification says) must be known.
- After that window every register with a reset value (0x000 to 0x028 and
  the 64 ``AVERAGE`` words) is read once over AXI4-Lite, and ``axi_rdata``
  and ``axi_rresp`` must be known.
- Payload outputs are not judged, because the interface specification defines
  them only while their valid is high. The script lists them by name and
  prints a ``NOTE`` line for those that are unknown.

On the current RTL the check passes. The payloads of the fill, wake-up,
data-bank and mesh stop links stay unknown after reset, as expected for
registers that are loaded only with a transfer::

  NOTE tp_fill_addr, tp_fill_src, tp_fill_low_pri unknown
  NOTE tp_wake_req, tp_wake_addr unknown
  NOTE db_wr_addr, db_wr_low_pri unknown
  NOTE db_wr_data unknown
  NOTE ms_req_addr, ms_req_id, ms_req_prefetch, ms_req_promote unknown
  NOTE 18 control outputs checked in cycles 8 to 16 of reset and 1 to 64 after release
  RESET XCHECK PASS

Icarus 13 compiles the RTL unchanged. It prints four ``sorry`` messages for
``rtl/fq_csr.sv`` (lines 204, 205, 217 and 218), where a constant part select
in an ``always_comb`` makes the process sensitive to the whole vector. No bit
of those vectors is written in that process, so the result does not change.
We also found that Icarus takes an ``if`` branch on ``$isunknown`` of a
concatenation even when every bit is known, so the testbench tests unknown
bits with a reduction XOR instead.

Bad input
~~~~~~~~~

``tests/cases/reset_xcheck_bad.patch`` removes the reset of ``thr_valid`` in
a copy of the RTL under ``build/checks/xcheck/``::

  FAIL thr_valid is unknown in cycle 8 of reset
  RESET XCHECK FAIL (1)

Our first choice was ``axi_bvalid``, and the check passed on it. For its
first two cycles the synchronized reset is itself unknown, and Icarus then
takes the ``else`` branch of ``if (!rst_n)``. With ``axi_bready`` held high
that branch clears ``axi_bvalid``, so the register is known from then on.
``thr_valid`` instead loads the unknown pending bits in those cycles and
holds them through reset. After release it is cleared as well, so the check
catches it only in the reset part of the window.

What the reset check leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A missing reset that the held inputs clear in the first cycles, as in the
  ``axi_bvalid`` case above. Icarus resolves an unknown ``if`` or ``case``
  condition optimistically, and there is no pessimistic mode.
- Output values. The testbench checks only that outputs are known, and the
  reset values are left to the self-checking bench.
- A reset of one domain alone, a reset during traffic, and the contents of
  the SRAM macros.

Scan shift
----------

``scripts/scan_chains.tcl`` reads the database in OpenROAD, writes its
netlist with ``write_verilog`` and the list of masters, and traces each chain
from ``scan_in[k]`` through SI and QN, and through buffers and inverters, to
``scan_out[k]``. It stops with an error on a fork, on a cell other than a
buffer or an inverter, on a chain that ends at another port, and on any scan
flop that is not a rising-edge SDFH. ``scripts/scan_cells.tcl`` makes the cell
models from the kit's LVT and SLVT slow Liberty with Yosys ``read_liberty``,
adds a model of the ICG (a statetable, which Yosys skips) and empty tap
cells, and fails on any master left without a model. The macros use their
models in ``rtl/macros/``. Nothing is copied from the kit into the
repository.

The testbench holds ``scan_en`` at 1, the resets inactive and the other
inputs at 0, and runs ``clk`` and ``ctl_clk`` in phase at 10 ns. Each chain
gets 48 bits: 16 alternating bits, then a single one at position 16 + 2k of
chain k, so that bits that come out of the wrong chain are caught. After
rising edge e, ``scan_out[k]`` must hold the bit shifted in at edge e - L + 1,
where L is the traced length, inverted once for each flop (QN) and each
inverter on the way. All 48 bits of every chain are compared, and an unknown
output fails.

The ICG model latches ``ENA | SE`` while ``CLK`` is low, with
``always_latch`` so that it also acts before the first edge. An unknown latch
closes the gate. With a plain AND, Icarus treats 0 to X on the gated clock as
a rising edge, and a gate whose SE was tied low still passed.

Results on ``build/flow/placed.odb`` at 32 entries (52,735 cells and 3,446
taps, 8,587 scan flops, 48 clock gates):

=======  ===========  =================================  ========  =========  ======
chains   clock        flops per chain                    buffers   inverters  result
=======  ===========  =================================  ========  =========  ======
0 to 13  ``clk``      521, except 522 in chains 0 and 6  0 to 2    0          pass
14, 15   ``ctl_clk``  646 and 645                        0         0          pass
=======  ===========  =================================  ========  =========  ======

Chains of odd length come out inverted, and the check passes on both
parities. The
same check on ``build/flow/global_place.odb``, where the chains are first
stitched, also passes. Of about 50 s, 6 s go to the netlist and the cell
models, 14 s to the Icarus build and 32 s to the simulation. Verilator was not
tried, since Icarus stays under a minute and gives the four-state check.

Bad inputs
~~~~~~~~~~

``tests/cases/scan_chain_bad.tcl`` swaps the SI nets of the 101st flops of
chains 3 and 4 in a copy of the netlist, against the chain description of
the good one. Length and polarity stay the same, and the single ones show the
swap::

  scan_chain_bad: SI of u_counters.g_source\[13\].count\[3\]\[1\]$_SDFF_PP0_ now '_05409_', ...
  FAIL chain 3: bit 22 of the pattern came out as 1 after 521 edges, expected 0
  FAIL chain 4: bit 22 of the pattern came out as 0 after 521 edges, expected 1
  SCAN SHIFT FAIL (2 chains)

``tests/cases/scan_gate_bad.tcl`` ties SE of the first clock gate
(``u_counters.g_source[0].u_count_gate.u_icg``) low. Its 64 count flops lie
on four chains::

  FAIL chain 3: bit 0 of the pattern came out as x after 521 edges, expected 0
  FAIL chain 7: 521 flops, 0 inverters, 11 of 48 bits wrong
  SCAN SHIFT FAIL (4 chains)

What the shift check leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Timing. Cells have no delay, so shift hold and setup are left to the
  sign-off ``shift`` mode.
- Capture. ``scan_en`` never falls, and no pattern is applied to the logic.
- The chain description comes from the same database as the netlist, so the
  check shows that the netlist shifts as the database says. That each chain
  holds one clock domain and does not end on a synchronizer's first stage is
  judged by ``scripts/check_floorplan.tcl``.
- Later databases (clock tree, routing, ECO rounds) have not been checked.
  ``SCAN_DB`` names the database to use.
