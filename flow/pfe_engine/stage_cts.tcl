# ============================================================================
# stage_cts.tcl : top clock tree and repair
# ============================================================================

source [file join [file dirname [info script]] .. lib common.tcl]
source $lib_dir/corners.tcl
source $flow_dir/views.tcl

set corners {SS FF}
load_engine_corners 3_2_place $corners
source $flow_dir/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- port buffers
# Every port that switches needs a buffer of its own at the pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# ---------------------------------------------------------------- clock tree
source $flow_dir/clock.tcl
detailed_placement
global_connect
estimate_parasitics -placement
report_stage_timing 4_cts_tree $corners

# ---------------------------------------------------------------- repair
# Slews are repaired with a quarter of the limit in hand, because the
# routes over the partitions come out longer than placed, and later stages
# run no repair_design.
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- results
estimate_parasitics -placement
report_stage_timing 4_cts $corners
report_clock_latency -include_internal_latency -corner SS -digits 1 > [report_file 4_cts_clock.txt]
report_clock_skew -include_internal_latency -corner SS -digits 1   >> [report_file 4_cts_clock.txt]
save_stage 4_cts
write_verilog -remove_cells [list $tap_cell] [stage_file 4_cts.v]
