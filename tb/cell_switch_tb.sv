// Cell switch testbench

`timescale 1ns/1ps

module cell_switch_tb;
  import cell_switch_model_pkg::*;

  // Register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] SCRATCH = 16'h0003;
  localparam logic [15:0] TIMER_MISSED = 16'h0004;
  localparam logic [15:0] TIMER_OUTSIDE = 16'h0005;
  localparam logic [15:0] TIMER_REACQUIRED = 16'h0006;
  localparam logic [15:0] SCHEDULE_REFUSED = 16'h0007;
  localparam logic [15:0] INJECT_ACCEPTED = 16'h00C0;
  localparam logic [15:0] INJECT_DROP_INVALID = 16'h00C1;
  localparam logic [15:0] INJECT_DROP_CAP = 16'h00C2;
  localparam logic [15:0] INJECT_FREE = 16'h00C3;
  localparam logic [15:0] INJECT_FLUSH = 16'h00C4;
  localparam logic [15:0] RECEIVE_CELLS_COUNT = 16'h00C8;
  localparam logic [15:0] RECEIVE_DROPS = 16'h00C9;
  localparam logic [15:0] RECEIVE_FILL = 16'h00CA;
  localparam logic [31:0] SWITCH_ID = 32'h4353_5703;

  function automatic logic [15:0] lane_status(int lane);
    return 16'h0010 + 16'(8 * lane);
  endfunction

  function automatic logic [15:0] lane_config(int lane);
    return 16'h0011 + 16'(8 * lane);
  endfunction

  function automatic logic [15:0] lane_counter(int lane, int k);
    return 16'h0012 + 16'(8 * lane + k);
  endfunction

  function automatic logic [15:0] output_counter(int o, int k);
    return 16'h0080 + 16'(4 * o + k);
  endfunction

  function automatic logic [15:0] queue_address(int q);
    return 16'h0100 + 16'(q);
  endfunction

  function automatic logic [15:0] circuit_address(int c);
    return 16'h0200 + 16'(c);
  endfunction

  function automatic logic [15:0] schedule_address(int o, int page, int word);
    return 16'h8000 + 16'(512 * o + 256 * page + word);
  endfunction

  // Ports
  logic                  clk_core = 1'b0;
  logic                  clk_mgmt = 1'b0;
  logic                  core_rst_n = 1'b0;
  logic                  mgmt_rst_n = 1'b0;
  logic [7:0]            rx_rst_n = '0;
  logic [7:0]            rx_fclk;
  logic [7:0][31:0]      rx_data;
  logic [7:0][1:0]       rx_frame;
  logic [7:0]            tx_fclk;
  logic [7:0][31:0]      tx_data;
  logic [7:0][1:0]       tx_frame;
  logic [63:0]           loc_in_data = '0;
  logic                  loc_in_start = 1'b0;
  logic                  loc_in_valid = 1'b0;
  logic                  loc_in_ready;
  logic [63:0]           loc_out_data;
  logic                  loc_out_start;
  logic                  loc_out_valid;
  logic                  loc_out_ready = 1'b0;
  logic                  interval_start = 1'b0;
  logic                  reg_req = 1'b0;
  logic                  reg_write = 1'b0;
  logic [15:0]           reg_addr = '0;
  logic [31:0]           reg_wdata = '0;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic [cell_switch_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [cell_switch_pkg::SCAN_CHAINS-1:0] scan_out;

  cell_switch dut (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .clk_mgmt       (clk_mgmt),
    .mgmt_rst_n     (mgmt_rst_n),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_rst_n4      (rx_rst_n[4]),
    .rx_rst_n5      (rx_rst_n[5]),
    .rx_rst_n6      (rx_rst_n[6]),
    .rx_rst_n7      (rx_rst_n[7]),
    .rx_fclk0       (rx_fclk[0]),
    .rx_fclk1       (rx_fclk[1]),
    .rx_fclk2       (rx_fclk[2]),
    .rx_fclk3       (rx_fclk[3]),
    .rx_fclk4       (rx_fclk[4]),
    .rx_fclk5       (rx_fclk[5]),
    .rx_fclk6       (rx_fclk[6]),
    .rx_fclk7       (rx_fclk[7]),
    .rx_data0       (rx_data[0]),
    .rx_data1       (rx_data[1]),
    .rx_data2       (rx_data[2]),
    .rx_data3       (rx_data[3]),
    .rx_data4       (rx_data[4]),
    .rx_data5       (rx_data[5]),
    .rx_data6       (rx_data[6]),
    .rx_data7       (rx_data[7]),
    .rx_frame0      (rx_frame[0]),
    .rx_frame1      (rx_frame[1]),
    .rx_frame2      (rx_frame[2]),
    .rx_frame3      (rx_frame[3]),
    .rx_frame4      (rx_frame[4]),
    .rx_frame5      (rx_frame[5]),
    .rx_frame6      (rx_frame[6]),
    .rx_frame7      (rx_frame[7]),
    .tx_fclk0       (tx_fclk[0]),
    .tx_fclk1       (tx_fclk[1]),
    .tx_fclk2       (tx_fclk[2]),
    .tx_fclk3       (tx_fclk[3]),
    .tx_fclk4       (tx_fclk[4]),
    .tx_fclk5       (tx_fclk[5]),
    .tx_fclk6       (tx_fclk[6]),
    .tx_fclk7       (tx_fclk[7]),
    .tx_data0       (tx_data[0]),
    .tx_data1       (tx_data[1]),
    .tx_data2       (tx_data[2]),
    .tx_data3       (tx_data[3]),
    .tx_data4       (tx_data[4]),
    .tx_data5       (tx_data[5]),
    .tx_data6       (tx_data[6]),
    .tx_data7       (tx_data[7]),
    .tx_frame0      (tx_frame[0]),
    .tx_frame1      (tx_frame[1]),
    .tx_frame2      (tx_frame[2]),
    .tx_frame3      (tx_frame[3]),
    .tx_frame4      (tx_frame[4]),
    .tx_frame5      (tx_frame[5]),
    .tx_frame6      (tx_frame[6]),
    .tx_frame7      (tx_frame[7]),
    .loc_in_data    (loc_in_data),
    .loc_in_start   (loc_in_start),
    .loc_in_valid   (loc_in_valid),
    .loc_in_ready   (loc_in_ready),
    .loc_out_data   (loc_out_data),
    .loc_out_start  (loc_out_start),
    .loc_out_valid  (loc_out_valid),
    .loc_out_ready  (loc_out_ready),
    .interval_start (interval_start),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Upstream switches on the receive lanes
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_source
    cell_switch_lane_source #(.LANE(lane)) u_source (
      .rx_fclk  (rx_fclk[lane]),
      .rx_data  (rx_data[lane]),
      .rx_frame (rx_frame[lane])
    );
  end

  // Downstream view of the transmit lanes
  cell_switch_tx_monitor u_monitor (
    .tx_fclk    (tx_fclk),
    .tx_data    (tx_data),
    .tx_frame   (tx_frame),
    .core_rst_n (core_rst_n)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  realtime watchdog_ns = 2_000_000.0;

  // Core clock from an ideal time base, so that a ppm offset accumulates exactly
  initial begin : core_clock
    realtime ideal;
    ideal = 0.0;
    forever begin
      ideal = ideal + core_period_ns / 2.0;
      #(ideal - $realtime);
      clk_core = ~clk_core;
    end
  end

  // Management clock, 250 MHz except while a schedule page is written
  real mgmt_half_ns = 2.0;

  always #(mgmt_half_ns) clk_mgmt = ~clk_mgmt;

  // Network time and the interval strobe
  bit network_on = 0;
  int network_interval = -1;
  bit strobe_drop [int];
  int strobe_shift [int];

  initial begin : strobes
    realtime target;
    while (!network_on)
      #10;
    for (int n = 0; ; n++) begin
      target = network_origin + real'(n) * interval_ns;
      if (strobe_shift.exists(n))
        target = target + real'(strobe_shift[n]) * core_period_ns;
      if (target > $realtime)
        #(target - $realtime);
      network_interval = n;
      @(posedge clk_core);
      if (!strobe_drop.exists(n)) begin
        // Drive the strobe on the falling edge, and stamp the rising edge that registers it
        // A nonblocking assignment in an initial block is run as a blocking one by the simulator, so a
        // change at the rising edge races the input flip-flop, and the RTL and the netlist took it a
        // cycle apart.
        @(negedge clk_core);
        interval_start = 1'b1;
        @(posedge clk_core);
        if (!strobe_shift.exists(n))
          strobe_time[n] = $realtime;
        @(negedge clk_core);
        interval_start = 1'b0;
      end
    end
  end

  // Wait for network time
  task automatic wait_network(int n);
    while (network_interval < n)
      @(posedge clk_core);
  endtask

  task automatic wait_slot(int n, int t);
    while (monitor_interval < n || (monitor_interval == n && monitor_slot < t))
      @(posedge clk_core);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  // Register port host
  realtime reg_req_time = 0.0;
  realtime reg_ack_time = 0.0;
  int reg_accesses = 0;
  bit reg_abort = 0;
  realtime reg_free_time = -1.0;
  int reg_hold_cycles = 0;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int cycles;
    // Drive the request on the falling edge
    if ($realtime != reg_free_time)
      @(posedge clk_mgmt);
    @(negedge clk_mgmt);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_req_time = $realtime;
    cycles = 0;
    do begin
      @(posedge clk_mgmt);
      cycles++;
      if (cycles > 50000) begin
        fail($sformatf("register access to %04h never acknowledged", address));
        break;
      end
    end while (reg_ack !== 1'b1 && !reg_abort);
    result = reg_rdata;
    reg_ack_time = $realtime;
    repeat (reg_hold_cycles)
      @(posedge clk_mgmt);
    @(negedge clk_mgmt);
    reg_req = 1'b0;
    if (reg_abort)
      return;
    cycles = 0;
    do begin
      @(posedge clk_mgmt);
      cycles++;
      if (cycles > 1000) begin
        fail($sformatf("reg_ack stays high after access to %04h", address));
        break;
      end
    end while (reg_ack !== 1'b0);
    reg_free_time = $realtime;
    reg_accesses++;
  endtask

  task automatic reg_wr(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] result;
    reg_access(1'b1, address, data, result);
  endtask

  task automatic reg_rd(input logic [15:0] address, output logic [31:0] result);
    reg_access(1'b0, address, 32'd0, result);
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] result;
    reg_rd(address, result);
    if ((result & mask) !== (expected & mask))
      fail($sformatf("%s (register %04h): read %08h, expected %08h", what, address, result & mask, expected & mask));
  endtask

  // Local port host, switch side in
  cell_t host_queue [$];
  int host_queue_words [$];
  int keep_circuit [$];
  int keep_target = 2;
  int keep_next = 0;
  int flood_circuit = -1;
  int host_gap_percent = 10;
  bit host_on = 0;
  bit host_busy = 0;
  bit host_holding = 0;
  int host_word = 0;
  int host_length = 0;
  cell_t host_cell = '0;
  int host_cells_sent = 0;
  int host_flood_sent = 0;

  // Queue an explicit cell, or the first words of one
  function automatic void host_send(cell_t data, int words = 8);
    host_queue.push_back(data);
    host_queue_words.push_back(words);
  endfunction

  function automatic bit host_pick(output cell_t data, output int words);
    words = 8;
    if (host_queue.size() > 0) begin
      data = host_queue.pop_front();
      words = host_queue_words.pop_front();
      return 1;
    end
    for (int k = 0; k < keep_circuit.size(); k++) begin
      int c;
      int index;
      index = (keep_next + k) % keep_circuit.size();
      c = keep_circuit[index];
      if (circuit_valid[c] && local_cells[circuit_queue[c]].size() < keep_target) begin
        keep_next = index + 1;
        data = make_local_cell(c);
        return 1;
      end
    end
    if (flood_circuit >= 0) begin
      data = make_local_cell(flood_circuit);
      host_flood_sent++;
      return 1;
    end
    return 0;
  endfunction

  always @(posedge clk_core) begin
    if (loc_in_valid && loc_in_ready) begin
      host_holding = 0;
      if (host_word + 1 == host_length) begin
        host_busy = 0;
        if (host_length == 8)
          void'(local_enqueue(host_cell, $realtime));
        else
          expected_drop_invalid++;
        host_cells_sent++;
      end else
        host_word++;
    end
    if (!core_rst_n) begin
      host_busy = 0;
      host_holding = 0;
    end else if (!host_busy && host_on) begin
      if (host_pick(host_cell, host_length)) begin
        host_busy = 1;
        host_word = 0;
      end
    end
    if (host_busy && (host_holding || $urandom_range(99) >= host_gap_percent)) begin
      loc_in_valid <= 1'b1;
      loc_in_start <= host_word == 0;
      loc_in_data <= host_cell[64*host_word +: 64];
      host_holding = 1;
    end else begin
      loc_in_valid <= 1'b0;
      loc_in_start <= 1'b0;
    end
  end

  // Local port host, switch side out
  int ready_percent = 100;
  cell_t out_cell = '0;
  int out_words = 0;
  bit out_held = 0;
  logic [63:0] out_held_data = '0;
  logic out_held_start = '0;
  int receive_total = 0;

  always @(posedge clk_core) begin
    if (out_held && core_rst_n) begin
      if (loc_out_valid !== 1'b1 || loc_out_data !== out_held_data || loc_out_start !== out_held_start)
        fail("loc_out changed while valid and not ready");
    end
    out_held = core_rst_n && loc_out_valid === 1'b1 && !loc_out_ready;
    out_held_data = loc_out_data;
    out_held_start = loc_out_start;
    if (!core_rst_n)
      out_words = 0;
    if (core_rst_n && loc_out_valid === 1'b1 && loc_out_ready) begin
      if (loc_out_start) begin
        if (out_words != 0)
          fail($sformatf("loc_out: cell of %0d words", out_words));
        out_words = 0;
      end else if (out_words == 0)
        fail("loc_out: word without a cell start");
      out_cell[64*out_words +: 64] = loc_out_data;
      out_words++;
      if (out_words == 8) begin
        receive_cell(out_cell, $realtime);
        receive_total++;
        out_words = 0;
      end
    end
    loc_out_ready <= $urandom_range(99) < ready_percent;
  end

  // Port rules, judged once every reset has acted
  bit port_checks = 0;
  int core_reset_edges = 0;

  always @(posedge clk_core) begin
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
    if (port_checks && core_reset_edges >= 2) begin
      assert (loc_in_ready === 1'b0) else fail("loc_in_ready high in core reset");
      assert (loc_out_valid === 1'b0) else fail("loc_out_valid high in core reset");
    end
  end

  // Port rules in clk_mgmt
  logic ack_seen = '0;
  logic req_seen = '0;
  logic [31:0] rdata_seen = '0;
  int mgmt_core_reset_edges = 0;
  int mgmt_reset_edges = 0;

  always @(posedge clk_mgmt) begin
    mgmt_core_reset_edges <= core_rst_n ? 0 : mgmt_core_reset_edges + 1;
    mgmt_reset_edges <= mgmt_rst_n ? 0 : mgmt_reset_edges + 1;
    if (port_checks) begin
      if (reg_ack === 1'b1 && ack_seen !== 1'b1)
        assert (req_seen === 1'b1) else fail("reg_ack rose without reg_req");
      if (reg_ack === 1'b0 && ack_seen === 1'b1 && mgmt_rst_n)
        assert (req_seen === 1'b0) else fail("reg_ack fell while reg_req was high");
      if (reg_ack === 1'b1 && ack_seen === 1'b1)
        assert (reg_rdata === rdata_seen) else fail("reg_rdata changed while reg_ack was high");
      if (mgmt_core_reset_edges >= 4)
        assert (reg_ack === 1'b0) else fail("reg_ack high in core reset");
      if (mgmt_reset_edges >= 2)
        assert (reg_ack === 1'b0) else fail("reg_ack high in management reset");
    end
    ack_seen <= reg_ack;
    req_seen <= reg_req;
    rdata_seen <= reg_rdata;
  end

  // Setup helpers
  task automatic power_up();
    model_reset();
    model_self_check();
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    rx_rst_n = '0;

    // Run every receive clock through the core reset, then stop them with their lanes in reset
    for (int lane = 0; lane < LANE_COUNT; lane++)
      lane_clock_on[lane] = 1;
    #53.7;
    port_checks = 1;
    mgmt_rst_n = 1'b1;
    #7.3;
    core_rst_n = 1'b1;
    for (int lane = 0; lane < LANE_COUNT; lane++)
      lane_clock_on[lane] = 0;
    network_origin = real'($rtoi($realtime / period_ns) + 200) * period_ns;
    network_on = 1;
    wait_cycles(20);
    reg_check(ID, SWITCH_ID, 32'hFFFF_FFFF, "ID");
    begin
      logic [31:0] value;
      reg_rd(queue_address(0), value);
      if (value[6:0] == 0 || 64 % value[6:0] != 0)
        fail($sformatf("QUEUE 0 reads %08h after reset", value));
      else
        inject_queues = 64 / value[6:0];
      $display("[%0t] switch has %0d injection queues", $realtime, inject_queues);
    end
    table_reset();
  endtask

  task automatic write_circuit(int c);
    reg_wr(circuit_address(c), circuit_word(c));
  endtask

  task automatic set_circuit(int c, bit valid, int input_index, int queue);
    circuit_valid[c] = valid;
    circuit_input[c] = input_index;
    circuit_queue[c] = queue;
    write_circuit(c);
    if (!valid && input_index == LOCAL_INPUT)
      local_flush(queue);
  endtask

  // Write a whole schedule page
  // Outside the workload run the 2,304 writes are made with clk_mgmt at 0.5 ns and the transmit monitor
  // at rest, to keep the runs short. The register port crosses levels only, so the rate changes nothing but time.
  bit mgmt_fast_ok = 1;

  task automatic program_page(int page);
    realtime begin_time;
    begin_time = $realtime;
    monitor_on = 0;
    mgmt_half_ns = mgmt_fast_ok ? 0.25 : 2.0;
    for (int o = 0; o < OUTPUT_COUNT; o++)
      for (int w = 0; w < 256; w++)
        reg_wr(schedule_address(o, page, w), schedule_word(page, o, w));
    mgmt_half_ns = 2.0;
    monitor_on = 1;
    $display("[%0t] programmed schedule page %0d in %0.1f us", $realtime, page, ($realtime - begin_time) / 1000.0);
  endtask

  task automatic wait_page(int page);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      #400;
      reg_rd(STATUS, value);
      polls++;
    end while ((value[1] != page[0] || value[0]) && polls < 100);
    if (value[1] != page[0] || value[0])
      fail($sformatf("page %0d never became active (STATUS %08h)", page, value));
  endtask

  // Commit while nothing is routed and follow the flip through STATUS
  task automatic commit_quiet(int page);
    reg_wr(CONTROL, 32'd1);
    wait_page(page);
    page_reset(monitor_interval, page);
  endtask

  // Commit during traffic and predict the interval it takes effect
  task automatic commit_live();
    realtime request;
    realtime acknowledge;
    realtime sample;
    int n;
    reg_wr(CONTROL, 32'd1);
    request = reg_req_time;
    acknowledge = reg_ack_time;
    n = monitor_interval;
    if (!mark_time.exists(n))
      fail("bench: commit without slot timing");
    sample = mark_time[n] - pin_offset_cycles * core_period_ns + real'(8 * COMMIT_SLOT) * core_period_ns;
    while (sample < request - 8.0 * core_period_ns - 2000.0) begin
      n++;
      sample = sample + 8192.0 * core_period_ns;
    end
    if (acknowledge + 6.0 * core_period_ns < sample)
      page_flip(n + 1, 0);
    else if (request - 6.0 * core_period_ns > sample)
      page_flip(n + 2, 0);
    else
      page_flip(n + 1, 1);
    if (verbose)
      $display("[%0t] commit requested %0.1f cycles from the start of slot 1016 of interval %0d", $realtime,
               (request - sample) / core_period_ns, n);
  endtask

  // Start lanes with their settings and hold them in reset for a while
  task automatic lanes_start(logic [7:0] mask);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      if (mask[lane]) begin
        rx_rst_n[lane] = 1'b0;
        lane_clock_on[lane] = 1;
        if (lane_mode[lane] != LANE_IGNORE)
          lane_mode[lane] = LANE_LOOSE;
      end
    #(16.0 * period_ns + 0.37);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      if (mask[lane])
        rx_rst_n[lane] = 1'b1;
  endtask

  task automatic lanes_stop(logic [7:0] mask);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      if (mask[lane]) begin
        lane_mode[lane] = LANE_LOOSE;
        rx_rst_n[lane] = 1'b0;
        if (lane_plan[lane] == PLAN_SCHEDULE)
          lane_data_from[lane] = 1 << 30;
      end
    #(16.0 * period_ns);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      if (mask[lane])
        lane_clock_on[lane] = 0;
    #(4.0 * period_ns);
  endtask

  // Wait until lanes are aligned and read their offsets
  task automatic lanes_aligned(logic [7:0] mask, output int offsets [LANE_COUNT]);
    logic [31:0] value;
    int polls;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      offsets[lane] = -1;
      if (!mask[lane])
        continue;
      polls = 0;
      do begin
        reg_rd(lane_status(lane), value);
        polls++;
        if (!value[1])
          #200;
      end while (!value[1] && polls < 200);
      if (!value[1])
        fail($sformatf("lane %0d never aligned (status %08h)", lane, value));
      else if (!value[0])
        fail($sformatf("lane %0d aligned but not delineated", lane));
      offsets[lane] = int'(value[25:16]);
      if (verbose)
        $display("[%0t] lane %0d aligned, read slot %0d", $realtime, lane, offsets[lane]);
    end
  endtask

  // Lanes that are aligned become exact, and data starts about 150 upstream slots later
  task automatic lanes_exact(logic [7:0] mask, bit start_data);
    int offsets [LANE_COUNT];
    lanes_aligned(mask, offsets);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      if (mask[lane] && offsets[lane] >= 0) begin
        lane_offset[lane] = offsets[lane];
        lane_mode[lane] = LANE_STRICT;
        if (start_data) begin
          int slot_now;
          slot_now = int'($floor(($realtime - network_origin - real'(network_interval) * interval_ns) / (8.0 * period_ns)));
          if (slot_now + 150 < 1000) begin
            lane_data_from[lane] = network_interval;
            lane_data_from_slot[lane] = slot_now + 150;
          end else begin
            lane_data_from[lane] = network_interval + 1;
            lane_data_from_slot[lane] = 0;
          end
        end
      end
  endtask

  // Check counters against the model
  task automatic check_exact(logic [15:0] address, int expected, string what);
    reg_check(address, 32'(expected), 32'h0000_FFFF, what);
  endtask

  task automatic check_cells(int o);
    logic [31:0] value;
    int low;
    int high;
    reg_rd(output_counter(o, 2), value);
    low = cells_before(o, reg_req_time - 8.0 * core_period_ns);
    high = cells_before(o, reg_ack_time + 12.0 * core_period_ns);
    if (int'(value[15:0]) < low || int'(value[15:0]) > high)
      fail($sformatf("OUTPUT_CELLS %0d reads %0d, expected %0d to %0d", o, value[15:0], low, high));
  endtask

  task automatic check_output_counters();
    for (int o = 0; o < OUTPUT_COUNT; o++) begin
      check_exact(output_counter(o, 0), expected_crc_errors[o], $sformatf("OUTPUT_CRC_ERRORS %0d", o));
      check_exact(output_counter(o, 1), expected_circuit_errors[o], $sformatf("OUTPUT_CIRCUIT_ERRORS %0d", o));
      check_cells(o);
    end
  endtask

  task automatic check_lane_counters(logic [7:0] mask, int slips, int align_errors);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      if (mask[lane]) begin
        check_exact(lane_counter(lane, 0), lane_framing_expected[lane], $sformatf("LANE_FRAMING_ERRORS %0d", lane));
        check_exact(lane_counter(lane, 1), slips, $sformatf("LANE_SLIPS %0d", lane));
        check_exact(lane_counter(lane, 2), align_errors, $sformatf("LANE_ALIGN_ERRORS %0d", lane));
        check_exact(lane_counter(lane, 3), 0, $sformatf("LANE_OVERFLOWS %0d", lane));
      end
  endtask

  task automatic check_inject_counters();
    check_exact(INJECT_ACCEPTED, expected_accepted, "INJECT_ACCEPTED");
    check_exact(INJECT_DROP_INVALID, expected_drop_invalid, "INJECT_DROP_INVALID");
    check_exact(INJECT_DROP_CAP, expected_drop_cap, "INJECT_DROP_CAP");
  endtask

  task automatic check_timer_counters(int missed, int outside, int reacquired);
    check_exact(TIMER_MISSED, missed, "TIMER_MISSED");
    check_exact(TIMER_OUTSIDE, outside, "TIMER_OUTSIDE");
    check_exact(TIMER_REACQUIRED, reacquired, "TIMER_REACQUIRED");
  endtask

  // Stop the host and wait until the model has seen every queued cell leave
  task automatic host_drain(int limit_slots);
    host_on = 0;
    keep_circuit.delete();
    flood_circuit = -1;
    while (host_busy)
      @(posedge clk_core);
    repeat (limit_slots) begin
      if (local_count() == 0)
        break;
      wait_cycles(8);
    end
  endtask

  task automatic receive_drain();
    int cycles;
    cycles = 0;
    while ((receive_expect.size() > 0 || receive_seen.size() > 0) && cycles < 4000) begin
      @(posedge clk_core);
      cycles++;
    end
    receive_match($realtime);
    for (int k = 0; k < receive_expect.size(); k++)
      if (receive_expect[k].kind == EXPECT_CELL)
        fail($sformatf("output 8 slot %0d.%0d: cell never reached the local port", receive_expect[k].n, receive_expect[k].t));
    if (receive_seen.size() > 0)
      fail($sformatf("local port delivered %0d unexpected cells, first %s", receive_seen.size(), describe(receive_seen[0])));
    receive_expect.delete();
    receive_seen.delete();
  endtask

  // Full table of lane circuits and the first local circuits
  task automatic write_lane_table(logic [7:0] mask, int per_lane);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      if (mask[lane]) begin
        for (int k = 0; k < per_lane; k++)
          set_circuit(lane_circuit(lane, k), 1, lane, 0);
        set_circuit(lane_filler(lane), 1, lane, 0);
      end
  endtask

  task automatic write_local_table(int count);
    for (int q = 0; q < count; q++)
      set_circuit(LOCAL_CIRCUIT_BASE + q, 1, LOCAL_INPUT, q);
  endtask

  // Random input per output and slot, with a local cell only where a lane output sees it too
  function automatic void build_mixed_schedule(int page, logic [7:0] lanes, int locals, int local_period,
                                               logic [63:0] salt);
    logic [63:0] state;
    int lane_list [$];
    for (int lane = 0; lane < LANE_COUNT; lane++)
      if (lanes[lane])
        lane_list.push_back(lane);
    state = salt ^ 64'h0123_4567_89AB_CDEF;
    for (int t = 0; t < GUARD_SLOT; t++) begin
      bit local_slot;
      bit lane_output_local;
      int local_c;
      local_slot = locals > 0 && (t % local_period) == 0;
      local_c = LOCAL_CIRCUIT_BASE + (t / local_period) % (locals > 0 ? locals : 1);
      lane_output_local = 0;
      for (int o = 0; o < OUTPUT_COUNT; o++) begin
        int choice;
        state = mix(state);
        choice = int'(state[31:0] % 64'(lane_list.size() + (local_slot ? 2 : 0)));
        if (choice >= lane_list.size()) begin
          schedule[page][o][t] = 8'(local_c);
          if (o < LANE_COUNT)
            lane_output_local = 1;
        end else
          schedule[page][o][t] = 8'(lane_circuit(lane_list[choice], t % 12));
      end
      if (local_slot && !lane_output_local)
        schedule[page][t % LANE_COUNT][t] = 8'(local_c);
    end
    for (int o = 0; o < OUTPUT_COUNT; o++)
      schedule[page][o][GUARD_SLOT] = 8'(lane_circuit(lane_list[0], 0));
  endfunction

  // Finish the run
  task automatic finish_run();
    $display("[%0t] %s: %0d slots checked, %0d cells sent and %0d received at the local port, %0d register accesses",
             $realtime, test_name, evaluated_slots, host_cells_sent, receive_total, reg_accesses);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d mismatches", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running at %0t", test_name, $realtime));
    finish_run();
  end

  initial begin : error_stop
    forever begin
      #1000;
      if (error_count > error_limit) begin
        $display("too many mismatches, stopping");
        finish_run();
      end
    end
  end

  // Schedule where output o takes lane (o + t) mod the lane count in slot t
  function automatic void build_lane_schedule(int page, logic [7:0] lanes, bit constant);
    int lane_list [$];
    for (int lane = 0; lane < LANE_COUNT; lane++)
      if (lanes[lane])
        lane_list.push_back(lane);
    for (int t = 0; t < SLOT_COUNT; t++)
      for (int o = 0; o < OUTPUT_COUNT; o++) begin
        int lane;
        lane = lane_list[(o + t) % lane_list.size()];
        schedule[page][o][t] = 8'(lane_circuit(lane, constant ? 0 : t % 12));
      end
  endfunction

  function automatic void add_lane_error(int lane, int m, int s, int kind, int circuit, int mark);
    longint key;
    key = lane_key(lane, m, s);
    lane_error[key] = kind;
    lane_error_circuit[key] = 8'(circuit);
    lane_error_mark[key] = 8'(mark);
  endfunction

  function automatic logic [31:0] config_word(bit programmed, int slot);
    return {6'd0, 10'(slot), 15'd0, programmed};
  endfunction

  task automatic set_cap(int q, int cap);
    queue_cap[q] = cap;
    reg_wr(queue_address(q), 32'(cap));
  endtask

  // Pulse one lane reset at a random point within a cell
  task automatic lane_reset_pulse(int lane);
    wait_cycles($urandom_range(0, 15));
    #(real'($urandom_range(0, 940)) / 1000.0);
    rx_rst_n[lane] = 1'b0;
    if (lane_mode[lane] == LANE_STRICT)
      lane_mode[lane] = LANE_LOOSE;
    #(12.0 * period_ns);
    rx_rst_n[lane] = 1'b1;
  endtask

  // Wait for a lane to align again, optionally at a given read slot
  task automatic lane_realigned(int lane, int expected_slot);
    int offsets [LANE_COUNT];
    lanes_aligned(8'(1 << lane), offsets);
    if (expected_slot >= 0 && offsets[lane] != expected_slot)
      fail($sformatf("lane %0d aligned at read slot %0d, programmed %0d", lane, offsets[lane], expected_slot));
    lane_offset[lane] = offsets[lane];
    lane_mode[lane] = LANE_STRICT;
  endtask

  task automatic clear_counters();
    for (int k = 4; k < 8; k++)
      reg_wr(16'(k), 32'd0);
  endtask

  // Errors on four lanes in upstream interval m, framing faults one interval later
  task automatic inject_lane_errors(int m, int lanes [4]);
    add_lane_error(lanes[0], m, routed_slot(lanes[0], m, 300), ERROR_CRC, 0, 0);
    add_lane_error(lanes[1], m, routed_slot(lanes[1], m, 301), ERROR_CIRCUIT, lane_circuit(lanes[1], 13), 0);
    add_lane_error(lanes[2], m, routed_slot(lanes[2], m, 302), ERROR_CIRCUIT, 250, 0);
    add_lane_error(lanes[3], m, routed_slot(lanes[3], m, 303), ERROR_CRC | ERROR_MARK, 0, 8'h01);
    add_lane_error(lanes[0], m, routed_slot(lanes[0], m, 304), ERROR_CIRCUIT | ERROR_MARK, lane_circuit(lanes[0], 14), 8'h02);
    add_lane_error(lanes[1], m, routed_slot(lanes[1], m, 305), ERROR_MARK, 0, 8'h80);
    add_lane_error(lanes[2], m, routed_slot(lanes[2], m, 306), ERROR_CRC | ERROR_CIRCUIT, lane_circuit(lanes[2], 13), 0);
    add_lane_error(lanes[3], m, routed_slot(lanes[3], m, 1021), ERROR_CRC, 0, 0);
    add_lane_error(lanes[1], m, routed_slot(lanes[1], m, 1021), ERROR_CIRCUIT, lane_circuit(lanes[1], 13), 0);
    add_lane_error(lanes[2], m, routed_slot(lanes[2], m, 320), ERROR_CRC | ERROR_MARK, 0, 8'h01);
    add_lane_error(lanes[3], m, routed_slot(lanes[3], m, 330), ERROR_CRC | ERROR_MARK, 0, 8'h41);

    // One framing fault per cell, each counted once
    add_lane_error(lanes[0], m, routed_slot(lanes[0], m, 400), ERROR_EXTRA_START, 0, 0);
    add_lane_error(lanes[1], m, routed_slot(lanes[1], m, 410), ERROR_MISSING_START, 0, 0);
    add_lane_error(lanes[2], m, 500, ERROR_WIRE_MARK, 0, 0);
    add_lane_error(lanes[3], m + 1, 0, ERROR_WIRE_MARK, 0, 0);
    for (int k = 0; k < 4; k++)
      lane_framing_expected[lanes[k]] += 1;
  endtask

  // Local cells with a bad CRC, invalid circuits, and a cell cut short
  task automatic inject_local_errors();
    cell_t bad;
    bad = make_local_cell(LOCAL_CIRCUIT_BASE);
    bad[8*30 +: 8] = ~bad[8*30 +: 8];
    host_send(bad);
    host_send(make_cell(0, LOCAL_INPUT, 0, 0, 1));
    host_send(make_cell(250, LOCAL_INPUT, 0, 0, 2));
    host_send(make_cell(lane_circuit(0, 0), LOCAL_INPUT, 0, 0, 3));
    if (inject_queues < 64)
      host_send(make_cell(SPARE_CIRCUIT_BASE + 1, LOCAL_INPUT, 0, 0, 4));
    host_send(make_local_cell(LOCAL_CIRCUIT_BASE + 1), 3);
    host_send(make_local_cell(LOCAL_CIRCUIT_BASE + 1));
    host_send(make_local_cell(LOCAL_CIRCUIT_BASE + 3));
  endtask

  // Clear every counter alone and check that the counters after it in the map keep their values
  // A clearing write that reached another counter's decode would show in a later counter,
  // so each clear is followed by reads of the next eight counters and those 16 and 32 further on.
  task automatic counter_clear_checks();
    logic [15:0] counters [$];
    int start_values [$];
    int nonzero;
    logic [31:0] value;
    for (int k = 4; k < 8; k++)
      counters.push_back(16'(k));
    for (int lane = 0; lane < LANE_COUNT; lane++)
      for (int k = 0; k < 4; k++)
        counters.push_back(lane_counter(lane, k));
    for (int o = 0; o < OUTPUT_COUNT; o++)
      for (int k = 0; k < 3; k++)
        counters.push_back(output_counter(o, k));
    counters.push_back(INJECT_ACCEPTED);
    counters.push_back(INJECT_DROP_INVALID);
    counters.push_back(INJECT_DROP_CAP);
    counters.push_back(RECEIVE_CELLS_COUNT);
    counters.push_back(RECEIVE_DROPS);
    mgmt_half_ns = 0.6;
    nonzero = 0;
    foreach (counters[k]) begin
      reg_rd(counters[k], value);
      start_values.push_back(int'(value[15:0]));
      if (value[15:0] != 0)
        nonzero++;
    end
    $display("[%0t] clearing %0d counters one at a time, %0d of them not zero", $realtime, counters.size(), nonzero);
    foreach (counters[k]) begin
      reg_wr(counters[k], 32'd0);
      check_exact(counters[k], 0, $sformatf("counter %04h after its clearing write", counters[k]));
      for (int j = k + 1; j < counters.size() && j <= k + 32; j++)
        if (j <= k + 8 || j == k + 16 || j == k + 32)
          check_exact(counters[j], start_values[j], $sformatf("counter %04h after clearing counter %04h", counters[j], counters[k]));
    end
    mgmt_half_ns = 2.0;
  endtask

  // Clearing writes on the counting edge of an event
  // Core edges are counted from the edge that launches word 0 of slot 0 of the interval on the TX pins.
  localparam int CLEAR_LANE = 5;
  localparam int CLEAR_OUTPUT = 3;
  localparam int CLEAR_QUEUE = 4;
  realtime plan_base = 0.0;

  function automatic realtime core_edge(int k);
    return plan_base + real'(k) * core_period_ns;
  endfunction

  function automatic int edge_now();
    return int'($ceil(($realtime - plan_base) / core_period_ns));
  endfunction

  // Slot cycle of the core cycle that begins at edge k
  function automatic int slot_cycle_at(int k);
    return (k + 5) % 8;
  endfunction

  // Take the grid of the interval on the pins, early enough in it to plan a trial
  task automatic plan_start();
    if (monitor_slot > 900)
      wait_slot(monitor_interval + 1, 2);
    if (!mark_time.exists(monitor_interval))
      fail("bench: no interval mark to plan a clearing write from");
    plan_base = mark_time[monitor_interval] - core_period_ns / 4.0;
  endtask

  // Edges of a cell whose word 0 is taken in the cycle that begins at edge a
  function automatic int inject_lookup_edge(int a);
    int lookup;
    lookup = a + 2;
    while (slot_cycle_at(lookup) < 4)
      lookup++;
    return lookup;
  endfunction

  function automatic int inject_commit_edge(int a);
    int lookup;
    int commit;
    lookup = inject_lookup_edge(a);
    commit = (a + 8 > lookup + 3) ? a + 8 : lookup + 3;
    while (slot_cycle_at(commit) != 1 && slot_cycle_at(commit) != 4 && slot_cycle_at(commit) != 6)
      commit++;
    return commit;
  endfunction

  // Edge at which the outcome of the cell is counted
  function automatic int inject_count_edge(int a);
    return inject_commit_edge(a) + 3;
  endfunction

  // Edge that ends the slot cycle 3 in which a flush made at edge k empties its queue
  function automatic int flush_empty_edge(int k);
    int cycle;
    cycle = k + 1;
    while (slot_cycle_at(cycle) != 3)
      cycle++;
    return cycle + 1;
  endfunction

  // Edge at which a CIRCUIT write made at edge k changes the entry, with an injection lookup beginning at edge lookup
  // The write waits for a slot cycle from 4 on, so one made up to three edges before word 0 is taken still
  // changes the entry after the lookup has read it.
  function automatic int table_change_edge(int k, int lookup);
    int start;
    start = k;
    while (slot_cycle_at(start) < 4 || start == lookup)
      start++;
    return start + 3;
  endfunction

  // Make a register access so that it lands on core edge k
  // One low phase of clk_mgmt is stretched to between 2 and 6 ns, so that the rising edge that takes the request
  // falls half a core cycle after edge k - 5, well clear of the core edges on either side.
  task automatic access_at(input bit write, input logic [15:0] address, input logic [31:0] data, input int k,
                           output logic [31:0] result);
    realtime accept;
    accept = core_edge(k - 5) + 0.5 * core_period_ns;
    if (reg_free_time > accept - 12.0)
      fail($sformatf("bench: access to %04h planned too soon after the previous access", address));
    @(posedge clk_mgmt);
    if ($realtime > accept - 4.0)
      fail($sformatf("bench: access to %04h planned too late", address));
    while ($realtime + 8.0 <= accept)
      @(posedge clk_mgmt);
    mgmt_half_ns = accept - $realtime - 2.0;
    reg_free_time = $realtime;
    fork
      begin
        @(negedge clk_mgmt);
        mgmt_half_ns = 2.0;
      end
      reg_access(write, address, data, result);
    join
  endtask

  // Write 0 to a counter so that the write lands on core edge k
  task automatic clear_at(logic [15:0] address, int k);
    logic [31:0] result;
    access_at(1'b1, address, 32'd0, k, result);
  endtask

  // Read the counter after a trial
  task automatic check_clear(logic [15:0] address, string name, int event_edge, int write_edge);
    logic [31:0] value;
    int expected;
    string placed;
    expected = count_after_clear(event_edge - write_edge);
    placed = "that edge";
    if (write_edge != event_edge)
      placed = "the next edge";
    $display("[%0t] %s: event at the end of slot %0d cycle %0d, clearing write on %s", $realtime, name,
             (event_edge + 4) / 8, slot_cycle_at(event_edge - 1), placed);
    reg_rd(address, value);
    if (int'(value[15:0]) != expected) begin
      if (expected == 1)
        fail($sformatf("%s reads %0d after a clearing write at the edge of its event, expected 1", name, value[15:0]));
      else
        fail($sformatf("%s reads %0d after a clearing write one edge after its event, expected 0", name, value[15:0]));
    end
  endtask

  // Timer: a strobe in the middle of the interval is outside every window
  task automatic clear_timer_trial(int late);
    int event_edge;
    plan_start();
    event_edge = edge_now() + 30;
    fork
      clear_at(TIMER_OUTSIDE, event_edge + late);
      begin
        #(core_edge(event_edge - 3) + 0.5 * core_period_ns - $realtime);
        interval_start = 1'b1;
        #(core_period_ns);
        interval_start = 1'b0;
      end
    join
    check_clear(TIMER_OUTSIDE, "TIMER_OUTSIDE", event_edge, event_edge + late);
  endtask

  // Lane: an unaligned lane in programmed mode counts an align error at its read slot
  task automatic clear_lane_trial(int late);
    int event_edge;
    plan_start();
    event_edge = edge_now() + 120;
    while ((event_edge + 4) % 8 != 0)
      event_edge++;
    reg_wr(lane_config(CLEAR_LANE), config_word(1, (event_edge + 4) / 8));
    clear_at(lane_counter(CLEAR_LANE, 2), event_edge + late);
    check_clear(lane_counter(CLEAR_LANE, 2), $sformatf("LANE_ALIGN_ERRORS %0d", CLEAR_LANE), event_edge, event_edge + late);
  endtask

  // Injection: a cell of eight words in a row into an unscheduled queue
  task automatic clear_inject_trial(int late);
    int event_edge;
    int first_cycle;
    plan_start();
    first_cycle = edge_now() + 20;
    event_edge = inject_count_edge(first_cycle);
    fork
      clear_at(INJECT_ACCEPTED, event_edge + late);
      begin
        #(core_edge(first_cycle - 1) + 0.5 * core_period_ns - $realtime);
        host_send(make_local_cell(LOCAL_CIRCUIT_BASE + CLEAR_QUEUE));
      end
    join
    check_clear(INJECT_ACCEPTED, "INJECT_ACCEPTED", event_edge, event_edge + late);
  endtask

  // Output and receive: a local cell leaves on an output in a planned slot
  // The cell is sent once the slot of its queue before the planned one has passed, so that it cannot leave earlier.
  task automatic clear_output_trial(logic [15:0] address, string name, int output_index, int after_last_word, int late);
    int slot;
    int previous;
    int event_edge;
    plan_start();
    previous = -1;
    slot = -1;
    for (int t = monitor_slot + 1; t < 1000 && slot < 0; t++) begin
      bit served;
      served = 0;
      for (int o = 0; o < OUTPUT_COUNT; o++)
        if (schedule[page_now()][o][t] == 8'(LOCAL_CIRCUIT_BASE))
          served = 1;
      if (!served)
        continue;
      if (previous >= 0 && t > monitor_slot + 6 && schedule[page_now()][output_index][t] == 8'(LOCAL_CIRCUIT_BASE))
        slot = t;
      else
        previous = t;
    end
    if (slot < 0) begin
      fail($sformatf("bench: no slot of output %0d left in interval %0d for a clearing write", output_index, monitor_interval));
      return;
    end
    wait_slot(monitor_interval, previous + 1);
    host_send(make_local_cell(LOCAL_CIRCUIT_BASE));
    event_edge = 8 * slot + 7 + after_last_word;
    clear_at(address, event_edge + late);
    check_clear(address, name, event_edge, event_edge + late);
  endtask

  // Place an event of each kind on the edge of a clearing write, and one edge ahead of it
  task automatic clear_edge_checks();
    $display("[%0t] clearing writes on the counting edges of events", $realtime);
    set_circuit(LOCAL_CIRCUIT_BASE + CLEAR_QUEUE, 1, LOCAL_INPUT, CLEAR_QUEUE);

    // Release one lane with its clock stopped, so that it never sees an interval mark and counts an align error
    // at its read slot in every interval
    rx_rst_n[CLEAR_LANE] = 1'b1;
    host_gap_percent = 0;
    host_on = 1;

    // Run each kind with the write on the event's edge, then on the edge after it
    for (int late = 0; late < 2; late++) begin
      clear_timer_trial(late);
      clear_lane_trial(late);
      clear_inject_trial(late);
      clear_output_trial(output_counter(CLEAR_OUTPUT, 2), $sformatf("OUTPUT_CELLS %0d", CLEAR_OUTPUT), CLEAR_OUTPUT, 0, late);
      clear_output_trial(RECEIVE_CELLS_COUNT, "RECEIVE_CELLS", LOCAL_INPUT, 1, late);
    end

    // Return the lane and the queue to rest
    host_on = 0;
    rx_rst_n[CLEAR_LANE] = 1'b0;
    reg_wr(INJECT_FLUSH, 32'(CLEAR_QUEUE));
    local_flush(CLEAR_QUEUE);
  endtask

  // Fill every circuit entry with ones and read it back, then write it invalid again
  task automatic table_pattern_checks();
    mgmt_half_ns = 0.6;
    for (int c = 1; c < 256; c++)
      reg_wr(circuit_address(c), 32'h8000_0F3F);
    for (int c = 1; c < 256; c++)
      reg_check(circuit_address(c), 32'h8000_0F3F, 32'hFFFF_FFFF, $sformatf("CIRCUIT %0d with every field at ones", c));
    for (int c = 1; c < 256; c++)
      reg_wr(circuit_address(c), 32'd0);
    mgmt_half_ns = 2.0;
  endtask

  task automatic read_table();
    for (int c = 0; c < 256; c++)
      reg_check(circuit_address(c), circuit_word(c), 32'hFFFF_FFFF, $sformatf("CIRCUIT %0d", c));
  endtask

  // Unmapped addresses, read-only registers and table entry 0
  task automatic register_map_checks();
    reg_wr(16'h0008, 32'hFFFF_FFFF);
    reg_check(16'h0008, 32'd0, 32'hFFFF_FFFF, "unmapped register 0008");
    reg_check(16'h00CF, 32'd0, 32'hFFFF_FFFF, "unmapped register 00CF");
    reg_check(queue_address(inject_queues), 32'd0, 32'hFFFF_FFFF, "QUEUE beyond the queue count");
    reg_wr(ID, 32'd0);
    reg_check(ID, SWITCH_ID, 32'hFFFF_FFFF, "ID after a write");
    reg_wr(circuit_address(0), 32'h8000_0801);
    reg_check(circuit_address(0), 32'd0, 32'hFFFF_FFFF, "CIRCUIT 0 after a write");
    reg_wr(SCRATCH, 32'h1357_9BDF);
    reg_check(SCRATCH, 32'h1357_9BDF, 32'hFFFF_FFFF, "SCRATCH");
    reg_wr(schedule_address(0, page_now(), 9), ~schedule_word(page_now(), 0, 9));
    reg_check(schedule_address(0, page_now(), 9), schedule_word(page_now(), 0, 9), 32'hFFFF_FFFF, "schedule word of the active page after a write");
    check_exact(SCHEDULE_REFUSED, 1, "SCHEDULE_REFUSED after a write to the active page");
  endtask

  // Errors: bad CRC, wrong circuit, arriving marks, framing faults, delineation loss, overflow
  task automatic test_errors();
    int groups [2][4];
    int m;
    logic [31:0] value;
    watchdog_ns = 400_000.0;
    groups = '{'{0, 1, 2, 3}, '{4, 5, 6, 7}};
    power_up();
    table_pattern_checks();
    write_local_table(4);
    if (inject_queues < 64)
      set_circuit(SPARE_CIRCUIT_BASE + 1, 1, LOCAL_INPUT, 63);
    build_lane_schedule(1, 8'hFF, 0);
    for (int t = 0; t < GUARD_SLOT; t++) begin
      if (t % 4 != 0)
        schedule[1][LOCAL_INPUT][t] = 8'h00;
      if (t % 16 == 5) begin
        schedule[1][3][t] = 8'(LOCAL_CIRCUIT_BASE);
        schedule[1][LOCAL_INPUT][t] = 8'(LOCAL_CIRCUIT_BASE);
      end
    end
    schedule[1][1][700] = 8'(LOCAL_CIRCUIT_BASE + 1);
    schedule[1][6][700] = 8'(LOCAL_CIRCUIT_BASE + 2);
    for (int t = 640; t < 660; t++)
      schedule[1][2][t] = 8'(SPARE_CIRCUIT_BASE + 2);
    program_page(1);
    commit_quiet(1);
    write_lane_table(8'hFF, 12);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      set_circuit(lane_circuit(lane, 13), 1, lane, 0);
    set_circuit(SPARE_CIRCUIT_BASE + 2, 1, 9, 0);
    register_map_checks();
    read_table();
    build_lane_plan(1);
    for (int q = 0; q < 3; q++)
      set_cap(q, 4);
    set_cap(3, 0);
    keep_circuit = '{LOCAL_CIRCUIT_BASE, LOCAL_CIRCUIT_BASE + 1, LOCAL_CIRCUIT_BASE + 2};
    keep_target = 3;
    host_on = 1;
    ready_percent = 70;
    structure_loose = 0;
    mark_check = 1;

    // Link delays three quarters of a cycle past whole cycles
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_ppm[lane] = (lane % 2 == 0) ? -100.0 : 100.0;
      lane_delay_ns[lane] = real'(4 * lane + 3) * 0.25 * period_ns;
    end
    lanes_start(8'hFF);
    lanes_exact(8'hFF, 1);
    m = lane_data_from[0];
    $display("[%0t] cell errors in interval %0d from slot %0d", $realtime, m, lane_data_from_slot[0]);
    inject_lane_errors(m, groups[0]);
    inject_lane_errors(m, groups[1]);
    inject_local_errors();
    strobe_shift[m + 2] = -4;

    // Every lane stops its data mid-cell and resumes at the next upstream interval
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_stop(lane, m + 1, 600 + 10 * lane, 1 + lane % 7, m + 2);
      lane_framing_expected[lane] += 4;
    end
    $display("[%0t] lane data stops in interval %0d from slot 600", $realtime, m + 1);
    wait_slot(m + 1, 720);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      reg_check(lane_status(lane), 32'd0, 32'h0000_0003, $sformatf("LANE_STATUS %0d after its data stopped", lane));
    wait_slot(m + 1, 1000);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      lane_mode[lane] = LANE_LOOSE;
    wait_slot(m + 2, 20);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      lane_realigned(lane, -1);
    wait_slot(m + 2, 200);
    check_output_counters();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      check_exact(lane_counter(lane, 0), lane_framing_expected[lane], $sformatf("LANE_FRAMING_ERRORS %0d", lane));
      check_exact(lane_counter(lane, 1), 1, $sformatf("LANE_SLIPS %0d", lane));
      check_exact(lane_counter(lane, 2), 0, $sformatf("LANE_ALIGN_ERRORS %0d", lane));
      check_exact(lane_counter(lane, 3), 0, $sformatf("LANE_OVERFLOWS %0d", lane));
    end
    check_timer_counters(1, 1, 0);
    host_drain(400);
    check_inject_counters();
    ready_percent = 100;
    receive_drain();
    check_exact(RECEIVE_DROPS, 0, "RECEIVE_DROPS");

    // A read slot before the mark counts an align error and an overflow on every lane
    $display("[%0t] read slot before the interval mark", $realtime);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_mode[lane] = LANE_IGNORE;
      reg_wr(lane_config(lane), config_word(1, (lane_offset[lane] + GUARD_SLOT - 1) % GUARD_SLOT));
    end
    for (int lane = 0; lane < LANE_COUNT; lane++)
      lane_reset_pulse(lane);
    wait_slot(monitor_interval + 1, 40);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      reg_rd(lane_counter(lane, 2), value);
      if (value[15:0] == 0)
        fail($sformatf("LANE_ALIGN_ERRORS %0d reads 0 with the read slot before the mark", lane));
      reg_rd(lane_counter(lane, 3), value);
      if (value[15:0] == 0)
        fail($sformatf("LANE_OVERFLOWS %0d reads 0 with the read slot before the mark", lane));
    end

    // Clearing writes reach their own counter alone
    lanes_stop(8'hFF);
    for (int q = 0; q < 4; q++) begin
      reg_wr(INJECT_FLUSH, 32'(q));
      local_flush(q);
    end
    wait_cycles(40);
    counter_clear_checks();
    clear_edge_checks();
  endtask

  // Workload: full schedules on all nine outputs, every lane at +-100 ppm
  task automatic test_workload();
    real worst;
    int worst_output;
    realtime window_ns;
    int locals;
    watchdog_ns = 400_000.0;
    mgmt_fast_ok = 0;
    power_up();
    locals = inject_queues;
    write_local_table(locals);
    build_mixed_schedule(1, 8'hFF, locals, 2, 64'(seed));
    program_page(1);
    commit_quiet(1);
    write_lane_table(8'hFF, 12);
    build_lane_plan(1);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_ppm[lane] = (lane % 2 == 0) ? 100.0 : -100.0;
      lane_delay_ns[lane] = real'(4 * lane) * 0.25 * period_ns;
    end
    for (int q = 0; q < locals; q++)
      keep_circuit.push_back(LOCAL_CIRCUIT_BASE + q);
    keep_target = 64 / inject_queues;
    host_gap_percent = 10;
    ready_percent = 100;
    host_on = 1;
    structure_loose = 0;
    mark_check = 1;
    lanes_start(8'hFF);
    lanes_exact(8'hFF, 1);
    figure_first = lane_data_from[0] + 1;
    figure_last = figure_first + 2;
    $display("[%0t] lanes aligned, data from slot %0d.%0d, measuring intervals %0d to %0d", $realtime,
             lane_data_from[0], lane_data_from_slot[0], figure_first, figure_last - 1);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      lane_data_until[lane] = figure_last;
    wait_slot(figure_last, 4);
    wait_cycles(600);
    receive_match($realtime);
    worst = 0.0;
    worst_output = 0;
    for (int o = 0; o < OUTPUT_COUNT; o++) begin
      real figure;
      figure = figure_cells[o] == 0 ? 1.0e9 : real'(8 * GUARD_SLOT * (figure_last - figure_first)) / real'(figure_cells[o]);
      if (verbose)
        $display("output %0d: %0d cells in the window, %0.4f cycles per cell", o, figure_cells[o], figure);
      if (figure > worst) begin
        worst = figure;
        worst_output = o;
      end
    end
    window_ns = mark_time[figure_last] - mark_time[figure_first];
    $display("[%0t] worst output %0d: %0d cells in %0d scheduled slots, %0.4f cycles per cell with the guard slots",
             $realtime, worst_output, figure_cells[worst_output], GUARD_SLOT * (figure_last - figure_first),
             window_ns / core_period_ns / real'(figure_cells[worst_output]));
    $display("FIGURE cycles_per_cell %0.4f", worst);
    $display("FIGURE window_from_ns %0.1f", mark_time[figure_first]);
    $display("FIGURE window_to_ns %0.1f", mark_time[figure_last]);
    lanes_stop(8'hFF);
    check_output_counters();
    check_lane_counters(8'hFF, 0, 0);
    check_timer_counters(0, 0, 0);
    check_exact(SCHEDULE_REFUSED, 0, "SCHEDULE_REFUSED");
    check_exact(RECEIVE_DROPS, 0, "RECEIVE_DROPS");
    host_drain(200);
    check_inject_counters();
    receive_drain();
  endtask

  // Management reset cases of the register port
  task automatic management_resets();
    logic [31:0] value;
    logic [31:0] previous;
    logic [15:0] refused;
    refused = schedule_address(5, 1, 17);
    reg_wr(SCHEDULE_REFUSED, 32'd0);
    reg_wr(SCRATCH, 32'hA5A5_0001);

    // Odd count, reset with no access
    repeat (3)
      reg_wr(refused, ~schedule_word(1, 5, 17));
    wait_cycles($urandom_range(3, 40));
    mgmt_rst_n = 1'b0;
    #40.3;
    mgmt_rst_n = 1'b1;
    wait_cycles(40);
    check_exact(SCHEDULE_REFUSED, 3, "SCHEDULE_REFUSED after a management reset with no access");

    // Access in the first cycle after the reset
    mgmt_rst_n = 1'b0;
    #37.1;
    mgmt_rst_n = 1'b1;
    reg_free_time = -1.0;
    reg_wr(refused, ~schedule_word(1, 5, 17));
    check_exact(SCHEDULE_REFUSED, 4, "SCHEDULE_REFUSED after an access in the first cycle after a management reset");

    // Access raised during the reset
    mgmt_rst_n = 1'b0;
    fork
      reg_wr(refused, ~schedule_word(1, 5, 17));
      begin
        #41.7;
        mgmt_rst_n = 1'b1;
      end
    join
    check_exact(SCHEDULE_REFUSED, 5, "SCHEDULE_REFUSED after an access raised during a management reset");

    // Even count, reset while an access waits for its acknowledge
    reg_wr(refused, ~schedule_word(1, 5, 17));
    fork
      reg_wr(refused, ~schedule_word(1, 5, 17));
      begin
        @(posedge clk_mgmt);
        @(posedge clk_mgmt);
        mgmt_rst_n = 1'b0;
        reg_abort = 1;
        #40.9;
        mgmt_rst_n = 1'b1;
      end
    join
    reg_abort = 0;
    reg_req = 1'b0;
    wait_cycles(20);
    reg_rd(SCHEDULE_REFUSED, value);
    if (value[15:0] != 7 && value[15:0] != 6)
      fail($sformatf("SCHEDULE_REFUSED reads %0d after a management reset during a refused write, expected 6 or 7", value[15:0]));
    reg_check(SCRATCH, 32'hA5A5_0001, 32'hFFFF_FFFF, "SCRATCH after management resets");

    // Reset while the core writes the inactive page: the write finishes or never starts, unacknowledged
    for (int k = 0; k < 4; k++)
      schedule[0][5][68 + k] = 8'h00;
    previous = schedule_word(0, 5, 17);
    reg_wr(schedule_address(5, 0, 17), previous);
    fork
      reg_wr(schedule_address(5, 0, 17), 32'h5A5A_A5A5);
      begin
        @(posedge clk_mgmt);
        #1.9;
        mgmt_rst_n = 1'b0;
        reg_abort = 1;
        #40.9;
        mgmt_rst_n = 1'b1;
      end
    join
    reg_abort = 0;
    reg_req = 1'b0;
    wait_cycles(20);
    reg_rd(schedule_address(5, 0, 17), value);
    if (value != previous && value != 32'h5A5A_A5A5)
      fail($sformatf("schedule word reads %08h after a management reset during its write", value));
    for (int k = 0; k < 4; k++)
      schedule[0][5][68 + k] = value[8*k +: 8];

    // The host may hold its request for a few cycles after the acknowledge
    reg_hold_cycles = 3;
    reg_wr(SCRATCH, 32'hA5A5_0002);
    reg_check(SCRATCH, 32'hA5A5_0002, 32'hFFFF_FFFF, "SCRATCH written with the request held after the acknowledge");
    reg_hold_cycles = 0;
  endtask

  bit held_done = 0;
  realtime release_time = 0.0;

  // Model state across a core reset
  task automatic core_reset_model();
    compare_off = 1;
    structure_loose = 1;
    mark_check = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++)
      if (lane_mode[lane] != LANE_OFF)
        lane_mode[lane] = LANE_LOOSE;
    keep_circuit.delete();
    table_reset();
    local_reset();
    counters_reset();
    page_reset(monitor_interval, 0);
    expected_lock_lost = 0;
    receive_expect.delete();
    receive_seen.delete();
  endtask

  // Resets: management, lane 3 and core, each alone in mid-traffic
  task automatic test_resets();
    logic [7:0] lanes;
    logic [31:0] value;
    int d3;
    cell_t invalid_cell;
    watchdog_ns = 400_000.0;
    lanes = 8'h0F;
    power_up();
    write_local_table(2);
    build_lane_schedule(1, lanes, 1);
    for (int t = 0; t < GUARD_SLOT; t++) begin
      if (t % 4 != 0)
        schedule[1][LOCAL_INPUT][t] = 8'h00;
      if (t % 8 == 3) begin
        schedule[1][(t / 8) % 8][t] = 8'(LOCAL_CIRCUIT_BASE + (t / 8) % 2);
        schedule[1][LOCAL_INPUT][t] = 8'(LOCAL_CIRCUIT_BASE + (t / 8) % 2);
      end
    end
    program_page(1);
    commit_quiet(1);
    write_lane_table(lanes, 1);
    keep_circuit = '{LOCAL_CIRCUIT_BASE, LOCAL_CIRCUIT_BASE + 1};
    keep_target = 64 / inject_queues;
    host_on = 1;
    ready_percent = 60;
    structure_loose = 0;
    mark_check = 1;
    for (int lane = 0; lane < 4; lane++) begin
      lane_plan[lane] = PLAN_CONSTANT;
      lane_ppm[lane] = (lane % 2 == 0) ? 100.0 : -100.0;
      lane_delay_ns[lane] = real'(3 - lane) * 1.75 * period_ns;
    end
    lanes_start(lanes);
    lanes_exact(lanes, 1);
    for (int lane = 0; lane < 4; lane++)
      reg_wr(lane_config(lane), config_word(1, lane_offset[lane]));
    d3 = lane_offset[3];

    // Management reset alone
    $display("[%0t] management resets", $realtime);
    management_resets();

    // Lane 3 alone with one cell stored, first a few cycles into a slot
    $display("[%0t] lane 3 resets, read slot %0d", $realtime, d3);
    wait_slot(monitor_interval, 500);
    rx_rst_n[3] = 1'b0;
    lane_mode[3] = LANE_LOOSE;
    #(12.0 * period_ns);
    rx_rst_n[3] = 1'b1;
    lane_realigned(3, d3);
    lane_reset_pulse(3);
    reg_wr(SCRATCH, 32'h0000_0303);
    lane_realigned(3, d3);
    wait_slot(monitor_interval, 300);

    // Lane 3 with about seven cells stored
    reg_wr(lane_config(3), config_word(1, d3 + 5));
    lane_reset_pulse(3);
    lane_realigned(3, d3 + 5);
    wait_slot(monitor_interval, 400);
    lane_reset_pulse(3);
    reg_rd(SCRATCH, value);
    lane_realigned(3, d3 + 5);

    // Lane 3 reset again before it aligned
    lane_reset_pulse(3);
    wait_cycles(200);
    lane_reset_pulse(3);
    reg_wr(lane_config(3), config_word(1, d3));
    lane_realigned(3, d3);
    wait_slot(monitor_interval, 100);
    check_lane_counters(lanes, 0, 0);
    check_output_counters();
    reg_check(SCRATCH, 32'h0000_0303, 32'hFFFF_FFFF, "SCRATCH after lane resets");

    // Core reset alone with a write in flight
    $display("[%0t] core reset with a write in flight", $realtime);
    wait_cycles($urandom_range(0, 400));
    held_done = 0;
    fork
      begin
        reg_wr(SCRATCH, 32'hC0DE_0001);
        held_done = 1;
      end
      begin
        @(posedge clk_mgmt);
        #1.3;
        core_rst_n = 1'b0;
      end
    join_any
    core_reset_model();
    #(30.0 * period_ns + 0.37);
    core_rst_n = 1'b1;
    release_time = $realtime;
    while (!held_done)
      @(posedge clk_mgmt);
    if (reg_ack_time < release_time)
      fail("write held over a core reset was acknowledged during the reset");
    if (verbose)
      $display("[%0t] held write: request %0.1f ns, release %0.1f ns, acknowledge %0.1f ns", $realtime, reg_req_time,
               release_time, reg_ack_time);
    reg_check(SCRATCH, 32'hC0DE_0001, 32'hFFFF_FFFF, "SCRATCH write held over a core reset");

    // Core reset with an access and a cell in the first cycle after it
    $display("[%0t] core reset with an access in the first cycle after it", $realtime);
    wait_cycles($urandom_range(0, 400));
    core_rst_n = 1'b0;
    core_reset_model();
    #(30.0 * period_ns);
    invalid_cell = make_cell(lane_circuit(0, 0), LOCAL_INPUT, 0, 0, 77);
    host_send(invalid_cell);
    #(0.61);
    core_rst_n = 1'b1;
    reg_free_time = -1.0;
    reg_wr(schedule_address(2, 0, 9), 32'h1234_5678);
    wait_cycles(20);
    compare_off = 0;
    check_exact(SCHEDULE_REFUSED, 1, "SCHEDULE_REFUSED after an access in the first cycle after a core reset");
    reg_check(SCRATCH, 32'd0, 32'hFFFF_FFFF, "SCRATCH after a core reset");
    check_exact(INJECT_DROP_INVALID, 1, "INJECT_DROP_INVALID after a cell in the first cycle after a core reset");
    reg_check(lane_config(3), 32'd0, 32'hFFFF_FFFF, "LANE_CONFIG 3 after a core reset");
    reg_check(STATUS, 32'd0, 32'h0000_0003, "STATUS after a core reset");
    for (int lane = 0; lane < 4; lane++)
      reg_wr(lane_config(lane), config_word(1, lane_offset[lane]));
    commit_quiet(1);
    write_lane_table(lanes, 1);
    write_local_table(2);
    keep_circuit = '{LOCAL_CIRCUIT_BASE, LOCAL_CIRCUIT_BASE + 1};
    for (int lane = 0; lane < 4; lane++)
      lane_realigned(lane, lane_offset[lane]);
    wait_slot(monitor_interval + 1, 10);
    structure_loose = 0;
    mark_check = 1;
    wait_slot(monitor_interval, 300);
    check_output_counters();
    check_lane_counters(lanes, 0, 0);
    check_timer_counters(0, 0, 0);
    host_drain(300);
    check_inject_counters();
    ready_percent = 100;
    receive_drain();
    check_exact(RECEIVE_DROPS, 0, "RECEIVE_DROPS");
  endtask

  // Commit: two pages that differ on every output, the commit swept around the boundary
  function automatic void build_commit_page(int page, int shift, int lane_circuit_number);
    for (int t = 0; t < SLOT_COUNT; t++) begin
      for (int o = 0; o < OUTPUT_COUNT; o++)
        schedule[page][o][t] = 8'h00;
      if (t % 2 == 0 || t < 16 || t >= 1008) begin
        schedule[page][(t + shift) % OUTPUT_COUNT][t] = 8'(LOCAL_CIRCUIT_BASE + (t / 2) % 4);
        schedule[page][(t + shift + 1) % OUTPUT_COUNT][t] = 8'(LOCAL_CIRCUIT_BASE + (t / 2) % 4);
      end else if (t % 8 == 1)
        schedule[page][2][t] = 8'(lane_circuit_number);
      else if (t % 8 == 3)
        schedule[page][6][t] = 8'(lane_circuit(1, 2));
    end
    for (int o = 0; o < OUTPUT_COUNT; o++)
      schedule[page][o][GUARD_SLOT] = 8'(LOCAL_CIRCUIT_BASE + o % 4);
  endfunction

  task automatic commit_at(int offset);
    int n;
    realtime boundary;
    n = monitor_interval;
    boundary = mark_time[n] - pin_offset_cycles * core_period_ns + 8192.0 * core_period_ns;
    if (boundary + real'(offset) * core_period_ns - $realtime < 200.0)
      boundary = boundary + 8192.0 * core_period_ns;
    #(boundary + real'(offset) * core_period_ns - 4.0 - $realtime);
    reg_free_time = -1.0;
    commit_live();
    if (verbose)
      $display("[%0t] commit %0d cycles from a boundary takes effect from interval %0d%s", $realtime, offset,
               page_change_interval[page_change_interval.size() - 1],
               page_change_open[page_change_open.size() - 1] ? " or the next" : "");
  endtask

  task automatic wait_commit_done();
    int n;
    n = page_change_interval[page_change_interval.size() - 1];
    wait_slot(n + (page_change_open[page_change_open.size() - 1] ? 1 : 0), 30);
  endtask

  task automatic test_commit();
    int offsets [$];
    logic [31:0] value;
    logic [31:0] previous;
    int new_circuit;
    int old_circuit;
    int refused;
    watchdog_ns = 700_000.0;
    power_up();
    old_circuit = lane_circuit(0, 1);
    new_circuit = SPARE_CIRCUIT_BASE;
    build_commit_page(1, 0, old_circuit);
    build_commit_page(0, 4, new_circuit);
    program_page(1);
    commit_quiet(1);
    program_page(0);
    while (!monitor_synced)
      @(posedge clk_core);
    write_local_table(4);
    set_circuit(old_circuit, 1, 0, 0);
    set_circuit(lane_circuit(1, 2), 1, 1, 0);
    set_circuit(lane_filler(0), 1, 0, 0);
    set_circuit(lane_filler(1), 1, 1, 0);
    keep_circuit = '{LOCAL_CIRCUIT_BASE, LOCAL_CIRCUIT_BASE + 1, LOCAL_CIRCUIT_BASE + 2, LOCAL_CIRCUIT_BASE + 3};
    keep_target = 64 / inject_queues;
    host_gap_percent = 5;
    host_on = 1;
    ready_percent = 90;
    wait_slot(monitor_interval + 1, 20);
    structure_loose = 0;
    mark_check = 1;

    // Sweep the commit around slot 1016 and the boundary
    offsets = '{-66, -64, -62, 8};
    foreach (offsets[k]) begin
      int flip;
      realtime flip_time;
      commit_at(offsets[k]);
      reg_rd(STATUS, value);
      flip = page_change_interval[page_change_interval.size() - 1];
      flip_time = mark_time[monitor_interval] - pin_offset_cycles * core_period_ns +
                  real'(flip - monitor_interval) * 8192.0 * core_period_ns;
      if (reg_ack_time + 20.0 * core_period_ns < flip_time && value[1:0] != {1'(1 - page_now()), 1'b1})
        fail($sformatf("STATUS %08h with a commit pending for interval %0d", value, flip));
      wait_commit_done();
    end
    reg_check(STATUS, 32'(page_now()) << 1, 32'h0000_0003, "STATUS after the commit sweep");

    // A schedule write right after a commit waits for the flip and is refused
    $display("[%0t] schedule writes around a commit", $realtime);
    refused = 0;
    wait_slot(monitor_interval, 100);
    commit_live();
    previous = schedule_word(page_now(), 7, 40);
    reg_wr(schedule_address(7, page_now(), 40), 32'hDEAD_BEEF);
    refused++;
    if (!mark_time.exists(page_change_interval[page_change_interval.size() - 1]))
      fail("schedule write after a commit was acknowledged before the page flipped");
    else if (reg_ack_time < mark_time[page_change_interval[page_change_interval.size() - 1]] - 8.0 * core_period_ns)
      fail("schedule write after a commit was acknowledged before the page flipped");
    reg_check(schedule_address(7, page_now(), 40), previous, 32'hFFFF_FFFF, "schedule word written while its page went live");
    check_exact(SCHEDULE_REFUSED, refused, "SCHEDULE_REFUSED after a write held over a commit");

    // A write held by a commit to the page that goes out of service is done after the flip
    // The model takes the new entries only once the write is acknowledged, because that page runs until the flip.
    wait_slot(monitor_interval, 100);
    commit_live();
    reg_wr(schedule_address(7, 1 - page_now(), 41), {4{8'(lane_filler(0))}});
    for (int b = 0; b < 4; b++)
      schedule[1 - page_now()][7][4 * 41 + b] = 8'(lane_filler(0));
    if (!mark_time.exists(page_change_interval[page_change_interval.size() - 1]) ||
        reg_ack_time < mark_time[page_change_interval[page_change_interval.size() - 1]] - 8.0 * core_period_ns)
      fail("schedule write to the page going out of service was acknowledged before the page flipped");
    reg_check(schedule_address(7, 1 - page_now(), 41), schedule_word(1 - page_now(), 7, 41), 32'hFFFF_FFFF,
              "schedule word held over a commit and written after it");
    check_exact(SCHEDULE_REFUSED, refused, "SCHEDULE_REFUSED after a write held over a commit to the inactive page");

    // Half-row writes keep the other half of the row
    for (int o = 0; o < OUTPUT_COUNT; o += 4) begin
      int page;
      page = 1 - page_now();
      for (int b = 0; b < 4; b++)
        schedule[page][o][4 * 60 + b] = 8'h00;
      reg_wr(schedule_address(o, page, 60), schedule_word(page, o, 60));
      reg_check(schedule_address(o, page, 61), schedule_word(page, o, 61), 32'hFFFF_FFFF, "other half of a schedule row");
      reg_check(schedule_address(o, page, 60), schedule_word(page, o, 60), 32'hFFFF_FFFF, "written half of a schedule row");
      for (int b = 0; b < 4; b++)
        schedule[page][o][4 * 63 + b] = schedule[page][(o + 1) % OUTPUT_COUNT][4 * 63 + b];
      reg_wr(schedule_address(o, page, 63), schedule_word(page, o, 63));
      reg_check(schedule_address(o, page, 62), schedule_word(page, o, 62), 32'hFFFF_FFFF, "other half of a schedule row");
    end

    // A management reset while a schedule write is held drops that write
    wait_slot(monitor_interval, 100);
    commit_live();
    previous = schedule_word(page_now(), 3, 90);
    fork
      reg_wr(schedule_address(3, page_now(), 90), 32'h0BAD_0BAD);
      begin
        #200.0;
        mgmt_rst_n = 1'b0;
        reg_abort = 1;
        #40.0;
        mgmt_rst_n = 1'b1;
      end
    join
    reg_abort = 0;
    reg_req = 1'b0;
    reg_free_time = -1.0;
    reg_wr(SCRATCH, 32'h0600_0006);
    if (reg_ack_time > mark_time[monitor_interval] + 9000.0 * core_period_ns)
      fail("write after a management reset waited for the held write");
    reg_check(SCRATCH, 32'h0600_0006, 32'hFFFF_FFFF, "SCRATCH written after a management reset during a held write");
    wait_commit_done();
    reg_check(schedule_address(3, page_now(), 90), previous, 32'hFFFF_FFFF, "held schedule write after a management reset");
    check_exact(SCHEDULE_REFUSED, refused, "SCHEDULE_REFUSED after a management reset during a held write");
    check_output_counters();
    check_timer_counters(0, 0, 0);
    host_drain(400);
    check_inject_counters();

    // Re-route a circuit to another lane under a new number at a commit
    $display("[%0t] re-route at a commit", $realtime);
    lane_ppm[0] = 100.0;
    lane_ppm[1] = -100.0;
    lane_delay_ns[0] = 1.3;
    lane_delay_ns[1] = 3.1;
    if (page_now() == 0) begin
      commit_live();
      wait_commit_done();
    end
    build_lane_plan(1);
    build_lane_plan(0);
    lanes_start(8'h03);
    lanes_exact(8'h03, 1);
    set_circuit(new_circuit, 1, 1, 0);
    build_lane_plan(0);
    wait_slot(lane_data_from[0], 400);
    commit_live();
    wait_commit_done();
    set_circuit(old_circuit, 0, 0, 0);
    wait_slot(monitor_interval, 500);
    check_output_counters();
    check_lane_counters(8'h03, 0, 0);
    ready_percent = 100;
    receive_drain();
  endtask

  task automatic report_free(string when);
    logic [31:0] value;
    reg_rd(INJECT_FREE, value);
    $display("[%0t] INJECT_FREE %0d %s, model holds %0d cells", $realtime, value[6:0], when, local_count());
    for (int q = 0; q < inject_queues; q++) begin
      reg_rd(queue_address(q), value);
      if (value[22:16] != 0 || local_cells[q].size() != 0)
        $display("  queue %0d: %0d cells, model %0d", q, value[22:16], local_cells[q].size());
    end
  endtask

  // Injection: queue removal, flood of an unscheduled circuit, receive overflow
  task automatic inject_checks();
    logic [31:0] value;
    int flood;
    int removed;
    int held;
    $display("[%0t] injection buffer checks", $realtime);
    flood = LOCAL_CIRCUIT_BASE + 10;
    removed = LOCAL_CIRCUIT_BASE + 11;
    set_circuit(flood, 1, LOCAL_INPUT, 10);
    for (int q = 0; q < 4; q++)
      set_cap(q, 4);
    keep_circuit = '{LOCAL_CIRCUIT_BASE, LOCAL_CIRCUIT_BASE + 1, LOCAL_CIRCUIT_BASE + 2, LOCAL_CIRCUIT_BASE + 3};
    keep_target = 4;
    host_gap_percent = 0;
    host_on = 1;
    wait_cycles(800);
    if (verbose)
      report_free("before the flood");
    local_starved = 0;
    flood_circuit = flood;
    wait_slot(monitor_interval, 200);
    wait_slot(monitor_interval + 1, 100);
    flood_circuit = -1;
    $display("[%0t] flood of circuit %0d done, %0d flood cells sent", $realtime, flood, host_flood_sent);
    if (local_starved != 0)
      fail($sformatf("%0d scheduled local slots went idle while an unscheduled circuit flooded", local_starved));
    reg_rd(queue_address(10), value);
    if (value[22:16] != 7'(queue_cap[10]))
      fail($sformatf("QUEUE 10 holds %0d cells after the flood, cap %0d", value[22:16], queue_cap[10]));
    if (verbose)
      report_free("after the flood");
    reg_wr(INJECT_FLUSH, 32'd10);
    local_flush(10);
    wait_cycles(100);
    if (verbose)
      report_free("after the flush");
    reg_check(queue_address(10), 32'(queue_cap[10]), 32'h007F_007F, "QUEUE 10 after a flush");
    host_drain(400);
    if (verbose)
      report_free("after the drain");
    check_inject_counters();

    // Fill the pool with one unscheduled circuit and remove it, thirty times
    $display("[%0t] full queue removed thirty times", $realtime);
    set_circuit(removed, 1, LOCAL_INPUT, 11);
    set_cap(11, 64);
    reg_check(INJECT_FREE, 32'(INJECT_CELLS), 32'h0000_007F, "INJECT_FREE with every queue empty");
    for (int k = 0; k < 30; k++) begin
      repeat (64)
        host_send(make_local_cell(removed));
      host_on = 1;
      begin
        int cycles;
        cycles = 0;
        while ((host_queue.size() > 0 || host_busy) && cycles < 4000) begin
          @(posedge clk_core);
          cycles++;
        end
        if (cycles >= 4000) begin
          reg_rd(INJECT_FREE, value);
          fail($sformatf("removal %0d: %0d cells of the full queue still wait, host at word %0d of a cell, loc_in_ready %b, INJECT_FREE %0d, model queue %0d",
                         k, host_queue.size(), host_word, loc_in_ready, value[6:0], local_cells[11].size()));
          host_queue.delete();
          host_queue_words.delete();
          set_circuit(removed, 0, LOCAL_INPUT, 11);
          wait_cycles(400);
          host_busy = 0;
          break;
        end
      end
      wait_cycles(30);
      if (k % 10 == 0) begin
        reg_check(INJECT_FREE, 32'd0, 32'h0000_007F, "INJECT_FREE with a full queue");
        if (loc_in_ready !== 1'b0)
          fail("loc_in_ready high with no free cell");
      end
      if (k % 3 == 2) begin
        reg_wr(INJECT_FLUSH, 32'd11);
        local_flush(11);
      end else
        set_circuit(removed, 0, LOCAL_INPUT, 11);
      begin
        int polls;
        polls = 0;
        do begin
          wait_cycles(40);
          reg_rd(INJECT_FREE, value);
          polls++;
        end while (value[6:0] != INJECT_CELLS && polls < 20);
        if (value[6:0] != INJECT_CELLS)
          fail($sformatf("INJECT_FREE reads %0d after a full queue was removed", value[6:0]));
      end
      if (k % 3 != 2)
        set_circuit(removed, 1, LOCAL_INPUT, 11);
    end
    host_on = 0;
    check_inject_counters();

    // Every unscheduled queue takes one cell and gives it back by a flush
    $display("[%0t] one cell in each of queues 4 to %0d", $realtime, inject_queues - 1);
    for (int q = 4; q < inject_queues; q++) begin
      set_circuit(LOCAL_CIRCUIT_BASE + q, 1, LOCAL_INPUT, q);
      host_send(make_local_cell(LOCAL_CIRCUIT_BASE + q));
    end
    host_on = 1;
    while (host_queue.size() > 0 || host_busy)
      @(posedge clk_core);
    host_on = 0;
    wait_cycles(40);
    for (int q = 4; q < inject_queues; q++)
      reg_check(queue_address(q), {9'd0, 7'd1, 9'd0, 7'(queue_cap[q])}, 32'h007F_007F, $sformatf("QUEUE %0d with one cell", q));
    reg_check(INJECT_FREE, 32'(INJECT_CELLS - inject_queues + 4), 32'h0000_007F, "INJECT_FREE with one cell in each unscheduled queue");
    for (int q = 4; q < inject_queues; q++) begin
      reg_wr(INJECT_FLUSH, 32'(q));
      local_flush(q);
    end
    wait_cycles(40);
    reg_check(INJECT_FREE, 32'(INJECT_CELLS), 32'h0000_007F, "INJECT_FREE after flushing every queue");
    check_inject_counters();

    // Receive buffer overflow: hold the local port and drop what no longer fits
    $display("[%0t] receive buffer overflow", $realtime);
    ready_percent = 100;
    receive_drain();
    reg_check(RECEIVE_FILL, 32'd0, 32'h0000_007F, "RECEIVE_FILL before the overflow");
    reg_wr(RECEIVE_CELLS_COUNT, 32'd0);
    ready_percent = 0;
    keep_circuit = '{LOCAL_CIRCUIT_BASE, LOCAL_CIRCUIT_BASE + 1, LOCAL_CIRCUIT_BASE + 2, LOCAL_CIRCUIT_BASE + 3};
    host_on = 1;
    begin
      int cycles;
      cycles = 0;
      while (receive_expect.size() < RECEIVE_CELLS + 12 && cycles < 20000) begin
        @(posedge clk_core);
        cycles++;
      end
      if (cycles >= 20000)
        fail($sformatf("only %0d cells for the local port in 20000 cycles", receive_expect.size()));
    end
    host_drain(400);
    wait_cycles(40);
    held = receive_expect.size();
    reg_check(RECEIVE_FILL, 32'd64, 32'h0000_007F, "RECEIVE_FILL when full");
    check_exact(RECEIVE_DROPS, held - RECEIVE_CELLS, "RECEIVE_DROPS");
    while (receive_expect.size() > RECEIVE_CELLS)
      void'(receive_expect.pop_back());
    ready_percent = 100;
    receive_drain();
    reg_rd(RECEIVE_CELLS_COUNT, value);
    if (value[15:0] != RECEIVE_CELLS && int'(value[15:0]) != held)
      fail($sformatf("RECEIVE_CELLS reads %0d, expected %0d stored or %0d arrived", value[15:0], RECEIVE_CELLS, held));
    reg_wr(RECEIVE_DROPS, 32'd0);
    ready_percent = 90;
  endtask

  // Flushes around the lookup and commit of a host cell
  // Circuit 101 is a local circuit of queue 1, which the active page never serves, so an appended cell stays.
  localparam int FLUSH_CIRCUIT = 101;
  localparam int FLUSH_QUEUE = 1;
  localparam int FLUSH_CAP = 100;
  localparam int FLUSH_FIRST = -7;
  localparam int FLUSH_LAST = 10;

  // Name the slot cycle that ends at edge e, with word 0 taken in slot S - 1
  function automatic string slot_place(int e, int a);
    int slot;
    string suffix;
    slot = (e + 4) / 8 - (a + 5) / 8 - 1;
    suffix = "";
    if (slot != 0)
      suffix = $sformatf("%s%0d", slot > 0 ? "+" : "-", slot > 0 ? slot : -slot);
    return $sformatf("slot cycle %0d of slot S%s", slot_cycle_at(e - 1), suffix);
  endfunction

  function automatic string word_place(int offset);
    string unit;
    unit = (offset == 1 || offset == -1) ? "edge" : "edges";
    if (offset < 0)
      return $sformatf("%0d %s before word 0", -offset, unit);
    if (offset > 0)
      return $sformatf("%0d %s after word 0", offset, unit);
    return "on the edge of word 0";
  endfunction

  // Send one cell, and make the write offset edges after the edge that takes its word 0
  task automatic flush_trial(input bit table_write, input int offset, output bit looked_valid, output int count);
    int a;
    int lookup;
    int append;
    int write_edge;
    int empty;
    int settle;
    int expected_count;
    string access;
    string check;
    logic [31:0] result;
    logic [31:0] accepted;
    logic [31:0] invalid;
    logic [31:0] queue;

    // Take word 0 at the end of slot cycle 3
    plan_start();
    a = edge_now() + 40;
    while (slot_cycle_at(a) != 3)
      a++;
    lookup = inject_lookup_edge(a);
    append = inject_commit_edge(a) + 2;
    write_edge = a + 1 + offset;

    // Work out the outcome from the edges
    // The lookup reads the table in the cycle that ends at edge lookup + 2, so an entry changed at that edge or
    // later is not seen. A flush at the edge of the append wins, so it leaves the queue empty.
    if (table_write) begin
      int change;
      access = "CIRCUIT write";
      change = table_change_edge(write_edge, lookup);
      looked_valid = change >= lookup + 2;
      empty = flush_empty_edge(change);
    end else begin
      access = "INJECT_FLUSH write";
      looked_valid = 1;
      empty = flush_empty_edge(write_edge);
    end
    expected_count = (looked_valid && empty < append) ? 1 : 0;
    if (!looked_valid)
      check = "circuit write before the lookup";
    else if (empty <= lookup)
      check = "flush before the lookup";
    else if (empty < append)
      check = "flush between lookup and commit";
    else
      check = "flush after the append";
    access = $sformatf("%s %s", access, word_place(offset));
    $display("[%0t] %s, at the end of %s: %s", $realtime, access, slot_place(write_edge, a), check);

    // Send the cell and make the write
    fork
      if (table_write)
        access_at(1'b1, circuit_address(FLUSH_CIRCUIT), 32'd0, write_edge, result);
      else
        access_at(1'b1, INJECT_FLUSH, 32'(FLUSH_QUEUE), write_edge, result);
      begin
        #(core_edge(a - 1) + 0.5 * core_period_ns - $realtime);
        host_send(make_local_cell(FLUSH_CIRCUIT));
      end
    join

    // Read the outcome once the count and the flush are done
    settle = (append + 1 > empty) ? append + 1 : empty;
    if (core_edge(settle + 2) > $realtime)
      #(core_edge(settle + 2) - $realtime);
    reg_rd(INJECT_ACCEPTED, accepted);
    reg_rd(INJECT_DROP_INVALID, invalid);
    reg_rd(queue_address(FLUSH_QUEUE), queue);
    count = int'(queue[22:16]);
    if (accepted[15:0] != 16'(looked_valid))
      fail($sformatf("%s, %s: INJECT_ACCEPTED reads %0d, expected %0d", check, access, accepted[15:0], looked_valid));
    if (invalid[15:0] != 16'(!looked_valid))
      fail($sformatf("%s, %s: INJECT_DROP_INVALID reads %0d, expected %0d", check, access, invalid[15:0], !looked_valid));
    if (count != expected_count)
      fail($sformatf("%s, %s: QUEUE %0d holds %0d cells, expected %0d", check, access, FLUSH_QUEUE, count, expected_count));

    // Restore the circuit, empty the queue and clear the counters
    if (table_write)
      set_circuit(FLUSH_CIRCUIT, 1, LOCAL_INPUT, FLUSH_QUEUE);
    reg_wr(INJECT_FLUSH, 32'(FLUSH_QUEUE));
    reg_wr(INJECT_ACCEPTED, 32'd0);
    reg_wr(INJECT_DROP_INVALID, 32'd0);
    local_reset();
  endtask

  // Sweep an INJECT_FLUSH write and a CIRCUIT write over the edges around one cell
  task automatic flush_lookup_checks();
    int served;
    $display("[%0t] flushes around the lookup and commit of a host cell, writes from %0d to %0d edges after word 0",
             $realtime, FLUSH_FIRST, FLUSH_LAST);

    // Keep the circuit and its queue off the active page
    served = 0;
    for (int o = 0; o < OUTPUT_COUNT; o++)
      for (int t = 0; t < SLOT_COUNT; t++)
        if (schedule[page_now()][o][t] == 8'(FLUSH_CIRCUIT)
            || (local_route(schedule[page_now()][o][t]) && circuit_queue[schedule[page_now()][o][t]] == FLUSH_QUEUE))
          served++;
    if (served != 0)
      fail($sformatf("bench: the active page serves queue %0d in %0d entries before the flush trials", FLUSH_QUEUE, served));
    reg_check(STATUS, 32'h0000_0004, 32'h0000_0004, "STATUS timer locked before the flush trials");

    // Open the circuit with room in its queue
    set_circuit(FLUSH_CIRCUIT, 1, LOCAL_INPUT, FLUSH_QUEUE);
    set_cap(FLUSH_QUEUE, FLUSH_CAP);
    host_gap_percent = 0;
    host_on = 1;

    // Run each kind of write over the sweep
    for (int kind = 0; kind < 2; kind++) begin
      int first;
      int last;
      int changes;
      int fall_offset;
      string access;
      access = (kind == 1) ? "CIRCUIT" : "INJECT_FLUSH";
      first = -1;
      last = -1;
      changes = 0;
      fall_offset = 0;
      for (int offset = FLUSH_FIRST; offset <= FLUSH_LAST; offset++) begin
        bit looked_valid;
        int count;
        flush_trial(kind == 1, offset, looked_valid, count);
        if (!looked_valid)
          continue;
        if (first < 0)
          first = count;
        if (last >= 0 && count != last) begin
          changes++;
          fall_offset = offset;
        end
        last = count;
      end

      // Expect the queue count to fall once, from 1 to 0
      if (first != 1 || last != 0 || changes != 1)
        fail($sformatf("queue count over the sweep of %s writes: first %0d, last %0d, %0d changes, expected one fall to 0",
                       access, first, last, changes));
      else
        $display("[%0t] %s writes: QUEUE %0d keeps the cell up to %s and loses it from %s", $realtime, access,
                 FLUSH_QUEUE, word_place(fall_offset - 1), word_place(fall_offset));
    end

    // Return the circuit and the queue to rest
    host_on = 0;
    set_circuit(FLUSH_CIRCUIT, 0, LOCAL_INPUT, FLUSH_QUEUE);
    set_cap(FLUSH_QUEUE, 64 / inject_queues);
  endtask

  // Injection checks on their own
  task automatic test_inject();
    watchdog_ns = 400_000.0;
    power_up();
    build_commit_page(1, 0, lane_circuit(0, 1));
    program_page(1);
    commit_quiet(1);
    flush_lookup_checks();
    write_local_table(4);
    keep_circuit = '{LOCAL_CIRCUIT_BASE, LOCAL_CIRCUIT_BASE + 1, LOCAL_CIRCUIT_BASE + 2, LOCAL_CIRCUIT_BASE + 3};
    keep_target = 64 / inject_queues;
    host_gap_percent = 5;
    host_on = 1;
    ready_percent = 90;
    wait_slot(monitor_interval + 1, 20);
    structure_loose = 0;
    mark_check = 1;
    inject_checks();
    check_output_counters();
    host_drain(400);
    check_inject_counters();
    ready_percent = 100;
    receive_drain();
  endtask

  // Write CONTROL and let the model follow lock lost
  task automatic control_wr(logic [31:0] data);
    reg_wr(CONTROL, data);
    control_write(data);
  endtask

  task automatic check_status(bit commit_pending, int page, bit locked, string what);
    reg_check(STATUS, status_word(commit_pending, page, locked, expected_lock_lost), 32'h0000_000F, what);
  endtask

  // Make every circuit of the strobe test valid or invalid
  // With all of them invalid nothing is routed, so a commit to page 0, which this test never writes, is harmless.
  task automatic strobe_circuits(bit valid);
    for (int lane = 0; lane < 2; lane++) begin
      set_circuit(lane_circuit(lane, 0), valid, lane, 0);
      set_circuit(lane_filler(lane), valid, lane, 0);
    end
    for (int q = 0; q < 2; q++)
      set_circuit(LOCAL_CIRCUIT_BASE + q, valid, LOCAL_INPUT, q);
  endtask

  // Loss of lock: strobes n to n + 3 go missing, and one access lands on an edge near the loss
  // The timer drops lock at the end of slot 0 of interval n + 3, the edge that launches word 3 of that slot on the
  // TX pins. The edge is counted from the mark of interval n + 2, whose guard slot has 8 cycles because the residual
  // of the last accepted strobe is gone by then. The interval is measured afterwards to confirm it.
  localparam int LOSS_EDGE = 8 * GUARD_SLOT + 8 + 3;

  task automatic loss_access(input int n, input bit write, input logic [31:0] data, input int after_drop,
                             output logic [31:0] result);
    int cycles;
    string access;
    result = '0;
    access = "read STATUS";
    if (write)
      access = "write CONTROL";
    for (int k = 0; k < 4; k++)
      strobe_drop[n + k] = 1;
    wait_slot(n + 2, 2);
    if (!mark_time.exists(n + 2)) begin
      fail($sformatf("bench: no interval mark %0d to plan the loss of lock from", n + 2));
      return;
    end
    plan_base = mark_time[n + 2] - core_period_ns / 4.0;
    $display("[%0t] %s on edge %0d after the loss of lock in interval %0d", $realtime, access, after_drop, n + 3);
    access_at(write, write ? CONTROL : STATUS, data, LOSS_EDGE + after_drop, result);
    wait_slot(n + 3, 2);
    cycles = mark_time.exists(n + 3) ? int'($floor((mark_time[n + 3] - mark_time[n + 2]) / core_period_ns + 0.5)) : -1;
    if (cycles != 8 * SLOT_COUNT)
      fail($sformatf("bench: interval %0d before the loss of lock lasted %0d cycles, planned %0d", n + 2, cycles,
                     8 * SLOT_COUNT));
  endtask

  // Strobe tracking, with clk_core 100 ppm fast against network time
  task automatic test_strobe();
    logic [7:0] lanes;
    logic [31:0] value;
    int n;
    int n_again;
    int received;
    watchdog_ns = 500_000.0;
    core_period_ns = period_ns / 1.0001;
    lanes = 8'h03;
    power_up();
    write_local_table(2);
    build_lane_schedule(1, lanes, 1);
    program_page(1);
    commit_quiet(1);
    write_lane_table(lanes, 1);
    keep_circuit = '{LOCAL_CIRCUIT_BASE, LOCAL_CIRCUIT_BASE + 1};
    host_on = 1;
    ready_percent = 100;
    structure_loose = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_plan[lane] = PLAN_CONSTANT;
      lane_ppm[lane] = (lane % 2 == 0) ? -100.0 : 100.0;
      lane_delay_ns[lane] = (lane % 4 == 0 ? 0.25 : 4.25) * period_ns;
    end

    // Give both lanes a slot of margin for the strobe cases
    lanes_start(lanes);
    lanes_exact(lanes, 1);
    for (int lane = 0; lane < 2; lane++)
      reg_wr(lane_config(lane), config_word(1, lane_offset[lane] + 1));
    for (int lane = 0; lane < 2; lane++)
      lane_reset_pulse(lane);
    for (int lane = 0; lane < 2; lane++)
      lane_realigned(lane, lane_offset[lane] + 1);
    clear_counters();
    wait_slot(monitor_interval + 1, 10);

    // One dropped strobe: the grid stays locked and cells keep their slots
    n = network_interval + 2;
    strobe_drop[n] = 1;
    $display("[%0t] strobe %0d dropped", $realtime, n);
    for (int k = 0; k < 5; k++) begin
      wait_slot(n - 1 + k / 2, 450 + 400 * (k % 2));
      reg_check(STATUS, 32'h0000_0004, 32'h0000_0004, "STATUS locked after one dropped strobe");
    end
    wait_slot(n + 1, 900);
    check_timer_counters(1, 0, 0);
    check_lane_counters(lanes, 0, 0);

    // A strobe four cycles early is outside the window and ignored
    n = network_interval + 2;
    strobe_shift[n] = -4;
    wait_slot(n - 1, 900);
    clear_counters();
    wait_slot(n, 300);
    reg_rd(TIMER_OUTSIDE, value);
    if (value[15:0] != 1)
      fail($sformatf("TIMER_OUTSIDE reads %0d after a strobe four cycles early, expected 1", value[15:0]));
    reg_rd(TIMER_MISSED, value);
    if (value[15:0] != 1)
      fail($sformatf("TIMER_MISSED reads %0d after a strobe four cycles early, expected 1", value[15:0]));
    reg_check(STATUS, 32'h0000_0004, 32'h0000_0004, "STATUS locked after a strobe outside the window");
    check_output_counters();
    check_lane_counters(lanes, 0, 0);

    // Four strobes missing: the timer unlocks and takes the next strobe as slot 0
    lanes_stop(8'h03);
    n = network_interval + 2;
    wait_slot(n - 1, 20);
    clear_counters();
    host_drain(0);
    wait_cycles(40);
    strobe_circuits(0);
    check_status(1'b0, page_now(), 1'b1, "STATUS before the loss of lock");

    // Write both bits of CONTROL on the edge of the loss: the loss wins over the clear, and the commit is requested
    loss_access(n, 1'b1, 32'd3, 0, value);
    lock_lost_clear_and_drop(0);
    check_status(1'b1, page_now(), 1'b0, "STATUS after a clearing write at the edge of the loss of lock");

    // Clear lock lost while the timer is unlocked
    control_wr(32'd2);
    check_status(1'b1, page_now(), 1'b0, "STATUS after a write of CONTROL bit 1 alone while the timer is unlocked");
    wait_network(n + 3);
    wait_cycles(8192 / 2);
    reg_check(STATUS, 32'h0000_0000, 32'h0000_0004, "STATUS unlocked after four missing strobes");
    check_exact(TIMER_MISSED, 4, "TIMER_MISSED after four missing strobes");
    structure_loose = 1;
    wait_network(n + 4);
    wait_cycles(20);
    reg_check(STATUS, 32'h0000_0004, 32'h0000_0004, "STATUS locked again");
    check_timer_counters(4, 0, 1);
    n_again = n + 5;
    for (int k = 0; k < 4; k++)
      strobe_drop[n_again + k] = 1;
    wait_slot(n + 4, 2);
    if (!mark_time.exists(n + 4) || !strobe_time.exists(n + 4))
      fail("no interval mark after the timer took a strobe again");
    else if (int'($floor((mark_time[n + 4] - strobe_time[n + 4]) / core_period_ns - 0.25 + 0.5)) != mark_latency)
      fail($sformatf("interval mark %0.2f cycles after the strobe that re-acquired the grid",
                     (mark_time[n + 4] - strobe_time[n + 4]) / core_period_ns - 0.25));
    wait_slot(n + 5, 10);
    structure_loose = 0;
    wait_slot(n + 5, 40);

    // The commit took effect, and the reacquisition left lock lost clear
    wait_page(0);
    page_reset(monitor_interval, 0);
    check_status(1'b0, 0, 1'b1, "STATUS after the timer locked again with lock lost cleared");

    // Put a local circuit in every fourth slot of page 1 on outputs 2 and 8, for traffic across a core reset
    for (int t = 3; t < GUARD_SLOT; t += 4) begin
      schedule[1][2][t] = 8'(LOCAL_CIRCUIT_BASE + (t / 4) % 2);
      schedule[1][LOCAL_INPUT][t] = 8'(LOCAL_CIRCUIT_BASE + (t / 4) % 2);
    end
    mgmt_half_ns = 0.6;
    for (int w = 0; w < 256; w++) begin
      reg_wr(schedule_address(2, 1, w), schedule_word(1, 2, w));
      reg_wr(schedule_address(LOCAL_INPUT, 1, w), schedule_word(1, LOCAL_INPUT, w));
    end
    mgmt_half_ns = 2.0;

    // Lose lock again and read STATUS on the first edge after the loss
    n = n_again;
    loss_access(n, 1'b0, 32'd0, 1, value);
    lock_drop();
    if (value[3:0] !== status_word(1'b0, 0, !lock_lost_read(1), lock_lost_read(1))[3:0])
      fail($sformatf("STATUS reads %08h in the first read after the loss of lock, expected %08h", value,
                     status_word(1'b0, 0, !lock_lost_read(1), lock_lost_read(1))));

    // Keep lock lost through bit 1 written elsewhere in the map and a read of CONTROL with bit 1 on the bus
    reg_access(1'b0, CONTROL, 32'd2, value);
    if (value !== 32'd0)
      fail($sformatf("CONTROL reads %08h", value));
    reg_wr(ID, 32'd2);
    reg_wr(STATUS, 32'hFFFF_FFFF);
    reg_wr(SCRATCH, 32'd2);
    reg_wr(TIMER_OUTSIDE, 32'd2);
    reg_wr(16'h0009, 32'hFFFF_FFFF);
    check_status(1'b0, 0, 1'b0, "STATUS with lock lost after bit 1 was written to other registers");

    // Keep it through a commit and the reacquisition
    control_wr(32'd1);
    check_status(1'b1, 0, 1'b0, "STATUS after a write of CONTROL bit 0 alone with lock lost");
    structure_loose = 1;
    wait_network(n + 4);
    wait_cycles(20);
    wait_page(1);
    page_reset(monitor_interval, 1);
    check_status(1'b0, 1, 1'b1, "STATUS after the timer locked again with lock lost set");

    // Restore the circuits and run local traffic on outputs 2 and 8
    wait_slot(n + 4, 10);
    structure_loose = 0;
    strobe_circuits(1);
    keep_circuit = '{LOCAL_CIRCUIT_BASE, LOCAL_CIRCUIT_BASE + 1};
    host_on = 1;
    received = receive_total;
    wait_slot(n + 4, 300 + $urandom_range(0, 100));
    if (receive_total == received)
      fail("bench: no local traffic before the core reset");
    check_status(1'b0, 1, 1'b1, "STATUS with lock lost before the core reset");

    // Reset the core while a local cell is on output 2, then read STATUS in the first cycle after the reset
    $display("[%0t] core reset in mid-traffic with lock lost", $realtime);
    wait_slot(monitor_interval, monitor_slot + 4 - monitor_slot % 4 + 3);
    wait_cycles($urandom_range(1, 6));
    #0.29;
    core_rst_n = 1'b0;
    core_reset_model();
    #(30.0 * period_ns + 0.37);
    core_rst_n = 1'b1;
    reg_free_time = -1.0;
    check_status(1'b0, 0, 1'b0, "STATUS in the first access after a core reset with lock lost");
    wait_network(n + 5);
    wait_cycles(20);
    check_status(1'b0, 0, 1'b1, "STATUS locked after a core reset");
    check_exact(TIMER_REACQUIRED, 0, "TIMER_REACQUIRED after a core reset");
    host_drain(300);
    ready_percent = 100;
    receive_drain();
  endtask

  // Schedule with every lane in every slot and a local circuit in every fourth slot
  // Outputs 0 and 8 both take lane t mod 8 in slot t, so output 0 can carry the local circuit instead.
  function automatic void build_full_lane_schedule(int page);
    build_lane_schedule(page, 8'hFF, 0);
    for (int t = 2; t < GUARD_SLOT; t += 4)
      schedule[page][0][t] = 8'(LOCAL_CIRCUIT_BASE + (t / 4) % 4);
  endfunction

  // Clock offsets: lanes at +-100 ppm against clk_core, then against clk_core 100 ppm slow, link delays swept across a slot
  // The slow clk_core gives guard slots of 7 cycles, and the strobe test, with clk_core fast, those of 9.
  task automatic test_ppm();
    int rounds;
    watchdog_ns = 400_000.0;
    rounds = 2;
    power_up();
    write_local_table(4);
    build_full_lane_schedule(1);
    program_page(1);
    commit_quiet(1);
    write_lane_table(8'hFF, 12);
    build_lane_plan(1);
    keep_circuit = '{LOCAL_CIRCUIT_BASE, LOCAL_CIRCUIT_BASE + 1, LOCAL_CIRCUIT_BASE + 2, LOCAL_CIRCUIT_BASE + 3};
    keep_target = 64 / inject_queues;
    host_on = 1;
    ready_percent = 100;
    structure_loose = 0;

    // Lane i has a link delay of i cycles, and half a cycle more in the second round, so the lanes cover a slot
    for (int round = 0; round < rounds; round++) begin
      if (round > 0) begin
        lanes_stop(8'hFF);
        core_period_ns = period_ns * 1.0001;
      end
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        lane_ppm[lane] = ((lane + round) % 2 == 0) ? 100.0 : -100.0;
        lane_delay_ns[lane] = (real'(lane) + 0.5 * real'(round)) * period_ns;
      end
      lanes_start(8'hFF);
      lanes_exact(8'hFF, 1);
      $display("[%0t] round %0d: read slots %0d %0d %0d %0d %0d %0d %0d %0d, data from slot %0d.%0d", $realtime, round,
               lane_offset[0], lane_offset[1], lane_offset[2], lane_offset[3], lane_offset[4], lane_offset[5],
               lane_offset[6], lane_offset[7], lane_data_from[0], lane_data_from_slot[0]);
      wait_slot(lane_data_from[0] + 1, 16);
    end
    lanes_stop(8'hFF);

    // Cells sent in upstream slots 1021 and 1022 leave after the local guard slot
    for (int lane = 0; lane < LANE_COUNT; lane++)
      if (edge_cells[lane] < 2 * rounds)
        fail($sformatf("lane %0d: %0d cells of upstream slots 1021 and 1022 forwarded in %0d rounds", lane, edge_cells[lane], rounds));
    $display("[%0t] cells of upstream slots 1021 and 1022 forwarded per lane: %0d %0d %0d %0d %0d %0d %0d %0d", $realtime,
             edge_cells[0], edge_cells[1], edge_cells[2], edge_cells[3], edge_cells[4], edge_cells[5], edge_cells[6], edge_cells[7]);
    check_output_counters();
    check_lane_counters(8'hFF, 0, 0);
    check_timer_counters(0, 0, 0);
    host_drain(200);
    check_inject_counters();
    receive_drain();
  endtask

  // Framing: single corrupted framing bits on every lane, each counted once and confined to its own cell
  task automatic test_framing();
    int m;
    watchdog_ns = 300_000.0;
    power_up();
    build_lane_schedule(1, 8'hFF, 0);
    program_page(1);
    commit_quiet(1);
    write_lane_table(8'hFF, 12);
    build_lane_plan(1);
    ready_percent = 100;
    structure_loose = 0;
    mark_check = 1;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_ppm[lane] = (lane % 2 == 0) ? 100.0 : -100.0;
      lane_delay_ns[lane] = real'(4 * lane + 1) * 0.25 * period_ns;
    end
    lanes_start(8'hFF);
    lanes_exact(8'hFF, 1);
    m = network_interval + 1;

    // Extra starts at every word position, missing starts, a run of three faults and a faulty mark
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      for (int word = 1; word < 8; word++) begin
        add_lane_error(lane, m, 40 + 60 * word + 3 * lane, ERROR_EXTRA_START, 0, 0);
        lane_error_word[lane_key(lane, m, 40 + 60 * word + 3 * lane)] = word;
      end
      add_lane_error(lane, m, 520 + 3 * lane, ERROR_MISSING_START, 0, 0);
      add_lane_error(lane, m, 570 + 3 * lane, ERROR_MISSING_START, 0, 0);
      add_lane_error(lane, m, 620 + 3 * lane, ERROR_EXTRA_START, 0, 0);
      lane_error_word[lane_key(lane, m, 620 + 3 * lane)] = 5;
      add_lane_error(lane, m, 621 + 3 * lane, ERROR_MISSING_START, 0, 0);
      add_lane_error(lane, m, 622 + 3 * lane, ERROR_EXTRA_START, 0, 0);
      lane_error_word[lane_key(lane, m, 622 + 3 * lane)] = 1;
      add_lane_error(lane, m, GUARD_SLOT, ERROR_EXTRA_START, 0, 0);
      add_lane_error(lane, m, lane % 2 == 0 ? 0 : 700 + lane, ERROR_WIRE_MARK, 0, 0);
      lane_framing_expected[lane] = 14;
    end
    $display("[%0t] framing faults in upstream interval %0d", $realtime, m);
    for (int k = 0; k < 3; k++) begin
      wait_slot(m, 300 * k + 250);
      for (int lane = 0; lane < LANE_COUNT; lane++)
        reg_check(lane_status(lane), 32'h0000_0003, 32'h0000_0003, $sformatf("LANE_STATUS %0d with framing faults", lane));
    end
    wait_slot(m + 1, 20);
    check_output_counters();
    check_lane_counters(8'hFF, 0, 0);
    check_timer_counters(0, 0, 0);
    lanes_stop(8'hFF);
    receive_drain();
  endtask

  // Alignment: programmed read slots hold the hop delay across a lane reset after the link delay moved
  task automatic test_align();
    int measured [LANE_COUNT];
    int moved;
    watchdog_ns = 300_000.0;
    power_up();
    build_lane_schedule(1, 8'hFF, 0);
    program_page(1);
    commit_quiet(1);
    write_lane_table(8'hFF, 12);
    build_lane_plan(1);
    ready_percent = 100;
    structure_loose = 0;
    mark_check = 1;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_ppm[lane] = (lane % 2 == 0) ? -100.0 : 100.0;
      lane_delay_ns[lane] = (2.25 + 0.25 * real'(lane % 4)) * period_ns;
    end
    lanes_start(8'hFF);
    lanes_exact(8'hFF, 1);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      measured[lane] = lane_offset[lane];

    // Program lanes 0 to 3 at their measured slot plus one, and leave their twins 4 to 7 in auto mode
    for (int lane = 0; lane < 4; lane++)
      reg_wr(lane_config(lane), config_word(1, measured[lane] + 1));
    wait_slot(monitor_interval, 200);

    // Move every link one cycle later and restart the lanes
    lanes_stop(8'hFF);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      lane_delay_ns[lane] = lane_delay_ns[lane] + period_ns;
    lanes_start(8'hFF);
    lanes_exact(8'hFF, 1);
    moved = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (lane < 4 && lane_offset[lane] != measured[lane] + 1)
        fail($sformatf("lane %0d programmed at read slot %0d aligned at %0d after its link moved", lane,
                       measured[lane] + 1, lane_offset[lane]));
      if (lane >= 4 && lane_offset[lane] != measured[lane])
        moved++;
    end
    $display("[%0t] read slots %0d %0d %0d %0d (programmed) %0d %0d %0d %0d (auto) after the links moved, measured before %0d %0d %0d %0d %0d %0d %0d %0d",
             $realtime, lane_offset[0], lane_offset[1], lane_offset[2], lane_offset[3], lane_offset[4], lane_offset[5],
             lane_offset[6], lane_offset[7], measured[0], measured[1], measured[2], measured[3], measured[4], measured[5],
             measured[6], measured[7]);
    $display("[%0t] %0d of the auto lanes moved to another slot", $realtime, moved);
    wait_slot(lane_data_from[0] + 1, 16);
    check_lane_counters(8'hFF, 0, 0);

    // A read slot before the mark counts one align error and one overflow per interval
    wait_slot(monitor_interval, 300);
    lane_mode[3] = LANE_IGNORE;
    reg_wr(lane_config(3), config_word(1, (lane_offset[3] + GUARD_SLOT - 2) % GUARD_SLOT));
    lane_reset_pulse(3);
    lane_mode[3] = LANE_IGNORE;
    wait_slot(monitor_interval + 1, lane_offset[3] + 20);
    check_exact(lane_counter(3, 2), 1, "LANE_ALIGN_ERRORS 3 with the read slot before the mark");
    check_exact(lane_counter(3, 3), 1, "LANE_OVERFLOWS 3 with the read slot before the mark");
    check_exact(lane_counter(3, 1), 0, "LANE_SLIPS 3 with the read slot before the mark");
    reg_check(lane_status(3), 32'h0000_0001, 32'h0000_0003, "LANE_STATUS 3 with the read slot before the mark");

    // Clear the counts of the misplaced read slot
    reg_wr(lane_counter(3, 2), 32'd0);
    reg_wr(lane_counter(3, 3), 32'd0);
    check_output_counters();
    check_lane_counters(8'hFF, 0, 0);

    // Reset every lane while it reads a cell that is still being written
    // All links take the delay that gave lane 4 its smallest margin, so each lane reads a cell
    // within a few cycles of its first word. A reset a few cycles before a slot start then meets
    // the cell in both domains, and the write side must finish it.
    lanes_stop(8'hFF);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      reg_wr(lane_config(lane), 32'd0);
      lane_delay_ns[lane] = 2.25 * period_ns;
    end
    lanes_start(8'hFF);
    lanes_exact(8'hFF, 1);
    $display("[%0t] read slots %0d %0d %0d %0d %0d %0d %0d %0d before the resets in mid-cell", $realtime, lane_offset[0],
             lane_offset[1], lane_offset[2], lane_offset[3], lane_offset[4], lane_offset[5], lane_offset[6], lane_offset[7]);
    begin
      realtime slot_start;
      wait_slot(lane_data_from[0] + 1, 100);
      slot_start = mark_time[monitor_interval] - pin_offset_cycles * core_period_ns +
                   real'(8 * (monitor_slot + 2)) * core_period_ns;
      #(slot_start - 3.0 * core_period_ns - $realtime);
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        rx_rst_n[lane] = 1'b0;
        lane_mode[lane] = LANE_LOOSE;
      end
      #(12.0 * period_ns);
      rx_rst_n = '1;
      for (int lane = 0; lane < LANE_COUNT; lane++)
        lane_realigned(lane, -1);
    end
    wait_slot(monitor_interval, 100);
    check_output_counters();
    lanes_stop(8'hFF);
    receive_drain();
  endtask

  // Dispatch
  initial begin : main
    real period_arg;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period_arg))
      period_ns = period_arg;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    core_period_ns = period_ns;
    interval_ns = 8192.0 * period_ns;
    $display("[%0t] cell_switch_tb: test %s, seed %0d, clk_core %0.4f ns", $realtime, test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "errors": test_errors();
      "resets": test_resets();
      "commit": test_commit();
      "strobe": test_strobe();
      "inject": test_inject();
      "ppm": test_ppm();
      "align": test_align();
      "framing": test_framing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
