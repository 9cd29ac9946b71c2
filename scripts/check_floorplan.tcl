source flow/config.tcl
source flow/scan.tcl
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
read_db $check_db
set block [ord::get_db_block]
set failures 0

proc report_check {name problems} {
  global failures
  if {![llength $problems]} {
    puts "CHECK $name PASS"
    return
  }
  puts "CHECK $name FAIL"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if {[llength $problems] > 20} {
    puts "  and [expr {[llength $problems] - 20}] more"
  }
  incr failures
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.5}]
}

# GEOMETRY
set die [$block getDieArea]
set core [$block getCoreArea]
set die_size [microns [$die xMax]]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
set area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
puts "CHECK utilization_pct [format %.1f $utilization] at a die of [format %.1f $die_size] um"
set problems {}
if {abs($utilization - $::env(UTILIZATION_TARGET)) > $::env(UTILIZATION_TOLERANCE)} {
  lappend problems "utilization [format %.1f $utilization]% is not within $::env(UTILIZATION_TOLERANCE) points of $::env(UTILIZATION_TARGET)%"
}
if {[$die dx] != [$die dy]} {
  lappend problems "the die is not square"
}
report_check utilization $problems

# OUTLINE
# The die is the level's fixed outline, a square of DIE_SIZE um (2,100 for the base, 2,250 for the two-lane
# derivative, derived in doc/plan.rst).
set problems {}
if {![info exists ::env(DIE_SIZE)]} {
  lappend problems "no outline given (DIE_SIZE)"
} elseif {![near $die_size $::env(DIE_SIZE)] || ![near [microns [$die dy]] $::env(DIE_SIZE)] || [$die xMin] != 0 || [$die yMin] != 0} {
  lappend problems "the die ([microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]) is not the outline of $::env(DIE_SIZE) um"
}
report_check outline $problems

# MACRO ORIENTATION AND POSITION
# Kit SRAM pins lie on the bottom edge, so R0 and MY face down and MX and R180 face up.
set problems {}
set delay_lines {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MX MY R180}} {
    lappend problems "[$inst getName] is turned $orient"
  }
  set facing_down [expr {$orient in {R0 MY}}]
  if {$master eq $delay_line_master} {
    regexp {(\d+)} [$inst getName] -> element
    dict set delay_lines $element $inst
  } elseif {$master eq $steer_table_master && $facing_down} {
    lappend problems "the steering table faces down"
  } elseif {$master eq $history_master && !$facing_down} {
    lappend problems "the history SRAM faces up"
  }
}
if {[lsort -integer [dict keys $delay_lines]] ne {0 1 2 3 4 5 6 7}} {
  lappend problems "delay lines found: [dict keys $delay_lines]"
} else {
  foreach column {0 4} edge_x [list $edge_margin [expr {$die_size - $edge_margin}]] {
    for {set slot 0} {$slot < 4} {incr slot} {
      set inst [dict get $delay_lines [expr {$column + $slot}]]
      set box [$inst getBBox]
      set x [expr {$column ? [microns [$box xMax]] : [microns [$box xMin]]}]
      if {![near $x $edge_x]} {
        lappend problems "[$inst getName] stands [format %.2f $x] um from the die edge line at $edge_x um"
      }
      set facing_down [expr {[$inst getOrient] in {R0 MY}}]
      if {$facing_down != ($slot % 2 == 0)} {
        lappend problems "[$inst getName] in slot $slot faces the wrong way"
      }
      if {$slot > 0} {
        set above [[dict get $delay_lines [expr {$column + $slot - 1}]] getBBox]
        set space [microns [expr {[$above yMin] - [$box yMax]}]]
        set wanted [expr {$slot == 2 ? $back_gap : $pin_channel}]
        if {![near $space $wanted]} {
          lappend problems "[$inst getName] is [format %.2f $space] um below its neighbour, not $wanted"
        }
      }
    }
  }
}
report_check macro_orientation $problems

# KEEP-OUTS
set problems {}
set halo [ord::microns_to_dbu $macro_halo]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend problems "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}
report_check keep_out $problems

