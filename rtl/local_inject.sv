// Local injection queues

module local_inject
  import cell_switch_pkg::*;
#(
  parameter int INJECT_QUEUES = 16
) (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        test_mode,
  input  logic [63:0] loc_in_data,
  input  logic        loc_in_start,
  input  logic        loc_in_valid,
  output logic        loc_in_ready,
  output logic        enq_req,
  output logic [7:0]  enq_circuit,
  input  logic        enq_done,
  input  logic        enq_valid,
  input  logic [3:0]  enq_input,
  input  logic [5:0]  enq_queue,
  input  logic        slot_end,
  input  logic        local_valid,
  input  logic [5:0]  local_queue,
  output logic [63:0] out_data,
  output logic        out_start,
  output logic        out_idle,
  input  logic        table_flush,
  input  logic [5:0]  table_flush_queue,
  input  logic        reg_flush,
  input  logic [5:0]  reg_flush_queue,
  input  logic        cap_write,
  input  logic [5:0]  sel_queue,
  input  logic [6:0]  cap_wdata,
  output logic [6:0]  sel_cap,
  output logic [6:0]  sel_count,
  output logic [6:0]  free_count,
  output logic        accepted_event,
  output logic        drop_invalid_event,
  output logic        drop_cap_event
);

  localparam int QUEUE_BITS = $clog2(INJECT_QUEUES);
  localparam int ENTRIES = 3;
  localparam logic [6:0] CELLS = 7'(INJECT_CELLS);
  localparam logic [6:0] DEFAULT_CAP = 7'(INJECT_CELLS / INJECT_QUEUES);
  localparam logic [3:0] LOCAL_INPUT = 4'(LOCAL_PORT);

  typedef enum logic [1:0] {
    ENTRY_IDLE,
    ENTRY_FILL,
    ENTRY_DONE
  } entry_state_t;

  function automatic logic queue_exists(input logic [5:0] queue);
    return {1'b0, queue} < 7'(INJECT_QUEUES);
  endfunction

  function automatic logic [1:0] entry_after(input logic [1:0] entry);
    return (entry == 2'(ENTRIES - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  // Slot position
  logic [3:0]   cycle;

  // Queues and cell links
  logic [5:0]   queue_head [INJECT_QUEUES];
  logic [5:0]   queue_tail [INJECT_QUEUES];
  logic [6:0]   queue_count [INJECT_QUEUES];
  logic [6:0]   queue_cap [INJECT_QUEUES];
  logic [5:0]   cell_next [INJECT_CELLS];

  // Free list, with cells never used since reset taken from a counter
  logic [5:0]   list_head;
  logic [5:0]   list_tail;
  logic [6:0]   list_count;
  logic [6:0]   fresh;
  logic         fresh_left;

  // Cells on their way in, in arrival order
  entry_state_t [ENTRIES-1:0] entry_state;
  entry_state_t               state_next [ENTRIES];
  logic [ENTRIES-1:0]         entry_has_cell;
  logic                       has_cell_next [ENTRIES];
  logic [ENTRIES-1:0][5:0]    entry_cell;
  logic [ENTRIES-1:0][7:0]    entry_circuit;
  logic [ENTRIES-1:0]         entry_looked;
  logic [ENTRIES-1:0]         entry_bad;
  logic [ENTRIES-1:0][5:0]    entry_queue;
  logic [1:0]                 held;

  // Host words
  logic         fill_active;
  logic         fill_discard;
  logic         fill_open;
  logic [1:0]   fill_ptr;
  logic [2:0]   fill_word;
  logic         fill_active_next;
  logic         fill_discard_next;
  logic [1:0]   fill_ptr_next;
  logic         in_accept;
  logic         in_start;
  logic         in_begin;
  logic         in_drop;
  logic         in_word;
  logic         in_last;
  logic         in_cut;
  logic         fill_done;
  logic [1:0]   begin_entry;
  logic         begin_free;
  logic         entry_free_next [ENTRIES];
  logic [2:0]   drop_backlog;
  logic         backlog_drain;
  logic         backlog_full;
  logic [63:0]  in_low;
  logic [127:0] write_row;
  logic [7:0]   write_addr;
  logic         write_pending;
  logic         pair_low;
  logic         pair_high;

  // Circuit lookup
  logic [1:0]   look_ptr;
  logic         look_issue;
  logic         look_result;
  logic         result_ok;

  // Shared queue read port and write ports
  logic [QUEUE_BITS-1:0] port_index;
  logic [QUEUE_BITS-1:0] port_index_next;
  logic [QUEUE_BITS-1:0] flush_index_next;
  logic [1:0]   commit_ptr_next;
  logic [QUEUE_BITS-1:0] commit_index_next;
  logic [5:0]   port_head;
  logic [5:0]   port_tail;
  logic [6:0]   port_count;
  logic [6:0]   port_cap;
  logic         count_write;
  logic [5:0]   count_queue;
  logic [6:0]   count_value;
  logic         head_write;
  logic [5:0]   head_queue;
  logic [5:0]   head_value;
  logic [5:0]   link_index;
  logic [5:0]   link_next;

  // Flush requests
  logic         table_flush_pending;
  logic [5:0]   table_flush_hold;
  logic         reg_flush_pending;
  logic [5:0]   reg_flush_hold;
  logic         flush_now;
  logic [5:0]   flush_queue;
  logic         splice_now;
  logic [5:0]   splice_head;
  logic [5:0]   splice_tail;
  logic [6:0]   splice_count;

  // Append
  logic [1:0]   commit_ptr;
  logic         prep_now;
  logic         prep_valid;
  logic         prep_bad;
  logic         prep_room;
  logic [6:0]   prep_count;
  logic         prep_empty;
  logic [5:0]   prep_queue;
  logic [5:0]   prep_tail;
  logic [5:0]   prep_cell;
  logic         append_now;

  // Dequeue
  logic [INJECT_QUEUES-1:0] queue_busy;
  logic [QUEUE_BITS-1:0] local_index;
  logic [5:0]   local_head;
  logic         deq_hit;
  logic         deq_active;
  logic         deq_commit;
  logic [5:0]   deq_queue;
  logic [5:0]   deq_cell;
  logic         return_valid;
  logic [5:0]   return_cell;

  // Free-list pop into an entry
  logic         entry_empty [ENTRIES];
  logic [1:0]   pop_second;
  logic [1:0]   pop_third;
  logic         drop_push;
  logic         pop_wanted;
  logic [1:0]   pop_entry;
  logic         pop_now;
  logic [5:0]   pop_cell;

  // Cell link write port
  logic         next_write;
  logic [5:0]   next_addr;
  logic [5:0]   next_data;

  // Buffer SRAM
  logic         read_row_now;
  logic         read_head_now;
  logic         read_now;
  logic         read_last;
  logic         write_now;
  logic         sram_clk;
  logic         sram_clock_on;
  logic         sram_ce;
  logic [7:0]   sram_addr;
  logic [127:0] sram_rdata;
  logic [63:0]  high_word;

  // Count cycles from the last slot end
  always_ff @(posedge clk_core) begin
    if (core_reset || slot_end) begin
      cycle <= 4'd0;
    end else if (cycle != 4'd15) begin
      cycle <= cycle + 4'd1;
    end
  end

  // Follow the host cell
  assign fill_open = fill_active || fill_discard;
  assign begin_entry = fill_active ? entry_after(fill_ptr) : fill_ptr;
  assign begin_free = (entry_state[begin_entry] == ENTRY_IDLE) && entry_has_cell[begin_entry];

  assign in_accept = loc_in_valid && loc_in_ready;
  assign in_start = in_accept && loc_in_start;
  assign in_begin = in_start && begin_free;
  assign in_drop = in_start && !begin_free;
  assign in_word = in_accept && !loc_in_start && fill_open;
  assign in_last = in_word && (fill_word == 3'd7);
  assign in_cut = in_start && fill_active;
  assign fill_done = in_last && fill_active;

  // A start inside an open cell with no free cell waiting drops the new cell as invalid and takes
  // its words without writing them. No cell changes hands for it, so the free count stays exact.
  always_comb begin
    fill_active_next = fill_active;
    fill_discard_next = fill_discard;
    fill_ptr_next = fill_ptr;
    if (in_start) begin
      fill_active_next = begin_free;
      fill_discard_next = !begin_free;
      fill_ptr_next = begin_entry;
    end else if (in_last) begin
      fill_active_next = 1'b0;
      fill_discard_next = 1'b0;
      fill_ptr_next = begin_entry;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      fill_active <= 1'b0;
      fill_discard <= 1'b0;
      fill_ptr <= 2'd0;
    end else begin
      fill_active <= fill_active_next;
      fill_discard <= fill_discard_next;
      fill_ptr <= fill_ptr_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (in_start) begin
      fill_word <= 3'd1;
    end else if (in_word) begin
      fill_word <= fill_word + 3'd1;
    end
  end

  // Pair each even word with the odd word after it
  assign pair_low = in_begin || (in_word && !fill_word[0]);
  assign pair_high = in_word && fill_active && fill_word[0];

  always_ff @(posedge clk_core) begin
    if (pair_low) begin
      in_low <= loc_in_data;
    end
    if (pair_high) begin
      write_row <= {loc_in_data, in_low};
      write_addr <= {entry_cell[fill_ptr], fill_word[2:1]};
    end
  end

  // Hold a row until a cycle without a read, which is never more than one cycle away
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_pending <= 1'b0;
    end else if (pair_high) begin
      write_pending <= 1'b1;
    end else if (write_now) begin
      write_pending <= 1'b0;
    end
  end

  // Look up circuits one at a time in arrival order
  assign look_issue = !enq_req && (entry_state[look_ptr] != ENTRY_IDLE) && !entry_looked[look_ptr];
  assign look_result = enq_req && enq_done;
  assign result_ok = enq_valid && (enq_input == LOCAL_INPUT) && queue_exists(enq_queue);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      enq_req <= 1'b0;
      look_ptr <= 2'd0;
    end else if (look_result) begin
      enq_req <= 1'b0;
      look_ptr <= entry_after(look_ptr);
    end else if (look_issue) begin
      enq_req <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (look_issue) begin
      enq_circuit <= entry_circuit[look_ptr];
    end
  end

  // Latch flush requests, table first
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      table_flush_pending <= 1'b0;
      reg_flush_pending <= 1'b0;
    end else begin
      if (table_flush) begin
        table_flush_pending <= 1'b1;
      end else if (flush_now && table_flush_pending) begin
        table_flush_pending <= 1'b0;
      end
      if (reg_flush) begin
        reg_flush_pending <= 1'b1;
      end else if (flush_now && !table_flush_pending) begin
        reg_flush_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (table_flush) begin
      table_flush_hold <= table_flush_queue;
    end
    if (reg_flush) begin
      reg_flush_hold <= reg_flush_queue;
    end
  end

  // Empty the queue in cycle 3, away from the dequeue and the appends, and hand its cells to the
  // free list in cycle 4
  assign flush_now = (cycle == 4'd3) && !slot_end && (table_flush_pending || reg_flush_pending);
  assign flush_queue = table_flush_pending ? table_flush_hold : reg_flush_hold;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      splice_now <= 1'b0;
    end else begin
      splice_now <= flush_now && queue_exists(flush_queue) && (port_count != 7'd0);
    end
  end

  always_ff @(posedge clk_core) begin
    if (flush_now) begin
      splice_head <= port_head;
      splice_tail <= port_tail;
      splice_count <= port_count;
    end
  end

  // Read the queue of the oldest finished cell in cycles 1, 4 and 6, append in the next cycle
  assign prep_now = ((cycle == 4'd1) || (cycle == 4'd4) || (cycle == 4'd6)) && !slot_end
                    && (entry_state[commit_ptr] == ENTRY_DONE) && entry_looked[commit_ptr];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      prep_valid <= 1'b0;
      commit_ptr <= 2'd0;
    end else begin
      prep_valid <= prep_now;
      if (prep_valid) begin
        commit_ptr <= entry_after(commit_ptr);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (prep_now) begin
      prep_bad <= entry_bad[commit_ptr];
      prep_queue <= entry_queue[commit_ptr];
      prep_cell <= entry_cell[commit_ptr];
      prep_room <= (port_count < port_cap);
      prep_count <= port_count;
      prep_tail <= port_tail;
    end
  end

  assign append_now = prep_valid && !prep_bad && prep_room;
  assign prep_empty = (prep_count == 7'd0);

  // Take the head of the local queue at the slot end through its own read, away from the shared port
  always_comb begin
    for (int q = 0; q < INJECT_QUEUES; q++) begin
      queue_busy[q] = (queue_count[q] != 7'd0);
    end
  end

  assign local_index = local_queue[QUEUE_BITS-1:0];
  assign local_head = queue_head[local_index];

  // A slot cut short by the timer gets no cell, so that reads never fall in adjacent cycles
  assign deq_hit = slot_end && local_valid && queue_exists(local_queue)
                   && queue_busy[local_index] && (cycle != 4'd0) && !read_last;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      deq_active <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      if (slot_end) begin
        deq_active <= deq_hit;
      end
      return_valid <= slot_end && deq_active;
    end
  end

  always_ff @(posedge clk_core) begin
    if (slot_end) begin
      deq_queue <= local_queue;
      deq_cell <= local_head;
      return_cell <= deq_cell;
    end
  end

  // Unlink the taken cell in cycle 0, and return the cell sent in the last slot
  assign deq_commit = deq_active && (cycle == 4'd0);

  // Pop a free cell for the first idle entry without one, in the order the host uses them. Idle
  // entries then hold their cells from the front, and a free cell never waits behind an empty one.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_empty[e] = (entry_state[e] == ENTRY_IDLE) && !entry_has_cell[e];
    end
  end

  assign pop_second = entry_after(fill_ptr);
  assign pop_third = entry_after(pop_second);

  always_comb begin
    pop_wanted = 1'b1;
    if (entry_empty[fill_ptr]) begin
      pop_entry = fill_ptr;
    end else if (entry_empty[pop_second]) begin
      pop_entry = pop_second;
    end else begin
      pop_entry = pop_third;
      pop_wanted = entry_empty[pop_third];
    end
  end

  // Return the buffer cell of a dropped cell to the free list at its commit
  assign drop_push = prep_valid && !append_now;

  assign fresh_left = (fresh != CELLS);
  assign pop_cell = fresh_left ? fresh[5:0] : list_head;
  assign pop_now = pop_wanted && (cycle != 4'd0) && !splice_now && !drop_push
                   && (fresh_left || (list_count != 7'd0));

  // Push, splice and pop the free list, one of them per cycle
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      list_count <= 7'd0;
      fresh <= 7'd0;
    end else if (return_valid || drop_push) begin
      list_count <= list_count + 7'd1;
    end else if (splice_now) begin
      list_count <= list_count + splice_count;
    end else if (pop_now) begin
      if (fresh_left) begin
        fresh <= fresh + 7'd1;
      end else begin
        list_count <= list_count - 7'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (return_valid) begin
      if (list_count == 7'd0) begin
        list_head <= return_cell;
      end
      list_tail <= return_cell;
    end else if (splice_now) begin
      if (list_count == 7'd0) begin
        list_head <= splice_head;
      end
      list_tail <= splice_tail;
    end else if (drop_push) begin
      if (list_count == 7'd0) begin
        list_head <= prep_cell;
      end
      list_tail <= prep_cell;
    end else if (pop_now && !fresh_left) begin
      list_head <= link_next;
    end
  end

  // Write one cell link per cycle: return in cycle 0, splice in 4, append or drop in 2, 5 or 7
  always_comb begin
    next_write = 1'b0;
    next_addr = list_tail;
    next_data = return_cell;
    if (return_valid) begin
      next_write = (list_count != 7'd0);
    end else if (splice_now) begin
      next_write = (list_count != 7'd0);
      next_data = splice_head;
    end else if (append_now) begin
      next_write = !prep_empty;
      next_addr = prep_tail;
      next_data = prep_cell;
    end else if (drop_push) begin
      next_write = (list_count != 7'd0);
      next_data = prep_cell;
    end
  end

  always_ff @(posedge clk_core) begin
    if (next_write) begin
      cell_next[next_addr] <= next_data;
    end
  end

  // Step the entries
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      state_next[e] = entry_state[e];
      has_cell_next[e] = entry_has_cell[e];
      if (in_begin && (begin_entry == 2'(e))) begin
        state_next[e] = ENTRY_FILL;
      end
      if ((in_cut || fill_done) && (fill_ptr == 2'(e))) begin
        state_next[e] = ENTRY_DONE;
      end
      if (prep_valid && (commit_ptr == 2'(e))) begin
        state_next[e] = ENTRY_IDLE;
        has_cell_next[e] = 1'b0;
      end
      if (pop_now && (pop_entry == 2'(e))) begin
        has_cell_next[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (core_reset) begin
        entry_state[e] <= ENTRY_IDLE;
        entry_has_cell[e] <= 1'b0;
      end else begin
        entry_state[e] <= state_next[e];
        entry_has_cell[e] <= has_cell_next[e];
      end
    end
  end

  // Drop a cut cell and a failed lookup. A flush leaves a looked-up cell alone: the cell is judged
  // by its lookup and appended after the flush.
  always_ff @(posedge clk_core) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (in_begin && (begin_entry == 2'(e))) begin
        entry_circuit[e] <= loc_in_data[7:0];
        entry_looked[e] <= 1'b0;
        entry_bad[e] <= 1'b0;
      end else begin
        if (in_cut && (fill_ptr == 2'(e))) begin
          entry_bad[e] <= 1'b1;
        end
        if (look_result && (look_ptr == 2'(e))) begin
          entry_looked[e] <= 1'b1;
          entry_queue[e] <= enq_queue;
          if (!result_ok) begin
            entry_bad[e] <= 1'b1;
          end
        end
      end
      if (pop_now && (pop_entry == 2'(e))) begin
        entry_cell[e] <= pop_cell;
      end
    end
  end

  // Count dropped new cells in cycles without a commit drop
  assign backlog_drain = (drop_backlog != 3'd0) && !(prep_valid && prep_bad);
  assign backlog_full = (drop_backlog >= 3'd6);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      drop_backlog <= 3'd0;
    end else begin
      drop_backlog <= drop_backlog + 3'(in_drop) - 3'(backlog_drain);
    end
  end

  // Keep ready high while a cell is open and its last word is still to come, and otherwise only
  // while a free cell waits in the next entry. The host inputs only pick between a constant and a
  // prepared value.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_free_next[e] = (entry_state[e] == ENTRY_IDLE) && has_cell_next[e];
    end
  end

  // Hold ready low while six or more dropped cells wait to be counted, so that no count is lost.
  // This needs a stream of cut cells with the buffer full, and the backlog drains within a few cycles.
  always_ff @(posedge clk_core) begin
    if (core_reset || backlog_full) begin
      loc_in_ready <= 1'b0;
    end else begin
      loc_in_ready <= in_start || (fill_open && !in_last) || entry_free_next[begin_entry];
    end
  end

  // Read one queue per cycle: the dequeued queue in cycle 0, a flush in cycle 3 and the append
  // check otherwise. Choose it a cycle ahead, from next-state values, so that the multiplexer
  // selects straight from flip-flops.
  always_comb begin
    if (table_flush) begin
      flush_index_next = table_flush_queue[QUEUE_BITS-1:0];
    end else if (table_flush_pending) begin
      flush_index_next = table_flush_hold[QUEUE_BITS-1:0];
    end else if (reg_flush) begin
      flush_index_next = reg_flush_queue[QUEUE_BITS-1:0];
    end else begin
      flush_index_next = reg_flush_hold[QUEUE_BITS-1:0];
    end
  end

  assign commit_ptr_next = prep_valid ? entry_after(commit_ptr) : commit_ptr;

  always_comb begin
    if (look_result && (look_ptr == commit_ptr_next)) begin
      commit_index_next = enq_queue[QUEUE_BITS-1:0];
    end else begin
      commit_index_next = entry_queue[commit_ptr_next][QUEUE_BITS-1:0];
    end
  end

  always_comb begin
    if (slot_end) begin
      port_index_next = local_queue[QUEUE_BITS-1:0];
    end else if (cycle == 4'd2) begin
      port_index_next = flush_index_next;
    end else begin
      port_index_next = commit_index_next;
    end
  end

  always_ff @(posedge clk_core) begin
    port_index <= port_index_next;
  end

  assign port_head = queue_head[port_index];
  assign port_tail = queue_tail[port_index];
  assign port_count = queue_count[port_index];
  assign port_cap = queue_cap[port_index];

  // Read one cell link per cycle: the dequeued cell in cycle 0, the free-list head otherwise
  assign link_index = (cycle == 4'd0) ? deq_cell : list_head;
  assign link_next = cell_next[link_index];

  // Write one count and one head per cycle
  always_comb begin
    count_write = 1'b0;
    count_queue = deq_queue;
    count_value = port_count - 7'd1;
    if (deq_commit) begin
      count_write = 1'b1;
    end else if (append_now) begin
      count_write = 1'b1;
      count_queue = prep_queue;
      count_value = prep_count + 7'd1;
    end else if (flush_now) begin
      count_write = 1'b1;
      count_queue = flush_queue;
      count_value = 7'd0;
    end
  end

  assign head_write = deq_commit || (append_now && prep_empty);
  assign head_queue = deq_commit ? deq_queue : prep_queue;
  assign head_value = deq_commit ? link_next : prep_cell;

  always_ff @(posedge clk_core) begin
    for (int q = 0; q < INJECT_QUEUES; q++) begin
      if (core_reset) begin
        queue_count[q] <= 7'd0;
        queue_cap[q] <= DEFAULT_CAP;
      end else begin
        if (count_write && (count_queue == 6'(q))) begin
          queue_count[q] <= count_value;
        end
        if (cap_write && (sel_queue == 6'(q))) begin
          queue_cap[q] <= cap_wdata;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int q = 0; q < INJECT_QUEUES; q++) begin
      if (head_write && (head_queue == 6'(q))) begin
        queue_head[q] <= head_value;
      end
      if (append_now && (prep_queue == 6'(q))) begin
        queue_tail[q] <= prep_cell;
      end
    end
  end

  // Read rows at the slot end and in cycles 1, 3 and 5, write in any other cycle; the slot end
  // is kept free whether or not a cell is taken, so that the write does not wait for the lookup
  assign read_row_now = deq_active && ((cycle == 4'd1) || (cycle == 4'd3) || (cycle == 4'd5));
  assign read_head_now = slot_end && !read_last;
  assign read_now = deq_hit || read_row_now;
  assign write_now = write_pending && !read_row_now && !read_head_now;
  assign sram_ce = read_now || write_now;

  // Open the clock gate in every slot-end cycle, which keeps the late dequeue decision off its enable
  assign sram_clock_on = read_head_now || read_row_now || write_now;

  always_comb begin
    if (read_head_now) begin
      sram_addr = {local_head, 2'd0};
    end else if (read_row_now) begin
      sram_addr = {deq_cell, cycle[2:1] + 2'd1};
    end else begin
      sram_addr = write_addr;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_last <= 1'b0;
    end else begin
      read_last <= read_now;
    end
  end

  clock_gate u_clock_gate (
    .clk       (clk_core),
    .enable    (sram_clock_on),
    .test_mode (test_mode),
    .gclk      (sram_clk)
  );

  sram_256x128 u_sram (
    .clk   (sram_clk),
    .ce    (sram_ce),
    .we    (write_now),
    .addr  (sram_addr),
    .wdata (write_row),
    .rdata (sram_rdata)
  );

  // Present word w in cycle w + 1, and zeros for an idle cell
  always_ff @(posedge clk_core) begin
    if (deq_active && (cycle <= 4'd7)) begin
      if (cycle[0]) begin
        out_data <= high_word;
      end else begin
        out_data <= sram_rdata[63:0];
      end
    end else begin
      out_data <= 64'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (deq_active && !cycle[0]) begin
      high_word <= sram_rdata[127:64];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      out_start <= 1'b0;
      out_idle <= 1'b1;
    end else begin
      out_start <= (cycle == 4'd0);
      if (cycle == 4'd0) begin
        out_idle <= !deq_active;
      end
    end
  end

  // Report the selected queue and the free cells
  always_ff @(posedge clk_core) begin
    if (queue_exists(sel_queue)) begin
      sel_cap <= queue_cap[sel_queue[QUEUE_BITS-1:0]];
      sel_count <= queue_count[sel_queue[QUEUE_BITS-1:0]];
    end else begin
      sel_cap <= 7'd0;
      sel_count <= 7'd0;
    end
  end

  always_comb begin
    held = 2'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if ((entry_state[e] == ENTRY_IDLE) && entry_has_cell[e]) begin
        held = held + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    free_count <= list_count + (CELLS - fresh) + 7'(held);
  end

  // Count each finished cell once
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      accepted_event <= 1'b0;
      drop_invalid_event <= 1'b0;
      drop_cap_event <= 1'b0;
    end else begin
      accepted_event <= append_now;
      drop_invalid_event <= (prep_valid && prep_bad) || (drop_backlog != 3'd0);
      drop_cap_event <= prep_valid && !prep_bad && !prep_room;
    end
  end

endmodule
