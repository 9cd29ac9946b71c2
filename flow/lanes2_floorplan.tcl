# Floorplan additions of the two-lane derivative ttdbf_lanes2, sourced by flow/floorplan.tcl after the module guides.

# READ PORTS
# At two lanes the conflict check and the address select stand between the lanes' request registers and the delay
# lines' read ports. That logic ends at macro pins, not at a register, so no guide's cone takes it, and both placers
# kept it out of every region: in the derivative's first placement it sat in the south band and in the strip east of
# the east column, and the request path of lane 1 ran 3.5 mm of wire with -0.494 ns. The logic in front of every
# delay line's inputs joins the middle band, between the lanes, so the path runs lane, arbiter, pin channel.
set middle_group [$block findGroup middle_band]
if {$middle_group eq "NULL"} {
  error "no middle_band group"
}
set delay_lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $delay_line_master} {
    lappend delay_lines $inst
  }
}
if {[llength $delay_lines] != 8} {
  error "found [llength $delay_lines] delay lines"
}
set joined_before [llength [$middle_group getInsts]]
join_cone $middle_group $delay_lines
puts "FLOORPLAN lanes2 read_port_logic joined [expr {[llength [$middle_group getInsts]] - $joined_before}]"
