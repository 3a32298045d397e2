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
set lanes {0 1 2 3}
foreach lane $lanes {
  set prefix g_lane\[$lane\].u_lane
  dict set rule_10  $lane [eco_register $prefix.step_rule\[10\]]
  dict set rule_11  $lane [eco_register $prefix.step_rule\[11\]]
  dict set leaf     $lane [eco_register $prefix.compare_leaf]
  dict set verdict  $lane [lmap bit {12 13 14 15} {eco_register $prefix.compare_operand\[$bit\]}]
}

# The NOR3 and NOR2 of a lane wire to its compare registers and to both
# AO21s, which stand by the rule registers. Each AO21 then wires to its rule
# register and to the lane's NOR pair.
set requests {}
foreach lane $lanes {
  set compare [concat [list [dict get $leaf $lane]] [dict get $verdict $lane]]
  set points [lmap inst [concat $compare [list [dict get $rule_10 $lane] [dict get $rule_11 $lane]]] \
                {eco_centre [list $inst]}]
  lappend requests [list upper_$lane NOR3x1_ASAP7_75t_L $points]
  lappend requests [list lower_$lane NOR2x1_ASAP7_75t_L $points]
}
set nor_gates [eco_assign_spares $requests]

set requests {}
foreach lane $lanes {
  set pair [eco_centre [list [dict get $nor_gates upper_$lane] [dict get $nor_gates lower_$lane]]]
  foreach bit {10 11} {
    set register [dict get [set rule_$bit] $lane]
    lappend requests [list bit_${bit}_$lane AO21x1_ASAP7_75t_L [list [eco_centre [list $register]] $pair]]
  }
}
set ao21_gates [eco_assign_spares $requests]

set lane_gates {}
foreach lane $lanes {
  set verdict_n [lmap inst [dict get $verdict $lane] {eco_pin_net $inst QN}]
  set leaf_n    [eco_pin_net [dict get $leaf $lane] QN]
  set upper  [dict get $nor_gates upper_$lane]
  set lower  [dict get $nor_gates lower_$lane]
  set bit_10 [dict get $ao21_gates bit_10_$lane]
  set bit_11 [dict get $ao21_gates bit_11_$lane]

  set upper_out [eco_use_spare $upper [dict create \
    A [lindex $verdict_n 1] B [lindex $verdict_n 2] C [lindex $verdict_n 3]]]
  set lower_out [eco_use_spare $lower [dict create A [lindex $verdict_n 0] B $leaf_n]]
  foreach bit {10 11} {
    set register [dict get [set rule_$bit] $lane]
    set output [eco_use_spare [set bit_$bit] [dict create \
      A1 $upper_out A2 $lower_out B [eco_pin_net $register D]]]
    eco_reconnect $register D $output
  }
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
