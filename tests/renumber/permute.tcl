# ============================================================================
# permute.tcl
# A copy of a database with the same content and other ids
# ============================================================================
#
# Reads IFU_PERMUTE_IN, frees IFU_PERMUTE_COUNT instance and net slots in
# ascending or descending order (IFU_PERMUTE_ORDER up or down), then adds the
# same buffers and nets in the same order, so that the two orders give the
# new objects the freed slots in opposite orders, as the tree stage's repair
# did from one process to the next. Writes IFU_PERMUTE_OUT.

read_db $::env(IFU_PERMUTE_IN)
set db    [ord::get_db]
set block [ord::get_db_block]
set count $::env(IFU_PERMUTE_COUNT)
set master [$db findMaster BUFx2_ASAP7_75t_L]

set spares {}
for {set i 0} {$i < $count} {incr i} {
  lappend spares [list [odb::dbInst_create $block $master "ifu_permute_spare_$i"] \
                       [odb::dbNet_create $block "ifu_permute_spare_net_$i"]]
}
if {$::env(IFU_PERMUTE_ORDER) eq "down"} {
  set spares [lreverse $spares]
}
foreach spare $spares {
  lassign $spare inst net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# The new buffers stand unconnected at the core's lower left corner, each
# with an output net of its own.
set core [$block getCoreArea]
for {set i 0} {$i < $count} {incr i} {
  set inst [odb::dbInst_create $block $master "ifu_permute_buf_$i"]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "ifu_permute_net_$i"]
  [$inst findITerm Y] connect $net
}
write_db $::env(IFU_PERMUTE_OUT)
