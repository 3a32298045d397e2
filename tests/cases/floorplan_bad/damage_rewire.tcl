# ============================================================================
# damage_rewire.tcl : placed partition with a half-rewired spare gate
# ============================================================================

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------- spare
# One input of the first cluster's NOR2 leaves its tie net for a register's
# output, as a metal change that stopped half-way would leave it. Its other
# input stays tied and its output stays open.
set spare [$block findInst spare_c00_nor2]
if {$spare eq "NULL"} {
  error "damage_rewire: no spare_c00_nor2"
}
set register {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst findITerm QN] ne "NULL"} {
    set register $inst
    break
  }
}
set net [[$register findITerm QN] getNet]
$spare setDoNotTouch 0
set iterm [$spare findITerm A]
[$iterm getNet] setDoNotTouch 0
$iterm disconnect
$iterm connect $net
puts "damage_rewire: spare_c00_nor2/A moved to [$net getName] of [$register getName]"

write_db $::env(DAMAGED_DB)
