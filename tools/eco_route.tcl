# ============================================================================
# eco_route.tcl : router layer range of the ECO's low nets
# ============================================================================

# The router keeps each net that set_net_routing names to its range, and
# routes anew a net whose wire lies above the range, which the nets listed
# here never have.
set low_nets {}
foreach net $::eco_low_nets {
  lappend low_nets [get_nets [$net getName]]
}
set_net_routing -layers $::eco_low_layers $low_nets
puts "eco: [llength $low_nets] nets kept to $::eco_low_layers"
