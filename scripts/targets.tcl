source [file dirname [info script]]/../flow/settings.tcl

set group $::env(TARGETS_GROUP)
set out $::env(TARGETS_OUT)
file mkdir $out

# LIMITS
# A limits file may replace any of these (dict set limits NAME VALUE).
set limits {
  utilization 0.52
  utilization_tolerance 0.01
  slvt_share_max 0.28
  port_window_ps 30
  macro_early_ps 40
  macro_early_tolerance_ps 20
}
# The dense outline starts at 65%
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) eq "conwy_bpu_dense"} {
  dict set limits utilization 0.65
}
if {[info exists ::env(TARGETS_LIMITS)] && $::env(TARGETS_LIMITS) ne ""} {
  source $::env(TARGETS_LIMITS)
}

set failures 0
set report_lines {}

proc need_file {variable} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    set path [expr {[info exists ::env($variable)] ? $::env($variable) : "(unset)"}]
    puts "FAIL: $::group needs $variable, and there is no file at $path"
    exit 1
  }
  return $::env($variable)
}

proc record {line} {
  lappend ::report_lines $line
  puts $line
}

proc verdict {name passed detail} {
  if {!$passed} {
    incr ::failures
  }
  record [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc area_um2 {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

switch $group {
  utilization {
    # STARTING UTILIZATION
    # Cells are counted in the synthesized netlist and the core is taken
    # from the floorplan, so the measure is independent of the floorplan's own.
    set netlist [need_file SYNTH_NETLIST]
    set floorplan [need_file FLOORPLAN_DEF]
    read_lefs
    read_def $floorplan
    set block [ord::get_db_block]
    set db [ord::get_db]

    set counts [dict create]
    set other [dict create]
    set file [open $netlist]
    while {[gets $file line] >= 0} {
      if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S} $line -> word] || [dict exists $other $word]} {
        continue
      }
      if {![dict exists $counts $word] && [$db findMaster $word] eq "NULL"} {
        dict set other $word 1
        continue
      }
      dict incr counts $word
    }
    close $file

    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    dict for {name count} $counts {
      set master [$db findMaster $name]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $count * [area_um2 $master]}]
      } else {
        set cell_area [expr {$cell_area + $count * [area_um2 $master]}]
        incr cells $count
      }
    }
    if {$cells == 0} {
      puts "FAIL: no standard cells found in $netlist"
      exit 1
    }

    set core [$block getCoreArea]
    set dbu [$block getDefUnits]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    set target [dict get $limits utilization]
    set tolerance [dict get $limits utilization_tolerance]

    record [format "synthesized cells          %d" $cells]
    record [format "cell area um2              %.1f" $cell_area]
    record [format "macro area um2             %.1f" $macro_area]
    record [format "core um                    %.3f x %.3f" [expr {double([$core dx]) / $dbu}] \
      [expr {double([$core dy]) / $dbu}]]
    record [format "starting utilization       %.4f" $utilization]
    verdict utilization [expr {abs($utilization - $target) <= $tolerance}] \
      [format "%.2f%% against %.0f%% +- %.0f" [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $tolerance}]]
  }

  slvt {
    # SLVT SHARE
    # Physical-only cells (taps, fillers, decaps) and macros are not counted.
    set def [need_file FINAL_DEF]
    read_lefs
    read_def $def
    set counts [dict create R 0 L 0 SL 0 other 0]
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [physical_only $master]} {
        continue
      }
      if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
      } else {
        dict incr counts other
      }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    if {$total == 0} {
      puts "FAIL: no standard cells in $def"
      exit 1
    }
    foreach vt {R L SL other} {
      record [format "%-6s %7d  %6.2f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
    }
    set share [expr {double([dict get $counts SL]) / $total}]
    verdict slvt_share [expr {$share <= [dict get $limits slvt_share_max]}] \
      [format "%.2f%% of %d cells, at most %.0f%%" [expr {100 * $share}] $total \
        [expr {100 * [dict get $limits slvt_share_max]}]]
  }

  clock {
    # CLOCK ARRIVALS
    # One corner a run. Every arrival is the rising edge's, midway between
    # its early and late values, as the port budgets take it.
    set def [need_file CLOCK_DEF]
    set sdc [need_file SDC_FILE]
    set corner $::env(CORNER)
    switch $corner {
      ss { set libs $slow_libs }
      ff { set libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }] }
      default {
        puts "FAIL: unknown corner $corner"
        exit 1
      }
    }
    foreach lib $libs {
      if {![file isfile $lib]} {
        puts "FAIL: missing library $lib"
        exit 1
      }
    }
    read_lefs
    foreach lib $libs {
      read_liberty $lib
    }
    read_def $def
    set ::clock_tree_built 1
    read_sdc $sdc
    source $platform_dir/setRC.tcl
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
      if {![file isfile $::env(SPEF)]} {
        puts "FAIL: no parasitics at $::env(SPEF)"
        exit 1
      }
      read_spef $::env(SPEF)
      record "parasitics: $::env(SPEF)"
    } else {
      estimate_parasitics -placement
      record "parasitics: estimated from placement"
    }
    set block [ord::get_db_block]

    proc arrival {pin} {
      return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }

    proc is_block {cell} {
      return [[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]
    }

    proc is_sink {pin} {
      set cell [get_cells -of_objects $pin]
      return [expr {![is_block $cell] && ![string match ICG* [get_property $cell ref_name]]}]
    }

    # Register clock pins of the instances that a set of pins belongs to.
    proc clock_pins {pins} {
      set found {}
      foreach pin $pins {
        set inst [get_cells -of_objects $pin]
        foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
          if {[is_sink $clock_pin]} {
            dict set found [get_full_name $clock_pin] $clock_pin
          }
        }
      }
      return [dict values $found]
    }

    # Without a tree the registers still hang on the clock ports' own nets.
    set registers 0
    foreach pin [all_registers -clock_pins] {
      incr registers [is_sink $pin]
    }
    set unbuffered 0
    foreach port {clk_core clk_cfg} {
      set net [[$block findBTerm $port] getNet]
      if {$net ne "NULL"} {
        incr unbuffered [llength [$net getITerms]]
      }
    }
    if {$registers == 0 || $unbuffered > $registers / 2} {
      puts "FAIL: $def has no clock tree ($unbuffered of $registers registers on a clock port's net)"
      exit 1
    }

    set sinks [dict create]
    set means [dict create]
    foreach clock {clk_core clk_cfg} {
      set arrivals [dict create]
      foreach pin [all_registers -clock_pins -rise_clock $clock] {
        if {[is_sink $pin]} {
          dict set arrivals [get_full_name $pin] [arrival $pin]
        }
      }
      set values [dict values $arrivals]
      if {[llength $values] == 0} {
        puts "FAIL: no registers on $clock in $def"
        exit 1
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set sinks $clock $arrivals
      dict set means $clock $mean
      record [format "%-4s %-22s %6d sinks  insertion mean %7.1f  min %7.1f  max %7.1f ps" $corner $clock \
        [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }

    # PORT REGISTERS
    set port_groups {
      west_in  {in  clk_core {upd_valid upd_data[*] rdr_valid rdr_data[*]}}
      west_out {out clk_core {upd_ready}}
      east_in  {in  clk_core {pred_ready}}
      east_out {out clk_core {pred_valid pred_data[*]}}
      north_in {in  clk_cfg  {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}}
      north_out {out clk_cfg {cfg_ack cfg_rdata[*]}}
    }
    set window [dict get $limits port_window_ps]
    foreach {name spec} $port_groups {
      lassign $spec direction clock ports
      if {$direction eq "in"} {
        set pins [clock_pins [sta::get_fanout -from [get_ports $ports] -endpoints_only -flat]]
      } else {
        set pins [clock_pins [sta::get_fanin -to [get_ports $ports] -startpoints_only -flat]]
      }
      set values {}
      set other 0
      foreach pin $pins {
        if {[dict exists $sinks $clock [get_full_name $pin]]} {
          lappend values [dict get $sinks $clock [get_full_name $pin]]
        } else {
          incr other
        }
      }
      if {[llength $values] == 0} {
        verdict "port_registers $name $corner" 0 "no $clock registers found on the ports $ports"
        continue
      }
      set mean [dict get $means $clock]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set worst [tcl::mathfunc::max [expr {abs($low - $mean)}] [expr {abs($high - $mean)}]]
      record [format "%-4s %-22s %6d flops  insertion %7.1f to %7.1f  skew %6.1f ps%s" $corner "port $name" \
        [llength $values] $low $high [expr {$high - $low}] \
        [expr {$other ? " ($other flops of the other clock left out)" : ""}]]
      verdict "port_registers $name $corner" [expr {$worst <= $window}] \
        [format "%.1f ps from the mean arrival of %s, at most %.0f" $worst $clock $window]
    }

    # MACRO CLOCK PINS
    # Each macro clock pin is meant to arrive about 40 ps before the mean, for its hold.
    set early [dict get $limits macro_early_ps]
    set tolerance [dict get $limits macro_early_tolerance_ps]
    set mean [dict get $means clk_core]
    set macro_pins {}
    foreach cell [get_cells *] {
      if {[is_block $cell]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
          if {[sta::is_clock $pin]} {
            lappend macro_pins $pin
          }
        }
      }
    }
    if {[llength $macro_pins] == 0} {
      verdict "macro_clock_pins $corner" 0 "no macro clock pins found"
    } else {
      set offsets {}
      foreach pin $macro_pins {
        set offset [expr {$mean - [arrival $pin]}]
        lappend offsets $offset
        record [format "%-4s %-40s insertion %7.1f  early %6.1f ps" $corner [get_full_name $pin] [arrival $pin] $offset]
      }
      set low [tcl::mathfunc::min {*}$offsets]
      set high [tcl::mathfunc::max {*}$offsets]
      verdict "macro_clock_pins $corner" [expr {$low >= $early - $tolerance && $high <= $early + $tolerance}] \
        [format "%d pins %.1f to %.1f ps before the mean, %.0f +- %.0f" [llength $macro_pins] $low $high $early $tolerance]
    }
  }

  default {
    puts "FAIL: unknown group '$group' (utilization, slvt or clock)"
    exit 1
  }
}

set name [expr {$group eq "clock" ? "clock_$::env(CORNER)" : $group}]
set file [open $out/$name.rpt w]
puts $file [join $report_lines \n]
close $file
exit [expr {$failures > 0}]
