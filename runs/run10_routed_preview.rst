=======================================================
Run 10: register-file taps and the routed ECO, preview
=======================================================

This run judged the clock-tree changes of 4260a25 on a routed database before
a release run from an empty build. It was a clone of 4260a25 whose build/
started from run 9's synthesis, floorplan and placement (the same RTL and
placement scripts), so it is not a run from an empty build. The clock tree,
global route, detailed route and fill are those of 4260a25. The routed ECO
stage (flow/eco_routed.tcl and flow/eco_routed_fixes.tcl) was then run on its
routed database at dedba46. The views were not written, and ``make signoff``
was not run. The build was lost with the machine it ran on, so no layout
picture of this run was kept. Run 12 repeats the same flow from an empty
build, and its record has the picture.

What changed from run 9
=======================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - miss of run 9
     - change
   * - clk_core skew 84.7 ps
     - a fourth BUFx12f tap on each register-file read clock
       (flow/post_clock_tree.tcl), and a leaf of its own for each register
       file's write clock under its lane's RX root (flow/clock_tree.tcl)
   * - 11 clock pins over 60 ps at TT
     - the RX leaf of lane 4 and its neighbours split as above
   * - 1,080 cells without supply connection
     - the clock-tree step marks its cells as kept after global_connect
       (87f5b58)
   * - one TX pin -0.3 ps at SS
     - the routed ECO stage (Routed ECO in the specification), first run here

Flow
====

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - result
   * - global route
     - overflow 0
   * - detailed route
     - 0 violations after the last pass, 80.5 minutes, 32.2 GB at the peak
   * - fill, final report, GDS
     - done; the views were not written

Sign-off preview
================

``signoff run --only grid,ir,clocks,slack,electrical -j 2`` on the final
database, with the pending rows of run 9:

.. code-block:: text

   grid        pass (its run-9 row had nothing left under it)
   ir          pass: VDD 1.58%, VSS 1.99% at SS (at most 3%)
   electrical  13 of 13 items pass
   clocks      64 of 65 items pass; the one open item is the stale clock-slew row of run 9
   slack       output_setup/func/SS: -0.000888 ns, tx_data0[14]
               hold/func/FF and hold/shift/FF: -0.000031 ns,
               scan_in[5] to g_framer[8].u_cell_framer/crc[1] (scan input SI)

The supply fix of 87f5b58 made the grid and IR checks run, and the grid of
run 9 measured 1.58% and 1.99% of static drop on this design. No clock pin is
over 60 ps of slew at TT.

The project's check-targets on the same database:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - limit
     - run 10
   * - clk_core insertion, SS
     - at most 350 ps
     - 351.7 ps (fails)
   * - clk_core skew, SS
     - at most 80 ps
     - 81.5 ps (fails)
   * - RX and TX lanes, SS and FF
     - the specification's windows
     - every lane passes
   * - latency
     - at most 7 cycles
     - 5.5 cycles
   * - SLVT share
     - at most 28%
     - 22.3%
   * - utilization
     - 53% at the floorplan
     - 53.6% at the floorplan, 55.5% routed
   * - placed cells
     - about 50,000
     - 74,766

The skew's earliest sinks are now the schedule SRAMs of g_schedule[6] and
g_schedule[7] at 270.2 ps, and the latest are register leaves below rib 3
at 351.7 ps. The fourth read-clock tap moved the register files later, as
planned, so they no longer set the skew. The insertion rose by 7.4 ps from
run 9 with the same trunk, spine and ribs. The latest sink is a circuit-table
register below rib 3, where the trunk, spine and rib take about 210 ps and the
tree builder's five buffers below the rib about 165 ps on the falling edge.
The tree builder's clusters below the ribs changed once the register-file
clocks left them, and the difference to run 9 was not traced further.

Routed ECO
==========

The stage ran on this routed database at dedba46, with every one of its own
checks passing:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - worst TX output setup, SS / TT / FF
     - -0.89 / +8.38 / +13.43 ps
     - +4.09 / +11.25 / +14.94 ps
   * - swaps in the TX tiles
     -
     - 118, SLVT cells 16,702 to 16,701
   * - earliest SRAM clock (g_schedule[6], [7]), SS
     - 270.2 ps
     - 274.7 ps (two tap buffers SLVT to LVT); skew about 77.0 ps
   * - hold at crc[1] of framer 8, FF
     - -0.56 ps (the flow's extraction)
     - +1.70 ps (SDFHx1 LVT to RVT)
   * - worst setup and hold, SS func / all corners
     -
     - +4.09 ps setup, +4.26 ps hold

The insertion of 351.7 ps is not changed by the stage. Every clock buffer on
the latest sinks' path is SLVT already, so no threshold-voltage swap can make
them earlier, and a change of size or structure needs a new placement of the
tree.

Not done
========

* The views, sign-off in full and the own checks other than check-targets
  were not run on this build.
* make check-eco-routed-cases was started on this build and did not finish
  before the machine was lost.
