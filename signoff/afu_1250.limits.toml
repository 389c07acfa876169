# smaltite-afu, 1,250 MHz grade: limits from the specification

kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 times full-load power; static drop scales with current

[power]
macro_mw.fakeram7_64x256 = 3.6    # macro estimates for IR, scaled from 1,062.5 MHz by the clock ratio
macro_mw.fakeram_256x128 = 5.9
macro_mw.fakeram7_128x64 = 2.4

[routing]
top_layer = "M7"               # signal layers M1 to M7
top_supply_layer = "M9"        # power on M8 and M9

# Clocks: the core at 1.25 GHz; the AXI4-Lite clock stays on the fabric's own tree at 531.25 MHz

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_csr"
modes = ["func", "mbist"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_test*"
modes = ["shift", "capture"]
period_ns = 10.0

# Port budgets, counted from the mean clock arrival at the registers
# Stream budgets keep their share of the core period: 40% in, 45% out (376 and 424 of 941 ps)

[[timing.port]]
name = "ing_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "egr_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "csr_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput and latency, from the bench's workload run

[[goal]]
figure = "bench_extra_cycles"  # most cycles a packet took beyond its input beats
max = 1

[[goal]]
figure = "bench_first_beat_latency"  # cycles from first beat in to first beat out, FIFO empty
max = 16

# Outline of release 1.3, so that the grade drops into the same place at the top level

[[goal]]
figure = "die_area_um2"        # 301.428 x 192.24 um
max = 57950
