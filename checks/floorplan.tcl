# ============================================================================
# floorplan.tcl : floorplan and scan targets of a placed level
# ============================================================================

set level      $::env(LEVEL)
set flow_dir   $::env(FLOW_DIR)
set database   $::env(CHECK_DB)
set chain_file [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) : ""}]

# ---------------------------------------------------------------- targets
# Layers by level: routing limit, top layer of the grid, supply pin layer.
set layer_targets {
  pfe_partition {M6 M6 M6}
  pfe_engine    {M7 M9 M9}
}
# Routed utilization of the partition: the target and the band around it.
# A placed database is judged by its used area grown as from placement to
# routing in runs P06 (5,944 to 6,191 um2) and P07 (5,938 to 6,250 um2).
set utilization_goal      0.54
set utilization_tolerance 0.01
set routing_growth        1.05
set aspect_range      {1.3 1.7}
set macro_counts      {fakeram_256x64 4 fakeregfile_128x64 4}
set chain_count       16
set chain_balance     0.02
set gap_limit_um      10.0
set buffer_masters    {^(BUF|HB|INV|CKINV)}

# Spare cells (Stirling-PFE Specification, section 15): clusters by level,
# the largest distance from a register to the nearest spare of each kind,
# the cells of one cluster by cell family, and the layers that a tie net may
# use.
set spare_levels {
  pfe_partition {13 35.0}
  pfe_engine    {16 50.0}
}
set spare_cluster_mix {
  INV 2 BUF 2 NAND2 1 NOR2 1 AND2 1 OR2 1 AO21 2 AOI22 1 NOR3 1 AND5 1 XOR2 1 TIELO 2
}
set spare_tie_layers  {M1 M2 M3}
# The revision field's cells stand within this distance of the cells that
# read them, beside the TAP.
set revision_reach_um 10.0

# Pin sides of the top, first match wins.
set top_pin_sides {
  hdr_*      west
  core_rst_n west
  vrd_*      east
  tck        south
  tms        south
  tdi        south
  tdo        south
  trst_n     south
  scan_*     south
  test_mode  south
  core_clk   south
}

# ---------------------------------------------------------------- results
set failures 0
set checks   0

proc result {name pass figure limit} {
  incr ::checks
  if {!$pass} {
    incr ::failures
  }
  puts [format "%-4s  %-18s  %-64s  %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure $limit]
}

# Runs one group of checks, and fails it when its inputs can't be read.
proc check_group {name body} {
  if {[catch {uplevel #0 $body} message]} {
    result $name 0 "could not be checked: $message" ""
  }
}

proc um {value} {
  return [[ord::get_db_block] dbuToMicrons $value]
}

proc layer_name {level} {
  set layer [[ord::get_db_tech] findRoutingLayer $level]
  if {$layer eq "NULL"} {
    error "no routing layer $level"
  }
  return [$layer getName]
}

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

proc box_edge {box die} {
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- database
if {![file readable $database]} {
  result database 0 "$database not readable" ""
  exit 1
}
read_db $database

# The engine's settings name its fill cells by threshold voltage, with the
# flow's tag for each.
set vt_list $::env(VT_LIST)
proc vt_tag {vt} {
  return [string map {VT {}} $vt]
}
source $flow_dir/setup.tcl
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
lassign [dict get $layer_targets $level] route_limit grid_limit supply_limit
puts "floorplan: $level from $database"

# ---------------------------------------------------------------- settings
check_group settings {
  if {$level eq "pfe_partition"} {
    set wanted [list \
      utilization_target [expr {abs($utilization_target - $utilization_goal) < 1e-6}] \
      scan_chains        [expr {$scan_chains == $chain_count}] \
      scan_balance       [expr {$scan_balance <= $chain_balance}]]
  } else {
    set wanted [list \
      partition_count    [expr {$partition_count == 8}] \
      scan_chains        [expr {$scan_chains == $chain_count}] \
      gap_limit          [expr {$gap_limit <= $gap_limit_um}] \
      spine_gap          [expr {$spine_gap <= $gap_limit_um}] \
      channel_gap        [expr {$channel_gap <= $gap_limit_um}] \
      edge_margin        [expr {$edge_margin <= $gap_limit_um}]]
  }
  set wrong {}
  set shown {}
  foreach {name pass} $wanted {
    lappend shown "$name [set $name]"
    if {!$pass} {
      lappend wrong $name
    }
  }
  result settings [expr {[llength $wrong] == 0}] [join $shown ", "] \
    [expr {[llength $wrong] ? "off target: [join $wrong { }]" : "within the targets"}]
}

# ---------------------------------------------------------------- outline
if {$level eq "pfe_partition"} {
  check_group utilization {
    # Fill and decap, which the routed database holds, count as free area.
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getName] in $fill_cells} {
        continue
      }
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set core_area   [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {$used / $core_area}]
    set low  [expr {$utilization_goal - $utilization_tolerance}]
    set high [expr {$utilization_goal + $utilization_tolerance}]

    # A database without signal wires is grown to a routed estimate.
    set wired 0
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set wired 1
        break
      }
    }
    if {$wired} {
      set routed $utilization
      set how    "routed"
    } else {
      set routed [expr {$utilization * $routing_growth}]
      set how    [format "placed %.1f%%, routed estimate" [expr {100 * $utilization}]]
    }
    result utilization [expr {$routed >= $low && $routed <= $high}] \
      [format "%.1f%% %s (%.0f of %.0f um2)" [expr {100 * $routed}] $how \
        [expr {$used / 1e6}] [expr {$core_area / 1e6}]] \
      [format "%.0f%% to %.0f%% when routed" [expr {100 * $low}] [expr {100 * $high}]]
  }

  check_group aspect {
    set long  [expr {max([$die dx], [$die dy])}]
    set short [expr {min([$die dx], [$die dy])}]
    set aspect [expr {double($long) / $short}]
    lassign $aspect_range low high
    result aspect [expr {$aspect >= $low && $aspect <= $high}] \
      [format "%.2f:1 (%.1f x %.1f um)" $aspect [um [$die dx]] [um [$die dy]]] \
      "$low to $high"
  }
}

