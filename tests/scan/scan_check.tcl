# ============================================================================
# scan_check.tcl : flush, chain order and stuck-cell location
# ============================================================================
#
# tclsh scan_check.tcl -map CHAIN_MAP -trace TRACE ?-period NS?
#                      ?-diagnosis FILE?
#                      ?-reference GOOD_TRACE -fault CHAIN:POSITION:VALUE ?-range FILE ?-range-limit N???
#                      ?-candidates "POSITION:TRACE ..." -fault CHAIN:POSITION:VALUE ?-staying FILE??

array set option {
  -map       ""
  -trace     ""
  -reference ""
  -diagnosis ""
  -fault     ""
  -period    ""
  -range     ""
  -candidates ""
  -staying   ""
  -balance   0.02
  -range-limit 64
}
foreach {name value} $argv {
  if {![info exists option($name)]} {
    puts "FAIL  unknown option $name"
    exit 1
  }
  set option($name) $value
}

set failures 0
proc result {pass text} {
  if {!$pass} {
    incr ::failures
  }
  puts "[expr {$pass ? "PASS" : "FAIL"}]  $text"
}

proc finish {} {
  exit [expr {$::failures > 0 ? 1 : 0}]
}

proc read_lines {path} {
  if {[catch {open $path r} channel]} {
    result 0 "cannot read $path"
    finish
  }
  set lines {}
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne "" && [string index $line 0] ne "#"} {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

# ---------------------------------------------------------------- inputs
set cells [dict create]
foreach line [read_lines $option(-map)] {
  lassign $line chain position part instance
  dict lappend cells $chain [list $part $instance]
}
set chains [dict size $cells]
if {$chains == 0} {
  result 0 "$option(-map): no chains"
  finish
}

# A trace row holds the phase, then scan_in and scan_out with chain 0 as the
# last character. A "cells" row holds a chain and its cells as read after
# the order load, position 0 first.
proc read_trace {path} {
  set rows {}
  foreach line [read_lines $path] {
    if {[llength $line] != 3} {
      result 0 "$path: bad trace row '$line'"
      finish
    }
    if {[lindex $line 0] eq "cells"} {
      dict set ::read_cells [lindex $line 1] [lindex $line 2]
      continue
    }
    lappend rows $line
  }
  if {[llength $rows] == 0} {
    result 0 "$path: empty trace"
    finish
  }
  return $rows
}

proc bit {row column chain} {
  set bits [lindex $row $column]
  return [string index $bits [expr {[string length $bits] - 1 - $chain}]]
}

set read_cells [dict create]
set rows [read_trace $option(-trace)]

# ---------------------------------------------------------------- shift period
# The testbench measures its clock and writes the period into the trace header.
if {$option(-period) ne ""} {
  set period ""
  set channel [open $option(-trace) r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^#\s*shift_period_ns\s+(\S+)} $line -> period]} {
      break
    }
  }
  close $channel
  if {$period eq ""} {
    result 0 "$option(-trace): no shift period recorded"
  } else {
    result [expr {abs($period - $option(-period)) < 0.001}] [format \
      "shift clock period %.3f ns (%.1f MHz), set %s ns" $period [expr {1000.0 / $period}] $option(-period)]
  }
}

