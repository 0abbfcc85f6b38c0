source [file dirname [info script]]/common.tcl
set out $::env(STAGE_OUT)
file mkdir $out

read_libraries
read_db $::env(FLOORPLAN_ODB)
puts "SDC BEGIN"
read_constraints $::env(SDC_FILE)
puts "SDC END"
set block [ord::get_db_block]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density {*}$place_options

# SCAN
source [file dirname [info script]]/scan_stitch.tcl
write_def $out/$design.gpl.def

# REPAIR AND LEGALIZE
# Port buffers go in first. The repair then also builds the scan enable's
# tree, which is a net of some 8,700 pins.
estimate_parasitics -placement
buffer_ports
repair_design

repair_test_enable
if {$place_repair_setup} {
  repair_timing -setup
}
detailed_placement
check_placement -verbose

source [file dirname [info script]]/checks.tcl
check_constrained $out
check_macros
check_supplies

write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [list $tap_cell] $out/$design.v
