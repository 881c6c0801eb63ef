=====================================================================
Run 18: the ECO stage of 56f924f on run 17's base, stopped unfinished
=====================================================================

``make eco-views`` with the netlist patch of 56f924f (a third of the random
states biased to 1, a third to 0, and the edited database simulated against
the patched netlist) on run 17's build, whose release 1.1 stages were kept,
then ``signoff run signoff/cell_switch_eco.toml -j 8`` into a folder of its own,
without ``--record``. eco/place.tcl was still that of run 17 (before a00510c).
The session ended before that sign-off finished; its logs and its build were
not kept, so the figures below are those read during the run.

.. code-block:: text

   patch: 68 registers, 292 cells added, 130 cells removed; self-check of the edited database passed
   signoff (unfinished): equiv PASS, frozen PASS, slack PASS, lvs PASS, goals FAIL (cells_added 292, at most 272)

What it decided:

- The biased states fix run 17's equiv miss: equiv passed, so the patch no
  longer takes nets that equal the patched ones only outside rare states.
- The added-cell count exceeds the first derivation's bound (four cells a
  register, 272) also with the corrected patch, by the inverters that take the
  core reset's complement from a register's own cone. The derivation in the
  specification (Functional ECO of release 1.2) was revised to five cells a
  register (340) before run 19, and the goal follows it.
- drc and the rest of the sign-off were not seen; run 19 is the full run.
