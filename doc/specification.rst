=========================
Cell switch specification
=========================

The cell switch forwards fixed 64-byte cells between eight PHY lanes and a
local host port on a schedule of 1,024 slots that repeats every interval. There
is one switch per die, in a backbone switch for factory and vehicle control
networks. A circuit owns a set of slots, and each switch on its path holds only
its own share of the schedule, which is the circuit that leaves each output in
each slot. Cells cut through the switch in a fixed number of cycles, which
fixes the delay of every hop. A cell that fails its CRC or arrives on the wrong
circuit is forwarded with its trailer marked and is counted. It is never
dropped.

The block is implemented flat as one level, ``cell_switch``, in ASAP7. It
synthesizes to about 72,000 cells and 19 SRAM macros, and its core clock runs
at 1.0625 GHz (941 ps). The ports, the registers and their timing are given in
the Cell switch interface document.

The time-division slot model follows Guaranteed Bandwidth using Looped
Containers in Temporally Disjoint Networks within the Nostrum Network on Chip
(section 3). Cut-through forwarding without discarding faulty cells, and a slot
that moves later at each hop, are discussed in the dissertation on the Virtual
Bus network architecture (section 1.3, Network Delivery Timing).


Slots and intervals
===================

A slot is 8 core cycles, and every input and every output carries exactly one
cell per slot. An interval is 1,024 slots, which is 8,192 cycles or about 7.7
µs. Slot 1023 is the guard slot. It is never scheduled, and it lasts 7, 8 or 9
cycles so that the slot grid can follow network time (see Slot alignment).

Inputs 0 to 7 are the lanes, and input 8 is the local injection buffer. Outputs
0 to 7 are the lanes, and output 8 is the local receive buffer. Each output has
its own schedule, which names the circuit that leaves on that output in each
slot, or none. The circuit table gives each circuit's input. All nine outputs
change their input at the same slot boundary, and each moves one cell per slot.


Cell format
===========

A cell is eight 64-bit words. Byte k of a word is bits [8k+7:8k], and word n
holds cell bytes 8n to 8n+7. The first 8 bytes are the header, and the last 4
bytes are the trailer.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - bytes
     - word and bits
     - content
   * - 0
     - word 0, [7:0]
     - circuit number, 1 to 255 (0 is never a circuit)
   * - 1 to 7
     - word 0, [63:8]
     - rest of the header, passed unchanged
   * - 8 to 59
     - words 1 to 6, word 7 [31:0]
     - payload, passed unchanged
   * - 60
     - word 7, [39:32]
     - mark byte. Bit 0 is set for a bad CRC and bit 1 for a wrong circuit.
       Other bits are reserved and passed unchanged.
   * - 61
     - word 7, [47:40]
     - reserved, passed unchanged
   * - 62 and 63
     - word 7, [63:48]
     - CRC-16, with word 7 [63:48] equal to crc[15:0]

The CRC uses the CCITT polynomial 0x1021 with initial value 0xFFFF, no
reflection and no final XOR. It covers bytes 0 to 59 in order, each byte most
significant bit first. Its check value for the ASCII string "123456789" is
0x29B1. A marked cell keeps its CRC, because the mark byte is outside it.

An idle cell has the start and idle flags on word 0, and all its data words are
zero. Idle cells fill every slot that has no data cell. The idle cell of a
guard slot is 7, 8 or 9 words long, as the guard slot is. On the lanes, the
start, idle and interval-mark flags travel in the framing bits (Cell switch
interface, section Lane wire format).


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 17 7 18 58

   * - unit
     - count
     - clock
     - function
   * - ``lane_rx``
     - 8
     - rx_fclk<i>
     - DDR capture of 34 bits on both edges into 64-bit words, cell delineation
       by an 8-word count, elastic-buffer writes
   * - ``elastic_buffer``
     - 8
     - rx_fclk<i>, clk_core
     - 64x64 two-clock register file (8 cells) with per-cell flags in
       flip-flops, cell-granular Gray pointers, lane alignment and one read per
       slot, the lane's reset synchronizers
   * - ``slot_timer``
     - 1
     - clk_core
     - slot and cycle counters, strobe tracking, guard-slot length, page commit
   * - ``schedule_unit``
     - 9
     - clk_core
     - 256x64 SRAM with two pages of 1,024 one-byte entries, one prefetch per 8
       slots, read-modify-write host access, gated SRAM clock
   * - ``circuit_table``
     - 1
     - clk_core
     - 256 entries of valid, input and queue in flip-flops, two lookup ports
   * - ``crossbar``
     - 1
     - clk_core
     - nine 9:1 multiplexers of 64 data bits and the cell flags, with input and
       output registers
   * - ``cell_framer``
     - 9
     - clk_core
     - CRC-16, circuit check, trailer mark, error events, interval mark
   * - ``lane_tx``
     - 8
     - clk_core
     - DDR launch of 34 bits and the forwarded clock from XOR pairs
   * - ``local_inject``
     - 1
     - clk_core
     - host cells into per-circuit queues in a 256x128 SRAM, one cell per slot
       to input 8
   * - ``local_receive``
     - 1
     - clk_core
     - cells of output 8 into a 256x128 SRAM, drained by the host
   * - ``register_port``
     - 1
     - clk_mgmt, clk_core
     - four-phase register port, crossing into clk_core, registers, counters,
       table and SRAM access

Every input presents the cell of a slot one word per cycle, starting in the
second cycle of the slot. For a lane, the elastic-buffer read of word 0 is
issued at the clock edge that ends the first cycle of the slot (edge 0 below),
and the word is taken straight from the register-file output. Edge k is k core
cycles later.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - register loaded with word 0
   * - 0
     - elastic-buffer read address. The macro output follows 218 ps later
       (typical view).
   * - 1
     - crossbar input register of the lane. Every output's select, circuit and
       slot-0 flag for the slot load at the same edge.
   * - 2
     - crossbar output register, beside the output's own lane.
   * - 3
     - framer register, after the CRC step, circuit check and mark.
   * - 4
     - rising-edge launch flip-flops of the TX XOR pairs. Bits 31:0 are on the
       pins after this edge, and bits 63:32 after the falling edge half a cycle
       later.
   * - 5 to 7
     - spare.

Word 0 is on the TX pins 4 cycles after its read, and its upper half 4.5 cycles
after, against the specification's limit of 7 cycles. At most two of the spare
cycles may be used for extra register stages, because a third would put the
upper half at 7.5 cycles.

All nine output selects change on edge 1 of every slot and fan out to 576
multiplexer bits. The path from the westmost input register to the eastmost
output register is a single cycle, because the hop latency is fixed (see Sizes
and margins).


Slot alignment
==============

Network time and the guard slot
-------------------------------

The slot grid of every switch follows network time, which reaches the block as
the ``interval_start`` strobe. Each switch runs its own clock within ±100 ppm,
so its grid drifts against network time. The slot timer removes this drift by
making the guard slot one cycle longer or shorter. Because the guard slot
carries only an idle cell, the correction never touches a data cell, and the
idle cell on every link absorbs the difference between the sender's clock and
the receiver's.

Acquiring and tracking the strobe
---------------------------------

The strobe is a single-cycle pulse, synchronous to clk_core, and is registered
once at the input. After a core reset the timer is unlocked and runs free from
slot 0, and the TX lanes carry idle cells in that grid. The first registered
strobe sets the grid. Slot 0 begins in the cycle after the registered strobe is
high, the timer is locked, and the active page is kept.

While locked, the timer predicts each interval boundary. The error e of a
strobe is the cycle in which the registered strobe is high minus the last cycle
of the guard slot. A strobe on time has error 0, and a late strobe has a
positive error. The error of an accepted strobe becomes the residual r, and
each guard slot takes one cycle off it. The guard slot lasts 9 cycles while the
residual is positive, 7 cycles while it is negative, and 8 cycles when it is
zero. A strobe that is late by e cycles therefore stretches the next e guard
slots by one cycle each. A guard slot's length is fixed when it begins, so a
strobe accepted during it acts from the next guard slot on.

A strobe is accepted when e - r is within ±W cycles, where r is the residual
not yet removed by guard slots and W is 1 plus the number of consecutive
intervals without an accepted strobe (capped at 3). The window is therefore
centred on the point where the last accepted strobe puts the next one, and it
widens from 1 to 4 cycles while strobes are missing. On acceptance r becomes e
and the count of missed intervals returns to 0.

The timer counts three events.

* A boundary whose window passes without a strobe is counted as missed.
* A strobe outside every window is counted as outside and ignored. Its boundary
  is also counted as missed.
* After 4 consecutive intervals without an accepted strobe, the timer unlocks.
  The next strobe sets the grid as after reset and is counted as a re-acquire.

While unlocked, the timer keeps running free and counts no missed or outside
strobes. A re-acquire moves the grid at once. The slot in progress ends early
or late, and cells in flight at that moment can be cut short. A cell cut short
by an acquisition can carry any flags. The cells of slots 0 to 7 after an
acquisition meet the schedule entries read ahead for the old position, and a
local circuit named there takes a cell from its queue. A re-acquire therefore
points to a fault in network time.

Every acquisition of the slot grid, the first lock after a reset as well as
every re-acquire, drops the alignment of every lane, because a lane's read slot
was taken in the old grid. Each lane realigns at its next interval mark by the
rule of its mode (see Lane alignment).

Lane delineation
----------------

The write side of each lane (``lane_rx``) hunts for a cell start that carries
the interval mark, which is the cell that the upstream switch sent in its slot
0. It then counts cells with an upstream slot number u, starting from 0, and
reports the lane as delineated.

Once delineated, every cell is exactly 8 words, except the upstream guard cell
(u = 1023). The guard cell ends at the start bit seen at its word position 7, 8
or 9, and is forced to end after 9 words if none is seen. A start bit is used
only at the expected position. A missing start is taken as a start anyway, and
a start at any other position is ignored. Both count as framing errors, as does
an interval mark on a cell other than u = 0 or a missing mark on u = 0. Such a
cell is kept. Framing errors are counted at most once per cell, and 4
consecutive cells with a framing error send the lane back to hunting. A single
corrupted framing bit therefore affects only its own cell. The exception is the
start bit that ends a 7- or 8-word guard cell. If it is lost, the following
cells are framed one or two words late and fail their CRC, and after 4 of them
the lane hunts again. The lane can then lose up to an interval of cells.

A misplaced or missing interval mark is a framing error like the others. A
second one before a correct mark means that the upstream grid has moved by
whole cells, and the lane loses delineation at that cell boundary. If the start
word at that boundary carries the interval mark, the lane relocks on it at once
with u = 0. Otherwise it hunts. Delineation is only ever lost at a cell
boundary, so the buffer never holds a partial cell.

Every cell, data or idle, takes one elastic-buffer entry, with its flags for
idle, interval mark (u = 0) and upstream guard (u = 1023). A cell that starts
while the buffer is full is dropped whole and counted as an overflow. Because
the dropped cell leaves a gap in the upstream slots, the overflow also empties
the buffer. The read side drops alignment, discards every visible entry and
realigns at the next interval mark.

Lane alignment
--------------

The read side of each lane (``elastic_buffer``) sees a cell once its word 0 has
been written and the write pointer has crossed into clk_core. While the lane is
not aligned, it sends idle cells to the crossbar and discards visible cells
that carry no interval mark, one per cycle. A visible marked cell is kept for
alignment. The lane aligns on it in one of two modes, set in LANE_CONFIG.

* In auto mode the marked cell is read at the first slot start, other than the
  start of slot 1023, that comes at least 3 cycles after the cell became
  visible. That slot is reported as the measured slot.
* In programmed mode the marked cell is read only at the start of the
  programmed read slot. If no marked cell has been visible for at least 3
  cycles at that slot start, the lane counts an alignment error. A marked cell
  that misses its read slot stays at the head of the buffer, and the cells
  behind it fill the buffer, which overflows and is emptied. The lane then
  tries again at the next interval mark. The measured slot is the slot in which
  the marked cell was read.

Once aligned, the lane reads exactly one cell at every local slot start except
that of slot 1023, and it tracks the upstream slot u of the cell at the head of
the buffer. The read slot, measured or programmed, is therefore also the lane's
hop delay in slots. Use auto mode to find it when a link is brought up, and
then program it, so that a later reset of the lane or a change of one cycle in
the link cannot move the lane to another slot. Sizes and margins shows that the
measured slot plus one is the setting that leaves margin on both sides.

A slip is counted, and the lane falls back to unaligned, when the cell due at a
read slot start is not yet visible or its interval mark does not match u. An
interval mark read in a slot other than the measured slot also counts as a
slip. That slot is sent as an idle cell. A data cell is never read into another
slot. The lane then realigns at the next interval mark by the rule of its mode.

