=====================
Cell switch interface
=====================

The cell switch has eight receive lanes and eight transmit lanes toward the
PHY, a local port to the host engine in each direction, an interval strobe from
network time, a register port, and clock, reset and test pins. The cell format
and the slot model are given in the Cell switch specification.


Ports
=====

Lane ports carry the lane number i (0 to 7) in their names. Every port is timed
with a BUFx4 driver and a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 20 47

   * - port
     - dir
     - width
     - clock
     - timing
   * - clk_core
     - in
     - 1
     -
     - 1.0625 GHz (941 ps), northeast corner
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - active low, see Resets
   * - clk_mgmt
     - in
     - 1
     -
     - 250 MHz, asynchronous to every other clock
   * - mgmt_rst_n
     - in
     - 1
     - asynchronous
     - active low
   * - rx_rst_n<i>
     - in
     - 1
     - asynchronous
     - active low, one per lane
   * - rx_fclk<i>
     - in
     - 1
     -
     - 1.0625 GHz ±100 ppm, forwarded by the PHY
   * - rx_data<i>
     - in
     - 32
     - rx_fclk<i>, both edges
     - center-aligned DDR, valid 170 ps either side of each rx_fclk<i> edge at
       the pins
   * - rx_frame<i>
     - in
     - 2
     - rx_fclk<i>, both edges
     - as rx_data<i>
   * - tx_fclk<i>
     - out
     - 1
     - clk_core, forwarded
     - runs in functional mode, also through a core reset
   * - tx_data<i>
     - out
     - 32
     - tx_fclk<i>, both edges
     - edge-aligned DDR, every edge within ±60 ps of the tx_fclk<i> edge at the
       pins
   * - tx_frame<i>
     - out
     - 2
     - tx_fclk<i>, both edges
     - as tx_data<i>
   * - loc_in_data
     - in
     - 64
     - clk_core
     - 420 ps input delay
   * - loc_in_start
     - in
     - 1
     - clk_core
     - 420 ps input delay
   * - loc_in_valid
     - in
     - 1
     - clk_core
     - 420 ps input delay
   * - loc_in_ready
     - out
     - 1
     - clk_core
     - 420 ps output delay
   * - loc_out_data
     - out
     - 64
     - clk_core
     - 420 ps output delay
   * - loc_out_start
     - out
     - 1
     - clk_core
     - 420 ps output delay
   * - loc_out_valid
     - out
     - 1
     - clk_core
     - 420 ps output delay
   * - loc_out_ready
     - in
     - 1
     - clk_core
     - 420 ps input delay
   * - interval_start
     - in
     - 1
     - clk_core
     - 470 ps input delay, single-cycle pulse
   * - reg_req
     - in
     - 1
     - clk_mgmt
     - 1.6 ns input delay
   * - reg_write
     - in
     - 1
     - clk_mgmt
     - 1.6 ns input delay
   * - reg_addr
     - in
     - 16
     - clk_mgmt
     - 1.6 ns input delay
   * - reg_wdata
     - in
     - 32
     - clk_mgmt
     - 1.6 ns input delay
   * - reg_ack
     - out
     - 1
     - clk_mgmt
     - 1.6 ns output delay
   * - reg_rdata
     - out
     - 32
     - clk_mgmt
     - 1.6 ns output delay
   * - test_mode
     - in
     - 1
     - static
     - 1 in shift mode, 0 in functional mode
   * - scan_en
     - in
     - 1
     - shift clocks
     - 3 ns input delay of the 10 ns shift period
   * - scan_in
     - in
     - 32
     - shift clocks
     - 3 ns input delay, one bit per chain
   * - scan_out
     - out
     - 32
     - shift clocks
     - 3 ns output delay, one bit per chain

The parameter ``INJECT_QUEUES`` sets the number of injection queues. It is 16
and may be set from 16 to 64.


Lane wire format
================