# ---------------------------------------------------------------- pins
check_group signal_pins {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    set side [box_edge [$bterm getBBox] $die]
    if {$level eq "pfe_partition"} {
      set want $pin_edge
    } else {
      set want unplanned
      foreach {pattern edge} $top_pin_sides {
        if {[string match $pattern $name]} {
          set want $edge
          break
        }
      }
    }
    if {$side ne $want} {
      lappend wrong "$name $side"
    }
  }
  set limit [expr {$level eq "pfe_partition" ? "all on the $pin_edge edge" : "sides of the engine floorplan"}]
  result signal_pins [expr {$count > 0 && [llength $wrong] == 0}] \
    "[expr {$count - [llength $wrong]}] of $count placed right [lrange $wrong 0 3]" $limit
}

check_group supply_pins {
  set layers {}
  set shapes 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
  }
  set off [expr {$shapes - ([dict exists $layers $supply_limit] ? [dict get $layers $supply_limit] : 0)}]
  result supply_pins [expr {$shapes > 0 && $off == 0}] \
    "$shapes shapes, $off off $supply_limit ([join $layers { }])" "all on $supply_limit"
}

# ---------------------------------------------------------------- routing layers
check_group routing_layers {
  set highest M1
  foreach range [concat $signal_layers [expr {[info exists clock_layers] ? $clock_layers : ""}]] {
    set top [lindex [split $range -] end]
    if {[layer_level $top] > [layer_level $highest]} {
      set highest $top
    }
  }
  set stored [layer_name [$block getMaxRoutingLayer]]
  result routing_layers [expr {$highest eq $route_limit && $stored eq $route_limit}] \
    "settings up to $highest, database up to $stored" "up to $route_limit"
}

check_group grid_layers {
  set highest M1
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          continue
        }
        set name [[$box getTechLayer] getName]
        if {[layer_level $name] > [layer_level $highest]} {
          set highest $name
        }
      }
    }
  }
  result grid_layers [expr {$highest eq $grid_limit}] "grid up to $highest" "up to $grid_limit"
}