# ---------------------------------------------------------------- flush
# A bit shifted in at step n leaves scan_out at step n + L, inverted once
# for each of the L flops. Only steps whose input is part of the flush are
# compared, so the first L steps from the unknown start are not.
proc flush_results {rows flush_end chain length read} {
  set parity [expr {$length % 2}]
  foreach phase {zeros ones lone_one lone_zero order} {
    dict set checked $phase 0
    dict set wrong $phase 0
  }
  set values {}
  for {set n $length} {$n < $flush_end} {incr n} {
    set source [lindex $rows [expr {$n - $length}]]
    set phase  [lindex $source 0]
    set output [bit [lindex $rows $n] 2 $chain]
    dict incr checked $phase
    if {$output ne ([bit $source 1 $chain] ^ $parity)} {
      dict incr wrong $phase
    }
    lappend values $output
  }

  # Length as seen: steps from the lone bit until scan_out next changes.
  set seen {}
  foreach phase {lone_one lone_zero} {
    set start  [lsearch -index 0 $rows $phase]
    set before [bit [lindex $rows $start] 2 $chain]
    set steps  "none"
    for {set n [expr {$start + 1}]} {$n < $flush_end} {incr n} {
      if {[bit [lindex $rows $n] 2 $chain] ne $before} {
        set steps [expr {$n - $start}]
        break
      }
    }
    lappend seen $steps
  }

  # Order: after the last shift of the order load at step m, the cell at
  # position p holds the bit shifted in at step m - p, inverted once for
  # each of the p + 1 flops up to and including it.
  set last_order [lindex [lsearch -all -index 0 $rows order] end]
  set misplaced 0
  if {$last_order eq "" || [string length $read] != $length} {
    set misplaced $length
  } else {
    for {set position 0} {$position < $length} {incr position} {
      set source [lindex $rows [expr {$last_order - $position}]]
      if {[lindex $source 0] ne "order"
          || [string index $read $position] ne ([bit $source 1 $chain] ^ (($position + 1) % 2))} {
        incr misplaced
      }
    }
  }

  set total $misplaced
  foreach phase {zeros ones lone_one lone_zero} {
    incr total [dict get $wrong $phase]
  }
  set pass [expr {$total == 0 && [lindex $seen 0] eq $length && [lindex $seen 1] eq $length}]
  set text [format "chain %2d  length %4d  zeros %d/%d  ones %d/%d  lone one %s  lone zero %s  order %d/%d  (wrong/compared, shifts, wrong/cells)" \
    $chain $length [dict get $wrong zeros] [dict get $checked zeros] \
    [dict get $wrong ones] [dict get $checked ones] {*}$seen $misplaced $length]

  # A chain that shows one constant value through both flushes is stuck.
  set distinct [lsort -unique $values]
  set stuck [expr {!$pass && [llength $distinct] == 1 && $distinct in {0 1} ? $distinct : ""}]
  return [list $pass $text [expr {$pass ? $length : ""}] $stuck]
}

proc flush_end {rows} {
  set end [lsearch -index 0 $rows load]
  return [expr {$end < 0 ? [llength $rows] : $end}]
}

set results {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set read ""
  if {[dict exists $read_cells $chain]} {
    set read [dict get $read_cells $chain]
  }
  lappend results [flush_results $rows [flush_end $rows] $chain [llength [dict get $cells $chain]] $read]
}

# ---------------------------------------------------------------- flush and lengths
# A diagnosis run lists only the chains that fail.
if {$option(-reference) eq "" && $option(-diagnosis) eq "" && $option(-candidates) eq ""} {
  set measured {}
  foreach entry $results {
    lassign $entry pass text seen
    result $pass $text
    if {$seen ne ""} {
      lappend measured $seen
    }
  }

  if {[llength $measured] == $chains} {
    set shortest [tcl::mathfunc::min {*}$measured]
    set longest  [tcl::mathfunc::max {*}$measured]
    set spread   [expr {double($longest - $shortest) / $shortest}]
    result [expr {$spread <= $option(-balance)}] [format \
      "%d chains, lengths seen %d to %d, spread %.2f%% (limit %.0f%%)" \
      $chains $shortest $longest [expr {100.0 * $spread}] [expr {100.0 * $option(-balance)}]]
  } else {
    result 0 "chain lengths seen on [llength $measured] of $chains chains only"
  }
} elseif {$option(-diagnosis) ne ""} {
  foreach entry $results {
    lassign $entry pass text
    if {!$pass} {
      puts "      $text"
    }
  }
}

# The fault-free value of every cell of a stuck chain after a flush of F is
# F inverted once per flop, and it equals the stuck value exactly when F
# matches the constant at scan_out: F = level ^ (L % 2).
set stuck [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set level [lindex $results $chain 3]
  if {$level ne ""} {
    dict set stuck $chain $level
  }
}

