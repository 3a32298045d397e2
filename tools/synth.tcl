# ============================================================================
# synth.tcl : gatesyn synthesis script for both levels
# ============================================================================

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_OUT)
set reports  [file dirname $netlist]

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- libraries
# The first Liberty sets the time unit (ps), so the macros' views, which are
# in ns, come last.
foreach liberty [env_list SYNTH_LIBS] {
  read_liberty $liberty
}
foreach lef [env_list SYNTH_LEFS] {
  read_lef $lef
}
set_dont_use [env_list SYNTH_DONT_USE]

# ---------------------------------------------------------------- design rules
# Registers stay one to one with the RTL and store its own polarity, so the
# equivalence check and the scan swap can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------- sources
set blackboxes {}
foreach module [env_list SYNTH_BLACKBOX] {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}[env_list SYNTH_RTL]

set sdc_options {}
foreach folder [env_list SYNTH_SDC_DIRS] {
  lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $::env(SYNTH_SDC)

# ---------------------------------------------------------------- kept cells
# The revision field's tie cells stay as written, the unread ones too, and
# their nets get no buffer, so that a metal-only change can move each bit
# by wiring its net to the other cell of its pair.
set revision_cells [get_cells -hierarchical -quiet *u_revision*]
if {[llength $revision_cells] > 0} {
  set_dont_touch $revision_cells
}

# ---------------------------------------------------------------- build
set stages [env_list SYNTH_STAGES]
if {$stages ne {}} {
  synthesize -stages $stages
} else {
  synthesize
}

# ---------------------------------------------------------------- results
report_results             > $reports/synth_results.txt
report_cell_usage -flat    > $reports/synth_cells.txt
report_estimate            > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_checks.txt
write_netlist -flat $netlist
