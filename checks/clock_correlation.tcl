# ============================================================================
# clock_correlation.tcl : clock arrivals of the engine level against the flat engine
# ============================================================================

# The same clock pins timed in several set-ups, each differing from its base
# in one thing: the engine level as sign-off times it (the top's netlist with
# the partitions as timing views, parasitics extracted afresh, one corner a
# session), the flat engine as checks/flat_timing.tcl times it, and single
# changes between the two. The table gives the late rising arrival of the
# engine clock at SS and at FF at the top's registers, its port registers
# and the partitions' clock pins, and the shift of each set-up against the
# first one and against its own base.
#
# The script runs itself once for each session. The sessions on the sign-off
# timer (its extraction and the engine-level set-ups) run under the command
# line in CORR_SIGNOFF_TIMER, the others under the command line that started
# this script. Each session leaves its arrivals and its reference register's
# clock path in CORR_DIR, and an extraction is done again only where its SPEF
# is older than the DEF.

set platform_dir $::env(PLATFORM_DIR)
set vt_list      $::env(VT_LIST)
set top_netlist  $::env(CORR_TOP_NETLIST)
set top_spef     $::env(CORR_TOP_SPEF)
set top_def      $::env(CORR_TOP_DEF)
set part_netlist $::env(CORR_PARTITION_NETLIST)
set part_spef    $::env(CORR_PARTITION_SPEF)
set part_def     $::env(CORR_PARTITION_DEF)
set part_lef     $::env(CORR_PARTITION_LEF)
set part_lib     $::env(CORR_PARTITION_LIB)
set work_dir     $::env(CORR_DIR)
set mode         [expr {[info exists ::env(CORR_MODE)] ? $::env(CORR_MODE) : "func"}]
set step         [expr {[info exists ::env(CORR_STEP)] ? $::env(CORR_STEP) : "table"}]
set script       [file normalize [info script]]

set corners      {SS FF}
set partitions   {u_partition_0 u_partition_1 u_partition_2 u_partition_3
                  u_partition_4 u_partition_5 u_partition_6 u_partition_7}
set macro_names  {fakeram_256x64 fakeregfile_128x64}
set port_inputs  {hdr_tvalid hdr_tdata[*] hdr_tuser[*] vrd_tready core_rst_n}
set port_outputs {hdr_tready vrd_tvalid vrd_tdata[*]}
set reference    [expr {[info exists ::env(CORR_REFERENCE)] ? $::env(CORR_REFERENCE) : {u_spine.bc_data[346]$_DFF_P_}}]

# Cut resistances in ohms, as sign-off sets them ahead of its extraction.
set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# ---------------------------------------------------------------- set-ups
# level:    engine (partition views) or flat (partition netlists)
# top, partition: parasitics: flow (the flow's 6_final.spef), signoff (the
#           DEF extracted here as sign-off extracts it, on the sign-off
#           timer) or local (the same extraction on this script's timer)
# sessions: one (a corner a session, as sign-off) or both (SS and FF in one
#           session, as the flat check)
# timer:    signoff (CORR_SIGNOFF_TIMER) or flow (this script's command line)
# drivers:  sdc (as read) or none (the SDC as the views are written)
# base:     the set-up that differs in one thing only
set setups {
  A  {level engine top signoff partition -       sessions one  timer signoff drivers sdc  base -
      label "engine level as sign-off times it"}
  B  {level engine top flow    partition -       sessions one  timer signoff drivers sdc  base A
      label "A with the flow's top SPEF"}
  C  {level flat   top flow    partition flow    sessions both timer flow    drivers sdc  base -
      label "flat as checks/flat_timing.tcl times it"}
  D  {level flat   top signoff partition signoff sessions both timer flow    drivers sdc  base C
      label "C with both levels extracted as sign-off extracts"}
  E1 {level engine top signoff partition -       sessions one  timer flow    drivers sdc  base A
      label "A on the flat check's timer"}
  E2 {level engine top local   partition -       sessions one  timer signoff drivers sdc  base A
      label "A with sign-off's extraction steps run on the flat check's timer"}
  E3 {level flat   top signoff partition signoff sessions one  timer flow    drivers sdc  base D
      label "D with one corner a session"}
  E4 {level flat   top signoff partition signoff sessions both timer flow    drivers none base D
      label "D without the SDC's driving cells"}
  E5 {level engine top signoff partition -       sessions one  timer signoff drivers none base A
      label "A without the SDC's driving cells"}
}
if {[info exists ::env(CORR_SETUPS)]} {
  set setups [dict filter $setups script {name _} {expr {$name in $::env(CORR_SETUPS)}}]
}

