# the nets between facing tile pins run straight across a channel without rows; no repair may
# buffer them, since its cells could stand only far from the channel
set kept 0
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]]} {
    continue
  }
  set between 1
  foreach iterm $iterms {
    if {![string match u_tile_* [[$iterm getInst] getName]]} {
      set between 0
      break
    }
  }
  if {$between} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "macros: $kept nets between tiles kept as plain wires"
