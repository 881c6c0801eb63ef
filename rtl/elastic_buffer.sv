// Elastic buffer

module elastic_buffer
  import cell_switch_pkg::*;
(
  input  logic        rx_fclk,
  input  logic        rx_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic        rx_reset,

  // Write side, rx_fclk
  input  logic        wr_valid,
  input  logic        wr_first,
  input  logic [2:0]  wr_index,
  input  logic [63:0] wr_word,
  input  logic        wr_idle,
  input  logic        wr_mark,
  input  logic        wr_guard,
  input  logic        delineated,
  input  logic        framing_error_toggle,
  input  logic        cell_open,

  // Read side, clk_core
  input  logic [9:0]  slot,
  input  logic        slot_start,
  input  logic        slot_end,
  // The read side looks one slot ahead from the slot number, so guard is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        guard,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        realign,
  input  logic        programmed,
  input  logic [9:0]  read_slot,
  output logic [63:0] out_data,
  output logic        out_start,
  output logic        out_idle,
  output logic        status_delineated,
  output logic        status_aligned,
  output logic [9:0]  status_measured_slot,
  output logic        framing_error_event,
  output logic        slip_event,
  output logic        align_error_event,
  output logic        overflow_event
);

  // Combine the lane and core resets
  logic lane_rst_n;
  logic rx_rst_sync_n;
  logic rx_reset_early;
  logic rx_reset_request;
  logic read_rst_sync_n;
  logic read_reset_early;
  logic read_reset;

  assign lane_rst_n = core_rst_n & rx_rst_n;

  reset_sync u_rx_reset_sync (
    .clk       (rx_fclk),
    .rst_n     (lane_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(rx_rst_sync_n)
  );

  reset_sync u_read_reset_sync (
    .clk       (clk_core),
    .rst_n     (lane_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(read_rst_sync_n)
  );

  // Retime the resets
  // Both edges of each reset reach the lane logic synchronously, so the two sides clear their pointers alike.
  always_ff @(posedge rx_fclk) begin
    rx_reset_early <= ~rx_rst_sync_n;
    rx_reset_request <= rx_reset_early;
  end

  // Finish the cell being written before the write side is reset
  // The read side may already be forwarding that cell a few cycles behind the writes, so its last
  // words must still arrive. This holds the reset for at most nine rx_fclk cycles.
  assign rx_reset = rx_reset_request & (~cell_open | test_mode);

  always_ff @(posedge clk_core) begin
    read_reset_early <= ~read_rst_sync_n;
    read_reset <= read_reset_early;
  end

  // Cross the pointers
  logic [3:0] write_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] read_gray;
  logic [3:0] read_gray_synced;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    sync_2ff u_write_pointer_sync (
      .clk   (clk_core),
      .reset (read_reset),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );

    sync_2ff u_read_pointer_sync (
      .clk   (rx_fclk),
      .reset (rx_reset),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

  // Write side
  logic                  full;
  logic                  accept;
  logic                  drop;
  logic                  cell_accepted;
  logic                  write_enable;
  logic                  write_first;
  logic [2:0]            write_count;
  logic [3:0]            write_count_next;
  logic [2:0]            write_entry;
  logic [2:0]            write_index;
  logic [63:0]           write_data;
  logic                  overflow_toggle;
  logic [EB_ENTRIES-1:0] entry_idle;
  logic [EB_ENTRIES-1:0] entry_mark;
  logic [EB_ENTRIES-1:0] entry_guard;

  // Admit a cell only when an entry is free
  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign accept = wr_valid & wr_first & ~full;
  assign drop = wr_valid & wr_first & full;

  // Take bit 3 of the count from the Gray pointer
  // Bit 3 of a binary count equals bit 3 of its Gray code, so a flip-flop of its own would be a duplicate.
  assign write_count_next = {write_gray[3], write_count} + 4'd1;

  // Advance the write pointer as word 0 enters the register file
  always_ff @(posedge rx_fclk) begin
    if (rx_reset) begin
      cell_accepted <= 1'b0;
      write_enable <= 1'b0;
      write_first <= 1'b0;
      write_count <= '0;
      write_gray <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      if (wr_valid & wr_first) begin
        cell_accepted <= ~full;
      end
      write_enable <= wr_valid & (wr_first ? ~full : cell_accepted);
      write_first <= accept;
      if (write_first) begin
        write_count <= write_count_next[2:0];
        write_gray <= write_count_next ^ (write_count_next >> 1);
      end
      if (drop) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // Register the macro write port
  always_ff @(posedge rx_fclk) begin
    write_data <= wr_word;
    write_index <= wr_index;
    if (accept) begin
      write_entry <= write_count;
    end
  end

  // Store the cell flags
  // The read side looks at an entry's flags only after the write pointer has passed it.
  always_ff @(posedge rx_fclk) begin
    if (accept) begin
      entry_idle[write_count] <= wr_idle;
      entry_mark[write_count] <= wr_mark;
      entry_guard[write_count] <= wr_guard;
    end
  end

  // Register file
  logic       read_enable;
  logic [2:0] read_entry;
  logic [2:0] read_word;

  regfile_64x64 u_regfile (
    .wclk  (rx_fclk),
    .wen   (write_enable),
    .waddr ({write_entry, write_index}),
    .wdata (write_data),
    .rclk  (clk_core),
    .ren   (read_enable),
    .raddr ({read_entry, read_word}),
    .rdata (out_data)
  );

  // Read side state
  logic [2:0] read_count;
  logic [3:0] read_count_next;
  logic [9:0] upstream_slot;
  logic       aligned;
  logic       flush;
  logic [1:0] age;
  logic [9:0] next_slot;
  logic       next_guard;
  logic       next_programmed;
  logic       next_measured;
  logic       cell_idle;

  // Look at the head entry
  logic head_visible;
  logic head_idle;
  logic head_mark;
  logic head_guard;
  logic upstream_first;
  logic upstream_guard;

  assign head_visible = write_gray_synced != read_gray;
  assign head_idle = entry_idle[read_count];
  assign head_mark = entry_mark[read_count];
  assign head_guard = entry_guard[read_count];
  assign upstream_first = upstream_slot == '0;
  assign upstream_guard = &upstream_slot;

  // Prepare slot compares well ahead of the last cycle of the slot
  always_ff @(posedge clk_core) begin
    next_slot <= slot + 10'd1;
    next_guard <= slot == 10'(GUARD_SLOT - 1);
    next_programmed <= next_slot == read_slot;
    next_measured <= next_slot == status_measured_slot;
  end

  // Decide the next slot in the last cycle of this one
  logic read_point;
  logic head_expected;
  logic aligned_read;
  logic slip;
  logic mark_ready;
  logic align_read;
  logic align_error;
  logic read_cell;
  logic skip;
  logic discard;
  logic pop;
  logic overflow_seen;

  assign read_point = slot_end & ~next_guard;

  // Check the head against the upstream slot it should carry
  // An interval mark read in a slot other than the measured one also counts as a slip.
  assign head_expected = head_visible & ~head_guard & ~upstream_guard & head_mark == upstream_first
                       & (~upstream_first | next_measured);
  assign aligned_read = read_point & aligned & head_expected;
  assign slip = read_point & aligned & ~head_expected;

  // Align on a marked entry visible for at least 3 cycles
  assign mark_ready = head_visible & head_mark & age[1] & ~flush;
  assign align_read = read_point & ~aligned_read & mark_ready & (~programmed | next_programmed);
  assign align_error = slot_end & programmed & next_programmed & (~aligned | slip) & ~align_read;

  // Pop read cells, the upstream guard cell and cells that cannot be aligned
  // After an overflow the buffer has a gap, so it is emptied and the lane aligns afresh.
  assign read_cell = aligned_read | align_read;
  assign skip = aligned & head_visible & head_guard;
  assign discard = head_visible & (flush | ~aligned & ~head_mark);
  assign pop = read_cell | skip | discard;
  assign read_count_next = {read_gray[3], read_count} + 4'd1;

  always_ff @(posedge clk_core) begin
    if (read_reset) begin
      read_count <= '0;
      read_gray <= '0;
      aligned <= 1'b0;
      flush <= 1'b0;
      status_measured_slot <= '0;
    end else begin
      if (pop) begin
        read_count <= read_count_next[2:0];
        read_gray <= read_count_next ^ (read_count_next >> 1);
      end

      // A new slot grid invalidates the lane's slot offset
      if (overflow_seen | realign) begin
        aligned <= 1'b0;
      end else if (align_read) begin
        aligned <= 1'b1;
      end else if (slip) begin
        aligned <= 1'b0;
      end

      if (overflow_seen) begin
        flush <= 1'b1;
      end else if (~head_visible) begin
        flush <= 1'b0;
      end

      if (align_read) begin
        status_measured_slot <= next_slot;
      end
    end
  end

  // Track the upstream slot of the head and how long it has been visible
  always_ff @(posedge clk_core) begin
    if (align_read) begin
      upstream_slot <= 10'd1;
    end else if (aligned_read) begin
      upstream_slot <= upstream_slot + 10'd1;
    end else if (skip) begin
      upstream_slot <= '0;
    end

    if (pop | ~head_visible) begin
      age <= '0;
    end else if (~age[1]) begin
      age <= age + 2'd1;
    end
  end

  // Drive the read port from flip-flops
  always_ff @(posedge clk_core) begin
    if (slot_end) begin
      read_word <= '0;
    end else begin
      read_word <= read_word + 3'd1;
    end

    if (read_cell) begin
      read_entry <= read_count;
    end
  end

  // Finish a cell already started when the lane is reset
  // The read port and out_idle have no reset, so a lane reset never cuts a cell short.
  always_ff @(posedge clk_core) begin
    if (slot_end) begin
      read_enable <= read_cell;
    end else if (read_word == 3'd7) begin
      read_enable <= 1'b0;
    end
  end

  // Mark the cell idle unless a data cell is read
  always_ff @(posedge clk_core) begin
    out_start <= slot_start;
    if (slot_start) begin
      out_idle <= cell_idle;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_reset) begin
      cell_idle <= 1'b1;
    end else if (slot_end) begin
      cell_idle <= ~read_cell | head_idle;
    end else if (slot_start) begin
      cell_idle <= 1'b1;
    end
  end

  // Report status and events
  logic framing_synced;
  logic framing_last;
  logic overflow_synced;
  logic overflow_last;

  sync_2ff u_delineated_sync (
    .clk   (clk_core),
    .reset (read_reset),
    .d     (delineated),
    .q     (status_delineated)
  );

  sync_2ff u_framing_sync (
    .clk   (clk_core),
    .reset (read_reset),
    .d     (framing_error_toggle),
    .q     (framing_synced)
  );

  sync_2ff u_overflow_sync (
    .clk   (clk_core),
    .reset (read_reset),
    .d     (overflow_toggle),
    .q     (overflow_synced)
  );

  always_ff @(posedge clk_core) begin
    if (read_reset) begin
      framing_last <= 1'b0;
      overflow_last <= 1'b0;
      slip_event <= 1'b0;
      align_error_event <= 1'b0;
    end else begin
      framing_last <= framing_synced;
      overflow_last <= overflow_synced;
      slip_event <= slip;
      align_error_event <= align_error;
    end
  end

  assign overflow_seen = overflow_synced ^ overflow_last;
  assign framing_error_event = framing_synced ^ framing_last;
  assign overflow_event = overflow_seen;
  assign status_aligned = aligned;

endmodule
