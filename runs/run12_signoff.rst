==========================================================
Run 12: make signoff from an empty build, release 1.0
==========================================================

This run is one ``make signoff NUM_CORES=8 SIGNOFF_JOBS=12`` on a clean
checkout of c77b41d, with build/ linked to an empty folder. It started at
09:43, reached GDS at 13:56 and finished the views at 14:06. Sign-off ended at
14:43 and the own checks at 15:26. make signoff then failed on check-targets alone. Every stage, from synthesis to the
hand-off views, ran in this one make, and nothing was copied in from another
build. Run 11, the
same command on 4260a25, was lost with its machine during detailed routing and
decided nothing, so it has no record.

The mutant proofs (make check-mutant-proofs) were completed after this run
started, so they are not among its own checks. They were run by hand on a
checkout of 2a46130 and passed in 1 minute 57 seconds on four cores, and
285f781 then added them to the own checks of make signoff. Neither commit
changes an input of the flow or the views.

.. image:: img/run12_layout.png
   :width: 100%

The picture shows the macros, the placed cells (grey) and the clock's trunk,
spine, ribs and lane roots (green), from the final database
(scripts/layout_picture.tcl).

What changed from run 10
========================

The flow up to detailed routing is that of run 10, now from an empty build.
After it, the routed ECO stage of dedba46 and c77b41d (Routed ECO in the
specification) runs inside make, ahead of the finish step, and the views write
their six timing models side by side, each in its own session with one corner
loaded.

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
     - 26 minutes
   * - clock tree
     - 2,562 hold buffers, 9 minutes; every lane within its targets at SS
       and FF in the clock-tree report (make cts-lanes)
   * - global route
     - overflow 0 on every layer, 22.8% usage, M7 at 1.7%; 166 more hold
       buffers, 14 minutes
   * - detailed route, with the shift-mode session and the changes ahead of it
     - 30,615 violations after the first pass, then 4,452, 3,327, 68, 20, 7
       and 0; 2 hours 21 minutes, 32.6 GB at the peak
   * - routed ECO
     - 118 swaps in the TX output stages, two SRAM clock taps SLVT to LVT,
       one hold swap at FF; 41 minutes
   * - fill, final report, GDS
     - 9 minutes
   * - views
     - the abstract, netlist and constraints, then six timing models side by side; 10 minutes

Detailed routing took 2 hours 21 minutes, against 78 minutes in run 9 with a
similar count of violations in each pass. Other jobs held up to 4 of the
machine's 15 cores during its first 40 minutes, and the cause of the longer
time was not traced.

The routed ECO repeated run 10 exactly, to the swap and the picosecond:

