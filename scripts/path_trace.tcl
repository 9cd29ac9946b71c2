# Stage-by-stage trace of one timing path on a routed database, for comparing an estimate with extraction.
# Environment, besides the flow's (DESIGN_JSON, BUILD_DIR):
#   TRACE_DB       the routed database
#   TRACE_SPEF     its slow-corner SPEF (as written by flow/parasitics.tcl)
#   TRACE_FROM     the start pin, TRACE_TO the end pin
#   TRACE_THROUGH  optional, pins the path must pass, separated by spaces
#   TRACE_NETS     file to write the path's nets to, one a line, for scripts/net_layers.py
# Prints the path at the slow corner with slew, capacitance and fanout, and for each net driven on the path
#   TRACE net NAME cap_ff C
# with its total capacitance at the slow corner. A pin or path that is not found stops the script with an error.
source flow/config.tcl
foreach name {TRACE_DB TRACE_SPEF TRACE_FROM TRACE_TO TRACE_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set stage_input $::env(TRACE_DB)
source flow/open.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef -corner slow $::env(TRACE_SPEF)

set through {}
if {[info exists ::env(TRACE_THROUGH)]} {
  set through $::env(TRACE_THROUGH)
}
set select {}
foreach {option pins} [list -from [list $::env(TRACE_FROM)] -to [list $::env(TRACE_TO)]] {
  set found [get_pins -quiet $pins]
  if {[llength $found] != 1} {
    error "no single pin $pins"
  }
  lappend select $option $found
}
foreach pin $through {
  set found [get_pins -quiet $pin]
  if {[llength $found] != 1} {
    error "no single pin $pin"
  }
  lappend select -through $found
}
set paths [find_timing_paths {*}$select -path_delay max -scenes slow]
if {[llength $paths] != 1} {
  error "[llength $paths] paths found"
}
set driven {}
foreach point [get_property [lindex $paths 0] points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] eq "output"} {
    lappend driven [get_full_name [get_nets -of_objects $pin]]
  }
}
# A report runs a new search, after which the found path is gone: its nets are taken first.
report_checks {*}$select -corner slow -path_delay max -fields {slew cap fanout} -digits 3

set nets_file [open $::env(TRACE_NETS) w]
foreach net $driven {
  utl::redirectStringBegin
  report_net -digits 4 $net
  set report [utl::redirectStringEnd]
  if {![regexp {Total capacitance: [0-9.]+-?([0-9.]*)} $report -> high] || $high eq ""} {
    regexp {Total capacitance: ([0-9.]+)} $report -> high
  }
  if {![info exists high] || $high eq ""} {
    error "no total capacitance for $net"
  }
  puts [format "TRACE net %s cap_ff %.1f" $net [expr {$high * 1000.0}]]
  puts $nets_file $net
  unset high
}
close $nets_file
