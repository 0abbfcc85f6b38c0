source [file dirname [info script]]/settings.tcl
if {[info exists ::env(FLOW_LEVEL)] && [file exists [file dirname [info script]]/levels/$::env(FLOW_LEVEL).tcl]} {
  source [file dirname [info script]]/levels/$::env(FLOW_LEVEL).tcl
}

set_thread_count $threads

# The slow corner alone, or both corners once the clock tree is built.
proc read_libraries {{corners slow}} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  if {$corners eq "slow"} {
    foreach lib $::slow_libs {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [set ::${corner}_libs] {
        read_liberty -corner $corner $lib
      }
    }
  }
  set_dont_use $::dont_use
}

proc read_constraints {sdc} {
  read_sdc $sdc
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc macro_insts {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Macros of one table, by their master and the table's instance name.
proc table_macros {table} {
  set found {}
  foreach inst [macro_insts] {
    set name [$inst getName]
    if {[string first $table $name] == 0 && [string index $name [string length $table]] in {. \[ \\}} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

proc stage_fail {message} {
  puts "FAIL: $message"
  exit 1
}

# The mission constraints hold scan_mode at 0, which hides the slew of its net
# to every clock gate's test enable from the repair, so that net is repaired
# with the case analysis lifted. Its routed slew still came out 5% over the
# limit at the slow corner behind a BUFx2, so every buffer that drives a test
# enable is then made a BUFx6f.
proc repair_test_enable {} {
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin 30 -cap_margin 30
  set_case_analysis 0 [get_ports scan_mode]

  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        $driver swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$flavour]
      }
    }
  }
}
