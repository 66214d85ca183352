# ============================================================================
# db_ids.tcl
# Database ids of every instance, net and pin, for comparing two databases
# ============================================================================
#
# Reads IFU_IDS_ODB and writes IFU_IDS_OUT: one line per instance, net and
# instance pin with its id and name, in id order, and for each net the order
# of its pins. Two databases whose files are equal give the detailed router
# the same order of work.

read_db $::env(IFU_IDS_ODB)
set block [ord::get_db_block]
set file [open $::env(IFU_IDS_OUT) w]
foreach inst [$block getInsts] {
  puts $file "inst [$inst getId] [$inst getName]"
}
foreach net [$block getNets] {
  puts $file "net [$net getId] [$net getName]"
  foreach iterm [$net getITerms] {
    puts $file "  pin [$iterm getId] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
close $file