# BANDS
# The lanes, the arbiter and the dispatcher stay between the columns, and the FFT, rotator, accumulators and synthesis
# bank above them. Only registers and instantiated cells keep their unit's name, so those are the ones held. A turned
# macro fails the orientation check and is left out here.
set problems {}
if {[dict size $delay_lines] == 8} {
  set west_right 0
  set east_left [$die xMax]
  set columns_top 0
  set columns_bottom [$die yMax]
  dict for {element inst} $delay_lines {
    if {[$inst getOrient] ni {R0 MX MY R180}} continue
    set box [$inst getBBox]
    if {$element < 4} {
      set west_right [expr {max($west_right, [$box xMax])}]
    } else {
      set east_left [expr {min($east_left, [$box xMin])}]
    }
    set columns_top [expr {max($columns_top, [$box yMax])}]
    set columns_bottom [expr {min($columns_bottom, [$box yMin])}]
  }
  foreach inst $cells {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[regexp {^(g_lane|u_lane_arbiter|u_dispatch)[.\\]} $name]} {
      if {[$box xMin] < $west_right || [$box xMax] > $east_left || [$box yMin] < $columns_bottom || [$box yMax] > $columns_top} {
        lappend problems "$name lies outside the middle band"
      }
    } elseif {[regexp {^(u_fft|u_rotator|u_beam_accum|u_synthesis)\.} $name]} {
      if {[$box yMin] < $columns_top} {
        lappend problems "$name lies below the north band"
      }
    }
  }
} else {
  lappend problems "the bands need all eight delay lines"
}
report_check bands $problems

