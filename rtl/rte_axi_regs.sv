module rte_axi_regs
  import rte_pkg::*;
(
  input  logic                  clk_cfg,
  input  logic                  rst_n,
  // verilator lint_off UNUSEDSIGNAL
  // only address bits 7:2 and byte 0 of a write reach a register
  input  logic [AXI_ADDR_W-1:0] s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [AXI_ADDR_W-1:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [CFG_W-1:0]      pending_cfg,
  output logic                  commit_toggle,
  output logic                  errors_clear_toggle,
  output logic                  drops_clear_toggle,
  input  logic                  commit_busy,
  input  logic [1:0]            cfg_generation,
  input  logic [3:0]            quad_ready,
  input  logic [3:0]            quad_running,
  input  logic [15:0]           last_trailer_sf,
  input  logic [15:0]           lane_errors,
  input  logic [15:0]           lane_drops
);

  localparam int GATE_WIDTH_W = CFG_BG_SCALE_LSB - CFG_GATE_WIDTH_LSB;
  localparam int BG_SCALE_W = CFG_GAIN_LSB - CFG_BG_SCALE_LSB;
  localparam int GAIN_W = CFG_TRACK_MIN_LSB - CFG_GAIN_LSB;
  localparam int TRACK_MIN_W = CFG_MISS_LIMIT_LSB - CFG_TRACK_MIN_LSB;
  localparam int MISS_LIMIT_W = CFG_ACQ_THRESH_LSB - CFG_MISS_LIMIT_LSB;
  localparam int ACQ_THRESH_W = CFG_W - CFG_ACQ_THRESH_LSB;

  function automatic logic mapped(input logic [AXI_ADDR_W-1:0] register);
    case (register)
      REG_ID, REG_COMMIT, REG_STATUS, REG_GATE_WIDTH, REG_BG_SCALE, REG_GAIN, REG_TRACK_MIN,
      REG_MISS_LIMIT, REG_ACQ_THRESH, REG_LANE_ERRORS, REG_LANE_DROPS: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  logic                  aw_take;
  logic                  w_take;
  logic                  ar_take;
  logic                  b_wait;
  logic                  r_wait;
  logic                  aw_held;
  logic                  w_held;
  logic                  write_fire;
  logic [AXI_ADDR_W-1:2] write_address;
  logic [7:0]            write_data;
  logic                  write_strobe;
  logic [AXI_ADDR_W-1:0] write_register;
  logic                  write_error;
  logic                  write_slverr;
  logic                  read_slverr;
  logic [AXI_ADDR_W-1:0] read_register;
  logic                  read_error;
  logic [31:0]           read_data;
  logic [31:0]           status;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign b_wait = s_axi_bvalid & ~s_axi_bready;
  assign r_wait = s_axi_rvalid & ~s_axi_rready;

  // write channels
  // a write lands one edge after both channels are held, so a read taken
  // with the last write handshake still returns the old value
  assign write_fire = aw_held & w_held;
  assign write_register = {write_address, 2'b00};
  assign write_error = ~mapped(write_register);

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      aw_held <= 1'b0;
      write_address <= '0;
    end else begin
      s_axi_awready <= ~(aw_take | aw_held | b_wait);
      if (aw_take) begin
        aw_held <= 1'b1;
        write_address <= s_axi_awaddr[AXI_ADDR_W-1:2];
      end else if (write_fire) begin
        aw_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_wready <= 1'b0;
      w_held <= 1'b0;
      write_data <= '0;
      write_strobe <= 1'b0;
    end else begin
      s_axi_wready <= ~(w_take | w_held | b_wait);
      if (w_take) begin
        w_held <= 1'b1;
        write_data <= s_axi_wdata[7:0];
        write_strobe <= s_axi_wstrb[0];
      end else if (write_fire) begin
        w_held <= 1'b0;
      end
    end
  end

  // write response
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      write_slverr <= 1'b0;
    end else if (write_fire) begin
      s_axi_bvalid <= 1'b1;
      write_slverr <= write_error;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  assign s_axi_bresp = {write_slverr, 1'b0};

  // pending set, written through byte 0 only
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      pending_cfg <= RESET_CFG;
    end else if (write_fire && write_strobe) begin
      case (write_register)
        REG_GATE_WIDTH: pending_cfg[CFG_GATE_WIDTH_LSB +: GATE_WIDTH_W] <= write_data[GATE_WIDTH_W-1:0];
        REG_BG_SCALE: pending_cfg[CFG_BG_SCALE_LSB +: BG_SCALE_W] <= write_data[BG_SCALE_W-1:0];
        REG_GAIN: pending_cfg[CFG_GAIN_LSB +: GAIN_W] <= write_data[GAIN_W-1:0];
        REG_TRACK_MIN: pending_cfg[CFG_TRACK_MIN_LSB +: TRACK_MIN_W] <= write_data[TRACK_MIN_W-1:0];
        REG_MISS_LIMIT: pending_cfg[CFG_MISS_LIMIT_LSB +: MISS_LIMIT_W] <= write_data[MISS_LIMIT_W-1:0];
        REG_ACQ_THRESH: pending_cfg[CFG_ACQ_THRESH_LSB +: ACQ_THRESH_W] <= write_data[ACQ_THRESH_W-1:0];
        default: ;
      endcase
    end
  end

  // commit and clear toggles, strobes ignored
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      commit_toggle <= 1'b0;
      errors_clear_toggle <= 1'b0;
      drops_clear_toggle <= 1'b0;
    end else if (write_fire) begin
      if (write_register == REG_COMMIT && write_data[0]) begin
        commit_toggle <= ~commit_toggle;
      end
      if (write_register == REG_LANE_ERRORS) begin
        errors_clear_toggle <= ~errors_clear_toggle;
      end
      if (write_register == REG_LANE_DROPS) begin
        drops_clear_toggle <= ~drops_clear_toggle;
      end
    end
  end

  // read decode
  assign read_register = {s_axi_araddr[AXI_ADDR_W-1:2], 2'b00};
  assign read_error = ~mapped(read_register);
  assign status = {last_trailer_sf, quad_running, quad_ready, 2'b00, cfg_generation, 3'b000, commit_busy};

  always_comb begin
    case (read_register)
      REG_ID: read_data = ID_VALUE;
      REG_STATUS: read_data = status;
      REG_GATE_WIDTH: read_data = 32'(pending_cfg[CFG_GATE_WIDTH_LSB +: GATE_WIDTH_W]);
      REG_BG_SCALE: read_data = 32'(pending_cfg[CFG_BG_SCALE_LSB +: BG_SCALE_W]);
      REG_GAIN: read_data = 32'(pending_cfg[CFG_GAIN_LSB +: GAIN_W]);
      REG_TRACK_MIN: read_data = 32'(pending_cfg[CFG_TRACK_MIN_LSB +: TRACK_MIN_W]);
      REG_MISS_LIMIT: read_data = 32'(pending_cfg[CFG_MISS_LIMIT_LSB +: MISS_LIMIT_W]);
      REG_ACQ_THRESH: read_data = 32'(pending_cfg[CFG_ACQ_THRESH_LSB +: ACQ_THRESH_W]);
      REG_LANE_ERRORS: read_data = 32'(lane_errors);
      REG_LANE_DROPS: read_data = 32'(lane_drops);
      default: read_data = '0;
    endcase
  end

  // read channel
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_arready <= ~(ar_take | r_wait);
    end
  end

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      read_slverr <= 1'b0;
    end else if (ar_take) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata <= read_data;
      read_slverr <= read_error;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  assign s_axi_rresp = {read_slverr, 1'b0};

endmodule
