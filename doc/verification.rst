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
       jobs and the own checks on the machine; 46.9 s in run 12's sign-off
       (class methods in as well), with the same jobs and the routed ECO's
       bad cases beside it, at a load of about 15 on 15 cores; 42.6 s in
       run 14's sign-off under the same conditions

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

Both mutants are proved equivalent to the original lane under every input that
the specification allows (see Formal check), so no test was added for them.

For mutant 24, the write side sees all eight entries in use when it drops a
cell, and the read side can have popped only a few of them that the write side
has not yet seen, so several cells are still ahead of the newest one. The read
side sees the overflow within three clk_core edges and pops at most one cell per
edge, so the newest cell never reaches a read before the flush begins, and the
flush discards it. When its entry is taken again, each word is written before
the read side can reach it. A guard cell of seven words leaves word 7 of its
entry unwritten, but guard cells are never read. This needs rx_fclk and clk_core
to stay close in rate, which the ±100 ppm of the specification gives.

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

scripts/mutant_equivalence.sh proves both mutants with Yosys, ABC and
yosys-smtbmc (Yices), on the harness in scripts/mutant_equivalence.sv. Run it
with ``make check-mutant-proofs``, which starts four proofs at a time and is
one of the own checks of ``make signoff``. Every
proof must end in a proof or a counterexample, as expected. A proof that runs
past PROOF_SECONDS (300 s in the Makefile) or ends undecided fails the script,
and so does a model that cannot be built.

Each mutant is made with the Yosys mutate command at the one cell that matches
the place in the sign-off report. For a comparison, the mutant is made in a copy
of elastic_buffer that stands beside the original in elastic_buffer_equivalence.
Each copy has its own lane receiver, the two share the slot timer and the pins,
and every output is compared in every solver step.

The other proofs hold one lane (elastic_buffer_lane) with the slot grid left
free, so read points, slot numbers and realignments may come in any cycle. Its
lemmas are proved in order, and each one assumes only the lemmas before it.

.. list-table:: Lemmas of one lane
   :header-rows: 1
   :widths: 10 90

   * - lemma
     - statement
   * - 1
     - A delineated cell ends within 9 words. After the lane reset has been low
       for 13 rx_fclk edges the write side is in reset with its pointer
       cleared, and after 4 clk_core edges the read side is too.
   * - 2
     - Both pointers match their Gray codes. Outside reset, the synchronized
       copies lag their pointers by at most one cell (write) and three cells
       (read), and at most eight cells are in use.
   * - 3
     - A dropped cell is the one after the newest entry, every cell before it
       is already visible to the read side, and no cell is taken after it until
       the read side has seen the overflow.
   * - 4
     - The newest entry at a drop is not read before it is taken again. An
       entry holding a word that must still be written again after a full lane
       reset is treated the same way.
   * - 5
     - When that entry is taken again, each word is written before the read
       side reads it, or the cell is a guard cell of seven words that is never
       read.
   * - 6
     - No word that only mutant 24 writes is read before both lanes write it
       again.
   * - 7
     - An aligned lane meets a guard cell at the head only with its upstream
       slot counter at 1023.

Lemmas 4 to 6 follow one word of the register file whose address is chosen
freely at the start, so they hold for every word. Lemma 7 numbers every cell as
the lane receiver counts it, with the numbers of the cells begun and taken
before it, and ties these numbers to the counter of the read side. Each lemma
carries further invariants that make it inductive, and all of them are proved.

Mutant 24 then rests on two proofs. In the comparison, the two lanes agree on
every output and every register-file port except the write enable, which is the
one that lemma 6 follows. elastic_buffer_register_files then shows that two
register files written that way give the same read data, as long as no stale
word is read. Mutant 96 rests on two proofs as before. The comparison assumes
that the original never meets a read point at which it is aligned, the head is a
marked data cell, the upstream slot counter is 0 and the slot is not the
measured one. elastic_buffer_grid proves that from the slot grid, given lemma 7,
in a model that holds the clk_core logic alone with the head flags and the
overflow event free in every cycle and resets of any length.

