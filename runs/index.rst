====
Runs
====

Each row is one run of the flow or of the bench that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C) in functional mode, with 5% derates, 10% on the typical-only memories,
30 ps setup uncertainty, scan flip-flops and clock gates in, and ideal clocks before the clock
tree. Hold is not judged before the clock tree. Commits name the state of the tree that the run
read.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - 1, first synthesis, 32 queues
     - 162741f (RTL as first written)
     - synthesis
     - not timed
     - not timed
     - not judged
     - no route
     - no route
     - 77,972 cells, 21,336 um2 with macros
   * - 2, synthesis, 16 queues
     - 162741f
     - synthesis
     - not timed
     - not timed
     - not judged
     - no route
     - no route
     - 72,116 cells, 20,582 um2 with macros
   * - 3, scan enable free in the flow
     - before e43def7 (flow and constraints uncommitted)
     - detailed placement
     - -843 (scan_en), -40 without it
     - -2,204,087
     - not judged
     - not routed
     - not routed
     - die 289.44 x 146.88 um
   * - 4, setup repair after placement
     - e43def7 plus the uncommitted flow of 2c1c672
     - detailed placement, global route on run 3's placement
     - -205 (scan ports); -3.9 with e1ca8f8
     - -953; -38 with e1ca8f8
     - not judged
     - 0 (global route of run 3's placement)
     - not routed
     - 68,080 cells, 53% utilization
   * - 5, final RTL placed
     - 2a0cbf9 RTL, e1ca8f8 constraints; timed with 8802536
     - detailed placement
     - +2.1 (met)
     - 0
     - not judged
     - not routed
     - not routed
     - 68,329 cells, 53% utilization, 72,294 at synthesis

   * - 6, clock trees, ten attempts
     - 19040f7 placement, clock-tree scripts of 8fc3bde
     - clock tree, no repair
     - TX -38 to -11 (placement estimate)
     - not judged
     - not judged
     - first global route stopped (scan_en unbuffered)
     - not routed
     - register leaves 356 to 385 ps at SS
   * - 7, first routed design and GDS
     - 2a0cbf9 RTL, 8fc3bde flow
     - GDS, sign-off in five groups
     - -35.0 (TX pins, SS); +0.04 in the flow's own view
     - -5,797 (TX pins, SS)
     - -1.8 at FF (3 endpoints); shift mode -146
     - 0
     - 0 (router), LVS clean
     - 73,901 cells, 11,297 um2, 55.3% utilization
   * - 8, make signoff from an empty build
     - 4898023 RTL, 32e1a2b flow
     - GDS, sign-off in full, own checks
     - -40.1 (TX pins, SS); hold -14.2 at FF
     - -6,122 (TX pins, SS)
     - -14.2 at FF (48 endpoints); shift mode -24.3
     - 0
     - 1 (M3 corner spacing), LVS clean
     - 73,966 cells, 11,291 um2, 55% utilization
   * - 9, clock-tree step fixes, new grid and RTL
     - ad23ae6 to the clock tree, 7ed0779 from global route
     - GDS, sign-off in full, own checks
     - -0.3 (1 TX pin, SS)
     - -0.3 (TX pins, SS)
     - +4.7 at FF; shift mode +4.7
     - 0
     - 0, LVS clean
     - 75,334 cells, 11,389 um2, 55.6% utilization
   * - 10, register-file taps and the routed ECO, preview
     - 4260a25 from the clock tree (run 9's placement), routed ECO at dedba46
     - GDS, sign-off in part, check-targets
     - -0.9 (TX pin, SS) before the routed ECO, +4.1 after it
     - -0.9 before the routed ECO, 0 after it
     - -0.03 at FF (1 scan input) before the routed ECO, +1.7 after it
     - 0
     - 0 (router)
     - 74,766 cells, 55.5% utilization
   * - 12, make signoff from an empty build, release 1.0
     - c77b41d, every stage
     - GDS, views, sign-off in full, own checks
     - +4.1 (TX pin, SS), SIGNOFF PASS
     - 0
     - +1.7 at FF; shift mode +1.7
     - 0
     - 0, LVS clean
     - 74,766 cells, 11,351 um2, 55.5% utilization

   * - 13, TX roots off the rib nets, clock-tree trial
     - 9756fe9 clock tree, on run 12's placement
     - clock tree with its repair, per-lane report
     - +3.2 after the clock-tree repair (flow's view)
     - 0 after repair
     - 2,673 hold buffers; every lane check passes at SS and FF
     - not routed
     - not routed
     - latest clk_core sink 372.2 ps, skew 65.9 ps (M5 estimate; run 12: 390.6, 83.5)

   * - 14, make signoff from an empty build, TX roots off the ribs, release 1.1
     - 9756fe9, every stage
     - GDS, views, sign-off in full, own checks
     - +3.7 (TX pin, SS), SIGNOFF PASS
     - 0
     - +4.0 at FF; TX output hold +3.7 at SS
     - 0
     - 0, LVS clean
     - 74,833 cells, 11,354 um2, 55.5% utilization; clk_core insertion 328.5 ps, skew 64.7 ps

   * - 15, ECO trial on run 14's database
     - f733899's ECO stage, before the pin-access step
     - placed and routed ECO, frozen check
     - pre-route: +99 ps setup, +21.7 ps hold on the 68 registers
     - not run
     - not run
     - 0 after rerouting the held nets over new cells
     - not run
     - 237 cells added, 132 removed, 993 nets routed

   * - 16, make signoff of 8523f4b on run 14's build
     - the ECO stage
     - ECO through its timing check
     - -98.2 (reset root to TX pin, SS)
     - not read
     - +3.7 at SS
     - 0
     - not run
     - the patch loaded the core reset's root 62 times

   * - 17, make signoff from an empty build, release 1.1 and the ECO
     - cd96d65 flow, 14d7b2c ECO stage
     - every stage, both sign-offs with --release, own checks
     - base +3.7, SIGNOFF PASS; ECO +3.7, SIGNOFF FAIL (equiv, rtl, drc, goals)
     - 0
     - +4.0 at FF (both)
     - 0
     - base 0; ECO 11 well-width markers
     - ECO: 287 cells added, 129 removed, 1,071 nets routed; bench 22.9 s
   * - 18, ECO stage of 56f924f on run 17's base, unfinished
     - cd96d65 flow, 56f924f ECO stage
     - ECO placement to views; sign-off stopped by the end of the session
     - ECO slack PASS (figures not kept)
     - not kept
     - ECO slack PASS
     - 0
     - not reached
     - ECO: 292 cells added, 130 removed; equiv, frozen, lvs pass, goals fail
   * - 19, make signoff from an empty build, releases 1.1 and 1.2
     - ef76c40
     - every stage, both sign-offs with --release, own checks
     - base +3.7, SIGNOFF PASS; ECO +3.7, SIGNOFF PASS
     - 0
     - +3.7 at SS, +4.0 (base) and +4.1 (ECO) at FF
     - 0
     - 0 markers outside the stock classes, both
     - ECO: 292 cells added, 130 removed, 1,219 nets rerouted; 74,995 cells; bench 16.9 s and 21.0 s
   * - 20, make signoff of release 2.0's first flow, from an empty build
     - c6d8fcf
     - detailed route, then stopped in the routed fixes
     - TX +4.31 at SS after tuning (-0.18 before)
     - not timed by sign-off
     - -17.6 at FF (lane 3 register-file input), no swap mends it
     - 0
     - not run
     - 442 spare cells in 26 clusters; spare check 32 of 32 on the placed database
   * - 21, hold buffers by hand on run 20's routed database, trials
     - 63421fb, 661e6b6, 25515f6
     - routed fixes
     - +1.47 at SS (reset synchronizer to a TX launch flip-flop)
     - 0
     - +2.85 at FF
     - 0 in the route of the changed nets
     - 0 route violations, every held net unchanged
     - 12 hold buffers, 38 nets routed again
   * - 22, release 2.0: routed fixes with hold buffers, finish, views, sign-off, in run 20's build
     - 25515f6 (routed fixes), dcc0fa9 (finish onward)
     - every stage from run 20, sign-off with --record, own checks
     - +1.5 at SS; SIGNOFF FAIL on clocks (port skew 49.8 against 47.05 ps)
     - 0
     - +4.7 at SS, +2.9 at FF
     - 0
     - 0 markers outside the stock classes
     - 75,537 cells, 442 spares; clk_core insertion 351.5 ps (limit 350); bench 22.5 s
   * - 23, make signoff of 3e440ea (clock nets with double spacing, a delay buffer in each TX branch), from an empty build
     - 3e440ea
     - every stage, sign-off with --record; stopped by hand in the own checks
     - +4.54 at SS; SIGNOFF FAIL on electrical (one pin 320.3 ps against 320 at FF)
     - 0
     - +4.49 at SS, +1.64 at FF (shift)
     - 0
     - 0 markers outside the stock classes
     - 75,429 cells; clk_core insertion 338.4 ps; port skew 35.5 ps (limit 47.05)
   * - 23b, routed fixes onward with 1f5fce0 (slew step), in run 23's build
     - 1f5fce0
     - routed fixes to sign-off with --record and --release, own checks
     - +4.54 at SS; SIGNOFF PASS (28 passed), --release SIGNOFF PASS (29 passed)
     - 0
     - +4.49 at SS, +1.64 at FF (shift)
     - 0
     - 0
     - 75,429 cells; worst slew 318.8 ps at FF; every own check passes
   * - 24, make signoff of 1f5fce0 from an empty build
     - 1f5fce0
     - detailed routing, stopped by the kernel for lack of memory
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - the router's 33 GB beside run 23b's sign-off
   * - 25, release 2.0: make signoff of 1f5fce0 from an empty build, alone on the machine
     - 1f5fce0
     - every stage to GDS and views, sign-off with --record and --release, own checks (149 min)
     - +4.54 at SS; SIGNOFF PASS (28 passed), --release SIGNOFF PASS (29 passed)
     - 0
     - +4.49 at SS, +1.64 at FF (shift)
     - 0
     - 0 router violations, 0 markers outside the stock classes
     - 75,429 cells, 442 spares; clk_core insertion 338.4 ps, skew 70.4 ps; every own check passes
   * - 26, release 2.1 trials: the metal fix on a copy of run 25's build
     - 8d19d02, 736935b and the uncommitted map
     - the fix's connection, route, finish and timing; sign-off of the ECO configuration
     - +4.54 at SS, unchanged; first ECO sign-off FAIL (frozen layer/M1, equiv, gatesim), then frozen, rtl and equiv PASS
     - 0
     - +4.49 at SS, +1.79 at FF (shift)
     - 0
     - 0 router violations on 27, then 35 nets
     - no cell added, removed or moved
   * - 27, releases 2.0 and 2.1: make signoff from an empty build (736935b, with 2a392cc and ad93f79 checked out before the fix's stages)
     - ad93f79
     - release 2.0 to GDS and views, the fix, sign-off of both with --record and --release, own checks on both
     - +4.54 at SS; SIGNOFF PASS for both configurations, --release SIGNOFF PASS (30 passed) on release 2.1, SIGNOFF PASS (29 passed) on release 2.0
     - 0
     - +4.49 at SS, +1.79 at FF (shift) in release 2.1
     - 0
     - 0 router violations, 0 markers outside the stock classes
     - 75,429 cells, 15 spares used, 35 nets rerouted; every own check passes
   * - 28, release 2.2: make views of 8a5f526 from an empty build, then make signoff of 75f0b39 on it
     - 75f0b39 (design stages from 8a5f526's inputs); one own case mended at 1c616c7
     - every stage to GDS and views (104 min), sign-off with --record and --release, own checks (64 min)
     - +4.91 at SS; SIGNOFF PASS (28 passed), --release SIGNOFF PASS (29 passed)
     - 0
     - +4.74 at SS, +1.41 at FF (both modes)
     - 0
     - 0 router violations, 0 markers outside the stock classes
     - 75,262 cells, 442 spares, none used; clk_core insertion 347.1 ps, skew 79.2 ps; every own check passes but the routed-fix slew case, mended at 1c616c7 and rerun

The records below give the cause and the fix of each.

.. toctree::

   run3_scan_enable
   run4_placed
   run5_placed
   run6_clock_tree
   run7_routed
   run8_signoff
   run9_signoff
   run10_routed_preview
   run12_signoff
   run13_clock_tree_trial
   run14_signoff
   run15_eco_trial
   run16_eco_reset_tap
   run17_signoff
   run18_eco_rerun
   run19_signoff
   run20_signoff
   run21_hold_buffer_trials
   run22_signoff
   run23_signoff
   run25_release
   run26_eco_trials
   run27_release
   run28_release
