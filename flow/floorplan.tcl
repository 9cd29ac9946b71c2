source flow/config.tcl
set stage_input $build_dir/1_synth.v
source flow/open.tcl
source flow/scan.tcl
set block [ord::get_db_block]

# Ports of each named bus in bit order, buses in the order given.
proc ports_by_name {names} {
  set block [ord::get_db_block]
  set found {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list 0 $port]
      } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base bit] && $base eq $name} {
        lappend bits [list $bit $port]
      }
    }
    if {![llength $bits]} {
      error "no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}

# Spreads pins evenly along one edge between two coordinates, on the layer's track grid.
proc place_pin_row {ports side layer from to} {
  global die_size
  set pitch [expr {($to - $from) / [llength $ports]}]
  set track [expr {$side eq "south" ? 0.48 : 0.42}]
  set index 0
  foreach port $ports {
    set along [expr {round(($from + ($index + 0.5) * $pitch) / $track) * $track}]
    switch $side {
      west  { set location [list 0 $along]; set size {0.6 0.3} }
      east  { set location [list $die_size $along]; set size {0.6 0.3} }
      south { set location [list $along 0]; set size {0.3 0.6} }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# OUTLINE
# The die side follows the outline that the utilization target fixes, and every position below is derived from it.
set die_size [expr {[info exists ::env(DIE_SIZE)] ? double($::env(DIE_SIZE)) : 1900.0}]
set core_margin 10.0
set core_top [expr {$die_size - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_margin $core_margin $core_top $core_top]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# NETLIST CLEANUP
remove_buffers
repair_tie_fanout [join $tie_low /]
repair_tie_fanout [join $tie_high /]

# SCAN FLOPS
swap_scan_flops

# DELAY LINES
# Two columns of four, 40 um in from the west and east edges. In each column the macros face each other in pairs across
# a pin channel, and the pairs stand back to back across the gap where the element registers sit.
set db [ord::get_db]
set delay_master [$db findMaster $delay_line_master]
set delay_width [ord::dbu_to_microns [$delay_master getWidth]]
set delay_height [ord::dbu_to_microns [$delay_master getHeight]]
set column_height [expr {4 * $delay_height + 2 * $pin_channel + $back_gap}]

# The south band holds only the steering table and the register port, so the columns stand right above the table's pin
# channel. Everything above them is the north band, which takes the FFT, rotator, accumulators and synthesis bank.
# The table and the history sit on the core edge, because a strip of rows behind a macro could only be reached across it.
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set table_master [$db findMaster $steer_table_master]
set table_height [ord::dbu_to_microns [$table_master getHeight]]
set column_bottom [expr {$core_bottom + $table_height + $pin_channel}]
set column_top [expr {$column_bottom + $column_height}]
set slot_y(0) [expr {$column_top - $delay_height}]
set slot_y(1) [expr {$slot_y(0) - $pin_channel - $delay_height}]
set slot_y(2) [expr {$column_bottom + $delay_height + $pin_channel}]
set slot_y(3) $column_bottom
set gap_bottom [expr {$slot_y(2) + $delay_height}]
set gap_top $slot_y(1)
set west_x $edge_margin
set east_x [expr {$die_size - $edge_margin - $delay_width}]
set middle_band [expr {$east_x - $west_x - $delay_width}]
puts "FLOORPLAN die_um $die_size middle_band_um $middle_band column_y_um [format {%.2f %.2f} $column_bottom $column_top]"

# Pins sit on the bottom edge of every kit SRAM, so R0 and MY face down and MX and R180 face up.
set west_orient {R0 MX R0 MX}
set east_orient {MY R180 MY R180}
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $delay_line_master} continue
  if {![regexp {(\d+)} [$inst getName] -> element]} {
    error "no element index in [$inst getName]"
  }
  if {$element < 4} {
    set x $west_x
    set orient [lindex $west_orient $element]
  } else {
    set x $east_x
    set orient [lindex $east_orient [expr {$element - 4}]]
  }
  place_macro -macro_name [$inst getName] -location [list $x $slot_y([expr {$element % 4}])] -orientation $orient
  lappend placed $element
}
if {[lsort -integer $placed] ne {0 1 2 3 4 5 6 7}} {
  error "delay lines found: [lsort -integer $placed]"
}

# STEERING TABLE AND HISTORY
# The table faces up across one more pin channel into the middle band, and the history faces down into the north band.
set table_inst [lindex [get_cells -hier -filter "ref_name == $steer_table_master"] 0]
set table_width [ord::dbu_to_microns [$table_master getWidth]]
place_macro -macro_name [get_full_name $table_inst] -orientation MX \
  -location [list [expr {($die_size - $table_width) / 2.0}] $core_bottom]

set history_inst [lindex [get_cells -hier -filter "ref_name == $history_master"] 0]
set history_master_db [$db findMaster $history_master]
set history_width [ord::dbu_to_microns [$history_master_db getWidth]]
set history_height [ord::dbu_to_microns [$history_master_db getHeight]]
place_macro -macro_name [get_full_name $history_inst] -orientation R0 \
  -location [list [expr {($die_size - $history_width) / 2.0}] [expr {$core_top - $history_height}]]

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The back-to-back gaps carry the element stream from the west pins into the middle band and on to the east column,
# through 20 um of rows. Their cells are held to 30% of the rows, so that the wires have tracks at the gaps' mouths.
foreach x [list $west_x $east_x] {
  create_blockage -region [list $x [expr {$gap_bottom + $macro_halo}] [expr {$x + $delay_width}] [expr {$gap_top - $macro_halo}]] \
    -max_density 30
}

# PINS
suppress_message PPL 70
set ports_west [ports_by_name {s_elem_tdata s_elem_tid s_elem_tvalid s_elem_tready}]
place_pin_row $ports_west west Metal3 [expr {$gap_bottom - 20.0}] [expr {$gap_top + 20.0}]

set ports_east [ports_by_name {m_beam_tdata m_beam_tid m_beam_tvalid m_beam_tready}]
# The beam pins take the north end of the east edge, so that the same port registers in the north-east corner also
# serve the pins on the east end of the north edge.
place_pin_row $ports_east east Metal3 [expr {$core_top - 220.0}] [expr {$core_top - 20.0}]

# The steering table stands on the south edge, and a pin under it could only be left along the die edge. The register
# port goes west of the table, and the clocks, resets and scan ports east of it. The register row keeps 50 um clear of
# the table's pin channel and spreads its 76 pins over 550 um, because a 300 um row ending 20 um from the table
# crowded Metal2 at the channel's mouth and overflowed global routing in one placement trial.
set table_left [expr {($die_size - $table_width) / 2.0}]
set table_right [expr {$table_left + $table_width}]
set ports_register [ports_by_name {reg_req reg_ack reg_write reg_addr reg_wdata reg_rdata}]
place_pin_row $ports_register south Metal2 [expr {$table_left - 600.0}] [expr {$table_left - 50.0}]
set ports_clock [ports_by_name {clk_reg rst_reg_n clk_dsp rst_dsp_n}]
place_pin_row $ports_clock south Metal2 [expr {$table_right + 20.0}] [expr {$table_right + 60.0}]
set ports_scan [ports_by_name {scan_en scan_mode scan_in scan_out}]
place_pin_row $ports_scan south Metal2 [expr {$table_right + 80.0}] [expr {$table_right + 200.0}]

# MODULE GUIDES
# The middle band holds the lanes, the arbiter, the dispatcher and the delay lines' write pipeline, which feeds both
# columns, and the FFT, rotator, accumulators, synthesis and beam output go to the north band. Flat synthesis keeps
# module names only on flops and instantiated cells, so each guide also takes the logic cone in front of its flops.
# Both placers keep a cell of no group out of every region.
proc join_cone {group queue} {
  for {set next 0} {$next < [llength $queue]} {incr next} {
    foreach iterm [[lindex $queue $next] getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isBlock] || [$master isSequential] || [$source getGroup] ne "NULL"} continue
      if {[regexp {^sg13g2_(tie|slgcp|lgcp)} [$master getName]]} continue
      $group addInst $source
      lappend queue $source
    }
  }
}

# Registers, macros and ports behind a register's data input, through logic of no group, counted by their group. Those
# of no group count under an empty name, and the register's own feedback does not count.
proc feeding_groups {inst} {
  set votes {}
  set queue [list [$inst findITerm D]]
  set seen [dict create $inst 1]
  for {set next 0} {$next < [llength $queue] && $next < 2000} {incr next} {
    set net [[lindex $queue $next] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]]} {
        dict incr votes {}
      }
      continue
    }
    set source [$driver getInst]
    if {[dict exists $seen $source]} continue
    dict set seen $source 1
    set group [$source getGroup]
    if {$group ne "NULL"} {
      dict incr votes [$group getName]
      continue
    }
    set master [$source getMaster]
    if {[regexp {^sg13g2_tie} [$master getName]]} continue
    if {[$master isBlock] || [$master isSequential]} {
      dict incr votes {}
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue $iterm
      }
    }
  }
  return $votes
}

