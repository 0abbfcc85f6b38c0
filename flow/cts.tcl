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

# MACRO CLOCK PINS
# Each macro clock pin has a leaf driver of its own (for a write clock, its
# clock gate). That driver is hooked further up the tree, at the level whose
# arrival comes nearest the lead, so that the macro inputs get their hold.
estimate_parasitics -placement

proc pin_of {iterm} {
  return [get_pins "[string map {\\ \\\\} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc arrival_of {iterm} {
  return [get_property [pin_of $iterm] arrival_max]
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

set lead_report [open $out/macro_clock_lead.rpt w]
foreach macro [macro_insts] {
  foreach pin_name {rclk clk wclk} {
    set pin [$macro findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set leaf [net_driver_iterm [$pin getNet]]
    if {$leaf eq ""} {
      continue
    }
    # Behind a write gate the gate itself is the leaf to move.
    set leaf_inst [$leaf getInst]
    if {$pin_name eq "wclk" && ![string match ICG* [[$leaf_inst getMaster] getName]]} {
      set gate [net_driver_iterm [[clock_input $leaf_inst] getNet]]
      if {$gate eq "" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
        continue
      }
      set leaf_inst [$gate getInst]
    }
    set leaf_input [clock_input $leaf_inst]
    set pin_arrival [arrival_of $pin]
    set leaf_delay [expr {$pin_arrival - [arrival_of $leaf_input]}]
    set target [expr {$pin_arrival - $macro_clock_lead}]

    # Walk up the tree and keep the level nearest the target.
    set best_net [$leaf_input getNet]
    set best_error [expr {abs($pin_arrival - $target)}]
    set net $best_net
    for {set level 0} {$level < 6} {incr level} {
      set driver [net_driver_iterm $net]
      if {$driver eq ""} {
        break
      }
      set up [clock_input [$driver getInst]]
      if {$up eq "" || [$up getNet] eq "NULL"} {
        break
      }
      set net [$up getNet]
      set error [expr {abs([arrival_of $up] + $leaf_delay - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best_net $net
      }
    }
    if {$best_net ne [$leaf_input getNet]} {
      $leaf_input disconnect
      $leaf_input connect $best_net
    }
    puts $lead_report [format "%s/%s %.1f -> net %s" [$macro getName] $pin_name $pin_arrival [$best_net getName]]
  }
}
close $lead_report
estimate_parasitics -placement

# Port budgets follow the tree, so the constraints are read again now.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

report_clock_skew > $out/skew_before_repair.rpt

# REPAIR
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_test_enable
detailed_placement
check_placement -verbose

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
