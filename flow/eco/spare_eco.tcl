# ============================================================================
# spare_eco.tcl : register lookup, spare choice and metal-only route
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
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc eco_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# ---------------------------------------------------------------- spares
# A spare is free while its output drives no net and every input hangs on
# one of its cluster's tie nets. The list is read from the layout, so the
# script serves any placement of the clusters.
proc eco_index_spares {} {
  set ::eco_free_spares [dict create]
  set ::eco_spare_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_c* $name] || [string match *_tielo_* $name]} {
      continue
    }
    incr ::eco_spare_count
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          set free 0
        }
      } elseif {$net eq "NULL" || ![string match spare_c*_tie_* [$net getName]]} {
        set free 0
      }
    }
    if {$free} {
      dict lappend ::eco_free_spares [[$inst getMaster] getName] $inst
    }
  }
  set free 0
  dict for {master insts} $::eco_free_spares {
    incr free [llength $insts]
  }
  puts "eco: $::eco_spare_count spare gates, $free free"
}

# Free spares for a set of gates, by cost: the sum of the Manhattan
# distances from a spare to the points that its gate wires to. The cheapest
# pair of any gate and any free spare of its cell is taken first, and so on
# until every gate has one, so that the order of the gates does not decide
# which of them gets the spares that several could use. Each request is a
# name, a cell and a list of points; the result maps names to spares.
proc eco_assign_spares {requests} {
  set block [ord::get_db_block]
  set taken [dict create]
  while {[dict size $taken] < [llength $requests]} {
    set best {}
    foreach request $requests {
      lassign $request name master points
      if {[dict exists $taken $name] || ![dict exists $::eco_free_spares $master]} {
        continue
      }
      foreach inst [dict get $::eco_free_spares $master] {
        lassign [eco_centre [list $inst]] spare_x spare_y
        set cost 0
        foreach point $points {
          lassign $point x y
          incr cost [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        }
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $name $master $inst]
        }
      }
    }
    if {$best eq {}} {
      error "eco: no free spare left for [llength $requests] gates, [dict size $taken] placed"
    }
    lassign $best cost name master inst
    dict set taken $name $inst
    dict set ::eco_free_spares $master \
      [lsearch -all -inline -exact -not [dict get $::eco_free_spares $master] $inst]
    puts [format "eco: %s takes %s (%s), %.2f um of wire ends" $name [$inst getName] $master \
      [$block dbuToMicrons $cost]]
  }
  return $taken
}

# ---------------------------------------------------------------- rewiring
# Each net that gains or loses a pin is routed again. The router keeps the
# sound wire of such a net and adds a branch to a new pin. A net that loses
# a pin keeps its wire as well, and the router takes back the piece that
# still reaches that pin, which changes far less metal than a new route of
# the whole net.
set eco_nets  [dict create]
set eco_cut   [dict create]
set eco_used  {}
set eco_kept_nets {}

proc eco_touch {net} {
  dict set ::eco_nets [$net getName] $net
}

# Spares, their tie nets and the revision field are kept from repair
# (dont_touch), which also bars rewiring, so the mark is lifted for the
# change and set again after it.
proc eco_reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach changed [list $old $net] {
    if {$changed ne "NULL" && [$changed isDoNotTouch]} {
      $changed setDoNotTouch 0
      lappend ::eco_kept_nets $changed
    }
  }
  if {$old ne "NULL"} {
    eco_touch $old
    dict set ::eco_cut [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
  $inst setDoNotTouch $kept
  foreach changed $::eco_kept_nets {
    $changed setDoNotTouch 1
  }
  set ::eco_kept_nets {}
  puts "eco: [$inst getName]/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

# A spare's inputs leave their tie net for the functional nets, and its
# output drives a new net named after it. The tie net keeps its tie cell
# and the other spares of its half.
proc eco_use_spare {inst inputs} {
  dict for {pin net} $inputs {
    eco_reconnect $inst $pin $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match spare_c*_tie_* [[$iterm getNet] getName]]} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] left on its tie net"
    }
  }
  set output [odb::dbNet_create [ord::get_db_block] [$inst getName]_out]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setDoNotTouch $kept
  eco_touch $output
  lappend ::eco_used $inst
  return $output
}

# ---------------------------------------------------------------- route
# Every other routed net is held for the route as special wiring of its own
# shapes, which the router never moves, and gets its wire back unchanged
# afterwards. The router joins a branch to the net's own wire on whichever
# layer is nearest, and it routes anew every net that has wire above its
# top layer, so the range of the design stays as released and the layers
# that the change redraws are read from the result.
proc eco_route {report_name} {
  set block [ord::get_db_block]
  # Tie nets, the revision field's bit nets and the spares' new outputs stay
  # on M2 and M3, so that a later change can cut them again there. The
  # router's own command for a net's layer range is in the hook.
  set ::eco_low_layers M2-M3
  set ::eco_low_nets {}
  dict for {name net} $::eco_nets {
    if {[string match spare_c*_tie_* $name] || [string match *u_revision.revision* $name]
        || [string match spare_c*_out $name]} {
      lappend ::eco_low_nets $net
    }
  }
  if {![info exists ::env(ECO_ROUTE_HOOK)] || ![file exists $::env(ECO_ROUTE_HOOK)]} {
    error "eco: no ECO_ROUTE_HOOK to keep [llength $::eco_low_nets] nets to $::eco_low_layers"
  }
  source $::env(ECO_ROUTE_HOOK)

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
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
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
  puts "eco: [dict size $::eco_cut] of them lost a pin: [lsort [dict keys $::eco_cut]]"

  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  global_route -congestion_report_file [report_file ${report_name}_congestion.rpt]
  detailed_route -output_drc [report_file ${report_name}_drc.rpt] -verbose 1

  foreach entry $held {
    lassign $entry net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }

  # The router's last report also lists what it finds between held wires
  # and blocks, which the release layout has as well (the engine's wires
  # beside the partitions' pins). Only a violation on a net of the change
  # stops the stage.
  set drc_file [report_file ${report_name}_drc.rpt]
  if {![file exists $drc_file]} {
    error "eco: the router wrote no report $drc_file"
  }
  set file [open $drc_file]
  set text [read $file]
  close $file
  set changed 0
  set other 0
  foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    set on_change 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      if {[dict exists $::eco_nets $name] || [dict exists $::eco_nets [string map {\\ {}} $name]]} {
        set on_change 1
      }
    }
    if {$on_change} {
      incr changed
    } else {
      incr other
    }
  }
  if {$changed + $other != [regexp -all -line {^violation type:} $text]} {
    error "eco: [regexp -all -line {^violation type:} $text] violations but [expr {$changed + $other}] source lines in $drc_file"
  }
  puts "eco: $changed routing violations on the changed nets, $other between held wires and blocks"
  if {$changed != 0} {
    error "eco: $changed routing violations on the changed nets, see $drc_file"
  }
}
