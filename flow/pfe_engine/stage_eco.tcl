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

# ---------------------------------------------------------------- results
save_stage 5_3_eco
