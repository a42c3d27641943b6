Build-to-build differences
==========================

Question
--------

The rebuild of release 1.0 from a clean checkout of ``511271e`` matched A0
run 2 up to global routing (setup +19.5 ps, hold +10.0 ps, 60,963 cells,
2,514 hold buffers), but every figure after detailed routing differed by a
few picoseconds (``runs/release.rst``). The flow pins 12 threads for
detailed routing, so we looked for where two builds of the same inputs
part.

Databases compared
------------------

A0 run 2 (clone at ``b40d1ae``) was compared with the first stages of the
release 1.1 build (clone at ``d516826``), whose flow inputs up to routing
have the same content. ``scripts/compare_db.tcl`` compares cells by master,
location and orientation, route guides and signal wires by their encoding,
and the order of the instance and net lists:

.. code-block:: text

    1_2_yosys.v   byte for byte the same (md5 a510724f...)
    3_place.odb   cells: 60674 and 60674, 0 only in the first, 0 only in the second, 0 differ
    4_cts.odb     cells: 64397 and 64397, 0 only in the first, 0 only in the second, 0 differ
    5_1_grt.odb   cells: 64487 and 64487, 0 only in the first, 0 only in the second, 0 differ
                  guides: 61934 and 61934, 0 only in the first, 0 only in the second, 0 differ
                  order: instances differ, nets differ

The preferred access points of all 358,577 pins in ``5_1_grt.odb`` are the
same too. The database files still differ (7.6 million bytes of 67 MB at
global routing), because the order of the objects differs. The instance
and net lists are the same in ``2_floorplan.odb`` and in a different order
from global placement on (``3_3_place_gp.odb``, the stage that also runs
the timing-driven placer's repair and our scan stitching), and stay so to
global routing. Which step reorders them was not traced.

Detailed routing
----------------

From these equal global routes, at 12 threads, the first iteration of the
detailed router ended with different counts:

===========================  =====================================
build                        violations after the first iteration
===========================  =====================================
A0 run 2                     19,095
rebuild of ``511271e``       19,177
release 1.1 build            18,886
===========================  =====================================

Routing A0 run 2's own ``5_1_grt.odb`` a second time, at 12 threads and
under other load, gave the same counts at every step of the first
iteration (3,787 at 30%, 7,232 at 60%, 9,917 at 80%, 12,650 at 100%) and
the same table after it, layer by layer:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 19095.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing       48    425      0    931      0    283      0     84      0      3      0      0
    Short                0   1269     51    316     11    256     13     54      1     11      0      1

It was stopped there (43 minutes in, against 37 for A0 run 2's own). So
the router repeats on the same database file at a fixed thread count, and
two builds part because their databases hold the same cells, guides and
access points in another order (nothing else that we compared differs),
which the router follows. Every figure after detailed routing
(extraction, the closure ECO's start and swaps, sign-off's slack and slew)
inherits the difference.

What follows
------------

* Figures after routing are quoted with the build that made them, and the
  README gives the spread between builds beside the thin ones.
* Margins must cover the spread: A0 setup +14.2 to +16.5 ps, A0 hold +3.6
  to +3.9 ps, worst slew 0.301 to 0.317 ns, B0 setup +10.4 to +10.8 ps.
* Which step reorders the objects was not traced. If it is found and made
  to keep the order, two builds should route alike.
* The release 1.1 build (``make signoff`` at ``d516826``) was started at
  03:20 and stopped at 04:56 in its second routing iteration, to give the
  machine to round 2 (``runs/release.rst``), so its routed database was
  not compared wire by wire.