# ---------------------------------------------------------------- macros
if {$level eq "pfe_partition"} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  check_group macro_count {
    set found {}
    foreach inst $macros {
      dict incr found [[$inst getMaster] getName]
    }
    set pass [expr {[llength $macros] == 8}]
    dict for {master count} $macro_counts {
      if {![dict exists $found $master] || [dict get $found $master] != $count} {
        set pass 0
      }
    }
    result macro_count $pass [join $found { }] [join $macro_counts { }]
  }

  check_group macro_placement {
    set wrong {}
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        lappend wrong "[$inst getName] [$inst getPlacementStatus]"
      } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
                [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend wrong "[$inst getName] outside the core"
      }
    }
    result macro_placement [expr {[llength $wrong] == 0}] \
      "[expr {[llength $macros] - [llength $wrong]}] fixed in the core [lrange $wrong 0 1]" \
      "FIRM or FIXED, inside the core"
  }

  # The pin side is taken from the signal pins themselves, so that a master
  # whose pins moved to another edge is caught as well as a wrong orientation.
  check_group macro_orientation {
    set wrong {}
    foreach inst $macros {
      set box [$inst getBBox]
      set sum 0.0
      set pins 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr pins
      }
      set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set side [expr {$pins == 0 ? "none" : ($sum / $pins > $middle ? "east" : "west")}]
      if {[$inst getOrient] ne $macro_orientation || $side ne $pin_edge} {
        lappend wrong "[$inst getName] [$inst getOrient] pins $side"
      }
    }
    result macro_orientation [expr {[llength $wrong] == 0}] \
      "[expr {[llength $macros] - [llength $wrong]}] of [llength $macros] right [lrange $wrong 0 1]" \
      "$macro_orientation, pins to the $pin_edge"
  }

  # A keep-out is an instance halo, a placement blockage over the ring of
  # macro_halo around the macro, or rows cut back by that ring. Cells that a
  # global placement leaves in the ring are only counted, because the
  # legalizer moves them out.
  check_group macro_keepout {
    set halo  [$block micronsToDbu $macro_halo]
    set ring  {}
    set wrong {}
    foreach inst $macros {
      set box [$inst getBBox]
      set outer [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      lappend ring [list $inst $outer]
      set kept 0
      set inst_halo [$inst getHalo]
      if {$inst_halo ne "NULL" && [$inst_halo xMin] >= $halo && [$inst_halo yMin] >= $halo &&
          [$inst_halo xMax] >= $halo && [$inst_halo yMax] >= $halo} {
        set kept 1
      }
      foreach blockage [$block getBlockages] {
        set cover [$blockage getBBox]
        lassign $outer x1 y1 x2 y2
        if {[$cover xMin] <= $x1 && [$cover yMin] <= $y1 && [$cover xMax] >= $x2 && [$cover yMax] >= $y2} {
          set kept 1
        }
      }
      set crossed 0
      foreach row [$block getRows] {
        set cover [$row getBBox]
        lassign $outer x1 y1 x2 y2
        if {[$cover xMin] < $x2 && [$cover xMax] > $x1 && [$cover yMin] < $y2 && [$cover yMax] > $y1} {
          set crossed 1
          break
        }
      }
      if {!$crossed} {
        set kept 1
      }
      if {!$kept} {
        lappend wrong [$inst getName]
      }
    }
    set intruders 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach entry $ring {
        lassign [lindex $entry 1] x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          incr intruders
          break
        }
      }
    }
    result macro_keepout [expr {[llength $wrong] == 0}] \
      "keep-out missing at [llength $wrong] of [llength $macros] macros, $intruders cells in the ring" \
      "$macro_halo um kept free"
  }

  # Two bands, south and north, each a row of macros that starts at the far
  # edge with one channel between neighbours.
  check_group macro_far_edge {
    set row   [lindex [$block getRows] 0]
    set site  [[$row getSite] getWidth]
    set pitch [[$row getSite] getHeight]
    set slack [expr {[$block micronsToDbu $macro_channel] + $site}]
    set far   [dict get {east west west east} $pin_edge]
    set bands {south {} north {} none {}}
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$box yMin] - [$core yMin] < $pitch} {
        dict lappend bands south $inst
      } elseif {[$core yMax] - [$box yMax] < $pitch} {
        dict lappend bands north $inst
      } else {
        dict lappend bands none $inst
      }
    }
    set offset 0
    set widest 0
    foreach band {south north} {
      set edges {}
      foreach inst [dict get $bands $band] {
        set box [$inst getBBox]
        if {$far eq "west"} {
          lappend edges [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box xMax] - [$core xMin]}]]
        } else {
          lappend edges [list [expr {[$core xMax] - [$box xMax]}] [expr {[$core xMax] - [$box xMin]}]]
        }
      }
      set reach 0
      foreach edge [lsort -integer -index 0 $edges] {
        lassign $edge near end
        if {$reach == 0} {
          set offset [expr {max($offset, $near)}]
        } else {
          set widest [expr {max($widest, $near - $reach)}]
        }
        set reach $end
      }
    }
    set stray [llength [dict get $bands none]]
    result macro_far_edge [expr {$stray == 0 && $offset <= $site && $widest <= $slack}] \
      [format "%d off the bands, %.3f um from the %s edge, gaps up to %.3f um" \
        $stray [um $offset] $far [um $widest]] \
      [format "at the edge, gaps up to %.3f um" [um $slack]]
  }
}

