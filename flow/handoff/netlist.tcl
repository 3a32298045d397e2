# ============================================================================
# netlist.tcl : netlist with supply pins of a routed level
# ============================================================================

source [file join [file dirname [info script]] .. lib common.tcl]

set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

read_db [stage_file 6_final.odb]

# Fill cells hold no devices and are left out, as the routed netlist leaves
# them out. Taps and decaps stay, because an LVS run extracts their supply
# connections and the decaps' devices from the layout.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $fillers $out_dir/${level}_pg.v
