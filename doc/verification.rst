==========================
Cell switch verification
==========================

The top-level testbench (tb/cell_switch_tb.sv) drives the eight lanes, the
local port, the interval strobe and the register port, and checks every cell,
counter and TX pin against its own model of the specification. It runs nine
times, once for each test that design.json lists (workload, errors, resets,
ppm, commit, inject, strobe, align and framing). Sign-off builds it with
Verilator and runs it on the RTL for the bench, coverage and mutants checks,
and on both netlists for the gate-level check.

Run time
========

Sign-off repeats the nine runs for every mutant and netlist, so they are kept
well under 40 s together. The simulator's time goes to clock edges: each
clk_core edge evaluates the whole core, and each lane adds its own time steps.

Two changes keep the runs short without changing what they check:

- Outside the workload run, a schedule page of 2,304 register writes is made
  with clk_mgmt at 0.5 ns. The register port crosses levels only, so this
  shortens each write from about 17 to about 13 core cycles and changes
  nothing else.
- Each lane model drives a beat in the same time step as the clock edge that
  takes it, with the beat assigned first, so a lane costs two time steps per
  cycle instead of four. The capture flip-flops take the same beats.

The lanes start sooner in the other runs, so their counts of checked slots and
cells move by a few percent. The workload run and its figures are unchanged.
A race of this kind between the RTL and the zero-delay netlists was found once
before, so the gate-level check was run with the new lane model on both
netlists of run 8, and passed 18 of 18.

.. list-table:: Bench run time, nine runs together
   :header-rows: 1

   * - testbench
     - run time in sign-off (rtl_simulation_s)
   * - before both changes
     - 38.5 s and 41 s
   * - faster page writes only, with a layout flow running
     - 38.6 s
   * - both changes
     - 32.4 s and 33.6 s; 39.6 s in run 9's sign-off, with twelve sign-off
       jobs and the own checks on the machine

The times are sign-off's own figure, taken with the machine at a load of 5 to
27 on 15 cores.

Surviving mutants
=================

Two mutants in elastic_buffer survive every run. The mutants check lists them
as survivors, because its proof gives up on this sequential depth. No test was
written for them, because by the reasoning below neither can change an output
in a reachable state. This reasoning has not been checked by a formal tool.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - line
     - mutant
     - why no output changes
   * - cell_accepted <= ~full
     - full stuck at 0, so the words of a dropped cell are written
     - The words go to write_entry, which is the newest cell in the buffer,
       since the buffer is full. The overflow that the drop raises flushes
       every visible entry before that cell can be read, and an aligned lane
       reads only one cell per slot, so the seven older cells cannot all
       leave first.
   * - (~upstream_first | next_measured) in head_expected
     - ~upstream_first stuck at 1, so a marked cell is accepted in any slot
     - While a lane is aligned, each read point takes exactly one cell and a
       guard cell is skipped outside the read points. The lane receiver marks
       every 1,024th cell and flags the cell before it as the guard, and the
       core has 1,023 read points in every interval. A marked cell therefore
       always reaches the read point of the measured slot, unless the slot
       grid is re-acquired, and that clears the alignment first.