# ---------------------------------------------------------------- partitions
if {$level eq "pfe_engine"} {
  check_group partitions {
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set west {}
    set east {}
    set wrong {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $partition_master} {
        continue
      }
      regexp {(\d+)$} [$inst getName] -> index
      set box [$inst getBBox]
      set entry [list $index [$box yMin] $inst]
      if {[$box xMax] <= $middle} {
        lappend west $entry
        set orient R0
      } else {
        lappend east $entry
        set orient MY
      }
      if {[$inst getOrient] ne $orient} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
    }
    set west_order {}
    foreach entry [lsort -integer -index 1 $west] {
      lappend west_order [lindex $entry 0]
    }
    set east_order {}
    foreach entry [lsort -integer -decreasing -index 1 $east] {
      lappend east_order [lindex $entry 0]
    }
    set order [concat $west_order $east_order]
    result partitions [expr {$order eq {0 1 2 3 4 5 6 7} && [llength $wrong] == 0}] \
      "[llength $order] placed, west [join $west_order ,] up, east [join $east_order ,] down [lrange $wrong 0 1]" \
      "8, east column MY"
  }

  check_group gaps {
    set gaps {}
    foreach column [list $west $east] {
      set previous ""
      foreach entry [lsort -integer -index 1 $column] {
        set box [[lindex $entry 2] getBBox]
        if {$previous eq ""} {
          dict set gaps "south margin" [expr {[$box yMin] - [$die yMin]}]
        } else {
          dict set gaps "channel [lindex $entry 0]" [expr {[$box yMin] - $previous}]
        }
        set previous [$box yMax]
      }
      dict set gaps "north margin" [expr {[$die yMax] - $previous}]
    }
    foreach west_entry [lsort -integer -index 1 $west] east_entry [lsort -integer -index 1 $east] {
      set west_box [[lindex $west_entry 2] getBBox]
      set east_box [[lindex $east_entry 2] getBBox]
      dict set gaps "west margin" [expr {[$west_box xMin] - [$die xMin]}]
      dict set gaps "east margin" [expr {[$die xMax] - [$east_box xMax]}]
      dict set gaps "spine [lindex $west_entry 0]" [expr {[$east_box xMin] - [$west_box xMax]}]
    }
    set widest 0
    set widest_name ""
    dict for {name gap} $gaps {
      if {$gap > $widest} {
        set widest $gap
        set widest_name $name
      }
    }
    set limit [$block micronsToDbu $gap_limit_um]
    result gaps [expr {[llength $west] == 4 && [llength $east] == 4 && $widest <= $limit}] \
      [format "widest %.3f um (%s)" [um $widest] $widest_name] "at most $gap_limit_um um"
  }
}

# ---------------------------------------------------------------- scan chains
# Chains are traced in the netlist from scan_in through SI and QN, across
# buffers the repair may have put in, to scan_out.
proc buffer_output {inst} {
  if {![regexp $::buffer_masters [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Repair may resize a lockup latch, so latches are matched by cell family.
proc cell_family {master} {
  return [regsub {x[0-9p]+_.*$} $master {}]
}

# Repair strung nine buffers on scan_in[9] of the engine (run R03), so the
# walk across buffers stops only at a depth that no repair reaches.
proc scan_next {net depth} {
  set found {}
  if {$net eq "" || $net eq "NULL" || $depth > 32} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set pin    [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[cell_family $master] eq [cell_family $::lockup_cell] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match "$::scan_in_port\\\[*" $pin]} {
      lappend found [list block $inst $pin]
    } else {
      lappend found {*}[scan_next [buffer_output $inst] [expr {$depth + 1}]]
    }
  }
  return $found
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [$inst getName]"
  }
  return [$iterm getNet]
}

# Returns the chain's items: flop and latch instances, partition names and
# the final port, in shift order.
proc trace_chain {block index} {
  set bterm [$block findBTerm "$::scan_in_port\[$index\]"]
  if {$bterm eq "NULL"} {
    error "no port $::scan_in_port\[$index\]"
  }
  set net   [$bterm getNet]
  set items {}
  while {1} {
    set next [scan_next $net 0]
    if {[llength $next] != 1} {
      error "chain $index forks or stops after [llength $items] items ([llength $next] successors)"
    }
    lassign [lindex $next 0] kind object pin
    switch $kind {
      port {
        lappend items [list port $object]
        return $items
      }
      flop {
        lappend items [list flop $object]
        set net [output_net $object QN]
      }
      latch {
        lappend items [list latch $object]
        set net [output_net $object Q]
      }
      block {
        lappend items [list block [$object getName] $pin]
        set exit [string map [list $::scan_in_port $::scan_out_port] $pin]
        set net [output_net $object $exit]
      }
    }
    if {[llength $items] > 100000} {
      error "chain $index loops"
    }
  }
}

proc enable_source {net polarity} {
  if {[dict exists $::enable_cache $net]} {
    return [dict get $::enable_cache $net]
  }
  set result none
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $::scan_enable && $polarity == 0} {
      set result port
    }
  }
  if {$result eq "none"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[buffer_output $inst] eq ""} {
        break
      }
      set flip [string match *INV* [[$inst getMaster] getName]]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set result [enable_source [$input getNet] [expr {$polarity ^ $flip}]]
        }
      }
    }
  }
  dict set ::enable_cache $net $result
  return $result
}

