# port budgets count from the mean arrival once the tree stands, so the constraints are read again
set ::clock_tree_built 1
source $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] sram_clock_lead.tcl]

# the parking srams' read registers sit behind the averager's clock gate, about 1 ns later
# than any net of the free tree, so those srams get their clock through a few delay buffers
# ahead of the pin instead, until the lead comes under its limit
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_DELAY_CELL)]
foreach sram $srams {
  set registers [read_clock_pins $sram]
  set lead [sram_lead $registers [list $sram]]
  set start $lead
  set inst [$block findInst [get_full_name $sram]]
  set pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set count 0
  while {$lead > $lead_limit && $count < 12} {
    set feed [$pin getNet]
    lassign [$pin getAvgXY] found x y
    set name [format "%s_clock_delay_%d" [string map {. _ / _} [$inst getName]] $count]
    set buffer [odb::dbInst_create $block $delay_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $pin connect $net
    incr count
    estimate_parasitics -placement
    set lead [sram_lead $registers [list $sram]]
  }
  if {$count} {
    puts [format "clock: %s through %d delay buffers leads its read registers by %.3f ns, from %.3f" \
      [get_full_name $sram] $count $lead $start]
  }
}
global_connect
detailed_placement

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
source [file join [file dirname [info script]] top_clock_report.tcl]