if {$option(-diagnosis) ne ""} {
  set failing {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {![lindex $results $chain 0]} {
      lappend failing $chain
    }
  }
  if {[llength $failing] == 0} {
    result 0 "no flush failed, nothing to diagnose"
    finish
  }
  if {[dict size $stuck] != 1 || [llength $failing] != 1} {
    result 0 "[llength $failing] chains fail, [dict size $stuck] with a constant scan_out: not a single stuck cell"
    finish
  }
  set chain [lindex [dict keys $stuck] 0]
  set level [dict get $stuck $chain]
  set fill  [expr {$level ^ ([llength [dict get $cells $chain]] % 2)}]
  set channel [open $option(-diagnosis) w]
  puts $channel "+diagnose_chain=$chain +diagnose_fill=$fill"
  close $channel
  result 1 "stuck cell detected on chain $chain only, scan_out constant $level, diagnosis fill $fill"
  finish
}

# ---------------------------------------------------------------- candidates
# Each candidate trace comes from the same bench with the stuck cell put at
# that position. A candidate stays when no unload bit that both runs know
# differs from the observed trace. The cell is located when one stays.
if {$option(-candidates) ne ""} {
  if {[dict size $stuck] != 1} {
    result 0 "chains with a constant scan_out: [dict size $stuck], not one"
    finish
  }
  set chain  [lindex [dict keys $stuck] 0]
  set level  [dict get $stuck $chain]
  set last   [expr {[llength [dict get $cells $chain]] - 1}]
  lassign [split $option(-fault) :] fault_chain fault_position fault_value
  set injected "injected chain $fault_chain position $fault_position stuck at $fault_value"

  set staying {}
  foreach candidate $option(-candidates) {
    lassign [split $candidate :] position path
    set trace [read_trace $path]
    if {[llength $trace] != [llength $rows]} {
      result 0 "$path: [llength $trace] steps, observed [llength $rows]"
      finish
    }
    set differing 0
    set compared  0
    foreach observed $rows simulated $trace {
      foreach seen [split [lindex $observed 2] ""] model [split [lindex $simulated 2] ""] {
        if {$seen in {0 1} && $model in {0 1}} {
          incr compared
          if {$seen ne $model} {
            incr differing
          }
        }
      }
    }
    lassign [lindex [dict get $cells $chain] $position] part instance
    puts [format "      candidate position %4d (%s, %s): %d of %d bits differ" \
      $position $part $instance $differing $compared]
    if {$differing == 0} {
      lappend staying $position
    }
  }

  # With -staying the caller goes on to loads that tell them apart, so two
  # or more staying candidates are handed on.
  if {$option(-staying) ne ""} {
    set channel [open $option(-staying) w]
    puts $channel [join $staying " "]
    close $channel
    if {[llength $staying] > 1} {
      puts "STAY  chain $chain: [llength $staying] candidates stay ([join $staying {, }]); $injected"
      exit 2
    }
  }
  if {[llength $staying] != 1} {
    result 0 "chain $chain: [llength $staying] candidates stay ([join $staying {, }]); $injected"
    finish
  }
  set position [lindex $staying 0]
  set value    [expr {$level ^ (($last - $position) % 2)}]
  lassign [lindex [dict get $cells $chain] $position] part instance
  result [expr {$chain == $fault_chain && $position == $fault_position && $value == $fault_value}] \
    "located chain $chain position $position ($part, $instance) stuck at $value,\
one candidate of [llength $option(-candidates)] stays; $injected"
  finish
}

if {$option(-reference) eq ""} {
  finish
}

