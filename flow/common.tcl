source [file dirname [info script]]/settings.tcl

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
