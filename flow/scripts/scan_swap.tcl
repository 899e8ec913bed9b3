set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $::env(SCAN_FLOP)]

# the scan enable port feeds every scan flop's SCE
set enable_net NULL
foreach bterm [$block getBTerms] {
  if {[string match *scan_en [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    set enable_net [$bterm getNet]
  }
}
if {$enable_net eq "NULL"} {
  utl::error FLW 900 "no scan enable port"
}

# each flop becomes a scan flop of the same name, on the same nets; until the chains are
# stitched, SCD takes the flop's own output so that no input floats
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match $::env(SCAN_SWAP_PATTERN) [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $enable_net
  set output [[$scan findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [[$scan findITerm Q_N] getNet]
  }
  [$scan findITerm SCD] connect $output
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "scan: $swapped flops swapped to $::env(SCAN_FLOP)"
