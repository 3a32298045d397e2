# ============================================================================
# floorplan.tcl : pfe_partition outline, macros, pins, grid and taps
# ============================================================================

# ---------------------------------------------------------------- outline
# The pin edge (east) keeps a margin free of rows and straps, so that no
# supply strap on M6 meets a pin there. The other edges keep a thin margin,
# so that rails and lower straps stop short of the die edge and only the M6
# straps become supply pins of the abstract.
set block       [ord::get_db_block]
set site        [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width  [$block dbuToMicrons [$site getWidth]]
set row_height  [$block dbuToMicrons [$site getHeight]]
set pin_margin  [expr {20 * $site_width}]
set edge_x      [expr {4 * $site_width}]
set edge_y      $row_height

set rows        [expr {round($core_height / $row_height)}]
set sites       [expr {round(($core_width - $pin_margin - $edge_x) / $site_width)}]
set core_urx    [expr {$edge_x + $sites * $site_width}]
set core_ury    [expr {$edge_y + $rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$core_urx + $pin_margin}] [expr {$core_ury + $edge_y}]] \
  -core_area [list $edge_x $edge_y $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

set core      [$block getCoreArea]
set core_llx  [$block dbuToMicrons [$core xMin]]
set core_lly  [$block dbuToMicrons [$core yMin]]
set core_urx  [$block dbuToMicrons [$core xMax]]
set core_ury  [$block dbuToMicrons [$core yMax]]
set die       [$block getDieArea]
set die_urx   [$block dbuToMicrons [$die xMax]]

# ---------------------------------------------------------------- macros
# Each bank lane has one node bank and one header copy. Lanes 0 and 1 stand
# in the south band, lanes 3 and 2 in the north band, along the far (west)
# edge. Every macro is mirrored so that its pin edge faces east, towards the
# logic, across a channel that also holds its hold buffers.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    continue
  }
  switch $master {
    fakeram_256x64     { set bank($lane) $inst }
    fakeregfile_128x64 { set copy($lane) $inst }
  }
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

set bands [list south {0 1} north {3 2}]
foreach {band lanes} $bands {
  set x $core_llx
  foreach lane $lanes {
    foreach inst [list $bank($lane) $copy($lane)] {
      set master [$inst getMaster]
      set width  [$block dbuToMicrons [$master getWidth]]
      set height [$block dbuToMicrons [$master getHeight]]
      if {$band eq "south"} {
        set y $core_lly
      } else {
        set y [expr {$core_ury - [snap $height $row_height]}]
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
      $inst setPlacementStatus FIRM
      set x [snap [expr {$x + $width + $macro_channel}] $site_width]
    }
  }
}

# ---------------------------------------------------------------- taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ---------------------------------------------------------------- power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core_grid -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# The macros' supply pins are M4 bars, which the M5 straps cross.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -default \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen

# ---------------------------------------------------------------- pins
# All pins sit on the east (spine) edge on M4, in interface order with the
# clock at the middle. Each scan pin goes in among them at its segment's
# stripe. Scan pins on M6 broke the end-of-line keep-out of the top's wires
# against the abstract's obstructions at 134 pins (run E03); the M4 pins
# showed none.
proc bus_ports {block name} {
  set ports {}
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  for {set i 0} {[$block findBTerm "$name\[$i\]"] ne "NULL"} {incr i} {
    lappend ports "$name\[$i\]"
  }
  return $ports
}

set result_ports {}
foreach name {res_data res_valid res_ready cr_release} {
  lappend result_ports {*}[bus_ports $block $name]
}
set broadcast_ports {}
foreach name {bc_valid bc_config bc_handle bc_data} {
  lappend broadcast_ports {*}[bus_ports $block $name]
}
set control_ports {}
foreach name {core_rst_n bist_run bist_done bist_fail scan_en test_mode} {
  lappend control_ports {*}[bus_ports $block $name]
}
set half [expr {[llength $broadcast_ports] / 2}]
# The control ports, scan_en among them, go to the south end because the
# top feeds scan_en and test_mode from its south edge.
set edge_ports [concat $control_ports $result_ports \
  [lrange $broadcast_ports 0 [expr {$half - 1}]] core_clk \
  [lrange $broadcast_ports $half end]]

set edge_pitch [expr {($core_ury - $core_lly) / [llength $edge_ports]}]
set entries {}
set k 0
foreach name $edge_ports {
  lappend entries [list [expr {$core_lly + ($k + 0.5) * $edge_pitch}] $name]
  incr k
}
set stripe [expr {($core_ury - $core_lly) / $scan_chains}]
for {set i 0} {$i < $scan_chains} {incr i} {
  set y [expr {$core_lly + ($i + 0.5) * $stripe}]
  lappend entries [list [expr {$y - 1.0}] "$scan_in_port\[$i\]"]
  lappend entries [list [expr {$y + 1.0}] "$scan_out_port\[$i\]"]
}
# lsort is stable, so ports at one height keep their interface order.
set entries [lsort -real -index 0 $entries]

set pin_pitch [expr {($core_ury - $core_lly) / [llength $entries]}]
set y [expr {$core_lly + $pin_pitch / 2}]
foreach entry $entries {
  place_pin -pin_name [lindex $entry 1] -layer $pin_layer -location [list $die_urx $y] \
    -pin_size [list $pin_length 0.024] -force_to_die_boundary
  set y [expr {$y + $pin_pitch}]
}

