source flow/config.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

# A delay line turned by 90 degrees
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $delay_line_master} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}

# A flop inside the history SRAM's keep-out, with its scan input cut
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] disconnect
    break
  }
}
set history [lindex [get_cells -hier -filter "ref_name == $history_master"] 0]
set box [[$block findInst [get_full_name $history]] getBBox]
$inst setLocation [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu 4.0]}]

# A lane register in the north band
foreach lane_flop [$block getInsts] {
  if {[string match g_lane* [$lane_flop getName]] && [string match sg13g2_sdf* [[$lane_flop getMaster] getName]] && $lane_flop ne $inst} {
    break
  }
}
set die [$block getDieArea]
$lane_flop setLocation [expr {[$die xMax] / 2}] [expr {[$die yMax] - [ord::microns_to_dbu 100.0]}]

# A read-data register 300 um along the channel from its pin
set macro [sta::sta_to_db_inst [lindex [get_cells -hier -filter "ref_name == $delay_line_master"] end]]
foreach load [[[$macro findITerm {B_DOUT[0]}] getNet] getITerms] {
  set register [$load getInst]
  if {$register ne $macro} {
    lassign [$register getLocation] x y
    $register setLocation [expr {$x + [ord::microns_to_dbu 300.0]}] $y
  }
}

# A beam output register in the middle of the die
set register [[[[$block findBTerm {m_beam_tdata[5]}] getNet] getFirstOutput] getInst]
while {![[$register getMaster] isSequential]} {
  set register [[[[$register findITerm A] getNet] getFirstOutput] getInst]
}
$register setLocation [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}]

# An element pin on the south edge
place_pin -pin_name s_elem_tvalid -layer Metal2 -location {300 0} -pin_size {0.3 0.6} -force_to_die_boundary

# Every register of lane 0 raised by 300 um, off the height of the gap
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[0\\?\]\.} [$inst getName]] && [[$inst getMaster] isSequential] && $inst ne $lane_flop} {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + [ord::microns_to_dbu 300.0]}]
  }
}

# The die widened by 20 um, off the level's outline
set outline [odb::Rect]
$outline init 0 0 [expr {[$die xMax] + [ord::microns_to_dbu 20.0]}] [$die yMax]
$block setDieArea $outline

write_db $build_dir/fault/3_place.odb
