source [file dirname [info script]]/common.tcl
set out $::env(STAGE_OUT)
file mkdir $out

read_libraries {slow fast}
read_db $::env(CTS_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# GLOBAL ROUTE
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_signal_layers $groute_adjustment
foreach {layer adjustment} $groute_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $out/congestion.rpt
global_route -verbose -congestion_report_file $out/congestion.rpt {*}$groute_options
if {[file exists $out/congestion.rpt]} {
  stage_fail "the global route overflows ($out/congestion.rpt)"
}
estimate_parasitics -global_routing

# REPAIR ON ROUTES
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental -guide_file $out/route.guide
if {[file exists $out/congestion.rpt]} {
  stage_fail "the global route overflows after repair ($out/congestion.rpt)"
}
estimate_parasitics -global_routing

report_worst_slack -max -digits 1 > $out/timing_summary.rpt
report_worst_slack -min -digits 1 >> $out/timing_summary.rpt
report_tns -digits 1 >> $out/timing_summary.rpt

write_db $out/$design.odb
