# ============================================================================
# scan_bench.tcl : chain map and DUT include of the scan testbench
# ============================================================================
#
# tclsh scan_bench.tcl -out DIR -netlist FILE -chains FILE
#                      ?-partition-netlist FILE -partition-chains FILE?
#                      ?-macros "MODEL.sv ..."? ?-patterns N?
#                      ?-macro-outputs unknown|modelled?
#                      ?-fault CHAIN:POSITION:VALUE | CHAIN:PART:INDEX:VALUE?
#
# A fault given by part counts its index within the part (head, tail or
# u_partition_N), where "last" names the part's last cell.

array set option {
  -out               ""
  -netlist           ""
  -chains            ""
  -partition-netlist ""
  -partition-chains  ""
  -macros            ""
  -patterns          8
  -fault             ""
  -macro-outputs     unknown
}
foreach {name value} $argv {
  if {![info exists option($name)]} {
    puts stderr "scan_bench: unknown option $name"
    exit 1
  }
  set option($name) $value
}
foreach name {-out -netlist -chains} {
  if {$option($name) eq ""} {
    puts stderr "scan_bench: $name is required"
    exit 1
  }
}

proc read_lines {path} {
  set channel [open $path r]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# ---------------------------------------------------------------- chain order
# Partition files list "segment position instance inversions", the top's
# "chain part position instance". Each line is a Tcl list, so the escaped
# brackets of the names come back plain.
proc read_segments {path} {
  set segments [dict create]
  foreach line [read_lines $path] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line segment position instance
    dict lappend segments $segment [list $position $instance]
  }
  dict for {segment cells} $segments {
    set ordered {}
    set expected 0
    foreach cell [lsort -integer -index 0 $cells] {
      if {[lindex $cell 0] != $expected} {
        error "$path: segment $segment has no position $expected"
      }
      lappend ordered [lindex $cell 1]
      incr expected
    }
    dict set segments $segment $ordered
  }
  return $segments
}

proc read_top_segments {path} {
  set parts [dict create]
  foreach line [read_lines $path] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line chain part position instance
    dict lappend parts "$chain $part" [list $position $instance]
  }
  dict for {key cells} $parts {
    set ordered {}
    foreach cell [lsort -integer -index 0 $cells] {
      lappend ordered [lindex $cell 1]
    }
    dict set parts $key $ordered
  }
  return $parts
}

# Each chain is a list of {label path} from scan_in to scan_out, where the
# path is the instance below the DUT as SystemVerilog writes it.
proc escaped {name} {
  return "\\$name "
}

set chains {}
if {$option(-partition-chains) eq ""} {
  set segments [read_segments $option(-chains)]
  foreach segment [lsort -integer [dict keys $segments]] {
    set cells {}
    foreach instance [dict get $segments $segment] {
      lappend cells [list "segment $segment" [escaped $instance] $instance]
    }
    lappend chains $cells
  }
} else {
  set parts    [read_top_segments $option(-chains)]
  set segments [read_segments $option(-partition-chains)]
  set count    [llength [dict keys $segments]]
  for {set chain 0} {$chain < $count} {incr chain} {
    set cells {}
    foreach instance [dict get $parts "$chain head"] {
      lappend cells [list "head" [escaped $instance] $instance]
    }
    for {set partition 0} {$partition < 8} {incr partition} {
      foreach instance [dict get $segments $chain] {
        lappend cells [list "u_partition_$partition" "u_partition_$partition.[escaped $instance]" $instance]
      }
    }
    foreach instance [dict get $parts "$chain tail"] {
      lappend cells [list "tail" [escaped $instance] $instance]
    }
    lappend chains $cells
  }
}

# ---------------------------------------------------------------- DUT ports
# Ports come from the netlist's own header, so the bench follows the netlist.
proc read_ports {path} {
  set ports {}
  set top ""
  foreach line [read_lines $path] {
    if {$top eq "" && [regexp {^\s*module\s+(\w+)} $line -> top]} {
      continue
    }
    if {$top eq ""} {
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $line -> direction msb lsb name]} {
      set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
      lappend ports [list $name $direction $width]
      continue
    }
    if {[regexp {^\s*(endmodule|\w+\s+\\?\S+\s*\()} $line]} {
      break
    }
  }
  return [list $top $ports]
}
lassign [read_ports $option(-netlist)] top ports
if {$top eq "" || [llength $ports] == 0} {
  puts stderr "scan_bench: no module header in $option(-netlist)"
  exit 1
}

# Bench signals. The TAP is held in reset, since its flops are in no chain.
set driven {
  core_clk   core_clk
  core_rst_n core_rst_n
  scan_en    scan_en
  test_mode  test_mode
  scan_in    scan_in
  scan_out   scan_out
  tck        1'b0
  trst_n     1'b0
}

# The remaining inputs take slices of one stimulus vector, which the bench
# holds at 0 in shift and sets at random for each capture.
set connections {}
set stimulus_bits 0
set stimulus_ports {}
foreach port $ports {
  lassign $port name direction width
  if {[dict exists $driven $name]} {
    lappend connections ".$name ([dict get $driven $name])"
  } elseif {$direction eq "input"} {
    lappend connections ".$name (stimulus\[[expr {$stimulus_bits + $width - 1}]:$stimulus_bits\])"
    lappend stimulus_ports [list $name $width $stimulus_bits]
    incr stimulus_bits $width
  } else {
    lappend connections ".$name ()"
  }
}
foreach name {core_clk scan_en test_mode scan_in scan_out} {
  if {[lsearch -index 0 $ports $name] < 0} {
    puts stderr "scan_bench: $top has no port $name"
    exit 1
  }
}

