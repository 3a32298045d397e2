# ============================================================================
# parasitics.tcl : per-corner SPEF of a routed level
# ============================================================================

source [file join [file dirname [info script]] .. lib common.tcl]

set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# The routed DEF is extracted with the kit's rules and the flow's via
# resistances in a timer session of its own, as sign-off extracts it. The
# router's own extraction of the database reads about 7% more capacitance,
# which took 8.3 ps off the partition's worst setup against sign-off.
if {$level eq "pfe_engine"} {
  source $flow_dir/views.tcl
  read_engine_physical
} else {
  read_physical
}
read_timing SS
read_def [stage_file 6_final.def]
set_wire_values

# ASAP7 has one set of extraction rules, so the three files hold the same
# parasitics. They are written per corner for flows that read one a corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach suffix {slow typical fast} {
  write_spef $out_dir/${level}_$suffix.spef
}
