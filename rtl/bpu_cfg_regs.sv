// Register port, clk_core side: control register, counters and the transfer handshake.
module bpu_cfg_regs
  import bpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // FROM AND TO CLK_CFG
  input  logic        req,
  input  logic        write,
  input  logic [3:0]  addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,

  // REGISTER WRITE SEQUENCE
  input  logic        busy,
  output logic        wr_start,
  output logic        wr_inval,
  output logic [8:0]  inval_mask,
  input  logic        wr_apply,
  input  logic        wr_done,

  // EVENTS AND STATUS
  input  logic        xfer_block,
  input  logic        xfer_override,
  input  logic        redirect_received,
  input  logic [3:0]  live_count,
  input  logic [3:0]  epoch,
  input  logic        has_current,

  output logic        override_en,
  output logic        train_en,
  output logic        ras_en
);

  typedef enum logic [1:0] {
    IDLE,
    APPLY,
    DONE
  } state_t;

  state_t state;
  logic req_sync;
  logic withdrawn;
  logic [3:0] cap_addr;
  logic [31:0] cap_wdata;
  logic start;

  logic [2:0] ctrl;
  logic [31:0] blocks;
  logic [31:0] overrides;
  logic [31:0] redirects;
  logic [31:0] read_value;

  bpu_sync u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req),
    .q    (req_sync)
  );

  // READ MUX
  // Address and data are held by the clk_cfg side while the synchronized request is high.
  always_comb begin
    case (addr)
      REG_CTRL: read_value = {29'd0, ctrl};
      REG_STATUS: read_value = {22'd0, has_current, epoch, live_count, busy};
      REG_BLOCKS: read_value = blocks;
      REG_OVERRIDES: read_value = overrides;
      REG_REDIRECTS: read_value = redirects;
      default: read_value = 32'd0;
    endcase
  end

  // HANDSHAKE
  assign start = (state == IDLE) && req_sync && !busy;
  assign wr_start = start && write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      withdrawn <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          withdrawn <= 1'b0;
          if (start) begin
            state <= write ? APPLY : DONE;
            ack <= !write;
          end
        end
        APPLY: begin
          if (!req_sync) begin
            withdrawn <= 1'b1;
          end
          // A request withdrawn by a register port reset is finished but not acknowledged.
          if (wr_done) begin
            if (req_sync && !withdrawn) begin
              state <= DONE;
              ack <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cap_addr <= addr;
      cap_wdata <= wdata;
      rdata <= read_value;
    end
  end

  assign wr_inval = cap_addr == REG_INVAL;
  assign inval_mask = cap_wdata[8:0];

  // REGISTERS AND COUNTERS
  // A preset wins over a count in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= 3'b111;
      blocks <= '0;
      overrides <= '0;
      redirects <= '0;
    end else begin
      if (wr_apply && (cap_addr == REG_CTRL)) begin
        ctrl <= cap_wdata[2:0];
      end
      if (wr_apply && (cap_addr == REG_BLOCKS)) begin
        blocks <= cap_wdata;
      end else if (xfer_block) begin
        blocks <= blocks + 32'd1;
      end
      if (wr_apply && (cap_addr == REG_OVERRIDES)) begin
        overrides <= cap_wdata;
      end else if (xfer_override) begin
        overrides <= overrides + 32'd1;
      end
      if (wr_apply && (cap_addr == REG_REDIRECTS)) begin
        redirects <= cap_wdata;
      end else if (redirect_received) begin
        redirects <= redirects + 32'd1;
      end
    end
  end

  assign override_en = ctrl[0];
  assign train_en = ctrl[1];
  assign ras_en = ctrl[2];

endmodule
