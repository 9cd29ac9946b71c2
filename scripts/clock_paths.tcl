# The clock path of named registers, buffer by buffer, on a routed database at the slow corner.
# Environment, besides the flow's (DESIGN_JSON, BUILD_DIR):
#   CLOCK_DB    the routed database
#   CLOCK_SPEF  its slow-corner SPEF
#   CLOCK_REGS  register instance names, separated by spaces
#   CLOCK_MODE  optional, func (default) or shift: the mode whose SDC is read
# For each register it prints the worst path from it with the launch clock expanded (slew, capacitance and fanout
# of each clock buffer), which shows the level of the tree the register hangs on and what that buffer drives.
# A register that is not found stops the script with an error.
source flow/config.tcl
foreach name {CLOCK_DB CLOCK_SPEF CLOCK_REGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set stage_input $::env(CLOCK_DB)
# open.tcl reads the SDC named sdc_func: in shift mode that is the shift mode's.
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
if {$mode ni {func shift}} {
  error "CLOCK_MODE is $mode, not func or shift"
}
set sdc_func [set sdc_$mode]
source flow/open.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef -corner slow $::env(CLOCK_SPEF)
foreach reg $::env(CLOCK_REGS) {
  set cell [get_cells -quiet $reg]
  if {[llength $cell] != 1} {
    error "no single register $reg"
  }
  puts "CLOCK_PATH $mode $reg"
  report_checks -from $cell -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
