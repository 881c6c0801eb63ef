=====================================================================
Run 22: release 2.0, routed fixes with hold buffers, sign-off
=====================================================================

Run 22 finished the build of run 20 in two ``make signoff NUM_CORES=12
SIGNOFF_JOBS=6`` invocations, each in a worktree of its commit, after the
trials of run 21. It was not one run from an empty build; make redid only the
stages whose inputs had changed.

.. list-table::
   :header-rows: 1

   * - part
     - commit, build
     - stages redone
     - result
   * - synthesis to detailed routing
     - c6d8fcf, empty build (run 20)
     - every stage
     - as in run 20's record
   * - 22a
     - 63421fb and 661e6b6, run 20's build
     - routed fixes
     - each stopped by hand once run 21 showed its miss (three shorts in the
       route of the changed nets; 0.79 ps left at a register-file pin)
   * - 22b, 04:07 to 05:12
     - 25515f6, run 20's build
     - routed fixes, finish, views
     - the routed-fix stage passed; sign-off failed the parasitics check on
       the 52 spare tie nets and was stopped by hand after 12 checks, with
       the own checks of the final database, which are redone in 22c
   * - 22c, from 05:12
     - dcc0fa9, a copy of 22b's build
     - finish, views, then sign-off and every own check
     - below

The inputs of synthesis to detailed routing are the same files in c6d8fcf
and dcc0fa9 (rtl/, tb/, the constraints and the flow's scripts and settings of
those stages), so make kept run 20's stages; runs 14 and 19 showed that the
flow repeats to the last digit at a fixed thread count.

Routed fixes (22b)
==================

