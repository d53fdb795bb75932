module rte_clk_div (
  input  logic clk_core,
  input  logic rst_n,
  input  logic test_mode,
  output logic clk_cfg,
  output logic cfg_phase
);

  logic divide;

  // divider held low in reset, so clk_cfg first rises on the second clk_core edge after release
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      divide <= 1'b0;
    end else begin
      divide <= ~divide;
    end
  end

  rte_clock_gate u_cfg_gate (
    .clk(clk_core),
    .enable(divide),
    .test_mode(test_mode),
    .gated_clk(clk_cfg)
  );

  // the phase flop toggles on its own rather than copying the divider, so that
  // synthesis cannot merge the two and it stays placeable by its pin
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= ~cfg_phase;
    end
  end

endmodule