The engines are chosen per proof. A comparison first tries signal
correspondence, and takes it as a proof when no flip-flop is left. It never
takes it as a refutation, because a merge may drop a constraint that it relied
on. Otherwise PDR decides, and its counterexamples are real. The lemmas are
proved by temporal induction with yosys-smtbmc over 30 solver steps (15 cycles
of each clock). The script first checks the 30 steps from the initial state,
with a check that the assumptions leave a path, and then that 30 steps that meet
every assertion are never followed by one that fails. The grid proof is a
temporal induction in Yosys of length 3.

In a model with both clocks, every flip-flop becomes a register of the solver
step (scripts/mutant_flip_flops.v). The harness drives each clock input with a
flag that is high in the steps that end in that clock's rising edge, and the
register loads in exactly those steps, which is where clk2fflogic would load it,
with no copy of D. After ABC's own reductions, the plain comparison for mutant 24
holds 464 flip-flops this way and held 887 with clk2fflogic. The capture
flip-flops of the falling beat in lane_rx load in every step without a rising
edge instead of only at the falling edge. They sample the pins, which are free in
every step, so the words that reach the buffer are the same.

The harness assumes the following of the lane's surroundings.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - assumption
   * - clocks
     - rx_fclk and clk_core toggle in every solver step, but either one may
       pause for a step at most once in 64 steps. This allows far more drift
       than ±100 ppm. Edges in the same step sample the values before the
       step, and a pause moves one clock by half a period, so both orders of
       two nearby edges are covered.
   * - resets
     - core_rst_n and rx_rst_n are low at the start, and each stays low for
       the specification's minimum of 12 rising edges of both clocks. An edge
       in the step in which a pin falls is counted, so the lane can see one
       edge fewer.
   * - test_mode
     - held at 0.
   * - RX pins, interval_start, lane read slot and program bit
     - free in every step.
   * - slot grid
     - free in every step in the lane proofs, which allows every grid the slot
       timer can make and more. The slot timer drives it in the comparisons.
   * - data
     - one bit on each beat, the other bits 0. No data bit steers control, so
       every other bit behaves exactly like these two. The register-file proof
       likewise carries one free bit in bit 0 of every word.
   * - register-file clocks
     - free in every step in the register-file proof, which covers every order
       of the write and read clock edges.
   * - start
     - every flip-flop and register-file word is 0 in both copies, as in the
       mutants check's own proofs.

A mutant that the bench catches, under tests/cases/, must be refuted in the
plain comparison, under the assumption of the first proof of mutant 96 and in
the comparison of ports for mutant 24. A case may also name a lemma that its
change to elastic_buffer itself must break. The case mutant_rx_reset_inverted
breaks lemma 1, because its write side stays out of reset while no cell is
open. Without its assumption, the register-file proof was refuted in frame 3
when it was tried by hand.

.. list-table:: Results of make check-mutant-proofs on 16edbd0, four proofs at a time, with a layout flow on the machine (load 9 to 11)
   :header-rows: 1
   :widths: 35 15 20 30

   * - proof
     - result
     - engine
     - time
   * - lane lemma 1
     - proved
     - induction
     - 5 s
   * - lane lemma 2
     - proved
     - induction
     - 7 s
   * - lane lemma 3
     - proved
     - induction
     - 3 s
   * - lane lemma 4
     - proved
     - induction
     - 34 s
   * - lane lemma 5
     - proved
     - induction
     - 42 s
   * - lane lemma 6
     - proved
     - induction
     - 4 s
   * - lane lemma 7
     - proved
     - induction
     - 127 s
   * - mutant 24, comparison of ports
     - proved
     - PDR, after signal correspondence leaves 157 flip-flops
     - 6 s
   * - mutant 24, register files
     - proved
     - PDR
     - 22 s
   * - mutant 96, part 1
     - proved
     - signal correspondence, which leaves no flip-flop
     - 32 s
   * - mutant 96, part 2
     - proved
     - temporal induction, length 3
     - 1 s
   * - case mutant_rx_reset_inverted, plain, under the assumption of part 1,
       and in the comparison of ports
     - refuted
     - PDR
     - 37 s, 37 s and 7 s
   * - the same case in lemma 1
     - refuted
     - induction, base case
     - 2 s

The whole target took 2 min 16 s of wall time and 5 min 13 s of CPU time. An
earlier form, without the implication in the comparison of ports, took 1 min
32 s on a quieter machine. Each time includes building the model. Lemma 7 needs
about 30 steps, because it failed its induction step over 20 and passed over 24
in 90 s.

