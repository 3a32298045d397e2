# ============================================================================
# clock.tcl : pfe_partition clock tree
# ============================================================================

# ---------------------------------------------------------------- settings
set clock_port          core_clk
set clock_root_buffer   BUFx12f_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer    M5
set macro_clock_pins    {fakeram_256x64 {clk} fakeregfile_128x64 {rclk wclk}}
set macro_clock_buffer  BUFx12f_ASAP7_75t_L

# The engine-wide skew (90 ps, Stirling-PFE Specification, section 9.1)
# counts the partition's earliest register against the top's latest, so the
# partition's own spread is bounded. Left free, the tree builder spent 34 ps
# of it (run P07).
set clock_max_skew      20

# ---------------------------------------------------------------- macro clock pins
# The tree builder would put the eight macros on a branch of their own and
# clock them well ahead of the flops. Their clock pins are taken off the
# clock net here and hung on the nearest leaf of the register tree below.
set block [ord::get_db_block]
set macro_clock_iterms {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_clock_pins $master]} {
    continue
  }
  foreach pin [dict get $macro_clock_pins $master] {
    set iterm [$inst findITerm $pin]
    lappend macro_clock_iterms $iterm
    $iterm disconnect
  }
}
puts "clock: [llength $macro_clock_iterms] macro clock pins held off the tree"

# ---------------------------------------------------------------- tree
# The platform estimates clock wires at 51 ohm/um. The tree is routed on the
# upper layers, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# ---------------------------------------------------------------- macro leaves
# Each macro clock pin gets a leaf buffer of its own beside it, driven by the
# parent of the nearest register leaf, so that the macro sits at the same
# depth as the flops around it. A pin loads 25 fF, about as much as a whole
# leaf of flops, so each pin has a buffer to itself.
proc clock_leaf_buffers {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    set driver [$net getFirstOutput]
    if {$sinks > 0 && $driver ne "NULL"} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

set root_net [[$block findBTerm $clock_port] getNet]
set leaves   [clock_leaf_buffers $root_net]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set offset [$block micronsToDbu [expr {$macro_halo + 0.5}]]
set count 0
foreach iterm $macro_clock_iterms {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] ok x y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$count]
  set net    [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {[[$inst getBBox] xMax] + $offset}] $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s/%s on %s beside %s" [$inst getName] [[$iterm getMTerm] getName] \
    [$buffer getName] [$nearest getName]]
  incr count
}
