--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -442,7 +442,7 @@
     counter_event[LOCAL_FIRST + 4] = receive_drop;
   end
 
-  // Count to saturation, a write clears and wins over an event in the same cycle
+  // Count to saturation, a clearing write restarts the count from the event of its cycle
   always_comb begin
     for (int n = 0; n < COUNTERS; n++) begin
       counter_clear[n] = write_stage && hit_counter && (counter_index == 7'(n));
@@ -451,8 +451,10 @@
 
   always_ff @(posedge clk_core) begin
     for (int n = 0; n < COUNTERS; n++) begin
-      if (core_reset || counter_clear[n]) begin
+      if (core_reset) begin
         counter[n] <= 16'd0;
+      end else if (counter_clear[n]) begin
+        counter[n] <= {15'd0, counter_event[n]};
       end else if (counter_event[n] && (counter[n] != 16'hFFFF)) begin
         counter[n] <= counter[n] + 16'd1;
       end
--- a/tb/cell_switch_model_pkg.sv
+++ b/tb/cell_switch_model_pkg.sv
@@ -539,6 +539,12 @@
     return total;
   endfunction
 
+  // Count after a clearing write, with one event a number of edges after the write's own edge
+  // An event on the write's edge is kept, so the count restarts from it.
+  function automatic int count_after_clear(int event_edge);
+    return event_edge >= 0 ? 1 : 0;
+  endfunction
+
   // One expected output cell
   typedef struct {
     int kind;
--- a/tb/cell_switch_tb.sv
+++ b/tb/cell_switch_tb.sv
@@ -961,6 +961,198 @@
     mgmt_half_ns = 2.0;
   endtask
 
+  // Clearing writes on the counting edge of an event
+  // Core edges are counted from the edge that launches word 0 of slot 0 of the interval on the TX pins.
+  localparam int CLEAR_LANE = 5;
+  localparam int CLEAR_OUTPUT = 3;
+  localparam int CLEAR_QUEUE = 4;
+  realtime plan_base = 0.0;
+
+  function automatic realtime core_edge(int k);
+    return plan_base + real'(k) * core_period_ns;
+  endfunction
+
+  function automatic int edge_now();
+    return int'($ceil(($realtime - plan_base) / core_period_ns));
+  endfunction
+
+  // Slot cycle of the core cycle that begins at edge k
+  function automatic int slot_cycle_at(int k);
+    return (k + 5) % 8;
+  endfunction
+
+  // Take the grid of the interval on the pins, early enough in it to plan a trial
+  task automatic plan_start();
+    if (monitor_slot > 900)
+      wait_slot(monitor_interval + 1, 2);
+    if (!mark_time.exists(monitor_interval))
+      fail("bench: no interval mark to plan a clearing write from");
+    plan_base = mark_time[monitor_interval] - core_period_ns / 4.0;
+  endtask
+
+  // Edge at which the outcome of a cell is counted when its word 0 is taken in the cycle that begins at edge a
+  function automatic int inject_count_edge(int a);
+    int lookup;
+    int commit;
+    lookup = a + 2;
+    while (slot_cycle_at(lookup) < 4)
+      lookup++;
+    commit = (a + 8 > lookup + 3) ? a + 8 : lookup + 3;
+    while (slot_cycle_at(commit) != 1 && slot_cycle_at(commit) != 4 && slot_cycle_at(commit) != 6)
+      commit++;
+    return commit + 3;
+  endfunction
+
+  // Write 0 to a counter so that the write lands on core edge k
+  // One low phase of clk_mgmt is stretched to between 2 and 6 ns, so that the rising edge that takes the request
+  // falls half a core cycle after edge k - 5, well clear of the core edges on either side.
+  task automatic clear_at(logic [15:0] address, int k);
+    realtime accept;
+    accept = core_edge(k - 5) + 0.5 * core_period_ns;
+    if (reg_free_time > accept - 12.0)
+      fail($sformatf("bench: clearing write of %04h planned too soon after the previous access", address));
+    @(posedge clk_mgmt);
+    if ($realtime > accept - 4.0)
+      fail($sformatf("bench: clearing write of %04h planned too late", address));
+    while ($realtime + 8.0 <= accept)
+      @(posedge clk_mgmt);
+    mgmt_half_ns = accept - $realtime - 2.0;
+    reg_free_time = $realtime;
+    fork
+      begin
+        @(negedge clk_mgmt);
+        mgmt_half_ns = 2.0;
+      end
+      reg_wr(address, 32'd0);
+    join
+  endtask
+
+  // Read the counter after a trial
+  task automatic check_clear(logic [15:0] address, string name, int event_edge, int write_edge);
+    logic [31:0] value;
+    int expected;
+    string placed;
+    expected = count_after_clear(event_edge - write_edge);
+    placed = "that edge";
+    if (write_edge != event_edge)
+      placed = "the next edge";
+    $display("[%0t] %s: event at the end of slot %0d cycle %0d, clearing write on %s", $realtime, name,
+             (event_edge + 4) / 8, slot_cycle_at(event_edge - 1), placed);
+    reg_rd(address, value);
+    if (int'(value[15:0]) != expected) begin
+      if (expected == 1)
+        fail($sformatf("%s reads %0d after a clearing write at the edge of its event, expected 1", name, value[15:0]));
+      else
+        fail($sformatf("%s reads %0d after a clearing write one edge after its event, expected 0", name, value[15:0]));
+    end
+  endtask
+
+  // Timer: a strobe in the middle of the interval is outside every window
+  task automatic clear_timer_trial(int late);
+    int event_edge;
+    plan_start();
+    event_edge = edge_now() + 30;
+    fork
+      clear_at(TIMER_OUTSIDE, event_edge + late);
+      begin
+        #(core_edge(event_edge - 3) + 0.5 * core_period_ns - $realtime);
+        interval_start = 1'b1;
+        #(core_period_ns);
+        interval_start = 1'b0;
+      end
+    join
+    check_clear(TIMER_OUTSIDE, "TIMER_OUTSIDE", event_edge, event_edge + late);
+  endtask
+
+  // Lane: an unaligned lane in programmed mode counts an align error at its read slot
+  task automatic clear_lane_trial(int late);
+    int event_edge;
+    plan_start();
+    event_edge = edge_now() + 120;
+    while ((event_edge + 4) % 8 != 0)
+      event_edge++;
+    reg_wr(lane_config(CLEAR_LANE), config_word(1, (event_edge + 4) / 8));
+    clear_at(lane_counter(CLEAR_LANE, 2), event_edge + late);
+    check_clear(lane_counter(CLEAR_LANE, 2), $sformatf("LANE_ALIGN_ERRORS %0d", CLEAR_LANE), event_edge, event_edge + late);
+  endtask
+
+  // Injection: a cell of eight words in a row into an unscheduled queue
+  task automatic clear_inject_trial(int late);
+    int event_edge;
+    int first_cycle;
+    plan_start();
+    first_cycle = edge_now() + 20;
+    event_edge = inject_count_edge(first_cycle);
+    fork
+      clear_at(INJECT_ACCEPTED, event_edge + late);
+      begin
+        #(core_edge(first_cycle - 1) + 0.5 * core_period_ns - $realtime);
+        host_send(make_local_cell(LOCAL_CIRCUIT_BASE + CLEAR_QUEUE));
+      end
+    join
+    check_clear(INJECT_ACCEPTED, "INJECT_ACCEPTED", event_edge, event_edge + late);
+  endtask
+
+  // Output and receive: a local cell leaves on an output in a planned slot
+  // The cell is sent once the slot of its queue before the planned one has passed, so that it cannot leave earlier.
+  task automatic clear_output_trial(logic [15:0] address, string name, int output_index, int after_last_word, int late);
+    int slot;
+    int previous;
+    int event_edge;
+    plan_start();
+    previous = -1;
+    slot = -1;
+    for (int t = monitor_slot + 1; t < 1000 && slot < 0; t++) begin
+      bit served;
+      served = 0;
+      for (int o = 0; o < OUTPUT_COUNT; o++)
+        if (schedule[page_now()][o][t] == 8'(LOCAL_CIRCUIT_BASE))
+          served = 1;
+      if (!served)
+        continue;
+      if (previous >= 0 && t > monitor_slot + 6 && schedule[page_now()][output_index][t] == 8'(LOCAL_CIRCUIT_BASE))
+        slot = t;
+      else
+        previous = t;
+    end
+    if (slot < 0) begin
+      fail($sformatf("bench: no slot of output %0d left in interval %0d for a clearing write", output_index, monitor_interval));
+      return;
+    end
+    wait_slot(monitor_interval, previous + 1);
+    host_send(make_local_cell(LOCAL_CIRCUIT_BASE));
+    event_edge = 8 * slot + 7 + after_last_word;
+    clear_at(address, event_edge + late);
+    check_clear(address, name, event_edge, event_edge + late);
+  endtask
+
+  // Place an event of each kind on the edge of a clearing write, and one edge ahead of it
+  task automatic clear_edge_checks();
+    $display("[%0t] clearing writes on the counting edges of events", $realtime);
+    set_circuit(LOCAL_CIRCUIT_BASE + CLEAR_QUEUE, 1, LOCAL_INPUT, CLEAR_QUEUE);
+
+    // Release one lane with its clock stopped, so that it never sees an interval mark and counts an align error
+    // at its read slot in every interval
+    rx_rst_n[CLEAR_LANE] = 1'b1;
+    host_gap_percent = 0;
+    host_on = 1;
+
+    // Run each kind with the write on the event's edge, then on the edge after it
+    for (int late = 0; late < 2; late++) begin
+      clear_timer_trial(late);
+      clear_lane_trial(late);
+      clear_inject_trial(late);
+      clear_output_trial(output_counter(CLEAR_OUTPUT, 2), $sformatf("OUTPUT_CELLS %0d", CLEAR_OUTPUT), CLEAR_OUTPUT, 0, late);
+      clear_output_trial(RECEIVE_CELLS_COUNT, "RECEIVE_CELLS", LOCAL_INPUT, 1, late);
+    end
+
+    // Return the lane and the queue to rest
+    host_on = 0;
+    rx_rst_n[CLEAR_LANE] = 1'b0;
+    reg_wr(INJECT_FLUSH, 32'(CLEAR_QUEUE));
+    local_flush(CLEAR_QUEUE);
+  endtask
+
   // Fill every circuit entry with ones and read it back, then write it invalid again
   task automatic table_pattern_checks();
     mgmt_half_ns = 0.6;
@@ -1109,6 +1301,7 @@
     end
     wait_cycles(40);
     counter_clear_checks();
+    clear_edge_checks();
   endtask
 
   // Workload: full schedules on all nine outputs, every lane at +-100 ppm
