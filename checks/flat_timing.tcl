# ============================================================================
# flat_timing.tcl : flat engine timing and clock insertion of one mode
# ============================================================================

set mode         $::env(FLAT_MODE)
set platform_dir $::env(PLATFORM_DIR)
set vt_list      $::env(VT_LIST)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set part_netlist $::env(FLAT_PARTITION_NETLIST)
set part_spef    $::env(FLAT_PARTITION_SPEF)
set report_dir   $::env(FLAT_REPORT_DIR)

set insertion_limit [expr {[info exists ::env(FLAT_INSERTION_LIMIT)] ? $::env(FLAT_INSERTION_LIMIT) : 595}]
# Skew is held to the 90 ps design target of release 2.0, 10 ps inside the
# specification's limit of 100 ps.
set skew_limit      [expr {[info exists ::env(FLAT_SKEW_LIMIT)] ? $::env(FLAT_SKEW_LIMIT) : 90}]
set port_window     [expr {[info exists ::env(FLAT_PORT_WINDOW)] ? $::env(FLAT_PORT_WINDOW) : {565 595}}]

# The latest flop or macro keeps this much below the insertion limit at SS.
set insertion_margin 5

set corners     {SS FF}
set partitions  {u_partition_0 u_partition_1 u_partition_2 u_partition_3
                 u_partition_4 u_partition_5 u_partition_6 u_partition_7}
set macro_pins  {fakeram_256x64 {clk} fakeregfile_128x64 {rclk wclk}}
set port_inputs  {hdr_tvalid hdr_tdata[*] hdr_tuser[*] vrd_tready core_rst_n}
set port_outputs {hdr_tready vrd_tvalid vrd_tdata[*]}
set scan_ports   [expr {[info exists ::env(FLAT_SCAN_PORTS)] ? $::env(FLAT_SCAN_PORTS) : {scan_en test_mode scan_in[*] scan_out[*]}}]
set failures 0

proc verdict {pass check figure limit} {
  puts [format "%s %-8s %-34s %10s %s" [expr {$pass ? "PASS" : "FAIL"}] $::mode $check $figure $limit]
  if {!$pass} {
    incr ::failures
  }
}

# Anything that cannot be read or timed ends the run as a failure.
proc fatal {message} {
  puts "FAIL $::mode read: $message"
  exit 1
}

# Late arrival of the rising clock edge at a pin at SS, in ps; empty where
# the clock does not reach the pin in this mode.
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  return ""
}

# Names of the registers of a clock, flops and latches, that the given
# ports reach through logic alone.
proc port_register_names {clock ports} {
  set registers [dict create]
  foreach cell [all_registers -clock $clock -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set inputs {}
  set outputs {}
  foreach port $ports {
    switch [get_property $port direction] {
      input  { lappend inputs $port }
      output { lappend outputs $port }
    }
  }
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
  }
  set names [dict create]
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

# The engine's port registers, those of the header, verdict and reset ports.
proc window_register_names {clock} {
  port_register_names $clock [get_ports [concat $::port_inputs $::port_outputs]]
}

# The port budgets count from the mean clock arrival at the engine's port
# registers (Specification, section 10). The engine's SDC calls this proc
# where it exists, in place of at_mean_arrival, whose mean in a flat netlist
# would take in every partition register as well. The arrival of a pin is
# the middle of its early and late rising edge at each corner, and the
# register nearest the mean at every corner is the reference.
proc port_budget_reference {clock} {
  foreach other [all_clocks] {
    if {![$other is_virtual]} {
      set_propagated_clock $other
    }
  }
  set name [get_name [get_clocks $clock]]
  set pins [get_pins [lmap cell [window_register_names $name] {string cat $cell /CLK}]]
  set times {}
  foreach corner $::corners {
    set values {}
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        fatal "no $name arrival at port register [get_full_name $pin] at $corner"
      }
      set value [expr {($early + $late) / 2}]
      dict lappend times [get_full_name $pin] $value
      lappend values $value
    }
    dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set best ""
  dict for {pin values} $times {
    set off 0
    foreach corner $::corners value $values {
      set off [expr {max($off, abs($value - [dict get $means $corner]))}]
    }
    if {$best eq "" || $off < $best_off} {
      set best $pin
      set best_off $off
    }
  }
  set ::port_reference [list $best $means]
  return [list -clock $name -reference_pin [get_pins $best]]
}

# ---------------------------------------------------------------- libraries
if {[catch {
  define_corners {*}$corners
  set nldm $platform_dir/lib/NLDM
  foreach corner $corners {
    foreach vt $vt_list {
      foreach file [list \
          asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
          asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
          asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
          asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
          asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $nldm/$file
      }
    }
    foreach macro [dict keys $macro_pins] {
      read_liberty -corner $corner $nldm/$macro.lib
    }
  }
} message]} {
  fatal "libraries: $message"
}

# ---------------------------------------------------------------- netlists and parasitics
# Both levels are linked into one flat design. The partition's parasitics
# are read once for each copy, under its instance name.
if {[catch {
  read_verilog $part_netlist
  read_verilog $top_netlist
  link_design pfe_engine
  read_spef $top_spef
  foreach instance $partitions {
    read_spef -path $instance $part_spef
  }
} message]} {
  fatal "design: $message"
}
if {[llength [get_cells -quiet $partitions]] != [llength $partitions]} {
  fatal "design: [llength [get_cells -quiet $partitions]] of [llength $partitions] partitions linked"
}

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
if {[catch {read_sdc constraints/pfe_engine/$mode.sdc} message]} {
  fatal "constraints: $message"
}
set engine_clock [get_clocks -quiet [expr {$mode eq "shift" ? "shift_clk" : "core_clk"}]]
if {[llength $engine_clock] != 1} {
  fatal "constraints: no engine clock in mode $mode"
}

