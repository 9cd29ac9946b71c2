# Late arrivals at the slow corner carry the 5% derate, so the 0.3 ns offset scales with them.
set sram_offset [expr {0.30 * 1.05}]

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Positive where the SRAM is clocked earlier than the target.
proc offset_error {pins} {
  global register_latency sram_offset sram_correction
  return [expr {$register_latency - [mean_arrival $pins] - $sram_offset + [dict get $sram_correction $pins]}]
}

proc remove_stage {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# The given pins and, for each of them, the nearest antenna diode on its net (flow/macro_diodes.tcl), so that a
# stage put in front of an SRAM's clock pins takes their diodes along.
proc with_diodes {pins} {
  set found $pins
  set taken {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] - px py
    set best ""
    set best_distance 0
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [dict exists $taken [$inst getName]]} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      dict set taken [$best getName] 1
      lappend found [sta::find_pin "[$best getName]/A"]
    }
  }
  return $found
}

# Puts one buffer in front of the pins and keeps it if the error at the measured pins shrinks.
proc try_stage {pins measured name} {
  set before [offset_error $measured]
  lassign [sta::pin_location [lindex $pins 0]] x y
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [with_diodes $pins] \
    -location [list [expr {1e6 * $x}] [expr {1e6 * $y}]] -buffer_name clkbuf_sram_$name -net_name clknet_sram_$name]]
  update_parasitics
  if {abs([offset_error $measured]) < abs($before)} {
    return 1
  }
  remove_stage $buffer
  update_parasitics
  return 0
}

# Takes out the stage in front of the pins and keeps it out if the error at the measured pins shrinks.
proc try_removal {buffer measured} {
  global removed_stages
  set before [offset_error $measured]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set name [$buffer getName]
  remove_stage $buffer
  update_parasitics
  if {abs([offset_error $measured]) < abs($before)} {
    incr removed_stages
    return 1
  }
  lassign [sta::pin_location [lindex $loads 0]] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list [expr {1e6 * $x}] [expr {1e6 * $y}]] \
    -buffer_name ${name}_back -net_name clknet_${name}_back
  update_parasitics
  return 0
}

proc update_parasitics {} {
  estimate_parasitics -placement
}

# {clock pins of each SRAM} and the clk_dsp registers' clock pins.
proc sram_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      dict lappend found $inst [sta::find_pin "[$inst getName]/$name"]
    }
  }
  return $found
}

proc register_clock_pins {} {
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match *lgcp* [$master getName]]} continue
    if {[get_name [lindex [get_property $pin clocks] 0]] eq "clk_dsp"} {
      lappend found $pin
    }
  }
  return $found
}

# {clock pins of each SRAM} offset, on the parasitics in place.
proc sram_offsets {} {
  set registers [mean_arrival [register_clock_pins]]
  set found {}
  dict for {inst pins} [sram_clock_pins] {
    dict set found $pins [expr {$registers - [mean_arrival $pins]}]
  }
  return $found
}

# The stage buffer that drives exactly the given pins, or NULL.
proc stage_in_front {iterms} {
  set net [[lindex $iterms 0] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_sram_* [[$driver getInst] getName]]} {
    return NULL
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  if {$loads != [llength $iterms] + 1 || [[$driver getInst] getName] eq "clkbuf_sram_root"} {
    return NULL
  }
  return [$driver getInst]
}

# The SRAM tree is shorter than the register tree, so buffer stages stand in front of its root (clkbuf_sram_root) and
# in front of each SRAM's own pins. Stages are added or taken out until every SRAM lies as near the offset as one stage
# allows. Arrivals are late ones on the placement estimate, because the flow's sessions hold both corners. A
# correction for each SRAM, measured on better wires, can be added to its offset.
proc trim_sram_clock {{correction {}}} {
  global register_latency sram_correction removed_stages
  set removed_stages 0
  set block [ord::get_db_block]
  update_parasitics
  set register_latency [mean_arrival [register_clock_pins]]
  set macro_pins [sram_clock_pins]
  set sram_correction {}
  dict for {inst pins} $macro_pins {
    dict set sram_correction $pins [expr {[dict exists $correction $pins] ? [dict get $correction $pins] : 0.0}]
  }

  # The root stages are judged at the latest SRAM.
  set latest {}
  dict for {inst pins} $macro_pins {
    if {![llength $latest] || [offset_error $pins] < [offset_error $latest]} {
      set latest $pins
    }
  }
  set root_input [[$block findInst clkbuf_sram_root] findITerm A]
  while {[offset_error $latest] < 0} {
    set stage [stage_in_front [list $root_input]]
    if {$stage eq "NULL" || ![try_removal $stage $latest]} break
  }
  set stages 0
  while {[offset_error $latest] > 0 && [try_stage [list [sta::find_pin clkbuf_sram_root/A]] $latest root_$stages]} {
    incr stages
  }
  puts "SRAM_CLOCK root_stages_added $stages"

  set macro_index 0
  dict for {inst pins} $macro_pins {
    set iterms {}
    foreach pin $pins {
      lappend iterms [sta::sta_to_db_pin $pin]
    }
    while {[offset_error $pins] < 0} {
      set stage [stage_in_front $iterms]
      if {$stage eq "NULL" || ![try_removal $stage $pins]} break
    }
    set stages 0
    while {[offset_error $pins] > 0 && [try_stage $pins $pins macro_${macro_index}_$stages]} {
      incr stages
    }
    puts "SRAM_CLOCK [$inst getName] offset_slow_late_ns [format %.3f [expr {$::sram_offset + [offset_error $pins]}]] stages_added $stages"
    incr macro_index
  }
  puts "SRAM_CLOCK stages_removed $removed_stages"
}
