source flow/config.tcl
set base_dir $::env(BASE_DIR)
set sdc_func constraints/ttdbf_eco_func.sdc
set stage_input $base_dir/6_final.odb
source flow/open.tcl
set block [ord::get_db_block]
file mkdir $build_dir

# FILL
# Plain fill goes, and finish.tcl puts it back. Decap cells that the base placed before its detailed route stay
# where no cell has to go.
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# START STATE
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
}

# The detailed router misreads a stored wire in which two segments on one layer meet at a corner and one of them ends
# in an explicit extension. It joins them into one diagonal segment and stops with DRT-1010. Such nets are routed
# again as well, so the router never reads one.
proc corner_with_extension {wire} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set ends {}
  set junctions {}
  set layer {}
  set last {}
  while {[set op [$decoder next]] != 12} {
    if {$op <= 3} {
      set layer [$decoder getLayer]
      set last {}
      if {$op > 0 && [dict exists $junctions [$decoder getJunctionValue]]} {
        set last [dict get $junctions [$decoder getJunctionValue]]
      }
      continue
    }
    if {$op == 4} {
      set point [$decoder getPoint]
    } elseif {$op == 5} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } else {
      set last {}
      continue
    }
    set extended [expr {$op == 5}]
    if {$last ne {} && [lindex $last 0] ne $point} {
      lassign $last previous previous_extended
      set vertical [expr {[lindex $previous 0] == [lindex $point 0]}]
      set ending [expr {$extended || $previous_extended}]
      dict lappend ends [list $layer $previous] [list $vertical $ending]
      dict lappend ends [list $layer $point] [list $vertical $ending]
    }
    set last [list $point $extended]
    dict set junctions [$decoder getJunctionId] $last
  }
  odb::delete_dbWireDecoder $decoder
  dict for {corner segments} $ends {
    set directions [lsort -unique [lmap segment $segments {lindex $segment 0}]]
    if {[llength $directions] == 2 && 1 in [lmap segment $segments {lindex $segment 1}]} {
      return 1
    }
  }
  return 0
}

proc misread_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL" && [corner_with_extension $wire]} {
      lappend found [$net getName]
    }
  }
  return $found
}
# FROZEN OBJECTS
# Flops, clock gates and macros, and every buffer and net of both clock trees, are held with dont_touch while the
# resizer works, so that only data cells are sized, buffered or moved.
set held_cells {}
set held_nets {}
foreach clock {clk_dsp clk_reg} {
  set queue [list [[$block findBTerm $clock] getNet]]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    lappend held_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} continue
      lappend held_cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    lappend held_cells $inst
  }
}
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
puts "ECO held_cells [llength $held_cells] held_nets [llength $held_nets]"

proc report_ports {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts "ECO $label setup_wns_${corner}_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $scene max]}]]"
    puts "ECO $label hold_wns_${corner}_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $scene min]}]]"
  }
  set inputs [get_ports {s_elem_tdata[*] s_elem_tid[*] s_elem_tvalid m_beam_tready}]
  set outputs [get_ports {s_elem_tready m_beam_tdata[*] m_beam_tid[*] m_beam_tvalid}]
  report_checks -corner slow -path_delay max -from $inputs -group_path_count 4 -format end
  report_checks -corner slow -path_delay max -to $outputs -group_path_count 4 -format end
  report_checks -corner slow -path_delay max -from [get_ports m_beam_tready] -fields {slew cap} -digits 3
  report_checks -corner slow -path_delay max -group_path_count 5 -format end
}

# PARASITICS
set ::clock_tree_built 1
read_sdc $sdc_func
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_start_$corner.spef
}
report_ports start