# ---------------------------------------------------------------- location
# The method of "Scan chain fault diagnosis", chapter 3 of a thesis on IDDQ
# testing, section 3.3, with a capture as the parallel load. After a
# capture, unload step j shows the cell j places ahead of scan_out, and
# from the stuck cell on every step shows the stuck value, so the last step
# that shows anything else bounds the distance from below. The diagnosis
# load leaves every cell as it would be without the fault, so only the
# stuck cell can capture differently, and the first step that differs from
# the fault-free unload bounds the distance from above. The cell is located
# where both bounds meet. A cell that holds its value in every capture
# leaves a range, and the run fails unless the caller compares candidates
# (-range); without any difference, only a range of at most -range-limit
# cells is handed on.
set reference [read_trace $option(-reference)]
if {[llength $reference] != [llength $rows]} {
  result 0 "trace lengths differ: [llength $rows] and [llength $reference] steps"
  finish
}
if {[dict size $stuck] != 1} {
  result 0 "chains with a constant scan_out: [llength [dict keys $stuck]], not one"
  finish
}
set chain  [lindex [dict keys $stuck] 0]
set level  [dict get $stuck $chain]
set length [llength [dict get $cells $chain]]
set last   [expr {$length - 1}]

set firsts {}
set nearest 0
for {set n 0} {$n < [llength $rows]} {incr n} {
  if {[lindex $rows $n 0] ne "capture"} {
    continue
  }
  set first "none"
  for {set j 0} {$j < $length} {incr j} {
    set seen [bit [lindex $rows [expr {$n + 1 + $j}]] 2 $chain]
    set good [bit [lindex $reference [expr {$n + 1 + $j}]] 2 $chain]
    if {$first eq "none" && $good in {0 1} && $seen ne $good} {
      set first $j
    }
    if {$seen ne $level && $j + 1 > $nearest} {
      set nearest [expr {$j + 1}]
    }
  }
  lappend firsts $first
}
set distance [lindex [lsort -integer [lsearch -all -inline -not $firsts none]] 0]
puts "      first difference per capture: $firsts"
puts "      constant tail from unload step $nearest, first difference at step\
[expr {$distance eq "" ? "none" : $distance}]"

lassign [split $option(-fault) :] fault_chain fault_position fault_value
set injected "injected chain $fault_chain position $fault_position stuck at $fault_value"
if {$distance eq ""} {
  # No capture differs where the stuck cell captured its stuck value in
  # every load, as a register that takes its value from a register of the
  # same chain can. The constant tail still bounds the cell from below:
  # with -range, a short range goes on to the candidate runs, whose longer
  # loads of several captures each let such a register change.
  set high [expr {$last - $nearest}]
  set text "chain $chain: stuck cell between positions 0 and $high, no capture differs; $injected"
  if {$option(-range) ne "" && $high + 1 <= $option(-range-limit)} {
    set channel [open $option(-range) w]
    puts $channel "$chain 0 $high $level $last"
    close $channel
    puts "RANGE $text"
    exit 2
  }
  result 0 $text
  finish
}
if {$distance < $nearest} {
  result 0 "chain $chain: a capture differs at step $distance, ahead of the constant tail at $nearest"
  finish
}

# A range is a miss, even where it holds the injected cell, unless the
# caller goes on to compare candidates.
set low  [expr {$last - $distance}]
set high [expr {$last - $nearest}]
if {$low == $high} {
  set value [expr {$level ^ ($distance % 2)}]
  lassign [lindex [dict get $cells $chain] $low] part instance
  result [expr {$chain == $fault_chain && $low == $fault_position && $value == $fault_value}] \
    "located chain $chain position $low ($part, $instance) stuck at $value, exact; $injected"
} else {
  set parts [lsort -unique [lmap cell [lrange [dict get $cells $chain] $low $high] {lindex $cell 0}]]
  set text "chain $chain: stuck cell only within positions $low to $high ([join $parts {, }]),\
[expr {$high - $low + 1}] cells; $injected"

  # With -range the caller compares candidates, so the range is handed on.
  if {$option(-range) ne ""} {
    set channel [open $option(-range) w]
    puts $channel "$chain $low $high $level $last"
    close $channel
    puts "RANGE $text"
    exit 2
  }
  result 0 $text
}
finish
