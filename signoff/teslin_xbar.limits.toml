# Teslin-XBAR: the specification's limits for the one level, teslin_xbar.
# Modes: func (fclk, rclk), shift and capture (sclk drives every register).
kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; this is a ceiling of twice that,
# because synthesis settings alone move the count by half.
cells = 100000

[limits]
# Static drop is linear in load current, so 3.0% at 1.25 times full-load
# power is 2.4% at the full-load power that the workload gives.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7; M8 and M9 carry power from the bumps.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Estimated active power of each macro, added to each instance.
macro_mw = { fakeregfile_128x64 = 3.0, fakeram_256x64 = 3.0, fakeram7_256x32 = 2.0 }

# Clocks, by mode.
[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "sclk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode, against fclk (ring ports against rclk).
[[timing.port]]
name = "cluster*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "bridge_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "ddr_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "sram_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "fault_*"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan_en selects each shift group's clock between sclk and its delayed taps, so
# it may change only while every group clock is low, and must settle before the
# next rising edge. Its window counts from the falling edge of sclk (the SDC's
# -clock_fall), at the sclk pin, in shift and in capture: the interface's 3.3 to
# 3.9 ns after sclk falls.
[[timing.port]]
name = "scan_en"
modes = ["shift", "capture"]
input_ns = [3.3, 3.9]
against = "pin"

# Every port in shift, against sclk from the test controller. The four shift
# groups are clocked apart on purpose, so each port is timed against the clock
# pin of its own register, and the staggered port registers are listed as offsets.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
against = "pin"

# Every port in capture, against the mean sclk arrival; capture is not staggered.
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port in every mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput of the workload run, and unloaded latency in cycles.
[[goal]]
figure = "bench_read_beats_per_cycle"
min = 2.0

[[goal]]
figure = "bench_write_beats_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_request_latency_cycles"
max = 4

[[goal]]
figure = "bench_max_read_data_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_fault_latency_cycles"
max = 4

# Outline at the frozen RTL: core sized for 53% utilization at placement, 1.6:1,
# with its margins (262.2 by 164.2 um, 43,047 um2); the ceiling is 0.6% above it.
[[goal]]
figure = "die_area_um2"
max = 43300