A lane carries one 64-bit word per cycle of its clock in two DDR beats of 34
bits. RX and TX use the same format. On RX, beat A is captured on a rising edge
of rx_fclk<i> and beat B on the following falling edge, and the word is
complete for the next rising edge. On TX, beat A is driven after a rising edge
of clk_core and beat B after the falling edge, and tx_fclk<i> rises with beat A
and falls with beat B.

.. list-table::
   :header-rows: 1
   :widths: 12 22 33 33

   * - beat
     - data[31:0]
     - frame[0]
     - frame[1]
   * - A
     - word [31:0]
     - start (word 0 of a cell)
     - idle cell, valid only with start
   * - B
     - word [63:32]
     - 0, ignored on receive
     - interval mark (the cell was sent in slot 0), valid only with start

Where frame[1] is not valid it carries no meaning and is ignored on receive.
The switch sends a cell in every slot, and an idle cell where no data cell is
routed. The guard slot's idle cell is 7, 8 or 9 words long. While the core is
in reset, tx_data<i> and tx_frame<i> are low and tx_fclk<i> keeps running.
The two flip-flops of a TX pin are reset on different clock edges, so in the
cycle in which the synchronized core reset takes effect the pins may show one
arbitrary half-beat. From 4 clk_core cycles after core_rst_n falls they are
low.


Lane slot mapping
=================

Each lane has a read slot d (0 to 1022), which is the measured slot in auto
mode and the programmed one in programmed mode. A cell sent upstream in slot s
(0 to 1022) is read from the elastic buffer in local slot s + d if s + d is
1022 or less, and otherwise in local slot s + d - 1023 of the next interval. It
leaves every output that selects it in that same local slot. No lane reads in
local slot 1023, and the upstream guard cell is never forwarded.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - sent upstream in slot (d = 2)
     - read and forwarded in local slot
   * - 0
     - 2
   * - 1020
     - 1022
   * - 1021
     - 0 of the next interval
   * - 1022
     - 1 of the next interval
   * - 1023 (guard)
     - not forwarded

A programmed read slot of 1023 never aligns the lane.


Slot cycles
===========

Some rules below are given in the cycles of the core's slot grid, which runs 5
clk_core cycles ahead of the TX pins. Slot cycle k of a slot begins at the
clk_core rising edge 5 cycles before the edge that launches word k of that
slot's cell on the TX pins, which is the rising edge of tx_fclk<i> that carries
beat A of word k. A slot has cycles 0 to 7, and the guard slot has 7, 8 or 9
cycles. The end of a slot cycle is the edge at which the next cycle begins.


Local port
==========

Host to switch
--------------

A word is taken at each clk_core edge at which loc_in_valid and loc_in_ready
are both high. loc_in_start is high with word 0 of a cell, and a cell is 8
words. The host may leave gaps between words. loc_in_ready is low while the
core is in reset and, between cells, while no free cell is held for the next
cell. A free cell is held within two cycles of its return to the free list,
except while three cells wait for their lookup or commit, which only starts
closer than 8 cycles apart can cause. Once word 0 of a cell has been taken,
loc_in_ready stays high until word 7 has been taken, except in a core reset, so
the words of an open cell are always accepted to its end. In a core reset
loc_in_ready falls at the first clk_core edge after the synchronized core reset
asserts.

The circuit in word 0 is looked up in the circuit table, and the cell is judged
by the entry at that time. When no earlier cell is still waiting for its lookup
or its outcome, the lookup begins in the first of slot cycles 4 to 8 that comes
at least two cycles after the cycle in which word 0 is taken, and it reads the
table in the cycle after it begins. The outcome of the cell is decided in its
commit cycle. This is the first of slot cycles 1, 4 and 6 that comes after the
cycle in which word 7 is taken and at least 3 cycles after the lookup began,
except cycle 6 of a guard slot of 7 cycles. A cell that arrives while an
earlier one is still waiting is looked up and committed after it, in the order
of arrival.

* A cell whose circuit is not valid, is not local (input other than 8) or has a
  queue index of INJECT_QUEUES or more is dropped and counted in
  INJECT_DROP_INVALID.
