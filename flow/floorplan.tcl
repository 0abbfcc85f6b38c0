source [file dirname [info script]]/common.tcl
set out $::env(STAGE_OUT)
file mkdir $out

read_libraries
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

# OUTLINE
# The core holds the synthesized cells and the macros at the starting
# utilization, and both sides are snapped so that rows, sites and the M4 and
# M5 tracks meet at the core's corners.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set best_error 1.0
foreach steps [list [expr {floor(sqrt($core_area / $aspect) / $core_height_step)}] \
                    [expr {ceil(sqrt($core_area / $aspect) / $core_height_step)}]] {
  set height [expr {$steps * $core_height_step}]
  set width [expr {round($height * $aspect / $site_width) * $site_width}]
  set error [expr {abs(($cell_area + $macro_area) / ($width * $height) - $utilization)}]
  if {$error < $best_error} {
    set best_error $error
    set core_height $height
    set core_width $width
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set report [open $out/floorplan.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "aspect %.4f" [expr {$core_width / $core_height}]]
close $report

# STEPS
source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/taps.tcl
source [file dirname [info script]]/scan_swap.tcl
source [file dirname [info script]]/pdn.tcl

write_db $out/$design.odb
write_def $out/$design.def
