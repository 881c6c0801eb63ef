=============
Design review
=============

The architecture was reviewed against the requirements before design work, by
reading and arithmetic. The review worked concrete cases through it and
reported only faults that it could show, each with its failing case. The
design was then fixed as the Cell switch specification and the Cell switch
interface describe. A second review of the architecture found six more cases,
all of which held, and they were fixed in the same way. The covering tests are
runs of the self-checking testbench. The layout checks are runs of the flow on
the first placed, clock-tree and routed databases.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 33 19

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - At 200 ppm between sender and switch, a lane that read the oldest
       complete cell at each slot start let a cell miss its slot about every
       625 slots. An idle cell went in, and every later cell on the lane left a
       slot late, in other circuits' slots.
     - high
     - Slot grids follow network time through interval_start. The guard slot is
       never scheduled, and its idle cell of 7 to 9 words absorbs the ppm.
       Every cell takes one buffer entry, and the lane reads one cell per slot
       from the interval mark on.
     - bench run test=ppm
   * - O2
     - Slot 0's schedule row is prefetched about 9 cycles before the boundary,
       so a commit in that window ran slots 0 to 7 from the old page and one
       circuit went out twice in an interval.
     - medium
     - The timer samples a pending commit once, at the start of slot 1016, and
       one page bit drives all nine schedule units. A later commit waits an
       interval.
     - bench run test=commit
   * - O3
     - One circuit table serves both pages. Moving a live circuit to another
       input lost or misrouted up to an interval of its cells, whatever the
       time of the write.
     - medium
     - An entry that the active page names is never rewritten, and a moved
       circuit takes a new number, as the interface states. A paged table
       (about 5,000 cells) was not taken.
     - bench run test=commit
   * - O4
     - The mark is outside the CRC, and every later hop saw the same bad CRC
       and counted it again.
     - low
     - A framer counts only when the arriving mark is zero, and ORs its own
       bits into the mark.
     - bench run test=errors
   * - O5
     - fakeram_256x64 has no write mask. A 32-bit register write would
       overwrite the other four entries of its row.
     - low
     - Read-modify-write of the row in the SRAM cycles that the prefetch leaves
       free.
     - bench run test=commit
   * - L1
     - At +100 ppm a lane gained a cell about every 10,000 slots and had no
       rule to remove one. Its buffer overflowed in about 0.5 ms.
     - high
     - As O1. The upstream guard cell leaves the buffer without a slot and no
       lane reads in the local guard slot. The fill returns to the same point
       every interval.
     - bench run test=ppm
   * - L2
     - A reset of one RX lane cleared the write pointer while the read pointer
       stayed, and up to 15 stale cells with good CRCs were replayed. A core
       reset alone replayed 12 and blocked the write side.
     - high
     - Each elastic buffer is reset as one unit from core_rst_n and
       rx_rst_n<i>, synchronized into both domains, with a minimum width of 12
       cycles in each. The write side finishes the cell it is writing before
       its reset takes effect, so a cell that the read side has started is not
       torn. The lane sends idle cells until it is aligned again.
     - bench runs test=resets and test=align
   * - L3
     - A toggle handshake between clk_mgmt and clk_core, with either side reset
       alone after an odd number of accesses, could acknowledge a write that
       was never done, repeat the last access or make a phantom one.
     - high
     - Four-phase levels across the crossing, both idle low. The one case left,
       a write whose acknowledge had not crossed before a core reset, is done
       again, as the interface states.
     - bench run test=resets
   * - L4
     - A schedule write made after a commit but before the page change landed
       in the page about to go live.
     - medium
     - As O2 and O3, with a commit-pending bit and schedule writes held while a
       commit is pending.
     - bench run test=commit
   * - L5
     - A circuit removed with cells in its queue stranded them, the shared free
       list drained and loc_in_ready stayed low for every circuit. A host
       flooding an unscheduled circuit filled the pool in 512 cycles.
     - medium
     - A cap per queue (64 / INJECT_QUEUES by default), a flush by register and
       on table invalidation, and accept, drop and count for an invalid,
       non-local or capped circuit.
     - bench run test=inject
   * - B1
     - TX through a clock-selected AO22 switched the forwarded clock on the
       clock leg and the data a clock-to-output later, without common-path
       credit. A bit landed about +134 ps from its clock edge at SS and +67 ps
       at FF, against ±60 ps.
     - high
     - XOR pairs on all 35 pins of a lane, the forwarded clock's pair loaded
       with 1 and 0 and left out of reset.
     - per-lane TX STA at SS and FF, both edges, with tx_fclk<i> generated on
       its port (first routed run)
   * - B2
     - A trunk to the middle with a stock tree below reached the lane 0 TX leaf
       at about 348 ps at SS, and a gated southwest branch at 376 to 413 ps,
       over 350 ps. A scripted trunk with gated branches gave 84 ps of skew,
       over 80 ps.
     - medium
     - Scripted fishbone on M6 and M7 with ribs within about 30 µm of every
       leaf group, the tree builder on the rib nets only, and no clock gates on
       lane branches. Budget 200 ps for the fishbone and 110 ps for gate and
       leaf.
     - clk_core insertion to the lane 0 TX leaf and the lane 0 read clock, and
       skew, at SS (first clock-tree run)
   * - B3
     - The two 84 µm SRAMs north of lane 0 (y 35 to 119) overlapped schedule
       SRAM 0, flush with the north edge (y 93 to 135). Output 8's SRAM had no
       place, and side-by-side macros put pins against obstructions.
     - medium
     - West column face to face around a 15 µm channel, flush with the north
       edge. The nine schedule SRAMs east of it as four mirrored pairs and one
       single, each pair on a shared 14 µm channel.
     - macro placement, check_placement and the CI floorplan check, then
       global-route overflow at the channel mouths (first placed run)
   * - B4
     - The fakeram Liberty views add 1.345 pJ per clock edge, about 2.9 mW per
       running clock pin. An elastic-buffer macro with two running clocks draws
       about 7.7 mW in 234 µm², a hot spot for the 3% IR limit.
     - medium
     - The limits keep the stated figures and signoff adds the clock energy.
       Schedule SRAM clocks are gated, and the elastic-buffer macros get extra
       straps.
     - early power and IR on the placed design, with macro power, IR drop and
       worst node (first placed run)
   * - B5
     - SRAM inputs need 50 ps of hold (55 ps with the typical-view derate)
       against about 47 ps of clock-to-output at FF, so about 2,000 SRAM pins
       needed a hold buffer each, and scan shift about 2,800 more.
     - low
     - SRAM clock pins tapped 20 to 25 ps ahead of the register leaves. Hold
       buffers are in the size estimate.
     - hold at FF on SRAM inputs and the hold-buffer count (first clock-tree
       run)

