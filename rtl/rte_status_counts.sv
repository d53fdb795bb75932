module rte_status_counts (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [3:0]  error_increment,
  input  logic [3:0]  drop_increment,
  input  logic        errors_clear_toggle,
  input  logic        drops_clear_toggle,
  output logic [15:0] lane_errors,
  output logic [15:0] lane_drops
);

  logic        errors_seen;
  logic        drops_seen;
  logic [16:0] errors_sum;
  logic [16:0] drops_sum;

  assign errors_sum = {1'b0, lane_errors} + 17'(error_increment);
  assign drops_sum = {1'b0, lane_drops} + 17'(drop_increment);

  // lane errors
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      errors_seen <= 1'b0;
      lane_errors <= '0;
    end else begin
      errors_seen <= errors_clear_toggle;
      if (errors_clear_toggle != errors_seen) begin
        lane_errors <= '0;
      end else begin
        lane_errors <= errors_sum[15:0] | {16{errors_sum[16]}};
      end
    end
  end

  // lane drops
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      drops_seen <= 1'b0;
      lane_drops <= '0;
    end else begin
      drops_seen <= drops_clear_toggle;
      if (drops_clear_toggle != drops_seen) begin
        lane_drops <= '0;
      end else begin
        lane_drops <= drops_sum[15:0] | {16{drops_sum[16]}};
      end
    end
  end

endmodule
