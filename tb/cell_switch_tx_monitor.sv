// Transmit lane monitor

module cell_switch_tx_monitor
  import cell_switch_model_pkg::*;
(
  input logic [7:0]   tx_fclk,
  input logic [255:0] tx_data,
  input logic [15:0]  tx_frame,
  input logic         core_rst_n
);

  logic [31:0] low_data [LANE_COUNT] = '{default: '0};
  logic [1:0] low_frame [LANE_COUNT] = '{default: '0};
  realtime beat_time = 0.0;
  bit assembling [LANE_COUNT] = '{default: 0};
  int words [LANE_COUNT] = '{default: 0};
  bit cell_idle [LANE_COUNT] = '{default: 0};
  bit cell_mark [LANE_COUNT] = '{default: 0};
  cell_t cell_data [LANE_COUNT] = '{default: '0};
  int cell_slot [LANE_COUNT] = '{default: 0};
  int slot_count [LANE_COUNT] = '{default: 0};
  int current_interval = 0;
  int current_slot = 0;
  realtime current_slot_time = 0.0;
  bit current_valid = 0;
  int core_reset_cycles = 0;
  bit first_beat_high = 0;

  // Check that each TX pin changes only at an edge of its own forwarded clock
  // The constraints compare every beat with the tx_fclk<i> edge launched by the same clk_core
  // edge, so a pin that moves in any other time step breaks their multicycle assumption. Each
  // change is stamped when the value differs, and every change since the previous check, a
  // quarter cycle after each edge, must carry the time of that edge.
  realtime fclk_edge [LANE_COUNT] = '{default: 0.0};
  realtime pin_change [LANE_COUNT] = '{default: 0.0};
  realtime pin_check = 0.0;

  logic [7:0] fclk_seen = '0;
  logic [33:0] pins_seen [LANE_COUNT] = '{default: '0};

  // Stamp edges and pin changes of every lane in one block
  // One block on the whole ports costs the simulator three event checks in each time step
  // instead of sixteen.
  always @(tx_fclk or tx_data or tx_frame)
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (tx_fclk[lane] !== fclk_seen[lane]) begin
        fclk_seen[lane] = tx_fclk[lane];
        fclk_edge[lane] = $realtime;
      end
      if ({tx_frame[2*lane +: 2], tx_data[32*lane +: 32]} !== pins_seen[lane]) begin
        pins_seen[lane] = {tx_frame[2*lane +: 2], tx_data[32*lane +: 32]};
        pin_change[lane] = $realtime;
      end
    end

  always @(posedge tx_fclk[0] or negedge tx_fclk[0]) begin
    #(core_period_ns / 4.0);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      if (pin_change[lane] > 10.0 && pin_change[lane] > pin_check && pin_change[lane] != fclk_edge[lane])
        fail($sformatf("lane %0d: TX pins changed at %0.3f ns, last tx_fclk%0d edge at %0.3f ns", lane,
                       pin_change[lane], lane, fclk_edge[lane]));
    pin_check = $realtime;
  end

  // Count cycles in and after core reset
  int since_reset = 0;

  always @(posedge tx_fclk[0]) begin
    core_reset_cycles <= core_rst_n ? 0 : core_reset_cycles + 1;
    since_reset <= core_rst_n ? since_reset + 1 : 0;
  end

  // Sample the first beat mid-way after the rising edge
  always @(posedge tx_fclk[0]) if (monitor_on) begin
    #(core_period_ns / 4.0);
    beat_time = $realtime;
    if (tx_fclk != 8'hFF && $realtime > 50.0)
      fail($sformatf("tx_fclk %b while lane 0 is high", tx_fclk));
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      low_data[lane] = tx_data[32*lane +: 32];
      low_frame[lane] = tx_frame[2*lane +: 2];
    end
    first_beat_high = tx_data != '0 || tx_frame != '0;
  end

  // Sample the second beat mid-way after the falling edge
  // The words are assembled and checked in a block of their own, on an event, and not after the
  // delay in this process, because the bench build compiles a long process with delays without
  // optimization.
  event second_beat;

  always @(negedge tx_fclk[0]) if (!monitor_on) begin
    for (int lane = 0; lane < LANE_COUNT; lane++)
      assembling[lane] = 0;
    current_valid = 0;
    monitor_synced = 0;
  end else begin
    #(core_period_ns / 4.0);
    -> second_beat;
  end

  // Assemble words into cells and check each slot
  always @(second_beat) begin
    bit lead_start;
    bit lead_mark;
    if (tx_fclk != 8'h00 && $realtime > 50.0)
      fail($sformatf("tx_fclk %b while lane 0 is low", tx_fclk));
    if (core_reset_cycles >= 4 && (tx_data != '0 || tx_frame != '0 || first_beat_high))
      fail("TX data pins not low in core reset");
    lead_start = 0;
    lead_mark = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      logic [63:0] word;
      bit start;
      word = {tx_data[32*lane +: 32], low_data[lane]};
      start = low_frame[lane][0];
      if (tx_frame[2*lane] !== 1'b0 && core_rst_n && since_reset > 2)
        fail($sformatf("output %0d: reserved framing bit set on the second beat, %0d cycles after core reset", lane,
                       core_reset_cycles == 0 ? since_reset : -core_reset_cycles));
      if (start) begin
        if (assembling[lane]) begin
          observed[lane].present = 1;
          observed[lane].idle = cell_idle[lane];
          observed[lane].mark = cell_mark[lane];
          observed[lane].words = words[lane];
          observed[lane].slot = cell_slot[lane];
          observed[lane].data = cell_data[lane];
        end
        assembling[lane] = 1;
        words[lane] = 1;
        cell_idle[lane] = low_frame[lane][1];
        cell_mark[lane] = tx_frame[2*lane+1];
        cell_data[lane] = '0;
        cell_data[lane][63:0] = word;
        slot_count[lane] = cell_mark[lane] ? 0 : slot_count[lane] + 1;
        cell_slot[lane] = slot_count[lane];
        if (lane == 0) begin
          lead_start = 1;
          lead_mark = cell_mark[lane];
        end
      end else if (assembling[lane]) begin
        if (words[lane] < 8)
          cell_data[lane][64*words[lane] +: 64] = word;
        else if (word != 0 && !structure_loose)
          fail($sformatf("output %0d: data after word 7", lane));
        words[lane]++;
        if (words[lane] > 9) begin
          if (!structure_loose)
            fail($sformatf("output %0d: no cell start for %0d words", lane, words[lane]));
          assembling[lane] = 0;
        end
      end
    end

    // Check the slot that just ended, then follow output 0 into the next
    if (lead_start && (current_valid || lead_mark)) begin
      if (current_valid)
        evaluate_slot(current_interval, current_slot, current_slot_time, $realtime);
      if (lead_mark) begin
        current_interval = int'($floor((beat_time - network_origin) / interval_ns + 0.5));
        current_slot = 0;
        mark_time[current_interval] = beat_time;
        if (mark_check && strobe_time.exists(current_interval)) begin
          int latency;
          latency = int'($floor((beat_time - strobe_time[current_interval]) / core_period_ns - 0.25 + 0.5));
          if (latency != mark_latency)
            fail($sformatf("interval %0d: interval mark on the pins %0d cycles after the strobe, expected %0d",
                           current_interval, latency, mark_latency));
        end
      end else
        current_slot++;
      current_slot_time = beat_time - pin_offset_cycles * core_period_ns;
      current_valid = 1;
      monitor_synced = 1;
      monitor_interval = current_interval;
      monitor_slot = current_slot;
    end
    for (int lane = 0; lane < LANE_COUNT; lane++)
      observed[lane].present = 0;
  end

endmodule