Review runs
-----------

The layout runs named above were made on the first routed design (run 7 in the
run records), again on run 8, the first ``make signoff`` from an empty
build, on run 9, on run 12, the first release run, and on run 14, the second. Each result is given with its
figure, and what misses is listed among the open items.

.. list-table::
   :header-rows: 1
   :widths: 7 38 55

   * - finding
     - run
     - result
   * - B1
     - per-lane TX timing at SS and FF, sign-off's output checks and
       scripts/measure_lanes.tcl, one corner a session
     - met: every pin meets sign-off's window, by 3.7 ps at SS at least
       (run 14; run 12: 4.1 ps; run 9: one pin -0.3 ps; run 8: -40.1 ps on 269
       pins); pin skew -48.3 to +26.3 ps at SS and -26.4 to +15.3 ps at FF,
       within ±60 ps on every lane
   * - B2
     - clk_core insertion and skew at SS, scripts/measure_clock.tcl
     - met: 328.5 ps against 350 ps at circuit-table registers, skew 64.7 ps
       against 80 ps (run 14, with the TX roots off the rib nets; run 12:
       351.6 and 77.0 ps; run 9: 344.3 and 84.7 ps; run 8: 370.6 and 121.0 ps)
   * - B3
     - global-route overflow, the channel mouths included
     - met: overflow 0 on every layer, 22.7% usage (run 14; 22.8% in runs 9 and 12); detailed
       route and sign-off's routing and DRC checks with no violation (run 8
       had one M3 corner-spacing marker)
   * - B4
     - power and static IR drop with the bump feed points
     - met: 119.0 mW at SS; drop 1.58% on VDD and 1.99% on VSS against 3%,
       with each bump fed over an assumed 16 µm pad (runs 12 and 14; run 8: 6.1% and
       7.8% with the first grid)
   * - B5
     - SRAM input hold at FF and the hold-buffer count
     - met: hold +4.0 ps at FF at least in both modes, with 2,673 hold
       buffers after the clock tree and 145 after global route (run 14; run
       12: +1.7 ps with 2,562 and 166 and one flip-flop swapped to RVT on the
       routed database). Run 8 had 48 endpoints missing at FF, by up to 14.2 ps