check_group scan {
  set excluded [expr {[info exists scan_excluded] ? $scan_excluded : {}}]
  set flops    {}
  set unswapped {}
  set kept_out 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|ASYNC)} $master]} {
      continue
    }
    if {[matches_any [$inst getName] $excluded]} {
      incr kept_out
      continue
    }
    if {[string match SDF* $master]} {
      lappend flops $inst
    } else {
      lappend unswapped [$inst getName]
    }
  }
  result scan_swap [expr {[llength $unswapped] == 0}] \
    "[llength $flops] scan flops, [llength $unswapped] not swapped [lrange $unswapped 0 1]" \
    "every flop, $kept_out excluded by the setup"

  set enable_cache {}
  set loose 0
  foreach inst $flops {
    if {[enable_source [output_net $inst SE] 0] ne "port"} {
      incr loose
    }
  }
  result scan_enable [expr {$loose == 0}] "$loose scan flops not driven by $scan_enable" "none"

  set chains   {}
  set problems {}
  set on_chain {}
  set excluded_on_chain 0
  for {set i 0} {[$block findBTerm "$scan_in_port\[$i\]"] ne "NULL"} {incr i} {
    set items [trace_chain $block $i]
    if {[lindex $items end 1] ne "$scan_out_port\[$i\]"} {
      lappend problems "chain $i ends at [lindex $items end 1]"
    }

    # segments: the flops after a port or partition, ended by a latch
    set segments {}
    set segment  {}
    set blocks   {}
    set previous port
    foreach item $items {
      lassign $item kind object
      switch $kind {
        flop {
          lappend segment $object
          dict set on_chain $object $i
          if {[matches_any [$object getName] $excluded]} {
            incr excluded_on_chain
          }
        }
        latch {
          lappend segments $segment
          set segment {}
        }
        block - port {
          if {$previous ni {latch block}} {
            lappend problems "chain $i: a segment before $object ends without a lockup latch"
            lappend segments $segment
            set segment {}
          }
          if {$kind eq "block"} {
            lappend blocks [regsub {^.*_} $object {}]
          }
        }
      }
      set previous $kind
    }
    dict set chains $i [list $segments $blocks]
  }

  result scan_chains [expr {[dict size $chains] == $chain_count}] "[dict size $chains] chains" $chain_count

  if {[llength $excluded] > 0} {
    result scan_excluded [expr {$excluded_on_chain == 0}] \
      "$kept_out flops of [join $excluded { }] kept out, $excluded_on_chain on a chain" "none on a chain"
  }

  set missing [expr {[llength $flops] - [dict size $on_chain]}]
  result scan_membership [expr {$missing == 0}] \
    "[dict size $on_chain] of [llength $flops] scan flops on a chain" "all"

  if {$level eq "pfe_engine"} {
    dict for {i chain} $chains {
      if {[lindex $chain 1] ne {0 1 2 3 4 5 6 7}} {
        lappend problems "chain $i passes partitions [lindex $chain 1]"
      }
    }
  }
  result scan_structure [expr {[llength $problems] == 0}] \
    "faults: [llength $problems] [lrange $problems 0 1]" "lockup latch at each segment end"
}

