=====================================================================
Run 19: make signoff from an empty build, release 1.1 and release 1.2
=====================================================================

One ``make signoff NUM_CORES=12 SIGNOFF_JOBS=6`` of ef76c40, in a clean
worktree of that commit with build/ linked to an empty folder, started at
19:45:36. No file was changed in that worktree while it ran. It rebuilt
release 1.1 from synthesis to the views, applied the ECO of release 1.2 to its
final database, and ran ``signoff run`` with ``--record`` and then
``--release`` on both configurations, with the own checks of both databases
(scripts/signoff_all.sh). It ended at 22:58, 3 hours 12 minutes after it started,
with exit 0 (every step passed).

.. list-table:: Stages, from the stamps of the build
   :header-rows: 1

   * - stage
     - done at
   * - synthesis (release 1.1), floorplan
     - 19:48, 19:49
   * - placement, clock tree
     - 19:58, 20:03
   * - global and detailed route, routed fixes, final report
     - 20:50 to 21:21
   * - release 1.1's views (96 minutes in)
     - 21:21
   * - ECO patch, placement
     - 21:21, 21:23
   * - ECO route (scratch session 25 min 20 s, 12.8 GiB)
     - 21:50
   * - ECO final report and timing check, views (136 minutes in)
     - 21:56, 22:01
   * - release 1.1's sign-off, its release bars
     - 21:49, 22:18
   * - release 1.2's sign-off, its release bars
     - 22:30, 22:58

Release 1.1, rebuilt
====================

.. code-block:: text

   SIGNOFF PASS cell_switch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.003727 hold_slack_ns=0.00372 cell_area_um2=11354 power_mw=118.96 wire_length_um=6.6602e+05
   --release: SIGNOFF PASS cell_switch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal run 14's and run 17's. The bench's nine runs took 16.9 s
(rtl_simulation_s) beside the other checks. Own checks on it, all pass:
check-mutant-proofs, check-floorplan, check-floorplan-cases,
check-eco-routed-cases, check-scan, check-xcheck, check-simulation-cases,
check-views, check-targets (clk_core insertion 328.5 ps, skew 64.7 ps, SLVT
22.3%, utilization 53.6% at the floorplan) and check-targets-cases.

The ECO of release 1.2
======================

.. code-block:: text

   patch: 68 registers, 292 cells to add, 130 to remove; the edited database equals the patched netlist
   place: 363 filler cells displaced and 130 gates removed, 750 filler cells added in their gaps
   route: 667 nets with changed pins and 433 held nets over new cells, 1,100 in all (24 of them clock leaf nets of
          clk_core_rib_1 and clk_core_rib_2); 75,187 held nets unchanged; 0 violations
   SS func setup  3.73 ps hold  3.72 ps   SS shift setup 1416.67 ps hold 12.68 ps
   TT func setup 11.20 ps hold  9.03 ps   TT shift setup 1544.87 ps hold  9.03 ps
   FF func setup 14.68 ps hold  4.07 ps   FF shift setup 1618.06 ps hold  4.07 ps

.. code-block:: text

   SIGNOFF PASS cell_switch-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   frozen: 6 of 6 items (pins, pin order, outline, clock tree, placement, listed exceptions)
   equiv:  12,911 of 12,911 registers' next states proved equal to the patched netlist
   goals:  cells_added 292 (at most 340), cells_removed 130 (at most 136), cells_resized 0, cells_moved 0,
           nets_rerouted 1,219 (at most 3,196)
   drc:    pass (258 rules); routing 0 violations; lvs pass
   bench:  9 of 9 runs, rtl_simulation_s 21.0 s; coverage 99.6% lines, 99.2% branches; mutants 29 of 30, 19 of 20
   setup_slack_ns=0.003727 hold_slack_ns=0.00372 cell_area_um2=11366 power_mw=118.97 wire_length_um=6.7003e+05
   --release: SIGNOFF PASS cell_switch-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks on the ECO database, all pass: check-eco-cases (the patch that
names a register the database lacks stops the stage), check-eco-route-cases
(a held wire moved by 9 nm fails the route check), check-eco-bench-case (the
patched bench fails on the frozen RTL on its new check), check-eco-views (55
checks), check-eco-scan (32 chains, 12,864 flip-flops), check-eco-xcheck and
check-eco-targets: clk_core insertion 330.5 ps and skew 64.7 ps at SS, SLVT
22.4%, every lane and the latency within their targets. The lane margin table
of release 1.2 equals release 1.1's but for lane 4's RX setup slack at FF
(114.2 ps against 114.3 ps).

Against run 17, the fill of the removed gates' sites (a00510c) cleared the
well-width markers, the derivation revised after run 17 bounds the 292 added
cells, and the biased simulation of the patch (56f924f) cleared equiv and rtl.

What the ECO moved in timing
============================

The clk_core arrival at the registers is about 2 ps later than release 1.1's:
the insertion is 330.5 ps against 328.5 ps, and sign-off's mean clk_core
arrival at SS 294.0 ps against 292.0 ps. The frozen clock tree has the same
cells and connections, but 24 of its leaf nets ran on M1 or M2 over a new cell
and were routed again, and the extracted capacitance of clk_core_trunk_1 and
clk_core_spine rose by 0.84 and 0.79 fF (about 4%), which the route check
shows is not a change of their own wires; the rerouted nets beside them are
the likely cause, which was not isolated further. The timing models therefore
show clock-to-output about 2 ps later and input setup about 2 ps shorter, and
the shift-mode setup arc of core_rst_n at SS is 503.9 ps against 483.7 ps,
since in shift mode core_rst_n reaches the registers directly and the new
cells add loads to the core reset's nets.

Picture
=======

.. image:: img/run19_eco_layout.png

The final database of the ECO: the 292 cells that the ECO added are in yellow,
in the register port's area in the middle of the core; macros, placed cells
and the clock's fishbone as in run 14's picture. The target ``make
eco-picture`` (scripts/layout_picture.tcl, with the added cells named by
PICTURE_CELLS) was written after run 19 began; its command was first run by
hand on run 19's ECO database, and the image was reduced to 64 colours with
ImageMagick's convert for the repository. The same command on release 1.1's
database, which has no ECO cells, wrote no image and reported that no cell
matches, which the target turns into a failure.

``make eco-picture NUM_CORES=12`` of c4dfdc7 was then run on run 19's build.
The ECO's source digest covers scripts/, which the picture script's change
touched, so the target redid the whole ECO stage on run 19's release 1.1
database (23:04 to 23:45). It gave the same counts (68 registers, 292 cells
added, 130 removed, 750 fill cells, 1,100 nets routed with 0 violations), the
same worst slacks at SS, TT and FF in both modes, and a picture equal byte for
byte to the one made by hand: the ECO stage repeats at 12 threads.
