// Upstream switch model for one receive lane

module cell_switch_lane_source
  import cell_switch_model_pkg::*;
#(
  parameter int LANE = 0
) (
  output logic        rx_fclk,
  output logic [31:0] rx_data,
  output logic [1:0]  rx_frame
);

  // Beats of each forwarded clock cycle
  // The beats are worked out in a class method and not in the process that drives them,
  // because the bench build compiles a long process with delays without optimization, and
  // that process runs at every edge of the lane.
  class lane_beats;
    real period = 0.0;
    realtime origin = 0.0;
    longint edge_index = 0;
    int interval_index = 0;
    longint interval_edge = 0;
    longint next_interval_edge = 0;
    bit synced = 0;
    cell_t current = '0;
    bit current_data = 0;
    int framing = 0;
    int extra_word = 3;
    bit silent = 0;
    realtime edge_time = 0.0;
    logic [63:0] word = '0;
    bit start = 0;
    bit idle = 0;
    bit mark = 0;

    // Edge nearest to the start of upstream interval m
    function longint interval_start_edge(int m);
      return longint'($floor(real'(m) * interval_ns / period + 0.5));
    endfunction

    // Take the lane settings and find the first edge
    function void begin_lane(realtime now);
      period = period_ns / (1.0 + lane_ppm[LANE] * 1.0e-6);
      origin = network_origin + lane_delay_ns[LANE];
      edge_index = longint'($ceil((now - origin) / period)) + 2;
      interval_index = int'($floor(real'(edge_index) * period / interval_ns));
      if (interval_index < 0)
        interval_index = 0;
      interval_edge = interval_start_edge(interval_index);
      next_interval_edge = interval_start_edge(interval_index + 1);
      synced = 0;
    endfunction

    // Work out the time and both beats of the next edge
    function void next_edge();
      longint offset;
      int slot_index;
      int word_index;
      edge_time = origin + real'(edge_index) * period;

      // Place this edge on the upstream slot grid
      while (edge_index >= next_interval_edge) begin
        interval_index++;
        interval_edge = next_interval_edge;
        next_interval_edge = interval_start_edge(interval_index + 1);
        if (next_interval_edge - interval_edge < 8 * GUARD_SLOT + 7 || next_interval_edge - interval_edge > 8 * GUARD_SLOT + 9)
          fail($sformatf("bench: lane %0d guard of %0d words", LANE, next_interval_edge - interval_edge - 8 * GUARD_SLOT));
      end
      offset = edge_index - interval_edge;
      if (offset >= 8 * GUARD_SLOT) begin
        slot_index = GUARD_SLOT;
        word_index = int'(offset - 8 * GUARD_SLOT);
      end else begin
        slot_index = int'(offset / 8);
        word_index = int'(offset % 8);
      end

      // Build the cell at its first word
      if (word_index == 0) begin
        synced = 1;
        silent = lane_silent(LANE, interval_index, slot_index);
        current_data = lane_cell(LANE, interval_index, slot_index, current);
        framing = lane_framing_error(LANE, interval_index, slot_index);
        extra_word = lane_extra_word(LANE, interval_index, slot_index);
      end
      start = synced && word_index == 0 && !silent;
      idle = start && !current_data;
      mark = start && slot_index == 0;
      if (start && (framing & ERROR_MISSING_START) != 0)
        start = 0;
      if (synced && word_index == extra_word && (framing & ERROR_EXTRA_START) != 0)
        start = 1;
      if (word_index == 0 && (framing & ERROR_WIRE_MARK) != 0)
        mark = !mark;
      word = (synced && current_data && word_index < 8) ? current[64*word_index +: 64] : 64'd0;
      edge_index++;
    endfunction
  endclass

  lane_beats beats = new;

  // Run the forwarded clock and the cell stream until the lane is switched off
  task automatic run_lane();
    beats.begin_lane($realtime);
    while (lane_clock_on[LANE]) begin
      beats.next_edge();

      // Drive each beat with the clock edge that takes it
      // The beat is assigned ahead of the edge in the same time step, so the capture flip-flop takes it.
      // Two time steps per cycle instead of four keep the eight lanes cheap to simulate.
      #((beats.edge_time - $realtime) > 0.0 ? (beats.edge_time - $realtime) : 0.0);
      rx_data = beats.word[31:0];
      rx_frame = {beats.idle, beats.start};
      rx_fclk = 1'b1;
      #(beats.edge_time + beats.period / 2.0 - $realtime);
      rx_data = beats.word[63:32];
      rx_frame = {beats.mark, 1'b0};
      rx_fclk = 1'b0;
    end
    rx_data = '0;
    rx_frame = '0;
  endtask

  initial begin
    rx_fclk = 1'b0;
    rx_data = '0;
    rx_frame = '0;
    forever begin
      while (!lane_clock_on[LANE])
        #20;
      run_lane();
    end
  end

endmodule
