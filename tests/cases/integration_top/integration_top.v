// Conwy-BPU as a hard block, with one register on each side of its west, east and north interfaces.
module integration_top (clk_core, clk_cfg, launch_data, capture_data);
  input clk_core;
  input clk_cfg;
  input [3:0] launch_data;
  output [2:0] capture_data;

  wire upd_valid;
  wire upd_ready;
  wire rdr_valid;
  wire pred_valid;
  wire pred_ready;
  wire cfg_req;
  wire cfg_ack;

  // WEST: BACK END
  DFFHQNx1_ASAP7_75t_R upd_valid_launch (.CLK(clk_core), .D(launch_data[0]), .QN(upd_valid));
  DFFHQNx1_ASAP7_75t_R rdr_valid_launch (.CLK(clk_core), .D(launch_data[1]), .QN(rdr_valid));
  DFFHQNx1_ASAP7_75t_R upd_ready_capture (.CLK(clk_core), .D(upd_ready), .QN(capture_data[0]));

  // EAST: FETCH TARGET QUEUE
  DFFHQNx1_ASAP7_75t_R pred_valid_capture (.CLK(clk_core), .D(pred_valid), .QN(capture_data[1]));
  DFFHQNx1_ASAP7_75t_R pred_ready_launch (.CLK(clk_core), .D(launch_data[2]), .QN(pred_ready));

  // NORTH: REGISTER PORT
  DFFHQNx1_ASAP7_75t_R cfg_req_launch (.CLK(clk_cfg), .D(launch_data[3]), .QN(cfg_req));
  DFFHQNx1_ASAP7_75t_R cfg_ack_capture (.CLK(clk_cfg), .D(cfg_ack), .QN(capture_data[2]));

  conwy_bpu u_bpu (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .rdr_valid(rdr_valid),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack)
  );
endmodule
