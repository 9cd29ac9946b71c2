# MACRO PIN DIODES
# The antenna rule counts a driver's or a diode's diffusion only from the metal layer that joins it to the gate. An
# SRAM input's gates hang on the macro's own wire, which takes up to 41% of the rule's ratio, and check_antennas sees
# neither that wire nor those gates. An SRAM output's driver joins its net only on the pin's Metal2, so the lower
# metal at each gate it drives has no diffusion to discharge into. Each SRAM input therefore gets a diode of its own
# beside its pin, and each gate that an SRAM output drives gets one beside the gate, whatever the router later does.
#
# A tied pin and its diode are two loads against the fanout limit of 8, so tied SRAM inputs move to tie cells of their
# own beside the pins, at most four pins to a cell. A clock net whose SRAM pins and diodes would be more than eight
# loads is split between its buffer and a copy of it at the same place; the route stage then trims the SRAM clock
# stages as before.
#
# macro_diodes adds what is missing and returns the number of diodes added; a second call on the same netlist adds
# none. It counts the pins whose diode lies more than 100 um from their spot (diodes_far). The callers legalize the
# new cells and connect their supplies.

set macro_diode_master sg13g2_antennanp
# A diode of the net within this distance of the pin's spot counts as the pin's own.
set macro_diode_reach 100.0
set macro_tie_pins 4

proc macro_diode_is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::macro_diode_master}]
}

# The spot beside a macro pin: at the pin's x, outside the halo on the pin's side, as the SRAM input delay cells.
proc macro_pin_spot {iterm} {
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set gap [ord::microns_to_dbu [expr {$::macro_halo + 2.0}]]
  if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
    set y [expr {[$macro yMin] - $gap}]
  } else {
    set y [expr {[$macro yMax] + $gap}]
  }
  return [list $x $y]
}

# The nearest of the diodes to the spot, within reach (in DBU; -1 for any distance), or "".
proc macro_diode_nearest {diodes spot reach} {
  lassign $spot x y
  set best ""
  set best_distance 0
  foreach diode $diodes {
    lassign [$diode getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {($reach < 0 || $distance <= $reach) && ($best eq "" || $distance < $best_distance)} {
      set best $diode
      set best_distance $distance
    }
  }
  return $best
}

proc macro_diode_unique {base} {
  set block [ord::get_db_block]
  while {[$block findInst ${base}_$::macro_diode_index] ne "NULL" ||
         [$block findNet ${base}_$::macro_diode_index] ne "NULL"} {
    incr ::macro_diode_index
  }
  set name ${base}_$::macro_diode_index
  incr ::macro_diode_index
  return $name
}
set macro_diode_index 0

# Tied SRAM inputs go to tie cells of their own, grouped along each macro edge.
proc macro_tie_regroup {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      # A net that holds only macro pins and diodes, no more than four pins, is already one of these groups.
      set macro_pins 0
      set other 0
      foreach load [$net getITerms] {
        if {$load eq $driver || [macro_diode_is_diode [$load getInst]]} continue
        if {[[[$load getInst] getMaster] isBlock]} {
          incr macro_pins
        } else {
          incr other
        }
      }
      if {!$other && $macro_pins <= $::macro_tie_pins} continue
      lassign [macro_pin_spot $iterm] x y
      lappend pins [list [$inst getName] $y $x [[$driver getInst] getMaster] [$driver getMTerm] $iterm]
    }
  }
  if {![llength $pins]} {
    return 0
  }

  # Take the pins off their nets; a tie cell left with no load goes, with its net and any diodes on it.
  set emptied {}
  foreach pin $pins {
    set iterm [lindex $pin 5]
    set net [$iterm getNet]
    $iterm disconnect
    dict set emptied [$net getName] $net
  }
  dict for {name net} $emptied {
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] || [macro_diode_is_diode [$load getInst]]} continue
      incr loads
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach load [$net getITerms] {
      odb::dbInst_destroy [$load getInst]
    }
    odb::dbNet_destroy $net
  }

  # Groups of up to four pins of one macro edge and one tie kind, in order along the edge and within 60 um.
  set reach [ord::microns_to_dbu 60]
  set pins [lsort -integer -index 2 $pins]
  set pins [lsort -index 3 $pins]
  set pins [lsort -integer -index 1 $pins]
  set pins [lsort -index 0 $pins]
  set groups {}
  set group {}
  foreach pin $pins {
    if {[llength $group]} {
      lassign [lindex $group 0] macro0 y0 x0 master0
      lassign $pin macro y x master
      if {[llength $group] == $::macro_tie_pins || $macro ne $macro0 || $y != $y0 || $master ne $master0 ||
          $x - $x0 > $reach} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $pin
  }
  if {[llength $group]} {
    lappend groups $group
  }
  foreach group $groups {
    lassign [lindex $group 0] - y - master mterm
    set x_sum 0
    foreach pin $group {
      incr x_sum [lindex $pin 2]
    }
    set name [macro_diode_unique tie_macro]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm [$mterm getName]] connect $net
    foreach pin $group {
      [lindex $pin 5] connect $net
    }
    $inst setLocation [expr {$x_sum / [llength $group]}] $y
    $inst setPlacementStatus PLACED
  }
  return [llength $groups]
}

