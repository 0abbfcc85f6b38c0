# ROWS
# Rows are cut at every keep-out, so that no row piece lies under a macro,
# its halo or a gap between units.
set site_dbu [dbu $site_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [$box yMin]
  set row_y1 [$box yMax]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {[dbu $by1] <= $row_y0 || [dbu $by0] >= $row_y1} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {[dbu $bx0] > $x0} {
        lappend kept [list $x0 [expr {min($x1, [dbu $bx0])}]]
      }
      if {[dbu $bx1] < $x1} {
        lappend kept [list [expr {max($x0, [dbu $bx1])}] $x1]
      }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }
  set name [$row getName]
  set site_master [$row getSite]
  set orient [$row getOrient]
  set origin_x [lindex [$row getOrigin] 0]
  odb::dbRow_destroy $row
  set number 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set first [expr {int(ceil(($x0 - $origin_x) / double($site_dbu)))}]
    set last [expr {int(floor(($x1 - $origin_x) / double($site_dbu)))}]
    if {$last - $first < 4} {
      continue
    }
    odb::dbRow_create $block ${name}_$number $site_master [expr {$origin_x + $first * $site_dbu}] $row_y0 \
      $orient HORIZONTAL [expr {$last - $first}] $site_dbu
    incr number
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Short rows beside macros get no tap from the stock rule. Add one wherever
# a stretch of a row lies further than the reach from every tap in it.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set reach [dbu $tap_reach]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set row_taps [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}]
  set in_row {}
  foreach x $row_taps {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      lappend in_row $x
    }
  }
  set in_row [lsort -integer $in_row]
  set edges [concat [list [expr {[$box xMin] - $reach}]] $in_row [list [expr {[$box xMax] + $reach}]]]
  set needed {}
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set left [lindex $edges [expr {$index - 1}]]
    set right [lindex $edges $index]
    if {$right - $left > 2 * $reach} {
      lappend needed [expr {($left + $right) / 2}]
    }
  }
  foreach x $needed {
    set x [expr {max([$box xMin], min([$box xMax] - $tap_width, $x))}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_dbu) * $site_dbu}]
    set inst [odb::dbInst_create $block $tap_master "TAP_ROW_[incr added]"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
  }
}
puts "taps added in short rows: $added"
