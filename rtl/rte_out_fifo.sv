module rte_out_fifo
  import rte_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                push,
  input  logic [RESULT_W-1:0] push_word,
  output logic                room,
  input  logic                clk_out,
  input  logic                rst_out_n,
  input  logic                rst_stream_n,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [RESULT_W-1:0] out_data
);

  localparam int DEPTH = 512;
  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W = ADDR_W + 1;
  localparam int AHEAD = 4;
  localparam int SKID = AHEAD - 1;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] to_bin(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] bin;
    bin[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  logic                write_en;
  logic [ADDR_W-1:0]   write_addr;
  logic [RESULT_W-1:0] write_word;
  logic [PTR_W-1:0]    write_bin;
  logic [PTR_W-1:0]    write_gray;
  logic [PTR_W-1:0]    commit_gray_core;
  logic [PTR_W-1:0]    commit_core;
  logic [PTR_W-1:0]    used_next;

  logic                transfer;
  logic                transfer_seen;
  logic [PTR_W-1:0]    commit_bin;
  logic [PTR_W-1:0]    commit_next;
  logic [PTR_W-1:0]    commit_gray;
  logic [PTR_W-1:0]    write_gray_out;
  logic [PTR_W-1:0]    write_out;

  logic                started;
  logic [PTR_W-1:0]    fetch_bin;
  logic [PTR_W-1:0]    fetch_addr;
  logic                fetch;
  logic [2:0]          ahead;
  logic                read_en;
  logic [ADDR_W-1:0]   read_addr;
  logic                macro_valid;
  logic                capture_valid;
  logic [RESULT_W-1:0] capture;
  logic [RESULT_W-1:0] read_data;
  logic [RESULT_W-1:0] skid [SKID];
  logic [1:0]          skid_count;
  logic [1:0]          skid_read;
  logic [1:0]          skid_write;
  logic                out_free;
  logic                skid_pop;
  logic                skid_push;

  // write registers beside the macros
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_en <= 1'b0;
      write_bin <= '0;
      write_gray <= '0;
    end else begin
      write_en <= push;
      write_bin <= write_bin + PTR_W'(push);
      write_gray <= to_gray(write_bin);
    end
  end

  always_ff @(posedge clk_core) begin
    write_addr <= write_bin[ADDR_W-1:0];
    write_word <= push_word;
  end

  // space left, against the committed read pointer
  rte_sync2 #(
    .WIDTH(PTR_W)
  ) u_commit_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(commit_gray),
    .q(commit_gray_core)
  );

  assign used_next = write_bin + PTR_W'(push) - commit_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      commit_core <= '0;
      room <= 1'b0;
    end else begin
      commit_core <= to_bin(commit_gray_core);
      room <= ~used_next[ADDR_W];
    end
  end

  // macros: port A writes on clk_core, port B reads on clk_out
  for (genvar h = 0; h < 2; h++) begin : g_macro
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0] write_side_data;
    // verilator lint_on UNUSEDSIGNAL

    rte_sram_2p u_sram (
      .a_clk(clk_core),
      .a_enable(write_en),
      .a_write(write_en),
      .a_read(1'b0),
      .a_addr(write_addr),
      .a_wdata(write_word[32*h +: 32]),
      .a_mask('1),
      .a_rdata(write_side_data),
      .b_clk(clk_out),
      .b_enable(read_en),
      .b_write(1'b0),
      .b_read(read_en),
      .b_addr(read_addr),
      .b_wdata('0),
      .b_mask('0),
      .b_rdata(read_data[32*h +: 32])
    );
  end

  // committed read pointer, moved only by a transfer; the transfer is staged
  // in a flop without reset, so rst_out_n falling in the transfer cycle cannot
  // corrupt a pointer that only rst_n resets
  assign transfer = out_valid & out_ready;
  assign commit_next = commit_bin + PTR_W'(transfer_seen);

  always_ff @(posedge clk_out) begin
    transfer_seen <= transfer;
  end

  always_ff @(posedge clk_out or negedge rst_out_n) begin
    if (!rst_out_n) begin
      commit_bin <= '0;
      commit_gray <= '0;
    end else begin
      commit_bin <= commit_next;
      commit_gray <= to_gray(commit_next);
    end
  end

  rte_sync2 #(
    .WIDTH(PTR_W)
  ) u_write_sync (
    .clk(clk_out),
    .rst_n(rst_out_n),
    .d(write_gray),
    .q(write_gray_out)
  );

  always_ff @(posedge clk_out or negedge rst_out_n) begin
    if (!rst_out_n) begin
      write_out <= '0;
    end else begin
      write_out <= to_bin(write_gray_out);
    end
  end

  // read-ahead, restarted from the committed pointer after rst_out_n
  assign fetch_addr = started ? fetch_bin : commit_bin;
  assign fetch = (fetch_addr != write_out) & ((ahead != 3'(AHEAD)) | transfer);

  always_ff @(posedge clk_out or negedge rst_stream_n) begin
    if (!rst_stream_n) begin
      started <= 1'b0;
      fetch_bin <= '0;
      ahead <= '0;
      read_en <= 1'b0;
      read_addr <= '0;
      macro_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      started <= 1'b1;
      fetch_bin <= fetch_addr + PTR_W'(fetch);
      ahead <= ahead + 3'(fetch) - 3'(transfer);
      read_en <= fetch;
      read_addr <= fetch_addr[ADDR_W-1:0];
      macro_valid <= read_en;
      capture_valid <= macro_valid;
    end
  end

  // read data straight from the macro pins
  always_ff @(posedge clk_out) begin
    capture <= read_data;
  end

  // skid entries for words still in flight while the stream stalls
  assign out_free = ~out_valid | out_ready;
  assign skid_pop = out_free & (skid_count != '0);
  assign skid_push = capture_valid & ~(out_free & (skid_count == '0));

  always_ff @(posedge clk_out) begin
    if (skid_push) begin
      skid[skid_write] <= capture;
    end
  end

  always_ff @(posedge clk_out or negedge rst_stream_n) begin
    if (!rst_stream_n) begin
      skid_count <= '0;
      skid_read <= '0;
      skid_write <= '0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      if (skid_push) begin
        skid_write <= (skid_write == 2'(SKID - 1)) ? '0 : skid_write + 2'd1;
      end
      if (skid_pop) begin
        skid_read <= (skid_read == 2'(SKID - 1)) ? '0 : skid_read + 2'd1;
      end
    end
  end

  // stream registers
  always_ff @(posedge clk_out or negedge rst_stream_n) begin
    if (!rst_stream_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (out_free) begin
      out_valid <= skid_pop | capture_valid;
      if (skid_pop) begin
        out_data <= skid[skid_read];
      end else if (capture_valid) begin
        out_data <= capture;
      end
    end
  end

endmodule
