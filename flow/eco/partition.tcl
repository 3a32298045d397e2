# ============================================================================
# partition.tcl : error cause in the lanes' rule registers
# ============================================================================

source [file join [file dirname [info script]] .. lib common.tcl]
source $lib_dir/corners.tcl
source [file join [file dirname [info script]] eco_cells.tcl]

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
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
eco_index_registers
eco_index_rows

# ---------------------------------------------------------------- logic
# On an inner node each lane's step_rule[11:10] was 0, and it now carries
# the cause: 1 (bit 10) where the field breaks the word rule, else 2 (bit
# 11). On a leaf both bits keep the leaf's rule, so the release's input
# cone of each bit, which is 0 on an inner node, is kept and ORed with the
# cause. The registers keep only QN, so compare_leaf and compare_break are
# read inverted.
set lane_cells {}
for {set lane 0} {$lane < 4} {incr lane} {
  set prefix   g_lane\[$lane\].u_lane
  set rule_10  [eco_register $prefix.step_rule\[10\]]
  set rule_11  [eco_register $prefix.step_rule\[11\]]
  set inner    [eco_pin_net [eco_register $prefix.compare_leaf] QN]
  set keeps    [eco_pin_net [eco_register $prefix.compare_break] QN]
  set name     eco_lane_${lane}

  set breaks  [eco_cell ${name}_break INVx1_ASAP7_75t_L [dict create A $keeps]]
  set cause_1 [eco_cell ${name}_cause_1 AO21x1_ASAP7_75t_L \
                 [dict create A1 $inner A2 $breaks B [eco_pin_net $rule_10 D]]]
  set cause_2 [eco_cell ${name}_cause_2 AO21x1_ASAP7_75t_L \
                 [dict create A1 $inner A2 $keeps B [eco_pin_net $rule_11 D]]]
  eco_reconnect $rule_10 D $cause_1
  eco_reconnect $rule_11 D $cause_2

  lappend lane_cells [list [$block findInst ${name}_break] $rule_10]
  lappend lane_cells [list [$block findInst ${name}_cause_1] $rule_10]
  lappend lane_cells [list [$block findInst ${name}_cause_2] $rule_11]
}

# ---------------------------------------------------------------- placement
foreach pair $lane_cells {
  eco_place {*}$pair
}
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose
puts "eco: [llength $eco_cells] cells added, [llength $eco_fill_removed] fill and decap cells removed under them"

# ---------------------------------------------------------------- marginal slews
eco_strengthen_marginal_drivers [file join [file dirname $::env(ECO_START)] reports 6_final_electrical.txt]

# ---------------------------------------------------------------- route
eco_route 5_eco

# ---------------------------------------------------------------- results
save_stage 5_route
