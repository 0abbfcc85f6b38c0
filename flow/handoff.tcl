source [file dirname [info script]]/common.tcl
set out $::env(STAGE_OUT)
file mkdir $out
set corner $::env(HANDOFF_CORNER)

# One corner a session, so that each timing view carries only its own delays.
if {$corner eq "abstract"} {
  read_libraries
} else {
  read_libraries $corner
}
read_db $::env(HANDOFF_ODB)

# ABSTRACT AND PARASITICS
if {$corner eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/$design.spef
  exit
}

# TIMING VIEW
# The constraints come without their driving-cell lines, because the view
# would otherwise count the port's driver into every arc.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_spef $out/$design.spef
# The slow libraries alone are read without a named corner.
if {$corner eq "slow"} {
  write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
} else {
  write_timing_model -corner $corner -library_name ${design}_$corner $out/${design}_$corner.lib
}