The review also recomputed and found sound the SRAM sizes and paging, the
buffer bandwidth by alternation, the DDR word format, CRC and mark in one
framer stage, the 7-cycle latency, the crossbar and select paths, the SRAM read
path, the RX window and tree, the port budgets, the south pin pitch, and the
area and core outline. The first synthesis later came out at about 1.45 times
the planned size, and the core outline was set again from it (Cell switch
specification, section Size).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 33 19

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A lane read one cell in every slot, the guard slot included. Its read
       comes at least 9 cycles after the slot start, and even without link
       delay the cell of slot k is read in slot k + 2. Local slot 1023 took the
       cell sent in slot 1021, which no output forwards, and the upstream guard
       cell took local slot 1.
     - high
     - No lane reads in local slot 1023, and the upstream guard cell leaves the
       buffer without a slot. The interface gives the sent-slot to read-slot
       mapping.
     - bench run test=ppm
   * - 2
     - With clk_core 100 ppm fast, one missing strobe let the next arrive 2.14
       cycles late, outside the one-cycle window. Each later strobe was further
       off, the grid moved a whole slot in about ten intervals, and only a core
       reset restored it.
     - high
     - The window is centred on the residual not yet removed by guard slots
       and widens by one cycle per missed interval up to 4 cycles. The error is
       removed one cycle per guard slot, and after 4 intervals without an
       accepted strobe the timer acquires slot 0 again. Every acquisition drops
       the alignment of every lane. Each event is counted.
     - bench run test=strobe
   * - 3
     - A lane aligned on the first slot start 3 cycles after the mark became
       visible. After a reset of the lane, one more cycle of synchronizer delay
       or guard correction moved it to the next slot, and every cell from the
       lane met the next slot's entries.
     - high
     - A programmed read slot per lane. Auto mode only measures, and a mark
       that is not visible in time for the programmed slot is counted as an
       alignment error.
     - bench runs test=align and test=resets
   * - 4
     - rx_rst_n3 alone cleared the clk_core reset synchronizer of elastic
       buffer 3 at any point in the cycle, so the read pointer, alignment state
       and idle flag could change inside their setup window, and the running
       crossbar, framers and receive buffer could see different values in the
       next cycle.
     - high
     - Two ordinary flip-flops after each of the lane's reset synchronizers, in
       both domains. The lane reset then asserts and releases on a clock edge.
     - bench run test=resets, and the clock-domain crossing check
   * - 5
     - A line error that set the start bit inside a cell opened an extra buffer
       entry. Every later cell was read a slot late until the next interval
       mark, and correction waited for the next guard cell. About 2,000 good
       cells were misdelivered.
     - high
     - Once delineated, the lane counts 8 words per cell and ignores start bits
       elsewhere. Only the upstream guard cell may be 7 to 9 words, and 4
       consecutive bad cells drop delineation.
     - bench run test=framing
   * - 6
     - A schedule write held by a pending commit stayed in the core through a
       management reset. At the boundary the core finished it and raised its
       acknowledge, which the management side took for the next write, so that
       write was acknowledged and never done.
     - medium
     - The core copies address and data on acceptance. If the request falls
       before the acknowledge, a waiting access is cancelled and a started one
       finishes, without acknowledge. The management side then accepts a
       request only when the acknowledge level is low.
     - bench runs test=commit and test=resets
