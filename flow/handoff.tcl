source [file dirname [info script]]/common.tcl
set out $::env(STAGE_OUT)
file mkdir $out
set step $::env(HANDOFF_STEP)

# One corner a session, so that each timing view carries only its own delays.
if {$step eq "fast"} {
  read_libraries fast
} else {
  read_libraries
}
read_db $::env(HANDOFF_ODB)

# ABSTRACT AND PARASITICS
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/$design.spef
  exit
}

set ::clock_tree_built 1

# RESOLVED CONSTRAINTS
# The stepping's constraints as the timer holds them, with every period,
# budget and reference pin written out, so that nothing is left to
# CORE_PERIOD or to the sign-off helper that the SDC sources. The parasitics
# come first, as in sign-off, because the reference pins are chosen from the
# clock arrival, and with the slow corner alone loaded they are those of SS.
if {$step eq "constraints"} {
  read_spef $out/$design.spef
  if {[info exists ::env(HANDOFF_PERIOD)]} {
    set ::CORE_PERIOD $::env(HANDOFF_PERIOD)
  }
  read_constraints $::env(SDC_FILE)
  if {[info exists ::CORE_PERIOD]} {
    set period [get_property [get_clocks clk_core] period]
    if {abs($period - $::CORE_PERIOD) > 0.01} {
      stage_fail "clk_core has period $period, not $::CORE_PERIOD"
    }
  }
  write_sdc $::env(SDC_OUT)
  if {![info exists ::env(VIEWS_SDC_OUT)]} {
    exit
  }

  # The views' copy leaves out the driving cells, because write_timing_model
  # would count the clock port's driver into every arc.
  set source [open $::env(SDC_OUT)]
  set views [open $::env(VIEWS_SDC_OUT) w]
  set skip 0
  while {[gets $source line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
      set skip 1
    }
    if {!$skip} {
      puts $views $line
    }
    if {$skip && [string index $line end] ne "\\"} {
      set skip 0
    }
  }
  close $source
  close $views
  exit
}

# TIMING VIEW
read_constraints $::env(SDC_FILE)
read_spef $out/$design.spef
# The slow libraries alone are read without a named corner.
if {$step eq "slow"} {
  write_timing_model -library_name ${design}_$step $out/${design}_$step.lib
} else {
  write_timing_model -corner $step -library_name ${design}_$step $out/${design}_$step.lib
}