# LANES
# Each lane's registers centre on the middle band at the height of the back-to-back gap, where the element pins enter,
# within 200 um of the gap's middle. At two lanes the arbiter, which has no register, lies between them.
set problems {}
if {[dict size $delay_lines] == 8} {
  set gap_middle [expr {([microns [[[dict get $delay_lines 2] getBBox] yMax]] + [microns [[[dict get $delay_lines 1] getBBox] yMin]]) / 2.0}]
  set lane_sums {}
  foreach inst $cells {
    if {![[$inst getMaster] isSequential] || ![regexp {^g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} continue
    lassign [$inst getLocation] x y
    dict lappend lane_sums $lane [list $x $y]
  }
  if {![dict size $lane_sums]} {
    lappend problems "no lane registers found"
  }
  dict for {lane points} $lane_sums {
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [microns [expr {int($x / [llength $points])}]]
    set y [microns [expr {int($y / [llength $points])}]]
    puts "CHECK lane $lane registers [llength $points] centre ([format %.0f $x], [format %.0f $y]) gap_middle [format %.0f $gap_middle]"
    if {abs($y - $gap_middle) > 200.0} {
      lappend problems "lane $lane centres at ([format %.0f $x], [format %.0f $y]), more than 200 um from the gap's middle at [format %.0f $gap_middle]"
    }
  }
} else {
  lappend problems "the lanes check needs all eight delay lines"
}
report_check lanes $problems

# READ REGISTERS
# Every register behind a macro's read data sits within 100 um of its pin, which the macro's clock to read data needs,
# and nothing else loads the pin.
set problems {}
set registers 0
foreach macro $macros {
  if {[$macro getOrient] ni {R0 MX MY R180}} continue
  foreach iterm [$macro getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] - pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {$register eq $macro} continue
      if {![[$register getMaster] isSequential]} {
        lappend problems "[$macro getName]/[[$iterm getMTerm] getName] also drives [$register getName]"
        continue
      }
      incr registers
      set box [$register getBBox]
      set distance [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
      if {$distance > 100.0} {
        lappend problems "[$register getName] is [format %.0f $distance] um from [$macro getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {!$registers} {
  lappend problems "no register on any macro read-data pin"
}
puts "CHECK read_registers $registers"
report_check read_registers $problems

# PIN SIDES
# Element pins at the height of the back-to-back gap, beam pins north of the macro columns, the rest on the south edge.
set problems {}
set gap_low 0
set gap_high 0
set column_top 0
if {[dict size $delay_lines] == 8} {
  set gap_low [microns [[[dict get $delay_lines 2] getBBox] yMax]]
  set gap_high [microns [[[dict get $delay_lines 1] getBBox] yMin]]
  set column_top [microns [[[dict get $delay_lines 0] getBBox] yMax]]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend problems "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    lappend problems "$name is on $layer"
  }
  if {[string match s_elem_* $name]} {
    if {$x > 1.0 || $y < $gap_low - 40.0 || $y > $gap_high + 40.0} {
      lappend problems "$name at ($x, $y) is not on the west edge at the gap ($gap_low to $gap_high)"
    }
  } elseif {[string match m_beam_* $name]} {
    if {$x < $die_size - 1.0 || $y < $column_top} {
      lappend problems "$name at ($x, $y) is not on the east edge north of $column_top"
    }
  } elseif {$y > 1.0} {
    lappend problems "$name at ($x, $y) is not on the south edge"
  }
}
report_check pin_sides $problems

# BEAM PORT REGISTERS
# The registers behind the beam outputs stay in the north-east corner, within 300 um of their pin and 250 um of both
# the east and the north edge, so that the I/O ECO can move the pins north without moving a flop.
set problems {}
set registers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match m_beam_* $name] || [$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set register NULL
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[[$inst getMaster] isSequential]} {
      set register $inst
      break
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$register eq "NULL"} {
    lappend problems "no register drives $name"
    continue
  }
  incr registers
  set box [$register getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set distance [expr {abs($x - [microns [$pin xMin]]) + abs($y - [microns [$pin yMin]])}]
  if {$distance > 300.0 || $x < $die_size - 250.0 || $y < $die_size - 250.0} {
    lappend problems "[$register getName] for $name at ([format %.1f $x], [format %.1f $y]) is [format %.0f $distance] um from its pin"
  }
}
puts "CHECK beam_registers $registers"
if {$registers != 36} {
  lappend problems "$registers registers drive the 36 beam outputs"
}
report_check beam_registers $problems

# SCAN CHAINS
# Follows each chain from scan_in through SCD and Q, across any buffers that repair put on the way.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } elseif {$pin eq "SCD"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

set problems {}
set domain {}
set flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    lappend problems "[$inst getName] is not a scan flop"
  }
  if {[is_scan_flop $inst]} {
    dict set domain [$inst getName] [clock_source $inst]
    dict set flops [$inst getName] -1
  }
}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set wanted [expr {$chain == 7 ? "clk_reg" : "clk_dsp"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last {}
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "chain $chain forks or stops after [expr {$last eq {} ? "scan_in" : [$last getName]}]: $loads"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends on $target"
      }
      if {$last ne {} && [is_first_stage $last $domain]} {
        lappend problems "chain $chain ends on the synchronizer first stage [$last getName]"
      }
      break
    }
    set name [$target getName]
    if {[dict get $flops $name] >= 0} {
      lappend problems "$name is in chains [dict get $flops $name] and $chain"
      break
    }
    dict set flops $name $chain
    if {[dict get $domain $name] ne $wanted} {
      lappend problems "chain $chain holds $name of [dict get $domain $name]"
    }
    incr length
    set last $target
    set net [[$target findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain stops at $name"
      break
    }
  }
  lappend lengths $length
}
dict for {name chain} $flops {
  if {$chain < 0} {
    lappend problems "$name is in no chain"
  }
}
puts "CHECK chain_lengths $lengths"
report_check scan_chains $problems

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5 and supply pins on TopMetal1. TopMetal2 carries nothing. Supply straps leave at
# least two thirds of the Metal5 tracks over each macro free.
set problems {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer in {TopMetal1 TopMetal2}} {
        lappend problems "signal [$net getName] is routed on $layer"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
        lappend problems "[$net getName] has a strap on TopMetal2"
        break
      }
    }
  }
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend problems "no $name pin"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        lappend problems "$name has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
set pitch [ord::microns_to_dbu 0.42]
set spacing [ord::microns_to_dbu 0.42]
foreach macro $macros {
  set box [$macro getBBox]
  set blocked {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal5"} continue
        if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax]} continue
        if {[$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} continue
        set low [expr {int(ceil(double([$shape yMin] - $spacing) / $pitch))}]
        set high [expr {int(floor(double([$shape yMax] + $spacing) / $pitch))}]
        for {set track $low} {$track <= $high} {incr track} {
          dict set blocked $track 1
        }
      }
    }
  }
  set first [expr {int(ceil(double([$box yMin]) / $pitch))}]
  set last [expr {int(floor(double([$box yMax]) / $pitch))}]
  set free 0
  for {set track $first} {$track <= $last} {incr track} {
    if {![dict exists $blocked $track]} {
      incr free
    }
  }
  set fraction [expr {double($free) / ($last - $first + 1)}]
  if {$fraction < 2.0 / 3.0} {
    lappend problems "[$macro getName] keeps only [format %.0f [expr {100 * $fraction}]]% of its Metal5 tracks free"
  }
  if {![dict size $blocked]} {
    lappend problems "no Metal5 strap crosses [$macro getName]"
  }
}
report_check routing_layers $problems

if {$failures} {
  error "$failures floorplan checks failed"
}
puts "CHECK all passed"