# The bands follow the macros as placed, which sit on the placement grid a fraction of a micron from their nominal spot.
set west_right 0
set east_left [$core xMax]
set columns_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $delay_line_master} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMax] / 2} {
    set west_right [expr {max($west_right, [$box xMax])}]
  } else {
    set east_left [expr {min($east_left, [$box xMin])}]
  }
  set columns_top [expr {max($columns_top, [$box yMax])}]
}
set halo [ord::microns_to_dbu $macro_halo]
set middle_box [list [expr {$west_right + $halo}] [ord::microns_to_dbu $column_bottom] [expr {$east_left - $halo}] $columns_top]
set north_box [list [$core xMin] [expr {$columns_top + $halo}] [$core xMax] [$core yMax]]
set guides [list \
  middle_band $middle_box {^(g_lane\\?\[\d+\\?\]\.u_lane\.|u_lane_arbiter\.|u_dispatch\.|u_elem_in\.|g_element\\?\[\d+\\?\]\.u_delay_line\.u_sram\.write_)} \
  north_band $north_box {^(u_fft|u_rotator|u_beam_accum|u_synthesis|u_beam_out)\.}]
foreach {name box pattern} $guides {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      lappend members $inst
    }
  }
  # The global placer counts a fixed macro as an obstacle in a region only when the macro belongs to the region's group.
  # Left out, the history SRAM had 2,400 cells placed over it, and legalization piled them up beside it.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    lassign $box x0 y0 x1 y1
    if {[$macro xMin] >= $x0 && [$macro xMax] <= $x1 && [$macro yMin] >= $y0 && [$macro yMax] <= $y1} {
      $group addInst $inst
    }
  }
  join_cone $group $members
}