# At the top each chain also runs through its segment in all eight
# partitions, whose length comes from the partition's chain order.
check_group scan_balance {
  set partition_lengths {}
  if {$level eq "pfe_engine"} {
    set file [open $::env(PARTITION_CHAIN_FILE)]
    foreach line [split [read $file] \n] {
      set fields [split [string trim $line] " "]
      if {[string is integer -strict [lindex $fields 0]]} {
        dict incr partition_lengths [lindex $fields 0]
      }
    }
    close $file
  }
  set lengths {}
  dict for {i chain} $chains {
    set length 0
    foreach segment [lindex $chain 0] {
      incr length [llength $segment]
    }
    if {$level eq "pfe_engine"} {
      incr length [expr {8 * [dict get $partition_lengths $i]}]
    }
    lappend lengths $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  set allowed  [expr {max(1.0, $chain_balance * $shortest)}]
  result scan_balance [expr {$longest - $shortest <= $allowed}] \
    "$shortest to $longest flops" [format "spread at most %.1f flops" $allowed]
}

# The chain order file drives the chain test in simulation, so it must list
# the traced order exactly.
check_group scan_order_file {
  if {$chain_file eq "" || ![file readable $chain_file]} {
    error "no chain order file"
  }
  set listed {}
  set file [open $chain_file]
  foreach line [split [read $file] \n] {
    set fields [split [string trim $line] " "]
    if {![string is integer -strict [lindex $fields 0]]} {
      continue
    }
    if {[lindex $fields 1] in {head tail}} {
      dict lappend listed [lindex $fields 0] [lindex $fields 3]
    } else {
      dict lappend listed [lindex $fields 0] [lindex $fields 2]
    }
  }
  close $file
  set differ {}
  dict for {i chain} $chains {
    set traced {}
    foreach segment [lindex $chain 0] {
      foreach flop $segment {
        lappend traced [$flop getName]
      }
    }
    if {![dict exists $listed $i] || [dict get $listed $i] ne $traced} {
      lappend differ $i
    }
  }
  result scan_order_file [expr {[dict size $listed] == [dict size $chains] && [llength $differ] == 0}] \
    "[dict size $listed] chains listed, [llength $differ] differ [lrange $differ 0 3]" "as traced"
}

# ---------------------------------------------------------------- spare cells
proc spare_family {master} {
  return [regsub {x[0-9p]+f?_ASAP7.*$} $master {}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Layers of a net's routed wire, by walking its shapes.
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      dict set layers [$layer getName] 1
    }
  }
  return [dict keys $layers]
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
lassign [dict get $spare_levels $level] spare_clusters spare_reach_um

check_group spare_count {
  set per_cluster 0
  foreach {family count} $spare_cluster_mix {
    incr per_cluster $count
  }
  set found [dict create]
  foreach inst $spares {
    dict incr found [spare_family [[$inst getMaster] getName]]
  }
  set wrong {}
  foreach {family count} $spare_cluster_mix {
    set have [expr {[dict exists $found $family] ? [dict get $found $family] : 0}]
    if {$have != $count * $spare_clusters} {
      lappend wrong "$family $have"
    }
  }
  foreach family [dict keys $found] {
    if {![dict exists $spare_cluster_mix $family]} {
      lappend wrong "$family [dict get $found $family] not planned"
    }
  }
  set logic 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [[$inst getMaster] getName] ni $fill_cells
        && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      incr logic
    }
  }
  set wanted [expr {$spare_clusters * $per_cluster}]
  result spare_count [expr {[llength $wrong] == 0 && [llength $spares] == $wanted}] \
    [format "%d spare cells, %.2f%% of %d cells%s" [llength $spares] \
      [expr {$logic ? 100.0 * [llength $spares] / $logic : 0}] $logic \
      [expr {[llength $wrong] ? ", off: [join [lrange $wrong 0 4] {, }]" : ""}]] \
    "$spare_clusters clusters of $per_cluster, $wanted cells"
}

# A spare gate is free, with every input on a tie net of its cluster and an
# unloaded output, or in use after a metal change, with no input left on a
# tie net and a loaded output. A gate between the two is a broken rewiring.
set spares_used {}

