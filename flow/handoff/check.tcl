# ============================================================================
# check.tcl : hand-off views of one mode and corner in a fresh timer
# ============================================================================

set level        $::env(CHECK_LEVEL)
set mode         $::env(CHECK_MODE)
set corner       $::env(CHECK_CORNER)
set views        $::env(CHECK_VIEWS)
set sdc_dir      $::env(CHECK_SDC_DIR)
set report       $::env(CHECK_REPORT)
set platform_dir $::env(PLATFORM_DIR)
set vt_list      $::env(VT_LIST)
set suffix       [dict get {SS slow TT typical FF fast} $corner]

# ---------------------------------------------------------------- libraries
# The kit's cell libraries carry timing groups on output pins, which the
# timer reports on every read (message 1212) and ignores.
suppress_msg 1212
set nldm $platform_dir/lib/NLDM
foreach vt $vt_list {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_liberty $views/macros/$macro.lib
}
if {$level eq "pfe_engine"} {
  read_liberty $views/pfe_partition/pfe_partition_$suffix.lib
}

# ---------------------------------------------------------------- design
read_verilog $views/$level/$level.v
link_design $level
read_spef $views/$level/${level}_$suffix.spef

puts "check: reading $sdc_dir/$level/${level}_$mode.sdc"
read_sdc $sdc_dir/$level/${level}_$mode.sdc
puts "check: constraints read"

# ---------------------------------------------------------------- results
check_setup -verbose > $report
with_output_to_variable setup {report_worst_slack -max -digits 3}
with_output_to_variable hold {report_worst_slack -min -digits 3}
regexp {worst slack (?:max )?(\S+)} $setup -> setup_slack
regexp {worst slack (?:min )?(\S+)} $hold -> hold_slack
puts "check: result $level $mode $corner setup $setup_slack hold $hold_slack"
