===============================================================
Run 14: make signoff from an empty build, TX roots off the ribs
===============================================================

This run is one ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12`` on a clean
checkout of 9756fe9, with build/ linked to an empty folder. It started at
17:06, reached the routed database at 19:37 and GDS at 20:34, and finished the views
at 20:43. Sign-off ended at 21:18 and the own checks at 22:10. Every stage, from
synthesis to the hand-off views, ran in this one make, and nothing was copied
in from another build. The flow ran with 12 threads instead of the 8 of runs 9
to 12, since nothing else ran on the machine; the detailed router's result
depends on the thread count, so this run repeats only at 12.

.. image:: img/run14_layout.png
   :width: 100%

The picture shows the macros, the placed cells (grey) and the clock's trunk,
spine, ribs, TX branches and lane roots (green), from the final database
(scripts/layout_picture.tcl).

What changed from run 12
========================

One change to the clock-tree step, judged in run 13 on run 12's placement:
the TX lane roots hang on a branch of their own (a BUFx24 TX feed beside each
rib driver and a BUFx16f branch buffer between each pair of roots), so the rib
nets carry registers only and the tree builder no longer puts every register
behind an extra buffer (Clock insertion in the specification). No other input
of a flow stage changed; c97273e and the commits before it after 9756fe9 touch
documents and a trial script outside the flow only.

Flow
====

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - result
   * - synthesis
     - 6 minutes
   * - floorplan and placement
     - 26 minutes; the placement is run 12's (the clock-tree stage on it
       gives the same figures as in run 13, to 0.1 ps)
   * - clock tree
     - 2,673 hold buffers, 7 minutes; every lane within its targets at SS
       and FF in the clock-tree report (make cts-lanes)
   * - global route
     - overflow 0 on every layer, M7 at 1.6%; 145 more hold buffers, 16
       minutes
   * - detailed route, with the shift-mode session and the changes ahead of it
     - 29,972 violations after the first pass, then 4,698, 3,602, 81, 6, 6
       and 0; 1 hour 31 minutes with 12 threads (2 hours 21 minutes with 8 in
       run 12), 33.7 GB at the peak
   * - routed ECO
     - 159 swaps in the TX output stages, no clock tap and no hold swap
       needed; 47 minutes
   * - fill, final report, GDS
     - 9 minutes
   * - views
     - the abstract, netlist and constraints, then six timing models side
       by side; 9 minutes

