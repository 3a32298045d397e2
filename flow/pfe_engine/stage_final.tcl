# ============================================================================
# stage_final.tcl : top routed database, netlist, parasitics, reports
# ============================================================================

source [file join [file dirname [info script]] .. lib common.tcl]
source $lib_dir/corners.tcl
source $flow_dir/views.tcl

set corners {SS TT FF}
set clock_tree_built 1
load_engine_corners 5_3_eco $corners
source $flow_dir/setup.tcl

# ---------------------------------------------------------------- database
# The database and DEF are written ahead of extraction, which drops the
# router's patches from the session.
global_connect
check_placement -verbose
save_stage 6_final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [stage_file 6_final.v]

# ---------------------------------------------------------------- parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_file 6_final.spef]
read_spef [stage_file 6_final.spef]

# ---------------------------------------------------------------- reports
report_stage_timing 6_final $corners
report_clock_latency -include_internal_latency -corner SS -digits 1 > [report_file 6_final_clock.txt]
report_clock_skew -include_internal_latency -corner SS -digits 1   >> [report_file 6_final_clock.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > [report_file 6_final_electrical.txt]
report_cell_usage > [report_file 6_final_cells.txt]
