source [file dirname [info script]]/common.tcl
set out $::env(STAGE_OUT)
file mkdir $out

read_libraries {slow fast}
read_db $::env(GROUTE_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# DETAILED ROUTE
# The router follows the guides of the global route that the last stage
# judged free of overflow. A fresh global route here came out otherwise at
# the dense outline, one track over on an edge that the judged one had not
# used.
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set guide_file [file join [file dirname $::env(GROUTE_ODB)] route.guide]
if {![file isfile $guide_file]} {
  stage_fail "no guides of the global route ($guide_file)"
}
read_guides $guide_file
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer M7

# STACKED PIN VIAS
# Where the router reaches an M1 pin with two VIA12 joined by a short M1 jog,
# the jog can run over the cell's own V0 and break the kit's rule that M1
# there keeps the V0's width. Routed from M2 up, the block has had none. Nets
# with such a pair would lose their wires and be routed again, and any left
# after that stop the stage.
proc stacked_via_nets {def} {
  set file [open $def]
  set nets {}
  set net ""
  set vias {}
  set in_nets 0
  while {[gets $file line] >= 0} {
    if {[string match "NETS *" $line]} {
      set in_nets 1
      continue
    }
    if {!$in_nets} {
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
      set vias {}
    }
    if {[regexp {M1 \( (\d+) (\d+) \) VIA12} $line -> x y]} {
      foreach via $vias {
        lassign $via other_x other_y
        if {$other_x == $x && abs($other_y - $y) <= 40 && $other_y != $y} {
          dict set nets $net 1
        }
      }
      lappend vias [list $x $y]
    }
  }
  close $file
  return [dict keys $nets]
}

set block [ord::get_db_block]
set stacked_report [open $out/stacked_vias.rpt w]
for {set round 1} {$round <= 2} {incr round} {
  write_def $out/routed_round$round.def
  set names [stacked_via_nets $out/routed_round$round.def]
  file delete $out/routed_round$round.def
  puts $stacked_report "round $round: [llength $names] nets with stacked pin vias"
  if {[llength $names] == 0} {
    break
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer M7
  if {[detailed_route_num_drvs] > 0} {
    stage_fail "[detailed_route_num_drvs] router violations after rerouting the stacked pin vias"
  }
}
write_def $out/routed_check.def
set names [stacked_via_nets $out/routed_check.def]
file delete $out/routed_check.def
puts $stacked_report "left: [llength $names] nets with stacked pin vias"
close $stacked_report
if {[llength $names] > 0} {
  stage_fail "[llength $names] nets keep stacked pin vias: [lrange $names 0 9]"
}

# TEST NETS
# The mission constraints hold scan_en and scan_mode at 0, so no repair sees
# the slew on their trees, and the repair on global routes can leave a weak
# inverter there: at the speed grade an INVx1 on the scan_mode tree drove
# 25 fF at 0.41 ns by sign-off against 0.32 ns. Their slew and load are
# judged here on the routed wires with the case analysis lifted. Where any
# fails, the design is repaired, the cells that kept their master are locked
# for legalization, and the nets of changed cells are routed again.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -violators > $out/test_nets_before.rpt
set report [open $out/test_nets_before.rpt]
set violations [regexp -all {VIOLATED} [read $report]]
close $report
if {$violations > 0} {
  set start_masters [dict create]
  foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route
  global_route -start_incremental
  repair_design

  set locked {}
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

  set changed [open $out/test_nets_changes.csv w]
  puts $changed "instance,master_before,master_after"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq $master} {
      continue
    }
    puts $changed "$name,[expr {[dict exists $start_masters $name] ? [dict get $start_masters $name] : {}}],$master"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  close $changed
  global_route -end_incremental
  detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer M7
  if {[detailed_route_num_drvs] > 0} {
    stage_fail "[detailed_route_num_drvs] router violations after the repair of the test nets"
  }

  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  report_check_types -max_slew -max_capacitance -violators > $out/test_nets_after.rpt
  set report [open $out/test_nets_after.rpt]
  set left [regexp -all {VIOLATED} [read $report]]
  close $report
  if {$left > 0} {
    stage_fail "$left slew or load violations left on the routed wires ($out/test_nets_after.rpt)"
  }
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# FILL
# Fill cells carry only the rails, so they go in after routing.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $out/$design.v

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1 > $out/timing_summary.rpt
report_worst_slack -min -digits 1 >> $out/timing_summary.rpt
report_tns -digits 1 >> $out/timing_summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > $out/worst_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded > $out/worst_hold.rpt

# MACRO CLOCK LEADS
# Judged on the routed wires before sign-off, whose own targets hold every
# macro clock pin within the window on sign-off's extraction.
set least [write_macro_clock_leads $out/macro_clock_lead.rpt "routed, extracted"]
puts [format "macro clock leads on the routed wires: least margin %.1f ps" $least]
