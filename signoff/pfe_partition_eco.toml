# ============================================================================
# pfe_partition_eco.toml : sign-off of the partition's release 1.1 ECO
# ============================================================================
include = "signoff/pfe_partition.limits.toml"
design  = "designs/pfe_partition_eco.json"

# The synthesized netlist is the patched RTL's, so that equivalence proves
# the ECO's gates against the change.
[files]
synth = "build/eco/pfe_partition/1_synth.v"
def   = "build/eco/pfe_partition/6_final.def"
gds   = "build/eco/pfe_partition/6_final.gds"

# ---------------------------------------------------------------- frozen
# The ECO starts from the routed release 1.0 partition and adds gates only.
# Logic and netlist are left out because the change adds gates to the
# lanes' rule registers. Base layers and metal layers are left out because
# the release layout holds no spare cells, so the new gates are placed on
# the sites of removed fill and wired on every layer.
[frozen]
start  = "build/pfe_partition/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 ECO: error cause in the lanes' rule registers, gates added beside them"

# ---------------------------------------------------------------- change targets
# Each of the four lanes gains an inverter and two AO21 gates for rule bits
# 10 and 11. Seven nets a lane change: the three new ones, the two former
# inputs of the rule registers, and the compare_leaf and compare_break
# outputs, which gain loads.
[[goal]]
figure = "cells_added"
max    = 12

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
max    = 28

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/pfe_partition/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pfe_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/pfe_partition/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/pfe_partition/mbist.sdc"]

# ---------------------------------------------------------------- port budgets
# The broadcast, result and test ports run to registers of the top at the
# spine, about 220 um away, so each side keeps about half the period. Scan
# ports keep half the period of the mode's clock.
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

[[timing.port]]
name       = "test_mode"
input_pct  = [0, 50]
driver     = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name       = "*"
input_ns   = [0.0, 0.6]
output_ns  = [0.0, 0.6]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

# ---------------------------------------------------------------- macros
# The macro views are run-time copies without the kit's clock-pin energy,
# because power and drop take the specification's figure per macro instead.
[[macro]]
name  = "fakeram_256x64"
lib   = "build/views/fakeram_256x64.lib"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lib   = "build/views/fakeregfile_128x64.lib"
model = ["sim/macros/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- scan
# Every scan segment ends in a lockup latch on the clock of its last flop,
# because the next segment hangs on another branch of the clock tree.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at the scan segment ends, inserted with the chains"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan"
