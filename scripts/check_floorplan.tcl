#!/usr/bin/env tclsh

if {[llength $argv] != 1} {
  puts stderr "usage: check_floorplan.tcl PLACED.def\[.gz\]"
  exit 2
}
set def_file [lindex $argv 0]
source [file join [file dirname [info script]] .. flow settings.tcl]
set level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "conwy_bpu"}]
set level_settings [file join [file dirname [info script]] .. flow levels $level.tcl]
if {[file exists $level_settings]} {
  source $level_settings
}

# The starting utilization of each level's specification
set planned_utilization [expr {$level eq "conwy_bpu_dense" ? 0.65 : 0.52}]

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc pass {message} {
  puts "ok: $message"
}

# LIBRARY SIZES
set sizes [dict create]
foreach lef [concat $cell_lefs $macro_lefs] {
  set handle [open $lef]
  set macro ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      dict set sizes $macro [list $width $height]
      set macro ""
    }
  }
  close $handle
}

# DEF
set handle [open $def_file]
if {[file extension $def_file] eq ".gz"} {
  zlib push gunzip $handle
}
set text [read $handle]
close $handle

proc section {name} {
  set start [string first "\n$name " $::text]
  set end [string first "\nEND $name" $::text $start]
  if {$start < 0 || $end < 0} {
    fail "the DEF has no $name section"
    return {}
  }
  set body [string range $::text [string first ";" $::text $start]+1 $end-1]
  set statements {}
  foreach statement [split $body ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {[string index $statement 0] eq "-"} {
      lappend statements $statement
    }
  }
  return $statements
}

regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1
foreach name {die_x0 die_y0 die_x1 die_y1} {
  set $name [expr {[set $name] / double($units)}]
}
set core_x0 [expr {$die_x0 + $core_margin}]
set core_y0 [expr {$die_y0 + $core_margin}]
set core_x1 [expr {$die_x1 - $core_margin}]
set core_y1 [expr {$die_y1 - $core_margin}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Components: name -> master x y orientation.
set components [dict create]
foreach statement [section COMPONENTS] {
  if {[regexp {^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> name master x y orient]} {
    dict set components $name [list $master [expr {$x / double($units)}] [expr {$y / double($units)}] $orient]
  } elseif {[regexp {^- (\S+) (\S+)} $statement -> name master]} {
    dict set components $name [list $master "" "" ""]
  }
}

# OUTLINE
set aspect_found [expr {$core_width / $core_height}]
if {abs($aspect_found - $aspect) > 0.01} {
  fail [format "core aspect %.3f, planned %.2f" $aspect_found $aspect]
} else {
  pass [format "core %.3f x %.3f um, aspect %.3f" $core_width $core_height $aspect_found]
}

# Utilization of the placed logic, which is not the starting utilization of
# the specification: that counts the synthesized netlist (targets script),
# while this counts cells as placement sized them. Scan flops count as their
# plain twins, and taps and the buffers that layout adds are left out.
set plain_of [dict create]
foreach {plain scan} $scan_flop_map {
  dict set plain_of $scan $plain
}
set cell_area 0.0
set macro_area 0.0
dict for {name component} $components {
  set master [lindex $component 0]
  if {$master eq $tap_cell || [regexp {^(input|output|rebuffer|split|wire|buffer|max_length|clkbuf|place)\d} $name]} {
    continue
  }
  if {[regexp {^(SDFHx\d)_(\S+)$} $master -> scan suffix] && [dict exists $plain_of $scan]} {
    set master [dict get $plain_of $scan]_$suffix
  }
  if {![dict exists $sizes $master]} {
    fail "no size for $master of $name"
    continue
  }
  lassign [dict get $sizes $master] width height
  if {$master in [list $regfile $sram]} {
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set start [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set planned_pct [expr {round(100 * $planned_utilization)}]
if {abs($start - $utilization) > 0.01 || abs($utilization - $planned_utilization) > 1e-9} {
  fail [format "placed logic utilization %.1f%%, planned %d%% +- 1" [expr {100 * $start}] $planned_pct]
} else {
  pass [format "placed logic utilization %.1f%% (%d%% +- 1)" [expr {100 * $start}] $planned_pct]
}

# MACROS
set placement_blockages {}
foreach statement [section BLOCKAGES] {
  if {[regexp {^- PLACEMENT} $statement] && ![regexp {SOFT|PARTIAL} $statement]} {
    foreach {all x0 y0 x1 y1} [regexp -all -inline {RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement] {
      lappend placement_blockages [list [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
        [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
    }
  }
}

proc covered {box} {
  lassign $box x0 y0 x1 y1
  foreach blockage $::placement_blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {$bx0 <= $x0 + 0.001 && $by0 <= $y0 + 0.001 && $bx1 >= $x1 - 0.001 && $by1 >= $y1 - 0.001} {
      return 1
    }
  }
  return 0
}

set planned_row [dict create]
foreach {row units_of_row} $macro_rows {
  foreach unit $units_of_row {
    dict set planned_row [lindex $unit 0] $row
  }
}
set macro_count 0
dict for {name component} $components {
  lassign $component master x y orient
  if {$master ni [list $regfile $sram]} {
    continue
  }
  incr macro_count
  lassign [dict get $sizes $master] width height
  if {$orient ni {N FN}} {
    set readable [dict get {N R0 FN MY S R180 FS MX W R90 E R270 FW MX90 FE MY90} $orient]
    fail "macro $name has orientation $readable, only R0 and MY are allowed"
  }
  set table ""
  dict for {prefix row} $planned_row {
    if {[string first $prefix $name] == 0 && [string index $name [string length $prefix]] in {. [ \\}} {
      set table $prefix
    }
  }
  if {$table eq ""} {
    fail "macro $name belongs to no planned table"
    continue
  }
  if {[dict get $planned_row $table] eq "south"} {
    if {abs($y - $core_y0) > 0.001} {
      fail [format "macro %s stands %.3f um off the south core edge" $name [expr {$y - $core_y0}]]
    }
  } elseif {abs($y + $height - $core_y1) > 0.001} {
    fail [format "macro %s stands %.3f um off the north core edge" $name [expr {$core_y1 - $y - $height}]]
  }
  if {$x < $core_x0 - 0.001 || $x + $width > $core_x1 + 0.001} {
    fail "macro $name leaves the core"
  }
  set halo_box [list [expr {max($core_x0, $x - $macro_halo)}] [expr {max($core_y0, $y - $macro_halo)}] \
    [expr {min($core_x1, $x + $width + $macro_halo)}] [expr {min($core_y1, $y + $height + $macro_halo)}]]
  if {![covered $halo_box]} {
    fail "macro $name has no keep-out of $macro_halo um"
  }
}
if {$macro_count != 19} {
  fail "$macro_count macros, planned 19"
} else {
  pass "19 macros"
}

# PINS
set edge_of_port [dict create]
set layers_of_edge [dict create]
foreach {edge plan} $pin_plan {
  dict set layers_of_edge $edge [dict get $plan layers]
  foreach port [dict get $plan ports] {
    dict set edge_of_port $port $edge
  }
}
set pin_count 0
foreach statement [section PINS] {
  if {![regexp {^- (\S+) } $statement -> pin] || [regexp {USE (POWER|GROUND)} $statement]} {
    continue
  }
  incr pin_count
  regsub {\[\d+\]$} $pin "" port
  if {![dict exists $edge_of_port $port]} {
    fail "pin $pin is in no planned edge"
    continue
  }
  if {![regexp {LAYER (\S+)} $statement -> layer] || ![regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $statement -> x y]} {
    fail "pin $pin is not placed"
    continue
  }
  set x [expr {$x / double($units)}]
  set y [expr {$y / double($units)}]
  set edges {}
  if {abs($x - $die_x0) < 0.5} { lappend edges west }
  if {abs($x - $die_x1) < 0.5} { lappend edges east }
  if {abs($y - $die_y0) < 0.5} { lappend edges south }
  if {abs($y - $die_y1) < 0.5} { lappend edges north }
  set edge [dict get $edge_of_port $port]
  if {$edge ni $edges} {
    fail "pin $pin is not on the $edge edge"
  }
  if {$layer ni [dict get $layers_of_edge $edge]} {
    fail "pin $pin is on $layer, planned [dict get $layers_of_edge $edge]"
  }
}
pass "$pin_count signal pins checked"

# ROUTING LAYERS
if {$signal_layers ne "M1-M7"} {
  fail "signal layers $signal_layers, planned M1-M7"
} else {
  pass "signal layers $signal_layers"
}
foreach statement [section NETS] {
  if {[regexp {ROUTED (M8|M9|Pad)} $statement -> layer]} {
    regexp {^- (\S+)} $statement -> net
    fail "signal net $net is routed on $layer"
  }
}

# SCAN CHAINS
# Nets by their pins, then each chain from its scan_in port, through
# buffers and inverters, from SI to QN until a scan_out port.
set net_of [dict create]
set pins_of [dict create]
foreach statement [section NETS] {
  regexp {^- (\S+)} $statement -> net
  foreach {all first second} [regexp -all -inline {\( (\S+) (\S+) \)} $statement] {
    set key [expr {$first eq "PIN" ? "PIN $second" : "$first/$second"}]
    dict set net_of $key $net
    dict lappend pins_of $net $key
  }
}

proc master_of {instance} {
  return [lindex [dict get $::components $instance] 0]
}

proc net_loads {net} {
  return [expr {[dict exists $::pins_of $net] ? [dict get $::pins_of $net] : {}}]
}

proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set next ""
    foreach pin [net_loads $net] {
      if {[string match "PIN *" $pin]} {
        return [lindex $pin 1]
      }
      set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set terminal [string range $pin [expr {[string last / $pin] + 1}] end]
      set master [master_of $instance]
      if {[string match ICG* $master] && $terminal eq "GCLK"} {
        set next [dict get $::net_of "$instance/CLK"]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && $terminal eq "Y"} {
        set next [dict get $::net_of "$instance/A"]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# The scan input or output port or SI pin that a net reaches, through the
# buffers and inverters that repair may have put on it.
proc chain_successor {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach pin [net_loads $net] {
      if {[regexp {^PIN (scan_out\[\d+\])$} $pin -> port]} {
        return [list port $port]
      }
      if {[string match "PIN *" $pin]} {
        continue
      }
      set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set terminal [string range $pin [expr {[string last / $pin] + 1}] end]
      set master [master_of $instance]
      if {[string match SDFH* $master] && $terminal eq "SI"} {
        return [list flop $instance]
      }
      if {[regexp {^(BUF|INV|HB)} $master] && $terminal eq "A"} {
        lappend queue [dict get $::net_of "$instance/Y"]
      }
    }
  }
  return {}
}

set chains_by_clock [dict create]
for {set chain 0} {$chain < 17} {incr chain} {
  set key "PIN scan_in\[$chain\]"
  if {![dict exists $net_of $key]} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [dict get $net_of $key]
  set length 0
  set clock ""
  set end ""
  while {$length <= [dict size $components]} {
    lassign [chain_successor $net] kind value
    if {$kind ne "flop"} {
      if {$kind eq "port"} {
        set end $value
      }
      break
    }
    incr length
    set flop_clock [clock_port [dict get $net_of "$value/CLK"]]
    if {$clock eq ""} {
      set clock $flop_clock
    } elseif {$clock ne $flop_clock} {
      fail "chain $chain crosses from $clock to $flop_clock at $value"
    }
    set net [dict get $net_of "$value/QN"]
  }
  if {$end eq ""} {
    fail "chain from scan_in\[$chain\] reaches no scan output"
    continue
  }
  dict lappend chains_by_clock $clock $length
}
foreach {clock count} $scan_chains {
  set found [expr {[dict exists $chains_by_clock $clock] ? [llength [dict get $chains_by_clock $clock]] : 0}]
  if {$found != $count} {
    fail "$found scan chains on $clock, planned $count"
  } else {
    pass "$count scan chains on $clock, lengths [lsort -integer [dict get $chains_by_clock $clock]]"
  }
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
