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

# MACRO CLOCK LEADS
# A macro clock pin's lead is the registers' mean arrival of clk_core less
# the pin's, at each corner alone, midway between the early and the late
# arrival, derates included, as the own targets take it. Clock gates and
# macros are not registers here.
proc mid_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    stage_fail "no rising clk_core arrival at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

proc corner_arrivals {pin} {
  return [list [mid_arrival $pin slow] [mid_arrival $pin fast]]
}

proc register_means {} {
  set slow 0.0
  set fast 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock clk_core] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lassign [corner_arrivals $pin] pin_slow pin_fast
    set slow [expr {$slow + $pin_slow}]
    set fast [expr {$fast + $pin_fast}]
    incr count
  }
  return [list [expr {$slow / $count}] [expr {$fast / $count}]]
}

# Distance of the nearer corner's lead from the nearer edge of the window
proc lead_margin {lead_slow lead_fast} {
  return [expr {$::macro_clock_window - max(abs($lead_slow - $::macro_clock_lead), abs($lead_fast - $::macro_clock_lead))}]
}

# Every macro clock pin's lead at both corners, into a report with a title;
# mode a appends. Returns the least margin to the window's edges.
proc write_macro_clock_leads {file title {mode w}} {
  lassign [register_means] mean_slow mean_fast
  set report [open $file $mode]
  puts $report [format "%s: register mean SS %.1f FF %.1f" $title $mean_slow $mean_fast]
  set least ""
  foreach macro [macro_insts] {
    foreach pin_name {rclk clk wclk} {
      set iterm [$macro findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins "[string map {\\ \\\\} [$macro getName]]/$pin_name"]
      lassign [corner_arrivals $pin] slow fast
      set lead_slow [expr {$mean_slow - $slow}]
      set lead_fast [expr {$mean_fast - $fast}]
      set margin [lead_margin $lead_slow $lead_fast]
      if {$least eq "" || $margin < $least} {
        set least $margin
      }
      puts $report [format "%s lead SS %.1f FF %.1f, margin %.1f" [get_full_name $pin] $lead_slow $lead_fast $margin]
    }
  }
  if {$least eq ""} {
    close $report
    stage_fail "no macro clock pins"
  }
  puts $report [format "least margin to the window's edges (%.0f +- %.0f ps): %.1f ps" \
    $::macro_clock_lead $::macro_clock_window $least]
  close $report
  return $least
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
