# Walker partition: limits from the Stirling-PFE specification
kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the 22,000-cell estimate

[limits]
ir_drop_pct = 0.4                  # 3% per rail at 1.25x workload power, 0.5% of it in the partition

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.2      # node bank
macro_mw.fakeregfile_128x64 = 1.4  # header copy

[[goal]]
figure = "die_area_um2"            # outline at 54% utilization when routed: 6,240 um2 of cells and macros (run P06)
max = 11750