To show that the lemmas leave the case that matters open, a bounded search by
ABC (bmc3) in the lane model with lemmas 1 to 6 assumed reached a word that only
mutant 24 writes in frame 165, after 758 s. This search is not part of the
target.

Some points stay open. The data bits are not carried through the proofs, and
the claim that they behave like the one bit carried is an argument about the
RTL, not a proof. The model of the clocks has no metastability. A synchronizer
always takes the value from before an edge in the same step, and the other
outcome is only covered through the half-period steps of the pauses. Every
flip-flop starts at 0, including those without reset, so a power-up state with
other values in them is not covered. The grid proof of mutant 96 leaves the
write side out and rests on lemma 7 for it.


Counter clears, from release 1.2
================================

From release 1.2 a counter keeps an event that it counts on the edge of its
clearing write, so it reads 1 after that write (Cell switch interface, section
Counters). Release 1.2 made the change as an ECO on release 1.1's design, with
rtl/ and tb/ unchanged and the RTL change, the testbench test and the model
function in one patch (commit c4dfdc7, eco/counter_clear_event.patch).
Release 2.0 carries that patch in rtl/ and tb/, applied without an edit
(specification, RTL freeze).

``scripts/eco_source.sh OUT [PATCH ...]`` copies rtl, tb, constraints, flow,
scripts and design.json into a folder under build/, applies the patches named
(or every patch in eco/) with no fuzz, and points the copy's design.json at
the copied files, with paths from the repository root. A hunk that does not
apply stops the script. A functional ECO starts with it; the bench case below
uses it too.

Test
----

The errors run ends with the new test, after the check that clears each of the
68 counters alone. By then the lanes are stopped and the injection queues are
empty, so the only events are the ones that the test makes. For each kind of
counter the test places one event on the edge of a clearing write and expects
the counter to read 1. It then places one on the edge before the write and
expects 0. The reference model's count_after_clear gives both values.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - kind
     - counter
     - event
   * - timer
     - TIMER_OUTSIDE
     - a strobe in the middle of an interval, sampled two edges before the
       counting edge
   * - lane
     - LANE_ALIGN_ERRORS 5
     - lane 5 leaves reset with its clock stopped, so it never sees an
       interval mark, and is programmed to the read slot whose cycle 0 ends on
       the counting edge
   * - injection
     - INJECT_ACCEPTED
     - a cell of eight words in a row into queue 4, which no slot serves,
       started so that its commit cycle ends two cycles before the counting
       edge
   * - output
     - OUTPUT_CELLS 3
     - a cell of queue 0 that output 3 sends in a chosen slot, counted on the
       launch of word 7
   * - receive
     - RECEIVE_CELLS
     - a cell of queue 0 that output 8 sends in a chosen slot, counted one edge
       after the launch of word 7

The testbench finds every edge from the ports. It counts clk_core edges from
the interval mark on the TX pins, and places the events and the writes by the
Cell switch interface, sections Slot cycles, Register port timing and Counters.
A write is made at the fifth clk_core edge after the clk_mgmt edge that takes
its request. For a write on edge k the testbench therefore stretches one low
phase of clk_mgmt to between 2 and 6 ns, which puts that clk_mgmt edge half a
core cycle after edge k - 5. No clk_core edge then comes near it, so the
synchronizer has only one outcome. The next cycle of clk_mgmt is 4 ns again.

The two places of the write differ by one edge, and release 1.1 and 1.2 differ
only where the write and the event share an edge. The first check therefore
fails on release 1.1, and both checks pass only with the timing that the
interface gives, since an error of one edge in either direction fails one of
them on release 1.2 as well. The check before it clears every counter with no
event and expects 0, and it catches a clear that loads 1 whatever the event (a
hand-made mutant of the patched line, simulated once).

Run on the old clearing write
-----------------------------

``make check-bench-clear-case`` (scripts/bench_clear_case.sh) copies the
sources with tests/cases/counter_clear_wins.patch, which puts back release
1.1's clearing write (a write clears and wins over an event in its cycle),
keeps the testbench as it is, and runs the errors test alone with ``signoff
run build/cases/bench_clear/cell_switch.toml --only bench``. It passes only
when the bench fails on the new check. Its run on the RTL of release 2.0
(c6d8fcf) gave:

