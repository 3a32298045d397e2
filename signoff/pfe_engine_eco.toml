# ============================================================================
# pfe_engine_eco.toml : sign-off of the engine's release 2.1 ECO
# ============================================================================
include = ["signoff/pfe_engine.limits.toml", "signoff/pfe_engine.power.toml"]
design  = "build/eco/designs/pfe_engine_eco.json"

# The top holds eight partitions under a flat M7 to M9 grid, and DRC reads
# the whole merged GDS, so every tool gets three times its own time-out.
patience = 3

# The synthesized netlist is the patched RTL's, so that equivalence proves
# the rewired revision field against the change.
[files]
synth = "build/eco/pfe_engine/1_synth.v"
def   = "build/eco/pfe_engine/6_final.def"
gds   = "build/eco/pfe_engine/6_final.gds"

# ---------------------------------------------------------------- frozen
# A metal-only change on the routed release 2.0 engine: every cell, fill
# and decap stays where it stands, and the partitions take the views of the
# ECO partition. The wires and vias of every layer are held too, but those
# of the three revision bit nets that move to the other cell of their pair.
# No spare gate is used.
[frozen]
start  = "build/pfe_engine/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6",
          "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["u_tap.u_revision.revision[0]", "u_tap.u_revision.revision[1]",
          "u_tap.u_revision.revision[2]"]
reason = "release 2.1 metal-only ECO: IDCODE version 4'h4, revision bits 0 to 2 rewired to the other cell of their pair on M1 to M3"

# ---------------------------------------------------------------- change targets
# No cell is added, removed, moved or resized, and the three bit nets are
# the rerouted ones.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/pfe_engine/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pfe_engine/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/pfe_engine/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/pfe_engine/mbist.sdc"]

# ---------------------------------------------------------------- port budgets
# The locked budgets cover the header, verdict and TAP ports in the modes
# that run core_clk. The same budgets hold on the shift clock, the reset
# enters beside hdr_tready with the header budget, and scan ports keep half
# the period of the mode's clock.
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4

[[timing.port]]
name       = "test_mode"
input_pct  = [0, 50]
driver     = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name       = "core_rst_n"
input_ns   = [0.0, 0.445]
driver     = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name       = "hdr_*"
modes      = ["shift"]
input_ns   = [0.0, 0.445]
output_ns  = [0.0, 0.445]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4

[[timing.port]]
name       = "vrd_*"
modes      = ["shift"]
input_ns   = [0.0, 0.555]
output_ns  = [0.0, 0.555]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4

[[timing.port]]
name       = "*"
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4

# ---------------------------------------------------------------- partitions and macros
[[macro]]
name  = "pfe_partition"
lef    = "build/eco/pfe_partition/pfe_partition.lef"
gds    = "build/eco/pfe_partition/6_final.gds"
lib    = { slow = "build/eco/pfe_partition/pfe_partition_slow.lib", typical = "build/eco/pfe_partition/pfe_partition_typical.lib", fast = "build/eco/pfe_partition/pfe_partition_fast.lib" }
report = "build/signoff/pfe_partition_eco/report.json"

[[macro]]
name  = "fakeram_256x64"
lib   = "build/views/fakeram_256x64.lib"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lib   = "build/views/fakeregfile_128x64.lib"
model = ["sim/macros/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- scan
# Every top scan segment ends in a lockup latch on the clock of its last
# flop, because the next segment runs through a partition on another branch.
[[allow]]
what   = "latch"
names  = ["scan_head_lockup_*", "scan_tail_lockup_*"]
reason = "lockup latches at the ends of the top scan segments, inserted with the chains"

# The chains reach the first partition through the head lockup latches, so
# its scan inputs are held with scan_en, which leaves them unread.
[[inserted]]
hold   = { scan_en = 0, "u_partition_0/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.*run*"]
reason = "memory-test run bit from tck, two-flop synchronizer into core_clk"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["u_test_ctrl.settle_count"]
reason = "memory-test done in shift mode, where the memory test does not run and the bit only moves along the chains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_test_ctrl.settle_count"]
reason = "memory-test done, the top bit of the settle counter, two-flop synchronizer into tck"

[[crossing]]
scheme = "static"
from   = ["u_partition_*.bist_fail"]
to     = ["u_tap.dr_shift"]
reason = "memory-test fail bits, static once done has risen; Capture-DR reads them only after done, which rises at least 3 tck periods after the last compare"
