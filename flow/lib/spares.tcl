# ============================================================================
# spares.tcl : spare gate clusters and the revision field's placement
# ============================================================================
# Stirling-PFE Specification, section 15. Each cluster holds the same gates
# and one tie-low cell, side by side in two runs of free sites. The cells are
# created after placement and its repair, in the gaps that the legal
# placement leaves, fixed where they stand and kept from repair, so that
# later legalization moves the logic around them.

# ---------------------------------------------------------------- cluster
# Cells of one cluster in the order they stand in their runs: two halves,
# each with a tie cell of its own at the end that faces the other half, so
# that each tie net stays within its run. Name and master. A tie net is
# named spare_cNN_tie_K, apart from every cell name, since a netlist may
# not give a wire and a cell one name.
set spare_cluster_cells {
  inv_0   INVx1_ASAP7_75t_L
  inv_1   INVx1_ASAP7_75t_L
  buf_0   BUFx4_ASAP7_75t_L
  buf_1   BUFx6f_ASAP7_75t_L
  nand2   NAND2x1_ASAP7_75t_L
  nor2    NOR2x1_ASAP7_75t_L
  and2    AND2x2_ASAP7_75t_L
  or2     OR2x2_ASAP7_75t_L
  tielo_0 TIELOx1_ASAP7_75t_L
  tielo_1 TIELOx1_ASAP7_75t_L
  ao21_0  AO21x1_ASAP7_75t_L
  ao21_1  AO21x1_ASAP7_75t_L
  aoi22   AOI22x1_ASAP7_75t_L
  nor3    NOR3x1_ASAP7_75t_L
  and5    AND5x1_ASAP7_75t_L
  xor2    XOR2x1_ASAP7_75t_L
}

# Free sites are kept away from macros and partitions by this much, as the
# taps are.
set spare_macro_halo 2.0

# ---------------------------------------------------------------- free sites
# Free runs of sites, one list for each row: {row x_low x_high} in database
# units, where no placed instance and no placement blockage stands. The
# clusters go in after detailed placement, so every placed cell stands on
# its legal sites.
proc spare_free_runs {} {
  set block [ord::get_db_block]
  set halo  [$block micronsToDbu $::spare_macro_halo]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  # A blockage that only limits density (the engine's clock trunk corridor)
  # counts too: the placer's check refuses a fixed cell under one.
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set runs {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach b $boxes {
      lassign $b x0 y0 x1 y1
      if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
        continue
      }
      set cut {}
      foreach run $free {
        lassign $run a z
        if {$x1 <= $a || $x0 >= $z} {
          lappend cut $run
          continue
        }
        if {$x0 > $a} { lappend cut [list $a $x0] }
        if {$x1 < $z} { lappend cut [list $x1 $z] }
      }
      set free $cut
    }
    foreach run $free {
      lappend runs [list $row {*}$run]
    }
  }
  return $runs
}

# ---------------------------------------------------------------- placement
# The run of free sites nearest to (x, y) that holds width, and the left
# edge there on the site grid: {row x_left distance}, or {} for none.
proc spare_nearest_run {runs x y width} {
  set best {}
  foreach run $runs {
    lassign $run row a z
    if {$z - $a < $width} {
      continue
    }
    set site  [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set left [expr {min(max($x - $width / 2, $a), $z - $width)}]
    set left [expr {$origin + int(ceil(double($left - $origin) / $site)) * $site}]
    if {$left + $width > $z} {
      set left [expr {$left - $site}]
    }
    if {$left < $a} {
      continue
    }
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 2]} {
      set best [list $row $left $distance]
    }
  }
  return $best
}

# Takes the sites from left to left + width out of the free runs.
proc spare_take {runs row left width} {
  set result {}
  foreach run $runs {
    lassign $run r a z
    if {$r ne $row || $left + $width <= $a || $left >= $z} {
      lappend result $run
      continue
    }
    if {$left > $a} { lappend result [list $r $a $left] }
    if {$left + $width < $z} { lappend result [list $r [expr {$left + $width}] $z] }
  }
  return $result
}

# Places instances side by side from left in row, fixed (firm) and kept.
proc spare_place_row {insts row left} {
  set x $left
  set y [lindex [$row getOrigin] 1]
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

proc spare_width {masters} {
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  return $width
}

# Creates cluster NAME at the free runs nearest (x, y) in microns, in two
# halves of about 2.6 um, so that a cluster also fits beside the clock
# trunk's corridor on the spine: the first half in the run nearest to the
# target, the second in the run nearest to the first. Each half's inputs are
# tied by its own tie cell. Returns the free runs that remain.
proc spare_cluster {runs name x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set halves {{} {}}
  set half 0
  foreach {kind master_name} $::spare_cluster_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    lset halves $half [concat [lindex $halves $half] [list $inst]]
    if {$kind eq "tielo_0"} {
      set half 1
    }
  }

  set tx [$block micronsToDbu $x]
  set ty [$block micronsToDbu $y]
  set far 0
  set k 0
  foreach insts $halves {
    set tie_net [odb::dbNet_create $block ${name}_tie_$k]
    foreach inst $insts {
      set tie [string match *_tielo_* [$inst getName]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && ($tie || [$mterm getIoType] eq "INPUT")} {
          $iterm connect $tie_net
        }
      }
    }
    $tie_net setDoNotTouch 1

    set width [spare_width [lmap inst $insts {$inst getMaster}]]
    set spot [spare_nearest_run $runs $tx $ty $width]
    if {$spot eq {}} {
      error "spares: no free run of [$block dbuToMicrons $width] um for $name"
    }
    lassign $spot row left distance
    spare_place_row $insts $row $left
    set runs [spare_take $runs $row $left $width]
    if {$k == 0} {
      set far $distance
      set tx [expr {$left + $width / 2}]
      set ty [expr {[[$row getBBox] yMin] + [[$row getBBox] dy] / 2}]
    }
    incr k
  }
  puts [format "spares: %s at (%.2f, %.2f) um, %.2f um from its target, %d cells" $name \
    [$block dbuToMicrons $tx] [$block dbuToMicrons $ty] [$block dbuToMicrons $far] \
    [llength [concat {*}$halves]]]
  return $runs
}

