module rte_lane_port
  import rte_pkg::*;
(
  input  logic                   clk_tdc,
  input  logic                   rst_n,
  input  logic                   tdc_valid,
  output logic                   tdc_ready,
  input  logic [LANE_W-1:0]      tdc_data,
  input  logic [LANE_USED_W-1:0] fifo_used,
  output logic                   fifo_write,
  output logic [LANE_FIFO_W-1:0] fifo_word
);

  logic       accept;
  logic       drop_pending;
  logic [LANE_USED_W:0] committed;

  assign accept = tdc_valid & tdc_ready;

  // input register, without reset so that a word accepted just before
  // rst_tdc_n falls is still written; the write enable settles here before
  // the FIFO pointer moves
  always_ff @(posedge clk_tdc) begin
    fifo_write <= accept;
    fifo_word <= {drop_pending, tdc_data};
  end

  // entries that may be taken by words already accepted, plus one more
  assign committed = {1'b0, fifo_used} + (LANE_USED_W + 1)'(fifo_write) + (LANE_USED_W + 1)'(accept);

  always_ff @(posedge clk_tdc or negedge rst_n) begin
    if (!rst_n) begin
      tdc_ready <= 1'b0;
      drop_pending <= 1'b0;
    end else begin
      tdc_ready <= committed < (LANE_USED_W + 1)'(LANE_FIFO_DEPTH);
      if (accept) begin
        drop_pending <= 1'b0;
      end else if (tdc_valid) begin
        drop_pending <= 1'b1;
      end
    end
  end

endmodule
