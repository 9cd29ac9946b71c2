# Every flop becomes its scan twin, with the scan enable on SCE and SCD left open until the chains are stitched.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      lappend connections [[$iterm getMTerm] getName] $net
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr count
  }
  puts "SCAN flops_swapped $count"
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {none {}}
}

# The clock port behind a flop, through clock gates, buffers and inverters.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    lassign [net_driver $net] kind driver
    switch $kind {
      port { return $driver }
      none { error "[$inst getName] has an undriven clock" }
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "[$inst getName] is clocked through $master"
    }
  }
}

# A flop whose D comes straight from a port, a tie cell or a flop of the other clock is the first stage of a
# synchronizer, and no chain may end on it.
proc is_first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  lassign [net_driver $net] kind driver
  if {$kind ne "inst"} {
    return 1
  }
  set master [[$driver getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  if {[is_scan_flop $driver] && [dict get $domain [$driver getName]] ne [dict get $domain [$inst getName]]} {
    return 1
  }
  return 0
}

# Chain 7 takes the clk_reg flops and chains 0 to 6 share the clk_dsp flops. Each chain follows a serpentine through
# rows of 20 um, so it stays in one horizontal band of the die.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {20 * $dbu}]
  set domain {}
  set flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    dict set domain [$inst getName] [clock_source $inst]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

  set dsp_flops {}
  set reg_flops {}
  foreach flop $ordered {
    set inst [lindex $flop 2]
    switch [dict get $domain [$inst getName]] {
      clk_dsp { lappend dsp_flops $inst }
      clk_reg { lappend reg_flops $inst }
      default { error "[$inst getName] is clocked by [dict get $domain [$inst getName]]" }
    }
  }

  set chains {}
  set length [expr {int(ceil([llength $dsp_flops] / 7.0))}]
  for {set chain 0} {$chain < 7} {incr chain} {
    lappend chains [lrange $dsp_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  }
  lappend chains $reg_flops

  set chain 0
  foreach members $chains {
    if {![llength $members]} {
      error "scan chain $chain is empty"
    }
    set tail [expr {[llength $members] - 1}]
    while {$tail >= 0 && [is_first_stage [lindex $members $tail] $domain]} {
      incr tail -1
    }
    if {$tail < 0} {
      error "scan chain $chain holds only synchronizer first stages"
    }
    set last [lindex $members $tail]
    set members [concat [lreplace $members $tail $tail] [list $last]]

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        $q connect $net
      }
    }

    # scan_out is tied low in the RTL: the tie cell goes, and the port joins the last flop's output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {!$loads && ![llength [$tied getBTerms]]} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
    puts "SCAN chain $chain flops [llength $members] last [$last getName]"
    incr chain
  }
}
