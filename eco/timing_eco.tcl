source [file dirname [info script]]/../flow/common.tcl
set out $::env(STAGE_OUT)
file mkdir $out

# SETTINGS
set eco_period 1025.6                     ;# 975 MHz, the second stepping
set eco_setup_margin 5

# START
# The routed database of the first stepping, timed at the second stepping's
# period. The constraints scale the port budgets with it.
read_libraries {slow fast}
read_db $::env(BASE_ODB)
set ::CORE_PERIOD $eco_period
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1 > $out/before.rpt
report_worst_slack -min -digits 1 >> $out/before.rpt
report_tns -digits 1 >> $out/before.rpt

set block [ord::get_db_block]
set start_masters [dict create]
set start_places [dict create]
set start_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]]} {
    continue
  }
  dict set start_masters [$inst getName] [$master getName]
  dict set start_places [$inst getName] [$inst getLocation]
  incr start_cells
}

# REPAIR
# The clock tree is frozen, so its nets are left alone. Hold is repaired only
# where it fails. The base flow's 10 ps margin put in 880 buffers here, and a
# margin of 0 still pads endpoints that meet narrowly (94 buffers, whose
# write-data nets over the register files' pins then routed with 22
# violations), so the margin is just under 0.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
  }
}
set_routing_layers -signal $route_signal_layers -clock $clock_layers
global_route
global_route -start_incremental
remove_fillers
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin -0.5

# LEGALIZE
# Cells that kept their master are locked, so only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED INSTANCES
# One line a changed instance: added, resized (threshold swaps included) or
# moved, with its master before and after.
set resized 0
set added 0
set moved 0
set slvt 0
set end_cells 0
set change_list [open $out/eco_changes.csv w]
puts $change_list "instance,action,master_before,master_after"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match FILLER* $master]} {
    continue
  }
  incr end_cells
  if {[string match *_SL $master]} {
    incr slvt
  }
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    incr added
    puts $change_list "$name,added,,$master"
  } elseif {[dict get $start_masters $name] ne $master} {
    incr resized
    puts $change_list "$name,resized,[dict get $start_masters $name],$master"
  } elseif {[dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
    puts $change_list "$name,moved,$master,$master"
  }
}
close $change_list
set changes [open $out/eco_changes.rpt w]
puts $changes "start_cells $start_cells"
puts $changes "resized $resized"
puts $changes "added $added"
puts $changes "moved $moved"
puts $changes [format "changed_share_pct %.2f (at most 3)" [expr {100.0 * ($resized + $added + $moved) / $start_cells}]]
puts $changes [format "slvt_share_pct %.2f (at most 28)" [expr {100.0 * $slvt / $end_cells}]]
close $changes

# ROUTE
# Nets on a new or resized cell lose their wires and get new global routes.
# The router keeps every other wire, clock wires included.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer M7

# Violations left at walled-in pins over the macros do not move in a further
# call. The nets that they name lose their wires and are routed again.
set round 1
while {[detailed_route_num_drvs] > 0 && $round < 4} {
  file copy -force $out/route_drc.rpt $out/route_drc_round$round.rpt
  set report [open $out/route_drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
  close $report
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer M7
  incr round
}
if {[detailed_route_num_drvs] > 0} {
  stage_fail "[detailed_route_num_drvs] router violations left after $round rounds"
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $out/$design.v

# TIMING AFTER
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1 > $out/timing_summary.rpt
report_worst_slack -min -digits 1 >> $out/timing_summary.rpt
report_tns -digits 1 >> $out/timing_summary.rpt
