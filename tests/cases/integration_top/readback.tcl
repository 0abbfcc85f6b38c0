set here [file dirname [info script]]
source $here/../../../flow/common.tcl
set handoff $::env(HANDOFF_DIR)
set out $::env(READBACK_OUT)
file mkdir $out
file delete $out/paths_ideal.rpt $out/paths_tree.rpt $out/paths_routed.rpt $out/congestion.rpt \
  $out/route_drc.rpt $out/drc.rpt $out/route.rpt $out/integration_top_routed.def $out/integration_top.spef

# LIBRARIES
# The kit's cells and the block's own views, nothing of its insides.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
puts "LEF BEGIN"
read_lef $handoff/$design.lef
puts "LEF END"
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [lsearch -all -inline -not -glob [set ${corner}_libs] *fake*] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $handoff/${design}_$corner.lib
}
read_verilog $here/integration_top.v
link_design integration_top
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# FLOORPLAN
# The block sits with rows of standard cells all round it, on the tracks of
# the block's own flow. Its origin is a multiple of 8.64 um, where rows,
# sites and every track of M2 to M7 meet, so its pins lie on the top's
# tracks as they do on the block's. The rows stop a halo short of it,
# because a cell that abuts the block puts half its M1 rail into the
# abstract's obstructions.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $design]
set block_width [microns [$master getWidth]]
set block_height [microns [$master getHeight]]
set margin 34.56                         ;# on the row, site and M2 to M7 track grids
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform_dir/openRoad/make_tracks.tcl
place_inst -name u_bpu -location [list $margin $margin] -status FIRM
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
place_pins -hor_layers M4 -ver_layers M5

# REGISTERS
# Each register stands just outside the block, level with the pin it meets.
set bpu [$block findInst u_bpu]
foreach {register pin side} {
  upd_valid_launch upd_valid west
  rdr_valid_launch rdr_valid west
  upd_ready_capture upd_ready west
  pred_valid_capture pred_valid east
  pred_ready_launch pred_ready east
  cfg_req_launch cfg_req north
  cfg_ack_capture cfg_ack north
} {
  set box [[$bpu findITerm $pin] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch $side {
    west {set x [expr {$margin - 4}]}
    east {set x [expr {$margin + $block_width + 2}]}
    north {set y [expr {$margin + $block_height + 2}]}
  }
  place_inst -name $register -location [list $x $y]
}
detailed_placement
check_placement -verbose
write_def $out/integration_top.def

# PIN TABLE
# Every signal pin of the abstract must sit where the hand-off's table puts
# it, on the same layer and with the same direction.
set table [open $handoff/pin_order.csv]
gets $table
set rows 0
set mismatches 0
set origin_x [microns [lindex [$bpu getOrigin] 0]]
set origin_y [microns [lindex [$bpu getOrigin] 1]]
while {[gets $table line] >= 0} {
  lassign [split $line ,] name direction side layer x y
  incr rows
  set iterm [$bpu findITerm $name]
  if {$iterm eq "NULL"} {
    puts "MISMATCH $name: not in the abstract"
    incr mismatches
    continue
  }
  set box [$iterm getBBox]
  set lef_x [expr {[microns [expr {[$box xMin] + [$box xMax]}]] / 2 - $origin_x}]
  set lef_y [expr {[microns [expr {[$box yMin] + [$box yMax]}]] / 2 - $origin_y}]
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set layers [join [lsort -unique $layers] " "]
  set lef_direction [string tolower [[$iterm getMTerm] getIoType]]
  if {abs($lef_x - $x) > 0.001 || abs($lef_y - $y) > 0.001 || $layers ne $layer || $lef_direction ne $direction} {
    puts [format "MISMATCH %s: table %s %s (%.3f, %.3f), abstract %s %s (%.3f, %.3f)" \
      $name $direction $layer $x $y $lef_direction $layers $lef_x $lef_y]
    incr mismatches
  }
}
close $table
set abstract_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr abstract_pins
  }
}
puts "pin table: $rows rows, abstract: $abstract_pins signal pins, mismatches: $mismatches"
if {$mismatches > 0 || $rows != $abstract_pins} {
  puts "FAIL: the abstract and the pin table disagree"
  exit 1
}

# CLOCKS
create_clock -name clk_core -period $::env(CORE_PERIOD) [get_ports clk_core]
create_clock -name clk_cfg -period 10000.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
estimate_parasitics -placement
puts "INSERTION DELAY"
report_clock_latency -include_internal_latency -digits 1 -corner slow
report_clock_latency -include_internal_latency -digits 1 -corner fast

# PATHS
# Setup at SS and hold at FF, for one path into and one out of each
# interface, first with ideal clocks and then behind a clock tree of the top.
set paths {
  upd_valid_launch/CLK u_bpu/upd_valid
  rdr_valid_launch/CLK u_bpu/rdr_valid
  u_bpu/clk_core upd_ready_capture/D
  u_bpu/clk_core pred_valid_capture/D
  pred_ready_launch/CLK u_bpu/pred_ready
  cfg_req_launch/CLK u_bpu/cfg_req
  u_bpu/clk_cfg cfg_ack_capture/D
}

