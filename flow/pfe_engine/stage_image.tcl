# ============================================================================
# stage_image.tcl : layout picture of a top stage from its DEF
# ============================================================================

source [file join [file dirname [info script]] .. lib common.tcl]
source $flow_dir/views.tcl

set stage $::env(IMAGE_STAGE)
read_engine_physical
read_def [stage_file $stage.def]

# ---------------------------------------------------------------- view
# The M8 and M9 grid covers the whole engine, so supply nets stay hidden.
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2} {
  lappend hidden -display_option [list $control false]
}
# With IMAGE_MARKS set, the boxes of the spare clusters and of the revision
# field are written there, in um, for the picture to mark them: at its scale
# a cluster is a pixel high.
if {[info exists ::env(IMAGE_MARKS)]} {
  set block [ord::get_db_block]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_c\d+)_} $name -> group] || [regexp {u_revision} $name group]} {
      set box [$inst getBBox]
      if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] x0 y0 x1 y1
        dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      } else {
        dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set die [$block getDieArea]
  set file [open $::env(IMAGE_MARKS) w]
  puts $file "die [$block dbuToMicrons [$die dx]] [$block dbuToMicrons [$die dy]]"
  dict for {group box} $boxes {
    puts $file "$group [lmap value $box {$block dbuToMicrons $value}]"
  }
  close $file
}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.2}]
set picture    [expr {[info exists ::env(IMAGE_OUT)] ? $::env(IMAGE_OUT) : [stage_file $stage.png]}]
save_image {*}$hidden -resolution $resolution [file normalize $picture]