The clock arrivals, judged with scripts/measure_clock.tcl at SS at each stage
(at the clock-tree stage with the clock wires estimated on M5, at global route
with the global router's parasitics, both from a copy of the session script
with that one setting changed, and on the routed database with the routed
ECO's own SPEF before its swaps):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage
     - latest sink, run 12 / 14 (ps)
     - earliest sink, run 12 / 14 (ps)
     - skew, run 12 / 14 (ps)
   * - clock tree, M5 estimate
     - 390.6 / 372.2
     - 307.1 / 306.3
     - 83.5 / 65.9
   * - global route
     - 380.8 / 362.4
     - 291.7 / 290.3
     - 89.1 / 72.1
   * - routed, before the routed ECO
     - 351.6 (unchanged by it) / 328.5
     - 270.2 (run 10, same route) / 263.8
     - 81.5 (run 10) / 64.7
   * - final (check-targets)
     - 351.6 / 328.5
     - 274.7 / 263.8
     - 77.0 / 64.7

The latest sinks are circuit-table registers in both runs; in run 14 they come
23.1 ps earlier. The routed ECO's clock step (flow/eco_routed_fixes.tcl) found
the earliest memory clock 64.7 ps ahead of the latest register, within the
skew target less 1 ps, and slowed nothing:

.. code-block:: text

   ECO clock at SS: .../5_route.odb with func.sdc
   Latest register clock pin 328.5 ps, memory clock pins wanted from 249.5 ps
   Swaps: 0

The routed ECO's TX step started from -0.36 ps at SS (run 12: -0.89 ps) and
ended after three rounds:

.. code-block:: text

   func SS as found: TX setup -0.36 ps, hold 1.49 ps (path slacks equal the timer's)
   == Round 3: worst TX slack by corner SS 3.72, TT 11.21, FF 14.68 ps (1465 s into the stage)
   Swapped 159 cells
   PASS SLVT cells 16701, before 16709, limit +8

Sign-off
========

.. code-block:: text

   SIGNOFF PASS cell_switch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   output_setup/func/SS: 0.003727 ns, g_lane_tx[0].u_lane_tx/fall_pair[29]$_SDFF_NP0_/QN to tx_data0[29]
   output_hold/func/SS:  0.00372 ns, g_lane_tx[0].u_lane_tx/rise_pair[19]$_SDFF_PP0_/QN to tx_data0[19]
   setup/func/SS:        0.007904 ns, u_core_reset_sync/stage2$_DFF_PN0_/QN to g_lane_tx[0].u_lane_tx/fall_pair[19]$_SDFF_NP0_/D
   hold/func/FF:         0.003991 ns, scan_in[5] to g_framer[8].u_cell_framer/crc[1]$_DFF_P_/SI
   removal/shift/FF:     0.023572 ns, core_rst_n to u_core_reset_sync/stage2$_DFF_PN0_/RESETN
   port_skew/func/SS/clk_core: 0.045379 ns (at most 0.04705), g_lane_tx[7].u_lane_tx/rise_pair[21]$_SDFF_PP0_/CLK at 0.2466, mean 0.292
   slew/func/TT:         54.039 ps (at most 60), g_lane_rx[3].u_lane_rx/fall_mark$_DFF_N_/CLK; 0 of 12900 pins over
   slew/func/SS:         0 pins over; worst g_lane_rx[2].u_lane_rx/rise_data[1]$_DFF_P_/SI 0.304 ns (at most 0.32)
   drop/VDD:             1.581 % (at most 3), 9.96 mV at clkbuf_2_0_0_clk_core_rib_3 (246.672, 42.39)
   drop/VSS:             1.9894 % (at most 3), 12.5 mV at clkbuf_4_5__f_clk_core_rib_1 (125.766, 18.36)
   total:                119 mW on the run test=workload, mode func, corner SS

Every check that applies passed. The mutants check passed at 29 of 30 and 19
of 20; the survivors are the two mutants of the elastic buffer that make
check-mutant-proofs proves equivalent. The clk_core port skew, which sign-off
judges against the port budgets, is 45.4 ps against 47.05 ps: the TX launch
flip-flops of lane 7 now come 45 ps before the mean of the port registers,
since their branch moved them earlier with the registers. The bench's nine
runs took 42.6 s in sign-off (rtl_simulation_s), over the 40 s budget, with
twelve sign-off jobs and the routed ECO's bad cases on the machine.

Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - result
   * - check-eco-routed-cases
     - both cases fail as they must: the stage refuses lane 0's tile on RVT
       (worst TX slack at SS -28.83 ps against -0.36 ps before), and the final
       check fails on the slowed TX pin
   * - check-mutant-proofs
     - pass: seven lane lemmas, both survivors proved equivalent, the four
       bad cases refuted
   * - check-floorplan, on the placed database
     - 160 checks, 0 failed; both bad cases fail
   * - check-scan (scripts/scan_shift.tcl)
     - pass: 32 chains shift with their recorded lengths and inversions
   * - check-xcheck (scripts/xcheck.tcl)
     - pass: no control port unknown from 40 ns after reset
   * - check-simulation-cases
     - the two scan cases and the four-state case fail as they must
   * - check-views
     - 55 checks, 0 failed (195,520 netlist instances); the four bad views
       each fail their own view's check
   * - check-targets
     - pass: clock_insertion 328.5 ps, clock_skew 64.7 ps, every RX and TX
       lane at SS and FF, latency 5.5 cycles, SLVT 22.3%, utilization 53.6%
   * - check-targets-cases
     - the six bad inputs (SLVT everywhere, a tighter start utilization, a
       clock sink moved, an RX and a TX flip-flop moved, two stages added to a
       TX path) each fail their own measurement

make signoff ended with "make signoff: every step passed" and exit 0, 5 hours
3 minutes after it started.

The margin table of doc/lane_margins.rst is generated from this run's final
database with scripts/targets.sh (run by hand into a folder of its own while
the own checks ran, on the same database and SPEF as check-targets).

Class by class, run 12 to run 14
================================

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - class
     - run 12
     - run 14
   * - TX output setup, SS / TT / FF
     - +4.1 / +11.3 / +14.9 ps
     - +3.7 / +11.2 / +14.7 ps
   * - TX output hold, SS / FF
     - +4.3 / +25.8 ps
     - +3.7 / +25.6 ps
   * - TX pin skew (own), SS
     - -47.7 to +25.9 ps
     - -48.3 to +26.3 ps
   * - clk_core insertion and skew, SS
     - 351.6 ps (misses 350 ps) and 77.0 ps
     - 328.5 ps and 64.7 ps
   * - RX data-to-clock skew, SS / FF
     - +1.2 to +28.1 / -12.3 to +4.6 ps
     - +2.4 to +28.4 / -10.5 to +6.1 ps
   * - RX setup and hold slack, SS
     - 78.0 to 84.6 and 127.1 to 139.0 ps
     - 76.2 to 84.4 and 130.0 to 139.5 ps
   * - functional hold, FF
     - +1.7 ps
     - +4.0 ps
   * - shift-mode removal, FF
     - +21.5 ps
     - +23.6 ps
   * - signal slew SS, clock slew TT
     - 303.4 ps, 58.6 ps
     - 304 ps, 54.0 ps
   * - static IR drop SS, VDD / VSS
     - 1.58% / 1.99%
     - 1.58% / 1.99%
   * - routing and DRC
     - 0 violations, LVS clean
     - 0 violations, LVS clean
   * - placed cells, utilization
     - 74,766, 55.5%
     - 74,833, 55.5%