# A buffer that drives SRAM clock pins and would have more than eight loads with their diodes gets a copy beside it,
# which takes the eastern half of the cells on the net.
proc macro_clock_split {} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      # The loads by cell, so that an SRAM's two clock pins stay on one net for the stage trim.
      set cells {}
      set count 0
      set diodes 0
      set macro_pins 0
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        if {[macro_diode_is_diode [$load getInst]]} {
          incr diodes
          continue
        }
        dict lappend cells [[$load getInst] getName] $load
        incr count
        if {[[[$load getInst] getMaster] isBlock]} {
          incr macro_pins
        }
      }
      if {$count + max($diodes, $macro_pins) <= 8 || [dict size $cells] < 2} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        puts "MACRO_DIODES clock_net_not_split [$net getName]"
        continue
      }
      set buffer [$driver getInst]
      set name [macro_diode_unique clkbuf_macro]
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      set copy_net [odb::dbNet_create $block ${name}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$buffer findITerm A] getNet]
      [$copy findITerm X] connect $copy_net
      set order {}
      dict for {cell_name iterms} $cells {
        lassign [[lindex $iterms 0] getAvgXY] - x
        lappend order [list $x $iterms]
      }
      set order [lsort -integer -index 0 $order]
      foreach cell [lrange $order [expr {[llength $order] / 2}] end] {
        foreach load_iterm [lindex $cell 1] {
          $load_iterm disconnect
          $load_iterm connect $copy_net
        }
      }
      # Diodes already on the net follow no pin; they stay with the buffer, and the copy's pins take their own.
      lassign [$buffer getLocation] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      puts "MACRO_DIODES clock_net_split [$net getName] loads $count copy $name"
      incr split
    }
  }
  return $split
}

proc macro_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  set reach [ord::microns_to_dbu $::macro_diode_reach]
  set ties [macro_tie_regroup]
  set clocks [macro_clock_split]

  # The pins that need a diode beside them, by net, each with its spot.
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        dict lappend targets [$net getName] [macro_pin_spot $iterm]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {![$load isInputSignal] || [[$gate getMaster] isBlock] || [macro_diode_is_diode $gate]} continue
          lassign [$load getAvgXY] found x y
          if {!$found} {
            lassign [$gate getLocation] x y
          }
          dict lappend targets [$net getName] [list $x $y]
        }
      }
    }
  }

  # Each pin takes the nearest unused diode of its net within reach. A pin left without one takes the nearest unused
  # diode of its net further away, which legalization pushed off its spot where the rows were full, and only a pin
  # left without any gets a new diode at its spot. A diode of this script's that no pin takes goes while its net is
  # over the fanout limit.
  set added 0
  set kept 0
  set far 0
  set removed 0
  dict for {net_name spots} $targets {
    set net [$block findNet $net_name]
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[macro_diode_is_diode [$iterm getInst]]} {
        lappend diodes [$iterm getInst]
      }
    }
    set unmatched {}
    foreach spot $spots {
      set best [macro_diode_nearest $diodes $spot $reach]
      if {$best eq ""} {
        lappend unmatched $spot
        continue
      }
      set diodes [lsearch -all -inline -not -exact $diodes $best]
      incr kept
    }
    foreach spot $unmatched {
      lassign $spot x y
      set best [macro_diode_nearest $diodes $spot -1]
      if {$best ne ""} {
        set diodes [lsearch -all -inline -not -exact $diodes $best]
        incr far
        continue
      }
      set inst [odb::dbInst_create $block $master [macro_diode_unique macro_diode]]
      [$inst findITerm A] connect $net
      $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
      $inst setPlacementStatus PLACED
      incr added
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    foreach diode $diodes {
      if {$loads <= 8} break
      if {![string match macro_diode_* [$diode getName]]} continue
      odb::dbInst_destroy $diode
      incr loads -1
      incr removed
    }
  }
  # A diode is a load against the fanout limit of 8, as any input pin. The nets of the SRAM pins and the nets that
  # feed the copied clock buffers are counted.
  set counted $targets
  foreach inst [$block getInsts] {
    if {[string match clkbuf_macro_* [$inst getName]]} {
      dict set counted [[[$inst findITerm A] getNet] getName] {}
    }
  }
  foreach net_name [dict keys $counted] {
    set net [$block findNet $net_name]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > 8} {
      puts "MACRO_DIODES over_fanout $net_name $loads"
    }
  }
  puts "MACRO_DIODES tie_cells_added $ties clock_nets_split $clocks diodes_added $added diodes_kept $kept\
    diodes_far $far diodes_removed $removed"
  return $added
}