check_group spare_ties {
  set wrong {}
  set ties 0
  foreach inst $spares {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      lappend wrong "$name [$inst getPlacementStatus]"
    }
    # A netlist may not give a wire and a cell one name.
    if {[$block findNet $name] ne "NULL"} {
      lappend wrong "$name names a net too"
    }
    set family [spare_family [[$inst getMaster] getName]]
    set tied {}
    set wired {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$family eq "TIELO"} {
        # A tie net is named spare_, driven by a spare tie cell and read by
        # spare gates alone.
        if {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
          lappend wrong "$name/$pin not on a spare tie net"
          continue
        }
        incr ties
        foreach load [$net getITerms] {
          if {![string match spare_* [[$load getInst] getName]]} {
            lappend wrong "[$net getName] reaches [[$load getInst] getName]"
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend wrong "[$net getName] reaches a port"
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net ne "NULL" && [string match spare_*_tie_* [$net getName]]} {
          lappend tied $pin
        } elseif {$net ne "NULL"} {
          lappend wired $pin
        } else {
          lappend wrong "$name/$pin unconnected"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set loaded 1
      }
    }
    if {$family eq "TIELO" || ([llength $wired] == 0 && !$loaded)} {
      continue
    }
    if {[llength $tied] == 0 && $loaded} {
      lappend spares_used $inst
    } else {
      lappend wrong "$name partly rewired (tied [join $tied ,], wired [join $wired ,], output [expr {$loaded ? {loaded} : {open}}])"
    }
  }
  result spare_ties [expr {[llength $wrong] == 0 && $ties == 2 * $spare_clusters}] \
    "$ties tie cells, [llength $spares_used] gates in use, [llength $wrong] faults [lrange $wrong 0 3]" \
    "free gates tied low by a tie cell of the cluster and unloaded, gates in use off their ties, fixed"
}
if {[llength $spares_used] > 0} {
  set use [dict create]
  foreach inst $spares_used {
    dict incr use [spare_family [[$inst getMaster] getName]]
  }
  puts "NOTE  spare_use           [llength $spares_used] gates in use ([join [lmap {family count} $use {string cat $family " " $count}] {, }]): [lsort [lmap inst $spares_used {$inst getName}]]"
}

# Tie nets and the revision field's bit nets on the lowest layers, so that a
# metal change can cut and rewire them. A placed database has no wires,
# which the line says.
set spare_wired 0
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]] && [$net getWire] ne "NULL"} {
    set spare_wired 1
    break
  }
}
if {$spare_wired} {
  check_group spare_tie_layers {
    set wrong {}
    set nets 0
    set revision_nets 0
    foreach net [$block getNets] {
      if {[string match *u_revision.revision* [$net getName]]} {
        incr revision_nets
      } elseif {[string match spare_*_tie_* [$net getName]]} {
        incr nets
      } else {
        continue
      }
      set layers [wire_layers $net]
      if {[llength $layers] == 0} {
        lappend wrong "[$net getName] unrouted"
      }
      foreach layer $layers {
        if {$layer ni $spare_tie_layers} {
          lappend wrong "[$net getName] $layer"
        }
      }
    }
    set revision_wanted [expr {$level eq "pfe_engine" ? 4 : 0}]
    result spare_tie_layers [expr {$nets == 2 * $spare_clusters && $revision_nets == $revision_wanted
                                   && [llength $wrong] == 0}] \
      "$nets tie nets, $revision_nets revision nets, [llength $wrong] off [lrange $wrong 0 3]" \
      "on [join $spare_tie_layers {, }]"
  }
} else {
  puts "NOTE  spare_tie_layers    no tie net is routed in this database; the layers are judged on the routed layout"
}

# Reach is measured to every spare gate, as placed, and to the free gates
# alone. The placement must hold the limit. Where a metal change has taken
# the nearer gates of a kind, the registers that the free gates leave
# beyond the limit are listed, so that the next change knows where its
# spares run short.
proc spare_reach_of {block kinds} {
  set registers 0
  set worst 0
  set worst_at ""
  set beyond {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    incr registers
    lassign [inst_centre $inst] x y
    dict for {family points} $kinds {
      set nearest -1
      foreach point $points {
        lassign $point px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest < 0 || $d < $nearest} {
          set nearest $d
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at "[$inst getName] to $family"
      }
      if {[um $nearest] > $::spare_reach_um} {
        lappend beyond [list $family [um $nearest] [$inst getName]]
      }
    }
  }
  return [list $registers $worst $worst_at $beyond]
}

