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
