# MACRO ROWS
# Units stand west to east with equal gaps between them and at both ends.
# Each table's left macro is mirrored so that both pin edges face the
# channel between them.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

proc snap_nearest {x step} {
  return [expr {round($x / $step) * $step}]
}

# The router reaches a macro pin by a via wherever an M5 track crosses it,
# and the vias of neighbouring pins then break the spacing rules. A macro is
# moved by a few sites until no M5 track crosses its pin edge, so that every
# pin is reached along M4.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step

proc pin_span {master orient} {
  set x0 1e9
  set x1 -1e9
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
  }
  if {$orient eq "MY"} {
    set width [$master getWidth]
    return [list [expr {$width - $x1}] [expr {$width - $x0}]]
  }
  return [list $x0 $x1]
}

proc track_clear_shift {x master orient} {
  lassign [pin_span $master $orient] span0 span1
  foreach sites {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set left [expr {[dbu [expr {$x + $sites * $::site_width}]] + $span0}]
    set right [expr {[dbu [expr {$x + $sites * $::site_width}]] + $span1}]
    set next [expr {$::m5_origin + int(ceil(($left - $::m5_origin) / double($::m5_step))) * $::m5_step}]
    if {$next > $right} {
      return [expr {$sites * $::site_width}]
    }
  }
  return 0.0
}

set taken [dict create]
set keepouts {}
foreach {row units} $macro_rows {
  # Offsets within the row, from its west end.
  set layout {}
  set x 0.0
  foreach unit $units {
    lassign $unit table steps
    set names [table_macros $table]
    set next [expr {[dict exists $taken $table] ? [dict get $taken $table] : 0}]
    set members {}
    foreach {orient gap} $steps {
      set name [lindex $names $next]
      if {$name eq ""} {
        stage_fail "table $table has fewer macros than the plan"
      }
      incr next
      set master [[$block findInst $name] getMaster]
      lappend members [list $name $orient $x]
      set x [snap_nearest [expr {$x + [microns [$master getWidth]] + $gap}] $site_width]
    }
    dict set taken $table $next
    lappend layout [list $members $x]
  }

  set free [expr {$core_x1 - $core_x0 - $x}]
  set gap [expr {floor($free / ([llength $units] + 1) / $site_width) * $site_width}]
  if {$gap < 0} {
    stage_fail [format "row %s needs %.1f um of a %.1f um core" $row $x [expr {$core_x1 - $core_x0}]]
  }

  # Place, and keep logic out of the gaps between units.
  set gap_start $core_x0
  set previous_height 0.0
  set unit_number 0
  foreach unit $layout {
    incr unit_number
    lassign $unit members unit_end
    set shift [expr {$core_x0 + $unit_number * $gap}]
    set tallest 0.0
    foreach member $members {
      lassign $member name orient offset
      set inst [$block findInst $name]
      set height [microns [[$inst getMaster] getHeight]]
      set tallest [expr {max($tallest, $height)}]
      set y [expr {$row eq "south" ? $core_y0 : $core_y1 - $height}]
      set x [expr {$shift + $offset}]
      set x [expr {$x + [track_clear_shift $x [$inst getMaster] $orient]}]
      place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
      $inst setPlacementStatus FIRM
    }
    set unit_x0 [microns [[[$block findInst [lindex $members 0 0]] getBBox] xMin]]
    lappend keepouts [list $row $gap_start $unit_x0 [expr {max($previous_height, $tallest)}]]
    set previous_height $tallest
    # A unit's own channel after its last macro (the bimodal's) stays open.
    set last [$block findInst [lindex $members end 0]]
    set gap_start [expr {max([microns [[$last getBBox] xMax]], $shift + $unit_end)}]
    if {$unit_number == [llength $layout]} {
      lappend keepouts [list $row $gap_start $core_x1 $tallest]
    }
  }
}

foreach inst [macro_insts] {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    stage_fail "macro [$inst getName] is not in the plan"
  }
}

# KEEP-OUTS
# A halo around every macro, and the gaps between units over the height of
# the taller neighbour. The channels inside a unit stay open.
set blockages {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  lappend blockages [list \
    [expr {max($core_x0, [microns [$box xMin]] - $macro_halo)}] \
    [expr {max($core_y0, [microns [$box yMin]] - $macro_halo)}] \
    [expr {min($core_x1, [microns [$box xMax]] + $macro_halo)}] \
    [expr {min($core_y1, [microns [$box yMax]] + $macro_halo)}]]
}
foreach keepout $keepouts {
  lassign $keepout row x0 x1 height
  if {$x1 - $x0 < 0.01} {
    continue
  }
  set depth [expr {$height + $macro_halo}]
  if {$row eq "south"} {
    lappend blockages [list $x0 $core_y0 $x1 [expr {$core_y0 + $depth}]]
  } else {
    lappend blockages [list $x0 [expr {$core_y1 - $depth}] $x1 $core_y1]
  }
}
foreach box $blockages {
  create_blockage -region $box
}

# The band between the rows carries the west and east pins.
set band_y0 $core_y0
set band_y1 $core_y1
foreach inst [macro_insts] {
  set box [$inst getBBox]
  if {[microns [$box yMin]] < $core_y0 + 0.01} {
    set band_y0 [expr {max($band_y0, [microns [$box yMax]] + $macro_halo)}]
  } else {
    set band_y1 [expr {min($band_y1, [microns [$box yMin]] - $macro_halo)}]
  }
}
