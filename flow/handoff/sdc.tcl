# ============================================================================
# sdc.tcl : one mode's constraints as read on the routed database
# ============================================================================

source [file join [file dirname [info script]] .. lib common.tcl]
source $lib_dir/corners.tcl

set mode      $::env(HANDOFF_MODE)
set spef_dir  $::env(HANDOFF_DIR)
set raw_file  $::env(HANDOFF_RAW_SDC)
set refs_file $::env(HANDOFF_REFS)

# ---------------------------------------------------------------- design
# All three corners are loaded, so that each port budget's reference
# register is the one nearest the mean clock arrival at every corner.
set corners {SS TT FF}
set suffixes {slow typical fast}

if {$level eq "pfe_engine"} {
  source $flow_dir/views.tcl
  read_engine_physical
  read_engine_corners $corners
} else {
  read_physical
  define_corners {*}$corners
  foreach corner $corners {
    read_corner_timing $corner
  }
}
read_db [stage_file 6_final.odb]

# The SDC measures the clock arrival at the registers while it is read, so
# the parasitics must be in place before it.
foreach corner $corners suffix $suffixes {
  read_spef -corner $corner $spef_dir/${level}_$suffix.spef
}

# ---------------------------------------------------------------- constraints
set clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
write_sdc -digits 4 $raw_file

# ---------------------------------------------------------------- reference registers
# Clock arrival at each reference pin, the middle of its early and late
# rising edge at each corner, for the notes of the written file.
set file [open $raw_file]
set text [read $file]
close $file
set names {}
foreach {words name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  if {$name ni $names} {
    lappend names $name
  }
}

set out [open $refs_file w]
foreach name $names {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "sdc: reference pin $name not found on the routed database"
  }
  set times {}
  foreach corner $corners {
    with_output_to_variable report {report_arrival -scene $corner -digits 1 $pin}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock early late]} {
      error "sdc: no rising clock arrival at $name in $corner"
    }
    lappend times [format %.1f [expr {($early + $late) / 2.0}]]
  }
  puts $out [join [list $name $clock {*}$times] \t]
}
close $out
