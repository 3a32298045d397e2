# ============================================================================
# stage_eco.tcl : top routed database, sign-off markers mended
# ============================================================================

source [file join [file dirname [info script]] .. lib common.tcl]
source $lib_dir/corners.tcl
source $flow_dir/views.tcl

set clock_tree_built 1
load_engine_corners 5_route {SS}
source $flow_dir/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- markers
# The sign-off deck checks the corner-to-corner spacing of M3 (M3.S.6),
# which the router's rules leave out. Each marker gets a blockage of its
# box and reach on its layer, and the nets with a pin within reach are
# routed again around it. The blockages go once the route is done. The list
# belongs to the layout that this checkout builds: a marker of an earlier
# layout (E10 had one at 149.454 269.212) finds no pin and stops the stage.
# With no marker the routed database passes through unchanged.
# run, layer, box (um)
set markers {}
set marker_reach 0.3

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set blockages {}
set nets [dict create]
foreach marker $markers {
  lassign $marker run layer x1 y1 x2 y2
  lassign [lmap value [list [expr {$x1 - $marker_reach}] [expr {$y1 - $marker_reach}] \
                            [expr {$x2 + $marker_reach}] [expr {$y2 + $marker_reach}]] \
             {$block micronsToDbu $value}] low_x low_y high_x high_y
  lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$block micronsToDbu $x1] [$block micronsToDbu $y1] \
    [$block micronsToDbu $x2] [$block micronsToDbu $y2]]
  set found 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $low_x || [$box xMin] > $high_x || [$box yMax] < $low_y || [$box yMin] > $high_y} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMax] < $low_x || [$pin xMin] > $high_x || [$pin yMax] < $low_y || [$pin yMin] > $high_y} {
        continue
      }
      dict set nets [$net getName] $net
      incr found
    }
  }
  puts "eco: marker of run $run on $layer at $x1 $y1, $found pins within $marker_reach um"
  if {$found == 0} {
    error "eco: no pin near the marker of run $run at $x1 $y1"
  }
}

# ---------------------------------------------------------------- route
if {[llength $markers] == 0} {
  puts "eco: no marker listed, the routed database is kept as it is"
} else {
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $nets] nets routed again: [dict keys $nets]"
  global_route -end_incremental -congestion_report_file [report_file 5_3_eco_congestion.rpt]
  detailed_route -output_drc [report_file 5_3_eco_drc.rpt] -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

# ---------------------------------------------------------------- slew
# A pin over the slew limit on the router's extraction, or within the
# margin below it, gets the next faster size of its net's driver, a round at
# a time; only the nets of resized or moved cells are routed again. Run R08
# left rebuffer7863/A at 366.9 ps here (sign-off read 354.5 ps) against the
# 320-ps limit, behind a BUFx8 on a long spine net.
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc slew_round {limit sizes} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set resized {}
  foreach pin [slew_violators $limit] {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    if {$driver in $resized} {
      continue
    }
    set inst [$block findInst $driver]
    set master [[$inst getMaster] getName]
    set size [lsearch $sizes $master]
    if {$size < 0 || $size == [llength $sizes] - 1} {
      puts "eco: $pin over $limit ps, its driver $driver ($master) has no faster size here"
      continue
    }
    $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
    puts "eco: $pin over $limit ps, $driver from $master to [lindex $sizes [expr {$size + 1}]]"
    lappend resized $driver
  }
  return [llength $resized]
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

for {set round 1} {$round <= $slew_eco_rounds} {incr round} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef [stage_file 5_3_eco.spef]
  read_spef [stage_file 5_3_eco.spef]
  set pins [slew_violators $slew_eco_limit]
  puts "eco: slew round $round, [llength $pins] pins over $slew_eco_limit ps"
  if {[llength $pins] == 0} {
    break
  }
  set before [cell_places $block]
  remove_fillers
  global_route -start_incremental
  set changed [slew_round $slew_eco_limit $slew_eco_sizes]
  if {$changed == 0} {
    error "eco: slew misses that no driver size mends: $pins"
  }
  detailed_placement
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: slew round $round routes [dict size $touched] nets again"
  global_route -end_incremental -congestion_report_file [report_file 5_3_eco_congestion.rpt]
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc [report_file 5_3_eco_drc.rpt] -verbose 1
}

# ---------------------------------------------------------------- results
save_stage 5_3_eco
