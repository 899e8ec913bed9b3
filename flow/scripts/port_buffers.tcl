# the buffer at every port stays through each later repair, which would otherwise take some out
# and leave the port on logic
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match $::env(PORT_BUFFER_PATTERN) [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "ports: $kept port buffers kept from later repairs"
