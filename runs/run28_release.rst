==========================================================
Run 28: release 2.2, a new base with the mended flush rule
==========================================================

Why a new base
==============

In release 2.1 a flush of a queue between a host cell's circuit lookup and
its commit dropped the cell and counted it in INJECT_DROP_INVALID, although
the interface judges a host cell by its lookup and counts a cell as invalid
only for its circuit (Cell switch interface, Local port). In
rtl/local_inject.sv two terms marked such a cell bad: a looked-up entry whose
queue was being flushed, and a lookup result that landed in the flush cycle.
Both flush sources took this path: a write to INJECT_FLUSH and the flush of a
CIRCUIT write.

8a5f526 removes both terms and folds release 2.1's change
(eco/revision_lock_lost.patch) into rtl/ and tb/, with ID 0x43535703. 700956b
adds the flush checks to the bench's inject run, their case on the old rule
(tests/cases/flush_drops_looked_cell.patch, ``make check-bench-flush-case``)
and makes ``make signoff`` build and sign off this one configuration. The
checks and their expected outcomes are in the verification notes, section
Flushes around a host cell. On release 2.1's rule the case failed as it must,
before the layout and again in this run (below).

A new base from synthesis was made rather than a second metal-only fix. It
reuses the flow, constraints and floorplan of release 2.1 unchanged, and its
design stages take under two hours at 12 threads.

The run
=======

The design was built by ``make views NUM_CORES=12`` in a worktree of its own
at 8a5f526, on an empty build folder, from 06:59 on 2026-12-24, with nothing
else heavy beside it. Times from the stage stamps and logs:

.. code-block:: text

   06:59 start            07:02 synthesis       07:03 floorplan      07:08 global placement with scan and spares
   07:13 placement        07:18 clock tree      08:06 global and detailed route (route 39 min 24 s, peak 33.99 GB)
   08:35 routed fixes     08:39 finish          08:43 views, design built (104 min)

Global routing had no overflow (total demand 1,168,288 against 1,166,513 in
run 25). The detailed router took 35 min 34 s at 12 threads with a peak of
33.2 GB and ended with 0 violations. The routed fixes made 98
threshold-voltage swaps at the TX output stages (TX slack floors 4.74 ps at
SS, 11.90 ps at TT, 15.46 ps at FF), no clock swap, and put 8 hold buffers
ahead of four crossbar scan inputs that were -0.22 to -2.56 ps at FF after the
swaps (``u_crossbar/out_data[62]$_DFF_P_/SI`` the worst); the scratch route of
their 26 nets had 0 opens, and every one of the other 76,135 nets kept its
wiring.