.. code-block:: text

   func SS as found: TX setup -0.89 ps, hold 1.26 ps (path slacks equal the timer's)
   == Round 2: worst TX slack by corner SS 4.09, TT 11.25, FF 14.94 ps (1019 s into the stage)
   Hold g_framer[8].u_cell_framer/crc[1]$_DFF_P_/SI: -0.56 -> 1.70 ps, SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
   Worst slack at SS with func.sdc: setup 4.09 ps, hold 4.26 ps
   Worst slack at FF with func.sdc: setup 14.94 ps, hold 1.70 ps
   Worst slack at FF with shift.sdc: setup 1620.73 ps, hold 1.70 ps

Sign-off
========

.. code-block:: text

   SIGNOFF PASS cell_switch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   output_setup/func/SS: 0.004086 ns, g_lane_tx[3].u_lane_tx/fall_pair[30]$_SDFF_NP0_/QN to tx_data3[30]
   output_hold/func/SS:  0.004265 ns, g_lane_tx[0].u_lane_tx/rise_pair[28]$_SDFF_PP0_/QN to tx_data0[28]
   setup/func/SS:        0.011496 ns, u_circuit_table/work[4][8]$_DFFE_PP_/QN to u_local_inject/u_sram/u_macro/addr_in[5]
   hold/func/FF:         0.001703 ns, scan_in[5] to g_framer[8].u_cell_framer/crc[1]$_DFF_P_/SI
   removal/shift/FF:     0.021477 ns, core_rst_n to u_core_reset_sync/stage1$_DFF_PN0_/RESETN
   slew/func/TT:         58.568 ps (at most 60), g_lane_rx[3].u_lane_rx/fall_mark$_DFF_N_/CLK; 0 of 12900 pins over
   drop/VDD:             1.579 % (at most 3), 9.95 mV at clkbuf_2_0_0_clk_core_rib_3_regs (246.672, 42.39)
   drop/VSS:             1.9852 % (at most 3), 12.5 mV at clkbuf_4_1_0_clk_core_rib_3_regs (232.848, 24.3)
   total:                119 mW on the run test=workload, mode func, corner SS

This is the first SIGNOFF PASS of the design. Every check that applies
passed, and no row of signoff/pending names a sign-off check. The routed ECO
gave the TX pins their last 4.1 ps at SS and the scan input of crc[1] its last
1.7 ps at FF. Sign-off's own timing of both agrees with the stage's to 0.01
ps. The electrical check found no pin over a limit (worst slew 303.4 ps at SS
against 320 ps), the DRC deck no marker outside the classes that stock blocks
break, and routing and LVS no violation. The mutants check passed at 29 of 30
and 19 of 20. The one survivor of each draw (24 in the whole draw, 96 in the
control draw) is a mutant of the elastic buffer that make
check-mutant-proofs proves equivalent.

The bench's nine runs took 46.9 s in sign-off (rtl_simulation_s), over the 40
s that the bench is kept under. The machine then ran twelve sign-off jobs and
the own checks, with the load at about 15 on 15 cores. In run 9 the same
figure was 39.6 s.

Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - result
   * - check-eco-routed-cases
     - both cases fail as they must: the stage refuses lane 0's tile on RVT
       (worst TX slack at SS -31.87 ps against -0.89 ps before), and the final
       check fails on the slowed TX pin (setup -21.01 ps at SS)
   * - check-floorplan, on the placed database
     - 160 checks, 0 failed; both bad cases fail
   * - check-scan (scripts/scan_shift.tcl)
     - pass: 32 chains shift with their recorded lengths and inversions
   * - check-xcheck (scripts/xcheck.tcl)
     - pass: no control port unknown from 40 ns after reset
   * - check-simulation-cases
     - the two scan cases and the four-state case fail as they must
   * - check-views
     - 55 checks, 0 failed; the four bad views (a TX pin moved north in the abstract, a port renamed in a timing model, a filler left out of the netlist, a port misnamed in the constraints) each fail their own view's check
   * - check-targets
     - fails on clock_insertion alone (351.6 ps against 350 ps); clock_skew
       77.0 ps, every RX and TX lane at SS and FF, latency 5.5 cycles, SLVT
       22.3% and utilization 53.6% pass
   * - check-targets-cases
     - the six bad inputs (SLVT everywhere, a tighter start utilization, a clock sink moved, an RX and a TX flip-flop moved, two stages added to a TX path) each fail their own measurement
   * - check-mutant-proofs (by hand, at 2a46130)
     - pass, 1 minute 57 seconds on four cores

check-targets fails on clock_insertion alone:

.. code-block:: text

   FAIL clock_insertion: 351.6 ps at u_circuit_table/table_bits[56]$_DFFE_PP_/CLK, limit 350.0 ps
   PASS clock_skew: 77.0 ps, from 274.7 ps at g_schedule[6].u_schedule_unit/u_sram/u_macro/clk to 351.6 ps
        at u_circuit_table/table_bits[56]$_DFFE_PP_/CLK, limit 80.0 ps
   INFO rise  sinks: 288.2 to 351.6 ps, spread 63.5 ps
   INFO fall  sinks: 313.8 to 320.3 ps, spread 6.5 ps
   INFO macro sinks: 274.7 to 295.7 ps, spread 21.0 ps

The latest sinks are circuit-table registers at 351.3 to 351.6 ps. Every clock
buffer on their path is SLVT already, so the routed ECO cannot make them
earlier. The fix that remains is the designed register tree below the ribs
(Clock insertion in the specification), which was 14 to 23 ps earlier when
judged at the clock tree in run 9, and which needs a new clock tree, route and
sign-off run.

The margin table of doc/lane_margins.rst is generated from this run's final
database with scripts/targets.sh.

Class by class
==============

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - class
     - run 8
     - run 12
   * - TX output setup, SS / TT / FF
     - -40.1 / -24.8 / -18.5 ps (269, 199, 155 pins)
     - +4.1 / +11.3 / +14.9 ps
   * - TX output hold, SS / FF
     - -3.0 ps (5 pins)
     - +4.3 / +25.8 ps
   * - TX pin skew (own), SS
     - -55.0 to +70.1 ps, six lanes miss
     - -47.7 to +25.9 ps, every lane within ±60 ps
   * - clk_core insertion and skew, SS
     - 370.6 ps and 121.0 ps
     - 351.6 ps (misses 350 ps) and 77.0 ps
   * - RX data-to-clock skew, SS / FF
     - -57.4 to -27.0 / -43.9 to -17.7 ps
     - +1.2 to +28.1 / -12.3 to +4.6 ps
   * - RX setup and hold slack, SS
     - 137 to 147 and 75 to 89 ps
     - 78.0 to 84.6 and 127.1 to 139.0 ps
   * - functional hold, FF
     - -14.2 ps (48 endpoints)
     - +1.7 ps
   * - shift-mode hold, FF
     - -24.3 ps (304 endpoints)
     - +1.7 ps
   * - shift-mode removal, FF
     - -6.0 ps (mgmt_rst_n)
     - +21.5 ps
   * - signal slew, SS
     - 75 pins over 320 ps, worst 361.8 ps
     - none, worst 303.4 ps
   * - clock slew, TT
     - 319 pins over 60 ps, worst 100.1 ps
     - none, worst 58.6 ps
   * - routing and DRC
     - one M3 corner-spacing marker
     - none
   * - static IR drop, SS
     - 6.1% and 7.8%
     - 1.58% and 1.99%
   * - rtl check
     - 1,540 of 12,102 registers unpaired
     - pass, 7 of 7 items
   * - surviving mutants
     - 25 and 96
     - the same two (24 and 96 in the current numbering), proved equivalent by make check-mutant-proofs

Not done
========

* clk_core insertion misses by 1.6 ps (above).
* The bench took 46.9 s in sign-off, over its 40 s budget (above).
* The release bars (``signoff run --release``) were not run, because an own
  check fails.
* A post-route ECO that moves or adds cells and reroutes only their nets is
  not in the flow. The routed ECO stage swaps threshold voltages only.
* The M3 corner-spacing marker of run 8 has not come back in runs 9, 10 and
  12, but the flow still has no recheck of its own for it.

