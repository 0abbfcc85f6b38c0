source [file dirname [info script]]/common.tcl
set out $::env(STAGE_OUT)
file mkdir $out

read_libraries {slow fast}
read_db $::env(PLACED_ODB)
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# TREES
clock_tree_synthesis -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# ESTIMATES
# From here on, where the tool set gives a hook for it, the estimates foretell
# the extraction of the routed wires, on which the macro clock pins' lead is
# judged. Without the hook they come from the platform's wire values.
proc use_estimate_hook {} {
  if {[info exists ::env(LAYOUT_ESTIMATE_HOOK)] && $::env(LAYOUT_ESTIMATE_HOOK) ne ""} {
    source $::env(LAYOUT_ESTIMATE_HOOK)
    puts "estimates: $::env(LAYOUT_ESTIMATE_HOOK)"
  } else {
    puts "estimates: the platform's wire values"
  }
}
use_estimate_hook

# MACRO CLOCK PINS
# Every macro clock pin has a leaf of its own: a buffer, or for a write clock
# its clock gate, which then drives the pin without the buffer that the tree
# builder put behind it. The leaf is fed from a tree net higher up, chosen
# with the sizes of the leaf and the feed so that the pin comes nearest
# $macro_clock_lead ahead of the registers' mean at both corners. Each choice
# is timed, because the lead shrinks at FF to about half its SS value. The
# leaf hangs on a feed buffer beside the net's driver, so that its wire does
# not load the tree and move the other pins.
# Leads are taken as the own targets take them (MACRO CLOCK LEADS in the
# common procedures). The estimate here and sign-off's extraction of the
# routed layout differ pin by pin, so a pin whose lead at either corner ends
# nearer than $macro_clock_guard to an edge of the window is fed and sized
# again, after setup repair and again once hold repair and legalization
# have moved the registers' mean.
set block [ord::get_db_block]
set db [ord::get_db]
# um from a leaf to the driver of the tree net that feeds it. At the speed
# grade the first T6 macro's write clock found its only feed with a margin
# over 3 ps on the root's net, 145 um away (run 15).
set macro_clock_reach 160
# With estimates that foretell extraction, the route stage's extraction gave
# long feeds 0.021 (FF) to 0.025 ps (SS) less lead per um than the estimate
# (first stepping, run 15's first layout), so each um of feed wire is charged
# that much as a lead error. Without them the charge was 0.1 ps.
set macro_clock_wire_cost 0.03           ;# ps of lead error charged per um of feed wire
set macro_clock_slew 200                 ;# ps at a macro clock pin, late at SS

proc pin_of {iterm} {
  return [get_pins "[string map {\\ \\\\} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The exact lead of a trial (MACRO CLOCK LEADS) needs a whole timing update
# at each corner, about 60 ms, so the search reads what the timer gives in a
# few ms, the late arrival at SS and the early one at FF, and adds the pin's
# offset from each to the exact value. The tree nets are ranked with the
# offsets taken on the first of them, and the offsets are taken again on
# each of the best few and before each last choice. Every lead that is
# reported or judged is exact.
proc calibrate {pin} {
  lassign [corner_arrivals $pin] slow fast
  set ::arrival_offset([get_full_name $pin]) [list \
    [expr {$slow - [get_property $pin arrival_max_rise]}] [expr {$fast - [get_property $pin arrival_min_rise]}]]
}

proc search_arrivals {pin} {
  lassign $::arrival_offset([get_full_name $pin]) offset_slow offset_fast
  return [list [expr {[get_property $pin arrival_max_rise] + $offset_slow}] \
    [expr {[get_property $pin arrival_min_rise] + $offset_fast}]]
}

# A feed's input loads the tree net that it hangs on, and so delays every
# sink below that net, the port registers too, against the registers that
# lie elsewhere. What it adds there, read at another sink of the net against
# the net without the feed, is charged as lead error in the share of the
# registers that lie elsewhere: in full on a leaf net, not at all on the
# root's net.
set macro_clock_load_cost 1.0

# Registers below each tree net, by the net's name
proc count_registers_below {} {
  set counts [dict create]
  set total 0
  foreach pin [all_registers -clock_pins -rise_clock clk_core] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    incr total
    set net [get_property $pin net]
    set seen {}
    while {$net ne "" && [get_full_name $net] ni $seen} {
      set name [get_full_name $net]
      lappend seen $name
      dict incr counts $name
      set db_net [[ord::get_db_block] findNet $name]
      set driver [expr {$db_net eq "NULL" ? "" : [net_driver_iterm $db_net]}]
      if {$driver eq ""} {
        break
      }
      set input [clock_input [$driver getInst]]
      if {$input eq "" || [$input getNet] eq "NULL"} {
        break
      }
      set net [get_nets [[$input getNet] getName]]
    }
  }
  set ::registers_below $counts
  set ::registers_total $total
}

proc reference_sink {net feed} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$feed getName]} {
      return [pin_of $iterm]
    }
  }
  return ""
}

