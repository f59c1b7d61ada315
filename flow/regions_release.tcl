# ============================================================================
# regions_release.tcl    Release the placement regions after global placement
# ============================================================================

set block [ord::get_db_block]

foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "Placement regions released"
