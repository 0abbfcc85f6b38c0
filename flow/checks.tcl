# STAGE CHECKS
# A placed stage fails on an unconstrained endpoint, an illegal macro or a
# supply pin left off the grid.

proc check_constrained {out} {
  check_setup -unconstrained_endpoints > $out/unconstrained.rpt
  if {[file size $out/unconstrained.rpt] > 0} {
    stage_fail "unconstrained endpoints, see $out/unconstrained.rpt"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [dbu $::site_width]
  set boxes {}
  foreach inst [macro_insts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      stage_fail "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      stage_fail "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stage_fail "macro $name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site != 0} {
      stage_fail "macro $name is off the site grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        stage_fail "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        stage_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      stage_fail "power grid of $net: $message"
    }
  }
}
