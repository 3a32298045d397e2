# ============================================================================
# damage.tcl : placed partition with floorplan and scan faults
# ============================================================================

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- macros
# Node bank 0 turned back to R0 in place, so its pins face the far edge.
set bank [$block findInst {g_lane\[0\].u_node_bank.u_macro}]
set before [[$bank getBBox] xMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
lassign [$bank getLocation] x y
$bank setLocation [expr {$x - ([[$bank getBBox] xMin] - $before)}] $y
$bank setPlacementStatus FIRM

# Header copy 1 lifted 4 um off the south band, into rows that reach it.
set copy [$block findInst {g_lane\[1\].u_header_copy.u_macro}]
lassign [$copy getLocation] x y
$copy setPlacementStatus PLACED
$copy setLocation $x [expr {$y + 4 * $dbu}]
$copy setPlacementStatus FIRM

# ---------------------------------------------------------------- pins
set pin [$block findBTerm res_valid]
foreach bpin [$pin getBPins] {
  foreach box [$bpin getBoxes] {
    set height [expr {[$box yMax] - [$box yMin]}]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set y      [$box yMin]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $pin]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] 0 $y $width [expr {$y + $height}]
$bpin setPlacementStatus PLACED

# ---------------------------------------------------------------- utilization
# Spare cells worth 650 um2 take the core past its target.
set largest ""
set largest_area 0
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "CORE" && $area > $largest_area} {
      set largest $master
      set largest_area $area
    }
  }
}
set count [expr {int(ceil(650.0 * $dbu * $dbu / $largest_area))}]
for {set i 0} {$i < $count} {incr i} {
  set padding [odb::dbInst_create $block $largest "padding_$i"]
  $padding setLocation [expr {100 * $dbu}] [expr {45 * $dbu}]
  $padding setPlacementStatus PLACED
}

# ---------------------------------------------------------------- scan
# Chain 5 loses its lockup latch: the last flop drives scan_out[5].
set latch [$block findInst scan_lockup_5]
set last  [[$latch findITerm D] getNet]
set port  [$block findBTerm {scan_out[5]}]
set old   [$port getNet]
odb::dbInst_destroy $latch
$port disconnect
$port connect $last
odb::dbNet_destroy $old

write_db $::env(DAMAGED_DB)