* A cell whose queue holds as many cells as its cap is dropped and counted in
  INJECT_DROP_CAP.
* Any other cell is appended to its queue and counted in INJECT_ACCEPTED.

The cycle in which a word is taken is the cycle that ends at the edge that
takes it. A committed cell is appended at the end of the cycle after its
commit cycle. A cell stops counting in its queue (QUEUE and the cap) at the end
of slot cycle 0 of the slot that sends it. A flush of the queue between a
cell's lookup and its commit does not change the cell's outcome.

A start word that arrives in the middle of an open cell cuts it. The partial
cell is dropped and counted in INJECT_DROP_INVALID, and the start word begins a
new cell. A cut cell keeps its place in the lookup and commit order, and its
commit cycle is counted from the cycle in which the start word that cut it is
taken, as from word 7. If no free cell is held for the new cell, the new cell
is still accepted from the host, then dropped and counted in
INJECT_DROP_INVALID. Only a
run of such dropped cells in quick succession (cells cut short by the next
start while no free cell is held) can make loc_in_ready fall for a few cycles
inside a cell, while their drops are counted. Words without a start that follow
a complete cell, or come before the first start after a reset, are taken and
discarded without being counted.

Switch to host
--------------

Every data cell that leaves output 8 is stored, with its mark byte as
forwarded, and presented in the order it left. A word is taken at each clk_core
edge at which loc_out_valid and loc_out_ready are both high. loc_out_start is
high with word 0. loc_out_data and loc_out_start hold while loc_out_valid is
high and loc_out_ready is low. loc_out_valid is low while the core is in reset,
from the first clk_core edge after the synchronized core reset asserts.
A cell that arrives while the buffer holds 64 cells is dropped and counted in
RECEIVE_DROPS.


Interval strobe
===============

interval_start is a single-cycle pulse from network time, synchronous to
clk_core. The first pulse after a core reset, or after the timer has unlocked,
starts slot 0 two cycles after the cycle in which interval_start is high. When
locked, a pulse is on time when interval_start is high two cycles before slot
0. The tracking window and the guard-slot correction are given in the Cell
switch specification, section Slot alignment.


Register port
=============

The register port uses a four-phase handshake on clk_mgmt.

#. The host raises reg_req with reg_write, reg_addr and reg_wdata, and holds
   them stable until reg_ack rises.
#. The switch performs the access and raises reg_ack. For a read, reg_rdata is
   valid while reg_ack is high.
#. The host lowers reg_req.
#. The switch lowers reg_ack. The host may raise the next request once reg_ack
   is low.

Inside the block the request and acknowledge cross between clk_mgmt and
clk_core as levels, and the address and data are copied into clk_core when the
core accepts the request, and the host's bus is not read after that.

Register port timing
--------------------

A request is accepted at the first rising edge of clk_mgmt at which reg_req is
high and reg_ack has been low for at least 3 clk_mgmt cycles of 4 ns. After a
management reset the 8 cycles given in Resets must also have passed. The
request level then crosses into clk_core through a two-flip-flop synchronizer.
In a simulation without delays, in which no clk_core rising edge falls at the
same time as the accepting clk_mgmt edge, an access to a counter, to CONTROL or
to STATUS, and a write to QUEUE, INJECT_FLUSH or CIRCUIT, is made at the fifth
clk_core rising edge after that clk_mgmt edge. A write clears the counter or
the lock-lost bit at that edge (see Counters and Control and status), and a
read returns its value from before that edge. In the chip the synchronizer can
take the request one cycle later, so the access is made at the fifth or the
sixth edge.

Register map
------------

