# ============================================================================
# channels.tcl    Keep only the floorplan's own soft blockages
# ============================================================================

# The macro placer adds soft blockages in every narrow channel between
# macros. Those would keep the log writers out of their log channels and the
# TAP and AXI logic out of the south band, so only the floorplan's own
# blockages (macros.tcl) are kept.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if { [$blockage isSoft] && $blockage ni $::floorplan_soft_blockages } {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "Removed $removed soft blockages of the macro placer"
