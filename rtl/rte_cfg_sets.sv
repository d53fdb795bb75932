module rte_cfg_sets
  import rte_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic [CFG_W-1:0] pending_cfg,
  input  logic             commit_toggle,
  input  logic             barrier_open,
  input  logic             barrier_parity,
  output logic [CFG_W-1:0] cfg_even,
  output logic [CFG_W-1:0] cfg_odd,
  output logic [1:0]       gen_even,
  output logic [1:0]       gen_odd,
  output logic             commit_busy,
  output logic [1:0]       cfg_generation
);

  logic             commit_seen;
  logic             commit;
  logic [CFG_W-1:0] committed_cfg;
  logic             load_even;
  logic             load_odd;
  logic             mark_even;
  logic             mark_odd;

  // commit_toggle comes from a clk_cfg flop, which is synchronous to clk_core
  assign commit = commit_toggle ^ commit_seen;

  // an unmarked active set already equals the committed set, so every
  // barrier of a parity reloads it and the marks only feed commit_busy
  assign load_even = barrier_open & ~barrier_parity;
  assign load_odd = barrier_open & barrier_parity;
  assign commit_busy = mark_even | mark_odd;

  // committed set
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      commit_seen <= 1'b0;
      committed_cfg <= RESET_CFG;
      cfg_generation <= 2'd0;
    end else begin
      commit_seen <= commit_toggle;
      if (commit) begin
        committed_cfg <= pending_cfg;
        cfg_generation <= cfg_generation + 2'd1;
      end
    end
  end

  // load marks
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mark_even <= 1'b0;
      mark_odd <= 1'b0;
    end else begin
      if (commit) begin
        mark_even <= 1'b1;
        mark_odd <= 1'b1;
      end else begin
        if (load_even) begin
          mark_even <= 1'b0;
        end
        if (load_odd) begin
          mark_odd <= 1'b0;
        end
      end
    end
  end

  // active sets
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_even <= RESET_CFG;
      gen_even <= 2'd0;
    end else if (load_even) begin
      cfg_even <= committed_cfg;
      gen_even <= cfg_generation;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_odd <= RESET_CFG;
      gen_odd <= 2'd0;
    end else if (load_odd) begin
      cfg_odd <= committed_cfg;
      gen_odd <= cfg_generation;
    end
  end

endmodule
