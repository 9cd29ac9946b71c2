source flow/config.tcl
set stage_input $build_dir/2_floorplan.odb
source flow/open.tcl
source flow/guides.tcl
source flow/scan.tcl
set block [ord::get_db_block]

# ROUTING MODEL
# A flat 0.3 adjustment on Metal2 to Metal5 is what the placer's congestion estimate should see. The router's own
# adjustments come later and are higher on Metal2 and Metal3.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# Every flop of the kit has a reset pin, which is tied high on a flop without reset, and repair_tie_fanout in the
# floorplan gives each tied pin a tie cell of its own. Pins close together share one tie cell here, up to the fanout
# limit of eight.
proc share_tie_cells {master_name pin_name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $master_name]
  set band [ord::microns_to_dbu 20]
  set reach [ord::microns_to_dbu 60]
  set loads {}
  set removed 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set row [expr {$y / $band}]
      lappend loads [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]

  set groups {}
  set group {}
  foreach load $loads {
    if {[llength $group]} {
      lassign [lindex $group 0] - - x0 y0
      lassign $load - - x y
      if {[llength $group] == 8 || abs($x - $x0) + abs($y - $y0) > $reach} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $load
  }
  if {[llength $group]} {
    lappend groups $group
  }

  set index 0
  foreach group $groups {
    set x_sum 0
    set y_sum 0
    foreach load $group {
      lassign $load - - x y
      incr x_sum $x
      incr y_sum $y
    }
    set name "tie_${master_name}_$index"
    set inst [odb::dbInst_create $block $master $name]
    # A net must not share its name with the cell, because Verilog keeps both in one name space.
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm $pin_name] connect $net
    foreach load $group {
      [lindex $load 4] connect $net
    }
    $inst setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $inst setPlacementStatus PLACED
    incr index
  }
  puts "TIES $master_name removed $removed inserted $index pins [llength $loads]"
}

# GLOBAL PLACEMENT
# The placer raises the target to what each region needs, so the north band fills its area while the middle band and
# the channels spread out at 0.45 instead of gathering into a column.
set place_density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.45}]
# The timing-driven mode stops with RSZ-2008 inside its own rebuffering on this netlist, so placement is driven by
# wirelength and routability, and timing is repaired afterwards.
global_placement -routability_driven -density $place_density -pad_left 1 -pad_right 1

# READ REGISTERS
# The global placer pulls the delay lines' read-data registers towards the lanes, up to 350 um along the channel. Every
# register behind a macro's read data goes back to the row beside its pin, because the macro's clock to read data
# leaves about 1 ns for the wire and the setup.
set halo [ord::microns_to_dbu $macro_halo]
set core_y [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set facing_down [expr {[$inst getOrient] in {R0 MY}}]
  foreach iterm [$inst getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] - pin_x
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      set master [$register getMaster]
      if {$register eq $inst || ![$master isSequential]} continue
      set row [$master getHeight]
      if {$facing_down} {
        set y [expr {$core_y + (([$box yMin] - $halo - $core_y) / $row - 1) * $row}]
      } else {
        set y [expr {$core_y + (([$box yMax] + $halo - $core_y + $row - 1) / $row) * $row}]
      }
      set x [expr {min(max($pin_x - [$master getWidth] / 2, [$box xMin]), [$box xMax] - [$master getWidth])}]
      $register setLocation $x $y
    }
  }
}

# BEAM PORT REGISTERS
# The I/O ECO moves the beam pins to the east end of the north edge and freezes every flop, so the registers behind the
# beam outputs go to the north-east corner, within reach of both pin rows. They keep the order of their pins, six to a
# row, every other row.
proc port_register {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  error "no register drives [$bterm getName]"
}
set beam_pins {}
foreach bterm [$block getBTerms] {
  if {[string match m_beam_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    lappend beam_pins [list [[lindex [$bterm getBPins] 0] getBBox] $bterm]
  }
}
set beam_pins [lsort -integer -decreasing -index 0 [lmap pin $beam_pins {list [[lindex $pin 0] yMin] [lindex $pin 1]}]]
set core [$block getCoreArea]
set column_pitch [ord::microns_to_dbu 18.0]
set index 0
foreach pin $beam_pins {
  set register [port_register [lindex $pin 1]]
  set row [[$register getMaster] getHeight]
  set x [expr {[$core xMax] - ($index % 6 + 1) * $column_pitch}]
  set y [expr {[$core yMax] - (2 * ($index / 6) + 1) * $row}]
  $register setLocation $x $y
  incr index
}
puts "PLACE beam_port_registers $index"

# SCAN CHAINS
stitch_scan_chains

# TIE CELLS
share_tie_cells [lindex $tie_high 0] [lindex $tie_high 1]
share_tie_cells [lindex $tie_low 0] [lindex $tie_low 1]

# PORT BUFFERS AND DESIGN REPAIR
# The test controls are constant in both modes, and the resizer leaves constant nets alone. Their case analysis is
# lifted here so that they get port buffers and a buffer tree like any other high-fanout net.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# TIMING REPAIR
# The margin covers what legalization and the later detailed placement take back.
set setup_margin 0.2
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# DETAILED PLACEMENT
# Repair buffers can land over a macro or deep in a region, further than the default search reaches.
proc legalize {} {
  global build_dir
  join_regions
  if {[catch {detailed_placement -max_displacement {1000 300}} error]} {
    write_db $build_dir/3_place_failed.odb
    error "detailed placement failed: $error"
  }
}
legalize

# ELECTRICAL REPAIR
# Buffers on nets that cross a macro column land over the macros, and legalization moves them up to 350 um to the
# nearest free row. The write-data and address nets to the delay lines then exceed the pins' slew limit, so design
# repair runs again on the legal placement, with a margin, and its buffers are legalized in turn, until nothing is left
# or three rounds have run.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "PLACE electrical_round $round violations $violations"
  if {!$violations} break
  repair_design -slew_margin 20 -cap_margin 20
  legalize
}

# LEVEL ADDITIONS
# A level may add repair steps of its own on the legal placement here (PLACE_EXTRA names its script). The base has none.
if {[info exists ::env(PLACE_EXTRA)] && $::env(PLACE_EXTRA) ne ""} {
  source $::env(PLACE_EXTRA)
}
optimize_mirroring
global_connect

# LEGALITY
# The flow stops here on an illegal cell or macro, an unconstrained endpoint or an open supply pin.
set problems {}
if {[catch {check_placement -verbose} error]} {
  lappend problems $error
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend problems "[$inst getName] is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} error]} {
    lappend problems "$net grid: $error"
  }
}

estimate_parasitics -placement
# check_setup also lists pins that only a set_max_delay from an asynchronous input reaches (reset synchronizers and
# chain heads in func). A pin with a timed path is constrained, so only pins without one count.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [utl::redirectStringEnd]
set unconstrained {}
foreach line [split $setup_report \n] {
  set line [string trim $line]
  if {$line eq "" || [string match Warning:* $line]} continue
  set pin [get_pins -quiet $line]
  if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} continue
  lappend unconstrained $line
}
if {[llength $unconstrained]} {
  puts $setup_report
  lappend problems "unconstrained or unclocked: [lrange $unconstrained 0 9]"
}

if {[llength $problems]} {
  write_db $build_dir/3_place_failed.odb
  error "placement is not clean:\n[join $problems \n]"
}
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

# REPORTS
source flow/report.tcl
