# ============================================================================
# place.tcl : placement with repair of the stitched netlist
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $lib_dir/spares.tcl

load_stage 3_1_place_gp
source $flow_dir/setup.tcl
if {[file exists $flow_dir/place.tcl]} {
  source $flow_dir/place.tcl
}

# ---------------------------------------------------------------- placement
set_routing_layers -signal $signal_layers
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
# scan_en reaches every scan flop and clock gate, so repair_design builds its
# buffer tree here.
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- spare cells
# Clusters where they reach the registers, in the gaps of the legal
# placement (Stirling-PFE Specification, section 15.4).
spare_clusters [spare_cover_targets {} $spare_reach_radius]
check_placement -verbose

# ---------------------------------------------------------------- results
estimate_parasitics -placement
report_design_area                      > [report_file 3_2_place_area.txt]
report_tns -digits 1                    > [report_file 3_2_place_timing.txt]
report_wns -digits 1                   >> [report_file 3_2_place_timing.txt]
report_worst_slack -max -digits 1      >> [report_file 3_2_place_timing.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1  >> [report_file 3_2_place_timing.txt]

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -to [all_registers -data_pins] -fields {fanout} -digits 1 \
  > [report_file 3_2_place_registers.txt]

save_stage 3_2_place
write_verilog -remove_cells [list $tap_cell] [stage_file 3_2_place.v]
