// Eight-link scheduled time-slot cell switch

module cell_switch
  import cell_switch_pkg::*;
#(
  parameter int INJECT_QUEUES = 16
) (
  // Core clock and resets
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_mgmt,
  input  logic        mgmt_rst_n,

  // RX lanes
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,
  input  logic        rx_rst_n4,
  input  logic        rx_rst_n5,
  input  logic        rx_rst_n6,
  input  logic        rx_rst_n7,
  input  logic        rx_fclk0,
  input  logic        rx_fclk1,
  input  logic        rx_fclk2,
  input  logic        rx_fclk3,
  input  logic        rx_fclk4,
  input  logic        rx_fclk5,
  input  logic        rx_fclk6,
  input  logic        rx_fclk7,
  input  logic [31:0] rx_data0,
  input  logic [31:0] rx_data1,
  input  logic [31:0] rx_data2,
  input  logic [31:0] rx_data3,
  input  logic [31:0] rx_data4,
  input  logic [31:0] rx_data5,
  input  logic [31:0] rx_data6,
  input  logic [31:0] rx_data7,
  input  logic [1:0]  rx_frame0,
  input  logic [1:0]  rx_frame1,
  input  logic [1:0]  rx_frame2,
  input  logic [1:0]  rx_frame3,
  input  logic [1:0]  rx_frame4,
  input  logic [1:0]  rx_frame5,
  input  logic [1:0]  rx_frame6,
  input  logic [1:0]  rx_frame7,

  // TX lanes
  output logic        tx_fclk0,
  output logic        tx_fclk1,
  output logic        tx_fclk2,
  output logic        tx_fclk3,
  output logic        tx_fclk4,
  output logic        tx_fclk5,
  output logic        tx_fclk6,
  output logic        tx_fclk7,
  output logic [31:0] tx_data0,
  output logic [31:0] tx_data1,
  output logic [31:0] tx_data2,
  output logic [31:0] tx_data3,
  output logic [31:0] tx_data4,
  output logic [31:0] tx_data5,
  output logic [31:0] tx_data6,
  output logic [31:0] tx_data7,
  output logic [1:0]  tx_frame0,
  output logic [1:0]  tx_frame1,
  output logic [1:0]  tx_frame2,
  output logic [1:0]  tx_frame3,
  output logic [1:0]  tx_frame4,
  output logic [1:0]  tx_frame5,
  output logic [1:0]  tx_frame6,
  output logic [1:0]  tx_frame7,

  // Local port, host to switch
  input  logic [63:0] loc_in_data,
  input  logic        loc_in_start,
  input  logic        loc_in_valid,
  output logic        loc_in_ready,

  // Local port, switch to host
  output logic [63:0] loc_out_data,
  output logic        loc_out_start,
  output logic        loc_out_valid,
  input  logic        loc_out_ready,

  // Interval strobe
  input  logic        interval_start,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Lane pins as arrays
  logic [LANES-1:0]       rx_fclk;
  logic [LANES-1:0]       rx_rst_n;
  logic [LANES-1:0][31:0] rx_data;
  logic [LANES-1:0][1:0]  rx_frame;
  logic [LANES-1:0]       tx_fclk;
  logic [LANES-1:0][31:0] tx_data;
  logic [LANES-1:0][1:0]  tx_frame;

  assign rx_fclk = {rx_fclk7, rx_fclk6, rx_fclk5, rx_fclk4, rx_fclk3, rx_fclk2, rx_fclk1, rx_fclk0};
  assign rx_rst_n = {rx_rst_n7, rx_rst_n6, rx_rst_n5, rx_rst_n4, rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data = {rx_data7, rx_data6, rx_data5, rx_data4, rx_data3, rx_data2, rx_data1, rx_data0};
  assign rx_frame = {rx_frame7, rx_frame6, rx_frame5, rx_frame4, rx_frame3, rx_frame2, rx_frame1, rx_frame0};

  assign {tx_fclk7, tx_fclk6, tx_fclk5, tx_fclk4, tx_fclk3, tx_fclk2, tx_fclk1, tx_fclk0} = tx_fclk;
  assign {tx_data7, tx_data6, tx_data5, tx_data4, tx_data3, tx_data2, tx_data1, tx_data0} = tx_data;
  assign {tx_frame7, tx_frame6, tx_frame5, tx_frame4, tx_frame3, tx_frame2, tx_frame1, tx_frame0} = tx_frame;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Core and management resets
  logic core_rst_sync_n;
  logic core_reset;
  logic mgmt_rst_sync_n;
  logic mgmt_reset;

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  assign core_reset = ~core_rst_sync_n;

  reset_sync u_mgmt_reset_sync (
    .clk       (clk_mgmt),
    .rst_n     (mgmt_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(mgmt_rst_sync_n)
  );

  assign mgmt_reset = ~mgmt_rst_sync_n;

  // Slot grid
  logic [9:0] slot;
  logic [3:0] slot_cycle;
  logic       slot_start;
  logic       slot_end;
  logic       guard;
  logic       page;
  logic       fetch_page;
  logic       locked;
  logic       commit_req;
  logic       commit_pending;
  logic       timer_missed;
  logic       timer_outside;
  logic       timer_reacquired;
  logic       grid_acquired;
  logic       timer_lock_drop;

  slot_timer u_slot_timer (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .interval_start  (interval_start),
    .commit_req      (commit_req),
    .slot            (slot),
    .slot_cycle      (slot_cycle),
    .slot_start      (slot_start),
    .slot_end        (slot_end),
    .guard           (guard),
    .page            (page),
    .fetch_page      (fetch_page),
    .locked          (locked),
    .commit_pending  (commit_pending),
    .missed_event    (timer_missed),
    .outside_event   (timer_outside),
    .reacquire_event (timer_reacquired),
    .acquire_event   (grid_acquired),
    .lock_drop       (timer_lock_drop)
  );

  // Crossbar inputs: lanes 0 to 7, local injection 8
  logic [PORTS-1:0][63:0] in_data;
  logic [PORTS-1:0]       in_start;
  logic [PORTS-1:0]       in_idle;

  // Lane status and configuration
  logic [LANES-1:0]       lane_program;
  logic [LANES-1:0][9:0]  lane_read_slot;
  logic [LANES-1:0]       lane_delineated;
  logic [LANES-1:0]       lane_aligned;
  logic [LANES-1:0][9:0]  lane_measured_slot;
  logic [LANES-1:0]       lane_framing_error;
  logic [LANES-1:0]       lane_slip;
  logic [LANES-1:0]       lane_align_error;
  logic [LANES-1:0]       lane_overflow;

  // Receive lanes and elastic buffers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_rx
    logic        rx_reset;
    logic        wr_valid;
    logic        wr_first;
    logic [2:0]  wr_index;
    logic [63:0] wr_word;
    logic        wr_idle;
    logic        wr_mark;
    logic        wr_guard;
    logic        delineated;
    logic        framing_error_toggle;
    logic        cell_open;

    lane_rx u_lane_rx (
      .rx_fclk              (rx_fclk[lane]),
      .rx_reset             (rx_reset),
      .rx_data              (rx_data[lane]),
      .rx_frame             (rx_frame[lane]),
      .wr_valid             (wr_valid),
      .wr_first             (wr_first),
      .wr_index             (wr_index),
      .wr_word              (wr_word),
      .wr_idle              (wr_idle),
      .wr_mark              (wr_mark),
      .wr_guard             (wr_guard),
      .delineated           (delineated),
      .framing_error_toggle (framing_error_toggle),
      .cell_open            (cell_open)
    );

    elastic_buffer u_elastic_buffer (
      .rx_fclk              (rx_fclk[lane]),
      .rx_rst_n             (rx_rst_n[lane]),
      .clk_core             (clk_core),
      .core_rst_n           (core_rst_n),
      .test_mode            (test_mode),
      .rx_reset             (rx_reset),
      .wr_valid             (wr_valid),
      .wr_first             (wr_first),
      .wr_index             (wr_index),
      .wr_word              (wr_word),
      .wr_idle              (wr_idle),
      .wr_mark              (wr_mark),
      .wr_guard             (wr_guard),
      .delineated           (delineated),
      .framing_error_toggle (framing_error_toggle),
      .cell_open            (cell_open),
      .slot                 (slot),
      .slot_start           (slot_start),
      .slot_end             (slot_end),
      .guard                (guard),
      .realign              (grid_acquired),
      .programmed           (lane_program[lane]),
      .read_slot            (lane_read_slot[lane]),
      .out_data             (in_data[lane]),
      .out_start            (in_start[lane]),
      .out_idle             (in_idle[lane]),
      .status_delineated    (lane_delineated[lane]),
      .status_aligned       (lane_aligned[lane]),
      .status_measured_slot (lane_measured_slot[lane]),
      .framing_error_event  (lane_framing_error[lane]),
      .slip_event           (lane_slip[lane]),
      .align_error_event    (lane_align_error[lane]),
      .overflow_event       (lane_overflow[lane])
    );
  end

  // Schedules, one per output
  logic [PORTS-1:0][7:0]  entry_next;
  logic [PORTS-1:0]       sched_req;
  logic                   sched_write;
  logic                   sched_page;
  logic [7:0]             sched_index;
  logic [31:0]            sched_wdata;
  logic [PORTS-1:0]       sched_done;
  logic [PORTS-1:0][31:0] sched_rdata;

  for (genvar out = 0; out < PORTS; out++) begin : g_schedule
    schedule_unit u_schedule_unit (
      .clk_core   (clk_core),
      .core_reset (core_reset),
      .test_mode  (test_mode),
      .slot       (slot),
      .slot_start (slot_start),
      .slot_end   (slot_end),
      .fetch_page (fetch_page),
      .entry_next (entry_next[out]),
      .req        (sched_req[out]),
      .write      (sched_write),
      .req_page   (sched_page),
      .req_index  (sched_index),
      .wdata      (sched_wdata),
      .done       (sched_done[out]),
      .rdata      (sched_rdata[out])
    );
  end

  // Circuit table
  logic [PORTS-1:0]       route_valid;
  logic [PORTS-1:0][3:0]  route_sel;
  logic [PORTS-1:0][7:0]  route_circuit;
  logic                   local_valid;
  logic [5:0]             local_queue;
  logic                   enq_req;
  logic [7:0]             enq_circuit;
  logic                   enq_done;
  logic                   enq_valid;
  logic [3:0]             enq_input;
  logic [5:0]             enq_queue;
  logic                   table_req;
  logic                   table_write;
  logic [7:0]             table_index;
  logic [31:0]            table_wdata;
  logic                   table_done;
  logic [31:0]            table_rdata;
  logic                   table_flush;
  logic [5:0]             table_flush_queue;

  circuit_table u_circuit_table (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .slot_cycle    (slot_cycle),
    .slot_end      (slot_end),
    .entry_next    (entry_next),
    .route_valid   (route_valid),
    .route_sel     (route_sel),
    .route_circuit (route_circuit),
    .local_valid   (local_valid),
    .local_queue   (local_queue),
    .enq_req       (enq_req),
    .enq_circuit   (enq_circuit),
    .enq_done      (enq_done),
    .enq_valid     (enq_valid),
    .enq_input     (enq_input),
    .enq_queue     (enq_queue),
    .req           (table_req),
    .write         (table_write),
    .index         (table_index),
    .wdata         (table_wdata),
    .done          (table_done),
    .rdata         (table_rdata),
    .flush         (table_flush),
    .flush_queue   (table_flush_queue)
  );

  // Crossbar
  logic [PORTS-1:0][63:0] xbar_data;
  logic [PORTS-1:0]       xbar_start;
  logic [PORTS-1:0]       xbar_idle;
  logic [PORTS-1:0][7:0]  xbar_circuit;
  logic [PORTS-1:0]       xbar_slot0;

  crossbar u_crossbar (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .slot          (slot),
    .slot_start    (slot_start),
    .in_data       (in_data),
    .in_start      (in_start),
    .in_idle       (in_idle),
    .route_valid   (route_valid),
    .route_sel     (route_sel),
    .route_circuit (route_circuit),
    .out_data      (xbar_data),
    .out_start     (xbar_start),
    .out_idle      (xbar_idle),
    .out_circuit   (xbar_circuit),
    .out_slot0     (xbar_slot0)
  );

  // Framers
  logic [PORTS-1:0][63:0] frame_data;
  logic [PORTS-1:0]       frame_start;
  logic [PORTS-1:0]       frame_idle;
  logic [PORTS-1:0]       frame_mark;
  logic [PORTS-1:0]       crc_error;
  logic [PORTS-1:0]       circuit_error;
  logic [PORTS-1:0]       cell_sent;

  for (genvar out = 0; out < PORTS; out++) begin : g_framer
    cell_framer u_cell_framer (
      .clk_core            (clk_core),
      .core_reset          (core_reset),
      .in_data             (xbar_data[out]),
      .in_start            (xbar_start[out]),
      .in_idle             (xbar_idle[out]),
      .in_circuit          (xbar_circuit[out]),
      .in_slot0            (xbar_slot0[out]),
      .out_data            (frame_data[out]),
      .out_start           (frame_start[out]),
      .out_idle            (frame_idle[out]),
      .out_mark            (frame_mark[out]),
      .crc_error_event     (crc_error[out]),
      .circuit_error_event (circuit_error[out]),
      .cell_event          (cell_sent[out])
    );
  end

  // Transmit lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_tx
    lane_tx u_lane_tx (
      .clk_core   (clk_core),
      .core_reset (core_reset),
      .in_data    (frame_data[lane]),
      .in_start   (frame_start[lane]),
      .in_idle    (frame_idle[lane]),
      .in_mark    (frame_mark[lane]),
      .tx_fclk    (tx_fclk[lane]),
      .tx_data    (tx_data[lane]),
      .tx_frame   (tx_frame[lane])
    );
  end

  // Local injection
  logic       inject_accepted;
  logic       inject_drop_invalid;
  logic       inject_drop_cap;
  logic [6:0] inject_free;
  logic       inject_flush;
  logic [5:0] inject_flush_queue;
  logic       inject_cap_write;
  logic [5:0] inject_sel_queue;
  logic [6:0] inject_cap_wdata;
  logic [6:0] inject_sel_cap;
  logic [6:0] inject_sel_count;

  local_inject #(
    .INJECT_QUEUES (INJECT_QUEUES)
  ) u_local_inject (
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .test_mode         (test_mode),
    .loc_in_data       (loc_in_data),
    .loc_in_start      (loc_in_start),
    .loc_in_valid      (loc_in_valid),
    .loc_in_ready      (loc_in_ready),
    .enq_req           (enq_req),
    .enq_circuit       (enq_circuit),
    .enq_done          (enq_done),
    .enq_valid         (enq_valid),
    .enq_input         (enq_input),
    .enq_queue         (enq_queue),
    .slot_end          (slot_end),
    .local_valid       (local_valid),
    .local_queue       (local_queue),
    .out_data          (in_data[LOCAL_PORT]),
    .out_start         (in_start[LOCAL_PORT]),
    .out_idle          (in_idle[LOCAL_PORT]),
    .table_flush       (table_flush),
    .table_flush_queue (table_flush_queue),
    .reg_flush         (inject_flush),
    .reg_flush_queue   (inject_flush_queue),
    .cap_write         (inject_cap_write),
    .sel_queue         (inject_sel_queue),
    .cap_wdata         (inject_cap_wdata),
    .sel_cap           (inject_sel_cap),
    .sel_count         (inject_sel_count),
    .free_count        (inject_free),
    .accepted_event    (inject_accepted),
    .drop_invalid_event(inject_drop_invalid),
    .drop_cap_event    (inject_drop_cap)
  );

  // Local receive
  logic       receive_cell;
  logic       receive_drop;
  logic [6:0] receive_fill;

  local_receive u_local_receive (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .in_data       (frame_data[LOCAL_PORT]),
    .in_start      (frame_start[LOCAL_PORT]),
    .in_idle       (frame_idle[LOCAL_PORT]),
    .loc_out_data  (loc_out_data),
    .loc_out_start (loc_out_start),
    .loc_out_valid (loc_out_valid),
    .loc_out_ready (loc_out_ready),
    .cell_event    (receive_cell),
    .drop_event    (receive_drop),
    .fill          (receive_fill)
  );

  // Register port
  register_port #(
    .INJECT_QUEUES (INJECT_QUEUES)
  ) u_register_port (
    .clk_mgmt             (clk_mgmt),
    .mgmt_reset           (mgmt_reset),
    .clk_core             (clk_core),
    .core_reset           (core_reset),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .commit_req           (commit_req),
    .commit_pending       (commit_pending),
    .page                 (page),
    .locked               (locked),
    .timer_missed         (timer_missed),
    .timer_outside        (timer_outside),
    .timer_reacquired     (timer_reacquired),
    .timer_lock_drop      (timer_lock_drop),
    .lane_program         (lane_program),
    .lane_read_slot       (lane_read_slot),
    .lane_delineated      (lane_delineated),
    .lane_aligned         (lane_aligned),
    .lane_measured_slot   (lane_measured_slot),
    .lane_framing_error   (lane_framing_error),
    .lane_slip            (lane_slip),
    .lane_align_error     (lane_align_error),
    .lane_overflow        (lane_overflow),
    .crc_error            (crc_error),
    .circuit_error        (circuit_error),
    .cell_sent            (cell_sent),
    .sched_req            (sched_req),
    .sched_write          (sched_write),
    .sched_page           (sched_page),
    .sched_index          (sched_index),
    .sched_wdata          (sched_wdata),
    .sched_done           (sched_done),
    .sched_rdata          (sched_rdata),
    .table_req            (table_req),
    .table_write          (table_write),
    .table_index          (table_index),
    .table_wdata          (table_wdata),
    .table_done           (table_done),
    .table_rdata          (table_rdata),
    .inject_accepted      (inject_accepted),
    .inject_drop_invalid  (inject_drop_invalid),
    .inject_drop_cap      (inject_drop_cap),
    .inject_free          (inject_free),
    .inject_flush         (inject_flush),
    .inject_flush_queue   (inject_flush_queue),
    .inject_cap_write     (inject_cap_write),
    .inject_sel_queue     (inject_sel_queue),
    .inject_cap_wdata     (inject_cap_wdata),
    .inject_sel_cap       (inject_sel_cap),
    .inject_sel_count     (inject_sel_count),
    .receive_cell         (receive_cell),
    .receive_drop         (receive_drop),
    .receive_fill         (receive_fill)
  );

endmodule
