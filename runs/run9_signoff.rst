=========================================================
Run 9: clock-tree step fixes, new grid and RTL, make signoff
=========================================================

This run is one ``make signoff NUM_CORES=8`` on a clean checkout of ad23ae6,
with build/ linked to an empty folder. Its first start stopped after 42
minutes in the shift-mode session, because the delay chain of mgmt_rst_n went
on the wrong pin (see below). The fix, 7ed0779, changes only flow/eco_shift.tcl
and flow/eco_delay.tcl, which are inputs of the route stage, and it came with
9184842 (the bench's lane model and the layout picture script). The same
build was then resumed at 7ed0779 with ``SIGNOFF_JOBS=13``. Make found every
stage up to the clock tree unchanged by content and redid global route and
everything after it. Synthesis, floorplan, placement and the clock tree are
therefore those of ad23ae6, and the route stage onward, the views, sign-off
and the own checks those of 7ed0779.

The first start ran from 02:21 to 03:03. The resumed run started at 03:04,
reached GDS at 04:41 and the end of sign-off at 05:07. The views, the
sign-off command and the own checks were started by hand at 04:41, side by side,
with the same commands as the signoff rule of the Makefile (the views in their
own make, the command with ``-j 12 --record --out build/signoff/full``), so
that the run would end within the session. make itself was stopped once the
GDS was written.

.. image:: img/run9_layout.png
   :width: 100%

The picture shows the macros, the placed cells (grey) and the clock's trunk,
spine, ribs and lane roots (green), from the final database
(scripts/layout_picture.tcl).

What changed from run 8
=======================

Each change answers a miss of run 8, and each was judged at the clock tree
with the project's own STA before this run, as the specification derives it
(Clock trees, TX pin skew, RX capture window, Power, RTL freeze).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - class
     - change
   * - TX pins
     - the output stage (pair, XNOR2x2 SLVT, INVx6) is placed over each pin
       before the tree; four leaves of 17 or 18 launch flip-flops under a
       lane root; the forwarded clock's pin has the data's stage plus one
       BUFx4f (SLVT); no leaf sizing after hold repair
   * - RX capture
     - two BUFx2 (RVT) stages on every capture flip-flop's data; two capture
       leaves a lane and other leaves of about 30 sinks
   * - clk_core skew
     - register-file read clocks take three taps, not two; the TX root hangs
       one level higher
   * - functional hold
     - no clock cell changes after hold repair
   * - shift-mode removal
     - a BUFx2 chain on mgmt_rst_n after its port buffer
   * - signal slew
     - scan-out buffers are BUFx6f; repair ahead of detailed routing reads
       the global routes with a 25% slew margin
   * - IR drop
     - 2.0 µm M8 and M9 straps every 10.8 µm, M7 straps over the register
       files, and a regular array of 6 x 3 bumps a rail fed over 16 µm pads
   * - rtl check
     - the RTL edits of the specification's RTL freeze section

Flow
====

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - result
   * - synthesis
     - 3 minutes
   * - placement
     - 14 minutes
   * - clock tree (flow/clock_tree.tcl, flow/post_clock_tree.tcl)
     - 568 TX output-stage cells fixed, 3,112 hold buffers, worst setup
       +0.46 ps and hold +10.0 ps in the flow's own view, 5 minutes; every
       lane within its targets at SS and FF in the clock-tree report
       (make cts-lanes)
   * - global route
     - overflow 0 on every layer, 22.8% usage, M7 at 1.6%; 212 more hold
       buffers, 9 minutes
   * - shift-mode session (flow/eco_shift.tcl)
     - rx_rst_n chains of 12 to 22 BUFx2 a lane, mgmt_rst_n 4; removal and
       hold then +26 to +35 ps at FF on the wire estimate
   * - changes ahead of detailed routing (flow/eco.tcl)
     - 276 cells added or resized: the reset chains, 74 slew repairs on the
       global routes and the scan-input buffers; every changed net had a
       route guide
   * - detailed route
     - 30,433 violations after the first pass, then 4,735, 3,791, 64, 5, 5
       and 0; 78 minutes, 32.6 GB at the peak
   * - fill, final report, GDS
     - 7 minutes


Sign-off
========

.. code-block:: text

   SIGNOFF FAIL cell_switch (not signed off): 21 passed; failed: grid, routing, ir, drc, slack,
                electrical; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

routing, drc and electrical failed only because their run-8 rows in
signoff/pending had nothing left under them: the routed design has no routing
violation and no DRC marker outside the classes that stock blocks break, and no
pin over the slew or capacitance limits. slack failed on four such rows and on
one TX pin:

.. code-block:: text

   output_setup/func/SS: -0.000281 ns (at least 0), g_lane_tx[0].u_lane_tx/fall_pair[1]$_SDFF_NP0_/QN
                         to tx_data0[1]; 1 of 404 endpoints miss, by 0.000281 ns in all
   output_setup/func/TT: 0.008497 ns      output_setup/func/FF: 0.013223 ns
   output_hold/func/SS:  0.000957 ns      output_hold/func/TT:  0.01477 ns      output_hold/func/FF: 0.022139 ns
   hold/func/FF:         0.004699 ns      hold/shift/FF:        0.004699 ns     removal/shift/FF:    0.027855 ns
   slew/func/TT (clocks): 73.082 ps (at most 60), g_lane_rx[4].u_elastic_buffer/entry_mark[5]$_DFFE_PP_/CLK;
                         11 of 12900 pins over

The grid check and the IR check failed for one cause:

.. code-block:: text

   grid: fail pins: 2160 supply pins are on no net of their kind (global_connect ties cells that were
         added late): rx_data_delay_buffer_g_lane_rx_7__u_lane_rx_fall_mark__DFF_N__1/VDD, ...
   ir:   error run: the current of rx_data_delay_buffer_... and 1077 more cannot be counted, since
         their supply pins are on no s[upply net]

The clock-tree step marked the 1,072 RX data delay buffers and the 8
forwarded-clock delay buffers as kept from changes before it ran
global_connect, and global_connect skips such cells. LVS, which traces the
metal, passes, because the cells sit on the rails. 87f5b58 marks the cells
after global_connect; on a clock-tree run of the same placement no supply pin
is left unconnected. The IR drop of this grid was therefore not measured on
run 9. On a copy of run 8's database with the same grid it was 1.79% and 1.90%
(Power in the specification).

With the rows of signoff/pending brought up to run 9,
``signoff run --only grid,routing,ir,drc,slack,electrical,clocks`` was run
again on the same database:

.. code-block:: text

   SIGNOFF PARTIAL cell_switch (not signed off): 3 passed; open: grid, ir, slack, clocks

routing, drc and electrical pass, and the four open checks are exactly the
rows of signoff/pending.

The rtl check passes (7 of 7), which is the first time on a final netlist:
every register of the RTL edits pairs up. gatesim passes 18 of 18 with the
new lane model of the bench. The bench's nine runs took 39.6 s in sign-off
with twelve sign-off jobs and the own checks on the machine. Power at SS on
the workload is 119.0 mW.

Class by class
==============

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - class
     - run 8
     - run 9
   * - TX output setup, SS / TT / FF
     - -40.1 / -24.8 / -18.5 ps (269, 199, 155 pins)
     - -0.3 ps (1 pin) / +8.5 / +13.2 ps
   * - TX output hold, SS
     - -3.0 ps (5 pins)
     - +1.0 ps
   * - TX pin skew (own), SS
     - -55.0 to +70.1 ps, six lanes miss
     - -51.0 to +30.3 ps, every lane within ±60 ps
   * - clk_core insertion and skew, SS
     - 370.6 ps and 121.0 ps
     - 344.3 ps (met) and 84.7 ps (misses 80 ps)
   * - RX data-to-clock skew, SS / FF
     - -57.4 to -27.0 / -43.9 to -17.7 ps
     - +3.0 to +31.1 / -10.0 to +6.2 ps
   * - RX setup and hold slack, SS
     - 137 to 147 and 75 to 89 ps
     - 73 to 82 and 131 to 140 ps
   * - functional hold, FF
     - -14.2 ps (48 endpoints)
     - +4.7 ps
   * - shift-mode hold, FF
     - -24.3 ps (304 endpoints)
     - +4.7 ps
   * - shift-mode removal, FF
     - -6.0 ps (mgmt_rst_n)
     - +27.9 ps
   * - signal slew, SS
     - 75 pins over 320 ps, worst 361.8 ps
     - none, worst 286.5 ps
   * - clock slew, TT
     - 319 pins over 60 ps, worst 100.1 ps
     - 11 pins, worst 73.1 ps (RX leaf of lane 4)
   * - routing and DRC
     - one M3 corner-spacing marker
     - none
   * - static IR drop, SS
     - 6.1% and 7.8%
     - not measured (supply pins); 1.79% and 1.90% on a copy of run 8
   * - rtl check
     - 1,540 of 12,102 registers unpaired
     - pass
   * - surviving mutants
     - 25 and 96
     - the same two (now 24 and 96), reasoned equivalent in the
       verification notes

The TX pins now miss by 0.3 ps on one pin at SS. At the clock tree every lane
kept 1 to 5 ps at SS in the project's own STA, and routing took a few
picoseconds more from the data edges through the XNOR's falling output. Of
the 82 ps window at SS, the pins' own spread takes about 73 ps: the arcs and
the derate account for about 50 ps, and the rest is the flip-flops' and
gates' different loads and wires within a lane's tiles, which the legalizer
spreads over about 17 x 5 µm. clk_core skew now comes from the register-file
read clocks, tapped three stages from the rib at 259.6 ps, against the
circuit-table registers at 344.3 ps; the register leaves below the tree
builder spread over 61 ps.

Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - result
   * - check-floorplan, on the placed database
     - 160 checks, 0 failed
   * - check-scan (scripts/scan_shift.tcl)
     - pass: 32 chains shift with their recorded lengths and inversions
   * - check-xcheck (scripts/xcheck.tcl)
     - pass: no control port unknown from 40 ns after reset
   * - check-views
     - 55 checks, 0 failed
   * - check-targets
     - fail on clock_skew alone (84.7 ps against 80 ps); clock_insertion
       344.3 ps, every RX and TX lane at SS and FF, latency 5.5 cycles, SLVT
       22.2% and utilization 53.6% pass
   * - bad cases of the floorplan, scan, four-state, view and target checks
     - every case fails its check, as it must

The margin table of doc/lane_margins.rst is generated from this run's
check-targets.

The shift-mode session
======================

The first start of this run stopped in flow/eco_shift.tcl:

.. code-block:: text

   mgmt_rst_n slow: 7 stages, slack 0.5 ps
   mgmt_rst_n fast: 7 stages, slack -8.9 ps
   Error: eco_shift.tcl, 126 mgmt_rst_n still misses removal or hold at fast

The session puts each chain on the first pin after the port buffer on the
worst path. For rx_rst_n<i> that is the elastic buffer's read-side branch,
which feeds every failing register. For mgmt_rst_n it was the first stage of
the reset synchronizer, so the chain delayed that stage alone and the worst
path moved to another load. mgmt_rst_n has no branch of its own, so its chain
now goes on the port buffer's output, ahead of every load. In the resumed run
it took 4 stages, with 86.9 ps of slack at SS and 34.7 ps at FF on the wire
estimate. The rx_rst_n<i> chains took 12 to 22 stages.

Not done, and next
==================

* A post-route ECO that routes only the nets it changes was worked on but does
  not run yet. The ECO of run 7 rerouted every net because the routed database
  still holds the global router's guides for every net (781,744 in run 8), and
  the detailed router lays a new route along every guide that it reads. In
  that ECO's log, track assignment placed 354,404 and 257,597 wires, as many
  as a full route. On a copy of run 8 with 20 hold buffers and the other nets'
  guides removed, track assignment placed 154 and 115, but the first pass
  still loaded every routed net and passed the 10 GB allowed beside this run.
  With the other nets' wires held as special wiring, rerouting two nets took
  80 s and 5.9 GB, and a 20-buffer change still passed 10 GB. The stage is not
  in the flow.
* The M3 corner of run 8 was a real violation (19.7 nm against 20 nm, the same
  rule in the LEF and the deck), which the router's running count missed
  because its last pass rechecks only the windows around the previous
  markers. Run 9 has none; the flow has no recheck yet.
* The designed register tree below the ribs (Clock insertion in the
  specification) is to be finished and judged, with the memory taps about 30
  ps later, for the skew target.
* The TX tiles are to be placed as rows by script rather than stacked and
  legalized, so that the loads and wires of a lane's pins match.
