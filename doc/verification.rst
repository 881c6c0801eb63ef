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

The bench build compiles a long process that contains delays without
optimization, and it copies each package function into every caller with its
loops unrolled. The work done at each edge is therefore kept out of such
processes. Each lane source works out its beats in a method of the class
lane_beats, and its process only waits and drives the pins. The TX monitor
assembles and checks the words in a block that the event second_beat starts a
quarter cycle after each falling edge, and one block records the forwarded
clock edges and pin changes of all eight lanes. The cell CRC is a static class
method, so the build holds one copy of it instead of 142. Every run prints the
same lines as before, to the picosecond, the mutants check catches the same
mutants (29 of 30 and 19 of 20) and coverage is unchanged (99.6% of lines,
99.2% of branches). The late TX pin case fails on the same edge check.

.. list-table:: Bench with and without the class methods, with a layout flow on the machine (load 12 to 15)
   :header-rows: 1

   * - testbench
     - CPU time of the nine runs, each alone, best of three
     - rtl_simulation_s
     - build
   * - before
     - 29.4 s
     - 37.7 s and 33.4 s
     - 102 s and 114 s
   * - after
     - 23.3 s
     - 28.8 s and 31.9 s
     - 74 s and 80 s

Most of the remaining time is the design's own evaluation. The clk_core block
that holds the circuit table's per-entry write loops takes about 30% of the
simulator's instructions, and the 6 to 9 time steps of each core cycle take
about a quarter. Neither was changed, because both are in the frozen RTL or
the simulator.

Surviving mutants
=================

Two mutants of the elastic buffer survive every run of the testbench. The
mutants check keeps them as survivors because its own proof does not finish on
them. Both are in rtl/elastic_buffer.sv, and every lane has the same RTL.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - mutant
     - line
     - change, as sign-off reports it
     - effect on the lane
   * - 24
     - 149
     - full stuck at 0 in ``~full``, in the logic of cell_accepted
     - The words of a dropped cell are written into the entry of the newest
       cell in the buffer.
   * - 96
     - 253
     - ``~upstream_first`` stuck at 1 in head_expected
     - After a guard cell, an aligned lane takes a marked cell at any read
       point instead of only at the measured slot.

By the argument below, no input that the specification allows makes either
mutant change an output, so no test was added for them.

For mutant 24, the buffer is full when a cell is dropped, so the newest cell is
eighth in line. The overflow flushes the buffer about four clk_core cycles after
the drop, and the read side takes at most one cell per cycle, so the newest cell
is discarded before it can be read. Its entry is written again in full before it
is next read. A guard cell of seven words leaves word 7 of its entry unwritten,
but guard cells are never read. This needs rx_fclk and clk_core to be within a
few percent of each other, which the ±100 ppm of the specification gives.

For mutant 96, the lane receiver numbers the cells by its own count. It flags
upstream slot 1023 as the guard cell and marks the cell after it, and after a
loss of delineation it starts again with a marked cell. An aligned lane takes
one cell at each read point and skips the guard cell between read points. The
grid has 1,023 read points in an interval, so the marked cell after a guard cell
always meets the measured slot. A cell lost to an overflow or to a loss of
delineation makes the lane slip before a guard cell can come early, and a grid
that moves clears the alignment first.

Formal check
------------

scripts/mutant_equivalence.sh checks this reasoning with Yosys and ABC. It makes
each mutant with the Yosys mutate command in a copy of elastic_buffer, at the
one cell that matches the place in the sign-off report, and sets the copy beside
the original in the harness of scripts/mutant_equivalence.sv. Each copy has its
own lane receiver, the two share the slot timer and the pins, and every output
of the buffer is compared in every solver step. Each proof must end in a proof
or a counterexample. A time-out (PROOF_SECONDS, 120 s by default) fails the
script, and so does a model that cannot be built.

The harness assumes the following of the lane's surroundings.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - assumption
   * - clocks
     - rx_fclk and clk_core toggle in every solver step, but either one may
       pause for a step at most once in 64 steps. This allows far more drift
       than ±100 ppm.
   * - resets
     - core_rst_n and rx_rst_n are low at the start, and each stays low for
       the specification's minimum of 12 rising edges of both clocks.
   * - test_mode
     - held at 0.
   * - RX pins, interval_start, lane read slot and program bit
     - free in every step.
   * - data
     - one bit on each beat, the other bits 0. No data bit steers control, so
       every other bit behaves exactly like these two.
   * - start
     - every flip-flop and register-file word is 0 in both copies, as in the
       mutants check's own proofs.

Mutant 96 is split into three proofs, because no single one finishes.

1. The two lanes give the same outputs as long as the original never meets
   a read point at which it is aligned, the head is a marked data cell, the
   upstream slot counter is 0 and the slot is not the measured one. This is
   proved by signal correspondence under the assumptions above.
2. The original never meets such a read point, given that an aligned lane
   skips a guard cell only with its counter at 1023. This model holds the
   clk_core logic alone, with the head flags and the overflow event free in
   every cycle and resets of any length. Temporal induction proves it at
   length 3, with invariants that tie the next read point to the measured
   slot and the upstream slot counter.
3. An aligned lane skips a guard cell only with its counter at 1023. Ghost
   registers number every cell as the lane receiver counts it, and the
   invariants tie these numbers to the counter.

A mutant that the bench catches, under tests/cases/, must be refuted, both in
the plain comparison and under the assumption of the first proof of mutant 96.

.. list-table:: Results of scripts/mutant_equivalence.sh on 3da6316 with these scripts, PROOF_SECONDS 120, 269 s in all
   :header-rows: 1
   :widths: 35 15 50

   * - proof
     - result
     - engine
   * - mutant 24
     - undecided
     - PDR
   * - mutant 96, part 1
     - proved
     - signal correspondence, which leaves no flip-flop
   * - mutant 96, part 2
     - proved
     - temporal induction, length 3
   * - mutant 96, part 3
     - undecided
     - PDR
   * - case mutant_rx_reset_inverted
     - refuted
     - PDR, in frame 3
   * - the same case under the assumption of part 1
     - refuted
     - PDR, in frame 3

While the script was written, a PDR run of 1,200 s on an earlier form of the
mutant 24 model was undecided as well. A form of part 3 with one more invariant,
at most eight cells in the buffer, gave a counterexample to that invariant in
the cycles in which one side of the buffer has been reset and the other not
yet. The script therefore fails, and both mutants remain survivors. Mutant 96 now rests on part
3 alone, and mutant 24 on the argument above. Part 3 needs further invariants
for the pointer synchronizers, for the two domains leaving reset at different
times, and for the timing of the overflow flush. Mutant 24 needs a proof that
the entry of the newest cell is never read between a drop and its next full
write.
