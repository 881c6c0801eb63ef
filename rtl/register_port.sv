// Register port

module register_port
  import cell_switch_pkg::*;
#(
  parameter int INJECT_QUEUES = 16
) (
  input  logic                   clk_mgmt,
  input  logic                   mgmt_reset,
  input  logic                   clk_core,
  input  logic                   core_reset,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  output logic                   commit_req,
  input  logic                   commit_pending,
  input  logic                   page,
  input  logic                   locked,
  input  logic                   timer_missed,
  input  logic                   timer_outside,
  input  logic                   timer_reacquired,
  input  logic                   timer_lock_drop,
  output logic [LANES-1:0]       lane_program,
  output logic [LANES-1:0][9:0]  lane_read_slot,
  input  logic [LANES-1:0]       lane_delineated,
  input  logic [LANES-1:0]       lane_aligned,
  input  logic [LANES-1:0][9:0]  lane_measured_slot,
  input  logic [LANES-1:0]       lane_framing_error,
  input  logic [LANES-1:0]       lane_slip,
  input  logic [LANES-1:0]       lane_align_error,
  input  logic [LANES-1:0]       lane_overflow,
  input  logic [PORTS-1:0]       crc_error,
  input  logic [PORTS-1:0]       circuit_error,
  input  logic [PORTS-1:0]       cell_sent,
  output logic [PORTS-1:0]       sched_req,
  output logic                   sched_write,
  output logic                   sched_page,
  output logic [7:0]             sched_index,
  output logic [31:0]            sched_wdata,
  input  logic [PORTS-1:0]       sched_done,
  input  logic [PORTS-1:0][31:0] sched_rdata,
  output logic                   table_req,
  output logic                   table_write,
  output logic [7:0]             table_index,
  output logic [31:0]            table_wdata,
  input  logic                   table_done,
  input  logic [31:0]            table_rdata,
  input  logic                   inject_accepted,
  input  logic                   inject_drop_invalid,
  input  logic                   inject_drop_cap,
  input  logic [6:0]             inject_free,
  output logic                   inject_flush,
  output logic [5:0]             inject_flush_queue,
  output logic                   inject_cap_write,
  output logic [5:0]             inject_sel_queue,
  output logic [6:0]             inject_cap_wdata,
  input  logic [6:0]             inject_sel_cap,
  input  logic [6:0]             inject_sel_count,
  input  logic                   receive_cell,
  input  logic                   receive_drop,
  input  logic [6:0]             receive_fill
);

  // Counter layout: timer and refused writes, then lanes, outputs and the local port
  localparam int LANE_COUNTERS = 4;
  localparam int OUTPUT_COUNTERS = 3;
  localparam int LOCAL_COUNTERS = 5;
  localparam int LANE_FIRST = 4;
  localparam int OUTPUT_FIRST = LANE_FIRST + LANE_COUNTERS * LANES;
  localparam int LOCAL_FIRST = OUTPUT_FIRST + OUTPUT_COUNTERS * PORTS;
  localparam int COUNTERS = LOCAL_FIRST + LOCAL_COUNTERS;
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  typedef enum logic [1:0] {
    MGMT_IDLE,
    MGMT_WAIT,
    MGMT_ACK
  } mgmt_state_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_SELECT,
    CORE_HOLD,
    CORE_WAIT,
    CORE_FINISH,
    CORE_ACK
  } core_state_t;

  // Management side
  mgmt_state_t mgmt_state;
  logic [3:0]  settle;
  logic        mgmt_accept;
  logic        request_level;
  logic        ack_seen;
  logic        mgmt_write;
  logic [15:0] mgmt_addr;
  logic [31:0] mgmt_wdata;

  // Core side
  // Keep the state encoding as written, so that the netlist's state register pairs with this one
  (* fsm_encoding = "none" *)
  core_state_t core_state;
  logic        request_seen;
  logic        ack_level;
  logic        cancelled;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] core_rdata;
  logic [31:0] external_rdata;
  logic        external_done;

  // Decoded address
  logic        decode_misc;
  logic        decode_lane;
  logic        decode_output;
  logic        decode_local;
  logic        decode_queue;
  logic        decode_circuit;
  logic        decode_schedule;
  logic        decode_counter;
  logic [6:0]  decode_counter_index;
  logic [2:0]  decode_lane_number;
  logic        hit_misc;
  logic        hit_lane;
  logic        hit_output;
  logic        hit_local;
  logic        hit_queue;
  logic        hit_circuit;
  logic        hit_schedule;
  logic        hit_counter;
  logic [6:0]  counter_index;
  logic [2:0]  lane_index;
  logic [3:0]  schedule_output;

  // Schedule access
  logic        schedule_go;
  logic        schedule_refused;

  // Writable registers and counters
  logic [31:0] scratch;
  logic        lock_lost;
  logic        write_stage;
  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;

  // Read groups
  logic [31:0] misc_word [8];
  logic [31:0] lane_word [LANES][8];
  logic [15:0] output_word [16][4];
  logic [15:0] local_word [16];
  logic [31:0] misc_value;
  logic [31:0] lane_value;
  logic [15:0] output_value;
  logic [15:0] local_value;
  logic [6:0]  queue_cap_value;
  logic [6:0]  queue_count_value;

  // Settle after a management reset, until the acknowledge level seen is the core's
  always_ff @(posedge clk_mgmt) begin
    if (mgmt_reset) begin
      settle <= 4'd0;
    end else if (settle != SETTLE_CYCLES) begin
      settle <= settle + 4'd1;
    end
  end

  sync_2ff u_ack_sync (
    .clk   (clk_mgmt),
    .reset (mgmt_reset),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // Run the host handshake
  assign mgmt_accept = (mgmt_state == MGMT_IDLE) && reg_req && (settle == SETTLE_CYCLES) && !ack_seen;

  always_ff @(posedge clk_mgmt) begin
    if (mgmt_reset) begin
      mgmt_state <= MGMT_IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (mgmt_state)
        MGMT_IDLE: begin
          if (mgmt_accept) begin
            request_level <= 1'b1;
            mgmt_state <= MGMT_WAIT;
          end
        end
        MGMT_WAIT: begin
          if (ack_seen) begin
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            mgmt_state <= MGMT_ACK;
          end
        end
        MGMT_ACK: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            mgmt_state <= MGMT_IDLE;
          end
        end
        default: begin
          mgmt_state <= MGMT_IDLE;
        end
      endcase
    end
  end

  // Keep the request fields through a management reset, because the core may be copying them
  always_ff @(posedge clk_mgmt) begin
    if (mgmt_accept) begin
      mgmt_write <= reg_write;
      mgmt_addr <= reg_addr;
      mgmt_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk_mgmt) begin
    if (!mgmt_reset && (mgmt_state == MGMT_WAIT) && ack_seen) begin
      reg_rdata <= core_rdata;
    end
  end

  sync_2ff u_request_sync (
    .clk   (clk_core),
    .reset (core_reset),
    .d     (request_level),
    .q     (request_seen)
  );

  // Step the core access
  assign schedule_go = ((core_state == CORE_SELECT) && hit_schedule && !(access_write && commit_pending))
                       || ((core_state == CORE_HOLD) && request_seen && !commit_pending);
  assign schedule_refused = schedule_go && access_write && (access_addr[8] == page);
  assign schedule_output = access_addr[12:9];
  assign external_done = hit_circuit ? table_done : sched_done[schedule_output];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_state <= CORE_IDLE;
      ack_level <= 1'b0;
      table_req <= 1'b0;
      sched_req <= '0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          core_state <= CORE_SELECT;
        end
        CORE_SELECT: begin
          if (hit_circuit) begin
            table_req <= 1'b1;
            core_state <= CORE_WAIT;
          end else if (hit_schedule && !schedule_go) begin
            core_state <= CORE_HOLD;
          end else if (schedule_go && !schedule_refused) begin
            sched_req[schedule_output] <= 1'b1;
            core_state <= CORE_WAIT;
          end else begin
            core_state <= CORE_FINISH;
          end
        end
        CORE_HOLD: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
          end else if (schedule_go && !schedule_refused) begin
            sched_req[schedule_output] <= 1'b1;
            core_state <= CORE_WAIT;
          end else if (schedule_go) begin
            core_state <= CORE_FINISH;
          end
        end
        CORE_WAIT: begin
          if (external_done) begin
            table_req <= 1'b0;
            sched_req <= '0;
            core_state <= CORE_FINISH;
          end
        end
        CORE_FINISH: begin
          if (request_seen && !cancelled) begin
            ack_level <= 1'b1;
            core_state <= CORE_ACK;
          end else begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_ACK: begin
          if (!request_seen) begin
            ack_level <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Remember a request level that fell during the access, so that it ends without an acknowledge
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_IDLE) begin
      cancelled <= 1'b0;
    end else if (!request_seen) begin
      cancelled <= 1'b1;
    end
  end

  // Copy the request fields on acceptance
  always_ff @(posedge clk_core) begin
    if ((core_state == CORE_IDLE) && request_seen) begin
      access_write <= mgmt_write;
      access_addr <= mgmt_addr;
      access_wdata <= mgmt_wdata;
    end
  end

  assign sched_write = access_write;
  assign sched_page = access_addr[8];
  assign sched_index = access_addr[7:0];
  assign sched_wdata = access_wdata;
  assign table_write = access_write;
  assign table_index = access_addr[7:0];
  assign table_wdata = access_wdata;
  assign inject_sel_queue = access_addr[5:0];
  assign inject_cap_wdata = access_wdata[6:0];
  assign inject_flush_queue = access_wdata[5:0];

  // Decode the address
  always_comb begin
    decode_misc = (access_addr[15:3] == 13'd0);
    decode_lane_number = access_addr[5:3] - 3'd2;
    decode_lane = (access_addr[15:7] == 9'd0) && (access_addr[6:3] >= 4'd2) && (access_addr[6:3] <= 4'd9);
    decode_output = (access_addr[15:6] == 10'b00_0000_0010) && (access_addr[5:2] < 4'(PORTS))
                    && (access_addr[1:0] != 2'd3);
    decode_local = (access_addr[15:4] == 12'h00C);
    decode_queue = (access_addr[15:8] == 8'h01) && ({1'b0, access_addr[7:0]} < 9'(INJECT_QUEUES));
    decode_circuit = (access_addr[15:8] == 8'h02) && (access_addr[7:0] != 8'd0);
    decode_schedule = access_addr[15] && (access_addr[14:13] == 2'd0) && (access_addr[12:9] < 4'(PORTS));

    decode_counter = 1'b0;
    decode_counter_index = 7'd0;
    if (decode_misc && access_addr[2]) begin
      decode_counter = 1'b1;
      decode_counter_index = {5'd0, access_addr[1:0]};
    end
    if (decode_lane && (access_addr[2:0] >= 3'd2) && (access_addr[2:0] <= 3'd5)) begin
      decode_counter = 1'b1;
      decode_counter_index = 7'(LANE_FIRST) + {2'd0, decode_lane_number, 2'd0} + {4'd0, access_addr[2:0]} - 7'd2;
    end
    if (decode_output) begin
      decode_counter = 1'b1;
      decode_counter_index = 7'(OUTPUT_FIRST) + 7'(access_addr[5:2]) * 7'd3 + {5'd0, access_addr[1:0]};
    end
    if (decode_local && (access_addr[3:0] <= 4'd2)) begin
      decode_counter = 1'b1;
      decode_counter_index = 7'(LOCAL_FIRST) + {5'd0, access_addr[1:0]};
    end
    if (decode_local && ((access_addr[3:0] == 4'd8) || (access_addr[3:0] == 4'd9))) begin
      decode_counter = 1'b1;
      decode_counter_index = 7'(LOCAL_FIRST + 3) + {6'd0, access_addr[0]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_state == CORE_DECODE) begin
      hit_misc <= decode_misc;
      hit_lane <= decode_lane;
      hit_output <= decode_output;
      hit_local <= decode_local;
      hit_queue <= decode_queue;
      hit_circuit <= decode_circuit;
      hit_schedule <= decode_schedule;
      hit_counter <= decode_counter;
      counter_index <= decode_counter_index;
      lane_index <= decode_lane_number;
    end
  end

  // Write the registers and clear counters in the select cycle
  assign write_stage = (core_state == CORE_SELECT) && access_write;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      scratch <= 32'd0;
      lane_program <= '0;
      lane_read_slot <= '0;
    end else begin
      if (write_stage && hit_misc && (access_addr[2:0] == 3'd3)) begin
        scratch <= access_wdata;
      end
      if (write_stage && hit_lane && (access_addr[2:0] == 3'd1)) begin
        lane_program[lane_index] <= access_wdata[0];
        lane_read_slot[lane_index] <= access_wdata[25:16];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      commit_req <= 1'b0;
      inject_flush <= 1'b0;
      inject_cap_write <= 1'b0;
    end else begin
      commit_req <= write_stage && hit_misc && (access_addr[2:0] == 3'd1) && access_wdata[0];
      inject_flush <= write_stage && hit_local && (access_addr[3:0] == 4'd4);
      inject_cap_write <= write_stage && hit_queue;
    end
  end

  // Hold lock lost until cleared
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      lock_lost <= 1'b0;
    end else if (timer_lock_drop) begin
      lock_lost <= 1'b1;
    end else if (write_stage && hit_misc && (access_addr[2:0] == 3'd1) && access_wdata[1]) begin
      lock_lost <= 1'b0;
    end
  end

  // Collect the events
  always_comb begin
    counter_event[0] = timer_missed;
    counter_event[1] = timer_outside;
    counter_event[2] = timer_reacquired;
    counter_event[3] = schedule_refused;
    for (int i = 0; i < LANES; i++) begin
      counter_event[LANE_FIRST + LANE_COUNTERS * i] = lane_framing_error[i];
      counter_event[LANE_FIRST + LANE_COUNTERS * i + 1] = lane_slip[i];
      counter_event[LANE_FIRST + LANE_COUNTERS * i + 2] = lane_align_error[i];
      counter_event[LANE_FIRST + LANE_COUNTERS * i + 3] = lane_overflow[i];
    end
    for (int o = 0; o < PORTS; o++) begin
      counter_event[OUTPUT_FIRST + OUTPUT_COUNTERS * o] = crc_error[o];
      counter_event[OUTPUT_FIRST + OUTPUT_COUNTERS * o + 1] = circuit_error[o];
      counter_event[OUTPUT_FIRST + OUTPUT_COUNTERS * o + 2] = cell_sent[o];
    end
    counter_event[LOCAL_FIRST] = inject_accepted;
    counter_event[LOCAL_FIRST + 1] = inject_drop_invalid;
    counter_event[LOCAL_FIRST + 2] = inject_drop_cap;
    counter_event[LOCAL_FIRST + 3] = receive_cell;
    counter_event[LOCAL_FIRST + 4] = receive_drop;
  end

  // Count to saturation, a clearing write restarts the count from the event of its cycle
  always_comb begin
    for (int n = 0; n < COUNTERS; n++) begin
      counter_clear[n] = write_stage && hit_counter && (counter_index == 7'(n));
    end
  end

  always_ff @(posedge clk_core) begin
    for (int n = 0; n < COUNTERS; n++) begin
      if (core_reset) begin
        counter[n] <= 16'd0;
      end else if (counter_clear[n]) begin
        counter[n] <= {15'd0, counter_event[n]};
      end else if (counter_event[n] && (counter[n] != 16'hFFFF)) begin
        counter[n] <= counter[n] + 16'd1;
      end
    end
  end

  // Arrange the readable registers by group
  always_comb begin
    misc_word[0] = SWITCH_ID;
    misc_word[1] = 32'd0;
    misc_word[2] = {28'd0, lock_lost, locked, page, commit_pending};
    misc_word[3] = scratch;
    for (int k = 0; k < 4; k++) begin
      misc_word[4 + k] = {16'd0, counter[k]};
    end

    for (int i = 0; i < LANES; i++) begin
      lane_word[i][0] = {6'd0, lane_measured_slot[i], 14'd0, lane_aligned[i], lane_delineated[i]};
      lane_word[i][1] = {6'd0, lane_read_slot[i], 15'd0, lane_program[i]};
      for (int k = 0; k < LANE_COUNTERS; k++) begin
        lane_word[i][2 + k] = {16'd0, counter[LANE_FIRST + LANE_COUNTERS * i + k]};
      end
      lane_word[i][6] = 32'd0;
      lane_word[i][7] = 32'd0;
    end

    for (int o = 0; o < 16; o++) begin
      for (int k = 0; k < 4; k++) begin
        output_word[o][k] = 16'd0;
        if ((o < PORTS) && (k < OUTPUT_COUNTERS)) begin
          output_word[o][k] = counter[OUTPUT_FIRST + OUTPUT_COUNTERS * o + k];
        end
      end
    end

    for (int k = 0; k < 16; k++) begin
      local_word[k] = 16'd0;
    end
    local_word[0] = counter[LOCAL_FIRST];
    local_word[1] = counter[LOCAL_FIRST + 1];
    local_word[2] = counter[LOCAL_FIRST + 2];
    local_word[3] = {9'd0, inject_free};
    local_word[8] = counter[LOCAL_FIRST + 3];
    local_word[9] = counter[LOCAL_FIRST + 4];
    local_word[10] = {9'd0, receive_fill};
  end

  // Select within each group in the select cycle
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_SELECT) begin
      misc_value <= misc_word[access_addr[2:0]];
      lane_value <= lane_word[lane_index][access_addr[2:0]];
      output_value <= output_word[access_addr[5:2]][access_addr[1:0]];
      local_value <= local_word[access_addr[3:0]];
      queue_cap_value <= inject_sel_cap;
      queue_count_value <= inject_sel_count;
    end
  end

  // Capture the table or schedule read
  always_ff @(posedge clk_core) begin
    if ((core_state == CORE_WAIT) && external_done) begin
      external_rdata <= hit_circuit ? table_rdata : sched_rdata[schedule_output];
    end
  end

  // Merge the groups and hold the result while the acknowledge level is high
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_FINISH) begin
      core_rdata <= (hit_misc ? misc_value : 32'd0)
                    | (hit_lane ? lane_value : 32'd0)
                    | (hit_output ? {16'd0, output_value} : 32'd0)
                    | (hit_local ? {16'd0, local_value} : 32'd0)
                    | (hit_queue ? {9'd0, queue_count_value, 9'd0, queue_cap_value} : 32'd0)
                    | ((hit_circuit || hit_schedule) ? external_rdata : 32'd0);
    end
  end

endmodule