.. code-block:: text

   TX tuning: worst TX slack at SS -0.18 ps before, +4.31 ps after (90 swaps; TT 10.57, FF 12.36 ps)
   hold at FF: 3 misses in functional mode, 5 in shift mode (the same 3 and the core reset synchronizer's RESETN pins)
   hold buffers: 12 cells (5, 2, 2, 2, 1) ahead of 5 pins; 16 nets with changed pins, 22 held nets over them
   route of the changed nets: 38 routed, 0 violations; 76,402 held nets unchanged, cells unchanged
   hold at FF again: no endpoint under 1.0 ps in either mode
   SS func setup  1.47 ps hold  4.66 ps   SS shift setup 1442.83 ps hold 24.24 ps
   TT func setup 10.57 ps hold 13.74 ps   TT shift setup 1563.50 ps hold 13.74 ps
   FF func setup 13.29 ps hold  2.85 ps   FF shift setup 1628.49 ps hold  2.85 ps

Sign-off (22c)
==============

``signoff run signoff/cell_switch.toml -j 6 --record`` from 05:22:

.. code-block:: text

   SIGNOFF FAIL cell_switch (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail port_skew/func/SS/clk_core: 0.04976 ns (at most 0.04705), g_lane_tx[7].u_lane_tx/rise_pair[21]$_SDFF_PP0_/CLK at 0.2582, mean 0.308; 67 of 1049 port registers over
   setup_slack_ns=0.001471 hold_slack_ns=0.002853 cell_area_um2=11451 power_mw=119.11 wire_length_um=6.7857e+05
   parasitics: pass (3 of 3), after the tie nets' new names; ir: VDD 2.01%, VSS 2.42%
   equiv 6 of 6, rtl 7 of 7, gatesim 18 of 18, bench 21 of 21 (rtl_simulation_s 22.5 s), coverage 99.6% and 99.2%,
   mutants 29 of 30 and 19 of 20, structure 6 of 6, crossings 9 of 9, drc, lvs and routing pass

The sign-off of 22b, on the same database but for the tie nets' names, had
failed the parasitics check on those 52 nets at SS, TT and FF, which dcc0fa9
cleared.

The one failure is a clock skew item. Sign-off's mean clk_core arrival at
the port registers at SS is 308.0 ps (292.0 ps in run 19), while the earliest
port registers, lane 7's TX launch flip-flops, come at 258.2 ps. The rebuilt
register tree is later at every kind of sink (scripts/measure_clock.tcl:
rising-edge registers 276.1 to 351.5 ps against 263.9 to 328.5 ps in run 19),
while the TX lane trees, which the fishbone script builds with a fixed
structure under the half-spine nets, stay early. Why the tree builder's part
came later in the new placement was not isolated in this run. The release
bars (``--release``) were started after it and had not ended when this record
was written.

Own checks (22c)
================

Every own check of the placed and final databases passed but one:

.. code-block:: text

   check-mutant-proofs, check-bench-clear-case, check-floorplan (160 checks), check-floorplan-cases,
   check-spares-cases (4 of 4 cases fail their rule)                                              pass
   check-eco-routed-cases                                                                         pass
   check-spares on the final database: 32 checks, 0 failed (442 spares, 58.0 um2, 0.22% of the rows)
   check-views: 55 checks, 0 failed (196,030 instances)
   check-targets: FAIL clock_insertion: 351.5 ps at u_crossbar/out_data[310]$_DFF_P_/CLK, limit 350.0 ps
                  PASS clock_skew 75.4 ps; SLVT 23.5%; utilization 53.6% at the floorplan, 55.7% routed;
                  latency 5.5 cycles on every lane; every lane's RX and TX margins positive at SS and FF

check-spares, check-views and check-targets above were run by hand on the
final database of 22c with the commands of their make targets, into folders
of their own, while make signoff's own group was still working through
check-scan, check-xcheck and check-simulation-cases; that group had not ended
when this record was written.

Margins against release 1.2
===========================

.. list-table::
   :header-rows: 1

   * - margin
     - release 1.2 (run 19)
     - release 2.0 (run 22)
     - why it moved
   * - setup at SS (sign-off)
     - +3.7 ps, a TX pin
     - +1.5 ps, core reset synchronizer to lane 3's TX launch flip-flop
     - the hold buffers beside the synchronizer had its clock leaf routed
       again, 1.66 ps later (run 21); the TX pins themselves have 4.3 ps
   * - hold at SS, FF (sign-off)
     - +3.7, +4.1 ps
     - +4.7, +2.9 ps
     - hold at FF is set by the 1 ps margin of the routed fixes plus what
       each swap or buffer gave
   * - clk_core insertion at SS (limit 350 ps)
     - 330.5 ps
     - 351.5 ps, missed
     - the rebuilt register tree, see above
   * - clk_core skew at SS (limit 80 ps)
     - 64.7 ps
     - 75.4 ps
     - the same: later register leaves, early TX lane roots
   * - port-register skew at SS (limit 47.05 ps)
     - 45.5 ps
     - 49.8 ps, missed
     - the same
   * - RX setup, hold slack at SS, least lane
     - 76.2, 130.0 ps
     - 78.9, 132.6 ps
     - grew
   * - TX skew margin at SS, FF, least lane
     - 11.7, 33.6 ps
     - 12.7, 34.7 ps
     - grew
   * - SLVT share (limit 28%)
     - 22.4%
     - 23.5%
     - more repair on the new placement
   * - IR drop at SS, VSS (limit 3%)
     - 1.99%
     - 2.42%
     - worst at a clock leaf buffer in the south band; not isolated
   * - clock pin slew at TT (limit 60 ps)
     - 54.0 ps
     - 38.1 ps
     - grew
   * - latency (limit 7 cycles)
     - 5.5 cycles
     - 5.5 cycles
     - the same

Picture
=======

.. image:: img/run22_layout.png

The final database of release 2.0: macros, placed cells and the clock's
fishbone as in run 14's picture, and the 442 spare cells in yellow, in their
26 clusters (scripts/layout_picture.tcl with PICTURE_CELLS='spare_*', the
command of ``make spare-picture``, run by hand on 22c's final database while
the own checks ran, and reduced to 64 colours with ImageMagick's convert for
the repository).
