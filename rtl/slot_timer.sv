// Slot timer

module slot_timer
  import cell_switch_pkg::*;
(
  input  logic       clk_core,
  input  logic       core_reset,
  input  logic       interval_start,
  input  logic       commit_req,
  output logic [9:0] slot,
  output logic [3:0] slot_cycle,
  output logic       slot_start,
  output logic       slot_end,
  output logic       guard,
  output logic       page,
  output logic       fetch_page,
  output logic       locked,
  output logic       commit_pending,
  output logic       missed_event,
  output logic       outside_event,
  output logic       reacquire_event,
  output logic       acquire_event,
  output logic       lock_drop
);

  localparam logic [9:0] BEFORE_GUARD = 10'(GUARD_SLOT - 1);
  localparam logic [9:0] BEFORE_COMMIT = 10'(COMMIT_SLOT - 1);
  localparam logic [3:0] NORMAL_LAST = 4'(SLOT_CYCLES - 1);

  logic              strobe;
  logic signed [3:0] residual;
  logic [3:0]        guard_last;
  logic [1:0]        missed;
  logic              window_hit;
  logic              lost;

  logic [3:0]        window;
  logic [3:0]        early_distance;
  logic              first_slot;
  logic signed [5:0] strobe_early;
  logic signed [5:0] strobe_late;
  logic signed [5:0] drift_early;
  logic signed [5:0] drift_late;
  logic              in_early;
  logic              in_late;
  logic              acquire;
  logic              accept;
  logic              outside;
  logic              window_close;
  logic              miss;
  logic              lose;
  logic              advance;
  logic              guard_entry;
  logic              boundary;
  logic              commit_sample;
  logic              sampled;

  logic [9:0]        slot_next;
  logic [3:0]        cycle_next;
  logic              guard_next;
  logic [3:0]        guard_last_next;
  logic [3:0]        end_cycle_next;

  // Register the strobe at the pin
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      strobe <= 1'b0;
    end else begin
      strobe <= interval_start;
    end
  end

  // Place the strobe against the predicted boundary
  assign window = {2'b00, missed} + 4'd1;
  assign early_distance = guard_last - slot_cycle;
  assign first_slot = (slot == 10'd0);
  assign strobe_early = -$signed({2'b00, early_distance});
  assign strobe_late = $signed({2'b00, slot_cycle}) + 6'sd1;

  // Measure the new error beyond the residual not yet removed
  // A strobe that is late after a miss leaves a residual of several cycles, and the next strobe
  // is expected that far off again, so the window is centred on the residual.
  assign drift_early = strobe_early - 6'(residual);
  assign drift_late = strobe_late - 6'(residual);
  assign in_early = guard && (drift_early <= $signed({2'b00, window})) && (drift_early >= -$signed({2'b00, window}));
  assign in_late = first_slot && (drift_late <= $signed({2'b00, window})) && (drift_late >= -$signed({2'b00, window}));

  assign acquire = strobe && !locked;
  assign accept = strobe && locked && (in_early || in_late);
  assign outside = strobe && locked && !(in_early || in_late);

  // Close the window at the end of slot 0
  assign window_close = locked && first_slot && slot_end;
  assign miss = window_close && !window_hit;

  // Drop lock on the fourth miss in a row, so the window never passes 4 cycles
  assign lose = miss && (missed == 2'd3);

  // Report the drop for STATUS
  assign lock_drop = lose;

  // Find slot transitions
  assign advance = slot_end && !acquire;
  assign guard_entry = advance && (slot == BEFORE_GUARD);
  assign boundary = advance && guard;
  assign commit_sample = advance && (slot == BEFORE_COMMIT);
  assign sampled = (fetch_page != page);

  // Count cycles and slots
  always_comb begin
    if (acquire) begin
      slot_next = 10'd0;
      cycle_next = 4'd0;
      guard_next = 1'b0;
    end else if (slot_end) begin
      slot_next = slot + 10'd1;
      cycle_next = 4'd0;
      guard_next = (slot == BEFORE_GUARD);
    end else begin
      slot_next = slot;
      cycle_next = slot_cycle + 4'd1;
      guard_next = guard;
    end
  end

  // Size the guard slot from the residual
  always_comb begin
    guard_last_next = guard_last;
    if (guard_entry) begin
      if (residual > 4'sd0) begin
        guard_last_next = NORMAL_LAST + 4'd1;
      end else if (residual < 4'sd0) begin
        guard_last_next = NORMAL_LAST - 4'd1;
      end else begin
        guard_last_next = NORMAL_LAST;
      end
    end
  end

  assign end_cycle_next = guard_next ? guard_last_next : NORMAL_LAST;

  // Update the grid
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      slot <= 10'd0;
      slot_cycle <= 4'd0;
      slot_start <= 1'b1;
      slot_end <= 1'b0;
      guard <= 1'b0;
      guard_last <= NORMAL_LAST;
    end else begin
      slot <= slot_next;
      slot_cycle <= cycle_next;
      slot_start <= (cycle_next == 4'd0);
      slot_end <= (cycle_next == end_cycle_next);
      guard <= guard_next;
      guard_last <= guard_last_next;
    end
  end

  // Track the strobe
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      locked <= 1'b0;
      lost <= 1'b0;
      residual <= 4'sd0;
      missed <= 2'd0;
      window_hit <= 1'b0;
    end else begin
      if (acquire) begin
        locked <= 1'b1;
      end else if (lose) begin
        locked <= 1'b0;
      end

      if (acquire) begin
        lost <= 1'b0;
      end else if (lose) begin
        lost <= 1'b1;
      end

      if (acquire) begin
        residual <= 4'sd0;
      end else if (accept && in_early) begin
        residual <= -$signed(early_distance);
      end else if (accept) begin
        residual <= $signed(slot_cycle + 4'd1);
      end else if (guard_entry && (residual > 4'sd0)) begin
        residual <= residual - 4'sd1;
      end else if (guard_entry && (residual < 4'sd0)) begin
        residual <= residual + 4'sd1;
      end

      if (acquire || accept) begin
        missed <= 2'd0;
      end else if (miss) begin
        missed <= missed + 2'd1;
      end

      if (acquire || accept) begin
        window_hit <= 1'b1;
      end else if (window_close) begin
        window_hit <= 1'b0;
      end
    end
  end

  // Commit the page
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      page <= 1'b0;
      fetch_page <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (boundary) begin
        page <= fetch_page;
      end

      if (acquire) begin
        fetch_page <= page;
      end else if (commit_sample) begin
        fetch_page <= page ^ (commit_pending || commit_req);
      end

      commit_pending <= commit_req || (commit_pending && !(boundary && sampled));
    end
  end

  // Pulse the events
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      missed_event <= 1'b0;
      outside_event <= 1'b0;
      reacquire_event <= 1'b0;
      acquire_event <= 1'b0;
    end else begin
      missed_event <= miss;
      outside_event <= outside;
      reacquire_event <= acquire && lost;
      acquire_event <= acquire;
    end
  end

endmodule