# ---------------------------------------------------------------- macros
# Outputs of each macro model, and the macro instances of the netlist.
proc model_outputs {paths} {
  set outputs [dict create]
  foreach path $paths {
    set module ""
    foreach line [read_lines $path] {
      if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
        dict set outputs $module {}
      } elseif {$module ne "" && [regexp {^\s*output\s+(?:logic\s+)?(?:\[[^]]*\]\s*)?(\w+)} $line -> name]} {
        dict lappend outputs $module $name
      }
    }
  }
  return $outputs
}

proc macro_instances {path modules} {
  set instances {}
  foreach line [read_lines $path] {
    if {[regexp {^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(} $line -> module name] && $module in $modules} {
      lappend instances [list $module [string trimleft $name \\]]
    }
  }
  return $instances
}

set macro_outputs [model_outputs $option(-macros)]
set macro_paths {}
set scopes [expr {$option(-partition-chains) eq "" ? {""} \
  : [lmap partition {0 1 2 3 4 5 6 7} {string cat "u_partition_$partition."}]}]
set macro_netlist [expr {$option(-partition-chains) eq "" ? $option(-netlist) : $option(-partition-netlist)}]
if {[dict size $macro_outputs] > 0} {
  foreach instance [macro_instances $macro_netlist [dict keys $macro_outputs]] {
    lassign $instance module name
    foreach scope $scopes {
      foreach output [dict get $macro_outputs $module] {
        lappend macro_paths "$scope[escaped $name].$output"
      }
    }
  }
}

# ---------------------------------------------------------------- outputs
file mkdir $option(-out)

set lengths {}
foreach cells $chains {
  lappend lengths [llength $cells]
}
set longest [tcl::mathfunc::max {*}$lengths]

set params [open [file join $option(-out) scan_params.svh] w]
puts $params "localparam int CHAINS   = [llength $chains];"
puts $params "localparam int LONGEST  = $longest;"
puts $params "localparam int PATTERNS = $option(-patterns);"
puts $params "localparam int STIMULUS = [expr {max($stimulus_bits, 1)}];"
close $params

# Stimulus slices, "port width lsb", for loads generated outside the bench
set channel [open [file join $option(-out) stimulus.txt] w]
foreach port $stimulus_ports {
  puts $channel [join $port " "]
}
close $channel

set dut [open [file join $option(-out) scan_dut.svh] w]
puts $dut "$top dut ("
puts $dut "  [join $connections ",\n  "]"
puts $dut ");"

# Macro outputs are unknown in every capture, as in pattern generation,
# because no load sets the macros' rows. Runs that compare
# candidate cells keep the models instead, whose rows are unknown until
# written.
if {$option(-macro-outputs) ni {unknown modelled}} {
  puts stderr "scan_bench: -macro-outputs is unknown or modelled"
  exit 1
}
if {[llength $macro_paths] > 0 && $option(-macro-outputs) eq "unknown"} {
  puts $dut ""
  puts $dut "initial begin"
  foreach path $macro_paths {
    puts $dut "  force dut.$path = 'x;"
  }
  puts $dut "end"
}

# Stuck cell: the cell's QN is forced from time 0, in shift and capture alike.
proc part_position {cells part index} {
  set positions [lsearch -all -index 0 -exact $cells $part]
  if {$index eq "last"} {
    return [lindex $positions end]
  }
  if {![string is integer -strict $index]} {
    return ""
  }
  return [lindex $positions $index]
}

if {$option(-fault) ne ""} {
  set fields [split $option(-fault) :]
  set position ""
  switch [llength $fields] {
    3 {
      lassign $fields chain position value
    }
    4 {
      lassign $fields chain part index value
      set position [part_position [lindex $chains $chain] $part $index]
    }
  }
  set cell [expr {$position eq "" ? "" : [lindex $chains $chain $position]}]
  if {$cell eq "" || $value ni {0 1}} {
    puts stderr "scan_bench: no chain cell for fault $option(-fault)"
    exit 1
  }
  puts $dut ""
  puts $dut "initial begin"
  puts $dut "  force dut.[lindex $cell 1].QN = 1'b$value;"
  puts $dut "end"

  set channel [open [file join $option(-out) fault.args] w]
  puts $channel "$chain:$position:$value"
  close $channel
  puts "scan_bench: fault at chain $chain position $position ([lindex $cell 0], [lindex $cell 2]) stuck at $value"
}
close $dut

# Every chain cell's output, read by the bench after the order load. Each
# row lists position 0 first.
set cells_file [open [file join $option(-out) scan_cells.svh] w]
puts $cells_file "task automatic dump_cells(int trace);"
set chain 0
foreach cells $chains {
  set outputs [lmap cell $cells {string cat "dut." [lindex $cell 1] ".QN"}]
  puts $cells_file "  \$fdisplay(trace, \"cells $chain %b\", \{"
  puts $cells_file "    [join $outputs ",\n    "]"
  puts $cells_file "  \});"
  incr chain
}
puts $cells_file "endtask"
close $cells_file

set map [open [file join $option(-out) chain_map.txt] w]
puts $map "# chain position part instance"
set chain 0
foreach cells $chains {
  set position 0
  foreach cell $cells {
    puts $map [list $chain $position [lindex $cell 0] [lindex $cell 2]]
    incr position
  }
  incr chain
}
close $map

puts "scan_bench: $top, [llength $chains] chains, lengths [lsort -integer -unique $lengths]"