Then ``make signoff NUM_CORES=12 SIGNOFF_JOBS=6`` ran from 09:23:52 to
10:27:57 (64 minutes) in a second worktree at 75f0b39, whose build folder was
the same. 75f0b39 adds to 8a5f526 the bench's flush checks in tb/, their
case, make signoff's single configuration, documents and signoff/pending,
none of them an input of a stage up to finish, so make kept every stage up to
finish (their stamps keep the first run's times) and wrote the views again
(09:23 to 09:28); the own checks and both sign-off runs read that database.

Sign-off
========

.. code-block:: text

   signoff 1.6d, signoff run signoff/cell_switch.toml -j 6 --record
   SIGNOFF PASS cell_switch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.004908 hold_slack_ns=0.001407 cell_area_um2=11415 power_mw=119.04 wire_length_um=6.7941e+05
   output_setup/func/SS 0.004908 ns, g_lane_tx[0].u_lane_tx/fall_pair[14]$_SDFF_NP0_/QN to tx_data0[14]
   hold/func/FF 0.001407 ns, u_crossbar/data_in[0][307]$_DFF_P_/QN to u_crossbar/data_in[0][314]$_DFF_P_/SI
   slew/func/SS 0 pins over; worst g_lane_rx[2].u_lane_rx/fall_data[23]$_DFF_N_/SI 0.3102 ns (at most 0.32)
   port_skew/func/SS/clk_core 0.036377 ns (at most 0.04705), mean 0.2987
   slew/func/TT (clock pins) 52.713 ps (at most 60), 0 of 12901 pins over
   drop/VDD 1.7933 % (at most 3), 11.3 mV at clkbuf_4_5__f_clk_core_rib_1 (125.928, 23.49)
   drop/VSS 1.9116 % (at most 3), 12 mV at g_lane_rx[5].u_elastic_buffer/u_regfile/u_macro (204.142, 30.144)
   bench 21 of 21; coverage 99.643 % lines, 99.18 % branches; mutants 29 of 30, 19 of 20
   gatesim 18 of 18; equiv 6 of 6; rtl 7 of 7 (115 of 41,200 compare points on random cycles)

   signoff run signoff/cell_switch.toml -j 6 --release
   SIGNOFF PASS cell_switch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The surviving mutants are the two of every run since release 1.1 (the
elastic buffer's full flag of lane 5 stuck at 0, and upstream_first of lane 3
stuck at 1), and ``make check-mutant-proofs`` proved them equivalent again in
this run.

Own checks
==========

The status files in ``build/signoff_logs/``:

.. code-block:: text

   TARGETS PASS          clock_insertion 347.1 ps at u_crossbar/data_in[0][427]$_DFF_P_/CLK (limit 350)
                         clock_skew 79.2 ps, 267.9 ps at schedule SRAM 7's clock to 347.1 ps (limit 80)
                         slvt_share 23.7% (17,819 of 75,262); utilization 53.5% at the floorplan, 55.6% routed
                         latency 5.5 cycles on every lane (limit 7)
                         RX insertion 71.7 to 84.1 ps SS, 46.5 to 55.9 ps FF; RX skew -5.2 to +34.0 ps SS, -15.5 to +5.4 ps FF
                         TX skew -47.3 to +25.1 ps SS, -26.0 to +14.5 ps FF
   spares                32 checks, 0 failed; 58.0 um2, 0.22% of the standard-cell rows; none used
   floorplan and scan    32 checks, 0 failed
   views                 55 checks, 0 failed (195,542 instances)
   scan shift            SCAN SHIFT PASS, 32 chains, 12,865 flip-flops
   four-state            XCHECK PASS
   mutant proofs         MUTANT EQUIVALENCE PASS
   bench flush case      bench failed as expected, on the new check (40 errors, then the bench's limit)
   bad-input cases       floorplan, spares, targets, views, simulation, bench clear: each made its check fail
   routed-fix cases      FAIL: eco_check_slew_weak passed the check

One own check failed, so ``make signoff`` did not pass as a whole although
both sign-off verdicts did. The case ``eco_check_slew_weak`` is to make the
routed fixes' final check fail on the slew limit: it drove the net of most
loads behind a BUFx24 from a BUFx2. In run 23's netlist that net had 145
loads; in run 28's the BUFx24 of most loads drives 49, and behind a BUFx2 it
stayed inside 320 ps at FF. 1c616c7 makes the case pick the buffer-driven
net of most loads whatever the buffer's size (u_register_port/place10316, 101
loads, a BUFx10), which gives 401.6 ps against 320 ps at FF. ``make
check-eco-routed-cases NUM_CORES=4`` at 1c616c7 on this run's database then
passed, with each of its three cases failing as it must:

.. code-block:: text

   case eco_routed_clock_slow: the stage failed as expected
   case eco_fixes_tx_slow: check failed as expected
   case eco_check_slew_weak: check failed as expected
   FAIL check: max_slew u_register_port/_18045_/B 401.59 against 320.00

The design was not changed for the case.

CI of 75f0b39 (a clean clone, ``NUM_CORES=4 .ci/run`` with an empty HOME)
passed in about 22 minutes beside the sign-off run.

Against release 2.1
===================

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run 27)
     - release 2.2 (run 28)
   * - setup, SS
     - +4.5 ps
     - +4.9 ps
   * - hold, SS / FF
     - +4.5 / +1.8 ps (shift)
     - +4.7 / +1.4 ps (both modes)
   * - clk_core insertion / skew, SS
     - 338.4 / 70.4 ps
     - 347.1 / 79.2 ps
   * - worst signal slew, SS / FF
     - 309.2 / 318.7 ps
     - 310.2 / 271.9 ps
   * - clock pin slew, TT
     - 40.2 ps
     - 52.7 ps
   * - IR drop VDD / VSS
     - 2.02 / 2.43%
     - 1.79 / 1.91%
   * - placed cells, SLVT share
     - 75,429, 23.5%
     - 75,262, 23.7%
   * - RX setup / hold slack, SS, worst lane
     - 78.2 / 131.7 ps
     - 74.6 / 122.4 ps
   * - TX skew margin, SS / FF, worst lane
     - 12.5 / 34.7 ps
     - 12.7 / 34.0 ps
   * - power, SS, workload
     - 119.1 mW
     - 119.0 mW

The clock tree came out later and wider than release 2.0's: its latest sink,
a crossbar input register, is 8.7 ps later, and the earliest, schedule SRAM
7's clock, the same, so the skew took 8.8 ps and ends 0.8 ps inside its
limit; the insertion ends 2.9 ps inside. Both are listed as open items in the
integration notes. The worst VDD drop is at the same clock buffer,
clkbuf_4_5__f_clk_core_rib_1, which now stands at y 23.5 µm rather than
20.0 µm; whether it left the weak row end beside lane 3's register file was
not checked, and the row ends themselves are unchanged (signoff/pending,
ir_row_end_straps). The worst signal slew is now at an RX capture
flip-flop's scan input at SS, and the FF worst fell to 271.9 ps.

What was not done
=================

- The LEF was not compared with release 2.1's file; it is written from the
  same outline, pins and straps, and the views check compared it with this
  run's database only.
- The flush checks ran at gate level only as part of sign-off's gatesim, whose
  inject run passed on both netlists; no separate gate-level run was made.
- The clk_core FF figures of the integration notes come from one more run of
  scripts/measure_clock.tcl at FF with the final SPEF after the sign-off run,
  outside make; that script reports its corner check as failed at FF, since
  its limits hold at SS.
- The interface's row of an enqueue and a flush of one queue in one cycle is
  not reachable and was not tested (verification notes).

.. figure:: img/run28_layout.png

   Release 2.2's final database (``make picture``): macros, placed cells in
   grey and the clock's trunk, spine, ribs, TX branches and lane roots in
   green.
