source flow/config.tcl
set stage_input $build_dir/3_place.odb
source flow/open.tcl
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# BAND REGIONS
# The regions only steer global placement. The detailed placer keeps a cell of no group out of every region, so tree
# buffers that the builder put over a delay-line column went to the die edge, up to 700 um from their loads, and the
# clk_dsp latencies spread over 1.4 ns at the slow corner. The groups go before anything is added.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}

# SRAM CLOCK ROOT
# The SRAM clock pins move to a net of their own behind one buffer, so the tree builder gives them a tree of their own.
set port_net [$block findNet clk_dsp]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_sram_root]
set sram_net [odb::dbNet_create $block clknet_sram_root]
$sram_net setSigType CLOCK
[$sram_root findITerm A] connect $port_net
[$sram_root findITerm X] connect $sram_net
set sram_clock_pins {}
set x 0
set y 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[$iterm getNet] ne $port_net} {
      error "[$inst getName]/$name is on [[$iterm getNet] getName], not clk_dsp"
    }
    dict lappend sram_clock_pins $inst $iterm
    $iterm disconnect
    $iterm connect $sram_net
    set pin [$iterm getBBox]
    incr x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    incr y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
}
set pin_count [llength [concat {*}[dict values $sram_clock_pins]]]
$sram_root setLocation [expr {$x / $pin_count}] [expr {$y / $pin_count}]
$sram_root setPlacementStatus PLACED
puts "CTS sram_macros [dict size $sram_clock_pins] sram_clock_pins $pin_count"

# SRAM INPUT DELAY CELLS
# Every SRAM input that logic drives gets one delay cell at its pin. The macros hold their inputs for about 1 ns at the
# slow corner, and the early SRAM clock gives back only 0.3 ns of it.
set delay_master sg13g2_dlygate4sd3_1
set delay_cells {}
foreach inst [dict keys $sram_clock_pins] {
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] in [list NULL $sram_net]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    set pin [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
      set y [expr {[ord::dbu_to_microns [$macro yMin]] - $macro_halo - 2.0}]
    } else {
      set y [expr {[ord::dbu_to_microns [$macro yMax]] + $macro_halo + 2.0}]
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set index [llength $delay_cells]
    set cell [insert_buffer -buffer_cell $delay_master -load_pins [sta::find_pin $pin_name] -location [list $x $y] \
      -buffer_name sram_hold_$index -net_name sram_hold_net_$index]
    lappend delay_cells [sta::sta_to_db_inst $cell]
  }
}
puts "CTS sram_delay_cells [llength $delay_cells]"
detailed_placement -max_displacement {1000 300}

# The tree builder can put a buffer beyond the core edge, where the legalizer does not find a row for it. Such cells
# are pulled back to the edge before each legalization.
proc pull_into_core {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set inside_x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set inside_y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr moved
    }
  }
  puts "CTS cells_pulled_into_core $moved"
}

# Loads split by position, halving the longer side until a group has at most eight loads within the given span.
proc group_loads {loads span} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= 8 && $width + $height <= $span} {
    return [list $loads]
  }
  set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [group_loads [lrange $loads 0 [expr {$half - 1}]] $span] [group_loads [lrange $loads $half end] $span]]
}

proc longer_side {loads} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$width >= $height ? 0 : 1}]
}

# A new clock buffer at the centre of the given sinks, fed from the input net. Returns its output net.
proc place_clock_buffer {input sinks} {
  global gate_buffers
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 0]
    incr y [lindex $sink 1]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_gate_$gate_buffers]
  set output [odb::dbNet_create $block clknet_gate_$gate_buffers]
  incr gate_buffers
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Leaf groups split into four quarters by the position of their centres, halving along the longer side twice.
proc quarter_groups {groups} {
  set centres {}
  foreach group $groups {
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 0]
      incr y [lindex $sink 1]
    }
    lappend centres [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}] $group]
  }
  set quarters {}
  set centres [lsort -integer -index [longer_side $centres] $centres]
  set half [expr {[llength $centres] / 2}]
  foreach part [list [lrange $centres 0 [expr {$half - 1}]] [lrange $centres $half end]] {
    set part [lsort -integer -index [longer_side $part] $part]
    set quarter [expr {[llength $part] / 2}]
    lappend quarters [lmap centre [lrange $part 0 [expr {$quarter - 1}]] {lindex $centre 2}]
    lappend quarters [lmap centre [lrange $part $quarter end] {lindex $centre 2}]
  }
  return $quarters
}