check_group spare_reach {
  set kinds [dict create]
  set free_kinds [dict create]
  foreach inst $spares {
    set family [spare_family [[$inst getMaster] getName]]
    if {$family eq "TIELO"} {
      continue
    }
    dict lappend kinds $family [inst_centre $inst]
    if {$inst ni $spares_used} {
      dict lappend free_kinds $family [inst_centre $inst]
    }
  }
  if {[dict size $kinds] == 0} {
    error "no spare gate in the layout"
  }
  lassign [spare_reach_of $block $kinds] registers worst worst_at
  set missing {}
  foreach {family count} $spare_cluster_mix {
    if {$family ne "TIELO" && ![dict exists $kinds $family]} {
      lappend missing $family
    }
  }
  set free_figure ""
  if {[llength $spares_used] > 0} {
    lassign [spare_reach_of $block $free_kinds] free_registers free_worst free_at beyond
    set free_missing {}
    foreach {family count} $spare_cluster_mix {
      if {$family ne "TIELO" && ![dict exists $free_kinds $family]} {
        lappend free_missing $family
      }
    }
    set free_figure [format ", %.1f um to the free gates (%s)%s" [um $free_worst] $free_at \
      [expr {[llength $free_missing] ? ", no free $free_missing" : ""}]]
    if {[llength $free_missing] > 0} {
      puts "NOTE  spare_reach         no free $free_missing is left"
    }
    # registers beyond reach of a free gate, by kind, with the farthest
    foreach family [lsort -unique [lmap entry $beyond {lindex $entry 0}]] {
      set pairs [lsearch -all -inline -index 0 $beyond $family]
      set farthest [lindex [lsort -real -decreasing -index 1 $pairs] 0]
      set lanes [lsort -unique [lmap entry $pairs {
        expr {[regexp {g_lane\\?\[(\d)\\?\]} [lindex $entry 2] -> lane] ? "lane $lane" : "other"}
      }]]
      puts [format "NOTE  spare_reach         %d registers beyond %.0f um of a free %s (%s), farthest %.1f um at %s" \
        [llength $pairs] $spare_reach_um $family [join $lanes {, }] [lindex $farthest 1] [lindex $farthest 2]]
    }
  }
  result spare_reach [expr {$registers > 0 && [llength $missing] == 0 && [um $worst] <= $spare_reach_um}] \
    [format "largest %.1f um over %d registers (%s)%s%s" [um $worst] $registers $worst_at \
      [expr {[llength $missing] ? ", no spare $missing" : ""}] $free_figure] \
    "at most $spare_reach_um um to each kind"
}

# The revision field of the engine: a tie-high and a tie-low cell for each
# IDCODE version bit beside the cells that read it, and the value that the
# wiring gives equal to the RTL's IDCODE_VERSION.
if {$level eq "pfe_engine"} {
  check_group revision {
    set file [open rtl/pfe_engine.sv]
    set text [read $file]
    close $file
    if {![regexp {IDCODE_VERSION\s*=\s*4'h([0-9a-fA-F])} $text -> digit]} {
      error "no IDCODE_VERSION in rtl/pfe_engine.sv"
    }
    set expected [scan $digit %x]
    set bits [dict create]
    foreach inst [$block getInsts] {
      if {[string match *u_revision* [$inst getName]]
          && [regexp {g_bit\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
        dict lappend bits $bit $inst
      }
    }
    set wrong {}
    set value 0
    set far 0
    for {set bit 0} {$bit < 4} {incr bit} {
      if {![dict exists $bits $bit] || [llength [dict get $bits $bit]] != 2} {
        lappend wrong "bit $bit lacks its pair"
        continue
      }
      set families [lsort [lmap inst [dict get $bits $bit] {spare_family [[$inst getMaster] getName]}]]
      if {$families ne {TIEHI TIELO}} {
        lappend wrong "bit $bit cells $families"
        continue
      }
      set driving {}
      foreach inst [dict get $bits $bit] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
          lappend wrong "[$inst getName] [$inst getPlacementStatus]"
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
            continue
          }
          set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
          if {[llength $loads] > 0} {
            lappend driving [spare_family [[$inst getMaster] getName]]
            lassign [inst_centre $inst] x y
            foreach load $loads {
              lassign [inst_centre [$load getInst]] lx ly
              set far [expr {max($far, abs($lx - $x) + abs($ly - $y))}]
            }
          }
        }
      }
      if {[llength $driving] != 1} {
        lappend wrong "bit $bit driven by [llength $driving] cells"
        continue
      }
      if {$driving eq "TIEHI"} {
        set value [expr {$value | (1 << $bit)}]
      }
    }
    result revision [expr {[llength $wrong] == 0 && $value == $expected && [um $far] <= $revision_reach_um}] \
      [format "version 4'h%X from tie cells, loads within %.1f um%s" $value [um $far] \
        [expr {[llength $wrong] ? ", [join [lrange $wrong 0 3] {, }]" : ""}]] \
      [format "4'h%X as in the RTL, within %.0f um" $expected $revision_reach_um]
  }
}

# ---------------------------------------------------------------- verdict
puts "floorplan: $failures of $checks checks failed in $level"
exit [expr {$failures > 0}]
