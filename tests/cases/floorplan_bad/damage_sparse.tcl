# ============================================================================
# damage_sparse.tcl : placed partition in an outline too large for it
# ============================================================================

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- utilization
# Logic gates worth 700 um2 leave the core, which then holds too little for
# its size, as an outline drawn too large would. Flops, latches, clock gates,
# buffers and inverters (which the scan chains pass through once placed),
# taps and spare cells stay, so that only the utilization is off.
set removed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|DLL|ICG|TAPCELL|BUF|INV|HB)} [$master getName]]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set removed [expr {$removed + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  odb::dbInst_destroy $inst
  if {$removed >= 700.0} {
    break
  }
}
puts [format "damage_sparse: %.0f um2 of logic gates removed" $removed]

write_db $::env(DAMAGED_DB)
