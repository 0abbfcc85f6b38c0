# CLOCKS
set shift_period 10000.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_cfg -period $shift_period [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_cfg}]
}

# MODE
# Every scan flop takes its scan input in shift. Mission mode holds this at 0.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the reset synchronizers' outputs inactive and opens every clock gate in shift.
# Mission mode holds this at 0.
set_case_analysis 1 [get_ports scan_mode]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have only a typical view, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set cfg_edge [at_mean_arrival clk_cfg]
set port_budget [expr {0.50 * $shift_period}]

# CLK_CORE: SCAN CHAINS 0 TO 15
set core_scan_in {scan_en scan_mode}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max $port_budget [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max $port_budget [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]

# CLK_CORE: WEST AND EAST EDGES
set core_inputs [get_ports {upd_valid upd_data[*] rdr_valid rdr_data[*] pred_ready}]
set_input_delay {*}$core_edge -max $port_budget $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set core_outputs [get_ports {upd_ready pred_valid pred_data[*]}]
set_output_delay {*}$core_edge -max $port_budget $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# CLK_CFG: SCAN CHAIN 16
set_input_delay {*}$cfg_edge -max $port_budget [get_ports {scan_in[16]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$cfg_edge -max $port_budget [get_ports {scan_out[16]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {scan_out[16]}]

# CLK_CFG: REGISTER PORT
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_edge -max $port_budget $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_edge -max $port_budget $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs

# CROSSINGS
# Bound the request into its clk_core synchronizer, because the two clocks are unrelated.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_cells u_cfg_regs.u_req_sync.stage1*]
# Drop the request's hold check, which means nothing between unrelated clocks.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_cells u_cfg_regs.u_req_sync.stage1*]
# Bound the write flag, address and data. They are held from the request's rise until it falls,
# and clk_core reads them only after the synchronized request.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_cfg_port.write* u_cfg_port.addr* u_cfg_port.wdata*}] -to [get_clocks clk_core]
# Drop the held bus's hold check, because it is stable whenever clk_core reads it.
set_false_path -hold -from [get_cells {u_cfg_port.write* u_cfg_port.addr* u_cfg_port.wdata*}] -to [get_clocks clk_core]
# Bound the acknowledge into its clk_cfg synchronizer, because the two clocks are unrelated.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells u_cfg_port.u_ack_sync.stage1*]
# Drop the acknowledge's hold check, which means nothing between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_cells u_cfg_port.u_ack_sync.stage1*]
# Bound the read data. It is held on clk_core while the acknowledge is high, and clk_cfg
# captures it in the cycle after the synchronized acknowledge rises.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_cfg_regs.rdata*] -to [get_clocks clk_cfg]
# Drop the read data's hold check, because it is stable whenever clk_cfg captures it.
set_false_path -hold -from [get_cells u_cfg_regs.rdata*] -to [get_clocks clk_cfg]

# RESETS
# The reset pins have no input delay. Their only timed paths end at the clears of the
# synchronizers, one for the unit and one for the handshake outputs in each domain and a third
# for the core reset on clk_cfg, and half the clk_cfg period outside would not fit within the
# 1000 ps bound. The handshake outputs also fall through those clears, but the timer does
# not trace clear arcs, so that path can carry no bound here.

# Bound the core reset pin into its synchronizers, because it may fall at any time.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_cells {u_rst_core.stage* u_rst_core_gate.stage* u_rst_core_cfg.stage*}]
# Drop its removal check, because the synchronizers release the reset on their own clock.
set_false_path -hold -from [get_ports rst_core_n] -to [get_cells {u_rst_core.stage* u_rst_core_gate.stage* u_rst_core_cfg.stage*}]
# Bound the register port reset pin into its synchronizers, because it may fall at any time.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_cfg_n] -to [get_cells {u_rst_cfg.stage* u_rst_cfg_gate.stage*}]
# Drop its removal check, because the synchronizers release the reset on clk_cfg.
set_false_path -hold -from [get_ports rst_cfg_n] -to [get_cells {u_rst_cfg.stage* u_rst_cfg_gate.stage*}]
