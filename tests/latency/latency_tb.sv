`timescale 1ns / 100fs

module latency_tb;

  import rte_pkg::*;

  localparam real CORE_PERIOD = 8.333;
  localparam real TDC_PERIOD = 10.0;
  localparam real OUT_PERIOD = 13.333;
  localparam real LATENCY_LIMIT = 16.0;
  localparam int ROUNDS = 3;
  localparam int HITS = ROUNDS * LANES;
  localparam int READY_POLLS = 64;
  localparam int WRITE_TIMEOUT = 64;
  localparam int CFG_TIMEOUT = 32;
  localparam real PHASE_STEP = 0.4167;
  localparam logic [RANGE_W-1:0] HIT_BIN = 13'd1000;
  localparam logic [COUNTER_W-1:0] FIRST_BACKGROUND = COUNTER_W'(1) << CNT_BG_LSB;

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
  logic [1:0] s_axi_bresp;
  logic [1:0] s_axi_rresp;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [AXI_ADDR_W-1:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [AXI_ADDR_W-1:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [QUADS-1:0] quad_stop_req = '0;
  logic [QUADS-1:0] quad_running;
  logic cfg_phase;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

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

  // clocks; clk_tdc stays low a little longer before each hit, as a stopped lane clock may, which
  // moves the accept edge against clk_core in steps finer than the 1.667 ns that the periods give
  real tdc_stretch = 0.0;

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
      #(TDC_PERIOD / 2.0 + tdc_stretch);
      tdc_stretch = 0.0;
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

  // verdict
  real limit = LATENCY_LIMIT;
  int failures = 0;

  function automatic void fail(input string text);
    $display("%s", text);
    failures++;
  endfunction

  // the hit in flight and its figures; port B is watched once the SRAM clear is over
  bit watching = 1'b0;
  bit pending = 1'b0;
  int pending_hit;
  int pending_bank;
  logic [BANK_ADDR_W:0] pending_address;
  real accept_ns;
  real latency [BANKS][HITS];
  bit measured [BANKS][HITS];

  // counter port B of every bank, seen at the macro's own clock edge; each enable is tested
  // alone because Icarus 13 reports every concatenation as unknown
  function automatic void counter_write(input int bank, input logic enable, input logic write,
                                        input logic [BANK_ADDR_W:0] address, input logic [COUNTER_W-1:0] data);
    if (!watching) begin
      return;
    end
    if ($isunknown(enable) || $isunknown(write)) begin
      fail($sformatf("bank %0d: port B enables unknown at %0.3f ns", bank, $realtime));
    end else if (enable && write) begin
      if (!pending || bank != pending_bank || address != pending_address) begin
        fail($sformatf("bank %0d: counter write to %03h at %0.3f ns that no hit in flight explains", bank, address,
                       $realtime));
      end else begin
        if (data !== FIRST_BACKGROUND) begin
          fail($sformatf("bank %0d: counter word %08h written to %03h, expected %08h", bank, data, address,
                         FIRST_BACKGROUND));
        end
        latency[bank][pending_hit] = ($realtime - accept_ns) / CORE_PERIOD;
        measured[bank][pending_hit] = 1'b1;
        pending = 1'b0;
      end
    end
  endfunction

  always @(posedge dut.u_quad_nw.u_bank0.u_counter.u_macro.B_CLK) begin
    counter_write(0, dut.u_quad_nw.u_bank0.u_counter.u_macro.B_MEN, dut.u_quad_nw.u_bank0.u_counter.u_macro.B_WEN,
                  dut.u_quad_nw.u_bank0.u_counter.u_macro.B_ADDR, dut.u_quad_nw.u_bank0.u_counter.u_macro.B_DIN);
  end

  always @(posedge dut.u_quad_nw.u_bank1.u_counter.u_macro.B_CLK) begin
    counter_write(1, dut.u_quad_nw.u_bank1.u_counter.u_macro.B_MEN, dut.u_quad_nw.u_bank1.u_counter.u_macro.B_WEN,
                  dut.u_quad_nw.u_bank1.u_counter.u_macro.B_ADDR, dut.u_quad_nw.u_bank1.u_counter.u_macro.B_DIN);
  end

  always @(posedge dut.u_quad_ne.u_bank0.u_counter.u_macro.B_CLK) begin
    counter_write(2, dut.u_quad_ne.u_bank0.u_counter.u_macro.B_MEN, dut.u_quad_ne.u_bank0.u_counter.u_macro.B_WEN,
                  dut.u_quad_ne.u_bank0.u_counter.u_macro.B_ADDR, dut.u_quad_ne.u_bank0.u_counter.u_macro.B_DIN);
  end

  always @(posedge dut.u_quad_ne.u_bank1.u_counter.u_macro.B_CLK) begin
    counter_write(3, dut.u_quad_ne.u_bank1.u_counter.u_macro.B_MEN, dut.u_quad_ne.u_bank1.u_counter.u_macro.B_WEN,
                  dut.u_quad_ne.u_bank1.u_counter.u_macro.B_ADDR, dut.u_quad_ne.u_bank1.u_counter.u_macro.B_DIN);
  end

  always @(posedge dut.u_quad_sw.u_bank0.u_counter.u_macro.B_CLK) begin
    counter_write(4, dut.u_quad_sw.u_bank0.u_counter.u_macro.B_MEN, dut.u_quad_sw.u_bank0.u_counter.u_macro.B_WEN,
                  dut.u_quad_sw.u_bank0.u_counter.u_macro.B_ADDR, dut.u_quad_sw.u_bank0.u_counter.u_macro.B_DIN);
  end

  always @(posedge dut.u_quad_sw.u_bank1.u_counter.u_macro.B_CLK) begin
    counter_write(5, dut.u_quad_sw.u_bank1.u_counter.u_macro.B_MEN, dut.u_quad_sw.u_bank1.u_counter.u_macro.B_WEN,
                  dut.u_quad_sw.u_bank1.u_counter.u_macro.B_ADDR, dut.u_quad_sw.u_bank1.u_counter.u_macro.B_DIN);
  end

  always @(posedge dut.u_quad_se.u_bank0.u_counter.u_macro.B_CLK) begin
    counter_write(6, dut.u_quad_se.u_bank0.u_counter.u_macro.B_MEN, dut.u_quad_se.u_bank0.u_counter.u_macro.B_WEN,
                  dut.u_quad_se.u_bank0.u_counter.u_macro.B_ADDR, dut.u_quad_se.u_bank0.u_counter.u_macro.B_DIN);
  end

  always @(posedge dut.u_quad_se.u_bank1.u_counter.u_macro.B_CLK) begin
    counter_write(7, dut.u_quad_se.u_bank1.u_counter.u_macro.B_MEN, dut.u_quad_se.u_bank1.u_counter.u_macro.B_WEN,
                  dut.u_quad_se.u_bank1.u_counter.u_macro.B_ADDR, dut.u_quad_se.u_bank1.u_counter.u_macro.B_DIN);
  end

  // AXI4-Lite read on clk_core, sampled mid-cycle before each clk_cfg edge that cfg_phase announces
  task automatic cfg_sample();
    do begin
      @(negedge clk_core);
    end while (cfg_phase !== 1'b1);
  endtask

  task automatic axi_read(input logic [AXI_ADDR_W-1:0] address, output logic [31:0] data);
    int edges = 0;
    bit address_taken;
    bit response = 1'b0;
    data = 'x;
    @(negedge clk_core);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (!response && edges < CFG_TIMEOUT) begin
      cfg_sample();
      edges++;
      address_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      response = s_axi_rvalid === 1'b1;
      data = s_axi_rdata;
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

  // one hit of sub-frame 0 to a new pixel of the bank, row from the lane and column from all three,
  // presented only while tdc_ready is high so that it is never dropped
  task automatic send_hit(input int round, input int lane, input int bank);
    logic [3:0] row_low;
    logic [3:0] column_middle;
    logic [PIXEL_W-1:0] pixel;
    logic [LANE_W-1:0] word;
    int waited = 0;
    row_low = 4'(lane);
    column_middle = 4'(lane + 3 * bank + 5 * round);
    pixel = {bank[2], row_low, bank[1], column_middle, bank[0]};
    word = '0;
    word[LANE_RANGE_LSB +: RANGE_W] = HIT_BIN;
    word[LANE_PIXEL_LSB +: PIXEL_W] = pixel;
    word[LANE_KIND_LSB +: 2] = KIND_HIT;
    word[LANE_PARITY_BIT] = 1'b0;

    tdc_stretch = PHASE_STEP;
    do begin
      @(negedge clk_tdc);
    end while (tdc_ready[lane] !== 1'b1);
    tdc_data[lane*LANE_W +: LANE_W] = word;
    tdc_valid[lane] = 1'b1;
    @(posedge clk_tdc);
    accept_ns = $realtime;
    pending_hit = round * LANES + lane;
    pending_bank = bank;
    pending_address = {1'b0, row_low, column_middle};
    pending = 1'b1;
    @(negedge clk_tdc);
    tdc_valid[lane] = 1'b0;

    while (pending && waited < WRITE_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
    end
    if (pending) begin
      fail($sformatf("lane %0d bank %0d: no counter write within %0d core cycles", lane, bank, WRITE_TIMEOUT));
      pending = 1'b0;
    end
  endtask

  // sequence
  logic [31:0] status;
  int polls = 0;
  real worst = 0.0;
  int worst_lane = 0;
  int worst_bank = 0;
  real north_worst = 0.0;
  real south_worst = 0.0;
  string bank_names [BANKS] = '{"nw.bank0", "nw.bank1", "ne.bank0", "ne.bank1",
                                "sw.bank0", "sw.bank1", "se.bank0", "se.bank1"};

  initial begin
    void'($value$plusargs("limit=%f", limit));

    #1.0;
    rst_n = 1'b0;
    rst_quad_n = '0;
    rst_tdc_n = 1'b0;
    rst_out_n = 1'b0;
    repeat (6) begin
      @(posedge clk_out);
    end
    #1.3;
    rst_n = 1'b1;
    rst_quad_n = '1;
    rst_tdc_n = 1'b1;
    rst_out_n = 1'b1;

    // wait for STATUS to show every quadrant ready
    do begin
      repeat (16) begin
        @(posedge clk_core);
      end
      axi_read(REG_STATUS, status);
      polls++;
    end while (status[11:8] !== 4'hF && polls < READY_POLLS);
    $display("STATUS %08h after %0d polls at %0.3f ns", status, polls, $realtime);
    if (status[11:8] !== 4'hF || quad_running !== 4'hF) begin
      fail("quadrants not ready and running");
    end
    watching = 1'b1;

    // every lane to every bank, one hit at a time
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int round = 0; round < ROUNDS; round++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          send_hit(round, lane, bank);
          repeat ((lane + bank + round) % 3) begin
            @(posedge clk_core);
          end
        end
      end
    end

    repeat (16) begin
      @(posedge clk_core);
    end

    // figures
    for (int bank = 0; bank < BANKS; bank++) begin
      real low;
      real high;
      int count;
      low = 1.0e9;
      high = 0.0;
      count = 0;
      for (int hit = 0; hit < HITS; hit++) begin
        if (measured[bank][hit]) begin
          count++;
          if (latency[bank][hit] < low) begin
            low = latency[bank][hit];
          end
          if (latency[bank][hit] > high) begin
            high = latency[bank][hit];
          end
          if (latency[bank][hit] > worst) begin
            worst = latency[bank][hit];
            worst_bank = bank;
            worst_lane = hit % LANES;
          end
        end
      end
      if (bank < BANKS / 2 && high > north_worst) begin
        north_worst = high;
      end
      if (bank >= BANKS / 2 && high > south_worst) begin
        south_worst = high;
      end
      if (count == 0) begin
        $display("bank %0d (%s): no hit measured", bank, bank_names[bank]);
      end else begin
        $display("bank %0d (%s): %0d hits, latency %0.2f to %0.2f core cycles", bank, bank_names[bank], count, low,
                 high);
      end
      if (count != HITS) begin
        fail($sformatf("bank %0d: %0d of %0d hits measured", bank, count, HITS));
      end
    end
    $display("worst north %0.2f, south %0.2f core cycles", north_worst, south_worst);
    $display("worst %0.2f core cycles (lane %0d to bank %0d) against a limit of %0.2f", worst, worst_lane, worst_bank,
             limit);
    if (worst > limit) begin
      fail("latency over the limit");
    end
    if (failures == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000.0;
    $display("watchdog: no verdict after %0.1f ns", $realtime);
    $display("LATENCY FAIL");
    $finish;
  end

endmodule
