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

These notes are for release 2.2, a new base built again from synthesis,
signed off by run 28 (one ``make signoff``). Its RTL is release 2.1's with a
mended flush rule at the local port. The section Release 2.2 says what
changed for you, and the sections after it hold for release 2.2 with run 28's
figures unless they name another run. What is still open is listed at the
end, with its figure.


Release 2.2
===========

Release 2.2 carries release 2.1's register changes in its RTL and changes one
behaviour of the local port. It is placed and routed again on the same
outline, pins, floorplan, power grid and clock structure, with the same spare
cells, none of them used.

Registers and behaviour
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - release 2.1
     - release 2.2
   * - ID (0x0000)
     - 0x43535702
     - 0x43535703
   * - CONTROL bit 1, STATUS bit 3
     - lock lost, made in metal
     - the same behaviour, in the RTL
   * - a host cell whose queue is flushed between its lookup and its commit
     - dropped and counted in INJECT_DROP_INVALID
     - appended after the flush and counted in INJECT_ACCEPTED, or dropped
       and counted in INJECT_DROP_CAP if its queue is at its cap

The flush rule applies to a write to INJECT_FLUSH and to the flush caused by
a CIRCUIT write alike (Cell switch interface, Local port). Software that
stops a circuit by writing its entry invalid and then counts the cells that
it sent must expect such a cell in its queue, and can flush the queue through
INJECT_FLUSH afterwards. No port, register address or field changed, and the
edges at the pins are those of the interface.

Views changed
-------------

Every view is written again from the new base. cell_switch.gds,
cell_switch.v, cell_switch.spef and the timing models differ throughout, since
the design was placed and routed again. cell_switch.lef is written from the
same outline, pins and supply straps. cell_switch_spares.csv lists the same
442 cells in the same 26 clusters, with no spare used. In the timing models
clk_core reaches the port registers at 298.7 ps on average at SS (sign-off's
port-register mean; 241.4 ps at TT, 212.2 ps at FF), against 297.6 ps in
release 2.0, and the latest sink at 347.1 ps (338.4 ps in release 2.0); the
constraints' -reference_pin registers are named again for the new tree.
Time your level with release 2.2's models.

Release 2.1
-----------

Release 2.1 (commit ad93f79) made the lock-lost change in metal alone on
release 2.0's routed database with 15 of its spare cells. Its integration
notes are in that commit.


Release 2.0
===========

Release 2.0 is built again from synthesis, from release 1.1's RTL with release
1.2's change folded in, on the same outline, floorplan, pins and clock
structure, and it carries spare cells for metal-only fixes.

Ports and registers
-------------------

No port, register address or field changed since release 1.1. One behaviour
changed in release 1.2 and is kept: an event in the cycle of a counter's
clearing write is counted, so the counter reads 1 after the write instead of
0 (Cell switch interface, Counters). It applies to every RC counter. A
clearing write without an event still gives 0, and saturation at 0xFFFF is
unchanged. Software that reads and clears the error counters while traffic
runs no longer loses an event that falls on the clearing edge.

Hand-off views
--------------

Every view is written from the new base. Compared with release 1.2's views
(run 19):

- cell_switch.lef is the same file: outline, pins and supply straps are
  unchanged.
- cell_switch.gds, cell_switch.v and cell_switch.spef differ: the design was
  placed and routed again and carries the spare cells.
- cell_switch_func.sdc and cell_switch_shift.sdc differ only in the registers
  that -reference_pin names for the port budgets (the sink of each clock
  whose arrival is nearest the mean). Every delay value is the same.