# GLOBAL ROUTING
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# BEAM PINS
# Each beam pin keeps its distance from the north-east corner and moves round it onto the north edge, so the order
# seen from the corner stays and m_beam_tready remains the pin nearest the corner. The pins stand upright on Metal2,
# on its track grid, as on the south edge.
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set core_top [[$block getCoreArea] yMax]
set moved_cells {}
set moved_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match m_beam_* $name]} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "$name has [llength $pins] pins"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box xMax] != [$die xMax]} {
    error "$name is not on the east edge"
  }
  set corner_distance [expr {$die_top - [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  set x [expr {round(($die_right - $corner_distance) / 0.48) * 0.48}]
  place_pin -pin_name $name -layer Metal2 -location [list $x $die_top] -pin_size {0.3 0.6} -force_to_die_boundary
  if {[llength [$bterm getBPins]] != 1} {
    error "$name has [llength [$bterm getBPins]] pins after the move"
  }
  lappend moved_ports $name
  puts "ECO pin $name corner_distance_um [format %.2f $corner_distance] x_um [format %.2f $x]"

  # The port buffer follows its pin to the top row.
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "$name has [llength $loads] cells on its net, not one port buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  set master [$buffer getMaster]
  $buffer setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] [expr {$core_top - [$master getHeight]}]
  dict set moved_cells $buffer 1
}
if {[llength $moved_ports] != 37} {
  error "found [llength $moved_ports] beam ports, not 37"
}

# The resizer builds its trees from the global routes, and a net whose port buffer had moved still had its old route
# (RSZ-0074 on route_13's base), so the nets of the moved cells are routed again before the repair.
set congestion_file $build_dir/5_congestion.rpt
if {[catch {global_route -end_incremental -congestion_report_file $congestion_file} error]} {
  puts "ECO incremental route after the pin moves failed, routing again: $error"
  global_route -congestion_iterations 50 -congestion_report_file $congestion_file
}
global_route -start_incremental

# TIMING REPAIR
# The buffer share is a guard. The base's own misses are repaired too, but must not take the ECO over its cell budget.
# Changed nets are timed without wires until they are routed, and a margin of 0.05 ns left one rotator path 4 ps short
# at sign-off, so the margin is 0.15 ns.
repair_design
repair_timing -setup -setup_margin 0.15 -max_buffer_percent 1
repair_timing -hold -hold_margin 0.0 -max_buffer_percent 1
report_ports repaired
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# CHANGED CELLS
proc changed_cells {} {
  global start_cells moved_cells
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict exists $moved_cells $inst]} {
      dict set changed $inst 1
      continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      dict set changed $inst 1
    }
  }
  return $changed
}

# DECAP CELLS AND LEGALIZATION
# Every decap and fill cell goes with remove_fillers, the changed cells are legalized with every other cell locked,
# and decap cells with plain fill in the narrow gaps fill the rows again, in the same places wherever nothing changed.
# Decap cells cleared one by one with dbInst_destroy around the changed cells, with a second legalization after a
# failed one, left the filler placement reusing a logic cell that was still connected (DRT-0106 on
# DECAP_ECO_0_373/A in route 6), so the stage no longer destroys cells itself between legalizations.
# A cell that the ECO put behind an SRAM output or in front of an SRAM input takes a diode beside it
# (flow/macro_diodes.tcl); on a base that has them all, none is added.
source flow/macro_diodes.tcl
macro_diodes
set changed [changed_cells]
set decaps_before 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    incr decaps_before
  }
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO locked_cells [llength $locked] free_cells [dict size $changed]"
set failed [catch {detailed_placement -max_displacement {300 60}} error]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$failed} {
  error "ECO legalization failed: $error"
}
filler_placement -prefix DECAP_ECO_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set decaps_after 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    incr decaps_after
  }
}
puts "ECO decap_cells_before $decaps_before after $decaps_after"
check_placement -verbose

# TOUCHED NETS
# A net is routed again if its pins changed or one of its cells or ports moved.
set touched {}
foreach inst [dict keys [changed_cells]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
foreach name $moved_ports {
  dict set touched [[$block findBTerm $name] getNet] 1
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    dict set touched $net 1
  }
}
puts "ECO touched_nets [dict size $touched]"

set misread 0
foreach name [misread_nets] {
  set net [$block findNet $name]
  if {[dict exists $touched $net]} continue
  dict set touched $net 1
  incr misread
}
puts "ECO nets_with_misread_corners $misread"

foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The incremental route can leave a few overflowed cells where new cells went in, and a full global route then
# settles them. Detailed routing keeps the wires of every net that was not touched.
if {[catch {global_route -end_incremental -congestion_report_file $congestion_file} error]} {
  puts "ECO incremental route failed, routing again: $error"
  global_route -congestion_iterations 50 -congestion_report_file $congestion_file
}

# DETAILED ROUTING
set route_args [list -output_drc $build_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# A diode needs a free site, and with the rows full of decap and fill the diodes' legalization failed (DPL-0036 on
# route_13), so the fill comes out for each round and goes back before the route.
for {set round 1} {[check_antennas] && $round <= 3} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 30
  filler_placement -prefix DECAP_ECO_${round}_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_args
}
global_connect
write_db $build_dir/5_route.odb

# REPORTS
# Decap cells are left out of the counts, as fill is.
proc spacer {master} {
  return [expr {[[[ord::get_db] findMaster $master] getType] eq "CORE_SPACER"}]
}
set added 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {[spacer [[$inst getMaster] getName]]} continue
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
}
set removed 0
set counted 0
dict for {name start} $start_cells {
  if {[spacer [lindex $start 0]]} continue
  incr counted
  if {![dict exists $present $name]} {
    incr removed
  }
}
puts "ECO cells_start $counted cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved"
puts "ECO nets_rerouted [dict size $touched] of which [expr {[dict size $touched] - $misread}] were touched by the ECO"

set drc_count 0
if {[file exists $build_dir/5_route_drc.rpt]} {
  set stream [open $build_dir/5_route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "ECO route_drc_count $drc_count"
check_antennas -report_file $build_dir/5_route_antenna.rpt
