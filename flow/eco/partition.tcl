# ============================================================================
# partition.tcl : leaf error verdict from spare gates
# ============================================================================

source [file join [file dirname [info script]] .. lib common.tcl]
source $lib_dir/corners.tcl
source [file join [file dirname [info script]] spare_eco.tcl]

set corners {SS FF}
set clock_tree_built 1
read_physical
define_corners {*}$corners
foreach corner $corners {
  read_corner_timing $corner
}
read_db $::env(ECO_START)
read_sdc $sdc_file
set_wire_values
source $flow_dir/setup.tcl

set block [ord::get_db_block]
eco_index_registers
eco_index_spares

# ---------------------------------------------------------------- logic
# A leaf of verdict 4'hF now sets rule bits 11 and 10, so each bit keeps
# its release cone and ORs in leaf & verdict == 4'hF. The compare registers
# drive only QN, so the term is the NOR of the inverted leaf flag and
# verdict bits: NOR3 and NOR2 halves, joined in the AND of each AO21.
set lane_gates {}
for {set lane 0} {$lane < 4} {incr lane} {
  set prefix   g_lane\[$lane\].u_lane
  set rule_10  [eco_register $prefix.step_rule\[10\]]
  set rule_11  [eco_register $prefix.step_rule\[11\]]
  set leaf     [eco_register $prefix.compare_leaf]
  set verdict  [lmap bit {12 13 14 15} {eco_register $prefix.compare_operand\[$bit\]}]
  set leaf_n    [eco_pin_net $leaf QN]
  set verdict_n [lmap inst $verdict {eco_pin_net $inst QN}]
  set centre   [eco_centre [concat [list $rule_10 $rule_11 $leaf] $verdict]]

  set upper [eco_take_spare NOR3x1_ASAP7_75t_L $centre]
  set lower [eco_take_spare NOR2x1_ASAP7_75t_L $centre]
  set bit_10 [eco_take_spare AO21x1_ASAP7_75t_L [eco_centre [list $rule_10]]]
  set bit_11 [eco_take_spare AO21x1_ASAP7_75t_L [eco_centre [list $rule_11]]]

  set upper_out [eco_use_spare $upper [dict create \
    A [lindex $verdict_n 1] B [lindex $verdict_n 2] C [lindex $verdict_n 3]]]
  set lower_out [eco_use_spare $lower [dict create A [lindex $verdict_n 0] B $leaf_n]]
  set bit_10_out [eco_use_spare $bit_10 [dict create \
    A1 $upper_out A2 $lower_out B [eco_pin_net $rule_10 D]]]
  set bit_11_out [eco_use_spare $bit_11 [dict create \
    A1 $upper_out A2 $lower_out B [eco_pin_net $rule_11 D]]]
  eco_reconnect $rule_10 D $bit_10_out
  eco_reconnect $rule_11 D $bit_11_out
  lappend lane_gates [list $lane [lmap inst [list $upper $lower $bit_10 $bit_11] {$inst getName}]]
}

set file [open [report_file 5_eco_spares.txt] w]
puts $file [format "%-5s %s" lane "spares used (NOR3, NOR2, AO21 of bit 10, AO21 of bit 11)"]
foreach entry $lane_gates {
  puts $file [format "%-5s %s" {*}$entry]
}
close $file

# ---------------------------------------------------------------- route
# The spares' pins and tie wires lie on M1 to M3, so the new global routes
# are kept to M2 and M3.
eco_route 5_eco

# ---------------------------------------------------------------- results
save_stage 5_route