Addresses are word addresses. Counters are marked RC (read, any write clears).
Bits not listed read 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 25 23 7 12 33

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ID
     - RO
     - 0x43535703
     - identification, [7:0] block revision
   * - 0x0001
     - CONTROL
     - WO
     -
     - 1 in bit 0 requests a page commit, 1 in bit 1 clears lock lost
   * - 0x0002
     - STATUS
     - RO
     - 0
     - bit 0 commit pending, bit 1 active page, bit 2 timer locked, bit 3
       lock lost
   * - 0x0003
     - SCRATCH
     - RW
     - 0
     - [31:0]
   * - 0x0004
     - TIMER_MISSED
     - RC
     - 0
     - [15:0]
   * - 0x0005
     - TIMER_OUTSIDE
     - RC
     - 0
     - [15:0]
   * - 0x0006
     - TIMER_REACQUIRED
     - RC
     - 0
     - [15:0]
   * - 0x0007
     - SCHEDULE_REFUSED
     - RC
     - 0
     - [15:0]
   * - 0x0010 + 8i
     - LANE_STATUS i
     - RO
     - 0
     - bit 0 delineated, bit 1 aligned, [25:16] measured slot
   * - 0x0011 + 8i
     - LANE_CONFIG i
     - RW
     - 0
     - bit 0 programmed mode, [25:16] read slot
   * - 0x0012 + 8i
     - LANE_FRAMING_ERRORS i
     - RC
     - 0
     - [15:0]
   * - 0x0013 + 8i
     - LANE_SLIPS i
     - RC
     - 0
     - [15:0]
   * - 0x0014 + 8i
     - LANE_ALIGN_ERRORS i
     - RC
     - 0
     - [15:0]
   * - 0x0015 + 8i
     - LANE_OVERFLOWS i
     - RC
     - 0
     - [15:0]
   * - 0x0080 + 4o
     - OUTPUT_CRC_ERRORS o
     - RC
     - 0
     - [15:0], o = 0 to 8
   * - 0x0081 + 4o
     - OUTPUT_CIRCUIT_ERRORS o
     - RC
     - 0
     - [15:0]
   * - 0x0082 + 4o
     - OUTPUT_CELLS o
     - RC
     - 0
     - [15:0]
   * - 0x00C0
     - INJECT_ACCEPTED
     - RC
     - 0
     - [15:0]
   * - 0x00C1
     - INJECT_DROP_INVALID
     - RC
     - 0
     - [15:0]
   * - 0x00C2
     - INJECT_DROP_CAP
     - RC
     - 0
     - [15:0]
   * - 0x00C3
     - INJECT_FREE
     - RO
     - 64
     - [6:0] free cells
   * - 0x00C4
     - INJECT_FLUSH
     - WO
     -
     - [5:0] queue to flush
   * - 0x00C8
     - RECEIVE_CELLS
     - RC
     - 0
     - [15:0]
   * - 0x00C9
     - RECEIVE_DROPS
     - RC
     - 0
     - [15:0]
   * - 0x00CA
     - RECEIVE_FILL
     - RO
     - 0
     - [6:0] cells held
   * - 0x0100 + q
     - QUEUE q
     - RW
     - cap 64 / INJECT_QUEUES
     - [6:0] cap, [22:16] cells queued (read only)
   * - 0x0200 + c
     - CIRCUIT c
     - RW
     - 0
     - bit 31 valid, [11:8] input, [5:0] queue
   * - 0x8000 + 0x200 o + 0x100 p + w
     - SCHEDULE o, page p, word w
     - RW
     - kept
     - byte k is the entry of slot 4w + k

Every access is acknowledged. A read of an unmapped address returns 0 and a
write to it is ignored. WO registers read 0, and writes to RO registers are
ignored. QUEUE q exists for q below INJECT_QUEUES, and SCHEDULE for o = 0 to 8,
p = 0 or 1 and w = 0 to 255. Other addresses in these ranges are unmapped.

Counters
--------

Every counter is 16 bits in [15:0]. It counts at most one event per cycle,
stops at 0xFFFF, is cleared by any write whatever the data, and is 0 after a
core reset.

A clearing write takes effect at one clk_core edge (see Register port timing).
An event that the counter counts at that same edge is kept, so the counter
reads 1 after the write. With no event at that edge it reads 0. Release 1.2
changed this rule. In release 1.1 the write won, the event was lost and the
counter read 0.

