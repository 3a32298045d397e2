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

# ---------------------------------------------------------------- partition pins
# On placed wires the tree reaches the eight partitions' clock pins within
# 5 ps, but routed, the middle rows' pins were 15 to 20 ps ahead of the outer
# rows' (run E16, flat: earliest registers at 491 against 511 ps), and the
# earliest partition registers set the engine-wide skew. On global routes,
# each pin that the clock reaches more than the guard before the latest gets
# a delay stage of its own, sized round by round, ahead of the hold repair.
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == $partition_master"] \
  -filter "name == core_clk"]
report_partition_pins $partition_pins
for {set round 1} {$round <= $partition_pin_rounds} {incr round} {
  global_route -start_incremental
  set inserted [partition_pin_round $partition_pins $partition_pin_guard $partition_pin_sizes]
  detailed_placement
  global_route -end_incremental -congestion_report_file [report_file 5_1_groute_congestion.rpt]
  estimate_parasitics -global_routing
  report_partition_pins $partition_pins
  if {$inserted == 0} {
    break
  }
}
set_dont_touch [get_cells -quiet partition_clock_delay*]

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
# outside it on extracted wires, the branches are set again by ECO on the
# routed design: only the nets of new, resized, moved or rewired cells lose
# their wires and are routed again, so that the other branches keep theirs.
# Rounds that routed the whole design again moved branches by up to 10 ps
# (runs E06 and E07) and did not settle.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set signatures [$net getName] \
      [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  }
  return $signatures
}

proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

proc eco_port_branches {pins round} {
  set block [ord::get_db_block]
  remove_fillers
  set cells_before [cell_states $block]
  set nets_before  [net_signatures $block]
  global_route -start_incremental
  unset_dont_touch [get_cells port_clock_delay*]
  lassign [trim_round $pins 0] inserted changed stuck
  puts "clock: on extracted wires, round $round, $inserted branches added, $changed resized or removed, $stuck out of reach"
  incr changed [late_leaf_round $pins $::late_leaf_limit]
  set_dont_touch [get_cells port_clock_delay*]
  detailed_placement

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name signature} [net_signatures $block] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $signature} {
      dict set touched $name [$block findNet $name]
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "clock: round $round routes [dict size $touched] nets again"
  global_route -end_incremental -congestion_report_file [report_file 5_2_groute_congestion.rpt]
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc [report_file 5_route_drc.rpt] -verbose 1
  return [expr {$inserted + $changed}]
}

set port_pins [port_clock_pins]
for {set round 1} {1} {incr round} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef [stage_file 5_route.spef]
  read_spef [stage_file 5_route.spef]
  set leaves_late [late_leaf_count $port_pins $late_leaf_limit]
  if {[report_port_window $port_pins] && $leaves_late == 0} {
    break
  }
  if {$round > $port_route_rounds} {
    puts "clock: port registers outside the window after $port_route_rounds rounds on extracted wires"
    break
  }
  if {[eco_port_branches $port_pins $round] == 0} {
    break
  }
}

# ---------------------------------------------------------------- results
save_stage 5_route
