=====================================================
Run 8: make signoff from an empty build on frozen RTL
=====================================================

This run is one ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` on a clean
checkout of 32e1a2b, with build/ linked to an empty folder. It took the frozen
RTL (4898023) through synthesis, floorplan, placement, the clock trees, global
route, the changes ahead of detailed routing, detailed route, fill and GDS,
wrote the hand-off views, ran ``signoff run signoff/cell_switch.toml --record``
in full, and then the project's own checks on the final database. The bench
fix of 518732a and later rows of signoff/pending reached the checkout before
the sign-off step. They change no file that the flow reads. The run started at
20:18, reached the sign-off step at 22:19 and ended at 23:31 (3 hours 13
minutes) with ``make signoff: failed: signoff check-targets``, the two steps
whose figures miss. Every other own check passed, and every bad case in
tests/cases failed as it must.

Two earlier starts of ``make signoff`` on this day's commits were stopped
before detailed routing: the first (b351894) because the circuit table then
stopped the rtl check (4898023 fixes that), the second (f8e4e1d) because its
ECO on the routed database rerouted the whole design, as described below.

.. image:: img/run8_routed.png
   :width: 100%

Flow
====

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - result
   * - synthesis
     - 72,462 cells (63,116 without buffers and ties), 3 minutes
   * - placement and clock trees
     - 2,744 hold buffers after the clock tree, 5 minutes for the tree step
   * - global route and repair
     - overflow 0 on every layer, 23.2% usage; 308 more hold buffers
   * - shift-mode session (flow/eco_shift.tcl)
     - reset delay chains of 13 to 20 BUFx2 a lane; removal and hold then
       +26 to +46 ps at FF and +169 to +213 ps at SS on the wire estimate
   * - changes ahead of detailed routing (flow/eco.tcl)
     - 164 cells added or resized: 130 reset delay stages, 8 TX leaves and 9
       RX leaves to BUFx24, 6 scan-input port buffers, 8 slew buffers and 3
       cells resized by the slew repair; every changed net had a route guide
   * - detailed route
     - 20,915 violations after the first pass, then 4,643, 3,512, 156, 9 and 0;
       71 minutes, 31.9 GB at the peak; antenna check clean
   * - fill, extraction, GDS
     - 22,481 µm² of cells with the macros, 55% utilization

Sign-off
========

.. code-block:: text

   SIGNOFF FAIL cell_switch (not signed off): 21 passed; failed: routing, drc, slack;
                open: rtl, ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  lock, design, bench, coverage, mutants, gatesim (18 of 18), power (118.6 mW at SS)
   PASS  size (72,462 cells), structure, equiv, crossings, placement, grid, macros, lvs
   PASS  parasitics, corners, constrained, exceptions, sdc, goals
   FAIL  slack        output_setup/func/SS: -0.040094 ns, g_lane_tx[3].u_lane_tx/fall_pair[2] to tx_data3[2]; 269 of 404
                      output_hold/func/SS: -0.002991 ns, g_lane_tx[4].u_lane_tx/fall_pair[30] to tx_data4[30]; 5 of 404
                      hold/func/FF: -0.014156 ns, g_framer[3].u_cell_framer/out_data[12] to g_lane_tx[3].u_lane_tx/rise_pair[7]/SI; 48
                      hold/func/TT: -0.00176 ns, the same path; 1
                      hold/shift/FF: -0.024319 ns, rx_data7[23] to g_lane_rx[7].u_lane_rx/rise_data[23]/D; 304
                      removal/shift/FF: -0.005972 ns, mgmt_rst_n to u_mgmt_reset_sync/stage1/RESETN; 4 of 36
   FAIL  routing      rules/Corner_Spacing/M3: 1, net12219 and u_circuit_table/net8536 at 107.559 65.943 um
   FAIL  drc          rule/M3.S.6: 1 at (107.56, 65.94)
   OPEN  electrical   slew/func/SS: 75 pins over; worst scan_chain5_out_buffer/Y 0.3618 ns (at most 0.32)
   OPEN  clocks       slew/func/TT: 100.06 ps (at most 60), g_lane_tx[3].u_lane_tx/fall_pair[2]/CLK; 319 of 12906 pins over
   OPEN  ir           drop/VDD: 6.0749 % (at most 3); drop/VSS: 7.8433 % (at most 3), 49.4 mV at u_local_inject/u_sram/u_macro
   OPEN  rtl          registers: 1540 of 12102 registers' next states differ from the RTL
   figures: synth_cells=72462 cell_area_um2=11291 wire_length_um=6.8083e+05 power_mw=118.64
            setup_slack_ns=-0.040094 hold_slack_ns=-0.024319 timed_endpoints=55550

FAIL means that an item failed with no row in signoff/pending: the output
hold of lane 4, the functional hold at TT, and the corner spacing, which run 7
did not have. Their rows were added after the run, and the checks were run
again with ``--only`` on the same database (see Open items below).

What changed against run 7
==========================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - run 7
     - run 8
   * - gatesim
     - every run fails by one cycle
     - 18 of 18 pass
   * - power
     - not measured
     - 118.6 mW at SS
   * - rtl
     - stopped at 40 GB
     - runs; 1,540 registers unpaired or differing
   * - shift-mode removal on rx_rst_n<i>
     - -232 ps
     - met; mgmt_rst_n -6.0 ps at FF
   * - shift-mode hold
     - -146 ps (rx_rst_n<i>)
     - -24.3 ps (rx_data<i> into the capture flip-flops)
   * - scan_in port buffers
     - 7 missing
     - none missing
   * - TX output setup, SS
     - -35.0 ps
     - -40.1 ps
   * - functional hold, FF
     - -1.8 ps, 3 endpoints
     - -14.2 ps, 48 endpoints
   * - clock slew at TT
     - 85.0 ps, 279 pins
     - 100.1 ps, 319 pins
   * - signal slew, SS
     - 485 ps, 28 pins
     - 362 ps, 75 pins
   * - routing and DRC
     - clean
     - 1 M3 corner spacing

Causes
======

The bench changed interval_start and the register requests at the rising edge
that samples them, which Verilator orders differently in RTL and in a
zero-delay netlist. With the inputs driven on the falling edge, every
gate-level run passes and the power check can run its workload.

The first ECO, on the routed database, rerouted every net in detailed routing
(1.2 million violations and 34 GB at 30% of the first pass on run 7's
database). The changes therefore moved ahead of detailed routing. There they
work on wire estimates, so they cannot see misses of a few picoseconds.

Sizing the TX leaves from BUFx12f to BUFx24 made things worse. Each TX leaf
drives 70 launch flip-flops over the lane's width, and the edge at the far
flip-flops is set by the leaf wire, not by the driver. It reached 100 ps at TT,
and those flip-flops now see their clock 33 ps after the leaf. Hold into their
scan inputs from the framer and lane registers then misses by up to 14 ps at
FF, because hold repair ran before the change. The fix is two leaves a lane,
each at the centre of its half, built in the clock-tree step where hold repair
still follows.

The shift-mode hold misses that remain are rx_data<i> and rx_frame<i> into the
RX capture flip-flops, which scan enable deselects in shift. A delay on those
inputs would cost the functional capture window. The removal miss on
mgmt_rst_n is 6 ps at FF and takes a short delay chain like the RX resets.

IR drop is set by the top mesh and the feed model. Copies of run 7's database
with a denser M8 and M9 mesh gave 4.9% and 4.8% (straps every 10.8 µm) and
4.0% and 4.2% (2.0 µm straps every 10.8 µm), and 1.9% and 2.1% once each bump
was spread over an assumed 16 µm pad. The pad size is not stated, so these are
sensitivity figures only.

The rtl check now completes. Its unpaired registers come from synthesis
merging, recoding and widening registers that the check reads apart. On a
copy, two RTL edits and three [[retimed]] entries made it pass on run 7's
netlist. Those RTL edits are changes after the freeze and need a new layout.

Own checks on the final database
================================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - result
     - limit
   * - clk_core insertion, SS
     - 370.6 ps (TX launch flip-flop of lane 3)
     - 350 ps
   * - clk_core skew, SS
     - 121.0 ps, from the register-file read clock (249.5 ps)
     - 80 ps
   * - RX capture clock insertion, SS and FF
     - 71.8 to 84.1 ps, 45.0 to 57.4 ps
     - 120 ps
   * - RX data to clock at the capture flip-flops, SS
     - -57.4 to -27.0 ps (lanes 2, 3, 4, 5 and 7 miss)
     - ±50 ps
   * - RX data to clock, FF
     - -43.9 to -17.7 ps
     - ±50 ps
   * - TX pin skew, SS
     - -55.0 to +70.1 ps (lanes 1 and 6 pass)
     - ±60 ps
   * - TX pin skew, FF
     - -35.8 to +48.5 ps
     - ±60 ps
   * - latency, buffer read to TX pins
     - 5.5 cycles on every lane
     - 7 cycles
   * - SLVT share
     - 21.3% of 73,966 cells
     - 28%
   * - utilization
     - 53.6% at the floorplan, 55.3% routed
     - 53%
   * - scan shift through all 32 chains
     - pass
     -
   * - four-state check after reset
     - pass, no control port unknown from 40 ns to 2,100 ns
     -

The target figures above come from scripts/targets.sh on the final database,
run by hand beside the sign-off step with the same inputs as
``make check-targets``, so that they were ready earlier.

The per-lane hand-off table (build/targets/lane_margins.csv):

.. code-block:: text

   lane corner rx_insertion_ps rx_skew_min_ps rx_skew_max_ps rx_setup_slack_ps rx_hold_slack_ps tx_skew_min_ps tx_skew_max_ps tx_skew_margin_ps
   0    SS              72.0         -45.1         -32.0           146.2           89.3         -39.0          62.8            -2.8
   1    SS              71.8         -47.1         -32.1           144.2           89.2         -34.9          58.6             1.4
   2    SS              84.1         -57.4         -28.3           141.2           75.1         -50.7          63.1            -3.1
   3    SS              79.4         -52.1         -33.7           147.4           81.0         -38.0          70.1           -10.1
   4    SS              76.6         -50.1         -29.2           142.8           83.4         -55.0          67.2            -7.2
   5    SS              79.5         -51.8         -32.1           146.8           79.5         -35.6          66.5            -6.5
   6    SS              73.7         -47.0         -28.6           141.5           86.4         -43.0          58.4             1.6
   7    SS              80.8         -52.3         -27.0           137.4           75.3         -43.8          60.1            -0.1
   0    FF              45.4         -31.8         -20.2           145.9          114.7         -20.7          40.1            19.9
   1    FF              45.0         -32.7         -21.2           147.1          115.1         -16.4          37.9            22.1
   2    FF              57.4         -43.9         -23.9           150.0          101.0         -31.8          38.9            21.1
   3    FF              51.2         -37.1         -21.1           146.7          108.2         -21.0          48.5            11.5
   4    FF              50.2         -36.8         -20.6           146.3          109.2         -35.8          42.2            17.8
   5    FF              53.2         -39.2         -21.9           148.1          105.1         -18.6          41.6            18.4
   6    FF              47.4         -33.9         -20.6           144.9          112.2         -24.5          38.4            21.6
   7    FF              56.7         -42.0         -17.7           142.6           99.1         -25.9          39.5            20.5

Open items
==========

Every failing item stands in signoff/pending with its run-8 figure. With the
rows of 4aa9491, ``signoff run --only slack,electrical,clocks,routing,drc,rtl,ir``
on the same database gave OPEN for each of the seven: every failing item now
has its row. The full run's verdict stays FAIL, since those rows came after it.

Not run: DRC, routing and timing of the denser power mesh; a fix of the
corner-spacing marker; the RTL edits for the rtl check.
