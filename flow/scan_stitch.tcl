# SCAN CHAINS
# Flops are split by clock, then by place into balanced regions, one chain
# each, and ordered within a region by nearest neighbour from its south
# end. SDFH has only QN, so every link inverts.

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# The port that clocks a pin, through clock gates, buffers and inverters.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits flops into parts of equal count, first by x, then each part by y.
proc split_by_place {flops parts} {
  set columns [expr {int(ceil(sqrt($parts)))}]
  while {$parts % $columns != 0} {
    incr columns -1
  }
  set rows [expr {$parts / $columns}]
  set by_x [lsort -integer -index 1 $flops]
  set groups {}
  set count [llength $by_x]
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set by_y [lsort -integer -index 2 [lrange $by_x $first $last]]
    set column_count [llength $by_y]
    for {set row 0} {$row < $rows} {incr row} {
      set first [expr {$row * $column_count / $rows}]
      set last [expr {($row + 1) * $column_count / $rows - 1}]
      lappend groups [lrange $by_y $first $last]
    }
  }
  return $groups
}

proc nearest_order {flops} {
  set remaining [lsort -integer -index 2 $flops]
  set order [list [lindex $remaining 0]]
  set remaining [lrange $remaining 1 end]
  while {[llength $remaining] > 0} {
    lassign [lindex $order end] name x y
    set best 0
    set best_distance -1
    set index 0
    foreach flop $remaining {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend order [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
  }
  return $order
}

# Removes a driver whose net has lost all its loads, and so on backwards.
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      return
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set net $next
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    stage_fail "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains $root]} {
    stage_fail "scan flop [$inst getName] is clocked from '$root', which has no chains"
  }
  dict lappend flops_by_clock $root [concat [list [$inst getName]] [inst_center $inst]]
}

set chain_report [open $out/scan_chains.txt w]
set chain_number 0
foreach {clock count} $scan_chains {
  if {![dict exists $flops_by_clock $clock]} {
    stage_fail "no scan flops on $clock"
  }
  foreach group [split_by_place [dict get $flops_by_clock $clock] $count] {
    set order [nearest_order $group]

    # A synchronizer's first stage never ends a chain.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![regexp $sync_first_stage [lindex $order $index 0]]} {
        break
      }
    }
    if {$index < 0} {
      stage_fail "chain $chain_number holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set net [port_net $block "scan_in\[$chain_number\]"]
    foreach flop $order {
      set inst [$block findInst [lindex $flop 0]]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[lindex $flop 0]"]
        [$inst findITerm QN] connect $net
      }
    }
    set out_term [$block findBTerm "scan_out\[$chain_number\]"]
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
      $out_term disconnect
      remove_dangling $old_net
    }
    $out_term connect $net

    puts $chain_report "chain $chain_number clock $clock length [llength $order]"
    foreach flop $order {
      puts $chain_report "  [lindex $flop 0]"
    }
    incr chain_number
  }
}
close $chain_report
puts "scan chains: $chain_number"
