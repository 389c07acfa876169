# smaltite-afu: limits from the specification

kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 times full-load power; static drop scales with current

[power]
macro_mw.fakeram7_64x256 = 3.0    # macro estimates for IR
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_128x64 = 2.0

[routing]
top_layer = "M7"               # signal layers M1 to M7
top_supply_layer = "M9"        # power on M8 and M9

# Clocks

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 0.941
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

[[timing.port]]
name = "ing_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "egr_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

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

# Outline fixed at RTL freeze: 50% utilization, 1.6 times as wide as tall

[[goal]]
figure = "die_area_um2"        # die of record 63,489 um2 (core 305.37 x 190.89 um)
max = 63500
