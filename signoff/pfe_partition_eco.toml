# ============================================================================
# pfe_partition_eco.toml : sign-off of the partition's release 2.1 ECO
# ============================================================================
include = "signoff/pfe_partition.limits.toml"
design  = "build/eco/designs/pfe_partition_eco.json"

# The synthesized netlist is the patched RTL's, so that equivalence proves
# the rewired spares against the change.
[files]
synth = "build/eco/pfe_partition/1_synth.v"
def   = "build/eco/pfe_partition/6_final.def"
gds   = "build/eco/pfe_partition/6_final.gds"

# ---------------------------------------------------------------- frozen
# A metal-only change on the routed release 2.0 partition: every cell, fill
# and decap stays where it stands, and the wires and vias of every layer
# are held but those of the nets below. In each lane a NOR3, a NOR2 and two
# AO21 spares leave their tie nets (spare_c*_tie_*, routed anew) and drive
# new nets (spare_c*_out). Their inputs join the inverted leaf flag and
# verdict bits of the compare stage, and the AO21s take the release inputs
# of rule bits 10 and 11, so these nets gain a branch or lose the stub to
# the rule register. The router joins some branches to their net's wire on
# M4 to M6, so the change redraws every layer of the partition.
[frozen]
start  = "build/pfe_partition/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]
except = ["_00745_", "_00746_", "_00747_", "_00748_", "_00785_", "_00786_",
          "_00787_", "_00788_", "_00825_", "_00826_", "_00827_",
          "_00828_", "_00865_", "_00866_", "_00867_", "_00868_",
          "_02595_", "_02597_", "_02599_", "_02601_", "_08441_",
          "_08442_", "_08454_", "_08456_", "_08471_", "_08472_",
          "_08491_", "_08492_", "spare_c01_ao21_0_out",
          "spare_c01_ao21_1_out", "spare_c01_nor2_out",
          "spare_c01_nor3_out", "spare_c01_tie_0",
          "spare_c01_tie_1", "spare_c05_ao21_0_out",
          "spare_c05_ao21_1_out", "spare_c05_nor2_out",
          "spare_c05_nor3_out", "spare_c05_tie_0",
          "spare_c05_tie_1", "spare_c06_ao21_0_out",
          "spare_c06_ao21_1_out", "spare_c06_nor2_out",
          "spare_c06_nor3_out", "spare_c06_tie_0",
          "spare_c06_tie_1", "spare_c08_ao21_0_out",
          "spare_c08_ao21_1_out", "spare_c08_nor2_out",
          "spare_c08_nor3_out", "spare_c08_tie_0",
          "spare_c08_tie_1"]
reason = "release 2.1 metal-only ECO: a leaf of verdict 4'hF gives cause 3, from four spare gates a lane; the nets are those that the change rewires, as flow/eco/changed_layers.py lists them"

# ---------------------------------------------------------------- change targets
# No cell is added, removed, moved or resized. The rerouted nets are those
# that flow/eco/changed_layers.py lists for the change (Stirling-PFE
# Specification, section 16).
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
max    = 52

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
