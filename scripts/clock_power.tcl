# Clock buffers by size and place in the tree, and their power at the typical corner on the placement estimate. A
# buffer under a clock gate is counted apart, since the gates open rarely at the workload.
source flow/config.tcl
define_corners typ
foreach file $liberty(typ) {
  read_liberty -corner typ $file
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set scene [sta::find_scene typ]
set volts 1.2
set frequency(clk_dsp) 115.0e6
set frequency(clk_reg) 25.0e6
set energy(sg13g2_buf_2) 0.020
set energy(sg13g2_buf_4) 0.037
set energy(sg13g2_buf_8) 0.073
set energy(sg13g2_buf_16) 0.144

# ROLES
proc role {name} {
  foreach {pattern role} {clkbuf_sram* sram clkload* dummy_load delaybuf* delay clkbuf_split* split clkbuf_gate* gated \
    clkbuf_leaf* leaf} {
    if {[string match $pattern $name]} {
      return $role
    }
  }
  return trunk
}

set rows {}
foreach clock {clk_dsp clk_reg} {
  set queue [list [list [[$block findBTerm $clock] getNet] 0]]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] net gated
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} continue
      set pin [expr {[string match *gcp* $master] ? "GCLK" : [string match *inv* $master] ? "Y" : "X"}]
      set output [[$inst findITerm $pin] getNet]
      set below [expr {$gated || [string match *gcp* $master]}]
      if {$output ne "NULL"} {
        lappend queue [list $output $below]
      }
      if {![string match sg13g2_buf_* $master]} continue
      set load 0.0
      if {$output ne "NULL"} {
        set load [expr {1e15 * [[sta::find_net [$output getName]] capacitance $scene max]}]
      }
      set role [role [$inst getName]]
      if {$gated} {
        set role gated
      }
      set power [expr {$gated ? 0.0 : $frequency($clock) * (1e-12 * $energy($master) + 1e-15 * $load * $volts * $volts)}]
      lappend rows [list $clock $role $master $load $power]
    }
  }
}

# TABLE
set table {}
foreach row $rows {
  lassign $row clock role master load power
  set key "$clock $role $master"
  if {![dict exists $table $key]} {
    dict set table $key {0 0.0 0.0}
  }
  lassign [dict get $table $key] count loads powers
  dict set table $key [list [incr count] [expr {$loads + $load}] [expr {$powers + $power}]]
}
set total 0.0
foreach key [lsort [dict keys $table]] {
  lassign [dict get $table $key] count loads powers
  set total [expr {$total + $powers}]
  puts [format "CLOCK_POWER %-28s count %5d mean_load_ff %6.1f power_mw %7.3f" $key $count [expr {$loads / $count}] \
    [expr {1e3 * $powers}]]
}
puts [format "CLOCK_POWER total_ungated_buffers_mw %.3f (estimate: fixed internal energy per cycle, placement wires)" \
  [expr {1e3 * $total}]]
