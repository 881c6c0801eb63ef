=============================
Cell switch integration notes
=============================

The cell switch is one hard block, ``cell_switch``, of 289.44 x 146.88 µm in
ASAP7. You place it with its long south edge toward the PHY, its clk_core pin
at the northeast corner where your clock spine ends, and the host engine to
the west. It holds its own clock trees, scan chains and power grid up to M9,
and you join it at its pins and at its M8 and M9 supply straps. The ports and
registers are given in the Cell switch interface document, and the design in
the Cell switch specification.

These notes are for release 1.2. Release 1.2 is release 1.1 with one
functional ECO on its final routed database; the section Release 1.2 below
says what changed. Every figure in the other sections comes from run 14, one
``make signoff`` of commit 9756fe9 from an empty build (release 1.1), unless
another run is named; run 19 rebuilt release 1.1 with the same figures, and
where release 1.2's figure differs, the section Release 1.2 gives it. What is
still open is listed at the end, with its figure.


Release 1.2
===========

Release 1.2 changes one behaviour: an event in the cycle of a counter's
clearing write is counted, so the counter reads 1 after the write instead of 0
(Cell switch interface, Counters, which also gives the counters whose event and
clear cannot meet in one cycle, with the reason). It applies to every RC
counter. A clearing write without an event still gives 0, and saturation at
0xFFFF is unchanged. Software that reads and clears the error counters while
traffic runs no longer loses the event of the clearing cycle. Every figure of
this section comes from run 19, one ``make signoff`` of commit ef76c40 from
an empty build, which signed off both releases (SIGNOFF PASS on each).

Ports and registers
-------------------

