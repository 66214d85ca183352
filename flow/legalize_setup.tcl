# ============================================================================
# legalize_setup.tcl
# Blockage release and supply hookup before legalization
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Partial blockages
# ----------------------------------------------------------------------------

# The partial blockages over the aligner and crossbar only steer global
# placement. The legalizer treats them as full blockages and then searches
# for minutes for sites outside them, so they are removed here.
set released 0
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
utl::info FLW 961 "Released $released partial blockages."

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Port buffers and repair cells added since the grid was built.
global_connect