The table gives the edge at which each counter counts its event, as seen at the
pins. An event meets a clearing write when the two fall on the same edge.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - counter
     - edge at which an event is counted
   * - TIMER_OUTSIDE, TIMER_REACQUIRED
     - the second clk_core rising edge after the one at which interval_start
       is sampled high
   * - TIMER_MISSED
     - the end of slot cycle 0 of slot 1
   * - SCHEDULE_REFUSED
     - the edge at which the refused write is made
   * - LANE_SLIPS i, LANE_ALIGN_ERRORS i
     - the end of slot cycle 0 of the slot at whose start the lane reads, which
       for an align error is the programmed read slot
   * - LANE_FRAMING_ERRORS i, LANE_OVERFLOWS i
     - not fixed against the pins (see below)
   * - OUTPUT_CRC_ERRORS o, OUTPUT_CIRCUIT_ERRORS o, OUTPUT_CELLS o
     - the edge that launches word 7 of the cell on the TX pins of output o.
       For output 8 it is the edge that launches word 7 of the same slot on
       the TX lanes.
   * - INJECT_ACCEPTED, INJECT_DROP_INVALID, INJECT_DROP_CAP
     - the end of the second cycle after the cell's commit cycle (see Local
       port). A new cell dropped because no free cell was held is counted in
       INJECT_DROP_INVALID at the second edge after its start word is taken,
       or later while other drops are counted.
   * - RECEIVE_CELLS
     - the edge after the one that launches word 7 of the same slot on the TX
       lanes
   * - RECEIVE_DROPS
     - the edge after the one that launches word 0 of the dropped cell's slot
       on the TX lanes

Every counter is kept in clk_core. SCHEDULE_REFUSED never meets its clear,
because its event and the clearing write both come from register accesses. The
core makes one access at a time, so the refused write and the clearing write
are different accesses, many cycles apart. Events that a write causes later,
such as an align error at a newly programmed read slot or the drop of a cell
against a newly written cap, are not made in the access itself and can meet a
later clearing write. The events of LANE_FRAMING_ERRORS and LANE_OVERFLOWS
are found in the rx_fclk<i> domain and reach clk_core through a synchronizer,
so their edge cannot be placed from the pins to the cycle. They can still meet
a clearing write, and they are then counted. The events of every other counter
come from clk_core logic and can meet a clearing write.

Control and status
------------------

ID reads 0x43535703. Its low byte is the block revision, which is 0x01 up to
release 2.0, 0x02 in release 2.1 and 0x03 from release 2.2.

Writing 1 to CONTROL bit 0 requests a page commit, and writing 1 to bit 1
clears lock lost. A write with both bits set does both, and a write of 0 does
nothing. STATUS shows whether a commit is pending, which page is active,
whether the slot timer is locked and whether it has lost lock. SCRATCH holds
any value and has no effect.

STATUS bit 3 (lock lost) is set when the slot timer drops lock, which it does
at the fourth missed boundary in a row (Cell switch specification, section
Slot alignment). The bit stays set while the timer reacquires the grid and
after it is locked again, until you clear it with CONTROL bit 1. It is 0 after
a core reset. Release 2.1 added the bit and CONTROL bit 1. Up to release 2.0,
STATUS bit 3 reads 0 and CONTROL bit 1 is ignored.

The table gives the edges at which the bit changes, as seen at the pins.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - change
     - edge
   * - lock lost set
     - the end of slot 0 in the interval of the fourth missed boundary, which
       is the edge that launches word 3 of that slot's cell on the TX pins.
       STATUS bit 2 falls at the same edge, and TIMER_MISSED counts the miss
       one edge later.
   * - lock lost cleared
     - the edge at which the write to CONTROL is made (see Register port
       timing)

A read made at the edge of the loss still shows the timer locked and lock lost
clear, and a read at the next edge shows the timer unlocked and lock lost set.
When a loss of lock falls on the edge of a clearing write, the loss wins and
the bit reads 1 after the write, in the same way as a counter keeps an event on
the edge of its clearing write.