A lane that aligned while the timer ran free is realigned when the timer locks,
so read the measured slots after STATUS shows the timer locked.

Counted over the 1,023 scheduled slots, a cell leaves this switch d slots after
the slot in which it was sent upstream, where d is the lane's read slot. The
Cell switch interface, section Lane slot mapping, gives the mapping. Two
consequences matter when you build schedules. A circuit moves d slots later at
every hop, and each switch's share of the schedule must be built with the read
slots of its lanes. The cells read in local slots 0 to d - 1 were sent in the
previous upstream interval. When pages change at the same boundary in both
switches, those slots meet the new local page with cells sent under the old
upstream page.

Guard slots
-----------

In local slot 1023 every schedule entry is ignored, every output sends a 7-, 8-
or 9-word idle cell, and no lane reads its buffer. The upstream guard cell is
taken off the head of the buffer as soon as it is visible there, without using
a local slot. Around the boundary, the cells that wait out the local guard slot
and the guard cell that leaves without a slot balance, and every scheduled cell
of every slot from 0 to 1022 is forwarded.


Schedule pages and commit
=========================

Each output's schedule SRAM holds two pages of 1,024 one-byte entries. An entry
is the circuit number that owns the slot on that output, or 0 for an empty
slot. Entry 1023 is ignored. A row holds the 8 entries of slots 8r to 8r+7, and
the schedule unit reads one row ahead every 8 slots, once per 64 cycles. The
host writes 4 entries at a time. The schedule unit does this as a
read-modify-write of the row in the SRAM cycles that the prefetch leaves free,
because the macro has no write mask.

One page is active. You write the other page and then request a commit through
CONTROL. The slot timer samples a pending commit once, at the start of slot
1016, before the first prefetch of the next interval, and a single page bit
then drives all nine schedule units from slot 0. A commit requested after the
start of slot 1016 takes effect one interval later. An acquisition before a
sampled commit takes effect cancels the sample, and the commit stays pending
until slot 1016 of the new grid. A commit therefore waits at most 1,032 slots
(about 7.8 µs), unless the grid is acquired again meanwhile. While a commit is
pending, schedule writes are held without acknowledge, and a schedule write to
the active page is refused and counted. Every output therefore follows exactly
one page in each interval, and no write can reach a page while it is about to
go live.


Circuit table
=============

The circuit table holds 256 entries of valid, input (0 to 8) and queue. Entry 0
is never valid. For each output, the entry named by the schedule for the next
slot is looked up during the current slot, and the nine results take effect
together at the slot boundary. A route is valid when the schedule entry is not
0, the table entry is valid and its input is 8 or less. An output without a
valid route sends an idle cell. The table has two ports, because ten lookups
are needed per slot, nine for the outputs and one for the injection port. Port
A serves outputs 0 to 4 and port B outputs 5 to 8 in the first cycles of each
slot, and port B serves the injection lookups in the rest of the slot.

Because one copy of the table serves both pages, an entry that the active page
names is never rewritten. A circuit that moves to another input takes a new
circuit number in the new page. To add a circuit, write its entry before you
commit a page that names it. To remove one, commit a page that no longer names
it, and then write its entry invalid. For a local circuit, that write also
flushes its queue.

After a core reset the table is invalid, page 0 is active, and the schedule
SRAMs keep whatever they held (their contents are undefined after power-up). To
start cleanly, write page 1 empty and commit it, then write the circuit
entries, then write page 0 and commit it.


Multicast
=========

Several outputs may name the same circuit in one slot, and each of them gets
the cell. No copy is made, since each output's multiplexer selects the same
input. A local circuit that several outputs name in one slot is taken from its
queue once. Input 8 serves one circuit per slot, and the schedule must not give
two local circuits the same slot (Cell switch interface, section Requests that
meet, gives the outcome if it does).


Local injection and receive
===========================

The host sends cells to the switch through the local port. Each cell's circuit
is looked up, and the cell is appended to the circuit's queue in the injection
buffer, a 256x128 SRAM of 64 cells. ``INJECT_QUEUES`` sets the number of queues
(16 by default, 16 to 64 allowed), and the queues share the 64 cells through a
free list. Each queue has a cap, 64 / INJECT_QUEUES cells after reset, which
you can change. A cell whose circuit is not a valid local circuit, or whose
queue is at its cap, is still taken from the port, then dropped and counted.
One circuit therefore cannot block the others. A queue is flushed by a register
write, and by itself when a table write makes its circuit invalid or moves it.

Once word 0 of a cell has been taken, the words of the cell are accepted to its
end. A start word in the middle of an
open cell cuts that cell, which is dropped and counted as invalid, and begins a
new one. If no free cell is held for the new cell, it is still taken from the
host, then dropped and counted as invalid.

At the end of each slot, local_inject samples the local circuit of the next
slot (that of the lowest-numbered output whose route is a valid local circuit).
A circuit with input 8 counts as local here whatever its queue index. If that
queue holds a cell, its head cell is sent into input 8 in the next slot.
Otherwise input 8 sends an idle cell.

Every data cell that leaves output 8 is stored, with its mark, in the receive
buffer, a second 256x128 SRAM of 64 cells, and is presented to the host in
order. A cell that arrives while the buffer is full is dropped and counted.

Both SRAMs alternate write cycles and read cycles of 128 bits. Each moves 64
bits per cycle in each direction, which is one word per cycle from the host and
one to the crossbar.


Error handling
==============

Every output's framer checks each data cell as it passes.

* It computes the CRC over bytes 0 to 59 and compares it with the CRC field. A
  mismatch sets mark bit 0.
* It compares the circuit number in word 0 with the circuit that the output's
  schedule named for the slot. A mismatch sets mark bit 1.

The framer ORs its own bits into the mark byte and never clears one. It counts
a CRC or circuit error only when the mark byte arrived as zero, so a fault is
counted once along a path, by the first switch that sees it, while every later
switch still forwards the cell marked. Idle cells are not checked. The framer
also sets the interval mark on word 0 of every cell it sends in local slot 0,
idle or data, and counts every data cell it forwards.

The other events that the block counts are framing errors, slips, alignment
errors and overflows per lane, missed, outside and re-acquired strobes, refused
schedule writes, and the cells accepted, dropped and received at the local
port. The registers are listed in the Cell switch interface document.


Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - clock
     - frequency and source
     - drives
   * - clk_core
     - 1.0625 GHz, pin at the northeast corner
     - all core logic, the SRAMs and the elastic buffers' read side, TX launch
   * - rx_fclk<i>
     - 1.0625 GHz ±100 ppm from the PHY, asynchronous to every other clock
     - lane i capture and elastic-buffer writes
   * - tx_fclk<i>
     - clk_core, forwarded from an XOR pair on the lane's pins
     - the downstream receiver
   * - clk_mgmt
     - 250 MHz, asynchronous
     - the management side of the register port

The modes are ``func`` and ``shift``. In shift mode every clock pin runs at 100
MHz. Clock uncertainty is 30 ps for setup and 8 ps for hold on every clock in
both modes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - crossing
     - scheme
   * - elastic-buffer write pointer into clk_core, read pointer into rx_fclk<i>
     - Gray cell pointers through two-flop synchronizers
   * - elastic-buffer data and flags
     - qualified by the synchronized pointers. Each word is read at least 4
       core cycles after it was written.
   * - lane status and events into clk_core
     - delineated level and event toggles through two-flop synchronizers
   * - register request into clk_core, acknowledge back to clk_mgmt
     - four-phase levels (request, then acknowledge, both idle low) through
       two-flop synchronizers. Address and data are copied into clk_core when
       the request is accepted.
   * - core_rst_n, mgmt_rst_n
     - asynchronous assertion and synchronous release through a reset
       synchronizer in the domain
   * - elastic-buffer reset
     - core_rst_n and rx_rst_n<i> combined, then a reset synchronizer in each
       of rx_fclk<i> and clk_core, each followed by two ordinary flip-flops

Flip-flops use synchronous reset everywhere except inside the reset
synchronizers, because no ASAP7 scan flip-flop has an asynchronous reset.

A lane's elastic buffer is reset as one unit in both domains. Both pointers
clear together, and no stale cell is replayed. The two ordinary flip-flops
after each of the lane's reset synchronizers make assertion synchronous as well
as release. This matters in clk_core, where a reset of one lane alone must not
disturb the crossbar, the framers and the local receive buffer, which keep
running. A reset synchronizer asserts its output at any point in the cycle. If
that output drove the read-side logic directly, the read pointer, alignment
state and idle flag could change inside their setup window, and different
outputs could see different values in the next cycle. After the two flip-flops
the lane's reset is an ordinary synchronous signal in both domains and is timed
like one. The core reset does not need them, because the whole clk_core domain
enters reset together.

The write side finishes the cell it is writing before its reset takes effect,
which takes at most nine rx_fclk<i> cycles. The read side may already be
forwarding that cell a few cycles behind the writes, and its read of the cell
runs to the end without a reset, so a cell that has started to leave is never
torn. The lane reset must therefore stay low long enough for the write side to
see it after the cell ends, and for the read side to stay in reset until the
cleared write pointer has crossed. The write side sees the reset 2 to 3 cycles
after the pin falls and may wait 9 more, and both sides hold their reset about
3 cycles after the pin rises. A low time of 12 cycles in each clock therefore
leaves about 3 cycles of margin on both counts. The Cell switch interface,
section Resets, gives this minimum.

A reset of one domain alone leaves the others running. The Cell switch
interface, section Resets, gives what each reset does at the ports, the minimum
pulse widths and the clocks that must run.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 22 8 18 22

   * - memory
     - macro
     - count
     - size (µm)
     - clocks
   * - schedule
     - fakeram_256x64
     - 9
     - 16.72 x 42.0
     - clk_core (gated)
   * - injection buffer, receive buffer
     - fakeram_256x128
     - 2
     - 16.72 x 84.0
     - clk_core
   * - elastic buffer
     - fakeregfile_64x64
     - 8
     - 8.36 x 28.0
     - write rx_fclk<i>, read clk_core

Each macro sits behind a wrapper module (``sram_256x64``, ``sram_256x128``,
``regfile_64x64``). The simulation model shipped with fakeregfile_64x64 has the
wrong ports (one clock). The project keeps its own model, written from the
macro's Liberty and LEF pins. The macro views are typical only, so every figure
in this document that rests on them (read delay, setup and hold, clock-pin
energy) is an estimate. The pins are on the left edge on M4. The inputs need 50
ps of hold at every corner, and the outputs switch 218 ps after the clock.


Floorplan
=========

The core is 285.12 x 142.56 µm at a 2:1 aspect and 53.5% utilization, inside a
die of 289.44 x 146.88 µm (see Sizes and margins). The floorplan follows the
data flow. Lanes enter and leave on the south edge, cells cross the middle band
east and west, the schedules sit along the north edge, and the local port is on
the west edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - contents
   * - south band, about 42 µm high
     - eight lane slots, lane 0 westmost, each about 36 µm wide under its own
       pin groups. RX capture and TX launch cells stand in the first rows and
       the elastic-buffer macro behind them.
   * - middle band
     - the nine 64-bit input buses running east and west, each output's
       multiplexer and framer above its own lane, the circuit table and slot
       timer in the middle
   * - west column, x 0 to about 50 µm, flush with the north edge
     - the two 256x128 SRAMs face to face (west one MY, east one R0) around a
       channel of about 15 µm that holds local_inject and local_receive, next
       to the local port pins
   * - north row, x about 50 to 285 µm, flush with the north edge
     - the nine schedule SRAMs as four mirrored pairs and one single macro,
       output 8 westmost and outputs 0 to 7 west to east. Each pair faces a
       shared channel of about 14 µm that holds its two schedule units. The
       register port stands below the row near its pins.

Schedule entries are fetched once per 64 cycles and looked up a slot ahead, so
the distance from the north row to the multiplexers costs no cycle. The eleven
tall macros are therefore kept out of the south band, which holds only the
short elastic-buffer macros. Macros stand in R0 or MY only, flush with the core
edge where they meet it, with halos and soft blockages over the channels
between them.

Within a lane slot, the 35 RX pins form one group with rx_fclk<i> in its
middle, and the 35 TX pins form the next group with tx_fclk<i> in its middle.
The local port and interval_start are on the west edge. The register port,
clk_mgmt, the resets and clk_core (at the east end) are on the north edge, with
the test ports in its west half. Signals route on M1 to M7, and M8 and M9 carry
power only.


Clock trees
===========

