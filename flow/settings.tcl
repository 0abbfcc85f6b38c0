# GENERAL
set design conwy_bpu
set platform_dir $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $platform_dir/lef/fakeram_256x64.lef]
foreach {corner tag} {slow SS fast FF} {
  set ${corner}_libs {}
  foreach vt {RVT LVT SLVT} {
    lappend ${corner}_libs \
      $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The macros have a typical view only, which stands in at both corners.
  lappend ${corner}_libs \
    $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
    $platform_dir/lib/NLDM/fakeram_256x64.lib
}
# Layout may size scan flops, but flops stay RVT and clock gates as placed.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG* DHL* DLL*
  *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL}

# FLOORPLAN
set utilization 0.52
set aspect 1.25                          ;# width over height
set core_margin 2.16                     ;# on the row, site and M4/M5 track grids
set site asap7sc7p5t
set site_width 0.054
set core_height_step 2.16                ;# rows and M4 tracks meet every 2.16 um
set signal_layers M1-M7                  ;# floorplan and placement estimates
set clock_layers M4-M7

# MACROS
# A unit is a table's macros west to east, with its orientation and the
# channel (um) that follows it. Rows list units west to east.
set regfile fakeregfile_128x64
set sram fakeram_256x64
set macro_halo 1.08                      ;# keep-out around every macro
set macro_rows {
  south {
    {u_t1 {MY 12 R0 0}}
    {u_t2 {MY 12 R0 0}}
    {u_t3 {MY 12 R0 0}}
    {u_t4 {MY 12 R0 0}}
    {u_t5 {MY 12 R0 0}}
  }
  north {
    {u_t6 {MY 12 R0 0}}
    {u_l0 {MY 12 R0 0}}
    {u_l0 {MY 12 R0 0}}
    {u_btb {MY 12 R0 0}}
    {u_bim {MY 12}}
  }
}

# PINS
# clk_core sits mid-way along the south edge, between the scan inputs and
# outputs, so the tree's trunk starts at the centre of the core.
set pin_plan {
  west  {layers {M4 M6} ports {upd_valid upd_data upd_ready rdr_valid rdr_data}}
  east  {layers {M4 M6} ports {pred_valid pred_data pred_ready}}
  north {layers {M5 M7} ports {clk_cfg rst_cfg_n cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata}}
  south {layers {M5 M7} ports {scan_in scan_en clk_core rst_core_n scan_mode scan_out}}
}
set pin_width 0.024
set pin_depth 0.24
set pin_band_margin 2.0                  ;# from the macro rows' keep-outs

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}   ;# each threshold row type, so every n-well reaches a tap
set tap_distance 25
set tap_reach 30                         ;# no cell further from a tap

# POWER
# M7 to M9 at 10.8 um: at 21.6 um the level-0 macros dropped 4.4%, most of it
# along the M8 and M7 runs from the nearest M9 strap.
set pdn_straps {
  M5 {width 0.12  spacing 0.072 pitch 5.4   offset 0.300}
  M6 {width 0.288 spacing 0.096 pitch 5.4   offset 0.513}
  M7 {width 0.544 spacing 0.544 pitch 10.8  offset 2.0}
  M8 {width 1.6   spacing 1.6   pitch 10.8  offset 4.0}
  M9 {width 1.6   spacing 1.6   pitch 10.8  offset 4.0}
}
set macro_m5_pitch 2.16                  ;# macro grid, crosses every M4 supply stripe
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 {0.114 0.114}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# SCAN
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
set scan_chains {clk_core 16 clk_cfg 1}
set sync_first_stage {\.stage1\$}        ;# synchronizer first stages never end a chain

# PLACEMENT
set place_density 0.62
set place_options {}                     ;# more options of global placement
set place_repair_setup 0                 ;# setup repair before the clock tree

# CLOCK TREE
set cts_max_skew 30
# Data ports of clk_core whose budgets count from the registers' mean clock
# arrival (the specification, section Timing budgets)
set core_port_data {upd_valid upd_data[*] rdr_valid rdr_data[*] upd_ready pred_ready pred_valid pred_data[*]}
set cts_early_leaf_ps 0                   ;# leaves of registers this far before the mean get a delay buffer; 0: off
set macro_clock_lead 40                  ;# macro clock pins arrive this much early, at SS and at FF
set macro_clock_window 20                ;# ... within this much either way (the specification, section Floorplan)
# A pin whose estimated lead at either corner lies nearer than this to an
# edge of the window is fed and sized again after repair. On the first
# stepping's first layout of run 15, the clock tree stage's estimate and the
# route stage's extraction differed by 1.7 ps (SS) and 1.2 ps (FF) in
# standard deviation and by 3.8 ps at most, and that extraction read leads
# 1.3 ps (SS) and 0.7 ps (FF) higher than sign-off's on average (run 14's
# layout).
set macro_clock_guard 6
set hold_margin 10

# ROUTING
# Signals route from M2 up: M1 is left to the cells' pins, which the router
# reaches by one VIA12 from M2. Routed on M1 too, the router joined pins by
# short M1 jogs between two VIA12, over the cells' own V0 (V0.M1.AUX.3).
set route_signal_layers M2-M7
set route_bottom_layer M2
set groute_adjustment 0.25
set groute_layer_adjustments {}           ;# layer and share pairs that replace it on single layers
# Routed with priority by slack, the critical nets between the level-0 pairs
# take the shortest way over the macros on M6 and leave edges there one track
# over capacity, at every level. Routed without it, the speed grade's global
# route had no overflow and its slack before repair was 4 ps better.
set groute_options {-critical_nets_percentage 0}
