`timescale 1ns / 100fs

module lane_rate_tb;

  import rte_pkg::*;

  localparam real CORE_PERIOD = 8.333;
  localparam real TDC_PERIOD = 10.0;
  localparam real OUT_PERIOD = 13.333;
  localparam int SETTLE_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_tdc = 1'b0;
  logic clk_out = 1'b0;
  logic rst_n = 1'b0;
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

  // settings
  int permille = 750;
  int words = 1000;
  int frame_cycles = 2733;
  int seed = 1;
  int end_spread = 0;
  int shot_cycles = 0;
  bit paced = 1'b0;

  // counts
  longint offered = 0;
  longint taken = 0;
  longint dropped = 0;
  longint hits_taken = 0;
  longint core_cycles = 0;
  longint window_start = 0;
  longint window_end = 0;
  longint first_drop_cycle = -1;
  int lane_words [LANES];
  int pace [LANES];
  int end_offset [LANES];
  int tdc_cycle = 0;
  bit [LANES-1:0] ready_seen = '0;
  bit [LANES-1:0] offered_hit = '0;
  bit running = 1'b0;
  bit done = 1'b0;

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
    forever begin
      clk_tdc = 1'b1;
      #(TDC_PERIOD / 2.0);
      clk_tdc = 1'b0;
      #(TDC_PERIOD / 2.0);
    end
  end

  initial begin
    #1.7;
    forever begin
      clk_out = 1'b1;
      #(OUT_PERIOD / 2.0);
      clk_out = 1'b0;
      #(OUT_PERIOD / 2.0);
    end
  end

  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
  end

  function automatic logic [LANE_W-1:0] hit_word(input int sf);
    logic [LANE_W-1:0] word = '0;
    word[LANE_RANGE_LSB +: RANGE_W] = RANGE_W'($urandom);
    word[LANE_PIXEL_LSB +: PIXEL_W] = PIXEL_W'($urandom);
    word[LANE_KIND_LSB +: 2] = KIND_HIT;
    word[LANE_PARITY_BIT] = sf[0];
    return word;
  endfunction

  // shot end, kind 1 with a hit or kind 2 without
  function automatic logic [LANE_W-1:0] shot_word(input int sf, input bit with_hit);
    logic [LANE_W-1:0] word = with_hit ? hit_word(sf) : '0;
    word[LANE_KIND_LSB +: 2] = with_hit ? KIND_HIT_SHOT_END : KIND_SHOT_END;
    word[LANE_PARITY_BIT] = sf[0];
    return word;
  endfunction

  function automatic logic [LANE_W-1:0] end_word(input int sf);
    logic [LANE_W-1:0] word = '0;
    word[LANE_KIND_LSB +: 2] = KIND_SF_END;
    word[LANE_PARITY_BIT] = sf[0];
    return word;
  endfunction

  // Lanes that never wait: each clk_tdc cycle a lane offers a hit with the
  // given probability, or at exactly that rate when paced. Lane L ends each
  // sub-frame end_offset[L] cycles after lane 0, and in the same cycle as
  // lane 0 unless +end_spread is given. With +shot_cycles=N every lane
  // offers a shot end, kind 1 or 2 at random, in cycles N, 2N and so on of
  // each of its sub-frames, in place of the hit draw. A word offered while
  // tdc_ready was low at the edge is dropped and counted.
  always @(negedge clk_tdc) begin
    int sf;
    int local_cycle;
    bit last;
    bit final_end;
    if (running) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (tdc_valid[lane]) begin
          offered++;
          if (ready_seen[lane]) begin
            taken++;
            if (offered_hit[lane] && window_start > 0) begin
              hits_taken++;
            end
          end else begin
            dropped++;
            if (first_drop_cycle < 0) begin
              first_drop_cycle = core_cycles;
            end
          end
        end
      end
    end
    ready_seen = tdc_ready;
    tdc_valid = '0;
    offered_hit = '0;
    if (running && !done) begin
      final_end = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        bit go;
        bit shot;

        // lane's own sub-frame, 0 until its offset has passed
        local_cycle = tdc_cycle - end_offset[lane];
        if (local_cycle < 0) begin
          sf = 0;
          last = 1'b0;
        end else begin
          sf = local_cycle / frame_cycles;
          last = (local_cycle % frame_cycles) == frame_cycles - 1;
        end
        if (lane == LANES - 1) begin
          final_end = last;
        end

        shot = !last && local_cycle >= 0 && shot_cycles > 0
               && ((local_cycle % frame_cycles) + 1) % shot_cycles == 0;
        if (last) begin
          tdc_valid[lane] = 1'b1;
          tdc_data[LANE_W*lane +: LANE_W] = end_word(sf);
        end else if (shot) begin
          go = $urandom_range(1) == 1;
          tdc_valid[lane] = 1'b1;
          offered_hit[lane] = go;
          tdc_data[LANE_W*lane +: LANE_W] = shot_word(sf, go);
          if (go) begin
            lane_words[lane]++;
          end
        end else begin
          if (paced) begin
            pace[lane] += permille;
            go = pace[lane] >= 1000;
            if (go) begin
              pace[lane] -= 1000;
            end
          end else begin
            go = $urandom_range(999) < permille;
          end
          if (go) begin
            tdc_valid[lane] = 1'b1;
            offered_hit[lane] = 1'b1;
            tdc_data[LANE_W*lane +: LANE_W] = hit_word(sf);
            lane_words[lane]++;
          end
        end
      end
      tdc_cycle++;
      if (tdc_cycle == frame_cycles) begin
        window_start = core_cycles;
      end
      if (lane_words[0] >= words && final_end) begin
        done = 1'b1;
        window_end = core_cycles;
      end
    end
  end

  initial begin
    real rate;
    void'($value$plusargs("permille=%d", permille));
    void'($value$plusargs("words=%d", words));
    void'($value$plusargs("frame_cycles=%d", frame_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("end_spread=%d", end_spread));
    void'($value$plusargs("shot_cycles=%d", shot_cycles));
    if (shot_cycles < 0) begin
      $fatal(1, "shot_cycles %0d is negative", shot_cycles);
    end
    if (end_spread < 0) begin
      $fatal(1, "end_spread %0d is negative", end_spread);
    end
    paced = $test$plusargs("paced");
    void'($urandom(seed));
    for (int lane = 0; lane < LANES; lane++) begin
      lane_words[lane] = 0;
      pace[lane] = 37 * lane;
      end_offset[lane] = (2 * end_spread * lane + LANES - 1) / (2 * (LANES - 1));
    end
    $display("lanes offer %0d per mille of clk_tdc cycles (%s), sub-frames of %0d clk_tdc cycles, %0d hits per lane, seed %0d",
             permille, paced ? "paced" : "Bernoulli", frame_cycles, words, seed);
    $display("lane L ends its sub-frames round(%0d * L / %0d) clk_tdc cycles after lane 0", end_spread, LANES - 1);
    if (shot_cycles > 0) begin
      $display("every lane offers a shot end, kind 1 or 2 at random, every %0d clk_tdc cycles of its sub-frame",
               shot_cycles);
    end
    #50;
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    running = 1'b1;
    wait (done);
    repeat (50) @(negedge clk_tdc);
    running = 1'b0;
    // hits per core cycle from the end of the first sub-frame to the end of the last
    rate = real'(hits_taken) / real'(window_end - window_start);
    $display("offered %0d words, taken %0d, dropped %0d, first drop at core cycle %0d", offered, taken, dropped,
             first_drop_cycle);
    $display("FIGURE lane_rate_words_dropped %0d", dropped);
    $display("FIGURE lane_rate_events_per_cycle %0.3f", rate);
    $finish;
  end

endmodule