# Late arrivals at SS of a sink of each net with the feed taken off
proc take_baselines {feed nets} {
  set input [clock_input $feed]
  set current [$input getNet]
  $input disconnect
  estimate_parasitics -placement
  array unset ::baseline
  foreach net $nets {
    set reference [reference_sink $net $feed]
    if {$reference ne ""} {
      set ::baseline([$net getName]) [list $reference [get_property $reference arrival_max_rise]]
    }
  }
  if {$current ne "NULL"} {
    $input connect $current
    estimate_parasitics -placement
  }
}

proc load_delay {feed} {
  set net [[clock_input $feed] getNet]
  if {$net eq "NULL" || ![info exists ::baseline([$net getName])]} {
    return 0.0
  }
  lassign $::baseline([$net getName]) reference before
  set below [expr {[dict exists $::registers_below [$net getName]] ? [dict get $::registers_below [$net getName]] : 0}]
  set elsewhere [expr {1.0 - double($below) / $::registers_total}]
  return [expr {$elsewhere * max(0.0, [get_property $reference arrival_max_rise] - $before)}]
}

# Worst distance of either corner's lead from the target, plus a charge for
# the feed wire, whose routed delay the estimate knows least, for the delay
# that the feed adds to the tree, and for slew.
proc lead_cost {pin distance feed {exact 0}} {
  if {$exact} {
    lassign [corner_arrivals $pin] slow fast
  } else {
    lassign [search_arrivals $pin] slow fast
  }
  set lead_slow [expr {$::mean_slow - $slow}]
  set lead_fast [expr {$::mean_fast - $fast}]
  set miss [expr {max(abs($lead_slow - $::macro_clock_lead), abs($lead_fast - $::macro_clock_lead))}]
  set slew_excess [expr {max(0.0, [get_property $pin slew_max] - $::macro_clock_slew)}]
  set load [expr {$feed eq "" ? 0.0 : [load_delay $feed]}]
  return [list [expr {$miss + $::macro_clock_wire_cost * $distance + $::macro_clock_load_cost * $load \
    + 10.0 * $slew_excess}] $lead_slow $lead_fast]
}

proc distance_um {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [microns [expr {abs($x - $other_x) + abs($y - $other_y)}]]
}

# Moves the feed beside the driver of a tree net, on that net.
proc feed_from {feed net driver} {
  set input [clock_input $feed]
  $input disconnect
  $input connect $net
  lassign [$driver getLocation] x y
  $feed setLocation $x $y
  estimate_parasitics -placement
}

estimate_parasitics -placement
lassign [register_means] mean_slow mean_fast

