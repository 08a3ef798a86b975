# ==============================================================================
# strip_group_left.tcl : strip group left in a grade without strip
# ==============================================================================
# Sourced by scripts/check_floorplan.tcl through CHECK_EDIT, on a database of
# a grade that sets strip_region 0.
set block [ord::get_db_block]

# The strip's region and group, holding the south request buffers
set region [odb::dbRegion_create $block revision_b_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $core_margin] [ord::microns_to_dbu $core_margin] \
  [ord::microns_to_dbu [expr {$die_width - $core_margin}]] [ord::microns_to_dbu $strip_top]
set group [odb::dbGroup_create $region revision_b_strip]
set members 0
foreach inst [$block getInsts] {
  if {[string match input* [$inst getName]] && [$inst getGroup] eq "NULL"} {
    $group addInst $inst
    incr members
  }
}
puts "strip_group_left.tcl: revision_b_strip group of $members input buffers"