No port changed: the 856 signal pins keep their names, directions, layers,
shapes and places (sign-off's frozen items pins and pin order, and the
abstract, which is the same file as release 1.1's). No register address, field
or access type changed; only the value that an RC counter holds after a
clearing write in the cycle of its event.

What the change is in the layout
--------------------------------

The ECO changed the next state of bit 0 of 68 counter registers in the
register port. It added 292 cells and removed 130, all in the register port's
area (the layout picture of run 19), moved and resized none, and routed 1,100
nets again (1,219 nets with a changed or rerouted wire in sign-off's count),
holding every other wire. 24 of the rerouted nets are leaf nets of the
clk_core tree that ran on M1 or M2 over a new cell. The tree's cells and
connections are those of release 1.1.

.. list-table:: Figures that moved, release 1.1 (run 14) and release 1.2 (run 19)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2
   * - clk_core insertion at SS, latest sink
     - 328.5 ps
     - 330.5 ps
   * - mean clk_core arrival at the registers, SS (sign-off)
     - 292.0 ps
     - 294.0 ps
   * - clk_core skew at SS
     - 64.7 ps
     - 64.7 ps
   * - worst setup and hold slack, SS; hold, FF
     - +3.7, +3.7; +4.0 ps
     - +3.7, +3.7; +4.1 ps
   * - lane 4 RX setup slack at FF (lane margin table)
     - 114.3 ps
     - 114.2 ps
   * - standard cells placed, cell area
     - 74,833, 11,354 µm²
     - 74,995, 11,366 µm²
   * - power at SS, workload (estimate)
     - 119.0 mW
     - 119.0 mW

Every other figure of these notes, and every other value of the per-lane margin
table, is the same in both releases.

Hand-off views
--------------

All views are written again from the ECO database. Compared file by file with
release 1.1's views of run 19:

- cell_switch.lef is the same file.
- cell_switch.gds, cell_switch.v and cell_switch.spef differ, by the ECO's
  cells and wires.
- cell_switch_func.sdc and cell_switch_shift.sdc differ only in the register
  that -reference_pin names for the port budgets (the clk_core sink whose
  arrival is nearest the mean; u_crossbar/out_data[565] in place of
  u_circuit_table/table_bits[2360]). Every delay value is the same.
- The timing models differ. With clk_core about 2 ps later at the registers,
  clock-to-output arcs are about 2 ps longer and input setup arcs about 2 ps
  shorter (at most 6.6 ps on any arc of the functional models, on scan_in[26]).
  In the shift-mode models, where core_rst_n reaches the registers directly,
  its setup arc at SS is 503.9 ps against 483.7 ps (TT: 17.8 ps longer),
  because the ECO's cells add loads to the core reset's nets. Time your level
  with the release 1.2 models.

Spare cells
-----------

Release 1.1 was built without spare cells, so this ECO placed new cells and
changed the base layers as well as the metal: every mask of the block changed.
A later ECO can be metal-only only if spare cells, with their inputs tied, are
designed into a new base; until then each change needs a new set of base
masks.


Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - edge
     - layer
     - pins
     - ports
   * - south
     - M5
     - 560
     - the eight lanes, each a group of 35 RX pins (rx_fclk<i> in the middle)
       followed by a group of 35 TX pins (tx_fclk<i> in the middle), lane 0
       westmost
   * - west
     - M4
     - 135
     - local port and interval_start
   * - north
     - M5
     - 161
     - clk_core at the east end (x = 286.27 µm), register port, clk_mgmt,
       resets, and the test ports in the west half

Every signal pin is 0.024 µm wide, reaches 0.192 µm into the block and ends at
the die edge. The block routes its signals on M1 to M7 over the whole outline,
and the abstract obstructs those seven layers from edge to edge, so you must
not route over the block below M8. VDD and VSS are pins on M8 (horizontal) and M9 (vertical).
Each net has a 2.0 µm strap every 10.8 µm on each layer, with 3.4 µm between
a VDD strap and the VSS strap beside it. Your own M8 and M9 grid may run over
the block where it lines up with these straps.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - clock
     - period
     - source and relation
   * - clk_core
     - 941 ps
     - your spine, at the northeast pin
   * - tx_fclk<i>
     - 941 ps
     - clk_core, forwarded on the lane's pins. It rises with beat A after a
       rising clk_core edge and falls with beat B after the falling edge.
   * - rx_fclk<i>
     - 941 ps ±100 ppm
     - the PHY, asynchronous to every other clock
   * - clk_mgmt
     - 4 ns
     - asynchronous to every other clock

In shift mode every clock pin runs at 10 ns, and the tester drives them in
phase. All crossings between the clocks are inside the block, through
synchronizers, and are bounded in the block's constraints by set_max_delay
with -ignore_clock_latency and no hold check. You declare clk_core with its
forwarded clocks, each rx_fclk<i> and clk_mgmt asynchronous to one another at
the chip, and need no other exception for the block.

Both edges of clk_core and of each rx_fclk<i> are used: the falling edge
launches TX beat B and captures RX beat B. The constraints assume a 50% duty
cycle, so any duty-cycle error that you bring to these pins comes straight off
the TX skew and RX window margins below.

clk_core insertion
------------------

The block's tree starts at the clk_core pin. From that pin, the clock reaches
the block's sinks as follows (scripts/measure_clock.tcl, whose limits hold at
SS, also run at FF for this table).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - sinks
     - SS earliest (ps)
     - SS latest (ps)
     - FF earliest (ps)
     - FF latest (ps)
   * - rising-edge registers
     - 263.9
     - 328.5
     - 187.4
     - 235.9
   * - falling-edge registers (TX launch)
     - 286.3
     - 292.1
     - 197.4
     - 203.2
   * - SRAM and register-file clocks
     - 263.8
     - 290.5
     - 183.4
     - 206.3

The specification's limit on insertion is 350 ps at SS, which the latest sinks,
circuit-table registers, meet at 328.5 ps. The skew of 64.7 ps at SS is within
its 80 ps limit, and 52.5 ps at FF. The earliest sinks are the clocks of
two schedule SRAMs. The timing models' arcs count from the clk_core pin and so include this
insertion. Balance your tree against the block's port timing in the models
rather than against one figure of the table.


Port timing
===========

The port budgets of the block's constraints are the following. The input and
output delays count from the mean arrival of their clock at the block's
registers, which the constraints name with -reference_pin, and not from the
clock pin.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - ports
     - clock
     - budget outside the block
   * - loc_in_*, loc_out_ready
     - clk_core
     - 420 ps input delay
   * - loc_out_*, loc_in_ready
     - clk_core
     - 420 ps output delay
   * - interval_start
     - clk_core
     - 470 ps input delay
   * - reg_req, reg_write, reg_addr, reg_wdata
     - clk_mgmt
     - 1.6 ns input delay
   * - reg_ack, reg_rdata
     - clk_mgmt
     - 1.6 ns output delay
   * - scan_in, scan_out
     - in shift mode, the clock of the chain's end
     - 3 ns of the 10 ns period
   * - rx_data<i>, rx_frame<i>
     - rx_fclk<i>, both edges
     - valid from 170 ps before to 170 ps after each edge, at the pins
   * - tx_data<i>, tx_frame<i>
     - tx_fclk<i>, both edges
     - every edge within ±60 ps of the tx_fclk<i> edge, at the pins

test_mode and scan_en are static in each mode and are held there by case
analysis. Every input is timed behind a BUFx4_ASAP7_75t_R and every output
into 10 fF.
Your drivers and loads at these pins must be no weaker and no heavier, or you
must time the block with your own. The timing models are written without the
driving cell, so the driver's delay is yours to add.

TX and RX at the pins
---------------------

The TX pins are edge-aligned DDR. Each pin, data and forwarded clock alike, is
driven by a pair of launch flip-flops, an XNOR gate and an inverter, stacked
over the pin. A lane's 70 launch flip-flops hang on four leaves under one lane
root, so the skew between a data pin and its tx_fclk<i> is set inside the
block and shared clock path earns its credit down to the lane root. The
forwarded clock's own pin has one more buffer, which puts its edge near the
middle of the data edges. After routing, the output stages were tuned by
threshold-voltage swaps within the same cells (159 swaps in all), which moved
the pins' edges by a few picoseconds without changing a wire. The RX pins are center-aligned DDR. The capture
flip-flops of a lane are two buffers from its rx_fclk<i> pin, and each data
bit reaches its flip-flop through its port buffer and two delay buffers. Keep the 35 wires of each lane matched in length and load between the
block's pins and the PHY, because the budgets above end at the pins.

The table gives each lane at SS and FF, as scripts/measure_lanes.tcl measures
it on the final database with its SPEF:

* RX clock insertion is the latest clock arrival at the lane's 67 capture
  flip-flops from the rx_fclk<i> pin (limit 120 ps).
* RX skew is the data delay from each pin to its flip-flop less the clock
  insertion of that flip-flop, least and most over the lane (limit ±50 ps). A
  negative skew means that the data reaches the flip-flop before the clock.
* RX setup and hold slack are the capture flip-flops' worst slack against the
  ±170 ps window, with 30 ps and 8 ps of clock uncertainty and 5% derate.
* TX skew is each pin edge less the forwarded-clock edge of the same beat,
  least and most over the lane's 34 pins and both beats, with the shared clock
  path credited. The TX skew margin is 60 ps less the larger of the two
  magnitudes, and a negative margin is a miss.

.. include:: lane_margins.rst

The table is release 1.2's, from run 19. Release 1.1's (run 14, and run 19's
rebuild of it) differs in one value only: lane 4's RX setup slack at FF is
114.3 ps there.

In run 14 and in both releases of run 19, every lane meets both targets at SS and FF. The RX skew is +2.4 to
+28.4 ps at SS and -10.5 to +6.1 ps at FF, and the TX skew -48.3 to +26.3 ps
at SS and -26.4 to +15.3 ps at FF. RX setup slack is 76.2 to 84.4 ps and hold
slack 130.0 to 139.5 ps at SS. Sign-off's own window for the TX pins, ±60 ps
less its uncertainties, is tighter on the lag side. Every pin meets it, with
3.7 ps to spare on the lag side (tx_data0[29]) and 3.7 ps on the lead side
(tx_data0[19]) at SS.


Resets
======

Each reset is asynchronous at its pin and active low, and a reset of one
domain alone leaves the others running. The Cell switch interface, section
Resets, gives the states, the port behaviour and the minimum low times.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - what a reset of it alone does
     - clocks that must run while it is low
   * - core_rst_n
     - resets all clk_core logic and every lane's receiver and elastic buffer.
       The TX data and frame pins are held low and send idle cells after the
       release, tx_fclk<i> keeps running, the local port takes and offers
       nothing, and the schedule SRAMs and the management side of the
       register port are kept.
     - clk_core and every rx_fclk<i>, for 12 cycles each
   * - rx_rst_n<i>
     - resets lane i's receiver and its elastic buffer after the cell being
       written. Input i of the crossbar carries idle cells until the lane
       aligns again, and every other lane and the core run on.
     - rx_fclk<i> and clk_core, for 12 cycles each
   * - mgmt_rst_n
     - resets the management side of the register port. No request is taken
       for 8 clk_mgmt cycles after it ends, nor until the core's acknowledge
       level is low, and the core runs on.
     - clk_mgmt, for 8 cycles

At power-up, hold every reset low until all clocks have run for the times
above, then release them in any order. The core leaves reset 2 to 3 clk_core
cycles after core_rst_n rises, and a lane 4 to 5 cycles of each of its clocks
after the later of core_rst_n and rx_rst_n<i>. If a PHY lane's clock starts
later than the others, keep that lane's rx_rst_n<i> low until its clock has
run 12 cycles, because its elastic buffer is reset in both clocks. A register
access raised during a core reset waits and is served once the core is out of
reset.


Scan and test
=============

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - mode
     - test_mode
     - scan_en
   * - functional
     - 0
     - 0
   * - scan shift
     - 1
     - 1

test_mode opens every clock gate and bypasses every reset synchronizer, so
that each reset pin reaches its registers directly. scan_en selects shift.
Chain k runs from scan_in[k] to scan_out[k], and each chain holds the
flip-flops of one clock and edge.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - chains
     - clock and edge
     - flip-flops
   * - 0
     - clk_core, falling
     - 280
   * - 1 to 14
     - clk_core, rising
     - 738 or 739 each
   * - 15
     - clk_mgmt, rising
     - 92
   * - 16 + 2i
     - rx_fclk<i>, falling
     - 33
   * - 17 + 2i
     - rx_fclk<i>, rising
     - 236

That is 12,864 flip-flops (run 14), and the longest chain shifts in 7.39 µs at 100 MHz.
Every scan flip-flop of the kit passes its value inverted, so a bit leaves
scan_out[k] inverted once for every flip-flop of chain k. The shift through
every chain is simulated on the final database by scripts/scan_shift.tcl.


Power
=====

On the sustained workload of the testbench, the block draws 119.0 mW at SS
(run 14)
(the power check of signoff). That figure takes the specification's assumed macro power
(3 mW for each 256x64, 5 mW for each 256x128 and 2 mW for each 64x64 macro)
on top of the macro views' own clock-pin energy, and rests on typical-only
macro views, so it is an estimate.

The block's grid ends in 2.0 µm M8 and M9 straps, one VDD and one VSS strap
every 10.8 µm, and the supply pins of the abstract are those straps. The
static IR analysis assumes one VDD and one VSS bump every 50 µm in both
directions, with the VSS bumps 25 µm above the VDD bumps: 6 x 3 bumps a rail,
centred on the die, the first VDD bump at (19.72, 10.94) µm and the first VSS
bump at (19.72, 35.94) µm. Each bump needs a pad of at least 16 x 16 µm, the
customary size at a 50 µm bump pitch, with a full V9 array onto every M9
strap of its own net that lies under the pad, over the pad's whole length.
The analysis feeds each bump at points every 2 µm along those straps.

The specification's 3% is the block's own share, from the pads to the cell
rails, and drop above the pads is yours. If your bumps do not land as assumed,
the drop must be computed again. In run 14 the static drop at SS was 1.58% on
VDD and 1.99% on VSS with the pad feed above (signoff ir). With one point a
bump, the same grid gave 2.92% and 2.35% on a copy of run 8's database, which
still keeps the block within 3%, with little margin.

Hand-off views
==============

``make views`` writes the views into build/handoff from the final database of
the same run, and ``make check-views`` checks them in a new session against
that database.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - cell_switch.gds
     - the layout, as streamed at the end of the flow
   * - cell_switch.lef
     - the abstract: outline, signal pins as placed, VDD and VSS on the M8
       and M9 straps, and obstructions on M1 to M7 over the whole outline
   * - cell_switch.v
     - the netlist of the final database, with fill, tap and decap cells and
       without supply connections
   * - cell_switch.spef
     - the parasitics extracted from the final database
   * - cell_switch_func.sdc, cell_switch_shift.sdc
     - the constraints of each mode as read at SS, with every object and port
       budget written out, so that they need no other file
   * - cell_switch_func_SS.lib and so on
     - timing models of both modes at SS, TT and FF
       (cell_switch_<mode>_<corner>.lib)

Each timing model is written in an OpenROAD session of its own, because with
several corners loaded the fast model would take the slow corner's
clock-to-output and hide hold misses at your level. The models are written
from the mode's constraints without the driving cells. The forwarded clocks
appear in them as outputs of clk_core, like their data pins, because a model
would relate a clock defined on an output to that output itself. Define each
tx_fclk<i> at your level as a generated clock of clk_core on the block's pin,
with edges 1, 2 and 3, as the block's own constraints do. OpenSTA then carries
clk_core through the model to that pin and times the TX pins against it. This
was tried on the functional FF model of run 8 with lane 0 alone and the
block's TX constraints. The macros have typical views only, and their timing
at SS and FF carries a 10% derate.

The constraints name the block's internal pins and instances, so they serve
to time the netlist with its SPEF, and the timing models take their place at
your level. Read that way in OpenSTA at SS, the functional constraints of run
8 gave a worst setup slack of -40.1 ps and a worst TX hold slack of -3.0 ps,
the same as sign-off. On run 14 the views passed all 55 checks, and in run 19 those of both releases did. The fill, tap and decap cells have no timing view and
are read as black boxes.

The check compares each view with the database and fails on any difference:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - what is compared
   * - abstract
     - size; names, directions, layers, edges and shapes of the 856 signal
       pins; the VDD and VSS shapes against the M8 and M9 straps; an
       obstruction over the outline on every layer below M8
   * - netlist
     - ports bit by bit with their directions; instances by master, 195,520
       in all
   * - timing models
     - ports bit by bit against the netlist; an arc from an input to every
       output; the mean clock-to-output falling from SS to TT to FF
   * - constraints
     - no file read from outside; every port, pin and instance named exists;
       one clock on each clock port; test_mode and scan_en held as the mode
       requires
   * - SPEF
     - the design name, and one net for each routed signal net
   * - GDS
     - a single top cell, ``cell_switch``, that spans the outline

Each check must fail on a bad input: ``make check-views`` also runs the cases
in tests/cases (a TX pin moved to the north edge in the abstract, a port
renamed in a timing model, a cell left out of the netlist, a port misnamed in
the constraints), and each of them must make its own view's check fail.


Open items
==========

These items are open in run 19, each with its figure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure
   * - placed cells
     - 74,995 standard cells in release 1.2 (74,833 in release 1.1) against
       about 50,000 planned, in the planned outline at 55.5% utilization
   * - macro views
     - the SRAM and register-file views are typical-only, so every figure at
       SS and FF that passes through a macro, and the power, is an estimate

The bench's run time, open in run 14 at 42.6 s against 40 s, is no longer
open: its nine runs took 16.9 s (release 1.1) and 21.0 s (release 1.2) in
run 19's sign-off, beside the other checks.
