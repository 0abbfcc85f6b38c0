source [file dirname [info script]]/common.tcl
set out $::env(STAGE_OUT)

read_libraries
read_db $::env(PLACED_ODB)
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max -digits 1 > $out/timing_summary.rpt
report_wns -digits 1 >> $out/timing_summary.rpt
report_tns -digits 1 >> $out/timing_summary.rpt

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $out/worst_paths.rpt

# LEVEL-0 LOOP
# From the read data of the level-0 macros through the select to their
# read address.
set loop_from {}
set loop_to {}
foreach name [table_macros u_l0] {
  lappend loop_from {*}[get_pins -quiet "[string map {\\ \\\\} $name]/rdata_out*"]
  lappend loop_to {*}[get_pins -quiet "[string map {\\ \\\\} $name]/raddr_in*"]
}
if {$loop_from eq {} || $loop_to eq {}} {
  stage_fail "no level-0 macro pins found for the loop report"
}
report_checks -path_delay max -from $loop_from -to $loop_to -fields {slew cap fanout} \
  -format full_clock_expanded > $out/loop_path.rpt

report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
report_design_area > $out/area.rpt

# THRESHOLD MIX
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || $master eq $tap_cell} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set mix [open $out/vt_mix.rpt w]
puts $mix "cells $cells"
puts $mix [format "slvt_share_pct %.2f" [expr {100.0 * $slvt / max(1, $cells)}]]
close $mix
