source [file dirname [info script]]/common.tcl
set out $::env(STAGE_OUT)
file mkdir $out

read_libraries {slow fast}
read_db $::env(GROUTE_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7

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
