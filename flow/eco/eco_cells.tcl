# ============================================================================
# eco_cells.tcl : register lookup, cell insertion and placement
# ============================================================================

# ---------------------------------------------------------------- registers
# Registers keep their RTL names through synthesis, with a suffix for the
# register kind ($_DFF_P_ and the like) and escaped brackets, which the
# lookup strips.
proc eco_index_registers {} {
  set ::eco_registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> name]} {
      dict set ::eco_registers $name $inst
    }
  }
}

proc eco_register {name} {
  if {![dict exists $::eco_registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $::eco_registers $name]
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# ---------------------------------------------------------------- new cells
# Each new cell drives a new net, its name with _out, since a netlist
# reader takes a cell and a net of one name as a clash. Every net that
# gains or loses a pin is kept for the incremental route. A net that loses
# a pin loses its wire too, because the old wire still reaches that pin.
set eco_cells {}
set eco_nets  [dict create]
set eco_cut   [dict create]
set eco_fill_removed {}

proc eco_touch {net} {
  dict set ::eco_nets [$net getName] $net
}

proc eco_cell {name master inputs} {
  set block [ord::get_db_block]
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $master_object $name]
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $output
  eco_touch $output
  lappend ::eco_cells $inst
  return $output
}

proc eco_reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    dict set ::eco_cut [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
  puts "eco: [$inst getName]/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

# ---------------------------------------------------------------- placement
# The routed layout has no spare cells and its rows are full of fill and
# decap. A new cell goes to the nearest run of abutting fill and decap wide
# enough for it, in the rows around its load. Only the fill under it is
# removed, no logic cell moves, and the gap left over is filled again
# afterwards.
set eco_fill_pattern {^(FILLER|DECAP)}
set eco_row_reach    20

# cells of each row, by row number from the lowest row
proc eco_index_rows {} {
  set block [ord::get_db_block]
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
  set ::eco_rows [lmap entry $rows {lindex $entry 1}]
  set ::eco_row_bottom [lindex $rows 0 0]
  set ::eco_row_height [[lindex $::eco_rows 0] getBBox]
  set ::eco_row_height [expr {[$::eco_row_height yMax] - [$::eco_row_height yMin]}]
  set ::eco_row_cells [dict create]
  foreach inst [$block getInsts] {
    eco_row_add $inst
  }
}

proc eco_row_span {inst} {
  set box [$inst getBBox]
  set first [expr {max(0, ([$box yMin] - $::eco_row_bottom) / $::eco_row_height)}]
  set last  [expr {([$box yMax] - $::eco_row_bottom - 1) / $::eco_row_height}]
  return [list $first $last]
}

proc eco_row_add {inst} {
  lassign [eco_row_span $inst] first last
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend ::eco_row_cells $index $inst
  }
}

proc eco_row_remove {inst} {
  lassign [eco_row_span $inst] first last
  for {set index $first} {$index <= $last} {incr index} {
    dict set ::eco_row_cells $index [lsearch -all -inline -exact -not [dict get $::eco_row_cells $index] $inst]
  }
}

proc eco_row_cells {index} {
  set cells {}
  if {[dict exists $::eco_row_cells $index]} {
    foreach inst [dict get $::eco_row_cells $index] {
      set box [$inst getBBox]
      lappend cells [list [$box xMin] [$box xMax] $inst]
    }
  }
  return [lsort -integer -index 0 $cells]
}

proc eco_place {inst near} {
  set near_box [$near getBBox]
  eco_place_at $inst [$near_box xMin] [$near_box yMin] [$near getName]
}

# a share of the way from one placed cell to another, for a repeater
proc eco_place_along {inst first second share} {
  set first_box  [$first getBBox]
  set second_box [$second getBBox]
  eco_place_at $inst \
    [expr {round([$first_box xMin] + $share * ([$second_box xMin] - [$first_box xMin]))}] \
    [expr {round([$first_box yMin] + $share * ([$second_box yMin] - [$first_box yMin]))}] \
    "[format %.2f $share] of the way from [$first getName] to [$second getName]"
}

proc eco_place_at {inst target_x target_y near} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]

  # rows by distance from the load
  set rows {}
  foreach row $::eco_rows {
    set row_y [[$row getBBox] yMin]
    set index [expr {($row_y - $::eco_row_bottom) / $::eco_row_height}]
    lappend rows [list [expr {abs($row_y - $target_y)}] $index $row]
  }
  set rows [lrange [lsort -integer -index 0 $rows] 0 $::eco_row_reach]

  set best {}
  foreach entry $rows {
    lassign $entry row_distance index row
    if {$best ne {} && $row_distance >= [lindex $best 0]} {
      break
    }
    set site_width [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set edge [$row_box xMin]
    set row_end [$row_box xMax]

    # runs of abutting fill and decap; empty sites may lie under a blockage
    set runs {}
    set run_start -1
    set run_end -1
    foreach cell [eco_row_cells $index] {
      lassign $cell x_low x_high cell_inst
      if {$x_high <= $edge || $x_low >= $row_end} {
        continue
      }
      set is_fill [regexp $::eco_fill_pattern [[$cell_inst getMaster] getName]]
      if {$is_fill && $x_low == $run_end} {
        set run_end $x_high
        continue
      }
      if {$run_start >= 0} {
        lappend runs [list $run_start $run_end]
      }
      set run_start [expr {$is_fill ? $x_low : -1}]
      set run_end   [expr {$is_fill ? $x_high : -1}]
    }
    if {$run_start >= 0} {
      lappend runs [list $run_start $run_end]
    }

    foreach run $runs {
      lassign $run low_edge high_edge
      set low [expr {min(max($target_x, $low_edge), $high_edge - $width)}]
      set low [expr {$edge + (($low - $edge + $site_width - 1) / $site_width) * $site_width}]
      if {$low >= $low_edge && $low + $width <= $high_edge} {
        set distance [expr {$row_distance + abs($low - $target_x)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $index $row $low]
        }
      }
    }
  }
  if {$best eq {}} {
    error "eco: no room for [$inst getName] near $near"
  }

  # fill under the new cell goes
  lassign $best distance index row x
  set y [[$row getBBox] yMin]
  foreach cell [eco_row_cells $index] {
    lassign $cell x_low x_high cell_inst
    if {$x_high > $x && $x_low < $x + $width} {
      eco_row_remove $cell_inst
      lappend ::eco_fill_removed [$cell_inst getName]
      odb::dbInst_destroy $cell_inst
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  eco_row_add $inst
  puts [format "eco: %s placed at %.3f %.3f, %.3f um from %s" [$inst getName] \
    [$block dbuToMicrons $x] [$block dbuToMicrons $y] [$block dbuToMicrons $distance] $near]
}

# ---------------------------------------------------------------- marginal slews
# The release's own final report lists the pins over their slew limit in
# the flow's extraction, which reads about 7% more capacitance than
# sign-off's. Sign-off passed them at their limit, and a new wire that
# couples a fraction of a femtofarad onto such a net takes it over. The
# driver of each listed pin therefore takes its SLVT twin, of the same
# footprint and pins, which needs no new wire.
set eco_resized {}

proc eco_strengthen_marginal_drivers {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set section ""
  foreach line $lines {
    if {[regexp {^max (\w+)} $line -> section]} {
      continue
    }
    if {$section ne "slew" || ![regexp {^(\S+)/(\w+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name pin]} {
      continue
    }
    set net [eco_pin_net [$block findInst $name] $pin]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      set twin [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
      if {![string match *_L $master] || $twin eq "NULL"} {
        error "eco: no SLVT twin for [$driver getName] ($master)"
      }
      $driver swapMaster $twin
      lappend ::eco_resized [$driver getName]
      puts "eco: [$driver getName] from $master to [$twin getName], driving $name/$pin"
    }
  }
  puts "eco: [llength $::eco_resized] drivers of marginal slews resized"
}

# ---------------------------------------------------------------- route
# The router moves wires that are in its way, and at the top level that
# rerouted about a hundred nets around the spine for a change of six
# gates. Every other routed net is therefore held for the route as special
# wiring of its own shapes, which the router never moves, and gets its
# wire back unchanged afterwards. A net that lost a pin loses its wire,
# because the old wire still reaches that pin, and a net that gained one
# keeps its wire and gets a branch.
proc eco_route {report_name} {
  set block [ord::get_db_block]
  dict for {name net} $::eco_cut {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  set held {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $::eco_nets [$net getName]]} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set via_box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$via_box xMin]}] \
          [expr {[$shape yMin] - [$via_box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special]
  }
  puts "eco: [llength $held] nets held, [dict size $::eco_nets] routed: [lsort [dict keys $::eco_nets]]"
  puts "eco: [dict size $::eco_cut] of them lost their wires: [lsort [dict keys $::eco_cut]]"

  global_route -congestion_report_file [report_file ${report_name}_congestion.rpt]
  detailed_route -output_drc [report_file ${report_name}_drc.rpt] -verbose 1

  foreach entry $held {
    lassign $entry net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }

  # the whole layout again, held wires back in place
  set drc_file [report_file ${report_name}_check.rpt]
  detailed_route -check_only -output_drc $drc_file -verbose 1
  set file [open $drc_file]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  if {$violations != 0} {
    error "eco: $violations routing violations on the finished layout, see $drc_file"
  }
  check_antennas -report_file [report_file ${report_name}_antennas.rpt]
  set faults [check_wiring]
  if {$faults != 0} {
    error "eco: $faults wiring faults after the route"
  }
}