.. code-block:: text

   FAIL  bench        0 of 1 items passed, 59 s
   bench clear case: bench failed as expected, on the new check
   [96642357] ERROR: TIMER_OUTSIDE reads 0 after a clearing write at the edge of its event, expected 1
   [96816442] ERROR: LANE_ALIGN_ERRORS 5 reads 0 after a clearing write at the edge of its event, expected 1
   [96902073] ERROR: INJECT_ACCEPTED reads 0 after a clearing write at the edge of its event, expected 1
   [97195665] ERROR: OUTPUT_CELLS 3 reads 0 after a clearing write at the edge of its event, expected 1
   [97437502] ERROR: RECEIVE_CELLS reads 0 after a clearing write at the edge of its event, expected 1
   BENCH FAIL

The five writes one edge after their events read 0 on the old clearing write
as well. Release 1.2's scripts/eco_bench_case.sh ran the same test on the
frozen RTL of release 1.1 under the patched bench, with the same five errors.

Results
-------

The results below are release 1.2's, as they were measured on the patched
copy and in run 19; release 2.0's are at the end of this section.

Before the ECO had a sign-off configuration of its own, the patched copy was
checked with a temporary one, build/eco_function.toml, which includes
signoff/cell_switch.limits.toml, names the design build/eco/src/design.json and
copies the macro, inserted and crossing tables of signoff/cell_switch.toml:

.. code-block:: text

   signoff run build/eco_function.toml --only design,bench,mutants,coverage -j 4 --out build/signoff_eco_function
   signoff run build/eco_function.toml --only design,bench -j 4 --out build/signoff_eco_bench
   signoff run signoff/cell_switch.toml --only design,bench -j 4

The last line ran three times on the repository for comparison, each with an
output folder of its own, and the third right before the second line. The
machine carried other work at a load of 2 to 9 on 15 cores.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.1 (repository)
     - release 1.2 (patched copy)
   * - design and bench checks
     - pass, 9 of 9 runs
     - pass, 9 of 9 runs
   * - bench_cycles_per_cell
     - 8
     - 8
   * - rtl_simulation_s
     - 36.7 s at a load of 2 to 5, 42.1 s and 42.0 s at 6 to 9
     - 33.5 s beside the coverage and mutants checks at about 7, 41.0 s at 7
       to 9
   * - simulated time of the errors run
     - 96.5 µs
     - 98.3 µs
   * - CPU time of the nine runs, each alone, best of three
     - 37.3 s
     - 35.8 s
   * - coverage, lines and branches
     - 99.6% and 99.2% (run 14)
     - 99.6% (1,113 of 1,117) and 99.2% (482 of 486)
   * - mutants caught
     - 29 of 30, 19 of 20 (run 14)
     - 29 of 30, 19 of 20
   * - survivors
     - 24 and 96
     - 24 and 96

The new test adds 1.8 µs to the 979 µs that the nine runs simulate, about
0.1 s of CPU time. The times measured on the machine cannot show so small a
difference. The CPU times were taken at a load of 7 to 9, where one run varied
by more than 1 s from one set of repeats to the next, and rtl_simulation_s
moved by 5 s on the repository alone. It came out under the 40 s of the
bench_time row in signoff/pending in one run of each and over it in the others.

The two survivors are the mutants of the same places as before,
rtl/elastic_buffer.sv lines 149 and 253 (see Surviving mutants). The patch does
not touch that file, so the proofs of ``make check-mutant-proofs`` hold for the
patched copy as they stand. They were not run again. No mutant of the draw fell
in the changed lines of rtl/register_port.sv.

That comparison ran neither the gate-level check, the lock check nor any
check after synthesis. The ECO's configuration of release 1.2, signoff/cell_switch_eco.toml (c4dfdc7),
ran every check of sign-off on the patched copy and the ECO database. In
run 19 it gave: bench 9 of 9 runs (rtl_simulation_s 21.0 s), coverage 99.6%
and 99.2%, mutants 29 of 30 and 19 of 20 (the same two survivors), gate-level
simulation 18 of 18 on the patched synthesized netlist and on the ECO's final
netlist, equiv 12,911 of 12,911 registers proved against the patched netlist,
and rtl 7 of 7 items against the patched RTL. The counting edges of the counters outside the table above come from the RTL and
are not exercised by the testbench.

