source flow/config.tcl
source flow/scan.tcl
set scan_db [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$build_dir/6_final.odb"}]
set scan_dir [expr {[info exists ::env(SCAN_DIR)] ? $::env(SCAN_DIR) : "build/scan"}]
if {![file readable $scan_db]} {
  error "no database at $scan_db"
}

# DESIGN
foreach file $liberty(typ) {
  read_liberty $file
}
read_db $scan_db
set block [ord::get_db_block]
file mkdir $scan_dir

# NETLIST
# Fillers, decaps and antenna diodes carry no logic, so they stay out of the simulation netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    switch -glob [$master getType] {
      CORE_SPACER - CORE_ANTENNACELL - CORE_WELLTAP - ENDCAP* {
        lappend physical_only [$master getName]
      }
    }
  }
}
puts "SCAN_SHIFT physical_only [lsort $physical_only]"
write_verilog -remove_cells $physical_only $scan_dir/ttdbf_scan.v

# CHAIN TRACE
# Follows a chain net to the next SCD pin or scan output. Buffers and delay cells pass the bit and an inverter flips
# it. An inverted chain is traced like any other, and the simulation then fails it.
proc chain_loads {net} {
  set found {}
  set queue [list $net 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net inversions]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate4sd\d)_} $master]} {
        set output [[$inst findITerm X] getNet]
        set flip 0
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        set output [[$inst findITerm Y] getNet]
        set flip 1
      } else {
        if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
          lappend found [list flop $inst $inversions]
        }
        continue
      }
      if {$output ne "NULL"} {
        lappend queue $output [expr {$inversions + $flip}]
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set scan_flops [$inst getName] -1
  }
}

set problems {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "chain $chain has no scan input"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set last scan_in\[$chain\]
  set ending open
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      if {[llength $loads]} {
        set ending fork
        lappend problems "chain $chain forks after $last into [llength $loads] scan inputs"
      } else {
        set ending cut
        lappend problems "chain $chain is cut after $last"
      }
      break
    }
    lassign [lindex $loads 0] kind target flips
    incr inversions $flips
    if {$kind eq "port"} {
      set ending $target
      if {$target ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends on $target"
      }
      break
    }
    set name [$target getName]
    if {[dict get $scan_flops $name] >= 0} {
      lappend problems "$name is in chains [dict get $scan_flops $name] and $chain"
      break
    }
    dict set scan_flops $name $chain
    incr length
    set last $name
    set net [[$target findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain stops at $name"
      break
    }
  }
  puts "SCAN_SHIFT trace chain $chain flops $length inverters $inversions end $ending"
  lappend lengths $length
}

set unchained 0
dict for {name chain} $scan_flops {
  if {$chain < 0} {
    if {$unchained < 10} {
      lappend problems "$name is in no chain"
    }
    incr unchained
  }
}
if {$unchained} {
  lappend problems "$unchained scan flops are in no chain"
}
puts "SCAN_SHIFT scan_flops [dict size $scan_flops] chained [expr {[dict size $scan_flops] - $unchained}]"

# TESTBENCH ARGUMENTS
set arguments {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend arguments "+length$chain=[lindex $lengths $chain]"
}
set channel [open $scan_dir/lengths.args w]
puts $channel [join $arguments " "]
close $channel

if {[llength $problems]} {
  foreach problem $problems {
    puts "SCAN_SHIFT trace problem $problem"
  }
  error "the chain trace found [llength $problems] problems"
}
puts "SCAN_SHIFT trace PASS"