if {![info exists ::port_reference]} {
  fatal "constraints: the port budgets' reference register was not chosen"
}
lassign $::port_reference reference_pin reference_means
puts [format "     %-8s port budgets count from %s (port register mean %s ps)" $mode $reference_pin \
  [join [lmap {corner value} $reference_means {format "%s %.1f" $corner $value}] ", "]]

# ---------------------------------------------------------------- slack
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    with_output_to_variable text {report_checks -path_delay $delay -scene $corner -format slack_only -digits 1}
    set slacks [regexp -all -inline -line {^\S+\s+([-0-9.]+)$} $text]
    if {[llength $slacks] == 0} {
      fatal "no $check slack at $corner"
    }
    set slack [tcl::mathfunc::min {*}[lmap {line value} $slacks {set value}]]
    verdict [expr {$slack >= 0}] "$check slack $corner (ps)" $slack ">= 0"
  }
}
file mkdir $report_dir
report_checks -path_delay max -scene SS -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $report_dir/$mode.setup.txt
report_checks -path_delay min -scene FF -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $report_dir/$mode.hold.txt

# ---------------------------------------------------------------- insertion and skew
# Every rising-edge flop and every macro clock pin of the engine, at SS,
# late, with derates.
set sinks [get_pins -quiet [all_registers -rise_clock $engine_clock -edge_triggered -clock_pins]]
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64 || ref_name == fakeregfile_128x64"] {
  foreach name [dict get $macro_pins [get_property $cell ref_name]] {
    lappend sinks [get_pins [get_full_name $cell]/$name]
  }
}
set arrivals {}
set missing 0
set seen [dict create]
foreach pin $sinks {
  if {[dict exists $seen [get_full_name $pin]]} {
    continue
  }
  dict set seen [get_full_name $pin] 1
  set late [clock_arrival $pin]
  if {$late eq ""} {
    incr missing
  } else {
    lappend arrivals [list $late [get_full_name $pin]]
  }
}
if {[llength $arrivals] == 0} {
  fatal "no clock arrival at any register"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
verdict [expr {$missing == 0}] "unclocked sinks" $missing "0"
verdict [expr {$latest <= $insertion_limit}] "insertion max (ps)" [format %.1f $latest] "<= $insertion_limit"
verdict [expr {$insertion_limit - $latest >= $insertion_margin}] "insertion margin (ps)" \
  [format %.1f [expr {$insertion_limit - $latest}]] ">= $insertion_margin"
puts [format "     %-8s insertion min (ps) %.1f at %s, max at %s, %d sinks" \
  $mode $earliest $earliest_pin $latest_pin [llength $arrivals]]
verdict [expr {$skew <= $skew_limit}] "skew (ps)" [format %.1f $skew] "<= $skew_limit"

set file [open $report_dir/$mode.insertion.txt w]
foreach entry $arrivals {
  puts $file [format "%8.1f %s" {*}$entry]
}
close $file

# ---------------------------------------------------------------- port registers
set port_registers [window_register_names $engine_clock]
if {[llength $port_registers] == 0} {
  fatal "no port registers"
}
set port_arrivals {}
foreach name $port_registers {
  set late [clock_arrival [get_pins $name/CLK]]
  if {$late eq ""} {
    fatal "no clock arrival at port register $name"
  }
  lappend port_arrivals $late
}
lassign $port_window window_low window_high
set low  [tcl::mathfunc::min {*}$port_arrivals]
set high [tcl::mathfunc::max {*}$port_arrivals]
verdict [expr {$low >= $window_low && $high <= $window_high}] "port registers (ps)" \
  [format "%.1f-%.1f" $low $high] "$window_low-$window_high"

# The scan ports meet the chip's scan controller, which uses them only in
# shift, at 100 MHz with 5 ns budgets. Their registers (the chain heads and
# the tail lockup latches) are counted but kept out of the window, which
# comes from the 595 ps target of the MAC and the packet buffer.
set scan_registers {}
if {[llength $scan_ports]} {
  foreach name [port_register_names $engine_clock [get_ports $scan_ports]] {
    if {$name ni $port_registers} {
      lappend scan_registers $name
    }
  }
}

# The remaining ports are the two clocks and the TAP's, whose registers
# run on tck. An engine clock register on any other port path is missing
# from both lists above and fails the check.
set every_port [concat [all_inputs -no_clocks] [all_outputs]]
set unlisted {}
foreach name [port_register_names $engine_clock $every_port] {
  if {$name ni $port_registers && $name ni $scan_registers} {
    lappend unlisted $name
  }
}
verdict [expr {[llength $unlisted] == 0}] "unlisted port registers" [llength $unlisted] "0"
foreach name [lrange $unlisted 0 9] {
  puts [format "     %-8s unlisted port register %s" $mode $name]
}
puts [format "     %-8s %d port registers, %d on the header, reset and verdict ports, %d on the scan ports" \
  $mode [expr {[llength $port_registers] + [llength $scan_registers] + [llength $unlisted]}] \
  [llength $port_registers] [llength $scan_registers]]

set file [open $report_dir/$mode.port_registers.txt w]
foreach {group names} [list window $port_registers scan $scan_registers unlisted $unlisted] {
  foreach name [lsort $names] {
    set late [clock_arrival [get_pins $name/CLK]]
    puts $file [format "%-8s %8s %s" $group [expr {$late eq "" ? "-" : [format %.1f $late]}] $name]
  }
}
close $file

exit [expr {$failures > 0}]
