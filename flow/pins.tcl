# PINS
# Ports go on their planned edge in the order of the plan, bus bits in
# ascending order, spread evenly and alternating between the edge's two
# layers. West and east pins stay within the band between the macro rows.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

proc port_bits {port} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      lappend bits [list $name 0]
    } elseif {[regexp {^(.+)\[(\d+)\]$} $name -> base bit] && $base eq $port} {
      lappend bits [list $name $bit]
    }
  }
  set names {}
  foreach entry [lsort -integer -index 1 $bits] {
    lappend names [lindex $entry 0]
  }
  return $names
}

# Track positions of a layer across the edge, from the track grid.
proc snap_track {layer_name position across_x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$across_x} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(([dbu $position] - $origin) / double($step))}]
  return [microns [expr {$origin + $index * $step}]]
}

set pin_order [open $out/pin_order.csv w]
puts $pin_order "edge,layer,port,x_um,y_um"
set placed_ports {}
foreach {edge plan} $pin_plan {
  set layers [dict get $plan layers]
  set names {}
  foreach port [dict get $plan ports] {
    set bits [port_bits $port]
    if {$bits eq {}} {
      stage_fail "port $port of the pin plan is not in the design"
    }
    lappend names {*}$bits
  }
  if {$edge in {west east}} {
    set low [expr {$band_y0 + $pin_band_margin}]
    set high [expr {$band_y1 - $pin_band_margin}]
  } else {
    set low [expr {$core_x0 + $pin_band_margin}]
    set high [expr {$core_x1 - $pin_band_margin}]
  }
  set count [llength $names]
  set step [expr {($high - $low) / max(1, $count - 1)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set width [microns [[$tech findLayer $layer] getWidth]]
    set position [expr {$low + $index * $step}]
    switch $edge {
      west {
        set y [snap_track $layer $position 0]
        set location [list [expr {$pin_depth / 2}] $y]
        set size [list $pin_depth $width]
      }
      east {
        set y [snap_track $layer $position 0]
        set location [list [expr {$die_x1 - $pin_depth / 2}] $y]
        set size [list $pin_depth $width]
      }
      south {
        set x [snap_track $layer $position 1]
        set location [list $x [expr {$pin_depth / 2}]]
        set size [list $width $pin_depth]
      }
      north {
        set x [snap_track $layer $position 1]
        set location [list $x [expr {$die_y1 - $pin_depth / 2}]]
        set size [list $width $pin_depth]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    puts $pin_order [format "%s,%s,%s,%.3f,%.3f" $edge $layer $name {*}$location]
    lappend placed_ports $name
    incr index
  }
}
close $pin_order

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed_ports} {
    stage_fail "port [$bterm getName] has no place in the pin plan"
  }
}