clk_core enters at the northeast corner. The fishbone is placed by script
(flow/clock_tree.tcl) before the tree builder runs. A trunk of two BUFx24
buffers takes the clock from the pin down the east end to the spine row at y =
73.4 µm, and a third at the middle of the die starts the spine. The spine splits
in x, into halves and then into four rib drivers, one over each pair of lane
slots (x = 37.8, 109.1, 180.4 and 251.6 µm). Every rib driver is the same
number of stages and the same wire length from the spine buffer, so the four
ribs start together. The tree builder builds only below the four rib nets
(``-clk_nets``), with SLVT buffers from BUFx4 to BUFx16f. Every fishbone
buffer is SLVT, since each stage costs about 45 ps in LVT at SS and the
insertion target is tight. The global router keeps every clock net that drives
no register, the fishbone among them, on M6 and M7.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - branch
     - structure
   * - register leaves
     - rib net, then two or three levels of the tree builder
   * - TX lane
     - half-spine net, a BUFx24 TX feed beside the rib driver, a BUFx12f TX
       delay buffer and a BUFx16f TX branch buffer at the middle of the two
       lanes' roots, then a BUFx12f
       lane root at the middle of the lane's launch flip-flops and four
       BUFx12f leaves of 17 or 18 flip-flops each
   * - schedule and local SRAMs
     - rib net, one BUFx12f tap, then the SRAM's clock gate, moved next to the
       SRAM clock pin and sized up from ICGx2 to ICGx5
   * - register-file read clock
     - rib net, four BUFx12f taps
   * - RX lane
     - pin, one BUFx16f root beside the pin, then BUFx12f leaves: two for the
       67 capture flip-flops, split by x, one for the register file's write
       clock, and one for each group of about 30 other sinks
   * - clk_mgmt
     - the tree builder, from the pin

The memory taps put each SRAM clock ahead of the register leaves around it,
which gives the SRAM inputs part of their hold margin. Every clk_core sink
counts in the skew target, the early taps included. With two taps the
register files' read clocks came 121 ps ahead of the latest leaves (run 8),
and with three 84.7 ps (run 9), so they now take four. Their read paths keep
more than 600 ps of setup slack at SS (run 9), so the later clock costs them
nothing. At the clock-tree stage the fourth tap moved them 13.5 ps later, and
the earliest macro clock is then a schedule SRAM's, 4 ps after them.

The RX capture flip-flops are two buffers from their pin, as are the lane's
other rx_fclk registers, so the registers after the capture flip-flops see
only a few picoseconds of skew. No leaf drives more than about 35 sinks, which
the 60 ps clock slew at TT allows. The register file's write clock pin is 25 fF,
as much as 50 flip-flop clock pins, so it takes a leaf of its own. In run 9 it
shared a leaf of 30 flip-flops, and 11 of them had 60.1 to 73.1 ps edges at TT
(lanes 3 and 4).

Every TX pin is driven by an XOR pair, a rising-edge flip-flop and a
falling-edge flip-flop whose XOR drives the pin. Each flip-flop is loaded with
its beat XOR the other flip-flop's value. Every pin edge is then a
clock-to-output and a gate delay after the lane root, for data and forwarded
clock alike, and common-path credit holds down to the root. The forwarded
clock's pair is loaded with 1 on the rising beat and 0 on the falling beat. It
has no reset, and tx_fclk<i> keeps running through a core reset. ASAP7 has no
2:1 multiplexer cell. A clock-selected AO22 would put the clock on the data
pins' path without common-path credit (about +130 ps at SS) and is not used.

