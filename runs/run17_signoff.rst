==================================================================
Run 17: make signoff from an empty build, release 1.1 and the ECO
==================================================================

One ``make signoff NUM_CORES=12 SIGNOFF_JOBS=6`` of cd96d65 with build/
linked to an empty folder, started at 14:18. It rebuilt release 1.1 from
synthesis to the views, then the ECO of release 1.2, and ran ``signoff run``
with ``--record`` and then ``--release`` on both configurations, with the own
checks of both databases (scripts/signoff_all.sh). Two files that the run read
later were changed while it ran, before the step that read them: eco/netlist_patch.py
(14d7b2c, the fix of run 16, read by the ECO's patch step at 16:02) and the
Makefile's check-eco-bench-case line (14d7b2c). The run is therefore one of
14d7b2c's ECO stage on cd96d65's flow; no input of a base stage changed. It
ended at 17:56, 3 hours 38 minutes after it started, with exit 2.

Release 1.1, rebuilt
====================

Synthesis to placement took 13 minutes, the clock tree to GDS 1 hour 21
minutes (detailed route 14:44 to 15:26 with 12 threads), the views 5
minutes. Sign-off gives the figures of run 14 to the last digit:

.. code-block:: text

   SIGNOFF PASS cell_switch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.003727 hold_slack_ns=0.00372 cell_area_um2=11366 power_mw=118.97
   --release: SIGNOFF PASS cell_switch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks on it: check-mutant-proofs, check-floorplan, check-floorplan-cases,
check-eco-routed-cases, check-scan, check-xcheck, check-simulation-cases,
check-views, check-targets (clk_core insertion 328.5 ps, skew 64.7 ps, SLVT
22.3%, utilization 53.6%) and check-targets-cases pass. The bench's nine runs
took 22.9 s in sign-off (rtl_simulation_s) while the ECO's route and the own
checks ran, and 25.7 s in the ECO configuration's sign-off beside release
1.1's release run and the ECO's own checks: within the 40 s.

The ECO
=======

.. code-block:: text

   registers whose next state changed: 68 of 6805 compared over 524288 random states
   patch: 68 registers, 287 cells added, 129 cells removed, 287 nets added, 276 database nets reused
   eco_route: 1071 nets routed, 75,212 held nets unchanged, 0 violations, 0 open (scratch session 30.6 min, 11.9 GB)
   SS func setup 3.73 ps hold 3.72 ps   SS shift setup 1416.50 ps hold 12.60 ps
   TT func setup 11.20 ps hold 9.65 ps  FF func setup 14.68 ps hold 4.07 ps

The reset's root took no new load (run 16: 62), and the worst slacks equal
release 1.1's. The new loads on any one database net stayed within twice its
loads (the most, 16 on a decode net of u_register_port that had 26).

.. code-block:: text

   SIGNOFF FAIL cell_switch-eco (not signed off): 25 passed; failed: equiv, rtl, drc, goals
   equiv: 2 of 12911 registers' next states differ from the synthesised netlist: u_register_port.counter[208], u_register_port.counter[48]
   rtl:   2 of 12916 registers' next states differ from the RTL: the same two
   drc:   FIN.W.2 10 markers, WELL.W.1 1 marker at (163.86, 84.36) to (163.86, 84.50); stock blocks have none
   goals: cells_added 287 (at most 272)
   frozen: 6 of 6 items passed (pins, pin order, outline, clock tree, placement with the 129 removed cells excepted)
   --release: SIGNOFF FAIL, on the same four

Own checks on the ECO database: check-eco-cases (the missing register stops
the stage), check-eco-route-cases (the moved held wire fails the check),
check-eco-views, check-eco-scan and check-eco-xcheck pass. check-eco-targets
failed in the run because it looked for a synthesized database in the ECO's
folder; with release 1.1's (07ee2da) it passes on this database by hand
(clk_core insertion 330.4 ps, skew 64.7 ps, SLVT 22.4%, every lane and the
latency within their targets). check-eco-bench-case failed in the run on its
folder argument; by hand after 14d7b2c it fails as it must: the patched bench
on the frozen RTL reports the five counters (TIMER_OUTSIDE, LANE_ALIGN_ERRORS 5,
INJECT_ACCEPTED, OUTPUT_CELLS 3, RECEIVE_CELLS) reading 0 after a clearing
write at the edge of their event.

Causes
======

- equiv and rtl: for the two registers the patch took database nets that
  equal the patched netlist's only outside states that the uniform random
  simulation hardly reaches (one of them, u_register_port/_06355_, is 1 in 10
  of 524,288 states). With a third of the states biased to 1 and a third to 0
  (56f924f), the patch takes other nets for both, and it now simulates the
  edited database against the patched netlist before it writes the edits.
- cells_added: the inverters of the reset's complement, up to one a register,
  are outside the derivation's four cells a register.
- drc: not found in this session.

No picture of the ECO database is committed: it differs from run 14's
(runs/img/run14_layout.png) in 287 cells of u_register_port only.
