Closure diagnosis on the rebuilt first pass
===========================================

The first full pass's databases did not survive a move to a new machine, so
we rebuilt its placement from commit ``3123a62`` (the frozen RTL and the
first pass's scripts with the outline pinned) and read the clock tree stage
of that rebuild. Two script changes reached the rebuild while it ran,
because it ran from the working tree: design repair with 20% slew and
capacitance margins at placement, and the first version of the scan port
buffers. The clock tree stage itself ran from a clean checkout of
``3123a62``. Everything below is at placement parasitics, so it judges
causes, not sign-off figures.

Hold buffers
------------

The clock tree stage inserted 7,478 hold buffers (the first pass had
7,659). ``flow/report_timing.tcl`` now follows each one through buffers to
the pin that it delays::

  cells 66791, cell area 9054 um2, SLVT 7.9%, hold buffers 7478
  hold buffers by class: sram 673 scan 3477 functional 3328 ports 0 other 0

So the SRAM inputs, which the first pass's review had taken for the main
cause, took 9% of them. Scan inputs took 46%. A chain walked its strip in
rows without regard to clock nets, so many shifts went from a register on a
gated branch into one on the free tree or back, across the skew between the
two::

  clk slow insertion: free 2748 mean 342.6 ps, gated 4859 mean 317.9 ps, min 288.7, max 364.7, skew 76.0 ps
  clk fast insertion: free 2748 mean 200.1 ps, gated 4859 mean 190.5 ps, min 173.4, max 212.7, skew 39.3 ps

Fixes in the next A0 run (``runs/a0_closure.rst``), where the clock tree
stage gave::

  cells 60517, cell area 8538 um2, SLVT 8.7%, hold buffers 2053
  hold buffers by class: sram 0 scan 377 functional 1676 ports 0 other 0
  clk slow insertion: free 2748 mean 332.7 ps, gated 4859 mean 322.2 ps, min 291.0, max 354.8, skew 63.7 ps
  clk fast insertion: free 2748 mean 194.6 ps, gated 4859 mean 196.7 ps, min 178.1, max 214.7, skew 36.5 ps

The fixes:

* The scan stitch walks each strip one clock net after another
  (``flow/scan_stitch.tcl``), so that a chain crosses between branches only
  where one net's flops end.
* Each SRAM is clocked from the level of the tree, or the clock port's own
  net, whose fast-corner arrival comes nearest 40 ps ahead of the
  registers' mean, through a BUFx8 and a repeater every 25 um
  (``flow/cts_repair.tcl``). On the rebuilt tree, before timing repair,
  with the fast-corner arrival of each SRAM against the registers' mean
  (202 ps and 209 ps)::

    candidates                      fill high  fill low  filter (4)     waiters (4)
    first pass, 2 above the leaf    about +50 ps for every SRAM
    tree levels, one BUFx8          +34        -15       +11 to +18     -44 to -36
    and the port's net, repeaters   -27        -51       -47 to -33     -86 to -80

  The second trial compared against a stale mean and took the port's net
  for every SRAM. The script now fixes each clock's target before the
  choice, so the waiters, which can reach the lead from the tree, keep a
  tree level. The search takes about six minutes of the clock tree stage.

Clock tree settings
-------------------

With the same placement, the tree builder's own leaf clusters (30 flops
within 50 um) against clusters of at most 16 flops within 30 um, before
timing repair::

  own choice   clk slow: free mean 338.9 ps, gated mean 317.9 ps, 1,185 clock buffers
  16 / 30 um   clk slow: free mean 323.4 ps, gated mean 308.1 ps, 940 clock buffers

The smaller clusters give a lower insertion, and so less of it under the 5%
OCV derate, with fewer buffers. The latency balancer of the tree builder
runs in both and inserted 21 delay buffers; ``-balance_levels`` changed
nothing. We set no skew target from these figures yet, since the first
pass's skew (124 ps at SS in sign-off's extraction) grew after routing and
these are placement estimates. The next run reports insertion by gated and
free branch at the clock tree and at global routing.

Equivalence points
------------------

The sign-off ``rtl`` check, given the rebuilt synthesized netlist, proved
all but the same 44 of 28,499 compare points as on the first pass. All 44
are bit 5 of a 6-bit entry number (``u_fill.order[*][5]``, the fill
stage's entry registers and ``u_fill.delay_entry[*][5]``). With 32 entries
that bit is always 0, ABC's ``&dch`` proved it and dropped the data input,
and the command's prover leaves such registers undecided. A run without
``&dch`` grew the netlist from 58,237 to 71,672 cells and lost 157 ps of
unplaced slack, so it was not taken. Renaming the 60 flops of five small
arrays to their RTL names left the 44 points unchanged, so it was not taken
either. The points are listed in the README and rest on the command's
20,000 random cycles.

Other causes read
-----------------

* Fill buffer spacing. The lowest read pin of the upper fill buffer
  (``rd_out[0]``, 48 nm above its bottom edge) faces the lower buffer's M4
  obstruction, which is wide metal and wants 72 nm. ``flow/macros.tcl``
  now derives the gap (2.16 um) and the floorplan check holds it.
* Scan ports. Port buffering runs before global placement, when
  ``scan_in`` is unread and ``scan_out`` tied, so the stitch now buffers
  them itself. Timing-driven placement had already split ``scan_en`` into
  a tree of 267 buffers with one branch on 512 SE pins. The scan stage now
  removes those buffers and builds a tree of 341 buffers, at most 35 pins
  a buffer.
* Static IR drop. The first pass read 2.76% on VDD, worst at a waiter
  macro. Scaled by 900/865 and 2% more cells it comes to about 2.9%, too
  close to 3% for a grid frozen at A0, so the waiter macros get M5 straps
  at a third of the pitch.
