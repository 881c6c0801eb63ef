// Cell switch reference model

package cell_switch_model_pkg;

  // Sizes
  localparam int OUTPUT_COUNT = 9;
  localparam int LANE_COUNT = 8;
  localparam int LOCAL_INPUT = 8;
  localparam int SLOT_COUNT = 1024;
  localparam int GUARD_SLOT = 1023;
  localparam int COMMIT_SLOT = 1016;
  localparam int INJECT_CELLS = 64;
  localparam int RECEIVE_CELLS = 64;

  typedef logic [511:0] cell_t;

  // Expectation kinds
  localparam int EXPECT_IDLE = 0;
  localparam int EXPECT_CELL = 1;
  localparam int EXPECT_CELL_OR_IDLE = 2;
  localparam int EXPECT_LANE_ANY = 3;
  localparam int EXPECT_ANY = 4;

  // Lane modes
  localparam int LANE_OFF = 0;
  localparam int LANE_LOOSE = 1;
  localparam int LANE_STRICT = 2;
  localparam int LANE_IGNORE = 3;

  // Lane plans
  localparam int PLAN_CONSTANT = 0;
  localparam int PLAN_SCHEDULE = 1;

  // Injected lane errors
  localparam int ERROR_CRC = 1;
  localparam int ERROR_CIRCUIT = 2;
  localparam int ERROR_MARK = 4;
  localparam int ERROR_EXTRA_START = 8;
  localparam int ERROR_MISSING_START = 16;
  localparam int ERROR_WIRE_MARK = 32;
  localparam int ERROR_STOP = 64;

  // Circuit numbering used by the tests
  localparam int LANE_CIRCUIT_BASE = 16;
  localparam int LANE_CIRCUITS = 16;
  localparam int LOCAL_CIRCUIT_BASE = 160;
  localparam int SPARE_CIRCUIT_BASE = 232;

  // Run settings
  int error_count = 0;
  int error_limit = 40;
  real period_ns = 0.941;
  real core_period_ns = 0.941;
  real interval_ns = 8192 * 0.941;
  realtime network_origin = 0.0;
  int inject_queues = 32;
  bit verbose = 0;

  // Report a mismatch
  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("[%0t] ERROR: %s", $realtime, message);
  endfunction

  // Hash step for payloads and choices
  function automatic logic [63:0] mix(logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  // CRC-16/CCITT table
  logic [15:0] crc_table [256] = '{default: '0};

  function automatic void crc_init();
    for (int value = 0; value < 256; value++) begin
      logic [15:0] crc;
      crc = 16'(value) << 8;
      for (int step = 0; step < 8; step++)
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
      crc_table[value] = crc;
    end
  endfunction

  function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] data);
    return (crc << 8) ^ crc_table[crc[15:8] ^ data];
  endfunction

  // CRC of the first 60 bytes of a cell
  // The loop is a static class method, because the simulator builds that once, while it copies a
  // package function into every caller with its loop unrolled, which made the bench slow to build.
  class cell_crc_calculator;
    static function logic [15:0] crc_of(cell_t data);
      logic [15:0] crc;
      crc = 16'hFFFF;
      for (int k = 0; k < 60; k++)
        crc = crc_byte(crc, data[8*k +: 8]);
      return crc;
    endfunction
  endclass

  function automatic logic [15:0] cell_crc(cell_t data);
    return cell_crc_calculator::crc_of(data);
  endfunction

  function automatic logic [15:0] text_crc(string text);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int k = 0; k < text.len(); k++)
      crc = crc_byte(crc, text[k]);
    return crc;
  endfunction

  // Cell fields
  function automatic logic [7:0] circuit_of(cell_t data);
    return data[7:0];
  endfunction

  function automatic logic [7:0] mark_of(cell_t data);
    return data[487:480];
  endfunction

  function automatic cell_t with_mark(cell_t data, logic [7:0] mark);
    data[487:480] = mark;
    return data;
  endfunction

  function automatic cell_t seal(cell_t data);
    data[511:496] = cell_crc(data);
    return data;
  endfunction

  function automatic bit crc_good(cell_t data);
    return data[511:496] == cell_crc(data);
  endfunction

  // Build a data cell with an identifying payload
  function automatic cell_t make_cell(int circuit, int source, int interval, int slot, int serial);
    cell_t data;
    logic [63:0] state;
    data = '0;
    data[7:0] = 8'(circuit);
    data[15:8] = 8'(source);
    data[31:16] = 16'(slot);
    data[63:32] = 32'(interval);
    data[95:64] = 32'(serial);
    state = {8'(source), 24'(interval), 16'(slot), 16'(serial)} ^ 64'h9E37_79B9_7F4A_7C15;
    state = mix(state);
    data[127:96] = state[31:0];
    for (int word = 2; word < 7; word++) begin
      state = mix(state);
      data[64*word +: 64] = state;
    end
    state = mix(state);
    data[479:448] = state[31:0];
    data[495:488] = state[39:32];
    return seal(data);
  endfunction

  function automatic int source_of(cell_t data);
    return int'(data[15:8]);
  endfunction

  function automatic int sent_interval_of(cell_t data);
    return int'(data[63:32]);
  endfunction

  function automatic int sent_slot_of(cell_t data);
    return int'(data[31:16]);
  endfunction

  // Slot mapping across one hop
  function automatic void map_to_local(int m, int s, int offset, output int n, output int t);
    if (s + offset <= GUARD_SLOT - 1) begin
      n = m;
      t = s + offset;
    end else begin
      n = m + 1;
      t = s + offset - GUARD_SLOT;
    end
  endfunction

  function automatic void map_to_upstream(int n, int t, int offset, output int m, output int s);
    if (t >= offset) begin
      m = n;
      s = t - offset;
    end else begin
      m = n - 1;
      s = t - offset + GUARD_SLOT;
    end
  endfunction

  // Schedule and circuit table
  logic [7:0] schedule [2][OUTPUT_COUNT][SLOT_COUNT];
  bit circuit_valid [256] = '{default: 0};
  int circuit_input [256] = '{default: 0};
  int circuit_queue [256] = '{default: 0};
  int queue_cap [64] = '{default: 0};

  function automatic void table_reset();
    for (int c = 0; c < 256; c++) begin
      circuit_valid[c] = 0;
      circuit_input[c] = 0;
      circuit_queue[c] = 0;
    end
    for (int q = 0; q < 64; q++)
      queue_cap[q] = (q < inject_queues) ? 64 / inject_queues : 0;
  endfunction

  function automatic logic [31:0] circuit_word(int c);
    return {circuit_valid[c], 19'd0, 4'(circuit_input[c]), 2'd0, 6'(circuit_queue[c])};
  endfunction

  function automatic logic [31:0] schedule_word(int page, int output_index, int word);
    return {schedule[page][output_index][4*word+3], schedule[page][output_index][4*word+2],
            schedule[page][output_index][4*word+1], schedule[page][output_index][4*word]};
  endfunction

  function automatic bit route_valid(int c);
    return c != 0 && circuit_valid[c] && circuit_input[c] <= LOCAL_INPUT;
  endfunction

  function automatic bit local_route(int c);
    return route_valid(c) && circuit_input[c] == LOCAL_INPUT && circuit_queue[c] < inject_queues;
  endfunction

  // Page of each local interval
  int page_change_interval [$];
  int page_change_value [$];
  bit page_change_open [$];

  function automatic void page_reset(int n, int value);
    page_change_interval.delete();
    page_change_value.delete();
    page_change_open.delete();
    page_change_interval.push_back(n);
    page_change_value.push_back(value);
    page_change_open.push_back(0);
  endfunction

  function automatic int page_now();
    return page_change_value[page_change_value.size() - 1];
  endfunction

  // Record a flip at interval n, or at n or n+1 when open
  function automatic void page_flip(int n, bit open);
    int value;
    value = 1 - page_now();
    while (page_change_interval.size() > 1 && page_change_interval[page_change_interval.size() - 1] >= n) begin
      void'(page_change_interval.pop_back());
      void'(page_change_value.pop_back());
      void'(page_change_open.pop_back());
    end
    page_change_interval.push_back(n);
    page_change_value.push_back(value);
    page_change_open.push_back(open);
  endfunction

  // Bit 0: page 0 possible, bit 1: page 1 possible
  function automatic int page_candidates(int n);
    int k;
    k = page_change_interval.size() - 1;
    while (k > 0 && page_change_interval[k] > n)
      k--;
    if (k > 0 && page_change_open[k] && page_change_interval[k] == n)
      return 3;
    return 1 << page_change_value[k];
  endfunction

  function automatic int page_for_plan(int n);
    int candidates;
    candidates = page_candidates(n);
    if (candidates == 3)
      return page_now();
    return candidates == 1 ? 0 : 1;
  endfunction

  function automatic void page_resolve(int n, int value);
    for (int k = 1; k < page_change_interval.size(); k++) begin
      if (page_change_open[k] && page_change_interval[k] == n) begin
        page_change_open[k] = 0;
        if (value != page_change_value[k]) begin
          page_change_interval[k] = n + 1;
          if (verbose)
            $display("[%0t] model: commit took effect at interval %0d", $realtime, n + 1);
        end else if (verbose)
          $display("[%0t] model: commit took effect at interval %0d", $realtime, n);
      end
    end
  endfunction

  // Upstream lanes
  int lane_mode [LANE_COUNT] = '{default: 0};
  int lane_offset [LANE_COUNT] = '{default: 0};
  int lane_plan [LANE_COUNT] = '{default: 0};
  int lane_data_from [LANE_COUNT] = '{default: 0};
  int lane_data_from_slot [LANE_COUNT] = '{default: 0};
  int lane_data_until [LANE_COUNT] = '{default: 0};
  bit lane_clock_on [LANE_COUNT] = '{default: 0};
  real lane_ppm [LANE_COUNT] = '{default: 0.0};
  real lane_delay_ns [LANE_COUNT] = '{default: 0.0};
  int lane_sequence [LANE_COUNT] = '{default: 0};
  logic [7:0] lane_slot_circuit [2][LANE_COUNT][SLOT_COUNT];
  int lane_error [longint];
  logic [7:0] lane_error_circuit [longint];
  logic [7:0] lane_error_mark [longint];
  int lane_error_word [longint];
  longint lane_stop_from [LANE_COUNT] = '{default: -1};
  longint lane_stop_until [LANE_COUNT] = '{default: -1};
  cell_t lane_sent [longint];
  bit lane_sent_bad [longint];
  int lane_framing_expected [LANE_COUNT] = '{default: 0};
  longint last_delivered [OUTPUT_COUNT][LANE_COUNT];

  function automatic longint lane_key(int lane, int m, int s);
    return (longint'(lane) << 40) | (longint'(m) << 10) | longint'(s);
  endfunction

  function automatic longint order_key(int m, int s);
    return (longint'(m) << 10) | longint'(s);
  endfunction

  function automatic int lane_circuit(int lane, int k);
    return LANE_CIRCUIT_BASE + LANE_CIRCUITS * lane + k;
  endfunction

  function automatic int lane_filler(int lane);
    return lane_circuit(lane, LANE_CIRCUITS - 1);
  endfunction

  function automatic void lanes_reset();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_mode[lane] = LANE_OFF;
      lane_offset[lane] = 2;
      lane_plan[lane] = PLAN_SCHEDULE;
      lane_data_from[lane] = 1 << 30;
      lane_data_from_slot[lane] = 0;
      lane_data_until[lane] = 1 << 30;
      lane_clock_on[lane] = 0;
      lane_ppm[lane] = 0.0;
      lane_delay_ns[lane] = 0.0;
      lane_sequence[lane] = 0;
      lane_framing_expected[lane] = 0;
      lane_stop_from[lane] = -1;
      lane_stop_until[lane] = -1;
      for (int o = 0; o < OUTPUT_COUNT; o++)
        last_delivered[o][lane] = -1;
    end
  endfunction

  // Derive what each lane sends from the schedule of one page
  function automatic void build_lane_plan(int page);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      for (int t = 0; t < SLOT_COUNT; t++)
        lane_slot_circuit[page][lane][t] = 8'(lane_filler(lane));
    for (int t = 0; t < GUARD_SLOT; t++)
      for (int o = 0; o < OUTPUT_COUNT; o++) begin
        int c;
        int lane;
        c = schedule[page][o][t];
        if (!route_valid(c) || circuit_input[c] == LOCAL_INPUT)
          continue;
        lane = circuit_input[c];
        if (lane_slot_circuit[page][lane][t] != 8'(lane_filler(lane)) && lane_slot_circuit[page][lane][t] != 8'(c))
          fail($sformatf("bench: page %0d slot %0d names two circuits on lane %0d", page, t, lane));
        lane_slot_circuit[page][lane][t] = 8'(c);
      end
  endfunction

  function automatic int plan_circuit(int lane, int m, int s);
    int n;
    int t;
    if (lane_plan[lane] == PLAN_CONSTANT)
      return lane_circuit(lane, 0);
    map_to_local(m, s, lane_offset[lane], n, t);
    return lane_slot_circuit[page_for_plan(n)][lane][t];
  endfunction

  // First upstream slot from a given one whose cell some output takes
  function automatic int routed_slot(int lane, int m, int from);
    for (int s = from; s < GUARD_SLOT; s++) begin
      int n;
      int t;
      map_to_local(m, s, lane_offset[lane], n, t);
      if (lane_slot_circuit[page_for_plan(n)][lane][t] != 8'(lane_filler(lane)))
        return s;
    end
    return from;
  endfunction

  // Build and record the cell a lane sends in upstream slot (m, s)
  function automatic bit lane_cell(int lane, int m, int s, output cell_t data);
    longint key;
    int errors;
    int circuit;
    data = '0;
    if (lane_silent(lane, m, s)) begin
      key = lane_key(lane, m, s);
      if (order_key(m, s) <= lane_stop_from[lane] + 4 && s != GUARD_SLOT) begin
        lane_sent[key] = '0;
        lane_sent_bad[key] = !crc_good('0);
      end
      return 0;
    end
    if (s == GUARD_SLOT || m < lane_data_from[lane] || m >= lane_data_until[lane])
      return 0;
    if (m == lane_data_from[lane] && s < lane_data_from_slot[lane])
      return 0;
    key = lane_key(lane, m, s);
    errors = lane_error.exists(key) ? lane_error[key] : 0;
    circuit = plan_circuit(lane, m, s);
    if ((errors & ERROR_CIRCUIT) != 0)
      circuit = lane_error_circuit[key];
    data = make_cell(circuit, lane, m, s, lane_sequence[lane]);
    lane_sequence[lane]++;
    if ((errors & ERROR_MARK) != 0)
      data = with_mark(data, lane_error_mark[key]);
    if ((errors & ERROR_CRC) != 0)
      data[8*20 +: 8] = ~data[8*20 +: 8];
    if ((errors & ERROR_STOP) != 0)
      for (int word = lane_error_word[key]; word < 8; word++)
        data[64*word +: 64] = 64'd0;
    lane_sent[key] = data;
    lane_sent_bad[key] = (errors & ERROR_STOP) != 0 ? !crc_good(data) : (errors & ERROR_CRC) != 0;
    return 1;
  endfunction

  // Stop the data on a lane from word w of cell (m, s) until upstream interval resume
  // The lane keeps its clock, so its receiver takes each missing start as a start, and the
  // cells it frames are all-zero data cells until four framing errors in a row end delineation.
  function automatic void lane_stop(int lane, int m, int s, int word, int resume);
    longint key;
    key = lane_key(lane, m, s);
    lane_error[key] = ERROR_STOP;
    lane_error_word[key] = word;
    lane_stop_from[lane] = order_key(m, s);
    lane_stop_until[lane] = order_key(resume, 0);
  endfunction

  function automatic bit lane_silent(int lane, int m, int s);
    return order_key(m, s) > lane_stop_from[lane] && order_key(m, s) < lane_stop_until[lane];
  endfunction

  function automatic int lane_framing_error(int lane, int m, int s);
    longint key;
    key = lane_key(lane, m, s);
    if (!lane_error.exists(key))
      return 0;
    return lane_error[key] & (ERROR_EXTRA_START | ERROR_MISSING_START | ERROR_WIRE_MARK);
  endfunction

  // Word of a cell that carries an extra start bit
  function automatic int lane_extra_word(int lane, int m, int s);
    longint key;
    key = lane_key(lane, m, s);
    return lane_error_word.exists(key) ? lane_error_word[key] : 3;
  endfunction

  // Local injection model
  cell_t local_cells [int][$];
  realtime local_done [int][$];
  int local_sequence = 0;
  int expected_accepted = 0;
  int expected_drop_invalid = 0;
  int expected_drop_cap = 0;
  real local_margin_cycles = 24.0;

  function automatic void local_reset();
    for (int q = 0; q < 64; q++) begin
      local_cells[q].delete();
      local_done[q].delete();
    end
    expected_accepted = 0;
    expected_drop_invalid = 0;
    expected_drop_cap = 0;
  endfunction

  function automatic int local_count();
    int total;
    total = 0;
    for (int q = 0; q < 64; q++)
      total += local_cells[q].size();
    return total;
  endfunction

  function automatic cell_t make_local_cell(int circuit);
    local_sequence++;
    return make_cell(circuit, LOCAL_INPUT, 0, circuit, local_sequence);
  endfunction

  // Accept or drop a cell that the host finished sending
  function automatic int local_enqueue(cell_t data, realtime done_time);
    int c;
    int q;
    c = circuit_of(data);
    if (!circuit_valid[c] || circuit_input[c] != LOCAL_INPUT || circuit_queue[c] >= inject_queues) begin
      expected_drop_invalid++;
      return 1;
    end
    q = circuit_queue[c];
    if (local_cells[q].size() >= queue_cap[q]) begin
      expected_drop_cap++;
      return 2;
    end
    local_cells[q].push_back(data);
    local_done[q].push_back(done_time);
    expected_accepted++;
    return 0;
  endfunction

  function automatic void local_flush(int q);
    local_cells[q].delete();
    local_done[q].delete();
  endfunction

  // Output model counters
  int expected_cells [OUTPUT_COUNT] = '{default: 0};
  int expected_crc_errors [OUTPUT_COUNT] = '{default: 0};
  int expected_circuit_errors [OUTPUT_COUNT] = '{default: 0};
  realtime cell_event_time [int][$];

  function automatic void counters_reset();
    for (int o = 0; o < OUTPUT_COUNT; o++) begin
      expected_cells[o] = 0;
      expected_crc_errors[o] = 0;
      expected_circuit_errors[o] = 0;
      cell_event_time[o].delete();
    end
  endfunction

  function automatic int cells_before(int o, realtime limit);
    int total;
    total = 0;
    for (int k = 0; k < cell_event_time[o].size(); k++)
      if (cell_event_time[o][k] <= limit)
        total++;
    return total;
  endfunction

  // Count after a clearing write, with one event a number of edges after the write's own edge
  // An event on the write's edge is kept, so the count restarts from it.
  function automatic int count_after_clear(int event_edge);
    return event_edge >= 0 ? 1 : 0;
  endfunction

  // Lock lost, STATUS bit 3
  bit expected_lock_lost = 0;

  function automatic void lock_drop();
    expected_lock_lost = 1;
  endfunction

  function automatic void control_write(logic [31:0] data);
    if (data[1])
      expected_lock_lost = 0;
  endfunction

  // Clearing write with a loss of lock a number of edges after the write's own edge
  // A loss on the write's edge is kept, as a counter keeps its event, so the bit stays set.
  function automatic void lock_lost_clear_and_drop(int drop_edge);
    expected_lock_lost = drop_edge >= 0;
  endfunction

  // Bit seen by a read a number of edges after the loss, since a read returns the value from before its edge
  function automatic bit lock_lost_read(int after_drop);
    return after_drop > 0;
  endfunction

  function automatic logic [31:0] status_word(bit commit_pending, int page, bit locked, bit lock_lost);
    return {28'd0, lock_lost, locked, page[0], commit_pending};
  endfunction

  // One expected output cell
  typedef struct {
    int kind;
    cell_t data;
    int lane;
    int circuit;
    longint order;
    int n;
    int t;
  } expect_t;

  // One observed cell on a TX lane
  typedef struct {
    bit present;
    bit idle;
    bit mark;
    int words;
    int slot;
    cell_t data;
  } observed_t;

  observed_t observed [LANE_COUNT];

  // Structure checks are relaxed around core resets and re-acquisition
  bit structure_loose = 0;
  bit compare_off = 0;
  int evaluated_slots = 0;

  // Slot timing seen at the transmit pins
  realtime mark_time [int];
  realtime strobe_time [int];
  int monitor_interval = 0;
  int monitor_slot = 0;
  bit mark_check = 0;
  bit monitor_on = 1;
  bit monitor_synced = 0;
  int mark_latency = 6;
  real pin_offset_cycles = 4.25;
  int local_starved = 0;

  // Window of the throughput figure
  int figure_first = -1;
  int figure_last = -1;
  int figure_cells [OUTPUT_COUNT] = '{default: 0};
  int edge_cells [LANE_COUNT] = '{default: 0};

  // Expected mark of a forwarded lane cell
  function automatic cell_t forwarded(cell_t sent, bit bad, int scheduled, output bit count_crc, output bit count_circuit);
    logic [7:0] mark;
    logic [7:0] arriving;
    bit wrong;
    arriving = mark_of(sent);
    wrong = int'(circuit_of(sent)) != scheduled;
    mark = arriving | {6'd0, wrong, bad};
    count_crc = bad && arriving == 0;
    count_circuit = wrong && arriving == 0;
    return with_mark(sent, mark);
  endfunction

  // Local decision for one slot and page
  int decision_queue = 0;
  int decision_state = 0;
  cell_t decision_head = '0;

  function automatic void local_decide(int page, int t, realtime sample_time);
    decision_queue = -1;
    decision_state = 0;
    decision_head = '0;
    for (int o = 0; o < OUTPUT_COUNT; o++) begin
      int c;
      c = schedule[page][o][t];
      if (t != GUARD_SLOT && local_route(c)) begin
        decision_queue = circuit_queue[c];
        break;
      end
    end
    if (decision_queue < 0)
      return;
    if (local_cells[decision_queue].size() == 0) begin
      local_starved++;
      return;
    end
    decision_head = local_cells[decision_queue][0];
    if (local_done[decision_queue][0] <= sample_time - local_margin_cycles * core_period_ns)
      decision_state = 1;
    else if (local_done[decision_queue][0] <= sample_time)
      decision_state = 2;
  endfunction

  // Expected cell of output o in local slot (n, t) under one page
  function automatic expect_t expect_output(int page, int o, int n, int t);
    expect_t e;
    int c;
    int input_index;
    e.kind = EXPECT_IDLE;
    e.data = '0;
    e.lane = -1;
    e.circuit = 0;
    e.order = -1;
    e.n = n;
    e.t = t;
    if (t == GUARD_SLOT)
      return e;
    c = schedule[page][o][t];
    if (!route_valid(c))
      return e;
    e.circuit = c;
    input_index = circuit_input[c];
    if (input_index == LOCAL_INPUT) begin
      bit count_crc;
      bit count_circuit;
      if (decision_state == 0)
        return e;
      e.data = forwarded(decision_head, !crc_good(decision_head), c, count_crc, count_circuit);
      e.kind = decision_state == 1 ? EXPECT_CELL : EXPECT_CELL_OR_IDLE;
      e.lane = LOCAL_INPUT;
      return e;
    end
    e.lane = input_index;
    if (lane_mode[input_index] == LANE_OFF)
      return e;
    if (lane_mode[input_index] == LANE_LOOSE) begin
      e.kind = EXPECT_LANE_ANY;
      return e;
    end
    if (lane_mode[input_index] == LANE_IGNORE) begin
      e.kind = EXPECT_ANY;
      return e;
    end
    begin
      int m;
      int s;
      longint key;
      bit count_crc;
      bit count_circuit;
      map_to_upstream(n, t, lane_offset[input_index], m, s);
      key = lane_key(input_index, m, s);
      if (!lane_sent.exists(key))
        return e;
      e.kind = EXPECT_CELL;
      e.order = order_key(m, s);
      e.data = forwarded(lane_sent[key], lane_sent_bad[key], c, count_crc, count_circuit);
    end
    return e;
  endfunction

  // Does an observed cell satisfy an expectation (no side effects)
  function automatic bit satisfies(expect_t e, int o, bit idle, cell_t data);
    case (e.kind)
      EXPECT_IDLE: return idle;
      EXPECT_CELL: return !idle && data == e.data;
      EXPECT_CELL_OR_IDLE: return idle || data == e.data;
      EXPECT_ANY: return 1;
      EXPECT_LANE_ANY: begin
        longint key;
        bit count_crc;
        bit count_circuit;
        if (idle)
          return 1;
        if (source_of(data) != e.lane)
          return 0;
        key = lane_key(e.lane, sent_interval_of(data), sent_slot_of(data));
        if (!lane_sent.exists(key))
          return 0;
        if (order_key(sent_interval_of(data), sent_slot_of(data)) <= last_delivered[o][e.lane])
          return 0;
        return data == forwarded(lane_sent[key], lane_sent_bad[key], e.circuit, count_crc, count_circuit);
      end
      default: return 0;
    endcase
  endfunction

  // Book a forwarded data cell on output o
  function automatic void book(int o, expect_t e, cell_t data, realtime when);
    logic [7:0] arriving;
    logic [7:0] mark;
    arriving = 8'h00;
    if (e.lane >= 0 && e.lane < LANE_COUNT) begin
      longint key;
      key = lane_key(e.lane, sent_interval_of(data), sent_slot_of(data));
      if (lane_sent.exists(key))
        arriving = mark_of(lane_sent[key]);
      last_delivered[o][e.lane] = order_key(sent_interval_of(data), sent_slot_of(data));
    end
    mark = mark_of(data);
    if (e.lane >= 0 && e.lane < LANE_COUNT && sent_slot_of(data) >= GUARD_SLOT - 2)
      edge_cells[e.lane]++;
    expected_cells[o]++;
    cell_event_time[o].push_back(when);
    if (arriving == 0 && mark[0])
      expected_crc_errors[o]++;
    if (arriving == 0 && mark[1])
      expected_circuit_errors[o]++;
    if (o < LANE_COUNT && figure_first >= 0 && e.n >= figure_first && e.n < figure_last)
      figure_cells[o]++;
  endfunction

  // Output 8 expectations, matched later against the local port
  expect_t receive_expect [$];
  cell_t receive_seen [$];
  int receive_delivered = 0;

  function automatic string describe(cell_t data);
    return $sformatf("circuit %0d source %0d interval %0d slot %0d seq %0d mark %02h crc %s",
                     circuit_of(data), source_of(data), sent_interval_of(data), sent_slot_of(data),
                     int'(data[95:64]), mark_of(data), crc_good(data) ? "good" : "bad");
  endfunction

  function automatic string describe_expect(expect_t e);
    case (e.kind)
      EXPECT_IDLE: return "idle";
      EXPECT_CELL: return {"cell ", describe(e.data)};
      EXPECT_CELL_OR_IDLE: return {"idle or cell ", describe(e.data)};
      EXPECT_LANE_ANY: return $sformatf("idle or any new cell of lane %0d", e.lane);
      default: return "anything";
    endcase
  endfunction

  // Match local port cells against output 8 expectations
  function automatic void receive_match(realtime when);
    while (receive_seen.size() > 0 && receive_expect.size() > 0) begin
      expect_t e;
      cell_t data;
      e = receive_expect[0];
      data = receive_seen[0];
      if (e.kind == EXPECT_CELL) begin
        if (data != e.data) begin
          int found;
          found = -1;
          for (int k = 1; k < receive_expect.size() && k < 80; k++)
            if (receive_expect[k].kind != EXPECT_IDLE && receive_expect[k].data == data) begin
              found = k;
              break;
            end
          if (found > 0) begin
            fail($sformatf("output 8: %0d cells from slot %0d.%0d on never reached the local port, first %s, then got %s", found, e.n, e.t,
                           describe(e.data), describe(data)));
            if (verbose)
              for (int j = 0; j < found; j++)
                $display("  skipped %s", describe_expect(receive_expect[j]));
            repeat (found)
              void'(receive_expect.pop_front());
            continue;
          end
          fail($sformatf("output 8 slot %0d.%0d: got %s, expected %s", e.n, e.t, describe(data), describe_expect(e)));
        end
        void'(receive_expect.pop_front());
        void'(receive_seen.pop_front());
        receive_delivered++;
        if (figure_first >= 0 && e.n >= figure_first && e.n < figure_last)
          figure_cells[LOCAL_INPUT]++;
      end else if (e.kind == EXPECT_ANY ? source_of(data) == e.lane : satisfies(e, LOCAL_INPUT, 0, data)) begin
        void'(receive_expect.pop_front());
        void'(receive_seen.pop_front());
        receive_delivered++;
        book(LOCAL_INPUT, e, data, when);
        if (figure_first >= 0 && e.n >= figure_first && e.n < figure_last)
          figure_cells[LOCAL_INPUT]++;
      end else
        void'(receive_expect.pop_front());
    end
  endfunction

  function automatic void receive_cell(cell_t data, realtime when);
    receive_seen.push_back(data);
    receive_match(when);
  endfunction

  // Check one local slot on every output
  function automatic void evaluate_slot(int n, int t, realtime slot_time, realtime now);
    int candidates;
    int chosen;
    expect_t e [2][OUTPUT_COUNT];
    int queue_of [2];
    int state_of [2];
    cell_t head_of [2];
    bit agrees [2];
    evaluated_slots++;
    if (compare_off) begin
      for (int o = 0; o < LANE_COUNT; o++)
        observed[o].present = 0;
      return;
    end

    // Check the slot structure on every lane
    for (int o = 0; o < LANE_COUNT; o++) begin
      if (!observed[o].present) begin
        if (!structure_loose)
          fail($sformatf("output %0d slot %0d.%0d: no cell", o, n, t));
        continue;
      end
      if (structure_loose)
        continue;
      if (observed[o].slot != t)
        fail($sformatf("output %0d: cell in slot %0d while output 0 is in slot %0d.%0d", o, observed[o].slot, n, t));
      if (observed[o].mark != (t == 0))
        fail($sformatf("output %0d slot %0d.%0d: interval mark %0d", o, n, t, observed[o].mark));
      if (t == GUARD_SLOT ? (observed[o].words < 7 || observed[o].words > 9) : observed[o].words != 8)
        fail($sformatf("output %0d slot %0d.%0d: cell of %0d words", o, n, t, observed[o].words));
      if (observed[o].idle && observed[o].data != '0)
        fail($sformatf("output %0d slot %0d.%0d: idle cell carries data", o, n, t));
    end

    // Expectations under each possible page
    candidates = page_candidates(n);
    for (int page = 0; page < 2; page++) begin
      agrees[page] = 0;
      if (((candidates >> page) & 1) == 0)
        continue;
      local_decide(page, t, slot_time);
      queue_of[page] = decision_queue;
      state_of[page] = decision_state;
      head_of[page] = decision_head;
      for (int o = 0; o < OUTPUT_COUNT; o++)
        e[page][o] = expect_output(page, o, n, t);
      agrees[page] = 1;
      for (int o = 0; o < LANE_COUNT; o++)
        if (observed[o].present && !satisfies(e[page][o], o, observed[o].idle, observed[o].data))
          agrees[page] = 0;
    end
    if (candidates == 3) begin
      if (agrees[0] != agrees[1]) begin
        chosen = agrees[0] ? 0 : 1;
        page_resolve(n, chosen);
      end else
        chosen = page_for_plan(n);
    end else
      chosen = candidates == 1 ? 0 : 1;

    // Compare and book each lane output
    for (int o = 0; o < LANE_COUNT; o++) begin
      expect_t x;
      x = e[chosen][o];
      if (!observed[o].present)
        continue;
      if (!satisfies(x, o, observed[o].idle, observed[o].data))
        fail($sformatf("output %0d slot %0d.%0d page %0d: got %s, expected %s", o, n, t, chosen,
                       observed[o].idle ? "idle" : describe(observed[o].data), describe_expect(x)));
      else if (!observed[o].idle)
        book(o, x, observed[o].data, now);
    end

    // Settle the local dequeue
    if (state_of[chosen] != 0) begin
      int seen;
      int idle_seen;
      seen = 0;
      idle_seen = 0;
      for (int o = 0; o < LANE_COUNT; o++)
        if (observed[o].present && e[chosen][o].lane == LOCAL_INPUT && e[chosen][o].kind != EXPECT_IDLE) begin
          if (observed[o].idle)
            idle_seen++;
          else
            seen++;
        end
      if (seen > 0 && idle_seen > 0)
        fail($sformatf("slot %0d.%0d: local cell reached %0d outputs and idle reached %0d", n, t, seen, idle_seen));
      if (state_of[chosen] == 1 || seen > 0) begin
        void'(local_cells[queue_of[chosen]].pop_front());
        void'(local_done[queue_of[chosen]].pop_front());
        if (e[chosen][LOCAL_INPUT].kind == EXPECT_CELL_OR_IDLE)
          e[chosen][LOCAL_INPUT].kind = EXPECT_CELL;
      end else if (idle_seen > 0) begin
        if (e[chosen][LOCAL_INPUT].kind == EXPECT_CELL_OR_IDLE)
          e[chosen][LOCAL_INPUT].kind = EXPECT_IDLE;
      end else if (e[chosen][LOCAL_INPUT].kind == EXPECT_CELL_OR_IDLE)
        fail($sformatf("bench: slot %0d.%0d local dequeue can only be seen on output 8", n, t));
    end

    // Queue the output 8 expectation
    begin
      expect_t x;
      x = e[chosen][LOCAL_INPUT];
      if (x.kind == EXPECT_CELL) begin
        book(LOCAL_INPUT, x, x.data, now);
        receive_expect.push_back(x);
      end else if (x.kind != EXPECT_IDLE)
        receive_expect.push_back(x);
      receive_match(now);
    end
  endfunction

  // Reset the whole model for a new run
  function automatic void model_reset();
    crc_init();
    table_reset();
    lanes_reset();
    local_reset();
    counters_reset();
    page_reset(0, 0);
    expected_lock_lost = 0;
    receive_expect.delete();
    receive_seen.delete();
    receive_delivered = 0;
    structure_loose = 1;
    compare_off = 0;
    for (int o = 0; o < LANE_COUNT; o++)
      observed[o].present = 0;
    for (int o = 0; o < OUTPUT_COUNT; o++)
      figure_cells[o] = 0;
    for (int p = 0; p < 2; p++)
      for (int o = 0; o < OUTPUT_COUNT; o++)
        for (int t = 0; t < SLOT_COUNT; t++)
          schedule[p][o][t] = 8'h00;
  endfunction

  // Self-checks of the model
  function automatic void model_self_check();
    cell_t data;
    int n;
    int t;
    int m;
    int s;
    if (text_crc("123456789") != 16'h29B1)
      fail($sformatf("model: CRC of 123456789 is %04h", text_crc("123456789")));
    data = make_cell(5, 3, 7, 9, 11);
    if (!crc_good(data) || circuit_of(data) != 5 || source_of(data) != 3 || sent_interval_of(data) != 7 || sent_slot_of(data) != 9)
      fail("model: cell fields");
    if (!crc_good(with_mark(data, 8'h03)))
      fail("model: mark byte inside the CRC");
    data[8*20] = ~data[8*20];
    if (crc_good(data))
      fail("model: corrupted cell passes the CRC");
    map_to_local(4, 1021, 2, n, t);
    if (n != 5 || t != 0)
      fail("model: slot 1021 with offset 2");
    map_to_local(4, 1022, 2, n, t);
    if (n != 5 || t != 1)
      fail("model: slot 1022 with offset 2");
    map_to_local(4, 1020, 2, n, t);
    if (n != 4 || t != 1022)
      fail("model: slot 1020 with offset 2");
    for (int offset = 0; offset < 12; offset++)
      for (int slot = 0; slot < GUARD_SLOT; slot++) begin
        map_to_local(10, slot, offset, n, t);
        map_to_upstream(n, t, offset, m, s);
        if (m != 10 || s != slot || t == GUARD_SLOT)
          fail($sformatf("model: mapping of slot %0d with offset %0d", slot, offset));
      end
  endfunction

endpackage
