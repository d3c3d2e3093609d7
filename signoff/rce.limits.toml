# Route-compute engine: limits from the specification

kind = "block"
kit = "asap7"
cells = 96000                      # twice the planned 48,000

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "M7"                   # signal routing on M1 to M7

[power]
macro_mw.fakeram_256x64 = 3.0      # each SRAM at one access per cycle

# Clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9596                 # 1.042 GHz
uncertainty_ns = [0.008, 0.030]    # hold, setup

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 8.0                    # 125 MHz scan shift
uncertainty_ns = [0.008, 0.030]

# Port budgets. The outside delay of an interface is the same in both modes,
# since the neighbouring tiles' registers launch and capture on either clock.

[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.385]

[[timing.port]]
name = ["xbar_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

# Scan chain ends: as the configuration streams in the functional mode, and
# half the shift period at the tester in scan shift

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads, every port and mode

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency from the testbench

[[goal]]
figure = "bench_routes_per_cycle"
min = 3.98

[[goal]]
figure = "bench_latency_cycles"
max = 8

[[goal]]
figure = "bench_status_age_cycles"
max = 3

# Outline frozen at RTL freeze: 302.40 x 60.48 um

[[goal]]
figure = "die_area_um2"
max = 18289.2
