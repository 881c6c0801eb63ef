=========================================================================
Run 20: make signoff of release 2.0's first flow, stopped in routed fixes
=========================================================================

One ``make signoff NUM_CORES=12 SIGNOFF_JOBS=6`` of c6d8fcf (release 1.2's RTL
change folded in, spare cells after global placement), in a clean worktree of
that commit with build/ linked to an empty folder, started at 00:50:50. It
built every stage through detailed routing and stopped in the routed-fix
stage at 02:25, 94 minutes in, when the hold step at FF found misses that no
flip-flop swap mends. The sign-off runs and the checks of the final database
did not start.

.. list-table:: Stages, from the build's logs
   :header-rows: 1

   * - stage
     - done at
   * - synthesis, floorplan
     - 00:53, 00:54
   * - global placement with scan chains and 442 spare cells
     - 00:59
   * - repair and detailed placement (9 min 10 s, against 4 min 28 s in run
       19)
     - 01:09
   * - clock tree, with the lane report
     - 01:13
   * - global route (0 overflow), detailed route (0 violations)
     - 01:20, 02:01
   * - routed fixes: TX tuning (worst TX slack at SS from -0.18 ps to +4.31
       ps, 90 swaps), clock taps, then the hold step
     - 02:23, stopped at 02:25

The own checks that ran all passed: check-mutant-proofs,
check-bench-clear-case (the bench fails on release 1.1's clearing write, on
its new check), check-floorplan (160 checks) with the spare check (32 checks)
on the placed database, check-floorplan-cases and check-spares-cases (each of
the four bad edits fails its own rule).

The clocked design at SS, from the clock-tree stage's lane report: RX clock
insertion 64.4 to 79.1 ps, RX skew +1.1 to +34.0 ps, TX skew -48.1 to +28.4
ps; every lane within its targets.

What stopped it
===============

.. code-block:: text

   ECO hold at FF: 5_route.odb with func.sdc
   Hold endpoints under 1.0 ps: 3
   FAIL hold u_crossbar/data_in[0][403]$_DFF_P_/SI: 0.14 ps, no twin of SDFHx1_ASAP7_75t_L meets 1.0 ps

The three endpoints under the stage's 1 ps margin at FF in functional mode
were read in a session of their own on the stage's database and parasitics:

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold slack at FF
     - why no swap serves
   * - g_lane_rx[3].u_elastic_buffer/u_regfile/u_macro/wdata_in[31]
     - -17.60 ps
     - a macro input
   * - g_lane_rx[3].u_elastic_buffer/u_regfile/u_macro/wdata_in[40]
     - -4.05 ps
     - a macro input
   * - u_crossbar/data_in[0][403]$_DFF_P_/SI
     - +0.14 ps
     - the RVT twin does not reach 1 ps

In run 19 the same write-data path of lane 3 had three hold buffers and 19.5
ps of slack. Here it has none: the write-data flip-flop drives an inverter and
the pin directly. At global route the flip-flop's output net was given 19.8 fF
(a long global route) and the path 30.8 ps of hold slack, so hold repair left
it alone; the detailed route gave the net 4.6 fF. The register file's write
clock also comes 23.5 ps after the flip-flop's clock at FF (leaf buffer 42.5
ps against 30.3 ps in run 19). The shift-mode session was not reached; in run
21 it showed two more misses, on the RESETN pins of the core reset
synchronizer (-4.19 and -4.36 ps at FF).

A second weakness was seen in the logs: each tie net of a spare cluster has
the name of its tie cell (spare_c18_tielo), so the timer reads the SPEF's
internal nodes of those nets as pins of the tie cell and warns (STA-1652).
Only the 52 tie nets are affected, whose value is a constant. The names stay
in release 2.0, since a change would rebuild the placement; the weakness is
listed among the open items of the integration notes and the README.

Fix
===

63421fb, 661e6b6 and 25515f6 add step 4 of the routed-fix stage (hold buffers
on the routed database, specification, Routed ECO), tried in run 21.
