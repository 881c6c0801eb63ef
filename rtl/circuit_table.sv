// Circuit table

module circuit_table
  import cell_switch_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  core_reset,
  input  logic [3:0]            slot_cycle,
  input  logic                  slot_end,
  input  logic [PORTS-1:0][7:0] entry_next,
  output logic [PORTS-1:0]      route_valid,
  output logic [PORTS-1:0][3:0] route_sel,
  output logic [PORTS-1:0][7:0] route_circuit,
  output logic                  local_valid,
  output logic [5:0]            local_queue,
  input  logic                  enq_req,
  input  logic [7:0]            enq_circuit,
  output logic                  enq_done,
  output logic                  enq_valid,
  output logic [3:0]            enq_input,
  output logic [5:0]            enq_queue,
  input  logic                  req,
  input  logic                  write,
  input  logic [7:0]            index,
  // Only the valid, input and queue fields of the register word are stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  done,
  output logic [31:0]           rdata,
  output logic                  flush,
  output logic [5:0]            flush_queue
);

  // Entry fields: valid [10], input [9:6], queue [5:0]
  localparam int ENTRY_BITS = 11;
  localparam int VALID_BIT = 10;
  localparam int PORT_A_OUTPUTS = 5;
  localparam int MIDDLE_OUTPUT = PORT_A_OUTPUTS - 1;
  localparam logic [3:0] LOCAL_INPUT = 4'(LOCAL_PORT);
  localparam logic [3:0] FREE_CYCLE = 4'd4;
  localparam logic [3:0] DECIDE_CYCLE = 4'd5;

  typedef logic [ENTRY_BITS-1:0] entry_t;

  // Entry 0 is never a circuit and has no storage
  logic [ENTRY_BITS-1:0][CIRCUITS-1:1] table_bits;

  logic [15:0]               index_a_high;
  logic [15:0]               index_a_low;
  logic [15:0]               index_b_high;
  logic [15:0]               index_b_low;
  logic [7:0]                index_a_next;
  logic [7:0]                index_b_output;
  logic [7:0]                index_b_next;
  logic [CIRCUITS-1:1]       select_a;
  logic [CIRCUITS-1:1]       select_b;
  entry_t                    lookup_a;
  entry_t                    lookup_b;
  entry_t                    work [PORTS];
  logic [5:0]                work_queue [PORTS];
  logic [PORTS-1:0]          nonzero;
  logic [PORTS-1:0]          local_route;
  entry_t                    result;

  logic                      low_valid;
  logic [5:0]                low_queue;
  logic                      high_valid;
  logic [5:0]                high_queue;
  logic                      middle_nonzero;
  logic                      middle_local;

  logic                      enq_lookup;
  logic                      host_lookup;
  logic                      host_write;
  logic                      free;
  logic                      enq_start;
  logic                      host_start;
  entry_t                    new_entry;
  entry_t                    store_entry;
  logic                      old_local;
  logic                      changed;

  // Load the port A index for outputs 0 to 4, decoded by nibble
  assign index_a_next = entry_next[slot_cycle[2:0]];

  always_ff @(posedge clk_core) begin
    if (slot_cycle < 4'(PORT_A_OUTPUTS)) begin
      index_a_high <= 16'd1 << index_a_next[7:4];
      index_a_low <= 16'd1 << index_a_next[3:0];
    end
  end

  // Load the port B index for outputs 5 to 8, then for enqueue and host lookups
  assign free = (slot_cycle >= FREE_CYCLE);
  assign enq_start = free && enq_req && !enq_lookup && !enq_done;
  assign host_start = free && req && !host_lookup && !host_write && !done && !enq_start;

  assign index_b_output = entry_next[PORT_A_OUTPUTS + 32'(slot_cycle[1:0])];
  assign index_b_next = !free ? index_b_output : (enq_start ? enq_circuit : index);

  always_ff @(posedge clk_core) begin
    if (!free || enq_start || host_start) begin
      index_b_high <= 16'd1 << index_b_next[7:4];
      index_b_low <= 16'd1 << index_b_next[3:0];
    end
  end

  // Read both ports as an AND-OR tree
  always_comb begin
    for (int c = 1; c < CIRCUITS; c++) begin
      select_a[c] = index_a_high[c / 16] && index_a_low[c % 16];
      select_b[c] = index_b_high[c / 16] && index_b_low[c % 16];
    end
  end

  always_comb begin
    for (int f = 0; f < ENTRY_BITS; f++) begin
      lookup_a[f] = |(select_a & table_bits[f]);
      lookup_b[f] = |(select_b & table_bits[f]);
    end
  end

  for (genvar out = 0; out < PORTS; out++) begin : g_output
    localparam bit ON_PORT_A = (out < PORT_A_OUTPUTS);
    localparam logic [3:0] LOAD_CYCLE = ON_PORT_A ? 4'(out + 1) : 4'(out - PORT_A_OUTPUTS + 1);

    // Register the lookup in the cycle after its index
    always_ff @(posedge clk_core) begin
      if (slot_cycle == LOAD_CYCLE) begin
        work[out] <= ON_PORT_A ? lookup_a : lookup_b;
      end
    end

    assign nonzero[out] = (entry_next[out] != 8'd0);
    assign local_route[out] = nonzero[out] && work[out][VALID_BIT] && (work[out][9:6] == LOCAL_INPUT);
    assign work_queue[out] = work[out][5:0];

    // Copy the route for the next slot
    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        route_valid[out] <= 1'b0;
      end else if (slot_end) begin
        route_valid[out] <= nonzero[out] && work[out][VALID_BIT] && (work[out][9:6] <= LOCAL_INPUT);
      end
    end

    always_ff @(posedge clk_core) begin
      if (slot_end) begin
        route_sel[out] <= work[out][9:6];
        route_circuit[out] <= entry_next[out];
      end
    end
  end

  // Find the lowest local route among outputs 0 to 3 and 5 to 8
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      low_valid <= 1'b0;
      high_valid <= 1'b0;
      middle_nonzero <= 1'b0;
    end else if (slot_cycle == DECIDE_CYCLE) begin
      low_valid <= 1'b0;
      for (int out = MIDDLE_OUTPUT - 1; out >= 0; out--) begin
        if (local_route[out]) begin
          low_valid <= 1'b1;
          low_queue <= work_queue[out];
        end
      end
      high_valid <= 1'b0;
      for (int out = PORTS - 1; out > MIDDLE_OUTPUT; out--) begin
        if (local_route[out]) begin
          high_valid <= 1'b1;
          high_queue <= work_queue[out];
        end
      end
      middle_nonzero <= nonzero[MIDDLE_OUTPUT];
    end
  end

  // Merge output 4, whose lookup lands at the same edge, behind the registers
  assign middle_local = middle_nonzero && work[MIDDLE_OUTPUT][VALID_BIT] && (work[MIDDLE_OUTPUT][9:6] == LOCAL_INPUT);
  assign local_valid = low_valid || middle_local || high_valid;
  assign local_queue = low_valid ? low_queue : (middle_local ? work_queue[MIDDLE_OUTPUT] : high_queue);

  // Sequence enqueue and host lookups on port B
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      enq_lookup <= 1'b0;
      host_lookup <= 1'b0;
      host_write <= 1'b0;
      enq_done <= 1'b0;
      done <= 1'b0;
      flush <= 1'b0;
    end else begin
      enq_lookup <= enq_start;
      host_lookup <= host_start;
      host_write <= host_lookup && write;
      enq_done <= enq_lookup;
      done <= (host_lookup && !write) || host_write;
      flush <= host_write && old_local && changed;
    end
  end

  always_ff @(posedge clk_core) begin
    if (enq_lookup || host_lookup) begin
      result <= lookup_b;
    end
    if (host_write) begin
      flush_queue <= result[5:0];
    end
  end

  assign enq_valid = result[VALID_BIT];
  assign enq_input = result[9:6];
  assign enq_queue = result[5:0];
  assign rdata = {result[VALID_BIT], 19'd0, result[9:6], 2'd0, result[5:0]};

  // Flush the old queue when a local entry is dropped or moved
  assign new_entry = {wdata[31], wdata[11:8], wdata[5:0]};
  assign old_local = result[VALID_BIT] && (result[9:6] == LOCAL_INPUT);
  assign changed = !new_entry[VALID_BIT] || (new_entry[9:0] != result[9:0]);

  // Write the table, clearing every entry in reset
  assign store_entry = core_reset ? '0 : new_entry;

  for (genvar f = 0; f < ENTRY_BITS; f++) begin : g_field
    always_ff @(posedge clk_core) begin
      for (int c = 1; c < CIRCUITS; c++) begin
        if (core_reset || (host_write && (index == 8'(c)))) begin
          table_bits[f][c] <= store_entry[f];
        end
      end
    end
  end

endmodule
