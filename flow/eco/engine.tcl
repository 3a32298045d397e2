# ============================================================================
# engine.tcl : IDCODE version from the revision field
# ============================================================================

source [file join [file dirname [info script]] .. lib common.tcl]
source $lib_dir/corners.tcl
source $flow_dir/views.tcl
source [file join [file dirname [info script]] spare_eco.tcl]

set corners {SS FF}
set clock_tree_built 1
read_engine_physical
read_engine_corners $corners
read_db $::env(ECO_START)
read_sdc $sdc_file
set_wire_values
source $flow_dir/setup.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------- version
# The new version is the IDCODE_VERSION of the changed RTL.
set file [open $::env(ECO_RTL_TOP)]
set text [read $file]
close $file
if {![regexp {IDCODE_VERSION\s*=\s*4'h([0-9a-fA-F])} $text -> digit]} {
  error "eco: no IDCODE_VERSION in $::env(ECO_RTL_TOP)"
}
set version [expr {"0x$digit"}]

# ---------------------------------------------------------------- revision field
# Each bit net is wired to the tie-high or the tie-low cell of its pair. A
# bit that changes swaps the two cells' output nets, so that the bit net
# moves to the other cell and each cell still drives a net of its own. No
# cell is added, moved or resized.
set changed {}
for {set bit 0} {$bit < 4} {incr bit} {
  set high [$block findInst "u_tap.u_revision.g_bit\\\[$bit\\\].u_tie_high"]
  set low  [$block findInst "u_tap.u_revision.g_bit\\\[$bit\\\].u_tie_low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "eco: revision bit $bit has no tie pair"
  }
  set bit_net  [$block findNet "u_tap.u_revision.revision\\\[$bit\\\]"]
  if {$bit_net eq "NULL"} {
    error "eco: no net of revision bit $bit"
  }
  set high_net [eco_pin_net $high H]
  set low_net  [eco_pin_net $low L]
  if {$high_net eq $bit_net} {
    set value 1
  } elseif {$low_net eq $bit_net} {
    set value 0
  } else {
    error "eco: revision bit $bit is driven by neither cell of its pair"
  }
  set wanted [expr {($version >> $bit) & 1}]
  puts "eco: revision bit $bit is $value, wanted $wanted"
  if {$value == $wanted} {
    continue
  }
  set to       [expr {$wanted ? $high : $low}]
  set to_pin   [expr {$wanted ? "H" : "L"}]
  set to_net   [expr {$wanted ? $high_net : $low_net}]
  set from     [expr {$wanted ? $low : $high}]
  set from_pin [expr {$wanted ? "L" : "H"}]
  eco_reconnect $to $to_pin $bit_net
  eco_reconnect $from $from_pin $to_net
  lappend changed $bit
}
puts "eco: revision field moved to 4'h[format %X $version], bits [join $changed {, }] rewired"

# ---------------------------------------------------------------- route
# The bit nets run within 10 um of their pair on M1 to M3.
eco_route 5_3_eco

# ---------------------------------------------------------------- results
save_stage 5_3_eco