# EARLY LEAVES
# The tree builder may hang a leaf from a net some levels up, and its
# registers then come well before the others by the timer, though the
# builder counts the tree as balanced. The port budgets count from that
# mean, so a leaf that drives registers alone, some of them at the data
# ports ($core_port_data), and whose registers come more than
# $cts_early_leaf_ps before the mean at SS, gets a buffer ahead of it, of
# the size that brings them nearest the mean. Other early leaves stay, since
# the tree or setup repair made them early for their paths. This runs after
# setup repair, which moves the tree's arrivals and their mean. 0 leaves the
# tree as built.
proc leaf_mean_slow {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [mid_arrival $pin slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Nets of the ungated tree that feed no macro, with their drivers
proc find_tree_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_*clk_core [$inst getName]]} {
      continue
    }
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set macro_leaf 0
    foreach sink [[$output getNet] getITerms] {
      set macro_leaf [expr {$macro_leaf || [[[$sink getInst] getMaster] isBlock]}]
    }
    if {!$macro_leaf} {
      lappend nets [list [$output getNet] $inst]
    }
  }
  return $nets
}

# Leaf and feed sizes, in RVT and LVT for finer steps
set buffer_masters {}
set gate_masters {}
foreach vt {R L} {
  foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
    lappend buffer_masters [$db findMaster BUFx${size}_ASAP7_75t_$vt]
  }
  foreach size {1 2 3 4 5} {
    lappend gate_masters [$db findMaster ICGx${size}_ASAP7_75t_$vt]
  }
}
set feed_default [$db findMaster BUFx4f_ASAP7_75t_R]
set feed_trials [list $feed_default [$db findMaster BUFx12f_ASAP7_75t_R] [$db findMaster BUFx24_ASAP7_75t_R]]
if {"NULL" in [concat $buffer_masters $gate_masters $feed_trials]} {
  stage_fail "a leaf size is missing from the libraries"
}

# Tree net first, at the feed's trial sizes, then the leaf's size on the
# best few nets. Leaves the best found in place and returns it.
proc feed_leaf {entry tree_nets} {
  lassign $entry sta_pin leaf leaf_masters feed
  set start [clock milliseconds]
  set near {}
  foreach tree_entry $tree_nets {
    lassign $tree_entry net driver
    if {[distance_um $leaf $driver] <= $::macro_clock_reach} {
      lappend near $net
    }
  }
  take_baselines $feed $near
  set tried {}
  foreach tree_entry $tree_nets {
    lassign $tree_entry net driver
    set distance [distance_um $leaf $driver]
    if {$distance <= $::macro_clock_reach} {
      feed_from $feed $net $driver
      if {$tried eq ""} {
        $feed swapMaster $::feed_default
        calibrate $sta_pin
      }
      foreach feed_master $::feed_trials {
        $feed swapMaster $feed_master
        lappend tried [concat [lead_cost $sta_pin $distance $feed] [list $net $driver [$leaf getMaster] $feed_master]]
      }
    }
  }
  if {$tried eq ""} {
    stage_fail "no tree net within $::macro_clock_reach um of [$leaf getName]"
  }
  set ranked [lsort -real -index 0 $tried]
  puts [format "%s: %d trials on %d tree nets in %.1f s" [get_full_name $sta_pin] [llength $tried] \
    [expr {[llength $tried] / [llength $::feed_trials]}] [expr {([clock milliseconds] - $start) / 1000.0}]]
  set best ""
  foreach candidate [lrange $ranked 0 7] {
    lassign $candidate cost lead_slow lead_fast net driver leaf_master feed_master
    feed_from $feed $net $driver
    $feed swapMaster $feed_master
    calibrate $sta_pin
    foreach master $leaf_masters {
      $leaf swapMaster $master
      set result [concat [lead_cost $sta_pin [distance_um $leaf $driver] $feed] [list $net $driver $master $feed_master]]
      if {$best eq "" || [lindex $result 0] < [lindex $best 0]} {
        set best $result
      }
    }
  }
  lassign $best cost lead_slow lead_fast net driver leaf_master feed_master
  $leaf swapMaster $leaf_master
  $feed swapMaster $feed_master
  feed_from $feed $net $driver
  return [concat [lead_cost $sta_pin [distance_um $leaf $driver] $feed 1] [list $net $driver $leaf_master $feed_master]]
}