proc path_slacks {paths report} {
  set slacks {}
  foreach {from to} $paths {
    foreach {delay corner} {max slow min fast} {
      set found [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay $delay -corner $corner]
      if {[llength $found] != 1} {
        puts "FAIL: no $delay path from $from to $to at $corner"
        exit 1
      }
      lappend slacks [format "%.1f" [get_property [lindex $found 0] slack]]
      report_checks -from [get_pins $from] -to [get_pins $to] -path_delay $delay -corner $corner \
        -format full_clock_expanded -digits 1 >> $report
    }
  }
  return $slacks
}

set ideal [path_slacks $paths $out/paths_ideal.rpt]

# TOP CLOCK TREE
# The tree is balanced against the block's insertion delay, which its
# Liberty view gives.
clock_tree_synthesis -max_skew $cts_max_skew
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "TOP CLOCK TREE"
report_clock_latency -include_internal_latency -digits 1 -corner slow
report_clock_latency -include_internal_latency -digits 1 -corner fast
set tree [path_slacks $paths $out/paths_tree.rpt]

# RAILS
# The cells' rails on M1, with M2 over them as in the block, so that the
# router meets the same supply wires beside the pins. The rails join no strap
# and the block's supply pins on M8 and M9 stay unconnected, so the grid
# check reports every rail as cut off. No signal route depends on either.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}
pdngen

# ROUTE
# Signals and the top's clock tree route on the block's own layers.
set top_layer [lindex [split $route_signal_layers -] end]
set_routing_layers -signal $route_signal_layers -clock $clock_layers
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $top_layer
set violations [detailed_route_num_drvs]
write_def $out/integration_top_routed.def

# The router leaves faults among fixed shapes (cells, rails and the block's
# obstructions) out of its count, so the finished top is checked as a whole.
drt::check_drc -output_file $out/drc.rpt
set faults 0
set file [open $out/drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr faults
  }
}
close $file

# The congestion report is written only where the global route overflows.
# Each entry is one congested gcell, and its last figure is the overflow
# there in tracks.
set overflow 0
set overflow_gcells 0
if {[file exists $out/congestion.rpt]} {
  set file [open $out/congestion.rpt]
  while {[gets $file line] >= 0} {
    if {[regexp {comment:.*:(\d+)\s*$} $line -> tracks]} {
      incr overflow $tracks
      incr overflow_gcells
    }
  }
  close $file
}

# ROUTE REPORT
set wire_length 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr wire_length [[$net getWire] getLength]
  }
}
set report [open $out/route.rpt w]
puts $report [format "%-32s %10d" "router violations" $violations]
puts $report [format "%-32s %10d" "layout check violations" $faults]
puts $report [format "%-32s %10d" "global route overflow (tracks)" $overflow]
puts $report [format "%-32s %10d" "congested gcells" $overflow_gcells]
puts $report [format "%-32s %10.1f" "wire length (um)" [microns $wire_length]]
puts $report ""
puts $report [format "%-32s %10s" "net at the block" "wire (um)"]
foreach iterm [$bpu getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set length [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]
  puts $report [format "%-32s %10.2f" [$net getName] [microns $length]]
}
close $report
set report [open $out/route.rpt]
puts [read $report]
close $report
if {$violations > 0 || $faults > 0} {
  puts "FAIL: $violations router violations and $faults layout check violations in the top"
  exit 1
}
if {$overflow > 0 || $overflow_gcells > 0} {
  puts "FAIL: the global route overflows by $overflow tracks in $overflow_gcells gcells"
  exit 1
}

# ROUTED TIMING
# The same paths on wires extracted from the routed top, at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/integration_top.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/integration_top.spef
}
puts "ROUTED"
report_parasitic_annotation
report_clock_latency -include_internal_latency -digits 1 -corner slow
report_clock_latency -include_internal_latency -digits 1 -corner fast
set routed [path_slacks $paths $out/paths_routed.rpt]

set summary [open $out/slack.rpt w]
puts $summary [format "%-22s %-22s %9s %9s %9s %9s %9s %9s" from to \
  "ideal SS" "ideal FF" "tree SS" "tree FF" "routed SS" "routed FF"]
foreach {from to} $paths {ideal_setup ideal_hold} $ideal {tree_setup tree_hold} $tree \
  {routed_setup routed_hold} $routed {
  puts $summary [format "%-22s %-22s %9s %9s %9s %9s %9s %9s" $from $to \
    $ideal_setup $ideal_hold $tree_setup $tree_hold $routed_setup $routed_hold]
}
close $summary
set summary [open $out/slack.rpt]
puts [read $summary]
close $summary