# The tree builder clusters sinks by distance only on nets of 200 sinks or more. Below a clock gate it splits the
# sink region until a branch has eight sinks wherever they lie, and the synthesis bank's point registers sit along
# their bit slices across the north band, so its leaf nets ran up to 1.5 mm and gave 250 ps of clock slew. Where a
# net below a gate spans more than net_span, the tree below that gate is built again: a buffer at the centre of all
# sinks, one for each quarter of the leaf groups where there are more than four, and one for each group of at most
# eight sinks within leaf_span. That is a level less than the builder's tree, whose gated branches were the latest.
proc rebuild_gated_trees {net_span leaf_span} {
  global gate_buffers
  set block [ord::get_db_block]
  set net_span [ord::microns_to_dbu $net_span]
  set leaf_span [ord::microns_to_dbu $leaf_span]
  set gate_buffers 0
  set rebuilt 0
  set removed 0
  foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set queue [list $gated]
    set buffers {}
    set sinks {}
    set other 0
    for {set next 0} {$next < [llength $queue]} {incr next} {
      foreach iterm [[lindex $queue $next] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_*lgcp_* [$master getName]]} {
          set other 1
        } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
          lappend buffers $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        } else {
          lassign [$inst getLocation] x y
          lappend sinks [list $x $y $iterm]
        }
      }
    }
    if {$other || [llength $sinks] < 2} continue
    set widest 0
    foreach net $queue {
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set widest [expr {max($widest, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    }
    if {$widest <= $net_span} continue

    foreach sink $sinks {
      [lindex $sink 2] disconnect
    }
    foreach buffer $buffers {
      set nets {}
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $buffer
      foreach net $nets {
        odb::dbNet_destroy $net
      }
      incr removed
    }
    set top [place_clock_buffer $gated $sinks]
    set groups [group_loads $sinks $leaf_span]
    if {[llength $groups] > 4} {
      set branches [quarter_groups $groups]
    } else {
      set branches [lmap group $groups {list $group}]
    }
    foreach branch $branches {
      set input $top
      if {[llength $groups] > 4} {
        set input [place_clock_buffer $top [concat {*}$branch]]
      }
      foreach group $branch {
        set leaf [place_clock_buffer $input $group]
        foreach sink $group {
          [lindex $sink 2] connect $leaf
        }
      }
    }
    incr rebuilt
  }
  puts "CTS gated_trees_rebuilt $rebuilt tree_buffers_removed $removed tree_buffers_added $gate_buffers"
}

# A leaf net that spans more than leaf_span gets a buffer in front of each group of its registers. So does a branch
# net of the tree that spans more than branch_span and also drives a few registers, which puts them at the depth of
# their neighbours. A net with more than eight loads, as the builder made on the small clk_reg tree, gets a buffer in
# front of each group of eight.
proc split_clock_nets {leaf_span branch_span group_span} {
  set block [ord::get_db_block]
  set leaf_span [ord::microns_to_dbu $leaf_span]
  set branch_span [ord::microns_to_dbu $branch_span]
  set group_span [ord::microns_to_dbu $group_span]
  set split 0
  set nets 0
  foreach clock {clk_dsp clk_reg} {
    set queue [list [[$block findBTerm $clock] getNet]]
    set seen [dict create [lindex $queue 0] 1]
    for {set next 0} {$next < [llength $queue]} {incr next} {
      set net [lindex $queue $next]
      set loads {}
      set registers {}
      set xs {}
      set ys {}
      set macro 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        if {![$iterm isInputSignal]} continue
        set load [list $x $y "[$inst getName]/[[$iterm getMTerm] getName]"]
        lappend loads $load
        if {[$master isBlock]} {
          set macro 1
          continue
        }
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [$master getName]]} {
          lappend registers $load
          continue
        }
        foreach output [$inst getITerms] {
          set output_net [$output getNet]
          if {[$output isOutputSignal] && $output_net ne "NULL" && ![dict exists $seen $output_net]} {
            lappend queue $output_net
            dict set seen $output_net 1
          }
        }
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]}]
      set limit [expr {[llength $registers] == [llength $loads] ? $leaf_span : $branch_span}]
      if {!$macro && [llength $registers] && $span > $limit} {
        set groups [group_loads $registers $group_span]
      } elseif {[llength $loads] > 8} {
        set groups [group_loads $loads $span]
      } else {
        continue
      }
      foreach group $groups {
        set pins {}
        set x 0
        set y 0
        foreach load $group {
          lappend pins [sta::find_pin [lindex $load 2]]
          incr x [lindex $load 0]
          incr y [lindex $load 1]
        }
        set location [list [ord::dbu_to_microns [expr {$x / [llength $group]}]] \
          [ord::dbu_to_microns [expr {$y / [llength $group]}]]]
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $location \
          -buffer_name clkbuf_split_$split -net_name clknet_split_$split
        incr split
      }
      incr nets
      # The net is seen again, since its new buffers can still number more than eight.
      lappend queue $net
    }
  }
  puts "CTS clock_nets_split $nets clock_split_buffers $split"
}

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree as well, so leaf clusters hold at most eight sinks. The builder's dummy
# loads only even out branches of the buf_16 that the sizing below replaces, and took 2.7 mW in release 1.1.
clock_tree_synthesis -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -apply_ndr none -dont_use_dummy_load
rebuild_gated_trees 800.0 400.0
split_clock_nets 600.0 300.0 200.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder hangs the SRAM root on a leaf of the register tree, as it does a clock gate. The root moves to the
# clock port instead, and a tree buffer left without a load goes.
set net [[$sram_root findITerm A] getNet]
[$sram_root findITerm A] disconnect
[$sram_root findITerm A] connect $port_net
set removed 0
while {$net ne $port_net && [llength [$net getITerms]] == 1} {
  set driver [[$net getFirstOutput] getInst]
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set net $input
  incr removed
}
puts "CTS sram_root_moved_to_port tree_buffers_removed $removed"
estimate_parasitics -placement

