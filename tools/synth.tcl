set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count $::env(THREADS)

# LIBRARIES
# RVT comes first, so it sets the units and gives the flops. LVT and SLVT
# bring combinational cells only, and the macros' views (in ns) come last.
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef

# DONT USE
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN. The scan and
# clock-gating cells are barred from mapping, and the clock gates that the
# RTL instantiates stay as written.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# DESIGN
read_rtl -top conwy_bpu {*}$::env(SYNTH_RTL)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SDC_DIR) $::env(SYNTH_SDC)

# Gates whose enable is constant would otherwise be removed.
set_dont_touch [get_cells -hierarchical *u_icg]

# BUILD
synthesize -stages $out/stages
report_results
write_netlist -flat $out/conwy_bpu.v

# REPORTS
report_cell_usage -flat > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt

# Counts for sizing: every standard cell, and logic without buffers and ties.
set cells 0
set logic 0
set slvt 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set usage [open $out/cell_usage.rpt]
foreach line [split [read $usage] \n] {
  if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+_ASAP7_\S+|fake\S+)$} $line -> count area cell]} {
    continue
  }
  if {[string match fake* $cell]} {
    incr macros $count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells $count
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^(BUF|HB|TIE)} $cell]} {
    incr logic $count
  }
  if {[string match *_SL $cell]} {
    incr slvt $count
  }
}
close $usage
set counts [open $out/counts.rpt w]
puts $counts "cells $cells"
puts $counts "logic_cells $logic"
puts $counts "macros $macros"
puts $counts [format "cell_area_um2 %.1f" $cell_area]
puts $counts [format "macro_area_um2 %.1f" $macro_area]
puts $counts [format "slvt_share_pct %.2f" [expr {100.0 * $slvt / max(1, $cells)}]]
close $counts

# REFERENCE
# The RTL as word-level cells, for the equivalence check of this netlist.
write_reference -findings $out/reference.findings $out/reference.v