set lead_report [open $out/macro_clock_lead.rpt w]
puts $lead_report [format "register mean SS %.1f FF %.1f" $mean_slow $mean_fast]
set tree_nets [find_tree_nets]
count_registers_below
set fed {}
foreach macro [macro_insts] {
  foreach pin_name {rclk clk wclk} {
    set pin [$macro findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set sta_pin [pin_of $pin]
    lassign [register_means] mean_slow mean_fast
    lassign [lead_cost $sta_pin 0 "" 1] before_cost before_slow before_fast
    set leaf [net_driver_iterm [$pin getNet]]
    if {$leaf eq "" || [llength [[$pin getNet] getITerms]] != 2} {
      stage_fail "[$macro getName]/$pin_name has no leaf of its own"
    }
    set leaf [$leaf getInst]

    if {$pin_name eq "wclk" && ![string match ICG* [[$leaf getMaster] getName]]} {
      set gate [net_driver_iterm [[clock_input $leaf] getNet]]
      if {$gate eq "" || ![string match ICG* [[[$gate getInst] getMaster] getName]]
          || [llength [[$gate getNet] getITerms]] != 2} {
        stage_fail "[$macro getName]/wclk is not behind a clock gate of its own"
      }
      set buffer_net [$pin getNet]
      $pin disconnect
      $pin connect [$gate getNet]
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $buffer_net
      set leaf [$gate getInst]
    }
    set leaf_masters [expr {[string match ICG* [[$leaf getMaster] getName]] ? $gate_masters : $buffer_masters}]

    # The leaf stands beside the pin, outside the macro's keep-out, so that
    # its own wire is short. The legalizer finds it a site later.
    set pin_box [$pin getBBox]
    set macro_box [$macro getBBox]
    set gap [dbu [expr {$macro_halo + 0.5}]]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
      set x [expr {[$macro_box xMin] - $gap - [[$leaf getMaster] getWidth]}]
    } else {
      set x [expr {[$macro_box xMax] + $gap}]
    }
    $leaf setLocation $x [expr {[$pin_box yMin] - [[$leaf getMaster] getHeight] / 2}]

    set feed_name macro_clock_feed_[llength $fed]
    set feed [odb::dbInst_create $block $feed_default $feed_name]
    set feed_net [odb::dbNet_create $block ${feed_name}_net]
    $feed_net setSigType CLOCK
    [output_of $feed] connect $feed_net
    [clock_input $leaf] disconnect
    [clock_input $leaf] connect $feed_net
    $feed setPlacementStatus PLACED

    set entry [list $sta_pin $leaf $leaf_masters $feed]
    lassign [feed_leaf $entry $tree_nets] cost lead_slow lead_fast net driver leaf_master
    lappend fed $entry
    puts $lead_report [format "%s/%s lead SS %.1f FF %.1f -> %.1f %.1f, %s %s from %s through %s" \
      [$macro getName] $pin_name $before_slow $before_fast $lead_slow $lead_fast [$leaf getName] \
      [$leaf_master getName] [$net getName] $feed_name]
  }
}

