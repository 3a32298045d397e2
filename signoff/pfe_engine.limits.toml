# Engine top level: limits from the Stirling-PFE specification
kind = "block"
kit = "asap7"
cells = 26000                      # ceiling: twice the 13,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0                  # 3% per rail at 1.25x workload power, 2.5% of it at the top

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.033]    # hold, setup

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.111                  # 900 MHz

[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift on the core_clk pin

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0                   # 50 MHz, asynchronous to core_clk

[[timing.port]]
name = "hdr_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.445]            # the parser abuts
output_ns = [0.0, 0.445]

[[timing.port]]
name = "vrd_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.555]            # the packet buffer sits across the spine
output_ns = [0.0, 0.555]

[[timing.port]]
name = "tms"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 10.0]             # 50% of the tck period

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "trst_n"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 10.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_packets_per_kilocycle"   # FIGURE packets_per_kilocycle, workload run
min = 1000

[[goal]]
figure = "die_area_um2"            # two columns of four 54% partitions, spine, channels and margins at most 10 um
max = 119500
