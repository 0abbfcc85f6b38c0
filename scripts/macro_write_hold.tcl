source [file dirname [info script]]/../flow/settings.tcl

# Hold slack at the register files' write pins at one corner, and the hold
# buffers in the fan-in of each pin group, from a routed DEF and its SPEF.
set corner $::env(CORNER)
foreach variable {DEF SPEF SDC_FILE} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    puts "FAIL: no file for $variable"
    exit 1
  }
}
switch $corner {
  ss { set libs $slow_libs }
  ff { set libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }] }
  default {
    puts "FAIL: unknown corner $corner"
    exit 1
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

puts [format "%-4s %-10s %6s %12s %13s" corner pins count "worst hold" "hold buffers"]
foreach group {waddr_in wdata_in wmask_in wen_in} {
  set pins [get_pins -quiet */$group*]
  if {[llength $pins] == 0} {
    puts "FAIL: no pins named $group"
    exit 1
  }
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  set buffers 0
  foreach cell [sta::get_fanin -to $pins -flat -only_cells] {
    if {[string match hold* [get_full_name $cell]]} {
      incr buffers
    }
  }
  puts [format "%-4s %-10s %6d %9.1f ps %13d" $corner $group [llength $pins] $worst $buffers]
}
