# the first cell on every sram output stands in that sram's pin strip, so that the output
# drives a short wire; the repairs buffer from there
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set strip [$block findRegion "[$inst getName]_pins"]
  if {$strip eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {$cell ne $inst && [$cell getRegion] eq "NULL" && ![$cell isFixed]} {
        $strip addInst $cell
        incr joined
      }
    }
  }
}
puts "place: $joined first cells of sram outputs joined their pin strips"