# LEVEL ADDITIONS
# A level may add guides of its own here (FLOORPLAN_EXTRA names its script). The base has none.
if {[info exists ::env(FLOORPLAN_EXTRA)] && $::env(FLOORPLAN_EXTRA) ne ""} {
  source $::env(FLOORPLAN_EXTRA)
}

# OUTPUT REGISTERS
# A unit's output registers take the name of the top-level net that they drive, so no pattern finds them. Left out,
# they land in the channels and their nets cross the macro columns. Each joins the group that feeds most of it, if that
# group outweighs the registers and ports of no group, and the pass repeats for registers behind other output
# registers.
for {set pass 0} {$pass < 8} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || ![$master isSequential]} continue
    if {[string first . [$inst getName]] >= 0 || [$inst findITerm D] eq "NULL"} continue
    set votes [feeding_groups $inst]
    set free [expr {[dict exists $votes {}] ? [dict get $votes {}] : 0}]
    dict unset votes {}
    if {![dict size $votes]} continue
    lassign [lsort -stride 2 -index 1 -integer -decreasing $votes] best count
    if {$count <= $free} continue
    set group [$block findGroup $best]
    $group addInst $inst
    join_cone $group [list $inst]
    incr joined
  }
  puts "FLOORPLAN output_registers pass $pass joined $joined"
  if {!$joined} break
}

# READ REGISTERS
# Every delay line's read data is captured at its pins, so the registers behind its B_DOUT pins stay in the pin channel
# that the macro faces. Nothing crosses a column north to south, so a register in the wrong channel is unroutable.
set channels {}
set channel [ord::microns_to_dbu $pin_channel]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $delay_line_master} continue
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MY}} {
    set channel_box [list [$box xMin] [expr {[$box yMin] - $channel + $halo}] [$box xMax] [expr {[$box yMin] - $halo}]]
  } else {
    set channel_box [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $channel - $halo}]]
  }
  if {![dict exists $channels $channel_box]} {
    set name "channel_[dict size $channels]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$channel_box
    dict set channels $channel_box [odb::dbGroup_create $region $name]
  }
  set group [dict get $channels $channel_box]
  foreach iterm [$inst getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {$register ne $inst && [[$register getMaster] isSequential]} {
        if {[$register getGroup] ne "NULL"} {
          error "[$register getName] is already in [[$register getGroup] getName]"
        }
        $group addInst $register
      }
    }
  }
}
foreach group [$block getGroups] {
  puts "FLOORPLAN region [$group getName] cells [llength [$group getInsts]]"
}

# POWER
source flow/pdn.tcl

# AREA
# The outline is sized so that cells and macros fill 56% of the core once scan flops are in.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set side_at_target [expr {sqrt(($cell_area + $macro_area) / 0.56) + 2 * $core_margin}]
puts "FLOORPLAN cells [llength [$block getInsts]] cell_area_um2 [format %.0f $cell_area] macro_area_um2 [format %.0f $macro_area]"
puts "FLOORPLAN die_side_at_56pct_um [format %.1f $side_at_target]"

write_db $build_dir/2_floorplan.odb