# Sizes again, leaf and feed, against the registers' mean of the moment.
# With a guard, a pin whose lead keeps that margin to the window's edges at
# both corners is left as it is, and the others are first fed again from the
# tree nets of the moment.
proc size_macro_leaves {fed report {guard ""}} {
  lassign [register_means] ::mean_slow ::mean_fast
  puts $report [format "register mean SS %.1f FF %.1f" $::mean_slow $::mean_fast]
  if {$guard ne ""} {
    set tree_nets [find_tree_nets]
  }
  set changed 0
  foreach entry $fed {
    lassign $entry sta_pin leaf leaf_masters feed
    set net [[clock_input $feed] getNet]
    set driver [[net_driver_iterm $net] getInst]
    take_baselines $feed [list $net]
    lassign [lead_cost $sta_pin [distance_um $leaf $driver] $feed 1] before_cost lead_slow lead_fast
    set before [list $net $driver [$leaf getMaster] [$feed getMaster] [$feed getLocation]]
    if {$guard ne ""} {
      if {[lead_margin $lead_slow $lead_fast] >= $guard} {
        puts $report [format "%s kept: lead SS %.1f FF %.1f" [get_full_name $sta_pin] $lead_slow $lead_fast]
        continue
      }
      feed_leaf $entry $tree_nets
      set driver [[net_driver_iterm [[clock_input $feed] getNet]] getInst]
    }
    set distance [distance_um $leaf $driver]
    # Two passes, each from offsets taken where the last one ended
    foreach pass {1 2} {
      calibrate $sta_pin
      set best [concat [lead_cost $sta_pin $distance $feed] [list [$leaf getMaster] [$feed getMaster]]]
      foreach feed_master $::buffer_masters {
        $feed swapMaster $feed_master
        foreach leaf_master $leaf_masters {
          $leaf swapMaster $leaf_master
          set result [concat [lead_cost $sta_pin $distance $feed] [list $leaf_master $feed_master]]
          if {[lindex $result 0] < [lindex $best 0]} {
            set best $result
          }
        }
      }
      lassign $best cost lead_slow lead_fast leaf_master feed_master
      $leaf swapMaster $leaf_master
      $feed swapMaster $feed_master
    }
    lassign [lead_cost $sta_pin $distance $feed 1] cost lead_slow lead_fast
    if {$cost >= $before_cost} {
      # Nothing better found: the pin keeps its feed and sizes.
      lassign $before net driver leaf_master feed_master location
      $leaf swapMaster $leaf_master
      $feed swapMaster $feed_master
      feed_from $feed $net $driver
      $feed setLocation {*}$location
      estimate_parasitics -placement
      lassign [lead_cost $sta_pin [distance_um $leaf $driver] $feed 1] cost lead_slow lead_fast
      puts $report [format "%s kept, none better: lead SS %.1f FF %.1f" [get_full_name $sta_pin] $lead_slow $lead_fast]
      continue
    }
    incr changed
    puts $report [format "%s %s: lead SS %.1f FF %.1f, leaf %s, feed %s %s from %s" [get_full_name $sta_pin] \
      [expr {$guard eq "" ? "sized" : "fed again"}] $lead_slow $lead_fast [$leaf_master getName] \
      [$feed getName] [$feed_master getName] [[[clock_input $feed] getNet] getName]]
  }
  estimate_parasitics -placement
  return $changed
}
size_macro_leaves $fed $lead_report
close $lead_report