Before the tree is built, flow/clock_tree.tcl gives every TX pin the same
output stage and places it. The stage is an SDFHx4 and an SDFLx4 flip-flop,
whose other loads (the partner's feedback and the scan chain) hang behind a
BUFx2, an XNOR2x2 (SLVT) and an INVx6 port driver, which together are the
pair's XOR and a buffer. The cells of each pin are stacked in a column over
the pin, so the forwarded clock's column stands in the middle of its lane, and
they are kept from later repair. The lane's 70 launch flip-flops are then split
by x into four groups, each with its own leaf, and the lane root stands at the
middle of the four leaves. The forwarded clock's pin takes one more stage, a
BUFx4f (SLVT), ahead of its driver (see TX pin skew). The flow times both
corners in one session, where a generated clock's latency takes the other
corner's delays, so it leaves the TX pins out of its own repair. Sign-off, the
TX skew script and the clock-tree step's own report time them one corner at a
time.

Each RX capture flip-flop takes its data through two BUFx2 (RVT) delay
stages, placed by the same script and kept from repair (see RX capture
window).

After global routing and ahead of detailed routing, flow/eco.tcl repairs slew
and capacitance on the global routes with a 25% slew margin, buffers scan
inputs that reach a scan flip-flop directly, and inserts the reset delay chains
of Scan and test. Detailed routing then runs once. No clock cell is changed
after hold repair. In run 8 the same step sized the TX and RX leaves up after
hold repair, which moved the clock at the far TX flip-flops by up to 33 ps and
left functional hold misses at FF. That sizing is gone.

Routed ECO
----------

The last picoseconds are fixed on the routed database by threshold-voltage
swaps. Each ASAP7 cell has an SLVT, an LVT and an RVT twin of the same size
and pin shapes, so a swap moves an edge by a few picoseconds and leaves every
wire as it is. Only the GDS is streamed again. The stage runs between detailed
routing and the finish step, starts each time from the router's own database
(5_3_fillcell.odb) and rewrites 5_route.odb. It has five steps.

1. flow/eco_routed.tcl extracts the parasitics with OpenRCX and the platform's
   rules, as the final report does, and times the TX pins in six sessions
   (scripts/eco_routed_corner.tcl), one for each corner and mode, so that
   every forwarded clock is judged with one corner loaded. For each lane it
   measures each single swap in the forwarded-clock tile and each of the nine
   flavour mixes of every pin's XNOR and inverter, and it picks the mix that
   gives the lane the highest worst slack over pins, corners, modes and both
   sides of the window. A lane may gain at most one SLVT cell. The choice is
   applied, timed again and kept only where the lane's worst slack rose, for
   at most three rounds. The timer crashed after a few dozen incremental
   updates of swaps on a forwarded clock's own path, so every change on a tile
   is followed by a full arrival update.
2. flow/eco_routed_fixes.tcl at SS slows the first tap of each memory clock
   that comes more than the skew target less 1 ps ahead of the latest register
   clock pin, first to LVT and then to RVT, and then the memory's clock gate.
3. The same script at FF, in each mode, swaps the capturing flip-flop of each
   hold miss under 1 ps to its RVT twin, which takes its data later, and keeps
   the swap only where the endpoint then has 1 ps. Last, it times setup and
   hold at SS, TT and FF in both modes and fails on any negative slack, and,
   from release 2.0, on any pin over its slew or capacitance limit.
4. From release 2.0, a hold miss that no swap mends, an input of a macro or a
   flip-flop whose RVT twin still misses the 1 ps, is written to a list
   instead of failing step 3. flow/eco_hold_buffers.tcl puts BUFx2 RVT
   buffers ahead of each such pin, one for each 5 ps short of 1 ps with 4 ps
   to spare (at most six), legalizes them with every other cell locked, and
   fills what they leave of the fill cells that they displace with fill cells
   of the same threshold voltage. eco/route.tcl, which release 1.2's ECO
   built, then routes the nets whose pins changed, and the held nets that run
   on M1 or M2 over a new buffer, alone in a scratch session and splices them
   into the database, holding every other wire; it checks that every held net
   is unchanged. OpenRCX extracts again, and step 3 runs once more with no
   buffers allowed, so any miss left fails the stage. Run 22
   was the first to need it. Five endpoints missed at FF: two write-data
   inputs of lane 3's register file (-17.60 and -4.05 ps), the RESETN pins
   of the core reset synchronizer in shift mode (-4.19 and -4.36 ps), and a
   crossbar scan input (+0.14 ps). They took 12 buffers (5, 2, 2, 2 and 1),
   and 16 nets with changed pins and 22 held nets over the buffers were
   routed with no violation, every other held net unchanged. After it no
   endpoint was under 1 ps at FF in either mode, and the worst setup at SS
   fell from 3.68 to 1.47 ps, because the synchronizer's clock leaf, one of
   the held nets routed again, brings its clock 1.66 ps later (Run 21's
   record).

5. From release 2.0, ahead of step 3, the same script at SS, TT and FF gives
   the driver of each pin whose slew comes within 1 ps of its limit its SLVT
   twin, which drives the same wire with less resistance, and fails where a
   pin stays over its limit. Step 3 then times the faster driver. In run 23 a
   BUFx24 (RVT) drove a net of about 120 µm to 26 loads, from the register
   port toward the schedule units, and its farthest load saw 320.3 ps at FF
   against the Liberty limit of 320 ps; sign-off failed on it, since the stage
   had timed slack only. The SLVT twin gave 318.8 ps.

Step 1 fails, and writes nothing, if the worst TX slack of a corner or the
floor of a lane falls, if any other endpoint's worst slack falls, if the
wiring of the 1,128 stage nets or the design's total wire changes, or if the
design gains more than one SLVT cell a lane. The case
tests/cases/eco_routed_clock_slow.tcl puts lane 0's tile on RVT after the
choice, and make check-eco-routed-cases expects the stage to refuse it. The
same target runs tests/cases/eco_fixes_tx_slow.tcl (one TX XNOR on RVT) and
tests/cases/eco_check_slew_weak.tcl (a BUFx2 in place of the BUFx24 that
drives the most loads) through the final check at SS and at FF, which must
fail on the setup slack and on the slew limit.

The median change of a pin's worst slack for each swap, measured on run 9,
shows the size of the steps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - swap
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - pin XNOR2x2 SLVT to LVT
     - -10.3 / +6.0
     - -6.0 / +3.6
     - -3.6 / +2.2
   * - pin XNOR2x2 SLVT to RVT
     - -28.5 / +16.2
     - -16.1 / +9.5
     - -9.4 / +5.7
   * - pin INVx6 LVT to SLVT
     - +2.7 / -2.0
     - +1.6 / -1.1
     - +0.8 / -0.6
   * - pin INVx6 LVT to RVT
     - -4.1 / +3.0
     - -2.5 / +1.8
     - -1.5 / +1.1
   * - clock XNOR2x2 SLVT to LVT
     - +5.0 / -8.7
     - +3.0 / -4.9
     - +1.9 / -2.9
   * - clock BUFx4f SLVT to LVT
     - +3.3 / -4.5
     - +2.0 / -2.6
     - +1.1 / -1.5
   * - clock INVx6 LVT to SLVT
     - -1.5 / +2.2
     - -0.9 / +1.3
     - -0.6 / +0.7

Apart from the hold buffers of step 4, a swap that needs new wires (a larger
cell, an added buffer) is not part of the stage. A routed database still holds the global router's guides for every net,
so a plain detailed route after such a change lays a second route over every
net. The cause is known, but an incremental reroute of a few nets did not fit
in 10 GB on this design, and it is left out of the flow.

A second trial on run 12's routed database (5_route.odb), in a new session,
inserted one BUFx2 on the first plain net of two to four loads (cell_sent[6]),
removed the fillers, and ran
``global_route -start_incremental``, ``detailed_placement`` (0.4 µm of
displacement in all), ``global_route -end_incremental`` and then
``detailed_route``. Pin access and track assignment then took every net, as
in the full route of run 12 (354,412 vertical wires against 354,409), and the
router began its 0th iteration over the whole design; the trial was stopped
there, at 12 GB and rising (scripts/trial_eco_incremental.tcl, with three
threads). OpenROAD's own change log describes incremental detailed routing for
nets that a repair creates after a detailed route in the same session; that
was not tried here. An ECO that adds cells would then have to run inside the
detailed-route step, with its own extraction, which is not in the flow either.


Functional ECO of release 1.2
-----------------------------

This section describes release 1.2 as it was built (commit c4dfdc7). Release
2.0 carries the same change in rtl/ (RTL freeze), so the patch and the ECO
stage's make targets are no longer on main; the ECO scripts in eco/ stay for
the next ECO, and a checkout of c4dfdc7 rebuilds release 1.2.

Release 1.2 changes one behaviour of the counters: an event in the cycle of a
clearing write is counted, so the counter reads 1 after the write (Cell switch
interface, Counters). The change is made as a production block would make it
after hand-off, as an ECO on release 1.1's final routed database. rtl/, the
flow and the constraints stay as they were, so make still rebuilds release
1.1. The RTL change, with the reference model and testbench changes that go
with it, is eco/counter_clear_event.patch, which make applies to a copy of the
sources in build/eco/src.

The change in register_port.sv takes the clear out of the reset condition. A
clearing write now loads {15'd0, event} into its counter instead of 0. Bits
15 to 1 load 0 on a clearing write as before, so only bit 0 of each counter
gets a new next state.

.. list-table:: Expected change
   :header-rows: 1

   * - Item
     - Derivation
     - Bound
   * - Registers with a new next state
     - bit 0 of the 4 timer, 32 lane, 27 output and 5 local counters
     - exactly 68
   * - Registers added or removed
     - the patch adds no state
     - 0
   * - Cells added
     - bit 0 needs the clear decode of its counter apart from the reset, a
       select between the event and the count, and the reset gate, which the
       frozen netlist lacks (there the clear and the reset form one term), so
       at most four cells for each register; and at most one inverter a
       register, which takes the complement of the core reset (or of another
       net that the database carries only in the other polarity) from a copy
       in the register's own cone (revised after run 17, see below)
     - at most 340
   * - Cells removed
     - the gates that fed bit 0 alone (the toggle of bit 0 and its gating by
       the joint clear and reset term), two for each register
     - at most 136
   * - Cells moved or resized
     - every start cell is locked
     - 0
   * - Nets rerouted
     - the nets that the new cells drive (at most 340), the nets that they
       read, at most six a register (clear decode, event, count bit, full
       flag, reset and increment, 408), the nets that lose a pin when a gate
       is removed (at most two a removed gate, 272), and the held nets with
       M1 or M2 wiring over a new cell, which are routed again so that the new
       pins can be reached (at most eight M2 tracks over a cell row, 2,176)
     - at most 3,196

The stage has four steps, each a make target on release 1.1's build.

1. Synthesis of the patched copy with the flow's own settings, then
   eco/netlist_patch.py. It compares the two synthesized netlists module by
   module, and for every register whose next-state cone reaches a changed
   module it simulates the next state in the final database and in the new
   netlist from the same 524,288 random states (registers are matched by
   name; a third of the states is uniform, a third has every register,
   port and macro output at 1 with probability 7/8 and a third at 1/8, so
   that a counter at all ones or a rare event occurs). A register whose
   next state differs is changed. Its cone is copied on its own from the new
   netlist down to nets that the database already carries, found by the
   same simulation (buffers are skipped). Of equal nets the patch takes the
   one nearest the register in its old cone, then in the old cones of the
   other bits of the same register vector, then one in the register's
   module, then any; where the complement ranks better in the first two, it
   adds an inverter on it, shared by the registers that use it. It fails
   where a database net would take more than twice its loads as new loads
   (eight at least), and where its edited database, simulated again, differs
   from the new netlist for any changed register. Gates of the database that
   then drive nothing are removed. Nothing computes the patch but this
   comparison, and the equiv check of sign-off proves the result against
   the new netlist.
2. eco/place.tcl applies the edits, locks every start cell, lifts the filler
   cells, places each new cell at the centre of the cells that it connects
   to and legalizes it with detailed_placement, and then puts back every
   filler cell that no new cell overlaps. The gaps beside the new cells get
   the platform's fill cells of the displaced filler's threshold voltage, and
   what the new cells leave of each removed gate's footprint gets fill cells
   of that gate's threshold voltage, so that no site of the core is left
   empty (run 17 left removed gates' sites empty, and a one-site filler
   between them broke the minimum well width).
3. eco/route.tcl routes the nets whose pins changed and holds every other
   wire (see below).
4. The final report of the flow extracts the parasitics and writes the
   database and the GDS, and eco_routed_fixes.tcl times setup and hold at SS,
   TT and FF in both modes and fails on any negative slack.

A plain incremental reroute cannot hold the other wires on this design: the
detailed router lays a new route over every net (see Routed ECO). eco/route.tcl
therefore writes a DEF of the placed database without the old wires of the
listed nets and routes in a scratch session loaded from it. There every held
net becomes a special net with its shapes as special wires, which the detailed
router neither routes nor moves. Three traps of this OpenROAD version shape the
session. The global router sees special wires only on supply nets, so each held
net keeps its ordinary wires beside the special copy (M2 capacity drops from
1,123,213 to 685,212 in the global router's count). The detailed router widens
a special box of shape type NONE and stops on a box that is odd in both
directions, so the copies are COREWIRE boxes and odd boxes are split. The
clock nets' double spacing is not applied to fixed wires, so 767 widened
obstructions cover the held clock wires. The routed wires are then copied back
into the placed database, and a check in a session of its own compares a
digest of every held net's wires and every cell with the records taken before,
fails on any detailed-route violation, and checks that each routed net is
connected. The check is seen to fail on a held wire moved by 9 nm
(tests/cases/eco_route_held_moved.tcl). ASAP7's LEF files carry no antenna
rules, so check_antennas on the routed nets proves nothing here; the antenna
check of sign-off covers the whole layout.

On run 14's database the comparison found exactly the 68 registers. Its edits
add 237 cells and remove 132, and 628 nets have a changed pin. After
placement, with placement parasitics, the 68 registers had at least 99 ps of
setup slack at SS and 21.7 ps of hold slack at FF.

Four runs have corrected the stage (runs 15 to 18 in the run records).
Taking the equal net with the fewest loads loaded the root of the core
reset's buffer tree 62 times and cost 106 ps on the reset path to lane 0's
TX output stage (run 16); the nearest copy in the register's own cone is
now taken. With uniform states alone, the patch took for two registers
nets that differ from the new netlist's only in rare states, and sign-off's
equiv found them (run 17); the biased states and the second simulation were
added for that. The derivation as first written missed the inverters that take the
core reset's complement from a register's own cone, up to one a register:
run 17 added 287 cells against its bound of 272 (four a register), and the
stage as changed added 292 on the same database (run 18). The derivation was
revised after run 17, before run 19, to five cells a register (340); the
goal cells_added of the ECO configuration follows it. Run 17's miss of the
first bound stays in its run record. Run 17's drc markers, at a one-site filler
left alone between the empty sites of removed gates, led to the fill of those
sites in step 2.

Run 19, one make signoff from an empty build, met every bound: 68 registers
changed, 292 cells added (at most 340) and 130 removed (at most 136), none
moved or resized. 1,100 nets were routed, 667 with changed pins and 433 held
nets that ran on M1 or M2 over a new cell (24 of them leaf nets of the clk_core
tree), and sign-off counts 1,219 nets rerouted (at most 3,196). Its sign-off of
the ECO configuration gave SIGNOFF PASS.


Spare cells
===========

From release 2.0 the block carries spare cells, so that a fix found late, or
after first silicon, can be made in metal alone. The plan is
flow/spare_plan.json; scripts/spare_plan.py turns it and the floorplan into
the cluster centres of flow/spare_clusters.json (generated, committed), and
flow/spares.tcl creates the cells after global placement and scan stitching.
scripts/check_spares.tcl holds a database to the plan.

Kinds and counts
----------------

The kit of one cluster follows from the fixes that this block would plausibly
need late. Each is one bit or one term of logic, since a wider change needs a
new base anyway.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - fix
     - cells it takes
   * - a counter or field of the register port: one more clear or enable
       condition, a saturating bit, a field bit
     - a flip-flop for a new state bit, an XOR or XNOR for a count bit, an
       AOI21 or OAI21 for an enable with hold, a NAND2 or NOR2 for the decode
       term, an inverter
   * - an enable or select of the schedule units and the crossbar
     - an AOI22 or OAI22 with an inverter for a select between two terms, a
       NAND2 or NOR2 to gate an enable, a BUFx2 to restore a long select net's
       edge
   * - a flag or count of a lane
     - a flip-flop, an AOI21 for set and hold, a NOR2 for the synchronous
       reset (the design's reset style: every register but the reset
       synchronizers clears synchronously from the synchronized reset), an
       inverter

One cluster holds one of the largest fix (a new state bit with its count,
enable, decode and reset) and a second, smaller one:

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 28

   * - kind
     - cell
     - a cluster
     - inputs tied to
   * - inv
     - INVx2
     - 2
     - TIELO
   * - buf
     - BUFx2
     - 1
     - TIELO
   * - nand2
     - NAND2x1
     - 2
     - TIEHI
   * - nor2
     - NOR2x1
     - 2
     - TIELO
   * - aoi21, oai21
     - AOI21x1, OAI21x1
     - 1 each
     - TIEHI, TIELO
   * - aoi22, oai22
     - AOI22x1, OAI22x1
     - 1 each
     - TIEHI, TIELO
   * - xor2, xnor2
     - XOR2x1, XNOR2x1
     - 1 each
     - TIELO
   * - dff
     - SDFHx1, the design's flip-flop
     - 2
     - TIELO (CLK, D, SE and SI)
   * - tielo, tiehi
     - TIELOx1, TIEHIx1
     - 1 each
     - (drive the cluster's inputs)

All are LVT, the design's main flavour; the x1 and x2 sizes are the smallest
that the flow allows (it bars the xp cells). The tie levels put every
combinational spare's output at a constant, so no spare switches.

Reach
-----

A metal fix joins a spare by a wire from the net that it reads to the spare,
and a wire from the spare to the pin that it drives. With the nearest spare
of a kind D µm away (Manhattan), the detour adds 2D of wire. At SS, an x1
spare and an x1 source gate each drive about 5.1 kΩ (NAND2x1, LVT, from the
Liberty table at 20 ps input slew and 2.9 to 11.5 fF), and the platform's
signal wire is 0.0323 kΩ and 0.173 fF a micron, so the two wires add about

    (5.1 + 5.1) x 0.173 x D + 0.0323 x 0.173 x D² = 1.765 D + 0.0056 D² ps

to the path, besides the spare's own delay of about 25 ps.

A metal fix may spend 140 ps of the 941 ps cycle at SS on its detour, 115 ps
of it on wire, which is half the margin that the longest planned path keeps
(the crossbar path, 660 ps; Crossbar path). That gives D = 55 µm. In the
register port and at the output selects, where fixes are most likely and the
select and crossbar paths run, the wire gets half of that, 57.5 ps, and D =
29 µm. The dense regions are rectangles over where those units were placed
(release 1.1, run 19): the register port at x 120 to 206 µm, y 56 to 97 µm,
and the output selects at x 82 to 185 µm, y 12 to 52 µm.

Clusters
--------

Every point of the standard-cell rows, on a 2 µm grid and off the macros and
their halos, must lie within D of a spare of each kind (29 µm in a dense
region, 55 µm elsewhere). scripts/spare_plan.py places cluster centres by a
greedy cover of those points, with 2 µm held back for the cluster's own extent,
on centres that have rows 2 µm around them and lie outside the reserved
regions: the lane rows below the register files (y under 16.16 µm), where the
RX delay stages and TX output stages stand over the pins; the clock spine
band (y 70.0 to 75.6 µm), where the spine, rib and TX feed buffers stand; and
the clock trunk's column at the east end (x from 280 µm, y from 70 µm). The
floorplan of release 2.0 gives 26 clusters, 13 of them in the dense regions.

flow/spares.tcl fills the rows nearest each centre, 3.5 µm of each, with the
cluster's two ties and 15 spares, skips taps and other fixed cells, and holds
them FIRM so that legalization moves the other cells around them. In all:
442 cells (390 spares and 52 ties), 58.0 µm², 0.22% of the 26,425 µm² of
standard-cell rows and about 0.5% of the standard cells' area; the plan's
bound is 2%.

Cells are named spare_<cluster>_<kind>_<n> (spare_c07_nand2_1) and the ties
spare_<cluster>_tielo and spare_<cluster>_tiehi, so that get_cells spare_* or
a name match finds them. ``make views`` writes the list (kind, instance,
master, cluster, place, orientation) as cell_switch_spares.csv among the
hand-off views, and doc/spare_cells.csv is the copy of the release run.

Holding them
------------

Combinational spares, ties and the tie nets are dont_touch, so that repair
neither sizes nor removes them. The flip-flops are left free, since a
dont_touch flip-flop stops the tree builder; their clock pins are tied low, so
they are no clock sink and nothing sizes them. The flip-flops are created
after the chains are stitched, with SE and SI tied low and QN open, so they
are in no scan chain and the chain record, shift time and patterns do not
change. scripts/check_floorplan.tcl leaves them out of its chain checks for
that reason.

scripts/check_spares.tcl checks, on the placed database (CI's floorplan check)
and on the final one (``make check-spares`` in ``make signoff``): the count
and cell of each kind, every input on its own cluster's tie and each tie
loading only its cluster, every output open, dont_touch on the combinational
spares and ties, no spare in the scan chain record, every spare placed in a
row outside the reserved regions and macros, the reach of each kind from
every point, and the area. ``make check-spares-cases`` runs it on four bad
edits of the placed database (a spare deleted, a spare's output used, an
input left open, every XNOR moved to one place), each of which must fail its
rule.

A metal-only fix
----------------

A fix changes only the routing layers M2 to M7 and the vias V1 to V6, which
join the cell pins (on M1, inside the cells) to them. The cells, their places,
the fill, the power grid, M8 and M9 with the vias V7 and V8, and every M1 wire
stay. For each spare pin that it uses, the fix removes the pin's connection to
the tie: the wire from the tie net to that pin is cut back, and the pin joins
the new net. An output joins its load's net after that net's old driver is cut
away from the pin. A spare flip-flop's CLK goes from the tie to the nearest
clk_core leaf net, which adds one sink to that leaf; its SE and SI stay tied,
so it stays out of the chains; its reset is built with a spare gate in front of
D from the synchronized core reset.

A V1 via carries its own landing pad on M1 (18 by 22 nm in the platform's
VIA12), so a via that is added or removed at a cell pin adds or removes that
pad. The pads are part of the V1 change and the only M1 shapes that a fix may
change: a pad must touch a pin of its own net, and no M1 wire is added or
removed. Where a pad stands wholly inside the pin's shape the M1 mask is
unchanged; where it reaches past the pin (at a pin's corner or on a pin
narrower than the pad) the M1 mask changes by the part outside, which is why
M1 is listed among the changed masks of such a fix. None of the 52 tie nets of
release 2.0 has an M1 wire: every tie reaches its spare pins by V1 from M2, so
cutting a tie back removes V1 and M2 to M3 shapes and the pin's pad only.

signoff's frozen check counts a V1 via as a change of M1 as well, so its
[frozen] table holds M8, M9, V7 and V8 by layer and the cells, fill and power
grid by base_layers, and the fix's own checks hold the rest of the rule
(eco/metal_check.tcl on the changed nets' old and new wires, and the mask
comparison on the GDS). eco/ holds the route scripts, which route the changed
nets alone and hold every other wire, and the scripts of the metal fix of
release 2.1 (Metal fix of release 2.1).

Metal fix of release 2.1
========================

This section describes release 2.1 as it was built (commit ad93f79). Release
2.2 carries the same change in rtl/ (RTL freeze), so the fix's make targets are
no longer on main. Its patch, spare map, connection step, metal check, mask
comparison, report, composed equivalence netlist, bench case and sign-off
configuration (signoff/cell_switch_eco.toml) stay in the tree for reference,
and a checkout of ad93f79 rebuilds release 2.1.

Release 2.1 makes two register changes in metal alone on release 2.0's final
database: ID reads 0x43535702, whose low byte is the block's revision, and
STATUS bit 3 is a lock-lost flag, set when the slot timer drops lock, kept
through reacquisition, and cleared by a write to CONTROL with bit 1 set
(Cell switch interface, Control and status). rtl/ keeps release 2.0's RTL,
and eco/revision_lock_lost.patch holds the change, which make applies to a
copy (build/eco/src). The patched RTL adds one register, lock_lost, in the
register port, and one wire, lock_drop, which carries the timer's lose term
(the fourth missed boundary in a row while locked) to it.

Next-state logic
----------------

Four registers change their next state. In the equations, select is the
register port's select cycle (core_state 2), a is access_addr[2:0],
write_stage is select with access_write, and old_next is the net that fed the
register's D pin in release 2.0. The flip-flops of this library have only a
QN output, so lock_lost_n is the spare flip-flop's output.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - register
     - next state
     - spare gates, in order
   * - lock_lost (new, spare_c19_dff_0)
     - not reset and (lose or (lock_lost and not (write_control and
       wdata[1]))), where write_control is write_stage, hit_misc and a = 1
     - in c15: misc_n = NAND2(hit_misc, not a[2]); stage_n =
       NAND2(a0_not_a1, write_stage); write_control = NOR2(misc_n, stage_n).
       In c19: kept = AOI21(write_control, wdata[1], lock_lost_n); next_n =
       OAI21(lose, kept, reset_n); next = INV(next_n)
   * - misc_value[0], ID bit 0
     - old_next and not (select and a = 0)
     - next_n = OAI22 used as OAI21 (select_n_a2 or a0_or_a1, old_next);
       next = INV(next_n)
   * - misc_value[1], ID bit 1
     - old_next or (select and a = 0)
     - next_n = AOI22 used as AOI21 (select_a2 and a01_zero, old_next); next =
       NAND2 used as an inverter
   * - misc_value[3], STATUS bit 3
     - old_next or (select and a = 2 and lock_lost)
     - select_n = NAND2(select_a2, a_is_2_low); set = NOR2(select_n,
       lock_lost_n); next_n = NOR2(old_next, set); next = XNOR2 used as an
       inverter

A gate "used as" another keeps its spare input on the cluster's tie: the
AOI22's B2 on TIEHI makes it an AOI21, the OAI22's B2 on TIELO an OAI21, the
NAND2's B on TIEHI and the XNOR2's B on TIELO make inverters. Old bit 3 of
STATUS and old bit 1 of ID read 0, and old bit 0 of ID read 1, which is why
an OR, an OR and an AND with the old next state are exact. The mapping was
made by hand (eco/spare_map.tsv), because it is fourteen gates and a flip-flop, and signoff's
rtl check proves the final netlist against the patched RTL, and its equiv
check against the patched RTL's synthesis.

The spare flip-flop's QN net is named u_register_port/lock_lost_n. The rtl
check pairs registers by instance or by output net, and takes a net with the
register's own name for its true value; named so, it paired the QN net with
the wrong polarity (run 26). For equiv, files.synth is the patched RTL's
synthesis of the three changed modules (register_port, slot_timer and the
top) with release 2.0's synthesis of every other module
(scripts/compose_synth.py). ABC builds some unchanged modules a little
differently in a second synthesis, one cell more in each framer, and against
that netlist equiv left 52 CRC and circuit-table registers undecided at its
conflict limit.

Nets read
---------

Every term but the CONTROL write was found in release 2.0's netlist. Each net
was found by simulating the final netlist on 4,096 register states, biased so
that the term is true in a good part of them, and comparing every net with the
term, and each was checked again on a second biased set. A first search on 256
unbiased states took u_register_port/_06099_ for the CONTROL write, which is
true in about one state in 256 (run 26); no single net carries that term, so
it is built from spares in cluster c15.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - net
     - function
     - loads before
   * - u_register_port/_03646_
     - hit_misc
     - 3
   * - u_register_port/net10525
     - not a[2], a buffer of the address register's QN
     - 40
   * - u_register_port/_05797_
     - a0_not_a1: a[0] and not a[1]
     - 21
   * - u_register_port/net9283
     - write_stage
     - 5
   * - net9633
     - access_wdata[1], a buffer of the write data
     - 7
   * - u_slot_timer/_341_
     - lose
     - 1
   * - u_register_port/net8349
     - reset_n, a buffer of the synchronized core reset's complement
     - 31
   * - u_register_port/_09021_
     - select_n_a2: not (select and not a[2])
     - 10
   * - u_register_port/_09017_
     - a0_or_a1: a[0] or a[1]
     - 1
   * - u_register_port/_09901_
     - select_a2: select and not a[2]
     - 16
   * - u_register_port/_09392_
     - a01_zero: not a[0] and not a[1]
     - 6
   * - u_register_port/_09231_
     - a_is_2_low: a[1] and not a[0]
     - 9
   * - u_register_port/_02775_, _02774_, _02772_
     - old_next of misc_value[0], [1] and [3]
     - 1 each (the D pin, which moves to the new net)
   * - clknet_leaf_49_clk_core_rib_3
     - the clk_core leaf beside cluster c19
     - 20 flip-flops

The worst FF slew pin of release 2.0 (place9651/A, on net15571 with 26 loads
of the register port) is on none of these nets.

Spares taken
------------

Cluster c19, at (246.4, 93.1) µm and within 30 µm of the three changed
registers, gives its AOI21, OAI21, AOI22, OAI22, both NAND2, both NOR2, both
INV, its XNOR2 and one SDFH, 12 of its 15 spares; its BUFx2, XOR2 and second
flip-flop are left. Cluster c15, at (244.4, 55.0) µm beside the write decode,
gives both NAND2 and one NOR2 for the CONTROL write. The other 24 clusters are
untouched.

Neither cluster lies in a dense region of the Reach section, so the reach is
55 µm, and every connection is within it (at most 47.8 µm, from the OAI21 to
the timer's lose net). Those regions were drawn over release 1.1's placement;
in release 2.0 nine tenths of the register port's cells stand at x 200 to
271 µm and y 46 to 95 µm, east of the region drawn for it (x 120 to 206 µm),
so the 29 µm reach is not held where the register port now is. This is listed
in signoff/pending for the next base.

Wires and timing
----------------

``make eco-report`` gives each changed net's routed length, capacitance and
slew at SS and FF, and the paths into and out of the changed registers
(build/eco/report). The figures below are from run 27; run 26 gave the same.

.. list-table::
   :header-rows: 1
   :widths: 30 12 8 12 12 12 14

   * - net
     - length (µm)
     - loads
     - cap SS (fF)
     - slew SS (ps)
     - slew FF (ps)
     - nearest old pin (µm)
   * - u_register_port/_03646_
     - 43.5
     - 4
     - 8.35
     - 147.6
     - 72.8
     - 40.1
   * - u_register_port/net10525
     - 66.9
     - 41
     - 30.94
     - 138.9
     - 81.1
     - 2.1
   * - u_register_port/_05797_
     - 85.4
     - 22
     - 24.37
     - 164.1
     - 115.7
     - 12.1
   * - u_register_port/net9283
     - 58.9
     - 6
     - 14.90
     - 108.4
     - 66.8
     - 27.2
   * - eco_control_write (c15 to c19)
     - 43.8
     - 1
     - 8.43
     - 112.1
     - 59.9
     - 40.7
   * - net9633
     - 81.0
     - 8
     - 18.41
     - 142.1
     - 94.1
     - 10.8
   * - u_slot_timer/_341_
     - 50.2
     - 2
     - 8.74
     - 138.6
     - 64.7
     - 47.8
   * - u_register_port/net8349
     - 85.1
     - 32
     - 28.92
     - 201.4
     - 125.3
     - 12.7
   * - u_register_port/_09021_
     - 71.1
     - 11
     - 21.50
     - 245.6
     - 142.5
     - 21.2
   * - u_register_port/_09017_
     - 36.0
     - 2
     - 6.61
     - 120.6
     - 60.2
     - 34.2
   * - u_register_port/_09901_
     - 60.7
     - 18
     - 18.55
     - 110.7
     - 65.2
     - 28.8
   * - u_register_port/_09392_
     - 84.8
     - 7
     - 17.71
     - 153.2
     - 83.5
     - 21.6
   * - u_register_port/_09231_
     - 70.1
     - 10
     - 17.30
     - 124.5
     - 75.1
     - 19.1
   * - u_register_port/_02775_, _02774_, _02772_
     - 29.0 to 30.7
     - 1
     - 5.02 to 5.62
     - 42.3 to 107.4
     - 25.5 to 81.9
     - 27.2 to 28.4
   * - eco_misc_value_0_next, _1_next, _3_next
     - 29.6 to 32.6
     - 1
     - 4.92 to 6.12
     - 48.3 to 83.6
     - 24.5 to 42.0
     - 28.1 to 30.1
   * - clknet_leaf_49_clk_core_rib_3
     - 31.6
     - 21
     - 15.76
     - 21.3
     - 15.1
     - 0.9
   * - the other new nets, inside a cluster
     - 0.2 to 2.6
     - 1 or 2
     - 0.58 to 2.36
     - 17.2 to 66.1
     - 8.4 to 36.4
     - under 3
   * - tie nets of c15 and c19, cut back
     - 1.9 to 7.7
     - 2 to 24
     - 2.32 to 24.31
     - 0.4 to 9.3
     - 0.4 to 11.0
     - -

Every slew stays under the 320 ps limit (worst 245.6 ps at SS on
u_register_port/_09021_). A tapped net is routed again as a whole, which is
why its length is that of the net and not of the new branch alone.

The paths that the fix creates, with the block's worst for comparison:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - endpoint
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - spare_c19_dff_0 (lock_lost)
     - 321.6
     - 81.3
     - 545.8
     - 36.4
   * - misc_value[0] (release 2.0: 299.9 and 58.9 at SS)
     - 231.7
     - 112.3
     - 514.0
     - 55.2
   * - misc_value[1] (release 2.0: 419.2 and 82.5)
     - 295.5
     - 138.9
     - 546.2
     - 69.6
   * - misc_value[3] (release 2.0: 387.6 and 61.0)
     - 269.0
     - 87.9
     - 525.5
     - 39.4
   * - the block's worst, functional mode
     - 4.54
     - 4.49
     - 14.84
     - 2.11

In shift mode the same endpoints have the same hold slacks and over 6 ns of
setup. The block's worst slacks are release 2.0's in every corner and mode, so
the fix moved no critical path.

The detour allowance of the Reach section (140 ps, 115 ps of it on wire)
holds with room. On misc_value[0], where the old path now passes through two
spare gates, the arrival at SS rose by 71.3 ps (888.9 to 960.2 ps): 10.9 ps
because the old OAI21 now drives 29 µm, 5.3 ps on the two 29 µm wires, and
55.3 ps in the OAI22 and the inverter. The Reach section's formula gives 56 ps
of wire for D = 29 µm, against 16 ps measured. It takes a 5.1 kΩ driver at both
ends and 0.173 fF a micron; the old gate here is an SLVT OAI21, the spare that
drives the long wire back is an INVx2, and the extracted wire is about 0.15 fF
a micron. The formula is a safe bound for x1 LVT drivers and is kept, with
these figures as the measured case. The new paths through the select nets
(into misc_value[1] and [3]) start at the state register and keep 269 ps or
more at SS.

Clock of the new register
-------------------------

spare_c19_dff_0's CLK joins clknet_leaf_49_clk_core_rib_3, whose buffer
stands at (246.9, 92.5) µm, 0.9 µm from the pin. The leaf's 20 sinks became
21. At SS the new pin's clock arrives at 318.9 ps and the leaf's sinks span
317.5 to 319.2 ps; at FF 226.6 ps within 225.1 to 226.9 ps. The register's
paths have at least 81.3 ps of hold at SS and 36.4 ps at FF. SE and SI stay
on the tie, so the scan chains do not change.

Nets rerouted
-------------

The bound is 35 nets: the 15 new nets, the 13 existing nets that gain a load
(the twelve nets read and the clock leaf), the 3 old next-state nets of the
changed registers, which lose their D pin and gain a spare input, and the 4
tie nets of clusters c19 and c15, which are cut back. The route step
(eco/route.tcl) routes exactly these and holds every other wire; signoff's
goals hold nets_rerouted to 35 and cells added, removed, resized and moved
to 0.

Masks
-----

On the GDS, M2 to M6 and V1 to V5 change, and M1 changes only inside the
landing pads of V1 vias that were added or removed at cell pins (0.0113 µm²).
No base layer and no cell instance changes. ``make check-masks`` compares the
two streams layer by layer and fails on any other difference.

Spares left
-----------

After the fix every point of the rows is still within 55 µm (29 µm in the
dense regions) of an unused spare of each kind (run 27's spare check). The spare check reports this reach and does not
hold it, because a fix may use any spare that its own wires can reach, and a
later fix is judged by its own derivation. The kinds, counts, ties, dont_touch
and places of the unused spares are still held.


Power
=====

VDD and VSS run as M1 and M2 rails, with straps on M5 and M6 as in the platform
and a mesh on M7, M8 and M9. Static IR drop must stay within 3% of the supply
on each rail at SS, which is 18.9 mV at 0.63 V.

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 24 14

   * - macro
     - count
     - stated (mW each)
     - clock pins (mW each)
     - total (mW)
   * - fakeram_256x64
     - 9
     - 3
     - 0.04 (one access per 64 cycles)
     - 27.4
   * - fakeram_256x128
     - 2
     - 5
     - 2.9 (every cycle)
     - 15.7
   * - fakeregfile_64x64
     - 8
     - 2
     - 5.7 (two clocks, every cycle)
     - 61.8
   * - all 19
     -
     -
     -
     - 105

The stated figures are the specification's assumption for IR analysis. The
macro Liberty views add 1.345 pJ per clock edge, which is 2 x 1.345 pJ x 1.0625
GHz = 2.9 mW for each clock pin that runs every cycle, and signoff adds both,
which counts SRAM power conservatively. The totals are estimates, because the
views are typical only. The schedule SRAM clocks are gated, since each macro is
read once per 64 cycles.

The block draws 118.7 mW at SS in the power check, which is 188 mA on each
rail, or 2.8 W/mm² over the 289.44 x 146.88 µm die. Of the 18.9 mV allowed,
the largest part is taken where the bump current spreads into the top mesh, so
the mesh on M8 and M9 is sized from the bump pitch.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - layer
     - width (µm)
     - pitch (µm)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - 0.12
     - 5.4
     - straps over the cells and the SRAMs, which take the SRAM pins on M4
   * - M5 (register files)
     - 0.12
     - 1.08
     - over each register file and its 2 µm halo
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 10.8
     - straps, shared with signal routing
   * - M7 (register files)
     - 0.544
     - 2.7
     - over each register file and its 2 µm halo
   * - M8, M9
     - 2.0
     - 10.8
     - power only, with the block's supply pins on the M9 straps

The pitch is that of one VDD and one VSS strap. Each bump of a rail serves a
50 x 50 µm area and carries 188 mA / 18 = 10.5 mA. M8 and M9 are 0.40 Ω a
square in the analysis, so straps of 2.0 µm every 10.8 µm give each rail a
sheet of 0.40 x 10.8 / 2.0 = 2.2 Ω a square in each direction. The drop
across a uniformly loaded disk of the same area (radius R = 28 µm), fed at its
centre over a radius r, is I x Rs / 2π x (ln(R/r) - 1/2). With I = 10.5 mA and
Rs = 2.2 Ω that is 9.9 mV for a point feed (r = 1.1 µm, one strap width) and
5.3 mV for a 16 µm pad (r = 4 µm), against 25 mV and 13 mV for the earlier
1.6 µm straps every 21.6 µm (5.4 Ω a square). The straps are at the 2.0 µm
maximum width of the layers. V7 arrays of 26 x 7 cuts and V8 arrays of 17 x 18
cuts join the mesh at each crossing, 0.045 Ω and 0.021 Ω, so the vias add
well under 1 mV.

The register files set the worst drop. Each draws about 7.7 mW (12 mA) in
8.36 x 28 µm, six times the current density of a 256x128 SRAM (7.9 mW in
16.72 x 84 µm). The M5 straps over a register file are therefore five times
as dense as the core's, to take the current from its M4 pins through many
vias. A register file is narrower than the 10.8 µm M7 pitch, so without straps
of its own its current runs along the M6 straps to the next M7 strap of its
rail. Four M7 straps a rail over each register file take it straight up to
M8, which lowers the worst register-file drop by about 3 mV (VSS with pad
feed: 14.8 mV to 12.0 mV). A 256x128 SRAM lies under at least one M7 strap and
fifteen M6 straps of each rail, and in the analysis its supply pins drop
6.5 mV at most, so the SRAMs need no straps of their own.

The IR check feeds each bump over its pad (the integration notes give the
bump array). On a copy of run 8's routed database with this grid rebuilt in it
(sign-off's power and ir checks), the drop is:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - feed
     - VDD
     - VSS
     - worst place
   * - 16 µm pad over the M9 straps (the sign-off sources)
     - 1.79% (11.3 mV)
     - 1.90% (12.0 mV)
     - clock buffer at (125.9, 45.1) µm, register file of lane 5
   * - one point a bump on the nearest strap
     - 2.92% (18.4 mV)
     - 2.35% (14.8 mV)
     - clock buffer at (125.9, 45.1) µm, register file of lane 2

The point feed is kept as the bound for a chip that lands a bump on a single
strap. Note that the analysis counts each macro's Liberty clock energy on top
of the stated power (the table above), so the SRAM and register-file currents
are larger than the specification's assumption, and the figures are
conservative for them.

Notes for integration
---------------------

* The block needs one VDD and one VSS bump every 50 µm in both directions,
  with the VSS bumps 25 µm above the VDD bumps. Over the die that is 6 x 3
  bumps a rail, centred, the first VDD bump at (19.72, 10.94) µm and the first
  VSS bump at (19.72, 35.94) µm. Each bump needs a pad of at least 16 x 16 µm,
  the customary size for a 50 µm bump pitch, with a full V9 array onto every
  M9 strap of its own net that lies under the pad, over the pad's whole
  length. The block's 3% IR budget holds for that feed (1.90% at worst in the
  analysis). A bump that lands on one M9 strap only still keeps the block
  within 3% (2.92%), but with almost no margin.
* The 3% limit is the block's own share, from the pads to the cell rails.
  Drop above the pads belongs to the chip.
* The feed points are given to signoff as power sources in
  signoff/cell_switch.toml, written there by scripts/power_sources.tcl from
  the floorplan database (SOURCES_FEED=point gives the one-point feed).
* clk_core insertion is held within 350 ps from the corner pin so that the chip
  can balance it with the neighbouring blocks.
* The forwarded-clock XOR pairs have no reset, so a four-state gate-level
  simulation at the chip shows tx_fclk<i> unknown until each pair's flip-flops
  are given a value. In silicon the pair is right after one rising edge of
  clk_core from any power-up state. The block's own four-state check
  (scripts/xcheck.tcl) starts the falling-edge flip-flop of each pair from a
  value, lanes 0 to 3 from 0 and lanes 4 to 7 from 1, and then requires
  tx_fclk<i> to follow clk_core.
* loc_out_data and reg_rdata come from data registers without reset, and are
  unknown in a four-state simulation until their first transfer. The
  valid and acknowledge signals that qualify them are known from reset on.


Scan and test
=============

Flip-flops are mapped to scan-free types and then swapped to SDFH or SDFL by an
odb script, because scan_replace fails on ASAP7. The 32 chains are stitched by
location after placement, one or more per clock domain and edge, with at most
about 1,500 flip-flops each. The domains and edges (clk_core rising and
falling, rx_fclk<i> rising and falling, clk_mgmt) take 19 chains, and the rest
split the clk_core rising-edge flip-flops. At 100 MHz a chain of 1,500
flip-flops shifts in 15 µs. No chain ends on a synchronizer's first stage.

``test_mode`` enables every clock gate and bypasses every reset synchronizer
(its output follows the raw reset), and ``scan_en`` selects shift. Clock gates
use ICGx* cells behind the ``clock_gate`` wrapper, with the test enable tied to
test_mode. In the RTL the scan ports stand unconnected and scan_out is tied low
until the chains are stitched.

In shift mode the bypassed reset synchronizers put rx_rst_n<i> straight onto
the clk_core reset registers of the elastic buffer's read side. The port is
timed from the early rx_fclk<i> tree and those registers sit at the end of the
clk_core tree, so removal missed by 110 to 227 ps (run 7). Each lane's
read-side branch takes a chain of BUFx2 cells, sized in a shift-mode session
on the globally routed design (flow/eco_shift.tcl) until removal and hold leave
25 ps at both corners. On run 7's database that took 11 to 20 stages a lane. In
functional mode these paths only carry the asynchronous assertion and the
synchronizer's one-period bound, which the chain leaves far inside. mgmt_rst_n
reaches the management reset registers through its own bypass in the same way
and missed removal by 6.0 ps at FF (run 8), so it takes a chain from the same
session.

Each chain ends on a BUFx6f at its last flip-flop, which drives the wire to
the scan_out pin and its 10 fF load. A BUFx2 there left edges of 362 ps at SS
on chain 5 (run 8).


Size
====

The first synthesis, run 1 (32 queues) and run 2 (16 queues), was made with
Yosys at the slow corner, with scan-free flip-flops and before placement. Run 1
counted 77,972 cells. Run 2, at the 16 queues that are now the default, counted
72,116 cells. At the first synthesis the design is therefore about 1.45 times
its planned size of about 50,000 cells, and 1.5 times the plan's 48,000 cells
for the logic before clock tree and repair. No function was cut to reach these
figures, and nothing was padded.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - unit
     - count
     - cells
     - area (µm²)
   * - ``circuit_table``
     - 1
     - 19,812
     - 2,640.5
   * - ``register_port``
     - 1
     - 10,322
     - 1,265.8
   * - ``local_inject``
     - 1
     - 8,240
     - 1,018.7
   * - ``cell_framer``
     - 9
     - 7,344
     - 1,129.9
   * - ``crossbar``
     - 1
     - 6,815
     - 1,024.7
   * - ``schedule_unit``
     - 9
     - 5,922
     - 682.9
   * - ``elastic_buffer``
     - 8
     - 5,412
     - 748.4
   * - ``lane_rx``
     - 8
     - 3,264
     - 505.5
   * - ``lane_tx``
     - 8
     - 2,272
     - 445.1
   * - ``local_receive``
     - 1
     - 1,609
     - 196.5
   * - ``sync_2ff``
     -
     - 540
     - 76.1
   * - ``slot_timer``
     - 1
     - 383
     - 45.4
   * - ``reset_sync``
     -
     - 108
     - 18.6
   * - ``clock_gate``
     -
     - 11
     - 3.0
   * - top level
     -
     - 35
     - 2.5
   * - fakeram_256x64
     - 9
     - 9
     - 6,191.7
   * - fakeram_256x128
     - 2
     - 2
     - 2,751.9
   * - fakeregfile_64x64
     - 8
     - 8
     - 1,834.9

Counts and areas are for all instances of a unit together (run 2, 16 queues).
The macro areas are those of the Liberty views. The floorplan uses the LEF
outlines, which are slightly larger (see Sizes and margins).

The circuit table and the queue state of the local injection unit are the main
causes. The table keeps its 256 entries of 11 bits in 2,816 flip-flops, each
with its write multiplexer, and its two lookup ports are two 256-entry read
multiplexers. Together they take 19,812 cells, where the plan allowed 6,000.
The local injection unit keeps the head, tail, count and cap of every queue and
the links of the 64 cells in flip-flops, and it took 8,240 cells at 16 queues,
against 4,500 planned for injection and receive together at 32 queues. Going
from 32 to 16 queues removed 5,856 cells.


Sizes and margins
=================

The figures in this section are derived before layout, from the library tables
at SS (0.63 V, 100 C) and FF with RVT cells, and from the typical-only SRAM
views where stated.

Area and outline
----------------

The outline is taken from the first synthesis (see Size). Its cells take
10,749 µm² once the flip-flops are swapped to scan types, and the LEF outlines
of the macros take 9 x 702 + 2 x 1,404 + 8 x 234 = 11,002 µm². At 53%
utilization the core needs (10,749 + 11,002) / 0.53 = 41,040 µm². At 2:1 on
the 2.16 µm grid of rows and M4 tracks this gives a core of 285.12 x 142.56 µm
(40,647 µm², 53.5%), and a 2.16 µm margin on each side gives a die of 289.44 x
146.88 µm.

The macros fit as follows. The west column is 16.72 + 15 + 16.72 = 48.4 µm wide
and 84 µm tall, and it ends about 16 µm above the 42 µm south band. The north
row needs 14 + 16.72 + 4 x (0.5 + 2 x 16.72 + 14) = 222.5 µm of the 236.7 µm
east of the column, which leaves about 14 µm at the east end for the clock from
the corner pin. Its 42 µm height leaves a middle band of about 58 µm. The south
edge carries 8 x 70 = 560 pins along 285 µm, a pitch of 0.51 µm, or about ten
M5 tracks per pin.

RTL freeze
----------

The RTL is frozen at commit 4898023 with this outline: a die of 289.44 x
146.88 µm (42,513 µm²) and a core of 285.12 x 142.56 µm (40,647 µm²). An RTL
change after the freeze needs a reason from a report, a failing test or a
check, and is listed here with that reason.

The last change before the freeze came from the rtl check of sign-off, which
reads the RTL with Yosys. The circuit table's entry bits were declared as an
unpacked array, which that reader maps as a memory with one write port for
each of the 2,805 bits. Its process grew past 40 GB and was stopped twice (run
7). The bits are now a packed array of the same shape, so they are read as
flip-flops. The same read steps, run by hand on the changed RTL, took 51 s and
1.6 GB. The bench, design and coverage checks of sign-off pass on the change.

After the freeze, the rtl check failed on run 8. It found 1,540 of 12,102
registers whose next states differ from the RTL, because synthesis had merged,
recoded or moved registers, and the check then found no partner for them or
for the registers that they feed. Four modules were changed so that synthesis
keeps every register of the RTL under its own name. No port, latency or
register-map entry changed.

.. list-table:: RTL changes for the rtl check
   :header-rows: 1
   :widths: 18 40 42

   * - module
     - what synthesis did
     - change
   * - cell_framer
     - merged cell_idle into out_idle, which always held the same value
     - cell_idle is removed, and out_idle is read back as the idle state of
       the cell in progress
   * - elastic_buffer
     - merged bit 3 of write_count and read_count into write_gray and
       read_gray, whose top bits are the same
     - write_count and read_count are 3 bits wide, and the top bit of the
       binary count is taken from the Gray register
   * - register_port
     - recoded core_state one-hot, and mapped the 68 counters as a memory
       with wider rows
     - core_state carries the attribute fsm_encoding = "none", and counter
       is a packed array of 68 x 16 bits
   * - local_inject
     - merged look_ptr into the read ports of the per-entry arrays
     - the seven registered per-entry arrays (entry_state to entry_queue)
       are packed

On the synthesized netlist of the changed RTL, the rtl check passes. It
proves 12,806 of 12,916 registers and all 380 outputs. The other 110
registers are the framers' CRC registers and the bits fed from them, which
rest on 64 random runs of 20,000 cycles without a difference. The design,
bench, coverage and mutants checks pass on the changed RTL, with 99.6% of
lines and 99.2% of branches covered and 29 of 30 and 19 of 20 mutants caught.
Run 9 is the first layout of this RTL.

Release 2.0 folds in release 1.2's change (Functional ECO of release 1.2). Its
reason is release 1.2's ECO itself: the change was signed off on release
1.1's base in run 19, and release 2.0 builds a new base from the RTL that that
sign-off proved, so that the base and the RTL agree again. The RTL, model and
testbench changes are those of the ECO's patch as it stood at release 1.2
(commit c4dfdc7), applied to rtl/ and tb/ without an edit: in register_port,
a clearing write loads {15'd0, event} into its counter instead of 0, and the
bench checks an event on the edge of a clearing write and on the edge after it
for each kind of counter. No other RTL change was made for release 2.0. The
bench's new check fails on the RTL with release 1.1's clearing write put back
(``make check-bench-clear-case``, tests/cases/counter_clear_wins.patch).

Release 2.2 makes two changes. It folds in release 2.1's change (Metal fix of
release 2.1), whose reason is that fix's sign-off in run 27: the RTL, model and
testbench changes are eco/revision_lock_lost.patch applied to rtl/ and tb/
without an edit, and the block revision in ID is then raised to 0x03
(0x43535703) in the RTL and the testbench. The second change is in
local_inject. A looked-up cell whose queue was flushed before its commit was
marked bad, dropped at its commit and counted in INJECT_DROP_INVALID, for a
flush through INJECT_FLUSH and for the flush of a CIRCUIT write alike. That
breaks the interface's rule that a host cell is judged by its lookup (Cell
switch interface, Host to switch). The two terms that marked such a cell are
removed, so the cell is appended after the flush and counted in
INJECT_ACCEPTED. The reason is the bench's flush check, which fails on the RTL
with the two terms put back (``make check-bench-flush-case``,
tests/cases/flush_drops_looked_cell.patch). No port or register address
changed.

SRAM read path
--------------

With the early SRAM clock (22 ps) credited, the elastic-buffer read reaches the
crossbar input register in 218 - 22 + 30 (wire) + 57 (setup) + 30 (uncertainty)
= 313 ps of the 941 ps cycle.

Crossbar path
-------------

The westmost input register and the eastmost output register are about 250 µm
apart.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - westmost input to eastmost output, SS
     - ps
   * - clock to output of the input register
     - 105
   * - 250 µm of bus in five repeated segments of 50 µm, 60 ps each
     - 300
   * - 9:1 multiplexer, AO222 then OR
     - 140
   * - setup of the output register
     - 57
   * - setup uncertainty
     - 30
   * - 5% derate on the 545 ps of data path
     - 28
   * - total, against 941 ps
     - 660

The select path is local to each output. Clock to output (105 ps), the 1-of-9
decode (60 ps) and three buffer levels to the 64 data bits and flags of the
output (180 ps) bring the selects to the multiplexers in about 345 ps, and the
multiplexer, setup, uncertainty and derate add about 250 ps, which is about 600
ps in all.

RX capture window
-----------------

The RX data is valid 170 ps either side of each rx_fclk<i> edge at the pins,
and the data-to-clock skew at the capture flip-flops is held within ±50 ps. The
derate costs 5% of about 120 ps on each of the data and clock paths at SS (12
ps), and of about 60 ps at FF (6 ps). Rising-edge beats are captured in SDFH
flip-flops and falling-edge beats in SDFL flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - margin (ps)
     - SDFH, SS
     - SDFL, SS
     - SDFH, FF
     - SDFL, FF
   * - setup time of the flip-flop
     - 57
     - 40
     - 31
     - 19
   * - setup margin, 170 - 50 - 30 - setup - derate
     - 21
     - 38
     - 53
     - 65
   * - hold time of the flip-flop
     - 11
     - 25
     - 8
     - 16
   * - hold margin, 170 - 50 - 8 - hold - derate
     - 89
     - 75
     - 98
     - 90

In run 8 each data bit reached its capture flip-flop through its port buffer
alone. The data arrived 27 to 57 ps ahead of the capture clock at SS (lanes
2, 3, 4, 5 and 7 over the ±50 ps target), setup slack was 137 to 147 ps and
hold slack 75 to 89 ps at SS, and shift mode, where the same inputs are timed
from the test clock, missed hold by up to 24.3 ps at FF. Each capture
flip-flop therefore takes its data through two BUFx2 (RVT) stages, about 28
ps each at SS and 15 ps at FF with their wires. A third stage would put the
data 23 to 67 ps late at SS, and a single stage would leave shift-mode hold
about 9 ps short at FF. On the clocked design of run 9's placement (own
STA, placement parasitics, 5% derate), the two stages give a data-to-clock
skew of +2 to +42 ps at SS, setup slack of 65 to 84 ps and hold slack of 134
to 140 ps at SS, and shift-mode hold slack of 13 to 32 ps at FF. Setup and
hold are not equal, because shift-mode hold at FF sets the number of stages.

TX pin skew
-----------

A data or frame pin must switch within 60 ps of its forwarded clock edge. With
the 30 ps setup and 8 ps hold uncertainty of the constraints, a pin may lag
its clock edge by 30 ps and lead it by 52 ps, an 82 ps window. The derate
takes 5% of every stage after the lane root on both paths, early on one and
late on the other. From the root, each path is a leaf (about 20 ps at SS), a
clock-to-output (50 to 57 ps), the XNOR (22 to 42 ps) and the driver (13 to 20
ps), about 130 ps, so the derate costs about 13 ps on each side of the window
at SS and 7 ps at FF.

A data pin can rise or fall at either edge, while the forwarded clock always
rises at the rising edge and falls at the falling edge. The spread between the
arcs of the stage therefore counts in full. With an SDFHx4 and SDFLx4 pair at a
clock edge of 20 ps and the 10 fF pin load, the arcs of the candidate stages
give the following worst lag and lead of a data pin against a forwarded clock
with the same stage, on both edges (own STA of a netlist of one pin per stage,
without wires or derate).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage after the pair
     - SS (ps)
     - FF (ps)
     - width used at SS (ps)
   * - XOR2x2 (LVT), BUFx6f (LVT), as in run 8
     - -14 to +14
     - -5 to +6
     - 28
   * - XNOR2x2 (SLVT), INVx6 (LVT)
     - -14 to +12
     - -7 to +6
     - 23
   * - XNOR2x2 (SLVT), INVx11 (LVT)
     - -12 to +11
     - -7 to +6
     - 22

The INVx11 saves 1 ps and loads the XNOR more, so the stage is XNOR2x2 (SLVT)
with INVx6 (LVT). Run 8 gave the forwarded clock an XOR2x1 and a BUFx4f of its
own, whose arcs differ from the data pins' by up to 33 ps, which made most of
its setup misses.

The window's centre is 11 ps on the lead side. In the placed design a pin edge
through the XNOR's falling output and the driver's rising output is about 20
ps slower than one through the other two arcs. The forwarded
clock's slow arc falls on the rising edge, where the data tends to lead, and
its fast arc on the falling edge, where the data tends to lag. One more
stage ahead of the forwarded clock's driver moves both of its edges later,
toward the middle of the window. On the clocked design before routing (own
STA of the clock-tree database, placement parasitics, 5% derate), a BUFx2
(LVT) there, 26 to 33 ps at SS, left setup slack of 11 to 19 ps and hold
slack of -4 to -13 ps at SS (run 8's placement). A BUFx2 (SLVT), about 15 ps,
left 5 to 15 ps and -8 to +3 ps at SS, with 17 to 22 ps and 20 to 26 ps at FF
(the placement of run 9's RTL), so the edge still sat about 4 ps late. The stage is therefore a BUFx4f (SLVT), about
10 ps at SS and 6 ps at FF in the arcs above.

The window left at SS is only 2 to 11 ps a lane in that STA, where the arcs
and the derate alone would leave about 30 ps. The rest is taken by the
differences between the leaves and between the flip-flops' loads and wires,
which are still to be found.

The four leaves of a lane stand on wires of about equal length from the
root, and each drives 17 or 18 flip-flops within about 4 µm, so the arrival
spread across the launch flip-flops of a lane is a few picoseconds. In run 8 a
single leaf drove all 70 launch flip-flops over the lane's width, which left
the far ones 12 ps late at SS with 67 ps edges.

In run 8, with one leaf a lane, the stage of run 8 and the TX leaves sized up
to BUFx24 ahead of detailed routing, the pins reached -55.0 to +70.1 ps at SS
and -35.8 to +48.5 ps at FF, and six lanes missed at SS by up to 10 ps.

On the routed design of run 9, with this stage, the four leaves and the
BUFx4f on the forwarded clock, the pins reach -51.0 to +30.3 ps at SS and
-29.9 to +16.8 ps at FF, and every lane is within ±60 ps. Sign-off's window
is missed by one pin, tx_data0[1], by 0.3 ps at SS.

Clock insertion
---------------

From the pin to the farthest sinks, near lane 0, the fishbone runs about 70
µm south to the spine row, 145 µm west to the middle of the die, and 107 µm
further west to the lane 0 rib driver, about 320 µm in all. The routed design
of run 8 gives the budget at SS, on the late edge, stage by stage.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - run 8 (ps)
     - cumulative (ps)
     - target (ps)
   * - pin and two trunk buffers (BUFx24)
     - 69
     - 69
     - 69
   * - spine buffer and half-spine buffer
     - 109
     - 178
     - 178
   * - rib driver
     - 39
     - 217
     - 217
   * - levels below the rib, to the register clock pins
     - 91 to 141
     - 308 to 358
     - 2 or 3 levels, 75 to 110
   * - TX lane (tree levels, root and leaf)
     - 154 (falling edge)
     - 371
     - 115 to 125

The trunk and spine take 217 ps, which the corner pin and the die's width set.
The target of 350 ps leaves 133 ps below the ribs for the latest sink, and the
skew target of 80 ps puts the earliest sink, the memory taps included, no
earlier than 270 ps if the latest is at 350. The tree builder took three or
four levels below a rib (path depth 3 to 4), which is 90 to 140 ps at SS. The
TX lanes of run 9 hang their root on the tree builder's second level, so a
launch flip-flop is one stage deeper than a register leaf.

On the clocked design of run 9 (own STA at SS with clock wires estimated on
M5, which reads about 30 ps above the routed figures of run 8), the register
clock pins arrive at 320 to 391 ps and the memory clock gates at 261 ps. Two
register trees of the project's own design were judged on the same placement
in place of the tree builder, with the rib driving the upper level directly:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - levels below each rib
     - register clock pins (ps)
     - memory clock gates (ps)
   * - tree builder, 3 to 4 levels (run 9)
     - 320 to 391
     - 261
   * - leaves of at most 24 sinks and branches of at most 8 leaves
     - 300 to 377
     - 277
   * - the same, with sub-ribs of at most 8 branches
     - 300 to 368
     - 262

Both lower the latest sink by 14 to 23 ps and put most registers 30 to 40 ps
earlier, but the rib nets then span the whole rib's area, and the spread from
near to far branches stays at about 70 ps. Neither is in the flow yet. The
skew target needs the memory taps about 30 ps later than now as well, and the
register leaves' spread halved, which a tree with balanced wires from each rib
to its branches has to give.

The routed design of run 9 met the insertion target (344.3 ps at a
circuit-table register) and missed the skew target by 4.7 ps. Its earliest
sinks were the register files' read clocks at 259.6 to 262 ps, and at the
clock-tree stage the earliest SRAM clock came 17.6 ps after them. The register files' read
clocks therefore take a fourth tap, which moved them 13.5 ps later at the
clock-tree stage and leaves the register trees as they were. From the run 9
figures this gives a skew of about 71 ps, with the earliest sink then a
schedule SRAM's clock.

The rib nets carry registers only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to run 12 the two TX lane roots of each rib hung on the rib net itself.
The tree builder puts every load that is not a register clock pin, here the
two roots' inputs, with the macros, so on every rib it built a separate tree
for the two roots and put all of the rib's registers behind one more buffer (``clkbuf_regs``, fanout 1, beside the
rib driver). Traced on the routed design of run 12 at SS, the latest sink's
path is: pin and trunk 64.7 ps, spine and half-spine 162.5 ps, rib driver
196.1 ps, that extra buffer 219.5 ps, then four levels of the tree builder
(241.0, 268.8, 303.5 and 348.7 ps) and 351.6 ps at the clock pin. The extra
buffer costs every register leaf 20.5 ps and does nothing for them.

The TX roots therefore move to a branch of their own (flow/clock_tree.tcl): a
BUFx24 TX feed beside each rib driver on the half-spine net, and a BUFx16f
branch buffer at the middle of the two roots, where the tree builder had put
its own root buffer for them. The rib nets then carry registers only, and the
tree builder builds one tree from each rib driver. In run 13, on the placement of run 12,
with the clock-tree stage rerun and the clock wires estimated on M5 (which
reads about 39 ps above the routed figures of run 12):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - clock-tree stage on run 12's placement
     - latest sink (ps)
     - earliest sink (ps)
     - skew (ps)
   * - TX roots on the rib nets (run 12)
     - 390.6
     - 307.1 (schedule SRAM 7)
     - 83.5
   * - TX roots on their own branch (run 13)
     - 372.2
     - 306.3 (schedule SRAM 7)
     - 65.9

The registers come 18.4 ps earlier, and the TX launch flip-flops about 20 ps
earlier, since the branch buffers drive lighter nets than the rib drivers.
The memory taps are unchanged, so they are now less far ahead of the register
leaves: the repair after the tree added 2,673 hold buffers against 2,562 in
run 12, and its worst setup slack before repair went from -64.9 to -48.4 ps.
Every TX and RX lane target passes at the clock-tree stage at SS and FF. With
the routed figures about 39 ps below these, the latest sink is expected near
333 ps and the skew near 66 ps, which run 14 is to confirm.

Run 14, the same flow from an empty build, gave at SS: 372.2 ps and 65.9 ps
at the clock-tree stage (as in run 13), 362.4 ps and 72.1 ps with the global
router's parasitics (run 12: 380.8 and 89.1 ps), and 328.5 ps and 64.7 ps on
the routed database before the routed ECO, whose clock step then had nothing
to slow. The latest sinks are again circuit-table registers, now 21.5 ps
inside the target, and the earliest the clocks of schedule SRAMs 6 and 7 at
263.8 ps.

In run 12, the release run, the earliest sinks were indeed two schedule SRAM
clocks. The routed ECO slowed their taps to 274.7 ps (from 270.2 ps on the
same routed design in run 10), which gives a skew of 77.0 ps. The latest sinks, circuit-table registers,
came at 351.6 ps, 7 ps later than in run 9, so the insertion target is missed
by 1.6 ps. Every clock buffer on their path is SLVT already. The trace of
that path in run 13 found the extra buffer that the section above removes, so
the register trees of the earlier table were not needed: run 14 meets both
targets without them.

Release 2.0's placement (run 22) put the register tree about 16 ps later at
SS than release 1.1's, with the same fishbone and nearly the same wires. The
trace of run 22 against run 19, in the flow's extraction at SS, finds it on
the nets above the ribs: the spine buffer's input came 5.8 ps later, its output
8.8 ps, and the rib drivers' inputs 16 ps (164.9 against 180.8 ps). The routes
of the trunk and spine nets were the same to within a few microns on each
layer, but in run 22 a 108 µm signal net of the local injection port ran on
the next M6 track beside the spine, and the spine and second trunk nets carried
13.2 and 7.4 fF of coupling against 2.2 and 1.4 fF in run 19. clk_core
insertion rose from 328.5 to 351.5 ps.

The nets above the rib and TX leaves (trunk, spine, half-spines, TX feeds,
branches and lane roots, 25 nets) therefore get a rule of their own, twice the
layer's spacing and its usual width, which is what the tree builder gives its
own root nets. The router then keeps the next track beside them free.

The same trace shows why the TX launch flip-flops were near sign-off's bound
for registers on port paths (5% of the period, 47.05 ps from the mean clk_core
arrival): their leaves are four stages below the half spine and the register
leaves five or six. Since run 13 moved the TX roots onto their own branches
they came about 20 ps earlier, 45.4 ps ahead of the mean at SS in run 14 and
49.8 ps in run 22. One BUFx12f in each TX branch, ahead of the branch buffer,
moves them about 17 ps later. The TX pins are timed against their forwarded
clock, which comes through the same branch, so data and clock pins move
together, and the core paths into the TX launch flip-flops gain setup slack
from it. The mean arrival counts every clk_core register, of which the TX
launch flip-flops are 560 of about 10,600, so the mean moves by about 1 ps.

Run 23, the first build with both changes, gave 4.2 and 3.6 fF of coupling on
the spine and second trunk nets (13.2 and 7.4 fF in run 22), rib drivers'
inputs at 167.9 to 170.9 ps, and the latest register sink at 338.4 ps. Run 25,
release 2.0's run, repeats that tree: clk_core insertion 338.4 ps and skew
70.4 ps at SS, and a port-register skew of 35.5 ps against sign-off's 47.05 ps
(mean 297.6 ps, lane 7's TX launch flip-flops at 262.0 ps). The rest of the
rise over release 1.2's 330.5 ps is still on the nets above the ribs, whose
coupling is about twice run 19's; it was not traced further.

The SRAM hold check at FF has about 47 ps of clock to output, the SRAM clock
10 to 50 ps ahead of the register leaves, and 55 ps of hold with the
typical-view derate. Where the SRAM clock comes less than 8 ps ahead, the
repair after the tree adds hold buffers on the SRAM inputs.

Slot timer tracking
-------------------

The guard slot can move the grid by one cycle per interval, which is 1 / 8,192
= 122 ppm, above the 100 ppm that a clock may differ from network time. At 100
ppm the grid drifts 0.82 cycle per interval. The guard slots remove the
residual from the grid and from r alike, so after k missing strobes the next
strobe is at most 0.82 (k + 1) cycles from r. This rounds up to 1, 2, 3 and 4
cycles for k = 0 to 3, within the window of 1 + k cycles. The fourth missing
strobe unlocks the timer.

Because the window is centred on the residual, the strobes that follow a late
one are accepted while its error is worked off, and none of them is counted as
outside. At 100 ppm the grid gains only 1 - 0.82 = 0.18 cycle per interval on
network time, so an error of 4 cycles takes about 20 intervals (about 150 µs)
to remove.

Elastic buffer and alignment margin
-----------------------------------

A cell becomes visible in clk_core 2 to 4 cycles after its word 0 is written
(pointer register, two synchronizer stages and up to one cycle of phase). The
auto rule reads it at the first slot start at least 3 cycles later, which puts
the margin m between visibility and read at 3 to 10 cycles at alignment.
Because the synchronizer may see a later cell one cycle later than it saw the
marked cell, the lane tolerates its cells arriving up to m - 1 cycles later
than at alignment.

The arrival point moves because both grids wander against network time. Each
grid is 0 to 1 cycle from its strobe at each boundary and drifts 0.82 cycle
within an interval at 100 ppm, a span of about 1.8 cycles. Two grids drifting
in opposite directions span about 3.6 cycles against each other. Three missing
strobes on one side widen this to about 5.6 cycles.

On the other side, the write side sees a cell's entry in use from its word 0
until the freed entry crosses back, which is the visibility delay (up to 4
cycles), m, the 8-cycle read and the return of the read pointer (up to 4
cycles). That is up to 26 cycles at the auto slot, and 9 cycles more for the
cells that wait out the local guard slot, 35 cycles in all. With a cell
starting every 8 cycles, at most 4 older entries are in use when a cell starts,
and the 3 spare entries let the arrival point move 24 cycles earlier before an
overflow. Each slot added to the read slot adds 8 cycles on the late side and
takes one spare entry.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - read slot
     - m at alignment (cycles)
     - late tolerance (cycles)
     - older entries in use
     - early tolerance (cycles)
   * - measured
     - 3 to 10
     - 2 to 9
     - 4
     - 24
   * - measured + 1
     - 11 to 18
     - 10 to 17
     - 5
     - 16
   * - measured + 2
     - 19 to 26
     - 18 to 25
     - 6
     - 8
   * - measured + 3
     - 27 to 34
     - 26 to 33
     - 7
     - 0

At the measured slot the late tolerance can be 2 cycles, and a lane aligned
there can slip under the 3.6 cycles of wander. The measured slot plus one
covers the wander with 10 cycles late and 16 cycles early, for one slot of
extra hop delay, and the measured slot plus 3 leaves no entry to spare.

Injection and receive buffers
-----------------------------

A 256x128 SRAM holds 256 x 128 / 512 = 64 cells, 4 rows per cell. The injection
queues' default caps add up to the 64 cells (4 cells each at the default 16
queues, 2 at 32, 1 at 64), and by default no queue can take another queue's
share. At the host's full rate of one cell per 8 cycles, a flood fills the pool
in 64 x 8 = 512 cycles (482 ns). Input 8 takes at most one cell per slot. With
the default cap of 4, a circuit scheduled once per interval lets the host run
at most four intervals ahead.

Output 8 delivers at most one cell per slot and the host takes one word per
cycle. With loc_out_ready held high, the receive buffer therefore holds one or
two cells. The 64 cells let the host hold loc_out_ready low for 64 slots (512
cycles, 482 ns) at the full rate before a cell is dropped.
