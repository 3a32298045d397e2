# ============================================================================
# engine.tcl : IDCODE version 4'h2 in the TAP
# ============================================================================

source [file join [file dirname [info script]] .. lib common.tcl]
source $lib_dir/corners.tcl
source $flow_dir/views.tcl
source [file join [file dirname [info script]] eco_cells.tcl]

set corners {SS FF}
set clock_tree_built 1
read_engine_physical
read_engine_corners $corners
read_db $::env(ECO_START)
read_sdc $sdc_file
set_wire_values
source $flow_dir/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
eco_index_registers
eco_index_rows

# ---------------------------------------------------------------- logic
# Capture-DR with IDCODE selected loads the identification register, whose
# version bits 31:28 go from 4'h1 to 4'h2: bit 28 is cleared and bit 29 set
# in that state, and both keep their release cones otherwise. The capture
# is decoded from the state (Capture-DR, 4'b0011) and the instruction
# (IDCODE, 4'b0010), whose registers keep only QN. Those registers stand
# about 235 um down the spine from bits 28 and 29, so the decode is placed
# beside them and only its output runs up the spine. The wire of about
# 300 um gave its far end a slew of 1.4 ns from the NAND2 and 1.0 ns from a
# buffer, and 0.45 ns with one repeater halfway, so a buffer drives it and
# three repeaters cut it into quarters.
set state       [lmap bit {0 1 2 3} {eco_register u_tap.state\[$bit\]}]
set instruction [lmap bit {0 1 2 3} {eco_register u_tap.instruction\[$bit\]}]
set state_n       [lmap inst $state {eco_pin_net $inst QN}]
set instruction_n [lmap inst $instruction {eco_pin_net $inst QN}]
set version_28  [eco_register u_tap.dr_shift\[28\]]
set version_29  [eco_register u_tap.dr_shift\[29\]]

set ones       [eco_cell eco_idcode_ones NOR3x1_ASAP7_75t_L \
                 [dict create A [lindex $state_n 0] B [lindex $state_n 1] C [lindex $instruction_n 1]]]
set zeros      [eco_cell eco_idcode_zeros AND5x1_ASAP7_75t_L \
                 [dict create A [lindex $state_n 2] B [lindex $state_n 3] C [lindex $instruction_n 0] \
                              D [lindex $instruction_n 2] E [lindex $instruction_n 3]]]
set no_capture [eco_cell eco_idcode_no_capture NAND2x1_ASAP7_75t_L [dict create A $ones B $zeros]]
set spine_wire [eco_cell eco_idcode_driver BUFx6f_ASAP7_75t_L [dict create A $no_capture]]
foreach quarter {1 2 3} {
  set spine_wire [eco_cell eco_idcode_repeater_$quarter BUFx6f_ASAP7_75t_L [dict create A $spine_wire]]
}
set capture    [eco_cell eco_idcode_capture INVx1_ASAP7_75t_L [dict create A $spine_wire]]
set bit_28     [eco_cell eco_idcode_bit_28 AND2x2_ASAP7_75t_L \
                 [dict create A [eco_pin_net $version_28 D] B $spine_wire]]
set bit_29     [eco_cell eco_idcode_bit_29 OR2x2_ASAP7_75t_L \
                 [dict create A [eco_pin_net $version_29 D] B $capture]]
eco_reconnect $version_28 D $bit_28
eco_reconnect $version_29 D $bit_29

# ---------------------------------------------------------------- placement
eco_place [$block findInst eco_idcode_ones]       [lindex $state 1]
eco_place [$block findInst eco_idcode_zeros]      [lindex $state 2]
eco_place [$block findInst eco_idcode_no_capture] [lindex $state 1]
eco_place [$block findInst eco_idcode_driver]     [lindex $state 1]
eco_place [$block findInst eco_idcode_capture]    $version_29
eco_place [$block findInst eco_idcode_bit_28]     $version_28
eco_place [$block findInst eco_idcode_bit_29]     $version_29
foreach quarter {1 2 3} {
  eco_place_along [$block findInst eco_idcode_repeater_$quarter] [$block findInst eco_idcode_driver] \
    $version_28 [expr {$quarter / 4.0}]
}
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose
puts "eco: [llength $eco_cells] cells added, [llength $eco_fill_removed] fill and decap cells removed under them"

# ---------------------------------------------------------------- marginal slews
eco_strengthen_marginal_drivers [file join [file dirname $::env(ECO_START)] reports 6_final_electrical.txt]

# ---------------------------------------------------------------- route
# The decode's output runs up the spine beside the core_clk trunk, which
# is on M6 and M7. Kept to M4 and M5, it adds no coupling to the trunk and
# so no insertion delay, and it keeps off the resistive M2 and M3.
set_net_routing -layers M4-M5 [get_nets {eco_idcode_driver_out eco_idcode_repeater_*_out}]
eco_route 5_3_eco

# ---------------------------------------------------------------- results
save_stage 5_3_eco
