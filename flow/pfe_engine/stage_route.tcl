# ============================================================================
# stage_route.tcl : top global route, repair, fill and detailed route
# ============================================================================

source [file join [file dirname [info script]] .. lib common.tcl]
source $lib_dir/corners.tcl
source $flow_dir/views.tcl
source $flow_dir/port_clock.tcl

set corners {SS FF}
set clock_tree_built 1
load_engine_corners 4_cts $corners
source $flow_dir/setup.tcl
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------- global route
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -congestion_report_file [report_file 5_1_groute_congestion.rpt]
estimate_parasitics -global_routing
report_stage_timing 5_1_groute $corners

# ---------------------------------------------------------------- repair
# No repair_design here: on global routes the router's own version buffers
# every net over the partitions for edge rate, 10,000 buffers that no limit
# asks for, and the spine then overflows.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 5_1_groute_congestion.rpt]
check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_groute_repaired $corners

# ---------------------------------------------------------------- fill
# Fill goes in ahead of the detailed route, so that no decap lands against
# a finished wire.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc [report_file 5_route_drc.rpt] -verbose 1

# ---------------------------------------------------------------- port registers
# Neither the placement nor the global routes foretell the port registers'
# clock arrivals to within the width of their window. Where a register lies
# outside it on extracted wires, the branches are set once more. Fill then
# makes way for the changed buffers, the router mends the nets that they
# touched, and the wires are extracted and read again, for a few rounds: the
# second route of run E03 moved the earliest register from the window's
# edge to 561.1 ps, and each route of run E06 moved branches by up to 10 ps.
proc reroute_port_branches {} {
  # The changed branches move hold at the port registers, so hold is
  # repaired again on the new global routes before the detailed route.
  remove_fillers
  detailed_placement
  global_route -congestion_report_file [report_file 5_2_groute_congestion.rpt]
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $::setup_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file [report_file 5_2_groute_congestion.rpt]
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc [report_file 5_route_drc.rpt] -verbose 1
}

set port_pins [port_clock_pins]
for {set round 1} {1} {incr round} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef [stage_file 5_route.spef]
  read_spef [stage_file 5_route.spef]
  if {[report_port_window $port_pins]} {
    break
  }
  if {$round > $port_route_rounds} {
    puts "clock: port registers outside the window after $port_route_rounds rounds on extracted wires"
    break
  }
  unset_dont_touch [get_cells port_clock_delay*]
  lassign [trim_round $port_pins 0] inserted resized stuck
  puts "clock: on extracted wires, round $round, $inserted branches added, $resized resized, $stuck out of reach"
  set_dont_touch [get_cells port_clock_delay*]
  if {$inserted + $resized == 0} {
    break
  }
  reroute_port_branches
}

# ---------------------------------------------------------------- results
save_stage 5_route
