source flow/config.tcl
# ROUNDS
# The stage runs in rounds, each a session of its own, because extraction and detailed routing can't share one. A
# round repairs on the parasitics that sign-off would extract from its input; the wires it reroutes are estimated
# until the next round extracts them. CLOSURE_INPUT names the round's input and CLOSURE_NAME its output.
set stage_input [expr {[info exists ::env(CLOSURE_INPUT)] ? $::env(CLOSURE_INPUT) : "$build_dir/5_route.odb"}]
set stage_name [expr {[info exists ::env(CLOSURE_NAME)] ? $::env(CLOSURE_NAME) : "5_closure"}]
source flow/open.tcl
set block [ord::get_db_block]

# Seconds since the round began, at each step, to show where a round's time goes.
set round_start [clock seconds]
proc stamp {step} {
  puts "CLOSURE seconds_$step [expr {[clock seconds] - $::round_start}]"
}

# PARASITICS AND CONSTRAINTS
# The constraints are read again once the wires are extracted, as sign-off reads them. The flow hold file adds the
# shift paths, so one session repairs hold in both modes.
source flow/parasitics.tcl
read_corner_parasitics $stage_input ${stage_name}_input
stamp input_extracted
set ::clock_tree_built 1
read_sdc $sdc_func
set sdc_flow_hold constraints/ttdbf_flow_hold.sdc
utl::redirectStringBegin
set failed [catch {read_sdc $sdc_flow_hold} error]
set messages [utl::redirectStringEnd]
if {$failed || [regexp {WARNING|ERROR} $messages]} {
  puts $messages
  error "$sdc_flow_hold does not read cleanly $error"
}

proc report_misses {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts "CLOSURE ${label}_setup_wns_slow_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $slow max]}]]"
  puts "CLOSURE ${label}_setup_tns_slow_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]"
  puts "CLOSURE ${label}_setup_failing_endpoints [sta::endpoint_violation_count max]"
  puts "CLOSURE ${label}_hold_wns_slow_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $slow min]}]]"
  puts "CLOSURE ${label}_hold_wns_fast_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $fast min]}]]"
  puts "CLOSURE ${label}_hold_failing_endpoints [sta::endpoint_violation_count min]"
  puts "CLOSURE ${label}_slew_violations [sta::max_slew_violation_count]"
  puts "CLOSURE ${label}_capacitance_violations [sta::max_capacitance_violation_count]"
}

report_misses before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CHANGE RECORD
# Each instance's master, location and nets, so that the stage can name what it added, resized and moved, and which
# nets lost their wires.
proc snapshot {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
  }
  return $found
}

# {added resized moved removed} instance names against an earlier snapshot.
proc changes {earlier} {
  set added {}
  set resized {}
  set moved {}
  set present {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $earlier $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $earlier $name] master x y
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    } elseif {[list {*}[$inst getLocation]] ne [list $x $y]} {
      lappend moved $name
    }
  }
  set removed {}
  foreach name [dict keys $earlier] {
    if {![dict exists $present $name]} {
      lappend removed $name
    }
  }
  return [list $added $resized $moved $removed]
}

# Only new and resized cells move: the rest is locked while the legalizer runs.
proc legalize {movable} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set failed [catch {detailed_placement -max_displacement {1000 300}} error]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    error "detailed placement failed: $error"
  }
}

# Decap cells fill the free rows before every detailed route, so the router sees their Metal1, and plain fill takes
# the gaps narrower than a decap. Both are taken out again whenever cells must be placed.
proc place_decaps {} {
  filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# The wires of every net whose pins changed go, and the incremental global route gives them new guides.
proc clear_wires {earlier} {
  set block [ord::get_db_block]
  lassign [changes $earlier] added resized moved removed
  set nets {}
  foreach name [concat $added $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $removed {
    foreach net_name [lindex [dict get $earlier $name] 3] {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set nets $net_name $net
      }
    }
  }
  set cleared 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return [list [dict size $nets] $cleared]
}

# A driver that repair_design leaves over its capacitance limit takes the next drive strength. This was seen on the
# read-data registers, which sit at the SRAM pins and drive the lane select across the macro field.
proc upsize_capacitance_drivers {} {
  utl::redirectStringBegin
  report_check_types -max_capacitance -violators
  set report [utl::redirectStringEnd]
  set upsized 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)/\S+\s.*\(VIOLATED\)} $line -> name]} continue
    set inst [sta::find_instance $name]
    if {$inst eq "NULL"} continue
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {![regsub {_1$} [$master getName] _2 stronger] || ![llength [get_lib_cells -quiet */$stronger]]} continue
    replace_cell $inst $stronger
    puts "CLOSURE upsized $name [$master getName] $stronger"
    incr upsized
  }
  return $upsized
}

