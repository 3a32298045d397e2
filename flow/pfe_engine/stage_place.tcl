# ============================================================================
# stage_place.tcl : top placement with repair
# ============================================================================

source [file join [file dirname [info script]] .. lib common.tcl]
source $flow_dir/views.tcl
source $lib_dir/spares.tcl

load_engine_stage 3_1_place_gp
source $flow_dir/setup.tcl

# ---------------------------------------------------------------- placement
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- spare cells
# One cluster beside the TAP's state and instruction registers and one
# beside the test controller, the others where they reach the registers of
# the spine and the header bands; then the revision field's cells beside the
# cells that read them (Stirling-PFE Specification, section 15.4).
set spare_seeds [list [spare_centre $spare_tap_cells] [spare_centre $spare_test_cells]]
set spare_runs [spare_clusters [spare_cover_targets $spare_seeds $spare_reach_radius]]
spare_place_revision $spare_runs $spare_revision_cells
check_placement -verbose

# ---------------------------------------------------------------- results
estimate_parasitics -placement
report_design_area                      > [report_file 3_2_place_area.txt]
report_tns -digits 1                    > [report_file 3_2_place_timing.txt]
report_wns -digits 1                   >> [report_file 3_2_place_timing.txt]
report_worst_slack -max -digits 1      >> [report_file 3_2_place_timing.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1  >> [report_file 3_2_place_timing.txt]
save_stage 3_2_place
write_verilog -remove_cells [list $tap_cell] [stage_file 3_2_place.v]
