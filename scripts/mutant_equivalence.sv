// Elastic buffer mutant proofs

// Clocks and resets of one lane
// Each clock toggles in every solver step unless it pauses, and a pause needs PAUSE_GAP steps without
// one, so the two clocks drift apart by half a period at most that often. PAUSE_GAP of 0 lets both
// clocks run freely. Both resets are low from the first step, and a reset pin may rise only after
// RESET_CYCLES rising edges of clk_core and of rx_fclk since it fell.
module formal_environment #(
  parameter integer PAUSE_GAP = 64,
  parameter integer RESET_CYCLES = 12
) (
  input  wire core_pause,
  input  wire rx_pause,
  input  wire core_rst_n,
  input  wire rx_rst_n,
  output reg  clk_core,
  output reg  rx_fclk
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
    end else if (since_pause != 8'hff) begin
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
// mutant of elastic_buffer.sv line 253 would decide otherwise. elastic_buffer_grid and
// elastic_buffer_guard together prove that this never happens.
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

  formal_environment u_environment (
    .core_pause (core_pause),
    .rx_pause   (rx_pause),
    .core_rst_n (core_rst_n),
    .rx_rst_n   (rx_rst_n),
    .clk_core   (clk_core),
    .rx_fclk    (rx_fclk)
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
    .next_measured        (original_next_measured)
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
    .overflow_event       (mutant_overflow_event)
  );

  // Exclude the marked cell read outside the measured slot
  wire marked_read_elsewhere = original_read_point & original_status_aligned & original_head_visible
                             & original_head_mark & ~original_head_guard
                             & (original_upstream_slot == 10'd0) & ~original_next_measured;

  always @(*) begin
    if (REDUCTION == 1) assume (!marked_read_elsewhere);
  end

  // Compare every output in every step
  wire outputs_equal = original_rx_reset == mutant_rx_reset
                     && original_out_data == mutant_out_data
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
// lane skips a guard cell only with the counter at 1023, which elastic_buffer_guard checks. Only clk_core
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

// Guard cells against the upstream slot counter
// An aligned lane must meet a guard cell at the head only with its upstream slot counter at 1023. Ghost
// registers number every cell as the lane receiver counts it, with the numbers of the cells begun and
// accepted before it, and the invariants tie them to the counter. The slot grid is left free, so read
// points may come in any cycle.
module elastic_buffer_guard (
  input wire       core_pause,
  input wire       rx_pause,
  input wire       core_rst_n,
  input wire       rx_rst_n,
  input wire       rx_data_bit,
  input wire [1:0] rx_frame,
  input wire [9:0] slot,
  input wire       slot_start,
  input wire       slot_end,
  input wire       realign,
  input wire       programmed,
  input wire [9:0] read_slot
);

  wire clk_core;
  wire rx_fclk;

  formal_environment u_environment (
    .core_pause (core_pause),
    .rx_pause   (rx_pause),
    .core_rst_n (core_rst_n),
    .rx_rst_n   (rx_rst_n),
    .clk_core   (clk_core),
    .rx_fclk    (rx_fclk)
  );

  // Lane
  wire [31:0] rx_data = {31'd0, rx_data_bit};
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
  wire [9:0]  lane_slot;
  wire        lane_acquire;
  wire        aligned;
  wire        head_visible;
  wire        head_mark;
  wire        head_guard;
  wire [9:0]  upstream_slot;
  wire        pop;
  wire [2:0]  read_count;
  wire [3:0]  read_gray;
  wire [2:0]  write_count;
  wire [3:0]  write_gray;
  wire        write_first;
  wire        accept;
  wire        read_reset;
  wire [7:0]  entry_mark;
  wire [7:0]  entry_guard;

  lane_rx u_lane_rx (
    .rx_fclk              (rx_fclk),
    .rx_reset             (rx_reset),
    .rx_data              (rx_data),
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
    .head_visible         (head_visible),
    .head_mark            (head_mark),
    .head_guard           (head_guard),
    .upstream_slot        (upstream_slot),
    .pop                  (pop),
    .read_count           (read_count),
    .read_gray            (read_gray),
    .write_count          (write_count),
    .write_gray           (write_gray),
    .write_first          (write_first),
    .accept               (accept),
    .read_reset           (read_reset),
    .entry_mark           (entry_mark),
    .entry_guard          (entry_guard)
  );

  // Number the cells
  reg [9:0]  cell_number [0:7];
  reg [9:0]  begun_before [0:7];
  reg [9:0]  accepted_before [0:7];
  reg [9:0]  last_begun = 10'd0;
  reg [9:0]  last_accepted = 10'd0;
  reg [9:0]  last_popped = 10'd0;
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

  // Tie the numbers to the counter
  wire [3:0] occupancy = {write_gray[3], write_count} - {read_gray[3], read_count};
  reg  [2:0] place;

  always @(*) begin
    if (aligned && head_visible && head_guard) assert (upstream_slot == 10'd1023);
    if (aligned) assert (upstream_slot == last_popped + 10'd1);
    if (aligned && head_visible && !head_mark) assert (accepted_before[read_count] == last_popped);
    if (aligned && head_visible && !head_mark) assert (begun_before[read_count] == accepted_before[read_count]);
    if (aligned && occupancy == 4'd0 && !write_first) assert (last_accepted == last_popped);
    for (entry = 0; entry < 8; entry = entry + 1) begin
      place = entry[2:0] - read_count;
      if ({1'b0, place} < occupancy) begin
        assert (entry_mark[entry] == (cell_number[entry] == 10'd0));
        assert (entry_guard[entry] == (cell_number[entry] == 10'd1023));
        if (!entry_mark[entry]) assert (cell_number[entry] == begun_before[entry] + 10'd1);
        if (place != 3'd0) assert (accepted_before[entry] == cell_number[entry[2:0] - 3'd1]);
      end
    end
  end

endmodule