Release 2.0 carries the change in rtl/ and tb/. Its sign-off in run 25 (the
release run, one make signoff from an empty build) gave: bench 21 of 21
items, rtl_simulation_s 15.9 s; coverage 3 of 3 items (99.6% of lines, 99.2%
of branches); mutants 29 of 30 and 19 of 20 caught; gate-level simulation 18
of 18 items on the synthesized and the final netlists; equiv 6 of 6 items on
the final netlist against the synthesized one (12,911 of 12,911 registers'
next states proved); rtl 7 of 7 items, with 12,810 of 12,916 registers' next
states proved and the other 106 resting on 64 random runs of 20,000 cycles
without a difference (run 22 named them as the framers' CRC registers and the
bits fed from them; run 25's list was not read again).
The bench's clear-case (``make check-bench-clear-case``) failed as it must,
on the five counters.


Lock lost, from release 2.1
===========================

Release 2.1 raises the block revision in ID to 0x02 and adds STATUS bit 3
(lock lost), which the slot timer sets when it drops lock and which a write to
CONTROL with bit 1 set clears (Cell switch interface, section Control and
status). Release 2.1 was a metal-only ECO on release 2.0's design, and its RTL
change, reference model and testbench test were one patch,
eco/revision_lock_lost.patch, generated with diff from a copy of release 2.0's
rtl/ and tb/ to the edited copy. Release 2.2 has the patch applied in rtl/ and
tb/, with ID raised to 0x43535703.

In the RTL, the slot timer passes its own drop condition out as lock_drop, with
no register of its own, and register_port holds it in one new register,
lock_lost, which a core reset clears. A loss sets the register and a clearing
write in the same cycle does not clear it. STATUS bit 3 reads the register.

Test
----

The strobe run carries the test, because it already drops four strobes in a
row and lets the timer take the grid again. The reference model keeps the
expected bit (expected_lock_lost), gives the outcome of a clearing write and a
loss that meet (lock_lost_clear_and_drop), the bit that a read sees a number of
edges after the loss (lock_lost_read), and the STATUS word (status_word). Every
run also checks that ID reads 0x43535703 (0x43535702 in release 2.1), after
power-up and after a write to it.

The strobe run makes these checks in order. Each row gives the STATUS bits 3
to 0 that the testbench expects.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - check
     - what the testbench does
     - STATUS
   * - before the loss
     - stops both lanes and the host, and makes every circuit of the run
       invalid, so that nothing is routed and a commit to page 0, which this
       run never writes, is harmless
     - 0x6
   * - clearing write at the edge of the loss
     - drops strobes n to n + 3 and writes 3 to CONTROL on the edge of the
       loss. The loss wins, and the commit is requested.
     - 0xB
   * - CONTROL bit 1 alone while unlocked
     - writes 2 to CONTROL before the next strobe
     - 0x3
   * - reacquisition after the clear
     - waits for the strobe that locks the timer again and for the commit
     - 0x4
   * - first read after the loss
     - drops four more strobes and reads STATUS on the edge after the loss
     - 0x8
   * - bit 1 written elsewhere
     - reads CONTROL with bit 1 on the bus, and writes bit 1 to ID, STATUS,
       SCRATCH, TIMER_OUTSIDE and the unmapped address 0x0009
     - 0x8
   * - CONTROL bit 0 alone
     - writes 1 to CONTROL, which requests a commit to page 1
     - 0x9
   * - kept through reacquisition
     - waits for the strobe that locks the timer again and for the commit
     - 0xE
   * - core reset in mid-traffic
     - makes the circuits valid again, with a local circuit in every fourth
       slot of page 1 on outputs 2 and 8 (written while page 0 was active),
       checks STATUS after a few hundred slots of traffic, and holds core_rst_n
       low for 30 cycles while a local cell is on output 2
     - 0xE before the reset
   * - access in the first cycle after the reset
     - reads STATUS in the first clk_mgmt cycle after core_rst_n rises
     - 0x0
   * - first lock after the reset
     - waits for the next strobe, and checks that TIMER_REACQUIRED reads 0
     - 0x4

The two accesses at a loss are placed on their edge as the counter clears are
(see Counter clears, from release 1.2), by the same task, access_at. The
testbench counts clk_core edges from the interval mark of interval n + 2 on the
TX pins. The loss comes at the end of slot 0 of interval n + 3, which is 8,195
edges after that mark when the guard slot of interval n + 2 has 8 cycles. It
has 8, because three guard slots have passed since the last accepted strobe,
and each of them removed one cycle of its residual. The testbench measures the
interval from the two marks after each access and fails the run if it is not
8,192 cycles.

The two accesses fix the edge at which the bit is set from both sides. The
write on the edge of the loss leaves the bit set only if the bit is set on that
edge or later, and the loss must win where both fall on one edge. The read on
the next edge sees the bit set only if it was set on the edge of the loss or
earlier. Together they allow only the edge and the outcome that the interface
gives.

The writes of bit 1 to other registers catch a clear that decodes too little
of the address or that acts in a read. Addresses 0, 3 and 5 each differ from
CONTROL in one address bit, and 0x0009 has the same low bits outside the
register group of CONTROL.

Hand-made mutants
-----------------

The mutants check drew no mutant in the new lines. Each of the fourteen changes
below was therefore made by hand in a copy of the patched RTL, and the strobe
run was made on it alone with ``signoff run CONFIG --only bench``. Every one
failed. The first check that each failed is given.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - first check that failed
   * - lock_lost without its core reset
     - STATUS in the first access after a core reset with lock lost
   * - never set
     - STATUS after a clearing write at the edge of the loss of lock
   * - set in every cycle
     - STATUS before the loss of lock
   * - set one edge after the loss, through an added flip-flop
     - STATUS in the first read after the loss of lock
   * - lock_drop taken from every missed boundary instead of the fourth
     - STATUS before the loss of lock
   * - never cleared
     - STATUS after a write of CONTROL bit 1 alone while the timer is unlocked
   * - the clear takes priority over the loss
     - STATUS after a clearing write at the edge of the loss of lock
   * - cleared by CONTROL bit 0 instead of bit 1
     - STATUS after a write of CONTROL bit 1 alone while the timer is unlocked
   * - cleared by a write to address 0, 3 or 5 instead of 1 (three mutants)
     - STATUS after a write of CONTROL bit 1 alone while the timer is unlocked
   * - cleared without the decode of the register group (hit_misc left out)
     - STATUS with lock lost after bit 1 was written to other registers
   * - cleared in the select cycle of a read as well
     - STATUS with lock lost after bit 1 was written to other registers
   * - cleared in every cycle of a write instead of its select cycle
     - STATUS after a clearing write at the edge of the loss of lock

The write on the edge of the loss is the only check that catches a clear that
wins, and the read on the next edge is the only one that catches a bit set one
edge late.

Run on the frozen RTL
---------------------

This case belongs to release 2.1, whose rtl/ was release 2.0's. Release 2.2
has the change in rtl/, so the case is no longer part of make signoff, and it
runs at commit ad93f79. ``scripts/eco_bench_case.sh OUT`` makes the patched copy, puts release 2.0's
rtl/ back under the patched testbench, and runs the strobe test alone under a
copy of signoff/cell_switch.toml whose design line names the copy. It passes
only when the bench fails on the check of a clearing write at the edge of the
loss of lock. Its run on release 2.0's RTL gave:

.. code-block:: text

   FAIL  bench        0 of 1 items passed, 85 s
   eco bench case: bench failed as expected, on the new check
   [122000] ERROR: ID (register 0000): read 43535701, expected 43535702
   [139066617] ERROR: STATUS after a clearing write at the edge of the loss of lock (register 0002): read 00000003, expected 0000000b
   [177579768] ERROR: STATUS reads 00000000 in the first read after the loss of lock, expected 00000008
   [177803768] ERROR: STATUS with lock lost after bit 1 was written to other registers (register 0002): read 00000000, expected 00000008
   [177867768] ERROR: STATUS after a write of CONTROL bit 0 alone with lock lost (register 0002): read 00000001, expected 00000009
   [185743768] ERROR: STATUS after the timer locked again with lock lost set (register 0002): read 00000006, expected 0000000e
   [188235768] ERROR: STATUS with lock lost before the core reset (register 0002): read 00000006, expected 0000000e
   BENCH FAIL

The ID check fails in every run on release 2.0's RTL, and the five checks of
the table that expect lock lost clear pass on it.

Results
-------

The figures of the patched copy come from one sign-off run. The copy was made
with ``scripts/eco_source.sh OUT``, and the run was ``signoff run CONFIG
--only lock,design,bench,mutants,coverage -j 3``, where CONFIG is
signoff/cell_switch.toml with its design line pointed at OUT/design.json, as
scripts/bench_clear_case.sh does. A layout flow shared the machine, at a load
of about 8 to 12 on 15 cores. The simulated times of release 2.0 come from a
bench run of the repository on the same machine.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 2.0 (run 25)
     - release 2.1 (patched copy)
   * - lock, design and bench checks
     - pass, 9 of 9 runs
     - pass, 9 of 9 runs
   * - bench_cycles_per_cell
     - 8
     - 8
   * - rtl_simulation_s
     - 15.9 s
     - 28.9 s, with a layout flow at a load of about 12
   * - simulated time of the nine runs
     - 980 µs, 161 µs of them in the strobe run
     - 1,012 µs, 193 µs of them in the strobe run
   * - coverage, lines and branches
     - 99.6% and 99.2%
     - 99.6% (1,120 of 1,124) and 99.2% (486 of 490)
   * - mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - survivors
     - 24 and 96
     - 24 and 96

The two survivors are the mutants of rtl/elastic_buffer.sv lines 149 and 253
(see Surviving mutants). The patch does not touch that file, and the proofs of
``make check-mutant-proofs`` were not run again. The lines and branches that
coverage misses are the same four of each as before.

``make check-bench-clear-case`` fails as it must on the five counters. The same
run on the patched copy, with tests/cases/counter_clear_wins.patch applied
after eco/revision_lock_lost.patch, fails on the same five checks.

These figures were made before the fix's layout existed. The ECO sign-off of
run 27 (signoff/cell_switch_eco.toml) ran the bench, coverage and mutants on
the patched copy again, and the gate-level simulation, the equivalence and rtl
checks on release 2.1's netlists (runs/run27_release.rst).


Flushes around a host cell, from release 2.2
============================================

A host cell is judged by its circuit lookup, and a flush of its queue after
the lookup leaves its outcome alone (Cell switch interface, Host to switch).
The inject run checks this around one cell of circuit 101 (valid, input 8,
queue 1, cap 100), whose queue the active page never serves, so that an
appended cell stays in its queue. Word 0 is taken at the end of slot cycle 3,
and the run makes one write, at each edge from 7 before to 10 after the edge
that takes word 0, for two kinds of write in turn:

* a write of 1 to INJECT_FLUSH,
* a write of 0 to CIRCUIT 101, which makes the circuit invalid and flushes
  queue 1.

For each trial the testbench works out, from the edges that the interface
gives, whether the lookup read the valid entry and whether the queue was
emptied before the append. It then checks INJECT_ACCEPTED (1 when the lookup
read the valid entry), INJECT_DROP_INVALID (1 when it read the invalid one)
and the count in QUEUE 1 (1 when the queue was emptied before the append, 0
otherwise). Over the trials whose lookup read the valid entry, the count must
fall from 1 to 0 exactly once. Each failure names the trial's case: circuit
write before the lookup, flush before the lookup, flush between lookup and
commit, or flush after the append. Between trials the circuit is restored,
the queue flushed and both counters cleared.

.. list-table:: Expected outcome, offsets in edges from the edge that takes word 0
   :header-rows: 1
   :widths: 18 14 40 28

   * - write
     - offsets
     - queue 1 emptied
     - accepted, drop-invalid, count
   * - INJECT_FLUSH
     - -7 to -2
     - in slot cycle 3 before the lookup
     - 1, 0, 1
   * - INJECT_FLUSH
     - -1 to +6
     - in slot cycle 3 between lookup and commit
     - 1, 0, 1
   * - INJECT_FLUSH
     - +7 to +10
     - in slot cycle 3 of the next slot, after the append
     - 1, 0, 0
   * - CIRCUIT
     - -7 to -5
     - entry invalid before the lookup reads it
     - 0, 1, 0
   * - CIRCUIT
     - -4 to +3
     - between lookup and commit
     - 1, 0, 1
   * - CIRCUIT
     - +4 to +10
     - after the append
     - 1, 0, 0

The CIRCUIT write waits for slot cycle 4, so one made up to four edges before
word 0 still changes the entry after the lookup has read it. A write between
the lookup and the commit can empty the queue after the append (INJECT_FLUSH
at +7 and +8, CIRCUIT at +4 to +7), because the flush waits for the next slot
cycle 3, so the cases are named by the cycle in which the queue is emptied.
The test uses only the ports and registers, so the gate-level check runs it on
both netlists.

``make check-bench-flush-case`` applies tests/cases/flush_drops_looked_cell.patch,
which puts back release 2.1's drop of a looked-up cell whose queue is flushed
before its commit, to a copy of the sources and runs the inject test on it. It
passes only when the bench fails with an error on the check of a flush between
lookup and commit. Its run before the layout of release 2.2 gave:

.. code-block:: text

   FAIL  bench        0 of 1 items passed, 61 s
   bench flush case: bench failed as expected, on the new check
   ERROR: flush between lookup and commit, INJECT_FLUSH write 1 edge before word 0: INJECT_ACCEPTED reads 0, expected 1

In make signoff of run 28 the case failed in the same way (90 s). In both
runs every trial from -1 to +6 with INJECT_FLUSH and from -4 to +1 with
CIRCUIT read accepted 0, drop-invalid 1 and count 0 on the old rule, and the
bench's limit of 40 errors stopped the run in the CIRCUIT trial at +1, so the
CIRCUIT trials at +2 and +3 and the trials after them were not run on the old
rule. On release 2.2's RTL the bench passed (21
of 21 items), the inject run took 1.98 s against 1.71 s before the test, and
coverage (99.64% of lines, 99.18% of branches) and mutants (29 of 30, 19 of
20, the same survivors) did not change.

