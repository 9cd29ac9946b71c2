set_thread_count $threads

# LIBRARIES
define_corners slow fast
foreach corner {slow fast} {
  foreach file $liberty($corner) {
    read_liberty -corner $corner $file
  }
}

# DESIGN
if {[file extension $stage_input] eq ".v"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach file $macro_lefs {
    read_lef $file
  }
  read_verilog $stage_input
  link_design $design_top
} else {
  read_db $stage_input
}
# A constraint that matches nothing only warns in OpenSTA, so any message while reading stops the flow.
utl::redirectStringBegin
set failed [catch {read_sdc $sdc_func} error]
set messages [utl::redirectStringEnd]
if {$failed || [regexp {WARNING|ERROR} $messages]} {
  puts $messages
  error "$sdc_func does not read cleanly $error"
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