A clear while the timer is still unlocked clears the bit, and the bit stays
clear when the timer reacquires the grid. It is set again only by a new loss of
lock, so the timer must first lock again and then miss four boundaries in a
row.

TIMER_MISSED counts boundaries whose window passed without a strobe, including
those with a strobe outside the window. TIMER_OUTSIDE counts strobes outside
every window, and a second strobe in one window is also counted there. A strobe
is counted in TIMER_REACQUIRED when it sets the grid after the timer had
unlocked, but not when it sets the grid for the first time after a core reset.
SCHEDULE_REFUSED counts schedule writes to the active page.

Lanes
-----

LANE_STATUS shows whether the lane is delineated and aligned, and the measured
slot, which is the local slot in which the lane last read an interval mark on
aligning. A reset of the lane clears it.

LANE_CONFIG selects auto mode (bit 0 is 0) or programmed mode with the read
slot in [25:16], 0 to 1022. The lane uses it when it next aligns, and a write
does not realign a lane that is aligned. Program the measured slot plus one. A
read slot more than 2 after the measured slot leaves no spare entry and can
overflow the elastic buffer (Cell switch specification, section Sizes and
margins).

LANE_FRAMING_ERRORS counts cells with a framing error, at most one per cell.
LANE_SLIPS counts slips, including an interval mark read in a slot other than
the measured slot. LANE_ALIGN_ERRORS counts programmed read slots at which no
interval mark had been visible for 3 cycles. LANE_OVERFLOWS counts cells
dropped whole because the elastic buffer was full. Each overflow also empties
the buffer, and the lane realigns at the next interval mark.

Outputs
-------

For each output o (8 is the local receive output), OUTPUT_CRC_ERRORS and
OUTPUT_CIRCUIT_ERRORS count data cells in which the output found a bad CRC or a
wrong circuit and whose mark byte arrived as zero. OUTPUT_CELLS counts every
data cell that the output forwards, marked or not.

Local port registers
--------------------

INJECT_ACCEPTED, INJECT_DROP_INVALID and INJECT_DROP_CAP count the outcomes of
the local port's cells. INJECT_FREE is the number of free cells in the
injection buffer (64 when all queues are empty). A write to INJECT_FLUSH
flushes the queue in [5:0], and a queue number of INJECT_QUEUES or more is
ignored. A flush returns every cell of the queue to the free list, except a
cell already being sent to the crossbar, which finishes. An INJECT_FLUSH write
made at edge X empties the queue in the first slot cycle 3 that begins at or
after edge X + 1, or one slot later while a flush caused by a CIRCUIT write
waits. A sent cell returns to the free list at the end of slot cycle 0 of the
next slot, and the cells of a flushed queue at the end of the cycle after the
flush. INJECT_FREE shows them one edge later.

RECEIVE_CELLS counts cells stored in the receive buffer, RECEIVE_DROPS counts
cells dropped because it was full, and RECEIVE_FILL is the number of cells it
holds. A cell counts as held, in RECEIVE_FILL and against the 64 cells, until
the edge at which the host takes its word 4, or the edge after.

QUEUE q holds the cap of queue q (0 to 64) and shows the number of cells in the
queue. A cap of 0 drops every cell of the queue. A cap above 64 limits nothing
beyond the 64-cell pool. Lowering the cap below the count removes no cell, and
new cells are then dropped until the count is below the cap. A QUEUE write made
at edge X changes the cap at edge X + 1, and a cell whose commit cycle ends at
X + 1 or earlier is judged by the old cap.

Circuit table
-------------

CIRCUIT c holds the entry of circuit c. A write to entry 0 is ignored, and
entry 0 reads 0. An input above 8 is stored, and the route is then invalid. The
queue field is used only when the input is 8. A write that makes a valid entry
with input 8 invalid, or changes its input or queue, flushes its old queue.