# Tree buffers whose only load was a moved leaf are removed.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_*clk_core [$inst getName]]} {
      continue
    }
    set output [output_of $inst]
    if {$output ne "" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] == 1} {
      set net [$output getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}
estimate_parasitics -placement

# Port budgets follow the tree, so the constraints are read again now.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
use_estimate_hook
estimate_parasitics -placement

report_clock_skew > $out/skew_before_repair.rpt

# REPAIR
repair_design
repair_timing -setup
if {$cts_early_leaf_ps > 0} {
  estimate_parasitics -placement
  lassign [register_means] mean_slow mean_fast
  set early_report [open $out/early_leaves.rpt w]
  puts $early_report [format "register mean SS %.1f, leaves more than %.1f ps early get a buffer" \
    $mean_slow $cts_early_leaf_ps]
  set port_registers {}
  foreach pin [concat [sta::get_fanout -from [get_ports -filter "direction == input" $core_port_data] -endpoints_only -flat] \
                 [sta::get_fanin -to [get_ports -filter "direction == output" $core_port_data] -startpoints_only -flat]] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  set delay_masters {}
  foreach vt {R L} {
    foreach size {2 3 4 4f 5 6f 8 10 12} {
      lappend delay_masters [$db findMaster BUFx${size}_ASAP7_75t_$vt]
    }
  }
  if {"NULL" in $delay_masters} {
    stage_fail "a delay buffer size is missing from the libraries"
  }
  set delayed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk_core [$inst getName]]} {
      continue
    }
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set pins {}
    set registers_only 1
    set at_ports 0
    foreach sink [[$output getNet] getITerms] {
      if {$sink eq $output} {
        continue
      }
      set master [[$sink getInst] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        set registers_only 0
      }
      set pin [pin_of $sink]
      incr at_ports [dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]
      lappend pins $pin
    }
    if {!$registers_only || $at_ports == 0} {
      continue
    }
    set lead [expr {$mean_slow - [leaf_mean_slow $pins]}]
    if {$lead <= $cts_early_leaf_ps} {
      continue
    }
    set input [clock_input $inst]
    set upper [$input getNet]
    set name early_leaf_delay_$delayed
    set buffer [odb::dbInst_create $block [lindex $delay_masters 0] $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    $buffer_net setSigType CLOCK
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [clock_input $buffer] connect $upper
    [output_of $buffer] connect $buffer_net
    $input disconnect
    $input connect $buffer_net
    set best {}
    foreach master $delay_masters {
      $buffer swapMaster $master
      estimate_parasitics -placement
      set after [expr {$mean_slow - [leaf_mean_slow $pins]}]
      if {$best eq "" || abs($after) < abs([lindex $best 0])} {
        set best [list $after $master]
      }
    }
    lassign $best after master
    $buffer swapMaster $master
    estimate_parasitics -placement
    puts $early_report [format "%s, %d registers (%d at ports), from %s: %.1f ps early -> %.1f, %s %s" \
      [$inst getName] [llength $pins] $at_ports [$upper getName] $lead $after $name [$master getName]]
    incr delayed
  }
  puts $early_report "$delayed leaves delayed"
  close $early_report
  lassign [register_means] mean_slow mean_fast
}

# Setup repair and the early leaves' buffers move the registers' mean, and
# hold repair and legalization move it again, so the leaves are aimed again
# after each: a pin nearer than the guard to an edge of the window is fed
# and sized again. Hold is repaired once more after a change, since the
# macro inputs' hold follows their clock pins.
set lead_report [open $out/macro_clock_lead.rpt a]
puts $lead_report "after setup repair"
size_macro_leaves $fed $lead_report $macro_clock_guard
close $lead_report

repair_timing -hold -hold_margin $hold_margin
repair_test_enable
detailed_placement
estimate_parasitics -placement

# Legalization moves the leaves that were fed again, so up to three rounds
set round 1
while 1 {
  set lead_report [open $out/macro_clock_lead.rpt a]
  puts $lead_report "after hold repair and legalization, round $round"
  set changed [size_macro_leaves $fed $lead_report $macro_clock_guard]
  close $lead_report
  if {$changed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  estimate_parasitics -placement
  if {[incr round] > 3} {
    break
  }
}
check_placement -verbose

# Leads once repaired and legalized
estimate_parasitics -placement
write_macro_clock_leads $out/macro_clock_lead.rpt "after repair, from the placement's estimate" a

write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [list $tap_cell] $out/$design.v

# REPORTS
estimate_parasitics -placement
report_clock_skew > $out/skew.rpt
report_worst_slack -max -digits 1 > $out/timing_summary.rpt
report_worst_slack -min -digits 1 >> $out/timing_summary.rpt
report_tns -digits 1 >> $out/timing_summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -corner slow \
  -fields {slew cap fanout} -format full_clock_expanded > $out/worst_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -corner fast \
  -fields {slew cap fanout} -format full_clock_expanded > $out/worst_hold.rpt

report_clock_latency -clock clk_core > $out/clock_latency.rpt
