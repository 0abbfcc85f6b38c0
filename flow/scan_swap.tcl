# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive. SE goes to the scan
# enable and SI stays open until the chains are stitched after placement.
# The reset synchronizers' flops have an asynchronous clear and no scan
# twin, so they stay as they are.
set db [ord::get_db]
set enable_term [$block findBTerm $scan_enable_port]
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_term connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} $master_name -> flop suffix]} {
    continue
  }
  if {![dict exists $scan_flop_map $flop]} {
    stage_fail "no scan twin for $master_name"
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $flop]_$suffix]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
puts "scan flops: $swapped"
