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

# GLOBAL PLACEMENT
set place_density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
# The timing-driven mode stops with RSZ-2008 inside its own rebuffering on this netlist, so placement is driven by
# wirelength and routability, and timing is repaired afterwards.
global_placement -routability_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
stitch_scan_chains

# PORT BUFFERS AND DESIGN REPAIR
# The test controls are constant in both modes, and the resizer leaves constant nets alone. Their case analysis is
# lifted here so that they get port buffers and a buffer tree like any other high-fanout net.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# DETAILED PLACEMENT
join_regions
# Repair buffers can land over a macro or deep in a region, further than the default search reaches.
detailed_placement -max_displacement {1000 300}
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