# ---------------------------------------------------------------- revision field
# The tie-high and tie-low cells of each revision bit stand side by side at
# the free run nearest to the cells that read the bit.
proc spare_place_revision {runs pattern} {
  set block [ord::get_db_block]
  set pairs [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $pattern $name] && [regexp {g_bit\\?\[(\d+)\\?\]} $name -> bit]} {
      dict lappend pairs $bit $inst
    }
  }
  if {[dict size $pairs] == 0} {
    error "spares: no revision cells match $pattern"
  }
  foreach bit [lsort -integer [dict keys $pairs]] {
    set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $pairs $bit]]
    if {[llength $insts] != 2} {
      error "spares: revision bit $bit has [llength $insts] cells, not 2"
    }
    set xs {}
    set ys {}
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        foreach load [$net getITerms] {
          set other [$load getInst]
          if {$other eq $inst} {
            continue
          }
          lassign [$other getLocation] lx ly
          lappend xs $lx
          lappend ys $ly
        }
      }
    }
    if {[llength $xs] == 0} {
      error "spares: revision bit $bit reaches no cell"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set width [spare_width [lmap inst $insts {$inst getMaster}]]
    set spot [spare_nearest_run $runs $x $y $width]
    if {$spot eq {}} {
      error "spares: no free run for revision bit $bit"
    }
    lassign $spot row left distance
    spare_place_row $insts $row $left
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
    set runs [spare_take $runs $row $left $width]
    puts [format "spares: revision bit %d at (%.2f, %.2f) um, %.2f um from its loads" $bit \
      [$block dbuToMicrons $left] [$block dbuToMicrons [lindex [$row getOrigin] 1]] \
      [$block dbuToMicrons $distance]]
  }
  return $runs
}

# ---------------------------------------------------------------- targets
# Register centres in microns, flip-flops, latches and clock gates of this
# level alone.
proc spare_registers {} {
  set block [ord::get_db_block]
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      set box [$inst getBBox]
      lappend points [list [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]] \
                           [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  if {[llength $points] == 0} {
    error "spares: no registers to spread the clusters over"
  }
  return $points
}

proc spare_nearest {point targets} {
  lassign $point x y
  set best -1
  set index -1
  set k 0
  foreach target $targets {
    lassign $target tx ty
    set d [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best < 0 || $d < $best} {
      set best $d
      set index $k
    }
    incr k
  }
  return [list $index $best]
}

# Cluster targets that reach every register within radius microns. The
# seeds stand where they are given. Then, while a register is out of reach,
# the one farthest from all targets so far is taken, and the target goes to
# the register near it (within radius) that brings the most registers still
# out of reach within radius. Returns the targets.
proc spare_cover_targets {seeds radius} {
  set registers [spare_registers]
  set targets $seeds
  set open {}
  foreach point $registers {
    if {$targets eq {} || [lindex [spare_nearest $point $targets] 1] > $radius} {
      lappend open $point
    }
  }
  while {[llength $open] > 0} {
    set far -1
    set farthest {}
    foreach point $open {
      set d [expr {$targets eq {} ? 0 : [lindex [spare_nearest $point $targets] 1]}]
      if {$d > $far} {
        set far $d
        set farthest $point
      }
    }
    lassign $farthest fx fy
    set candidates {}
    foreach point $registers {
      lassign $point x y
      if {abs($x - $fx) + abs($y - $fy) <= $radius} {
        lappend candidates $point
      }
    }
    set step [expr {max(1, [llength $candidates] / 150)}]
    set best -1
    set chosen $farthest
    for {set i 0} {$i < [llength $candidates]} {incr i $step} {
      lassign [lindex $candidates $i] cx cy
      set reached 0
      foreach point $open {
        lassign $point x y
        if {abs($x - $cx) + abs($y - $cy) <= $radius} {
          incr reached
        }
      }
      if {$reached > $best} {
        set best $reached
        set chosen [list $cx $cy]
      }
    }
    lappend targets $chosen
    lassign $chosen cx cy
    set still {}
    foreach point $open {
      lassign $point x y
      if {abs($x - $cx) + abs($y - $cy) > $radius} {
        lappend still $point
      }
    }
    set open $still
  }
  set reach 0
  foreach point $registers {
    set reach [expr {max($reach, [lindex [spare_nearest $point $targets] 1])}]
  }
  puts [format "spares: %d targets reach every register within %.1f um" [llength $targets] $reach]
  return $targets
}

# Centre of the instances whose names match one of patterns, in microns.
proc spare_centre {patterns} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[matches_one $patterns [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs [$block dbuToMicrons $x]
      lappend ys [$block dbuToMicrons $y]
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no instance matches $patterns"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
               [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc matches_one {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Places one cluster at each target {x y}, named spare_c00 onwards.
proc spare_clusters {targets} {
  set runs [spare_free_runs]
  set k 0
  foreach target $targets {
    lassign $target x y
    set runs [spare_cluster $runs [format spare_c%02d $k] $x $y]
    incr k
  }
  return $runs
}
