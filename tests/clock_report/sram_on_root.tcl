# ============================================================================
# sram_on_root.tcl
# Moves one SRAM clock pin onto the clock root net
# ============================================================================

read_db $::env(IFU_TEST_ODB)
set block [ord::get_db_block]

set root [[$block findBTerm clk] getNet]
set moved ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set moved [$inst findITerm clk]
    break
  }
}
if {$moved eq "" || $moved eq "NULL" || $root eq "NULL"} {
  error "no fakeram_256x128 clock pin or no clk net"
}

$moved disconnect
$moved connect $root
puts "moved [[$moved getInst] getName]/clk to net [$root getName]"
write_db $::env(IFU_TEST_BAD_ODB)
