# Names the cell under each gate that the GDS antenna check flags (scripts/antenna_gds.sh), from the database that the
# GDS was written from. A gate inside a standard cell names the cell and the nets of its inputs; a gate inside a macro
# names the macro and the nearest input pin, which is a guess from the position alone.
#
#   ANTENNA_DB=<odb> ANTENNA_ITEMS=<antenna_items.txt> openroad -exit scripts/antenna_gds_names.tcl
read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
set stream [open $::env(ANTENNA_ITEMS)]
set points {}
while {[gets $stream line] >= 0} {
  if {[regexp {^ANTENNA_GDS gate \S+ (\S+) (\S+) (.*)$} $line -> x y rest]} {
    lappend points [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $x $y $rest]
  }
}
close $stream

foreach point $points {
  lassign $point px py x y rest
  set found 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_decap_* [$master getName]]} continue
    set found 1
    if {[$master isBlock]} {
      set best ""
      set best_distance 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] - ix iy
        set distance [expr {abs($ix - $px) + abs($iy - $py)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $iterm
          set best_distance $distance
        }
      }
      set pin [expr {$best eq "" ? "none" : "[[$best getMTerm] getName] net [[$best getNet] getName]"}]
      puts "ANTENNA_NAME $x $y macro [$inst getName] nearest input $pin ($rest)"
    } else {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets "[[$iterm getMTerm] getName]:[[$iterm getNet] getName]"
        }
      }
      puts "ANTENNA_NAME $x $y cell [$inst getName] [$master getName] inputs [join $nets { }] ($rest)"
    }
  }
  if {!$found} {
    puts "ANTENNA_NAME $x $y no cell ($rest)"
  }
}
