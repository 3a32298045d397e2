# ============================================================================
# damage_spares.tcl : placed partition without its spare cells
# ============================================================================

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------- spares
# Every spare gate, tie cell and tie net leaves the layout, as in a layout
# drawn before the spares were planned.
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
set cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr cells
  }
}
set nets 0
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    odb::dbNet_destroy $net
    incr nets
  }
}
puts "damage_spares: $cells spare cells and $nets tie nets removed"

write_db $::env(DAMAGED_DB)