- The timing models differ throughout, since the tree and the paths were
  built again. clk_core reaches its registers at 297.6 ps on average at SS
  (sign-off's port-register mean; 240.3 ps at TT, 211.3 ps at FF), and the
  latest at 338.4 ps (330.5 ps in release 1.2). Each TX branch has one more
  buffer. With it, and with less coupling on the trunk and spine, the TX
  launch flip-flops come about as late as in run 22 (284.3 against 283.2 ps at
  SS, mean of the rising-edge leaves, in run 23's trace, whose tree run 25
  repeats) and the other register leaves about 12 ps earlier, so both lie
  nearer the mean. The TX pins keep their timing against their forwarded
  clocks, which come through the same branches.
- cell_switch_spares.csv is new (Spare cells below).

These were release 2.0's changes against release 1.2; its figures are run
25's.

Spare cells
-----------

The block carries 442 spare cells in 26 clusters: in each cluster two INVx2,
one BUFx2, two NAND2x1, two NOR2x1, one each of AOI21x1, OAI21x1, AOI22x1,
OAI22x1, XOR2x1 and XNOR2x1, two SDFHx1 flip-flops, and one TIELOx1 and one
TIEHIx1 that hold the cluster's inputs (390 spares and 52 ties, 58.0 µm²,
all LVT). The clusters are spread over the standard-cell rows so that every
point of them is within 55 µm (Manhattan) of a spare of each kind, and within
29 µm in the register port (x 120 to 206 µm, y 56 to 97 µm) and at the output
selects (x 82 to 185 µm, y 12 to 52 µm). None stands in the lane rows below
the register files (y under 16.16 µm), in the clock spine band (y 70.0 to
75.6 µm) or in the clock trunk's column at the east end. The specification,
section Spare cells, derives the kinds, counts and distances.

cell_switch_spares.csv among the hand-off views lists each spare (kind,
instance, cell, cluster, lower-left corner in µm, orientation); the
repository keeps the copy of run 28 as doc/spare_cells.csv. The cells are
named spare_<cluster>_<kind>_<n> and spare_<cluster>_tielo or _tiehi, so that
``get_cells spare_*`` finds them. Every input is on its own cluster's tie,
every output is open, the combinational spares and ties are dont_touch, and
the flip-flops have CLK, D, SE and SI tied low and are in no scan chain.

A metal-only fix uses them as follows:

- It changes only the routing layers M2 to M7 and the vias V1 to V6, with
  the landing pads that V1 vias need on M1 at the pins they join. The cells,
  their places, the fill, the power grid and every M1 wire stay as they are.
- For each spare input that it uses, it removes that pin's connection to the
  tie: the tie net's wire to the pin is cut back, and the pin joins the new
  net. An output joins the net that it is to drive once the net's old driver
  is cut away from it.
- A spare flip-flop's CLK goes from the tie to the nearest clk_core leaf net.
  SE and SI stay tied, so the chains, the shift time and the patterns do not
  change. Its synchronous reset is made with a spare NOR2 or AOI21 in front
  of D from the core's synchronized reset, as the design's other registers do.
- The hand-off views are then written again, as for any release.

Release 1.2
-----------

Release 1.2 (commit c4dfdc7) made the counter change as an ECO on release
1.1's routed database, without spare cells, so it changed the base layers as
well as the metal. Its integration notes are in that commit.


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
     - 280.5
     - 347.1
     - 199.4
     - 254.4
   * - falling-edge registers (TX launch)
     - 304.8
     - 312.3
     - 210.0
     - 216.8
   * - SRAM and register-file clocks
     - 267.9
     - 287.7
     - 187.3
     - 204.2

The figures are run 28's: SS from make signoff's target check, FF from the
same script run once more at FF on the final database and its SPEF (the
script then also reports its corner check as failed, since its limits hold
at SS). The specification's limit on insertion is 350 ps at SS. In release
2.2 the latest sinks, crossbar input and output registers, come at 347.1 ps,
2.9 ps inside it; release 2.0 had 338.4 ps, releases 1.1 and 1.2 328.5 and
330.5 ps. The skew of 79.2 ps at SS is within its 80 ps limit by 0.8 ps, and
67.1 ps at FF; both margins are listed under Open items. The earliest sinks
are schedule SRAM clocks at both corners. The timing models' arcs count from the clk_core pin and so include this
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
threshold-voltage swaps within the same cells (98 swaps in run 28), which moved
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