One row of the interface's Requests that meet, an enqueue and a flush of one
queue in one cycle, cannot occur: flushes are made in slot cycle 3 and appends
at the end of cycles 2, 5 and 7. No test reaches it.


Metal fix checks, from release 2.1
==================================

These checks ran in make signoff at commit ad93f79 (run 27), and they stay in
the tree, outside the build, for the next metal fix. The layout of release 2.1
is checked by sign-off's ECO configuration
(frozen, goals, equiv, rtl and the layout checks) and by the project's own
checks below, all inside ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - check
     - what it holds
     - bad input, and what it gave
   * - eco/spare_connect.tcl (the connection step)
     - every pin of eco/spare_map.tsv exists, a spare input is still on its
       own cluster's tie, a spare output is open, any other pin moved is an
       input, every net that the database lacks has a driver and a load in the
       map; no edit is made unless all hold
     - tests/cases/eco_map_kind_missing.tsv asks c19 for a second AOI21: the
       step stops with "no cell spare_c19_aoi21_1 in the database" and writes
       no database
   * - eco/metal_check.tcl, on the changed nets' old wires in release 2.0
       and their new wires in release 2.1
     - wires only on M2 to M7, via cuts only on V1 to V6, and a V1 landing pad
       on M1 only where it touches a pin of its own net
     - tests/cases/eco_route_held_layer.tcl adds a 2 µm M8 wire to a routed
       net: "FAIL metal: clknet_leaf_49_clk_core_rib_3 has a wire on M8"
   * - eco/route_check.tcl (the route step's own check)
     - every held net's wiring and every cell are unchanged, and every routed
       net is connected
     - tests/cases/eco_route_held_moved.tcl moves one held point by 9 nm:
       "held nets changed"
   * - ``make check-masks`` (scripts/compare_masks.py)
     - release 2.1's GDS against release 2.0's, every layer by XOR in
       KLayout's deep mode and the top cell's instances by cell and
       transformation; only M2 to M7 and V1 to V6 may differ, and M1 only
       inside the V1 landing pads that the metal check wrote
     - ``make check-masks-cases`` moves one BUFx2 by one site in a copy of
       release 2.0's GDS: it fails on 17 frozen layers (well, fin, GATE,
       Active, M1 among them) and on two instances
   * - ``make check-eco-spares`` (scripts/check_spares.tcl with the map)
     - each used spare pin on its net of the map, every other spare pin on its
       tie and every unused output open, counts, dont_touch, places and no
       chain; the reach of the unused spares is reported and not held
     - the cases of ``make check-spares-cases`` (Spare cells) run the same
       rules on the placed database

The mask comparison reads the layer names from the platform's KLayout
technology file, fails when a file, a layer name or the top cell is missing,
and takes about two minutes and 1.1 GB (release 2.0 against itself: 43
layers, 195,932 instances, no difference).
