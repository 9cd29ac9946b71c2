source flow/config.tcl
set stage_input $build_dir/4_cts.odb
source flow/open.tcl
source flow/guides.tcl
set block [ord::get_db_block]

# BAND REGIONS
# The regions only steer global placement. Antenna diodes and late repair cells belong to no group, and the detailed
# placer keeps such cells out of every region, so a diode beside a gate deep in a band could not be placed.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
source flow/parasitics.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_func

# The flow hold file adds the shift paths, so hold repair sees both modes.
set sdc_flow_hold constraints/ttdbf_flow_hold.sdc
utl::redirectStringBegin
set failed [catch {read_sdc $sdc_flow_hold} error]
set messages [utl::redirectStringEnd]
if {$failed || [regexp {WARNING|ERROR} $messages]} {
  puts $messages
  error "$sdc_flow_hold does not read cleanly $error"
}

# MACRO PIN DIODES
# Every SRAM input and every gate that an SRAM output drives gets a diode beside it (flow/macro_diodes.tcl).
source flow/macro_diodes.tcl
macro_diodes
global_connect
detailed_placement -max_displacement {1000 300}

# Overflowed global-route cells from the congestion report, summed by direction and on a grid of 8 x 8 tiles.
proc report_congestion {file} {
  set die [[ord::get_db_block] getDieArea]
  set tile [expr {[ord::dbu_to_microns [$die xMax]] / 8.0}]
  set tiles {}
  set directions {}
  set total 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {violation type: (\S+) congestion} $line -> direction]} {
      continue
    }
    if {[regexp {overflow:\s*(\d+)} $line -> overflow]} {
      continue
    }
    if {[regexp {bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\)} $line -> x y]} {
      dict incr tiles [list [expr {int($y / $tile)}] [expr {int($x / $tile)}]] $overflow
      dict incr directions $direction $overflow
      incr total $overflow
    }
  }
  close $stream
  puts "ROUTE overflow_total $total"
  dict for {direction overflow} $directions {
    puts "ROUTE overflow_[string tolower $direction] $overflow"
  }
  puts "ROUTE overflow by tile of [format %.0f $tile] um, north at the top"
  for {set row 7} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < 8} {incr column} {
      set key [list $row $column]
      append line [format %7d [expr {[dict exists $tiles $key] ? [dict get $tiles $key] : 0}]]
    }
    puts "ROUTE $line"
  }
}

# GLOBAL ROUTING
# Signals stay on Metal2 to Metal5, and Metal1 carries only the cell pins. The tracks of Metal1 to Metal5 are those that
# the floorplan lays on the cell grid. Heavier adjustments on Metal2 and Metal3 keep pin access free and shorten
# detailed routing.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set congestion_file $build_dir/5_congestion.rpt
file delete $congestion_file

# Detailed routing starts only from a global route without overflow, so a congested one stops the flow here.
proc route_or_stop {args} {
  global congestion_file
  if {[catch {global_route {*}$args -congestion_report_file $congestion_file} error]} {
    if {[file exists $congestion_file]} {
      report_congestion $congestion_file
    }
    error "global routing failed: $error"
  }
  puts "ROUTE overflow_total 0"
}

# An incremental route keeps the old routes and can leave a few overflowed cells where new cells went in. A full
# route then settles them or stops the flow.
proc finish_incremental_route {} {
  global congestion_file
  if {[catch {global_route -end_incremental -congestion_report_file $congestion_file} error]} {
    puts "ROUTE incremental route failed, routing again: $error"
    route_or_stop -congestion_iterations 50
  }
}

route_or_stop -congestion_iterations 50 -verbose

# SRAM CLOCK OFFSET
# The placement estimate misjudges the SRAM tree's wires, which run around the delay-line columns, by up to 0.25 ns.
# The stages are trimmed again with a correction for each SRAM taken from the global route.
source flow/sram_clock.tcl
estimate_parasitics -global_routing
set routed [sram_offsets]
estimate_parasitics -placement
set correction {}
dict for {pins offset} [sram_offsets] {
  dict set correction $pins [expr {[dict get $routed $pins] - $offset}]
}
global_route -start_incremental
trim_sram_clock $correction
detailed_placement -max_displacement {1000 300}
finish_incremental_route

# TIMING REPAIR
estimate_parasitics -global_routing
# The margins cover the gap between the global-route estimate and the extracted wires, which was 0.13 ns of hold
# at the steering table's write data and 0.8 ns of slew on one long net in the first routed run.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.15
global_route -start_incremental
detailed_placement -max_displacement {1000 300}
finish_incremental_route

# A level's own reports on the repaired global route, ahead of detailed routing.
if {[info exists ::env(ROUTE_EXTRA)] && $::env(ROUTE_EXTRA) ne ""} {
  estimate_parasitics -global_routing
  source $::env(ROUTE_EXTRA)
}

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
write_db $build_dir/5_global_route.odb

# DETAILED ROUTING
set route_args [list -output_drc $build_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# The final wires can break an antenna rule that the global route did not, so diodes go in and the router runs again.
for {set round 1} {[check_antennas] && $round <= 3} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route {*}$route_args
}
write_db $build_dir/5_route.odb

# REPORTS
set drc_count 0
if {[file exists $build_dir/5_route_drc.rpt]} {
  set stream [open $build_dir/5_route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "REPORT route_drc_count $drc_count"
check_antennas -report_file $build_dir/5_route_antenna.rpt

read_corner_parasitics $build_dir/5_route.odb 5_route
source flow/report.tcl
set fast [sta::find_scene fast]
puts "REPORT hold_wns_slow_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $slow min]}]]"
puts "REPORT hold_wns_fast_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $fast min]}]]"
