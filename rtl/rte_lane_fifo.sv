module rte_lane_fifo
  import rte_pkg::*;
#(
  // the FIFO is urgent while it holds at least this many words, as the
  // core side counts them
  parameter int URGENT_LEVEL = 16
)
(
  input  logic                   clk_tdc,
  input  logic                   rst_tdc_n,
  input  logic                   write,
  input  logic [LANE_FIFO_W-1:0] write_word,
  output logic [LANE_USED_W-1:0] used,
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   read,
  output logic                   read_valid,
  output logic [LANE_FIFO_W-1:0] read_word,
  output logic                   urgent
);

  localparam int ADDR_W = $clog2(LANE_FIFO_DEPTH);
  localparam int PTR_W = ADDR_W + 1;

  logic [LANE_FIFO_W-1:0] store [LANE_FIFO_DEPTH];
  logic [PTR_W-1:0]       write_bin;
  logic [PTR_W-1:0]       write_gray;
  logic [PTR_W-1:0]       write_next;
  logic [PTR_W-1:0]       read_bin;
  logic [PTR_W-1:0]       read_gray;
  logic [PTR_W-1:0]       read_next;
  logic [PTR_W-1:0]       read_gray_tdc;
  logic [PTR_W-1:0]       read_bin_tdc;
  logic [PTR_W-1:0]       write_gray_core;
  logic [PTR_W-1:0]       write_bin_core;
  logic [PTR_W-1:0]       used_core;

  // storage, written on clk_tdc and read through the synchronized pointer
  always_ff @(posedge clk_tdc) begin
    if (write) begin
      store[write_bin[ADDR_W-1:0]] <= write_word;
    end
  end

  // write pointer
  assign write_next = write_bin + PTR_W'(1);

  always_ff @(posedge clk_tdc or negedge rst_tdc_n) begin
    if (!rst_tdc_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_bin <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  rte_sync2 #(
    .WIDTH(PTR_W)
  ) u_read_sync (
    .clk(clk_tdc),
    .rst_n(rst_tdc_n),
    .d(read_gray),
    .q(read_gray_tdc)
  );

  always_comb begin
    read_bin_tdc[PTR_W-1] = read_gray_tdc[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      read_bin_tdc[i] = read_bin_tdc[i+1] ^ read_gray_tdc[i];
    end
  end

  assign used = write_bin - read_bin_tdc;

  // read pointer
  rte_sync2 #(
    .WIDTH(PTR_W)
  ) u_write_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(write_gray),
    .q(write_gray_core)
  );

  assign read_valid = read_gray != write_gray_core;
  assign read_word = store[read_bin[ADDR_W-1:0]];
  assign read_next = read_bin + PTR_W'(1);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_bin <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // fill as the core side sees it, at most three cycles late
  always_comb begin
    write_bin_core[PTR_W-1] = write_gray_core[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      write_bin_core[i] = write_bin_core[i+1] ^ write_gray_core[i];
    end
  end

  assign used_core = write_bin_core - read_bin;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      urgent <= 1'b0;
    end else begin
      urgent <= used_core >= PTR_W'(URGENT_LEVEL);
    end
  end

endmodule
