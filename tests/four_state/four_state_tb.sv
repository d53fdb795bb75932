`timescale 1ns / 100fs

module four_state_tb;

  import rte_pkg::*;

  localparam real CORE_PERIOD = 8.333;
  localparam real TDC_PERIOD = 10.0;
  localparam real OUT_PERIOD = 13.333;
  localparam int RESET_OUT_CYCLES = 6;
  localparam int RUN_CORE_CYCLES = 400;
  localparam int ACCESS_CORE_CYCLE = 300;
  localparam int CFG_TIMEOUT = 32;

  // every input known from time 0; the resets start high so that their fall is an edge
  logic clk_core = 1'b0;
  logic clk_tdc = 1'b0;
  logic clk_out = 1'b0;
  logic rst_n = 1'b1;
  logic [QUADS-1:0] rst_quad_n = '1;
  logic rst_tdc_n = 1'b1;
  logic rst_out_n = 1'b1;
  logic [LANES-1:0] tdc_valid = '0;
  logic [LANES*LANE_W-1:0] tdc_data = '0;
  logic [LANES-1:0] tdc_ready;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [RESULT_W-1:0] out_data;
  logic [AXI_ADDR_W-1:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [AXI_ADDR_W-1:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  // a stop held on NE and SE from power-up puts the stop controller's idle terms on quad_running
  logic [QUADS-1:0] quad_stop_req = 4'b1010;
  logic [QUADS-1:0] quad_running;
  logic cfg_phase;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  mazaruni_rte dut (
    .clk_core(clk_core),
    .clk_tdc(clk_tdc),
    .clk_out(clk_out),
    .rst_n(rst_n),
    .rst_quad_n(rst_quad_n),
    .rst_tdc_n(rst_tdc_n),
    .rst_out_n(rst_out_n),
    .tdc_valid(tdc_valid),
    .tdc_data(tdc_data),
    .tdc_ready(tdc_ready),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .quad_stop_req(quad_stop_req),
    .quad_running(quad_running),
    .cfg_phase(cfg_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, at offsets that keep their edges apart
  initial begin
    #3.1;
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #4.7;
    forever begin
      clk_tdc = 1'b1;
      #(TDC_PERIOD / 2.0);
      clk_tdc = 1'b0;
      #(TDC_PERIOD / 2.0);
    end
  end

  initial begin
    #5.9;
    forever begin
      clk_out = 1'b1;
      #(OUT_PERIOD / 2.0);
      clk_out = 1'b0;
      #(OUT_PERIOD / 2.0);
    end
  end

  int core_cycles = 0;

  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
  end

  // judging
  bit checking = 1'b0;
  int failures = 0;
  int samples_core = 0;
  int samples_tdc = 0;
  int samples_out = 0;
  int read_data_samples = 0;
  int write_response_samples = 0;

  string unknown_names [$];
  int unknown_counts [$];

  // the first unknown sample of each output is printed, the rest are counted
  task automatic judge(input string name, input bit unknown, input string value);
    int found = -1;
    if (unknown) begin
      foreach (unknown_names[k]) begin
        if (unknown_names[k] == name) begin
          found = k;
        end
      end
      if (found < 0) begin
        $display("unknown %s = %s at %0.3f ns, core cycle %0d", name, value, $realtime, core_cycles);
        unknown_names.push_back(name);
        unknown_counts.push_back(1);
      end else begin
        unknown_counts[found]++;
      end
    end
  endtask

  function automatic void fail(input string text);
    $display("%s", text);
    failures++;
  endfunction

  // control outputs sampled in the middle of their own clock's cycle
  always @(negedge clk_core) begin
    if (checking) begin
      samples_core++;
      judge("s_axi_awready", $isunknown(s_axi_awready), $sformatf("%b", s_axi_awready));
      judge("s_axi_wready", $isunknown(s_axi_wready), $sformatf("%b", s_axi_wready));
      judge("s_axi_bvalid", $isunknown(s_axi_bvalid), $sformatf("%b", s_axi_bvalid));
      judge("s_axi_arready", $isunknown(s_axi_arready), $sformatf("%b", s_axi_arready));
      judge("s_axi_rvalid", $isunknown(s_axi_rvalid), $sformatf("%b", s_axi_rvalid));
      judge("quad_running", $isunknown(quad_running), $sformatf("%b", quad_running));
      judge("cfg_phase", $isunknown(cfg_phase), $sformatf("%b", cfg_phase));
      if (s_axi_bvalid === 1'b1) begin
        write_response_samples++;
        judge("s_axi_bresp", $isunknown(s_axi_bresp), $sformatf("%b", s_axi_bresp));
      end
      if (s_axi_rvalid === 1'b1) begin
        read_data_samples++;
        judge("s_axi_rresp", $isunknown(s_axi_rresp), $sformatf("%b", s_axi_rresp));
        judge("s_axi_rdata", $isunknown(s_axi_rdata), $sformatf("%h", s_axi_rdata));
      end
    end
  end

  always @(negedge clk_tdc) begin
    if (checking) begin
      samples_tdc++;
      judge("tdc_ready", $isunknown(tdc_ready), $sformatf("%b", tdc_ready));
    end
  end

  always @(negedge clk_out) begin
    if (checking) begin
      samples_out++;
      judge("out_valid", $isunknown(out_valid), $sformatf("%b", out_valid));
      if (out_valid === 1'b1) begin
        judge("out_data", $isunknown(out_data), $sformatf("%h", out_data));
      end
    end
  end

  // AXI4-Lite master on clk_core: a negative edge with cfg_phase high is the middle of a cycle
  // that ends with a clk_cfg edge, so the slave's outputs seen there are the ones it acts on
  task automatic cfg_sample();
    do begin
      @(negedge clk_core);
    end while (cfg_phase !== 1'b1);
  endtask

  task automatic axi_write(input logic [AXI_ADDR_W-1:0] address, input logic [31:0] data);
    int edges = 0;
    bit address_taken;
    bit data_taken;
    bit response = 1'b0;
    @(negedge clk_core);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (!response && edges < CFG_TIMEOUT) begin
      cfg_sample();
      edges++;
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      response = s_axi_bvalid === 1'b1;
      @(negedge clk_core);
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (!response) begin
      fail($sformatf("write to %02h got no response in %0d clk_cfg cycles", address, CFG_TIMEOUT));
    end
  endtask

  task automatic axi_read(input logic [AXI_ADDR_W-1:0] address);
    int edges = 0;
    bit address_taken;
    bit response = 1'b0;
    @(negedge clk_core);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (!response && edges < CFG_TIMEOUT) begin
      cfg_sample();
      edges++;
      address_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      response = s_axi_rvalid === 1'b1;
      if (response) begin
        $display("read %02h = %h", address, s_axi_rdata);
      end
      @(negedge clk_core);
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (!response) begin
      fail($sformatf("read of %02h got no response in %0d clk_cfg cycles", address, CFG_TIMEOUT));
    end
  endtask

  // reset, run, access
  int release_cycle;

  initial begin
    #1.0;
    rst_n = 1'b0;
    rst_quad_n = '0;
    rst_tdc_n = 1'b0;
    rst_out_n = 1'b0;

    // judged from the first edge of every clock, as the resets assert without one
    @(posedge clk_out);
    checking = 1'b1;

    repeat (RESET_OUT_CYCLES) begin
      @(posedge clk_out);
    end
    #1.3;
    rst_n = 1'b1;
    rst_quad_n = '1;
    rst_tdc_n = 1'b1;
    rst_out_n = 1'b1;
    release_cycle = core_cycles;
    $display("resets released at %0.3f ns, core cycle %0d", $realtime, release_cycle);

    wait (core_cycles == release_cycle + ACCESS_CORE_CYCLE);
    axi_write(REG_GATE_WIDTH, 32'(RESET_GATE_WIDTH));
    axi_read(REG_STATUS);
    axi_read(REG_ID);

    wait (core_cycles >= release_cycle + RUN_CORE_CYCLES);
    @(negedge clk_core);
    checking = 1'b0;

    $display("samples: %0d clk_core, %0d clk_tdc, %0d clk_out; %0d with rvalid, %0d with bvalid",
             samples_core, samples_tdc, samples_out, read_data_samples, write_response_samples);
    $display("after %0d core cycles: tdc_ready %b, out_valid %b, awready %b, wready %b, arready %b, quad_running %b",
             core_cycles - release_cycle, tdc_ready, out_valid, s_axi_awready, s_axi_wready, s_axi_arready,
             quad_running);
    if (read_data_samples == 0 || write_response_samples == 0) begin
      fail("no read data or write response was sampled");
    end
    foreach (unknown_names[k]) begin
      fail($sformatf("%s unknown in %0d samples", unknown_names[k], unknown_counts[k]));
    end
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(CORE_PERIOD * (RUN_CORE_CYCLES + 200));
    $display("watchdog: no verdict after %0.1f ns", $realtime);
    $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
