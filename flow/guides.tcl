# The detailed placer keeps cells that belong to no group out of every region, so buffers, ties and tree cells that
# global placement or repair put inside a region join its group before each legalization.
proc join_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    # Port buffers start on the die edge, outside the core, and count from the nearest core position.
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
    foreach region [$block getRegions] {
      set box [lindex [$region getBoundaries] 0]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        incr joined
        break
      }
    }
  }
  puts "GUIDES cells joined $joined"
}
