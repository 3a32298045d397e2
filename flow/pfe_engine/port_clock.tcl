# ============================================================================
# port_clock.tcl : port register clock branches
# ============================================================================

# Late arrival of the rising clock edge at a pin at SS, in ps.
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "clock: no clock arrival at [get_full_name $pin]"
  }
  return $late
}

# Clock pins of the registers that the header, verdict and reset ports reach
# through logic alone.
proc port_clock_pins {} {
  set registers [dict create]
  foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set names {}
  foreach cell [concat \
      [get_fanout -from [get_ports $::port_inputs] -endpoints_only -only_cells] \
      [get_fanin  -to   [get_ports $::port_outputs] -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
      dict set names $name 1
    }
  }
  return [get_pins -of_objects [get_cells [dict keys $names]] -filter "name == CLK"]
}

# One round of changes to the port register branches. A branch that is a
# little early gets a slower size of its buffer, one that is further off a
# buffer of its own, and one that is late as many sizes faster as it is
# late by steps, or at the fastest size no buffer of its own. offset moves the
# window for arrivals that are read on estimated wires. Returns the counts
# of inserted, resized or removed, and unreachable branches.
proc trim_round {pins offset} {
  lassign $::port_window low high
  set low  [expr {$low + $::port_guard + $offset}]
  set high [expr {$high - $::port_guard + $offset}]
  set sizes $::port_delay_sizes
  set db [ord::get_db]
  set branches {}
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    dict lappend branches [get_full_name $driver] [list $pin [clock_arrival $pin]]
  }
  set inserted 0
  set resized 0
  set removed 0
  set stuck 0
  dict for {driver entries} $branches {
    set times [lmap entry $entries {lindex $entry 1}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest   [tcl::mathfunc::max {*}$times]
    set inst [[ord::get_db_block] findInst $driver]
    set size [lsearch $sizes [[$inst getMaster] getName]]
    set own  [string match port_clock_delay* $driver]
    if {$latest > $high} {
      if {$own && $size > 0} {
        set steps [expr {int(ceil(($latest - $high) / $::port_size_step))}]
        set faster [expr {max(0, $size - $steps)}]
        $inst swapMaster [$db findMaster [lindex $sizes $faster]]
        incr resized
      } elseif {$own && $earliest - $::port_buffer_step >= $low - $::port_guard} {
        # A branch still late behind the fastest size loses its own buffer.
        # remove_buffers with no name strips every buffer, so the name is
        # checked first.
        if {[llength [get_cells -quiet $driver]] != 1} {
          error "clock: branch buffer $driver not found"
        }
        remove_buffers [get_cells $driver]
        incr removed
      } else {
        incr stuck
      }
    } elseif {$earliest < $low} {
      set slower [expr {$own && $size < [llength $sizes] - 1 && $latest + $::port_size_step < $high}]
      if {$slower && $low - $earliest <= $::port_size_step} {
        $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
        incr resized
      } elseif {$latest + $::port_buffer_step < $high} {
        set early {}
        foreach entry $entries {
          if {[lindex $entry 1] < $low} {
            lappend early [lindex $entry 0]
          }
        }
        for {set first 0} {$first < [llength $early]} {incr first $::port_group_size} {
          set group [lrange $early $first [expr {$first + $::port_group_size - 1}]]
          insert_buffer -buffer_cell $::port_delay_cell -load_pins $group \
            -buffer_name port_clock_delay -net_name port_clock_delay
          incr inserted
        }
      } elseif {$slower} {
        $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
        incr resized
      } else {
        incr stuck
      }
    }
  }
  return [list $inserted [expr {$resized + $removed}] $stuck]
}