The table is release 2.2's, from run 28. Against release 2.0's (run 25,
which release 2.1 kept), the worst RX margins are smaller and the worst TX
margin at SS larger: RX setup slack at SS at least 74.6 ps (78.2), RX hold
slack at least 122.4 ps (131.7), the TX skew margin at least 12.7 ps at SS
(12.5) and 34.0 ps at FF (34.7).

In run 28 every lane meets both targets at SS and FF. The RX skew is -5.2 to
+34.0 ps at SS and -15.5 to +5.4 ps at FF, and the TX skew -47.3 to +25.1 ps at
SS and -26.0 to +14.5 ps at FF. RX setup slack is 74.6 to 82.6 ps and hold
slack 122.4 to 135.6 ps at SS. Sign-off's own window for the TX pins, ±60 ps
less its uncertainties, is tighter on the lag side. Every pin meets it in run
28, whose worst setup slack at SS is +4.9 ps, at tx_data0[14] (release 2.0:
+4.5 ps).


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

That is 12,865 flip-flops (run 28; 12,864 in releases 1.1 to 2.0, and release
2.1's lock-lost register was a spare flip-flop outside the chains; the 52
spare flip-flops are in no chain), and the longest chain shifts in 7.39 µs at
100 MHz.
Every scan flip-flop of the kit passes its value inverted, so a bit leaves
scan_out[k] inverted once for every flip-flop of chain k. The shift through
every chain is simulated on the final database by scripts/scan_shift.tcl.


Power
=====

On the sustained workload of the testbench, the block draws 119.0 mW at SS
(run 28; 119.1 mW in release 2.0, 119.0 mW in releases 1.1 and 1.2)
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
the drop must be computed again. In run 28 the static drop at SS was 1.79% on
VDD and 1.91% on VSS with the pad feed above (signoff ir), worst on VDD at a
clock leaf buffer, clkbuf_4_5__f_clk_core_rib_1 at (125.9, 23.5) µm in the
south band beside lane 3's register file, and on VSS at lane 5's register
file at (204.1, 30.1) µm. Release 2.0 (run 25) had 2.02% and 2.43%, both at
that clock buffer on the end of a row that no strap reaches (the
power grid leaves up to 5.3 µm of rail past the last strap beside each
register file; see Open items), and release 1.1 had 1.58% and 1.99%. With one point a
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
the same as sign-off. On run 14 the views passed all 55 checks, in run 19 those of both releases did, in run 25 the views of release 2.0 passed all 55 within make signoff, and in run 28 those of release 2.2 did. The fill, tap and decap cells have no timing view and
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
     - ports bit by bit with their directions; instances by master, 195,542
       in all (run 28)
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

These items are open in run 28 (release 2.2), each with its figure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure
   * - placed cells
     - 75,262 standard cells in release 2.2 (75,429 in release 2.0) against
       about 50,000 planned, in the planned outline at 55.6% utilization
   * - macro views
     - the SRAM and register-file views are typical-only, so every figure at
       SS and FF that passes through a macro, and the power, is an estimate
   * - clk_core insertion and skew
     - 347.1 ps against 350 ps and 79.2 ps against 80 ps at SS (release 2.0:
       338.4 and 70.4 ps); a fix that adds a clock buffer or a leaf load must
       measure both again
   * - static IR drop
     - 1.91% on VSS and 1.79% on VDD at SS against 3%; the rows beside each
       register file end up to 5.3 µm past the last strap joined to their
       rails, which gave release 2.0's 2.43% at a clock buffer on such a row
       end, and the next base is to add a strap there
   * - spare reach in the register port
     - 85% of the register port's cells (8,242 of 9,722) stand at x 200 to
       271 µm, y 46 to 95 µm, outside the region drawn for its 29 µm spare
       reach, so there the spares are within 55 µm, not 29 µm
   * - slew margin
     - the worst signal slew is 310.2 ps at SS against the Liberty limit of
       320 ps, at the scan input of an RX capture flip-flop of lane 2
       (g_lane_rx[2].u_lane_rx/fall_data[23]); a fix that loads that net
       further must drive it again