A CIRCUIT write made at edge X starts in the first slot cycle, from cycle 4 on
and after edge X, in which no injection lookup starts, and the entry changes at
the end of the second cycle after it. A lookup that reads the table before then
sees the old entry. The flush that the write causes acts as an INJECT_FLUSH
write made at the edge at which the entry changes.

Never rewrite a circuit table entry that the active page names. A circuit that
moves to another input takes a new circuit number in the new page. The switch
does not check this rule. A write to such an entry is done and takes effect at
the next lookup. Cells on that circuit can then go to the wrong place or be
marked from the next slot on. Reads are allowed at any time.

Schedules
---------

SCHEDULE o, page p, word w holds four entries of output o, byte k ([8k+7:8k])
being the circuit of slot 4w + k, or 0 for an empty slot. The entry of slot
1023 (word 255, byte 3) is stored and ignored. A write changes only its four
entries.

While a commit is pending, a schedule write is held without acknowledge until
the page has changed, which takes at most 1,032 slots unless the grid is
acquired again meanwhile (Cell switch specification, section Schedule pages and
commit). A schedule write to the
active page is acknowledged, writes nothing and is counted in SCHEDULE_REFUSED.
Reads of either page are served at any time. The schedule SRAMs keep their
contents through a core reset and are undefined after power-up.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - several outputs route the same circuit in one slot
     - each output sends the cell. A local circuit is taken from its queue
       once.
   * - two outputs route different local circuits in one slot
     - the queue of the lowest-numbered such output is served. Every other
       output that selects input 8 sends the same cell and marks it wrong
       circuit, and counts it if its mark arrived as zero. A circuit with
       input 8 counts as local here whatever its queue index. If the served
       circuit's queue index is INJECT_QUEUES or more, input 8 sends an idle
       cell and the other local circuit waits. The schedule must not do this.
   * - counter event in the cycle of its clearing write
     - the event is counted, and the counter reads 1 after the write (see
       Counters)
   * - loss of lock in the cycle of a write that clears lock lost
     - the loss wins, and STATUS bit 3 reads 1 after the write (see Control
       and status)
   * - counter event at 0xFFFF
     - the counter stays at 0xFFFF
   * - enqueue and flush of one queue in one cycle
     - the flush wins. The cell being appended is flushed with the queue, and
       it is still counted in INJECT_ACCEPTED.
   * - enqueue to a queue in the cycle its next cell is sampled for a slot
     - the sample sees the queue before the append
   * - schedule write while a commit is pending
     - held without acknowledge until the page has changed, then written, or
       refused if it names the page that is then active
   * - schedule write to the active page
     - acknowledged, nothing written, SCHEDULE_REFUSED counted
   * - commit request while a commit is pending
     - no further effect, the page changes once
   * - commit request made at the edge at which slot 0 begins, or at the edge
       before, while a commit is pending
     - the new request stays pending and takes effect one interval later. A
       request made two or more edges before has no further effect.
   * - write of a circuit entry that the active page names
     - done, see Circuit table. The host must not do this.
   * - cell arriving with 64 cells held, in the edge in which the head cell
       stops counting as held
     - stored or dropped, either outcome is allowed (see Local port
       registers)
   * - a second strobe within one window
     - the first is used, and the second is counted as outside and ignored
   * - LANE_CONFIG write while the lane is aligned
     - the lane keeps its read slot until it next aligns

A cell whose circuit lookup was done before a table write that invalidates the
circuit is still appended after the flush that the write caused, unless its
queue is at its cap. To avoid
leaving such a cell in the queue, stop sending cells for a circuit before you
write its entry invalid, or flush the queue through INJECT_FLUSH afterwards.


Resets
======

