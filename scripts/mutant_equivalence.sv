// Elastic buffer mutant proofs

// Clocks and resets of one lane
// Each clock toggles in every solver step unless it pauses, and a pause needs PAUSE_GAP steps without
// one, so the two clocks drift apart by half a period at most that often. PAUSE_GAP of 0 lets both
// clocks run freely. Both resets are low from the first step, and a reset pin may rise only after
// RESET_CYCLES rising edges of clk_core and of rx_fclk since it fell. The RTL is clocked with core_edge and
// rx_edge, which are high in the steps that end in a rising edge.
module formal_environment #(
  parameter integer PAUSE_GAP = 64,
  parameter integer RESET_CYCLES = 12
) (
  input  wire core_pause,
  input  wire rx_pause,
  input  wire core_rst_n,
  input  wire rx_rst_n,
  output reg  clk_core,
  output reg  rx_fclk,
  output wire core_edge,
  output wire rx_edge,
  output wire [3:0] lane_low_core,
  output wire [3:0] lane_low_rx,
  output wire       counts_agree
);

  reg       clk_core_last = 1'b0;
  reg       rx_fclk_last = 1'b0;
  reg [7:0] since_pause = 8'd0;
  reg       core_rst_last = 1'b0;
  reg       rx_rst_last = 1'b0;
  reg [3:0] core_low_core = 4'd0;
  reg [3:0] core_low_rx = 4'd0;
  reg [3:0] rx_low_core = 4'd0;
  reg [3:0] rx_low_rx = 4'd0;
  wire      core_rise = clk_core & ~clk_core_last;
  wire      rx_rise = rx_fclk & ~rx_fclk_last;

  initial clk_core = 1'b0;
  initial rx_fclk = 1'b0;

  // Flag the steps that end in a rising edge
  assign core_edge = !clk_core && !core_pause;
  assign rx_edge = !rx_fclk && !rx_pause;

  // Limit pauses and reset pulses
  always @(*) begin
    if (since_pause < PAUSE_GAP) assume (!core_pause && !rx_pause);
    if (!core_rst_last && (core_low_core < RESET_CYCLES || core_low_rx < RESET_CYCLES)) assume (!core_rst_n);
    if (!rx_rst_last && (rx_low_core < RESET_CYCLES || rx_low_rx < RESET_CYCLES)) assume (!rx_rst_n);
  end

  // Toggle the clocks
  always @($global_clock) begin
    clk_core <= core_pause ? clk_core : !clk_core;
    rx_fclk <= rx_pause ? rx_fclk : !rx_fclk;
    clk_core_last <= clk_core;
    rx_fclk_last <= rx_fclk;
    if (core_pause || rx_pause) begin
      since_pause <= 8'd0;
    end else if (since_pause < PAUSE_GAP) begin
      since_pause <= since_pause + 8'd1;
    end
  end

  // Count clock edges while each reset is low
  always @($global_clock) begin
    core_rst_last <= core_rst_n;
    rx_rst_last <= rx_rst_n;
    if (core_rst_n) begin
      core_low_core <= 4'd0;
      core_low_rx <= 4'd0;
    end else begin
      if (core_rise && core_low_core != 4'hf) core_low_core <= core_low_core + 4'd1;
      if (rx_rise && core_low_rx != 4'hf) core_low_rx <= core_low_rx + 4'd1;
    end
    if (rx_rst_n) begin
      rx_low_core <= 4'd0;
      rx_low_rx <= 4'd0;
    end else begin
      if (core_rise && rx_low_core != 4'hf) rx_low_core <= rx_low_core + 4'd1;
      if (rx_rise && rx_low_rx != 4'hf) rx_low_rx <= rx_low_rx + 4'd1;
    end
  end

  // Count clock edges while either reset holds the lane
  // The lane has been held at least as long as each reset pin that is still low.
  wire [3:0] core_pin_core = core_rst_n ? 4'd0 : core_low_core;
  wire [3:0] core_pin_rx = core_rst_n ? 4'd0 : core_low_rx;
  wire [3:0] rx_pin_core = rx_rst_n ? 4'd0 : rx_low_core;
  wire [3:0] rx_pin_rx = rx_rst_n ? 4'd0 : rx_low_rx;

  assign lane_low_core = core_pin_core > rx_pin_core ? core_pin_core : rx_pin_core;
  assign lane_low_rx = core_pin_rx > rx_pin_rx ? core_pin_rx : rx_pin_rx;

  // Tell whether the edge counts of each pin differ by one at most, which is what the pauses allow
  assign counts_agree = core_low_core - core_low_rx + 4'd1 <= 4'd2 && rx_low_core - rx_low_rx + 4'd1 <= 4'd2;

endmodule

// Slot grid as the top level builds it
module formal_slot_grid (
  input  wire       clk_core,
  input  wire       core_rst_n,
  input  wire       interval_start,
  output wire       core_reset,
  output wire [9:0] slot,
  output wire       slot_start,
  output wire       slot_end,
  output wire       guard,
  output wire       realign,
  output wire [3:0] slot_cycle,
  output wire [3:0] guard_last
);

  wire core_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_sync_n)
  );

  assign core_reset = ~core_rst_sync_n;

  slot_timer u_slot_timer (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .interval_start  (interval_start),
    .commit_req      (1'b0),
    .slot            (slot),
    .slot_cycle      (slot_cycle),
    .slot_start      (slot_start),
    .slot_end        (slot_end),
    .guard           (guard),
    .page            (),
    .fetch_page      (),
    .locked          (),
    .commit_pending  (),
    .missed_event    (),
    .outside_event   (),
    .reacquire_event (),
    .acquire_event   (realign),
    .guard_last      (guard_last)
  );

endmodule

// Original and mutant lanes side by side
// With REDUCTION set to 1, the original lane is assumed never to reach a read point at which the
// mutant of elastic_buffer.sv line 253 would decide otherwise. elastic_buffer_grid and lemma 7 of
// elastic_buffer_lane together prove that this never happens.
module elastic_buffer_equivalence #(
  parameter integer REDUCTION = 0
) (
  input wire       core_pause,
  input wire       rx_pause,
  input wire       core_rst_n,
  input wire       rx_rst_n,
  input wire       rx_data_bit,
  input wire [1:0] rx_frame,
  input wire       interval_start,
  input wire       programmed,
  input wire [9:0] read_slot
);

  wire       clk_core;
  wire       rx_fclk;
  wire       core_reset;
  wire [9:0] slot;
  wire       slot_start;
  wire       slot_end;
  wire       guard;
  wire       realign;

  // Clock the lanes with the edge flags of the environment
  formal_environment u_environment (
    .core_pause    (core_pause),
    .rx_pause      (rx_pause),
    .core_rst_n    (core_rst_n),
    .rx_rst_n      (rx_rst_n),
    .clk_core      (),
    .rx_fclk       (),
    .core_edge     (clk_core),
    .rx_edge       (rx_fclk),
    .lane_low_core (),
    .lane_low_rx   (),
    .counts_agree  ()
  );

  formal_slot_grid u_grid (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .interval_start (interval_start),
    .core_reset     (core_reset),
    .slot           (slot),
    .slot_start     (slot_start),
    .slot_end       (slot_end),
    .guard          (guard),
    .realign        (realign),
    .slot_cycle     (),
    .guard_last     ()
  );

  // Carry one data bit on each beat
  // No data bit steers control, so every other bit of the word behaves exactly like these two.
  wire [31:0] rx_data = {31'd0, rx_data_bit};

  // Original lane
  wire        original_rx_reset;
  wire        original_wr_valid;
  wire        original_wr_first;
  wire [2:0]  original_wr_index;
  wire [63:0] original_wr_word;
  wire        original_wr_idle;
  wire        original_wr_mark;
  wire        original_wr_guard;
  wire        original_delineated;
  wire        original_framing_toggle;
  wire        original_cell_open;
  wire [63:0] original_out_data;
  wire        original_out_start;
  wire        original_out_idle;
  wire        original_status_delineated;
  wire        original_status_aligned;
  wire [9:0]  original_status_measured_slot;
  wire        original_framing_error_event;
  wire        original_slip_event;
  wire        original_align_error_event;
  wire        original_overflow_event;
  wire        original_read_point;
  wire        original_head_visible;
  wire        original_head_mark;
  wire        original_head_guard;
  wire [9:0]  original_upstream_slot;
  wire        original_next_measured;
  wire        original_full;
  wire        original_write_enable;
  wire [2:0]  original_write_entry;
  wire [2:0]  original_write_index;
  wire        original_read_enable;
  wire [2:0]  original_read_entry;
  wire [2:0]  original_read_word;
  wire [63:0] original_write_data;

  lane_rx u_original_lane_rx (
    .rx_fclk              (rx_fclk),
    .rx_reset             (original_rx_reset),
    .rx_data              (rx_data),
    .rx_frame             (rx_frame),
    .wr_valid             (original_wr_valid),
    .wr_first             (original_wr_first),
    .wr_index             (original_wr_index),
    .wr_word              (original_wr_word),
    .wr_idle              (original_wr_idle),
    .wr_mark              (original_wr_mark),
    .wr_guard             (original_wr_guard),
    .delineated           (original_delineated),
    .framing_error_toggle (original_framing_toggle),
    .cell_open            (original_cell_open)
  );

  elastic_buffer u_original (
    .rx_fclk              (rx_fclk),
    .rx_rst_n             (rx_rst_n),
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .test_mode            (1'b0),
    .rx_reset             (original_rx_reset),
    .wr_valid             (original_wr_valid),
    .wr_first             (original_wr_first),
    .wr_index             (original_wr_index),
    .wr_word              (original_wr_word),
    .wr_idle              (original_wr_idle),
    .wr_mark              (original_wr_mark),
    .wr_guard             (original_wr_guard),
    .delineated           (original_delineated),
    .framing_error_toggle (original_framing_toggle),
    .cell_open            (original_cell_open),
    .slot                 (slot),
    .slot_start           (slot_start),
    .slot_end             (slot_end),
    .guard                (guard),
    .realign              (realign),
    .programmed           (programmed),
    .read_slot            (read_slot),
    .out_data             (original_out_data),
    .out_start            (original_out_start),
    .out_idle             (original_out_idle),
    .status_delineated    (original_status_delineated),
    .status_aligned       (original_status_aligned),
    .status_measured_slot (original_status_measured_slot),
    .framing_error_event  (original_framing_error_event),
    .slip_event           (original_slip_event),
    .align_error_event    (original_align_error_event),
    .overflow_event       (original_overflow_event),
    .read_point           (original_read_point),
    .head_visible         (original_head_visible),
    .head_mark            (original_head_mark),
    .head_guard           (original_head_guard),
    .upstream_slot        (original_upstream_slot),
    .next_measured        (original_next_measured),
    .full                 (original_full),
    .write_enable         (original_write_enable),
    .write_entry          (original_write_entry),
    .write_index          (original_write_index),
    .read_enable          (original_read_enable),
    .read_entry           (original_read_entry),
    .read_word            (original_read_word),
    .write_data           (original_write_data)
  );

  // Mutant lane
  wire        mutant_rx_reset;
  wire        mutant_wr_valid;
  wire        mutant_wr_first;
  wire [2:0]  mutant_wr_index;
  wire [63:0] mutant_wr_word;
  wire        mutant_wr_idle;
  wire        mutant_wr_mark;
  wire        mutant_wr_guard;
  wire        mutant_delineated;
  wire        mutant_framing_toggle;
  wire        mutant_cell_open;
  wire [63:0] mutant_out_data;
  wire        mutant_write_enable;
  wire [2:0]  mutant_write_entry;
  wire [2:0]  mutant_write_index;
  wire [63:0] mutant_write_data;
  wire        mutant_read_enable;
  wire [2:0]  mutant_read_entry;
  wire [2:0]  mutant_read_word;
  wire        mutant_out_start;
  wire        mutant_out_idle;
  wire        mutant_status_delineated;
  wire        mutant_status_aligned;
  wire [9:0]  mutant_status_measured_slot;
  wire        mutant_framing_error_event;
  wire        mutant_slip_event;
  wire        mutant_align_error_event;
  wire        mutant_overflow_event;

  lane_rx u_mutant_lane_rx (
    .rx_fclk              (rx_fclk),
    .rx_reset             (mutant_rx_reset),
    .rx_data              (rx_data),
    .rx_frame             (rx_frame),
    .wr_valid             (mutant_wr_valid),
    .wr_first             (mutant_wr_first),
    .wr_index             (mutant_wr_index),
    .wr_word              (mutant_wr_word),
    .wr_idle              (mutant_wr_idle),
    .wr_mark              (mutant_wr_mark),
    .wr_guard             (mutant_wr_guard),
    .delineated           (mutant_delineated),
    .framing_error_toggle (mutant_framing_toggle),
    .cell_open            (mutant_cell_open)
  );

  elastic_buffer_mutant u_mutant (
    .rx_fclk              (rx_fclk),
    .rx_rst_n             (rx_rst_n),
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .test_mode            (1'b0),
    .rx_reset             (mutant_rx_reset),
    .wr_valid             (mutant_wr_valid),
    .wr_first             (mutant_wr_first),
    .wr_index             (mutant_wr_index),
    .wr_word              (mutant_wr_word),
    .wr_idle              (mutant_wr_idle),
    .wr_mark              (mutant_wr_mark),
    .wr_guard             (mutant_wr_guard),
    .delineated           (mutant_delineated),
    .framing_error_toggle (mutant_framing_toggle),
    .cell_open            (mutant_cell_open),
    .slot                 (slot),
    .slot_start           (slot_start),
    .slot_end             (slot_end),
    .guard                (guard),
    .realign              (realign),
    .programmed           (programmed),
    .read_slot            (read_slot),
    .out_data             (mutant_out_data),
    .out_start            (mutant_out_start),
    .out_idle             (mutant_out_idle),
    .status_delineated    (mutant_status_delineated),
    .status_aligned       (mutant_status_aligned),
    .status_measured_slot (mutant_status_measured_slot),
    .framing_error_event  (mutant_framing_error_event),
    .slip_event           (mutant_slip_event),
    .align_error_event    (mutant_align_error_event),
    .overflow_event       (mutant_overflow_event),
    .write_enable         (mutant_write_enable),
    .write_entry          (mutant_write_entry),
    .write_index          (mutant_write_index),
    .write_data           (mutant_write_data),
    .read_enable          (mutant_read_enable),
    .read_entry           (mutant_read_entry),
    .read_word            (mutant_read_word)
  );

  // Exclude the marked cell read outside the measured slot
  wire marked_read_elsewhere = original_read_point & original_status_aligned & original_head_visible
                             & original_head_mark & ~original_head_guard
                             & (original_upstream_slot == 10'd0) & ~original_next_measured;

  // Follow the write enable of mutant 24 from the original lane
  reg stale_accepted = 1'b0;
  reg stale_write_enable = 1'b0;

  always @(posedge rx_fclk) begin
    if (original_rx_reset) begin
      stale_accepted <= 1'b0;
      stale_write_enable <= 1'b0;
    end else begin
      if (original_wr_valid && original_wr_first) stale_accepted <= 1'b1;
      stale_write_enable <= original_wr_valid && (original_wr_first ? !original_full : stale_accepted);
    end
  end

  always @(*) begin
    if (REDUCTION == 1) assume (!marked_read_elsewhere);
  end

  // Compare every output in every step
  // With REDUCTION set to 3, the read data of the register files are left out. Their ports are compared
  // instead, and the write enable of the mutant must be the one that the stale words of elastic_buffer_lane
  // follow, high wherever the original's is. elastic_buffer_register_files proves that the read data then
  // agree.
  wire ports_equal = mutant_write_enable == stale_write_enable
                   && (mutant_write_enable || !original_write_enable)
                   && original_write_entry == mutant_write_entry
                   && original_write_index == mutant_write_index
                   && original_write_data == mutant_write_data
                   && original_read_enable == mutant_read_enable
                   && original_read_entry == mutant_read_entry
                   && original_read_word == mutant_read_word;
  wire outputs_equal = original_rx_reset == mutant_rx_reset
                     && (REDUCTION == 3 ? ports_equal : original_out_data == mutant_out_data)
                     && original_out_start == mutant_out_start
                     && original_out_idle == mutant_out_idle
                     && original_status_delineated == mutant_status_delineated
                     && original_status_aligned == mutant_status_aligned
                     && original_status_measured_slot == mutant_status_measured_slot
                     && original_framing_error_event == mutant_framing_error_event
                     && original_slip_event == mutant_slip_event
                     && original_align_error_event == mutant_align_error_event
                     && original_overflow_event == mutant_overflow_event;

  always @(*) begin
    assert (outputs_equal);
  end

endmodule

// Read points against the slot grid
// A mutant of elastic_buffer.sv line 253 changes an output only if the original lane, while aligned, meets
// a read point at which the head is a marked data cell, the upstream slot counter is 0 after a guard cell,
// and the slot is not the measured one. This module proves that this never happens, given that an aligned
// lane skips a guard cell only with the counter at 1023, which is lemma 7 of elastic_buffer_lane. Only clk_core
// logic takes part. The head flags and the overflow event are cut free by the proof script, so they may take
// any value in any cycle.
module elastic_buffer_grid (
  input wire       clk_core,
  input wire       core_rst_n,
  input wire       rx_rst_n,
  input wire       interval_start,
  input wire       programmed,
  input wire [9:0] read_slot
);

  wire       core_reset;
  wire [9:0] slot;
  wire       slot_start;
  wire       slot_end;
  wire       guard;
  wire       realign;
  wire [3:0] slot_cycle;
  wire [3:0] guard_last;

  formal_slot_grid u_grid (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .interval_start (interval_start),
    .core_reset     (core_reset),
    .slot           (slot),
    .slot_start     (slot_start),
    .slot_end       (slot_end),
    .guard          (guard),
    .realign        (realign),
    .slot_cycle     (slot_cycle),
    .guard_last     (guard_last)
  );

  wire       aligned;
  wire [9:0] measured;
  wire       read_point;
  wire       head_visible;
  wire       head_mark;
  wire       head_guard;
  wire [9:0] upstream_slot;
  wire       next_measured;
  wire [9:0] next_slot;
  wire       next_guard;
  wire       read_reset;
  wire       read_reset_early;

  elastic_buffer u_buffer (
    .rx_fclk              (1'b0),
    .rx_rst_n             (rx_rst_n),
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .test_mode            (1'b0),
    .rx_reset             (),
    .wr_valid             (1'b0),
    .wr_first             (1'b0),
    .wr_index             (3'd0),
    .wr_word              (64'd0),
    .wr_idle              (1'b0),
    .wr_mark              (1'b0),
    .wr_guard             (1'b0),
    .delineated           (1'b0),
    .framing_error_toggle (1'b0),
    .cell_open            (1'b0),
    .slot                 (slot),
    .slot_start           (slot_start),
    .slot_end             (slot_end),
    .guard                (guard),
    .realign              (realign),
    .programmed           (programmed),
    .read_slot            (read_slot),
    .out_data             (),
    .out_start            (),
    .out_idle             (),
    .status_delineated    (),
    .status_aligned       (aligned),
    .status_measured_slot (measured),
    .framing_error_event  (),
    .slip_event           (),
    .align_error_event    (),
    .overflow_event       (),
    .read_point           (read_point),
    .head_visible         (head_visible),
    .head_mark            (head_mark),
    .head_guard           (head_guard),
    .upstream_slot        (upstream_slot),
    .next_measured        (next_measured),
    .next_slot            (next_slot),
    .next_guard           (next_guard),
    .read_reset           (read_reset),
    .read_reset_early     (read_reset_early)
  );

  // Note a moved grid until the lane has left alignment
  reg disturbed = 1'b0;

  always @(posedge clk_core) begin
    disturbed <= core_reset | realign | disturbed & aligned;
  end

  // Relate the next read point to the measured slot
  // Read points skip the guard slot, so they step through the 1,023 other slots in turn.
  wire [9:0]  target = (slot == 10'd1022 || slot == 10'd1023) ? 10'd0 : slot + 10'd1;
  wire [10:0] sum = {1'b0, measured} + {1'b0, upstream_slot};
  wire [10:0] wrapped = (sum >= 11'd1023) ? sum - 11'd1023 : sum;

  wire marked_read_elsewhere = read_point & aligned & head_visible & head_mark & ~head_guard
                             & (upstream_slot == 10'd0) & ~next_measured;

  always @(*) begin
    if (aligned && head_visible && head_guard) assume (upstream_slot == 10'd1023);

    assert (!marked_read_elsewhere);
    if (aligned && !disturbed && !realign) assert (target == wrapped[9:0]);
    if (disturbed && aligned) assert (read_reset_early || read_reset);
    assert (measured != 10'd1023);

    // Slot timer and the buffer's slot pipeline
    if (slot_end) assert (next_slot == slot + 10'd1 && next_guard == (slot == 10'd1022));
    if (slot_cycle != 4'd0) assert (next_slot == slot + 10'd1 && next_guard == (slot == 10'd1022));
    if (slot_end) assert (slot_cycle >= 4'd6);
    assert (slot_cycle <= guard_last || slot_cycle <= 4'd7);
    assert (guard_last >= 4'd6 && guard_last <= 4'd8 || guard_last == 4'd0 && core_reset && slot_cycle == 4'd0 && !slot_end);
    if (aligned && slot_end) assert (next_measured == (next_slot == measured));
    if (aligned && slot_cycle >= 4'd2) assert (next_measured == (next_slot == measured));
  end

endmodule


// Two register files with the same ports, one written also where only mutant 24 writes
// A word is stale from a write of the second file alone until both write it again. If no stale word is ever
// read, both files give the same read data. The clocks are free, and one data bit stands for all 64, because
// every bit of a word is written and read alike.
module elastic_buffer_register_files (
  input wire       wclk,
  input wire       rclk,
  input wire       wen,
  input wire       wen_extra,
  input wire [5:0] waddr,
  input wire       wdata,
  input wire       ren,
  input wire [5:0] raddr
);

  wire [63:0] original_rdata;
  wire [63:0] mutant_rdata;
  reg  [63:0] stale = 64'd0;

  regfile_64x64 u_original (
    .wclk  (wclk),
    .wen   (wen),
    .waddr (waddr),
    .wdata ({63'd0, wdata}),
    .rclk  (rclk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (original_rdata)
  );

  regfile_64x64 u_mutant (
    .wclk  (wclk),
    .wen   (wen | wen_extra),
    .waddr (waddr),
    .wdata ({63'd0, wdata}),
    .rclk  (rclk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (mutant_rdata)
  );

  always @(posedge wclk) begin
    if (wen) begin
      stale[waddr] <= 1'b0;
    end else if (wen_extra) begin
      stale[waddr] <= 1'b1;
    end
  end

  always @(*) begin
    assume (!(ren && stale[raddr]));
    assert (original_rdata == mutant_rdata);
  end

endmodule

// One lane against its own invariants
// Each LEMMA asserts one group of invariants and assumes the groups with lower numbers, which are proved the
// same way, so no proof rests on itself. The slot grid is left free, so read points may come in any cycle.
//   1  resets clear both sides within a bounded number of edges, and a delineated cell ends in time
//   2  Gray pointers and their synchronized copies outside reset
//   3  a dropped cell leaves a gap that the read side sees before any later cell is visible
//   4  the newest entry, into which mutant 24 writes a dropped cell, is not read before it is taken again
//   5  a word that mutant 24 overwrote is written again before its entry is read
//   6  no word that only mutant 24 wrote is read
//   7  an aligned lane meets a guard cell at the head only with its upstream slot counter at 1023
module elastic_buffer_lane #(
  parameter integer LEMMA = 1
) (
  input wire       core_pause,
  input wire       rx_pause,
  input wire       core_rst_n,
  input wire       rx_rst_n,
  input wire [1:0] rx_frame,
  input wire [9:0] slot,
  input wire       slot_start,
  input wire       slot_end,
  input wire       realign,
  input wire       programmed,
  input wire [9:0] read_slot
);

  // Clock the lane with the edge flags of the environment
  wire       clk_core;
  wire       rx_fclk;
  wire [3:0] lane_low_core;
  wire [3:0] lane_low_rx;
  wire       counts_agree;

  formal_environment u_environment (
    .core_pause    (core_pause),
    .rx_pause      (rx_pause),
    .core_rst_n    (core_rst_n),
    .rx_rst_n      (rx_rst_n),
    .clk_core      (),
    .rx_fclk       (),
    .core_edge     (clk_core),
    .rx_edge       (rx_fclk),
    .lane_low_core (lane_low_core),
    .lane_low_rx   (lane_low_rx),
    .counts_agree  (counts_agree)
  );

  // Lane
  wire        rx_reset;
  wire        wr_valid;
  wire        wr_first;
  wire [2:0]  wr_index;
  wire [63:0] wr_word;
  wire        wr_idle;
  wire        wr_mark;
  wire        wr_guard;
  wire        delineated;
  wire        framing_toggle;
  wire        cell_open;
  wire [3:0]  position;
  wire [9:0]  lane_slot;
  wire        lane_acquire;
  wire        full;
  wire        accept;
  wire        drop;
  wire        cell_accepted;
  wire        write_enable;
  wire        write_first;
  wire [2:0]  write_count;
  wire [3:0]  write_gray;
  wire [3:0]  write_gray_synced;
  wire [2:0]  write_entry;
  wire [2:0]  write_index;
  wire [7:0]  entry_mark;
  wire [7:0]  entry_guard;
  wire        read_enable;
  wire [2:0]  read_entry;
  wire [2:0]  read_word;
  wire        read_cell;
  wire        pop;
  wire [2:0]  read_count;
  wire [3:0]  read_gray;
  wire [3:0]  read_gray_synced;
  wire        head_visible;
  wire        head_mark;
  wire        head_guard;
  wire [9:0]  upstream_slot;
  wire        aligned;
  wire        flush;
  wire        rx_reset_request;
  wire        read_reset;
  wire        overflow_toggle;
  wire        overflow_synced;
  wire        overflow_last;

  lane_rx u_lane_rx (
    .rx_fclk              (rx_fclk),
    .rx_reset             (rx_reset),
    .rx_data              (32'd0),
    .rx_frame             (rx_frame),
    .wr_valid             (wr_valid),
    .wr_first             (wr_first),
    .wr_index             (wr_index),
    .wr_word              (wr_word),
    .wr_idle              (wr_idle),
    .wr_mark              (wr_mark),
    .wr_guard             (wr_guard),
    .delineated           (delineated),
    .framing_error_toggle (framing_toggle),
    .cell_open            (cell_open),
    .position             (position),
    .upstream_slot        (lane_slot),
    .acquire              (lane_acquire)
  );

  elastic_buffer u_buffer (
    .rx_fclk              (rx_fclk),
    .rx_rst_n             (rx_rst_n),
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .test_mode            (1'b0),
    .rx_reset             (rx_reset),
    .wr_valid             (wr_valid),
    .wr_first             (wr_first),
    .wr_index             (wr_index),
    .wr_word              (wr_word),
    .wr_idle              (wr_idle),
    .wr_mark              (wr_mark),
    .wr_guard             (wr_guard),
    .delineated           (delineated),
    .framing_error_toggle (framing_toggle),
    .cell_open            (cell_open),
    .slot                 (slot),
    .slot_start           (slot_start),
    .slot_end             (slot_end),
    .guard                (1'b0),
    .realign              (realign),
    .programmed           (programmed),
    .read_slot            (read_slot),
    .out_data             (),
    .out_start            (),
    .out_idle             (),
    .status_delineated    (),
    .status_aligned       (aligned),
    .status_measured_slot (),
    .framing_error_event  (),
    .slip_event           (),
    .align_error_event    (),
    .overflow_event       (),
    .full                 (full),
    .accept               (accept),
    .drop                 (drop),
    .cell_accepted        (cell_accepted),
    .write_enable         (write_enable),
    .write_first          (write_first),
    .write_count          (write_count),
    .write_gray           (write_gray),
    .write_gray_synced    (write_gray_synced),
    .write_entry          (write_entry),
    .write_index          (write_index),
    .entry_mark           (entry_mark),
    .entry_guard          (entry_guard),
    .read_enable          (read_enable),
    .read_entry           (read_entry),
    .read_word            (read_word),
    .read_cell            (read_cell),
    .pop                  (pop),
    .read_count           (read_count),
    .read_gray            (read_gray),
    .read_gray_synced     (read_gray_synced),
    .head_visible         (head_visible),
    .head_mark            (head_mark),
    .head_guard           (head_guard),
    .upstream_slot        (upstream_slot),
    .flush                (flush),
    .rx_reset_request     (rx_reset_request),
    .read_reset           (read_reset),
    .overflow_toggle      (overflow_toggle),
    .overflow_synced      (overflow_synced),
    .overflow_last        (overflow_last)
  );

  // Pointers in binary
  function [3:0] binary(input [3:0] gray);
    binary = {gray[3], gray[3] ^ gray[2], gray[3] ^ gray[2] ^ gray[1], gray[3] ^ gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  wire [3:0] write_pointer = {write_gray[3], write_count};
  wire [3:0] read_pointer = {read_gray[3], read_count};
  wire [3:0] write_seen = binary(write_gray_synced);
  wire [3:0] read_seen = binary(read_gray_synced);
  wire [3:0] occupancy = write_pointer - read_pointer;
  wire       settled = !rx_reset_request && !read_reset;

  // Note whether a cell was taken since the write side left reset
  reg taken = 1'b0;

  always @(posedge rx_fclk) begin
    if (rx_reset) begin
      taken <= 1'b0;
    end else if (accept) begin
      taken <= 1'b1;
    end
  end

  // Follow the gap of a dropped cell until the read side has seen the overflow
  // These flags are set on a rising edge of rx_fclk and cleared on one of clk_core, so they step with the solver.
  reg        gap = 1'b0;
  reg  [3:0] gap_pointer = 4'd0;
  wire       overflow_seen = overflow_synced ^ overflow_last;

  always @($global_clock) begin
    if (rx_fclk && !rx_reset && drop) begin
      gap <= 1'b1;
      gap_pointer <= write_pointer;
    end else if (clk_core && (read_reset || overflow_seen)) begin
      gap <= 1'b0;
    end
  end

  // Follow the write enable of mutant 24
  // One word of the register file, chosen freely, stands for all of them.
  (* anyconst *) reg [2:0] watched_entry;
  (* anyconst *) reg [2:0] watched_word;
  reg  mutant_accepted = 1'b0;
  reg  mutant_write_enable = 1'b0;
  reg  stale = 1'b0;
  wire watched_write = {write_entry, write_index} == {watched_entry, watched_word};
  wire watched_read = read_enable && {read_entry, read_word} == {watched_entry, watched_word};

  always @(posedge rx_fclk) begin
    if (rx_reset) begin
      mutant_accepted <= 1'b0;
      mutant_write_enable <= 1'b0;
    end else begin
      if (wr_valid && wr_first) mutant_accepted <= 1'b1;
      mutant_write_enable <= wr_valid && (wr_first ? !full : mutant_accepted);
    end
    if (watched_write && write_enable) begin
      stale <= 1'b0;
    end else if (watched_write && mutant_write_enable) begin
      stale <= 1'b1;
    end
  end

  // Keep the watched entry from the read side after a drop, and the word until it is written again
  // The entry is doomed from the drop until it is taken again, and the word is then fresh until it is written.
  // Once both sides are in reset with their pointers cleared and no read of the entry left, a fresh word is
  // kept like a doomed one, because the entry must be taken again before it can be read.
  reg  doomed = 1'b0;
  reg  fresh = 1'b0;
  reg  held = 1'b0;
  reg  [3:0] dropped = 4'd0;
  reg  [3:0] age = 4'd0;
  wire [3:0] ahead = dropped - read_pointer;
  wire [2:0] distance = watched_entry - read_count;
  wire       watched_taken = !rx_reset && accept && write_count == watched_entry;
  wire       lane_cleared = read_reset && rx_reset && read_pointer == 4'd0 && write_pointer == 4'd0 && write_seen == 4'd0
                         && !aligned && !(read_enable && read_entry == watched_entry);

  always @($global_clock) begin
    if (lane_cleared) begin
      doomed <= doomed || fresh;
      fresh <= 1'b0;
    end else if (rx_fclk) begin
      if (!rx_reset && drop && write_entry == watched_entry) begin
        doomed <= 1'b1;
      end else if (watched_taken) begin
        doomed <= 1'b0;
      end
      if (watched_taken && (doomed || fresh)) begin
        fresh <= 1'b1;
      end else if (watched_write && write_enable) begin
        fresh <= 1'b0;
      end
    end
  end

  always @($global_clock) begin
    if (rx_fclk && !rx_reset && drop && write_entry == watched_entry) begin
      held <= 1'b1;
      dropped <= write_pointer - 4'd1;
    end else if (clk_core && (read_reset || pop && read_count == watched_entry)) begin
      held <= 1'b0;
    end
  end

  // Count rx_fclk edges since the entry was taken
  always @(posedge rx_fclk) begin
    if (watched_taken) begin
      age <= 4'd0;
    end else if (age != 4'hf) begin
      age <= age + 4'd1;
    end
  end

  // Number the cells as the lane receiver counts them
  reg  [9:0] cell_number [0:7];
  reg  [9:0] begun_before [0:7];
  reg  [9:0] accepted_before [0:7];
  reg  [9:0] last_begun = 10'd0;
  reg  [9:0] last_accepted = 10'd0;
  reg  [9:0] last_popped = 10'd0;
  wire [9:0] new_number = lane_acquire ? 10'd0 : lane_slot + 10'd1;
  integer    entry;

  initial begin
    for (entry = 0; entry < 8; entry = entry + 1) begin
      cell_number[entry] = 10'd1;
      begun_before[entry] = 10'd0;
      accepted_before[entry] = 10'd0;
    end
  end

  always @(posedge rx_fclk) begin
    if (accept) begin
      cell_number[write_count] <= new_number;
      begun_before[write_count] <= last_begun;
      accepted_before[write_count] <= last_accepted;
    end
    if (!rx_reset && wr_valid && wr_first) begin
      last_begun <= new_number;
    end
    if (!rx_reset && accept) begin
      last_accepted <= new_number;
    end
  end

  always @(posedge clk_core) begin
    if (!read_reset && pop) begin
      last_popped <= cell_number[read_count];
    end
  end

  // Lemma 1
  // The edge counts of the environment are one step behind the flip-flops, hence the margins.
  wire resets_hold = counts_agree
                  && (!delineated || position >= 4'd1 && position <= 4'd8 || position == 4'd9 && lane_slot == 10'd1023)
                  && (lane_low_rx < 4'd13 || rx_reset && write_pointer == 4'd0 && read_gray_synced == 4'd0 && !delineated)
                  && (lane_low_core < 4'd4 || read_reset && read_pointer == 4'd0 && write_gray_synced == 4'd0 && !aligned
                                              && !flush);

  // Lemma 2
  wire pointers_hold = binary(write_gray) == write_pointer && binary(read_gray) == read_pointer
                    && (!settled || write_seen - read_pointer <= occupancy
                                    && occupancy <= 4'd8
                                    && write_pointer - write_seen <= 4'd1
                                    && read_pointer - read_seen <= 4'd3
                                    && write_pointer - read_seen <= 4'd8);

  // Lemma 3
  wire drop_hold = (!gap || !settled || write_seen == gap_pointer && overflow_toggle != overflow_last
                                        && gap_pointer == write_pointer)
                && (rx_reset || !drop || write_entry == write_count - 3'd1 && !write_first)
                && (rx_reset || !drop || !settled || write_seen == write_pointer)
                && (!write_first || delineated && position == 4'd1)
                && (!taken || write_entry == write_count - {2'd0, !write_first})
                && (taken || write_pointer == 4'd0 && !write_first)
                && (taken || rx_reset_request || read_pointer == 4'd0 && read_gray_synced == 4'd0);

  // Lemma 4
  wire doomed_hold = !(doomed && read_enable && read_entry == watched_entry)
                  && !(doomed && read_cell && read_count == watched_entry)
                  && (!held || doomed && dropped[2:0] == watched_entry)
                  && (!doomed || held || !settled || {1'b0, distance} >= occupancy)
                  && (!held || !settled || ahead < occupancy)
                  && (!held || !settled || overflow_toggle != overflow_last || flush && ahead < write_seen - read_pointer);

  // Lemma 5
  wire fresh_hold = !(fresh && watched_read)
                 && (!fresh || rx_reset_request
                     || watched_word != 3'd7 && age <= {1'b0, watched_word}
                     || watched_word == 3'd7 && (age <= 4'd7 || entry_guard[watched_entry] && !entry_mark[watched_entry]))
                 && (!fresh || age > 4'd6 || write_entry == watched_entry && cell_accepted && delineated
                                             && position == age + 4'd1 && write_enable && write_index == age[2:0]
                                             && entry_guard[watched_entry] == (lane_slot == 10'd1023)
                                             && entry_mark[watched_entry] == (lane_slot == 10'd0))
                 && (!fresh || age != 4'd7 || entry_guard[watched_entry]
                     || write_entry == watched_entry && write_enable && write_index == 3'd7)
                 && (!fresh || !read_enable || read_entry != watched_entry || age <= 4'd7)
                 && (!entry_guard[watched_entry] || !entry_mark[watched_entry]);

  // Lemma 6
  wire stale_hold = !(watched_read && stale)
                 && (!stale || doomed || fresh)
                 && (write_entry != watched_entry || !(mutant_write_enable && !write_enable) || doomed)
                 && (write_entry != watched_entry || !(mutant_accepted && !cell_accepted) || doomed);

  // Lemma 7
  reg       numbering_hold;
  reg [2:0] place;

  always @(*) begin
    numbering_hold = !(aligned && head_visible && head_guard && upstream_slot != 10'd1023) && !(aligned && flush);
    if (settled) begin
      if (aligned && upstream_slot != last_popped + 10'd1) numbering_hold = 1'b0;
      if (aligned && head_visible && !head_mark && accepted_before[read_count] != last_popped) numbering_hold = 1'b0;
      if (aligned && occupancy == 4'd0 && !write_first && last_accepted != last_popped) numbering_hold = 1'b0;
      if (aligned && !gap && last_begun != last_accepted) numbering_hold = 1'b0;
      if (!gap && last_begun != last_accepted && !flush && occupancy != 4'd0) numbering_hold = 1'b0;
      if (taken && last_accepted != cell_number[write_entry]) numbering_hold = 1'b0;
      for (entry = 0; entry < 8; entry = entry + 1) begin
        place = entry[2:0] - read_count;
        if ({1'b0, place} < occupancy) begin
          if (entry_mark[entry] != (cell_number[entry] == 10'd0)) numbering_hold = 1'b0;
          if (entry_guard[entry] != (cell_number[entry] == 10'd1023)) numbering_hold = 1'b0;
          if (!entry_mark[entry] && cell_number[entry] != begun_before[entry] + 10'd1) numbering_hold = 1'b0;
          if (place != 3'd0 && accepted_before[entry] != cell_number[entry[2:0] - 3'd1]) numbering_hold = 1'b0;
          if (!entry_mark[entry] && begun_before[entry] != accepted_before[entry] && (aligned || place != 3'd0 && !flush)) begin
            numbering_hold = 1'b0;
          end
        end
      end
    end
  end

  // Prove one lemma on the lower ones
  always @(*) begin
    if (LEMMA == 1) assert (resets_hold);
    if (LEMMA == 2) assert (pointers_hold);
    if (LEMMA == 3) assert (drop_hold);
    if (LEMMA == 4) assert (doomed_hold);
    if (LEMMA == 5) assert (fresh_hold);
    if (LEMMA == 6) assert (stale_hold);
    if (LEMMA == 7) assert (numbering_hold);
    if (LEMMA > 1) assume (resets_hold);
    if (LEMMA > 2) assume (pointers_hold);
    if (LEMMA > 3) assume (drop_hold);
    if (LEMMA > 4) assume (doomed_hold);
    if (LEMMA > 5) assume (fresh_hold);
    if (LEMMA > 6) assume (stale_hold);
  end

endmodule
