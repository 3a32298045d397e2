# ============================================================================
# xcheck_bench.tcl : DUT include of the four-state reset testbench
# ============================================================================
#
# tclsh xcheck_bench.tcl -out DIR -netlist FILE ?-partition-netlist FILE? ?-data-outputs NAMES?

array set option {
  -out               ""
  -netlist           ""
  -partition-netlist ""
  -data-outputs      ""
}
foreach {name value} $argv {
  if {![info exists option($name)]} {
    puts stderr "xcheck_bench: unknown option $name"
    exit 1
  }
  set option($name) $value
}
foreach name {-out -netlist} {
  if {$option($name) eq ""} {
    puts stderr "xcheck_bench: $name is required"
    exit 1
  }
}

# Control outputs of both levels, which qualify the data outputs. In a
# routed netlist scan_out carries the last cell of a chain, a data register
# without reset, so it is given there as a data output.
set control_outputs {}
foreach name {hdr_tready vrd_tvalid tdo scan_out cr_release res_valid bist_done bist_fail} {
  if {$name ni $option(-data-outputs)} {
    lappend control_outputs $name
  }
}

# Idle input values, 0 for any input not listed
set idle_values {
  core_rst_n 1
  trst_n     1
  vrd_tready 1
  res_ready  1
  tms        1
}

proc read_lines {path} {
  set channel [open $path r]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# ---------------------------------------------------------------- netlist
# Module header ports of the first module, and every register instance.
proc read_netlist {path} {
  set top       ""
  set ports     {}
  set registers {}
  foreach line [read_lines $path] {
    if {$top eq "" && [regexp {^\s*module\s+(\w+)} $line -> top]} {
      continue
    }
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $line -> direction msb lsb name]} {
      set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
      lappend ports [list $name $direction $width]
    } elseif {[regexp {^\s*(?:DFF|SDF|ASYNC)\w*_ASAP7_75t_\w+\s+(\\\S+|[\w$]+)\s*\(} $line -> name]} {
      lappend registers [string trimleft $name \\]
    }
  }
  return [list $top $ports $registers]
}

proc path {name} {
  return [expr {[regexp {^\w+$} $name] ? $name : "\\$name "}]
}

lassign [read_netlist $option(-netlist)] top ports registers
if {$top eq "" || [llength $ports] == 0} {
  puts stderr "xcheck_bench: no module header in $option(-netlist)"
  exit 1
}
set register_paths [lmap name $registers {path $name}]
if {$option(-partition-netlist) ne ""} {
  lassign [read_netlist $option(-partition-netlist)] partition_top partition_ports partition_registers
  for {set partition 0} {$partition < 8} {incr partition} {
    foreach name $partition_registers {
      lappend register_paths "u_partition_$partition.[path $name]"
    }
  }
}

# ---------------------------------------------------------------- include
file mkdir $option(-out)
set dut [open [file join $option(-out) xcheck_dut.svh] w]

foreach port $ports {
  lassign $port name direction width
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {$direction eq "input" && $name ni {core_clk tck}} {
    puts $dut "logic $range$name;"
  } elseif {$direction eq "output"} {
    puts $dut "wire  $range$name;"
  }
}
puts $dut ""
puts $dut "$top dut ("
puts $dut "  [join [lmap port $ports {string cat ".[lindex $port 0] ([lindex $port 0])"}] ",\n  "]"
puts $dut ");"

puts $dut ""
puts $dut "task automatic idle_inputs();"
foreach port $ports {
  lassign $port name direction
  if {$direction eq "input" && $name ni {core_clk tck}} {
    set value [expr {[dict exists $idle_values $name] ? "'[dict get $idle_values $name]" : "'0"}]
    puts $dut "  $name = $value;"
  }
}
puts $dut "endtask"

set has_tap [expr {[lsearch -index 0 $ports trst_n] >= 0}]
puts $dut ""
puts $dut "localparam bit HAS_TAP = $has_tap;"
puts $dut ""
puts $dut "task automatic set_trst_n(input logic value);"
if {$has_tap} {
  puts $dut "  trst_n = value;"
}
puts $dut "endtask"

set checked {}
foreach port $ports {
  lassign $port name direction
  if {$direction eq "output" && $name in $control_outputs} {
    lappend checked $name
  }
}
puts $dut ""
puts $dut "function automatic string unknown_outputs();"
puts $dut "  string names = \"\";"
foreach name $checked {
  puts $dut "  if (\$isunknown($name)) names = {names, \" $name=\", \$sformatf(\"%b\", $name)};"
}
puts $dut "  return names;"
puts $dut "endfunction"
puts $dut ""
puts $dut "localparam string CHECKED_OUTPUTS = \"[join $checked " "]\";"
puts $dut "localparam int    REGISTERS       = [llength $register_paths];"

puts $dut ""
puts $dut "function automatic int unknown_registers();"
puts $dut "  int count = 0;"
foreach register $register_paths {
  puts $dut "  count += \$isunknown(dut.$register.QN);"
}
puts $dut "  return count;"
puts $dut "endfunction"
close $dut

puts "xcheck_bench: $top, [llength $register_paths] registers, outputs checked: $checked"