Each reset is asynchronous at its pin and active low. A reset of one domain
alone leaves the others running, and no port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - reset
     - what is reset
     - ports during reset
     - after release
   * - core_rst_n
     - all clk_core logic. The timer is unlocked with lock lost clear, page 0
       is active, no commit is pending, the circuit table is invalid, lane
       configurations are 0, caps are at their default, queues and both local
       buffers are empty, counters and SCRATCH are 0. Every lane's receiver
       and elastic buffer are reset with it. The schedule SRAMs and the
       management side of the register port are kept.
     - tx_data<i> and tx_frame<i> low (see Lane wire format), tx_fclk<i>
       running, loc_in_ready and loc_out_valid low from the first clk_core edge
       after the synchronized core reset asserts, reg_ack only for an access
       already done
     - TX lanes carry idle cells, the timer runs free until the first strobe,
       lanes delineate and align again in auto mode
   * - mgmt_rst_n
     - the management side of the register port
     - reg_ack low, no request accepted
     - no request accepted for 8 clk_mgmt cycles, then only once the
       acknowledge level from the core is low
   * - rx_rst_n<i>
     - lane i's receiver and both sides of its elastic buffer. The write side
       first finishes the cell it is writing. LANE_STATUS i is cleared.
       LANE_CONFIG i and the lane's counters are kept.
     - input i of the crossbar carries idle cells, the RX pins are ignored
     - the lane delineates and aligns again by LANE_CONFIG i, and input i
       carries idle cells until then

The core leaves reset 2 to 3 clk_core cycles after core_rst_n rises. A lane's
logic leaves reset 4 to 5 cycles of each of its clocks after the later of
core_rst_n and rx_rst_n<i> rises, because the lane's reset synchronizers are
followed by two flip-flops in each domain.

The write side of a lane finishes the cell it is writing (at most nine
rx_fclk<i> cycles) before its reset takes effect, so a cell that the read side
has started to forward is never torn. The lane reset must outlast that cell in
the write side and keep the read side in reset until the cleared write pointer
has crossed (Cell switch specification, section Clocks, resets and crossings).
This sets the minimum low time of 12 cycles below, for core_rst_n as well,
because core_rst_n resets every lane.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - reset
     - minimum low time
     - clocks that must run
   * - core_rst_n
     - 12 cycles of clk_core and 12 of every rx_fclk<i>
     - clk_core and every rx_fclk<i>
   * - rx_rst_n<i>
     - 12 cycles of rx_fclk<i> and 12 of clk_core
     - rx_fclk<i> and clk_core
   * - mgmt_rst_n
     - 8 cycles of clk_mgmt
     - clk_mgmt

Register accesses across a core reset
-------------------------------------

A request raised while the core is in reset, or in the first cycle after it,
waits and is served once after the core leaves reset. An acknowledge already
raised before the reset completes its handshake normally.

An access whose acknowledge level was raised in clk_core before the core reset
was done, and it may still be acknowledged on reg_ack in the first few clk_mgmt
cycles of the reset, while that level crosses. No access that was not done is
acknowledged. Once the acknowledge level has cleared in the reset, reg_ack
stays low until the core is out of reset and does an access.

A write whose acknowledge had not crossed to clk_mgmt when the core reset came
is done again after the reset, and only this second access is acknowledged. The
outcome is that of one write made just after the reset. A write to a register
that the reset clears takes effect once, a repeated commit request gives one
commit, and a repeated counter clear, lock-lost clear or flush has no further
effect. A repeated schedule write writes the same data again, unless its page
is now active (page 0 after the reset), in which case it is refused and counted
while the first write stays in the SRAM. A repeated read returns the value
after the reset.

Register accesses across a management reset
-------------------------------------------

When the core sees the request level fall before it has acknowledged, a waiting
access is cancelled and a started access finishes, and no acknowledge is raised
in either case. A schedule write held by a pending commit is a waiting access
and is never done. A request raised in the first cycle after the management
reset ends waits for the 8 cycles and for a low acknowledge level, then is
accepted and acknowledged as usual. An acknowledge therefore always belongs to
the request it answers.

Local port and lanes after a reset
----------------------------------

The first word of the local port is taken at the first edge with loc_in_ready
high after the core leaves reset. A lane forwards its first cells from the
interval mark on which it aligns after its reset.