# CLOCK BUFFER SIZES
# The builder, the gated-tree rebuild and the splitter insert buf_16 everywhere. Each buffer is resized from the leaves
# up, so that a parent sees its children's new input pins, to the smallest size that holds its output slew at the slow
# corner (60 ps input slew, slow Liberty). A leaf may reach 90 ps: buf_4 up to 41 fF, buf_8 up to 90 fF. A buf_2 on a
# full leaf gives 141 ps and costs a flop 50 ps of clock-to-Q, so buf_4 is the smallest. Trunk buffers are held to
# 50 ps (buf_8 up to 36 fF, else buf_16), since every register of the ungated tree sits below about a dozen of them and
# a slower trunk moves that tree late against the gated branches. The builder's delay buffers and the SRAM tree keep
# their cells.
proc clock_buffers {block} {
  set order {}
  set queue {}
  foreach clock {clk_dsp clk_reg} {
    lappend queue [[$block findBTerm $clock] getNet]
  }
  for {set next 0} {$next < [llength $queue]} {incr next} {
    foreach iterm [[lindex $queue $next] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[$inst getName] eq "clkbuf_sram_root" || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $name]} continue
      if {[string match sg13g2_buf_* $name] && ![string match delaybuf_* [$inst getName]]} {
        lappend order $inst
      }
      set output [[$inst findITerm [expr {[string match *gcp* $name] ? "GCLK" : [string match *inv* $name] ? "Y" : "X"}]] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return [lreverse $order]
}

proc leaf_registers {buffer} {
  set registers {}
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [$master getName]]} {
      lappend registers [[$iterm getInst] getName]
    }
  }
  return $registers
}

# Resizing a load drops the estimate of its net, so the wire capacitances are read before any change.
proc size_clock_buffers {block critical} {
  set scene [sta::find_scene slow]
  set buffers {}
  foreach buffer [clock_buffers $block] {
    if {[[$buffer findITerm X] getNet] eq "NULL"} continue
    set net [sta::find_net [[[$buffer findITerm X] getNet] getName]]
    lappend buffers [list $buffer $net [$net wire_capacitance $scene max]]
  }
  set sizes {}
  foreach entry $buffers {
    lassign $entry buffer net wire
    set load [expr {1e15 * ($wire + [$net pin_capacitance $scene max])}]
    set registers [leaf_registers $buffer]
    if {![llength $registers]} {
      set cell [expr {$load <= 36.0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
    } else {
      set cell [expr {$load <= 41.0 ? "sg13g2_buf_4" : $load <= 90.0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
    }
    if {$cell eq "sg13g2_buf_4"} {
      foreach register $registers {
        if {[dict exists $critical $register]} {
          set cell sg13g2_buf_8
          break
        }
      }
    }
    if {$cell ne [[$buffer getMaster] getName]} {
      replace_cell [sta::find_instance [$buffer getName]] $cell
    }
    dict incr sizes $cell
  }
  puts "CTS clock_buffer_sizes $sizes"
}

# Registers that launch or capture a path within 0.15 ns of the worst setup slack keep leaves of buf_8 or larger.
proc critical_registers {block margin} {
  set worst [sta::worst_slack_scene [sta::find_scene slow] max]
  set critical {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    foreach pin {Q D} {
      set slack [get_property [get_pins "[$inst getName]/$pin"] slack_max]
      if {$slack ne "INF" && $slack < 1e9 * $worst + $margin} {
        dict set critical [$inst getName] 1
        break
      }
    }
  }
  puts "CTS worst_setup_slack_ns [format %.3f [expr {1e9 * $worst}]] critical_registers [dict size $critical]"
  return $critical
}

size_clock_buffers $block {}
estimate_parasitics -placement
size_clock_buffers $block [critical_registers $block 0.15]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# SRAM CLOCK OFFSET
source flow/sram_clock.tcl
trim_sram_clock
pull_into_core
detailed_placement -max_displacement {1000 300}

# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_func

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
pull_into_core
detailed_placement -max_displacement {1000 300}
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/4_cts.odb

# REPORTS
estimate_parasitics -placement
source flow/report.tcl
set kept 0
foreach inst [$block getInsts] {
  if {[string match sram_hold_* [$inst getName]] && [[$inst getMaster] getName] eq $delay_master} {
    incr kept
  }
}
puts "REPORT sram_delay_cells $kept"
set fast [sta::find_scene fast]
puts "REPORT hold_wns_slow_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $slow min]}]]"
puts "REPORT hold_wns_fast_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene $fast min]}]]"
