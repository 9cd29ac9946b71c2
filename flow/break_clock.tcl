source flow/config.tcl
read_db $build_dir/4_cts.odb
set block [ord::get_db_block]

# Every SRAM clock pin on the register leaf net with the most loads
set leaf NULL
set most 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set loads [llength [$net getITerms]]
  if {$loads > $most} {
    set leaf $net
    set most $loads
  }
}
if {$leaf eq "NULL"} {
  error "no register leaf net in $build_dir/4_cts.odb"
}
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    $iterm disconnect
    $iterm connect $leaf
    incr moved
  }
}
puts "BREAK sram_clock_pins $moved on [$leaf getName]"

write_db $build_dir/fault/4_cts.odb
