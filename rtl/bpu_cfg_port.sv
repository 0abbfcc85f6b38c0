// Register port, clk_cfg side: held request and returned read data.
module bpu_cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_n,       // falls with the reset pin, for the handshake
  input  logic        core_rst_n,   // falls with the core reset pin

  // PORTS
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // TO AND FROM CLK_CORE
  output logic        req,
  output logic        write,
  output logic [3:0]  addr,
  output logic [31:0] wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic ack_sync;
  logic ack_q;
  logic ack_rst_n;

  assign ack_rst_n = rst_n && core_rst_n;

  // REQUEST
  // Write flag, address and data are frozen from the request's rise until it falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else begin
      req <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (!req) begin
      write <= cfg_write;
      addr <= cfg_addr;
      wdata <= cfg_wdata;
    end
  end

  // ACKNOWLEDGE
  bpu_sync u_ack_sync (
    .clk  (clk),
    .rst_n(ack_rst_n),
    .d    (core_ack),
    .q    (ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!ack_rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= ack_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_sync && !ack_q) begin
      cfg_rdata <= core_rdata;
    end
  end

  assign cfg_ack = ack_q && gate_n && core_rst_n;

endmodule
