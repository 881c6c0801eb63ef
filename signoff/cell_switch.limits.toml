# Cell switch limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeregfile_64x64 = 2.0

# Functional clocks
[[timing.clock]]
name = ["clk_core", "tx_fclk*"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["rx_fclk*"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_mgmt"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz on every clock pin
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# RX lanes, center-aligned DDR, valid 170 ps either side of each edge
[[timing.port]]
name = ["rx_data*", "rx_frame*"]
modes = ["func"]
input_ns = [0.170, 0.3005]
both_edges = true
against = "pin"

# TX lanes, edge-aligned DDR, within 60 ps of the forwarded clock edge
[[timing.port]]
name = ["tx_data*", "tx_frame*"]
modes = ["func"]
output_ns = [0.060, -0.060]
both_edges = true
against = "pin"

# Local port
[[timing.port]]
name = ["loc_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# Interval strobe
[[timing.port]]
name = ["interval_start"]
modes = ["func"]
input_ns = [0.0, 0.470]

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Test ports in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]
optional = true

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: every output moves one cell per slot of 8 cycles, all nine at once
[[goal]]
figure = "bench_cycles_per_cell"
max = 8.0

# Outline fixed at RTL freeze: die 289.44 x 146.88 um at 2:1 and 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 42513.0
