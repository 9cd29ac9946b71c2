set signoff $::env(POWER_SIGNOFF)
set corner $::env(POWER_CORNER)
set output [open $::env(POWER_OUTPUT) w]

proc emit {args} {
  puts $::output [join $args \t]
}

# DESIGN AND VIEWS
# The SRAM views are chosen from the macros that the database holds, so the database is read first.
read_db $::env(POWER_DATABASE)
set block [ord::get_db_block]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach macro [dict keys $macros] {
  set view $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$corner.lib
  if {![file exists $view]} {
    error "no Liberty view of $macro at $corner"
  }
  read_liberty $view
}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $inst]]} {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE"} {
      error "[get_full_name $inst] ([$master getName]) has no Liberty view"
    }
  }
}

# CONSTRAINTS AND PARASITICS
# Reading Liberty sets the command units, so fF is set after it. The sign-off SDC states its port loads in fF.
set_cmd_units -time ns -capacitance fF
read_sdc $signoff/timing/func/slow_1p08V_125C/effective.sdc
set spef $signoff/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set scene [sta::cmd_scene]
emit corner $corner [sta::worst_slack_cmd max]

# CLOCK NETWORK
# Every cell with a clock on an output pin, as sign-off groups its clock power.
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set inst [$pin instance]
  set cell [get_property $inst ref_name]
  set input [expr {[string match sg13g2_*lgcp_* $cell] ? "CLK" : "A"}]
  set slew [get_property [get_pins -of_objects $inst -filter "lib_pin_name == $input"] slew_max]
  set net [$pin net]
  if {$net eq "NULL"} {
    set name -
    set load 0
  } else {
    set name [get_full_name $net]
    set load [$net capacitance $scene max]
  }
  emit clock [get_full_name $inst] $cell [join [lsort [lmap clock $clocks { get_full_name $clock }]] ,] $input $slew \
    $name $load
}

# REGISTERS
# Launch slack is the worst slack through Q, which is the worst path that the register starts. Capture slack is the
# worst over its data, scan and reset pins.
foreach inst [get_cells -hierarchical * -filter "ref_name =~ sg13g2_sdfrbpq_*"] {
  set launch INF
  set capture INF
  foreach pin [get_pins -of_objects $inst] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "Q"} {
      set launch [get_property $pin slack_max]
    } elseif {$name in {D SCD SCE RESET_B}} {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && ($capture eq "INF" || $slack < $capture)} {
        set capture $slack
      }
    }
  }
  set clocks [get_property [get_pins -of_objects $inst -filter "lib_pin_name == CLK"] clocks]
  emit register [get_full_name $inst] [get_property $inst ref_name] \
    [join [lsort [lmap clock $clocks { get_full_name $clock }]] ,] $launch $capture
}

# CONNECTIVITY
if {$::env(POWER_CONNECTIVITY)} {
  foreach inst [$block getInsts] {
    set fields {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend fields [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]
    }
    if {[llength $fields]} {
      emit instance [$inst getName] [[$inst getMaster] getName] {*}$fields
    }
  }
}

emit end
close $output