# ---------------------------------------------------------------- common
proc fail {message} {
  puts "FAIL correlation: $message"
  exit 1
}

proc cell_libraries {corner} {
  set nldm $::platform_dir/lib/NLDM
  set files {}
  foreach vt $::vt_list {
    lappend files \
      $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach macro $::macro_names {
    lappend files $nldm/$macro.lib
  }
  return $files
}

# The partition's view of a corner, beside the slow one.
proc partition_view {corner} {
  set suffix [dict get {SS slow TT typical FF fast} $corner]
  return [regsub {_slow\.lib$} $::part_lib _$suffix.lib]
}

proc spef_file {level source} {
  if {$source in {signoff local}} {
    return $::work_dir/$level.$source.spef
  }
  return [dict get [list pfe_engine $::top_spef pfe_partition $::part_spef] $level]
}

# ---------------------------------------------------------------- extraction
# The technology, the cells and macros, and at the top the partition's
# abstract.
proc lef_files {level} {
  set lefs [list $::platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $::vt_list {
    lappend lefs $::platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
  }
  foreach macro $::macro_names {
    lappend lefs $::platform_dir/lef/$macro.lef
  }
  if {$level eq "pfe_engine"} {
    lappend lefs $::part_lef
  }
  return $lefs
}

# One level's routed DEF extracted with the kit's rules and sign-off's cut
# resistances and process corner, in a session of its own.
proc extract_level {level source} {
  foreach lef [lef_files $level] {
    read_lef $lef
  }
  read_def [dict get [list pfe_engine $::top_def pfe_partition $::part_def] $level]
  dict for {layer ohms} $::cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef [spef_file $level $source]
}

# ---------------------------------------------------------------- timing
# The partitions' flat netlists would pull the SDC's mean arrival over every
# register; the budgets count from the clock edge here, which moves no clock.
proc flat_budget_reference {clock} {
  foreach other [all_clocks] {
    if {![$other is_virtual]} {
      set_propagated_clock $other
    }
  }
  return [list -clock [get_name [get_clocks $clock]]]
}

# The engine level is linked with the abstracts read, as sign-off links its
# layout; the flat engine from the netlists and Liberty alone, as the flat
# check links it.
proc load_design {setup corners} {
  set level [dict get $setup level]
  if {$level eq "engine"} {
    foreach lef [lef_files pfe_engine] {
      read_lef $lef
    }
  }
  set ::several [expr {[llength $corners] > 1}]
  if {$::several} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [cell_libraries $corner]
    if {$level eq "engine"} {
      lappend files [partition_view $corner]
    }
    foreach file $files {
      if {$::several} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
  if {$level eq "flat"} {
    read_verilog $::part_netlist
  }
  read_verilog $::top_netlist
  link_design pfe_engine
  read_parasitics $setup
}

proc read_parasitics {setup} {
  read_spef [spef_file pfe_engine [dict get $setup top]]
  if {[dict get $setup level] eq "flat"} {
    foreach instance $::partitions {
      read_spef -path $instance [spef_file pfe_partition [dict get $setup partition]]
    }
  }
}

proc read_constraints {setup} {
  if {[dict get $setup drivers] eq "none"} {
    set ::env(TIMING_VIEWS) 1
  }
  if {[dict get $setup level] eq "flat"} {
    proc ::port_budget_reference {clock} {
      flat_budget_reference $clock
    }
  }
  set ::clock_tree_built 1
  read_sdc constraints/pfe_engine/$::mode.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  # Sign-off reads the parasitics again once the SDC is read. Its recovery,
  # removal and gated-clock checks move no arrival and are left out.
  if {[dict get $setup level] eq "engine"} {
    read_parasitics $setup
  }
}

# A session with one corner loaded has the timer's default scene, as
# sign-off's sessions have.
proc scene {corner} {
  return [expr {$::several ? [list -scene $corner] : {}}]
}

# Early and late arrival of the rising engine clock at a pin; empty where
# the clock does not reach the pin.
proc arrival {corner pin} {
  with_output_to_variable text [list report_arrival {*}[scene $corner] -digits 3 $pin]
  if {[regexp "\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc port_registers {} {
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set names [dict create]
  foreach cell [concat \
      [get_fanout -from [get_ports $::port_inputs] -endpoints_only -only_cells] \
      [get_fanin -to [get_ports $::port_outputs] -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
      dict set names $name 1
    }
  }
  return $names
}

# The clock pins, each tagged: register or port (the top's registers),
# partition (the view's core_clk pin, or in the flat netlist the loads of
# the partition's core_clk net inside it) and inner (in the flat netlist the
# partitions' rising-edge flops and macro clock pins).
proc clock_pins {level} {
  set ports [port_registers]
  set pins {}
  foreach pin [get_pins [all_registers -rise_clock $::clock_name -edge_triggered -clock_pins]] {
    set name [get_full_name $pin]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell in $::partitions} {
      continue
    } elseif {[string first / $cell] >= 0} {
      lappend pins inner $name
    } else {
      lappend pins [expr {[dict exists $ports $cell] ? "port" : "register"}] $name
    }
  }
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64 || ref_name == fakeregfile_128x64"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "name == clk || name == rclk || name == wclk"] {
      lappend pins inner [get_full_name $pin]
    }
  }
  foreach instance $::partitions {
    if {$level eq "engine"} {
      lappend pins partition $instance/core_clk
    } else {
      foreach load [get_pins -quiet -of_objects [get_nets $instance/core_clk] -filter "direction == input"] {
        set name [get_full_name $load]
        if {[string match $instance/* $name]} {
          lappend pins partition $name
        }
      }
    }
  }
  return $pins
}

proc time_session {name setup corners} {
  load_design $setup $corners
  read_constraints $setup
  if {[llength [get_clocks -quiet $::clock_name]] != 1} {
    error "no clock $::clock_name in mode $::mode"
  }
  set pins [clock_pins [dict get $setup level]]
  foreach corner $corners {
    set file [open $::work_dir/$name.$corner.tsv w]
    foreach {kind pin} $pins {
      set times [arrival $corner [get_pins $pin]]
      if {[llength $times]} {
        puts $file [join [list $kind $pin {*}$times] \t]
      }
    }
    close $file
    set from [get_pins -quiet $::reference/CLK]
    if {[llength $from]} {
      report_checks -from $from -path_delay max {*}[scene $corner] -format full_clock_expanded \
        -fields {cap slew} -digits 3 > $::work_dir/$name.$corner.reference.txt
    }
  }
  set file [open $::work_dir/$name.nets.txt w]
  foreach net [lsort -unique [lmap pin [get_pins -quiet [concat $::reference/CLK [lmap i $::partitions {string cat $i/core_clk}]]] \
                                {get_full_name [get_nets -of_objects $pin]}]] {
    with_output_to_variable text [list report_net -digits 3 $net]
    puts $file $text
  }
  close $file
}

# ---------------------------------------------------------------- sessions
proc own_command {} {
  set file [open /proc/self/cmdline]
  set words [split [string trimright [read $file] \0] \0]
  close $file
  set at [lsearch -glob $words *[file tail $::script]]
  return [lrange $words 0 [expr {$at - 1}]]
}

proc run_session {command log args} {
  set started [clock seconds]
  set status [catch {exec env {*}$args {*}$command $::script >& $log} message]
  if {$status || ![regexp -line {^SESSION DONE$} [read_file $log]]} {
    fail "session [join $args] ended without its results, see $log"
  }
  puts [format "     %-40s %4d s" [join [lmap arg $args {lindex [split $arg =] 1}] " "] [expr {[clock seconds] - $started}]]
}

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc read_arrivals {name corner} {
  set times [dict create]
  foreach line [split [string trim [read_file $::work_dir/$name.$corner.tsv]] \n] {
    lassign [split $line \t] kind pin early late
    dict set times $pin [list $kind $early $late]
  }
  return $times
}

# ---------------------------------------------------------------- table
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The late arrival at a pin; for a partition the mean over the loads of its
# core_clk net inside, or its view pin.
proc endpoint_late {data pin} {
  if {[dict exists $data $pin]} {
    return [lindex [dict get $data $pin] 2]
  }
  set values {}
  dict for {name entry} $data {
    if {[lindex $entry 0] eq "partition" && [string match $pin/* $name]} {
      lappend values [lindex $entry 2]
    }
  }
  return [expr {[llength $values] ? [mean $values] : ""}]
}

# Shifts of the late arrival at the pins of the given kinds against another
# set-up, the partitions' clock pins by instance: count, mean, least and
# most.
proc shifts {data other kinds} {
  set values {}
  if {$kinds eq "partition"} {
    foreach instance $::partitions {
      set value [endpoint_late $data $instance]
      set own [endpoint_late $other $instance]
      if {$value ne "" && $own ne ""} {
        lappend values [expr {$value - $own}]
      }
    }
  } else {
    dict for {pin entry} $other {
      if {[lindex $entry 0] in $kinds && [dict exists $data $pin]} {
        lappend values [expr {[lindex [dict get $data $pin] 2] - [lindex $entry 2]}]
      }
    }
  }
  if {![llength $values]} {
    return {}
  }
  return [list [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Earliest and latest late arrival over the pins of the given kinds.
proc extremes {data kinds} {
  set values {}
  dict for {pin entry} $data {
    if {[lindex $entry 0] in $kinds} {
      lappend values [lindex $entry 2]
    }
  }
  if {![llength $values]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc row {label cells} {
  puts [format "%-50s%s" $label [join [lmap cell $cells {format %13s $cell}] ""]]
}

proc print_table {} {
  set names [dict keys $::setups]
  set first [lindex $names 0]
  foreach name $names {
    foreach corner $::corners {
      set data($name,$corner) [read_arrivals $name $corner]
    }
  }
  # The endpoints are chosen on the first set-up at SS: the reference
  # register, the earliest, quartile and latest top registers, and the
  # earliest, middle and latest port registers.
  set top {}
  set ports {}
  dict for {pin entry} $data($first,SS) {
    switch [lindex $entry 0] {
      register { lappend top [list [lindex $entry 2] $pin] }
      port     { lappend top [list [lindex $entry 2] $pin]; lappend ports [list [lindex $entry 2] $pin] }
    }
  }
  if {![dict exists $data($first,SS) $::reference/CLK]} {
    puts "     no arrival at the reference register $::reference in $first; CORR_REFERENCE names another"
  }
  set top [lsort -real -index 0 $top]
  set ports [lsort -real -index 0 $ports]
  set endpoints [list "reference" $::reference/CLK]
  set count [llength $top]
  foreach {label at} [list "top, earliest" 0 "top, 1st quarter" [expr {$count / 4}] "top, middle" [expr {$count / 2}] \
                          "top, 3rd quarter" [expr {3 * $count / 4}] "top, latest" [expr {$count - 1}]] {
    lappend endpoints $label [lindex $top $at 1]
  }
  set count [llength $ports]
  foreach {label at} [list "port, earliest" 0 "port, middle" [expr {$count / 2}] "port, latest" [expr {$count - 1}]] {
    lappend endpoints $label [lindex $ports $at 1]
  }
  foreach instance $::partitions {
    lappend endpoints "partition clock" $instance
  }

  foreach corner $::corners {
    puts ""
    puts "$::clock_name rising edge at $corner: late arrival in ps, and its shift against $first; endpoints chosen on $first at SS"
    row "" $names
    foreach {label pin} $endpoints {
      set own [endpoint_late $data($first,$corner) $pin]
      set cells {}
      foreach name $names {
        set value [endpoint_late $data($name,$corner) $pin]
        if {$value eq ""} {
          lappend cells -
        } elseif {$name eq $first || $own eq ""} {
          lappend cells [format %.1f $value]
        } else {
          lappend cells [format "%.1f %+.1f" $value [expr {$value - $own}]]
        }
      }
      set shown [expr {$pin in $::partitions ? "$pin/core_clk" : [regsub {/CLK$} $pin {}]}]
      row [format "%-16s %.33s" $label $shown] $cells
    }
    foreach {label index} {"reference, early" 1 "reference, middle of early and late" -1} {
      set cells {}
      foreach name $names {
        if {[dict exists $data($name,$corner) $::reference/CLK]} {
          lassign [dict get $data($name,$corner) $::reference/CLK] kind early late
          lappend cells [format %.1f [expr {$index == 1 ? $early : ($early + $late) / 2}]]
        } else {
          lappend cells -
        }
      }
      row $label $cells
    }
    foreach {group kinds} {"top registers" {register port} "partition pins" partition} {
      set count ""
      foreach against [list $first base] {
        set means {}
        set ranges {}
        foreach name $names {
          set other [expr {$against eq "base" ? [dict get $::setups $name base] : $first}]
          set result [expr {$other ni $names ? {} : [shifts $data($name,$corner) $data($other,$corner) $kinds]}]
          if {[llength $result]} {
            lassign $result count shift least most
            lappend means [format %+.1f $shift]
            lappend ranges [format "%+.1f %+.1f" $least $most]
          } else {
            lappend means -
            lappend ranges -
          }
        }
        set title [expr {$against eq "base" ? "base" : $first}]
        row "$group ($count), mean shift vs $title" $means
        row "$group, least and most vs $title" $ranges
      }
    }
    foreach {label kinds} {"latest top register" {register port} "earliest flop or macro, flat" {register port inner}
                           "latest flop or macro, flat" {register port inner}} {
      set cells {}
      foreach name $names {
        set found [extremes $data($name,$corner) $kinds]
        if {![llength $found] || ([string match *flat $label] && [dict get $::setups $name level] ne "flat")} {
          lappend cells -
        } else {
          lappend cells [format %.1f [lindex $found [expr {[string match earliest* $label] ? 0 : 1}]]]
        }
      }
      row $label $cells
    }
  }
  puts ""
  dict for {name setup} $::setups {
    set base [dict get $setup base]
    puts [format "%-3s %s%s" $name [dict get $setup label] [expr {$base eq "-" ? "" : " (base $base)"}]]
  }
}

# ---------------------------------------------------------------- steps
# table (the default) runs every session and prints the table; report
# prints it again from the sessions' files; extract and time are the
# sessions themselves.
set clock_name [expr {$mode eq "shift" ? "shift_clk" : "core_clk"}]
switch $step {
  extract {
    if {[catch {extract_level $::env(CORR_LEVEL) $::env(CORR_SOURCE)} message]} {
      fail "extraction of $::env(CORR_LEVEL): $message"
    }
    puts "SESSION DONE"
  }
  time {
    set name $::env(CORR_SETUP)
    if {[catch {time_session $name [dict get $setups $name] $::env(CORR_CORNERS)} message]} {
      fail "set-up $name: $message"
    }
    puts "SESSION DONE"
  }
  report {
    print_table
  }
  table {
    if {![info exists ::env(CORR_SIGNOFF_TIMER)]} {
      fail "CORR_SIGNOFF_TIMER gives no command line for the sign-off timer"
    }
    set signoff_timer $::env(CORR_SIGNOFF_TIMER)
    set own [own_command]
    file mkdir $work_dir
    set started [clock seconds]
    puts "     sessions"
    # Each DEF is extracted once for every source that a set-up reads.
    set extractions {}
    dict for {name setup} $setups {
      foreach {level key} {pfe_engine top pfe_partition partition} {
        if {[dict get $setup $key] in {signoff local}} {
          dict set extractions "$level [dict get $setup $key]" 1
        }
      }
    }
    foreach extraction [dict keys $extractions] {
      lassign $extraction level source
      set def [dict get [list pfe_engine $top_def pfe_partition $part_def] $level]
      set spef [spef_file $level $source]
      if {![file exists $spef] || [file mtime $spef] < [file mtime $def]} {
        run_session [expr {$source eq "signoff" ? $signoff_timer : $own}] $work_dir/extract.$level.$source.log \
          CORR_STEP=extract CORR_LEVEL=$level CORR_SOURCE=$source
      }
    }
    dict for {name setup} $setups {
      set command [expr {[dict get $setup timer] eq "signoff" ? $signoff_timer : $own}]
      set groups [expr {[dict get $setup sessions] eq "one" ? [lmap corner $corners {list $corner}] : [list $corners]}]
      foreach group $groups {
        run_session $command $work_dir/$name.[join $group _].log \
          CORR_STEP=time CORR_SETUP=$name CORR_CORNERS=$group
      }
    }
    print_table
    puts [format "\n     %d s in all" [expr {[clock seconds] - $started}]]
  }
}
