source flow/config.tcl
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views

# One corner per session, because a second corner leaks its clock-to-output into the first one's model.
foreach file $liberty($corner) {
  read_liberty $file
}
read_db $build_dir/6_final.odb
source $platform_dir/setRC.tcl
read_spef $views_dir/ttdbf.spef

# The top level drives the ports with its own cells. The SDC's driving cells would be counted into every arc of the
# model, so they are dropped while it is read.
rename ::set_driving_cell ::sdc_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_func
rename ::set_driving_cell {}
rename ::sdc_driving_cell ::set_driving_cell

write_timing_model -library_name ttdbf_$corner -cell_name ttdbf $views_dir/ttdbf_$corner.lib