# Reports the port registers' arrivals and returns 1 if all of them lie in
# the window.
proc report_port_window {pins} {
  set times [lmap pin $pins {clock_arrival $pin}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest   [tcl::mathfunc::max {*}$times]
  puts [format "clock: %d port registers at %.1f to %.1f ps" [llength $pins] $earliest $latest]
  lassign $::port_window low high
  return [expr {$earliest >= $low && $latest <= $high}]
}

# Brings the port registers into the window on the placement, in rounds.
# The branch buffers are held from repair only in between.
proc trim_port_branches {pins offset} {
  set own_buffers [get_cells -quiet port_clock_delay*]
  if {[llength $own_buffers]} {
    unset_dont_touch $own_buffers
  }
  for {set round 1} {$round <= $::port_rounds} {incr round} {
    lassign [trim_round $pins $offset] inserted resized stuck
    puts "clock: round $round, $inserted branches added, $resized resized, $stuck out of reach"
    if {$inserted + $resized == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  set_dont_touch [get_cells port_clock_delay*]
  report_port_window $pins
}

# ---------------------------------------------------------------- late leaves
# A leaf of the tree that clocks other registers later than the insertion
# limit less its margin gets the next faster size of its buffer. Run E16
# left one BUFx4 leaf with five merge registers at 596.7 ps, above every
# port register. Returns the number of leaves resized.
proc late_leaves {port_pins limit} {
  set skip [dict create]
  foreach pin $port_pins {
    dict set skip [get_full_name $pin] 1
  }
  set late [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[dict exists $skip [get_full_name $pin]]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival <= $limit} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    if {![dict exists $late $driver] || [dict get $late $driver] < $arrival} {
      dict set late $driver $arrival
    }
  }
  return $late
}

proc late_leaf_count {port_pins limit} {
  set late [late_leaves $port_pins $limit]
  dict for {driver arrival} $late {
    puts [format "clock: %s clocks a register at %.1f ps" $driver $arrival]
  }
  return [dict size $late]
}

proc late_leaf_round {port_pins limit} {
  set db [ord::get_db]
  set resized 0
  dict for {driver arrival} [late_leaves $port_pins $limit] {
    set inst [[ord::get_db_block] findInst $driver]
    set size [lsearch $::late_leaf_sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $::late_leaf_sizes] - 1} {
      puts [format "clock: %s clocks a register at %.1f ps and has no faster size" $driver $arrival]
      continue
    }
    $inst swapMaster [$db findMaster [lindex $::late_leaf_sizes [expr {$size + 1}]]]
    puts [format "clock: %s clocks a register at %.1f ps, now %s" $driver $arrival \
      [lindex $::late_leaf_sizes [expr {$size + 1}]]]
    incr resized
  }
  return $resized
}

# ---------------------------------------------------------------- partition pins
# One round of delay stages at the partitions' clock pins, aimed at the
# latest pin that has no stage of its own. A pin more than guard before it
# gets a stage of the fastest size; a pin with a stage gets the next slower
# size while it is more than guard early, and the next faster one while it
# is more than guard late. Returns the number of stages added or resized.
proc partition_pin_round {pins guard sizes} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set arrivals {}
  set drivers {}
  set free {}
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    set net [get_nets -of_objects $pin]
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    lappend arrivals $arrival
    lappend drivers $driver
    if {![string match partition_clock_delay* $driver]} {
      lappend free $arrival
    }
  }
  if {[llength $free] == 0} {
    error "clock: every partition pin has a delay stage of its own"
  }
  set target [tcl::mathfunc::max {*}$free]
  set changed 0
  foreach pin $pins arrival $arrivals driver $drivers {
    set name [get_full_name $pin]
    if {![string match partition_clock_delay* $driver]} {
      if {$arrival < $target - $guard} {
        insert_buffer -buffer_cell [lindex $sizes 0] -load_pins [list $pin] \
          -buffer_name partition_clock_delay -net_name partition_clock_delay
        puts [format "clock: %s at %.1f ps, %.1f ps early, a stage of its own" $name $arrival \
          [expr {$target - $arrival}]]
        incr changed
      }
      continue
    }
    set inst [$block findInst $driver]
    set size [lsearch $sizes [[$inst getMaster] getName]]
    if {$arrival < $target - $guard && $size < [llength $sizes] - 1} {
      incr size
    } elseif {$arrival > $target + $guard && $size > 0} {
      incr size -1
    } else {
      continue
    }
    $inst swapMaster [$db findMaster [lindex $sizes $size]]
    puts [format "clock: %s at %.1f ps against %.1f ps, stage now %s" $name $arrival $target \
      [lindex $sizes $size]]
    incr changed
  }
  return $changed
}

proc report_partition_pins {pins} {
  set arrivals [lmap pin $pins {clock_arrival $pin}]
  puts [format "clock: partition pins at %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