# ROUTING SETTINGS
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set congestion_file $build_dir/${stage_name}_congestion.rpt
set route_args [list -output_drc $build_dir/${stage_name}_drc.rpt -droute_end_iter 64 -verbose 1]

# FANOUT
# repair_design left one lane decode net with nine loads in two full runs, so a data net above the kit's 8 loads gets
# a buffer in front of half of them. Antenna diodes are not loads, and clock nets are the tree's.
proc split_fanout {} {
  set split 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
      if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads [$iterm getName]
      }
    }
    if {$clock || [llength $loads] <= 8} continue
    set half [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $half] -buffer_name fanout_split_$split \
      -net_name fanout_split_net_$split
    incr split
  }
  puts "CLOSURE fanout_splits $split"
}

# DIODES AND FANOUT
# A diode counts as a load against the kit's fanout limit of 8, so a diode on a net of eight loads leaves nine. The
# resizer then splits the net with a buffer at the driver that takes the far loads, diode included; the far wire is
# routed again, breaks the antenna rule again and takes another diode, and in the derivative's second pass four
# routing passes left a chain of such buffers on the reset tree, 1.56 ns over its recovery time. With
# DIODE_FANOUT_SPLIT set, the loads nearest the driver move instead, behind a buffer placed among them, so the long
# wire and its diodes stay as they are. The base does not set it.
set diode_fanout_split [expr {[info exists ::env(DIODE_FANOUT_SPLIT)] && $::env(DIODE_FANOUT_SPLIT) ne ""}]
set diode_fanout_count 0
proc split_diode_fanout {} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver NULL
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          lappend diodes $iterm
        } else {
          lappend loads $iterm
        }
      }
    }
    set count [expr {[llength $loads] + [llength $diodes]}]
    if {$driver eq "NULL" || ![llength $diodes] || $count <= 8} continue

    # The loads nearest the driver move. The far loads, whose long wires took the diodes, stay with them.
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set candidates {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend candidates [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    set move [expr {$count - 7}]
    if {[llength $candidates] < $move} {
      puts "CLOSURE diode_fanout_unsplit [$net getName] loads $count"
      continue
    }
    set chosen [lrange [lsort -real -index 0 $candidates] 0 [expr {$move - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach candidate $chosen {
      lassign $candidate distance iterm x y
      lappend pins [get_pins [$iterm getName]]
      incr sum_x $x
      incr sum_y $y
    }
    set name diode_fanout_$::diode_fanout_count
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -buffer_name $name \
      -net_name diode_fanout_net_$::diode_fanout_count
    # The buffer takes the name given with a number appended, so it is found as the moved loads' new driver.
    set buffer NULL
    foreach other [[[lindex $chosen 0 1] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set buffer [$other getInst]
      }
    }
    if {$buffer eq "NULL"} {
      error "no buffer drives the loads moved from [$net getName]"
    }
    $buffer setLocation [expr {$sum_x / $move}] [expr {$sum_y / $move}]
    puts "CLOSURE diode_fanout [$net getName] loads $count moved $move"
    incr ::diode_fanout_count
    incr split
  }
  return $split
}

# REPAIR
# Margins are small because the parasitics are sign-off's own, and only what the new wires add is estimated. In
# route_5 a margin of 0.03 ns left +0.035 ns after repair and -0.351 ns once the new buffers' nets were routed; the
# next round then repaired that on extracted wires.
set original [snapshot]
global_route -start_incremental

# SRAM CLOCK OFFSET
# The route stage trims the SRAM clock stages on the global route's estimate, and the extracted wires can move an SRAM
# out of the plan's window of 0.20 to 0.40 ns (route_12 ended at 0.411 ns at the slow corner). A round that finds an
# SRAM outside 0.22 to 0.38 ns trims again with a correction from its extracted wires. The trim estimates every net
# from the placement, so the extracted wires are read back before the repair.
source flow/sram_clock.tcl
set extracted_offsets [sram_offsets]
set offsets_outside 0
dict for {pins offset} $extracted_offsets {
  puts [format "CLOSURE sram_offset_slow_ns %s %.3f" [get_full_name [lindex $pins 0]] $offset]
  if {$offset < 0.22 || $offset > 0.38} {
    incr offsets_outside
  }
}
if {$offsets_outside} {
  estimate_parasitics -placement
  set correction {}
  dict for {pins offset} [sram_offsets] {
    dict set correction $pins [expr {[dict get $extracted_offsets $pins] - $offset}]
  }
  trim_sram_clock $correction
  foreach corner [dict keys $rc_scale] {
    read_spef -corner $corner $build_dir/${stage_name}_input_$corner.spef
  }
  est::set_parasitics_src placement
  stamp sram_clock_trimmed
}

if {$diode_fanout_split} {
  split_diode_fanout
}
repair_design -slew_margin 5 -cap_margin 5
upsize_capacitance_drivers
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
split_fanout
# A buffer that the repair put behind an SRAM output or in front of an SRAM input takes a diode beside it.
source flow/macro_diodes.tcl
macro_diodes
report_misses repaired
stamp repaired

# A round with nothing to change keeps its input's wires; otherwise the fill comes out, only the changed cells are
# legalized, and decap and fill go back before the touched nets are routed again.
lassign [changes $original] added resized moved removed
set changed [expr {[llength $added] + [llength $resized] + [llength $removed]}]
puts "CLOSURE cells_changed_by_repair $changed"
if {$changed} {
  set movable {}
  foreach name [concat $added $resized] {
    dict set movable $name 1
  }
  remove_fillers
  legalize $movable
  set decaps [place_decaps]
  lassign [clear_wires $original] touched cleared
  stamp legalized
} else {
  set decaps 0
  set touched 0
}
global_route -end_incremental -congestion_report_file $congestion_file -allow_congestion
stamp global_routed

# DETAILED ROUTING AND ANTENNAS
# A diode loads its net, so after each antenna round the electrical repair runs again before the router. The loop
# ends on a route whose antenna check is clean, so no diode comes after the last repair.
set diodes 0
set rounds 0
set route_needed $changed
while 1 {
  if {$route_needed} {
    detailed_route {*}$route_args
    incr rounds
    stamp detailed_routed_$rounds
  }
  set antenna_nets [check_antennas]
  stamp antennas_checked_$rounds
  if {!$antenna_nets} break
  if {$rounds > 3} {
    puts "CLOSURE antenna_nets_left $antenna_nets"
    break
  }
  set before_diodes [snapshot]
  remove_fillers
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 30
  if {$diode_fanout_split} {
    split_diode_fanout
  }
  repair_design -slew_margin 5 -cap_margin 5
  upsize_capacitance_drivers
  macro_diodes
  lassign [changes $before_diodes] round_added round_resized
  set movable {}
  foreach name [concat $round_added $round_resized] {
    dict set movable $name 1
  }
  foreach name $round_added {
    if {[[[$block findInst $name] getMaster] getName] eq "sg13g2_antennanp"} {
      incr diodes
    }
  }
  legalize $movable
  set decaps [place_decaps]
  lassign [clear_wires $before_diodes] round_touched round_cleared
  incr touched $round_touched
  global_route -end_incremental -congestion_report_file $congestion_file -allow_congestion
  stamp diodes_placed_$rounds
  set route_needed 1
}
check_placement -verbose
write_db $build_dir/$stage_name.odb
stamp written

# CHANGES
lassign [changes $original] added resized moved removed
foreach name $added {
  puts "CLOSURE added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name $resized {
  puts "CLOSURE resized $name [lindex [dict get $original $name] 0] [[[$block findInst $name] getMaster] getName]"
}
foreach name $moved {
  puts "CLOSURE moved $name"
}
foreach name $removed {
  puts "CLOSURE removed $name [lindex [dict get $original $name] 0]"
}
puts "CLOSURE cells_added [llength $added]"
puts "CLOSURE cells_resized [llength $resized]"
puts "CLOSURE cells_moved [llength $moved]"
puts "CLOSURE cells_removed [llength $removed]"
puts "CLOSURE antenna_diodes_added $diodes"
set decaps 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    incr decaps
  }
}
puts "CLOSURE decap_cells $decaps"
puts "CLOSURE nets_rerouted $touched"
puts "CLOSURE route_rounds $rounds"

# REPORTS
set drc_count 0
if {[file exists $build_dir/${stage_name}_drc.rpt]} {
  set stream [open $build_dir/${stage_name}_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "REPORT route_drc_count $drc_count"
check_antennas -report_file $build_dir/${stage_name}_antenna.rpt
read_corner_parasitics $build_dir/$stage_name.odb $stage_name
stamp output_extracted
report_misses after

# ENDPOINT SLACK
# The worst endpoints of each path group, check and corner, to set beside sign-off's lists.
set stream [open $build_dir/${stage_name}_endpoints.tsv w]
foreach {corner side} {slow max slow min fast max fast min} {
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 50 -endpoint_path_count 1] {
    puts $stream [join [list $corner $side [get_full_name [get_property $path endpoint]] [get_property $path slack]] \t]
  }
}
close $stream
source flow/report.tcl
set fast [sta::find_scene fast]
puts "REPORT hold_wns_slow_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $slow min]}]]"
puts "REPORT hold_wns_fast_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $fast min]}]]"
