`timescale 1ns / 1ps

// runs
//   +test=workload       sustained workload on lanes that never wait: events_per_cycle, lane_words_dropped,
//                        lane_wait_cycles
//   +test=lane_overload  lanes that never wait offered past the loss-free rate, every loss flagged and counted
//   +test=acquire        acquisition from cold, then case retire under two timings
//   +test=backpressure   marker-only lane, uneven quadrants, long stream stalls, saturated banks, hits past a
//                        hot bank
//   +test=registers      register access, rst_n in both clk_cfg phases, commit during traffic
//   +test=resets         stopped quadrant reset, reset at end markers, rst_tdc_n, rst_out_n
//   +test=resets_rst_n   quadrant resets, rst_n in mid-traffic
//   +test=lane_errors    corrupted and lost end markers
//   +test=stops          stop and restart of six domains, restart_cycles_max
//   +test=scan           a full round of the acquisition scan, passes beside busy banks
//   +test=lane_bound     the words a lane holds at a barrier held by a stopped clk_out, then drops past them
//   +test=restart        each domain's stop and each reset alone, one pass each, for the netlist run
//
// lanes that never wait offer the next hit in each clk_tdc cycle with probability +lane_rate (+overload_rate in the
// overloaded sub-frames of lane_overload), drawn from +seed, and end their shots together at fixed cycles
//
// design review cases
//   R1  workload, backpressure (saturate pass)
//   R2  backpressure (marker_only pass)
//   R3  backpressure (uneven pass)
//   R4  acquire (retire passes)
//   R5  registers (commit pass)
//   R6  resets (quadrants 0 and 1)
//   R7  lane_errors
//   R8  resets (rst_tdc_n, rst_out_n)
//   R9  registers (both rst_n releases)

module rte_tb;

  import rte_pkg::*;

  localparam int LANE_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 65536;
  localparam int REPORT_LINES = 20;
  localparam int RESTART_LIMIT = 8;
  localparam int READY_LIMIT = 4;
  localparam int SUSTAINED_HITS = 16400;
  localparam real SUSTAINED_RATE = 5.0;
  localparam real LANE_RATE = 0.78;
  // the lanes' peak rate: with urgent lanes granted first, four sub-frames at 0.95 can pass with no drop
  localparam real OVERLOAD_RATE = 1.0;
  localparam int OVERLOAD_FIRST_SF = 2;
  localparam int OVERLOAD_LAST_SF = 5;
  localparam int DARK_FIRST_SF = 3;
  localparam real TDC_PERIOD = 10.0;
  localparam real OUT_PERIOD = 13.333;
  // a saturated bank takes a hit in every cycle while no pass runs, and 9 of 10 while a pass runs; 8 of 9 is the
  // lower bound checked
  localparam real IDLE_BANK_RATE = 1.0;
  localparam real PASS_BANK_RATE = 8.0 / 9.0;
  // A lane held back by tdc_ready has at least 28 of its 32 words in its FIFO, because the read pointer reaches
  // tdc_ready through two synchronizer flops and a register, and its head takes at most one word per core cycle. A
  // lane held back at least once in every 28 core cycles has therefore never run dry.
  localparam int FULL_LANE_CYCLES = LANE_FIFO_DEPTH - 4;
  // The port learns of an entry freed in a lane FIFO two or three clk_tdc cycles later, as the read pointer crosses
  // its synchronizer, and a window counts whole hits, so a window's count may fall up to 3 hits short of the bank's.
  localparam int WINDOW_SHORT_HITS = 3;
  // a pass takes a bank cycle after at most nine busy ones, since the cycle after a forced read does not count, so
  // its 256 reads and 256 writes in a bank end within 5,120 cycles whatever the hits; 1,000 more cover the slot
  // evaluation, the scan, the merge and the stream
  localparam int PASS_LIMIT = 6120;
  // A probe lane's hit for the hot bank waits behind six or seven lanes that always ask for it, while its hits for
  // its own bank, which no other lane asks for, go past it. The lane then sends a word in every cycle and is held
  // only by its clk_tdc rate of 0.833 per core cycle. When a hit for the hot bank holds the others back, nine words
  // take 13 to 15 cycles (0.6 to 0.69). The bound leaves 4% for clock phases
  localparam real PASSING_RATE = 0.80;
  // words of a sub-frame that a lane takes while the barrier holds it
  localparam int HELD_WORDS = 33;
  // the words taken while the barrier holds a sub-frame, and a few more
  localparam int PASSING_SKIP = HELD_WORDS + 6;
  localparam int PASSING_FIRST_SF = 2;

  localparam int MODE_BASE = 0;
  localparam int MODE_COMMIT = 1;
  localparam int MODE_QUAD = 2;

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STALLS = 2;
  localparam int SINK_HOLD = 3;

  // design ports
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
  logic out_ready = 1'b0;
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
  logic [QUADS-1:0] quad_stop_req = '0;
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

  // clocks
  real core_period = 8.333;
  bit tdc_enable = 1'b1;
  bit out_enable = 1'b1;
  longint core_cycles = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.61;
    forever begin
      #(core_period / 2.0) clk_core = 1'b1;
      #(core_period / 2.0) clk_core = 1'b0;
    end
  end

  // clk_tdc and clk_out stop low after a whole cycle: a cleared enable holds back the next rising edge
  initial begin
    #2.93;
    forever begin
      #(TDC_PERIOD / 2.0);
      while (!tdc_enable) begin
        #(TDC_PERIOD / 2.0);
      end
      clk_tdc = 1'b1;
      #(TDC_PERIOD / 2.0);
      clk_tdc = 1'b0;
    end
  end

  initial begin
    #5.17;
    forever begin
      #(OUT_PERIOD / 2.0);
      while (!out_enable) begin
        #(OUT_PERIOD / 2.0);
      end
      clk_out = 1'b1;
      #(OUT_PERIOD / 2.0);
      clk_out = 1'b0;
    end
  end

  always @(posedge clk_core) core_cycles <= core_cycles + 1;

  // verdict
  string test_name = "workload";
  string case_root = "tests/cases";
  int errors = 0;
  int reported = 0;
  longint watchdog_cycles = 100000;

  function automatic void complain(input string text);
    errors++;
    if (reported < REPORT_LINES) begin
      $display("mismatch at %0d ns: %s", $time, text);
    end
    if (reported == REPORT_LINES) begin
      $display("further mismatches are not printed");
    end
    reported++;
  endfunction

  task automatic finish_bench();
    $display("%0d mismatches in test %s", errors, test_name);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk_core) begin
    if (core_cycles > watchdog_cycles) begin
      $display("watchdog: test %s still running after %0d core cycles", test_name, core_cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // case data
  logic [LANE_W-1:0] lane_load [LANE_DEPTH];
  logic [RESULT_W-1:0] expect_load [EXPECT_DEPTH];
  logic [31:0] length_load [LANES+1];
  logic [CFG_W:0] config_load [1];

  string case_name = "";
  int pass_subframes = 0;
  int pass_mode = MODE_BASE;
  int pass_quad = 0;
  longint pass_words = 0;
  string pass_label = "";
  logic [LANE_W-1:0] lane_words [LANES][$];
  logic [RESULT_W-1:0] base_words [$];
  logic [RESULT_W-1:0] variant_words [$];
  logic [CFG_W-1:0] case_config [$];
  int lane_sf_start [LANES][$];
  int sf_longest [$];
  int case_subframes = 0;
  int case_inferred = 0;
  longint sf_hits [int];
  bit [QUADS-1:0] sf_lit [int];

  function automatic string case_file(input string name);
    return {case_root, "/", case_name, "/", name};
  endfunction

  task automatic load_case(input string name);
    case_name = name;
    for (int i = 0; i <= LANES; i++) begin
      length_load[i] = '0;
    end
    $readmemh(case_file("lengths.hex"), length_load);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_words[lane].delete();
      if (length_load[lane] > LANE_DEPTH) begin
        complain($sformatf("case %s lane %0d holds %0d words, over the bench's %0d", name, lane, length_load[lane], LANE_DEPTH));
      end else if (length_load[lane] > 0) begin
        $readmemh(case_file($sformatf("lane%0d.hex", lane)), lane_load, 0, length_load[lane] - 1);
        for (int k = 0; k < length_load[lane]; k++) begin
          lane_words[lane].push_back(lane_load[k]);
        end
      end
    end
    base_words.delete();
    if (length_load[LANES] > EXPECT_DEPTH) begin
      complain($sformatf("case %s expects %0d words, over the bench's %0d", name, length_load[LANES], EXPECT_DEPTH));
    end else if (length_load[LANES] > 0) begin
      $readmemh(case_file("expect.hex"), expect_load, 0, length_load[LANES] - 1);
      for (int k = 0; k < length_load[LANES]; k++) begin
        base_words.push_back(expect_load[k]);
      end
    end
    config_load[0] = '1;
    $readmemh(case_file("config.hex"), config_load, 0, 0);
    case_config.delete();
    if (!config_load[0][CFG_W]) begin
      case_config.push_back(config_load[0][CFG_W-1:0]);
    end
    case_subframes = count_trailers(base_words);
    if (case_subframes == 0 || case_config.size() == 0) begin
      complain($sformatf("case %s has no expected trailer or no configuration", name));
    end
    $display("case %s: %0d sub-frames, %0d expected words, lane words %0d %0d %0d %0d %0d %0d %0d %0d", name,
             case_subframes, base_words.size(), lane_words[0].size(), lane_words[1].size(), lane_words[2].size(),
             lane_words[3].size(), lane_words[4].size(), lane_words[5].size(), lane_words[6].size(), lane_words[7].size());
  endtask

  task automatic load_variant(input string variant);
    logic [31:0] count_load [1];
    count_load[0] = '0;
    variant_words.delete();
    $display("case %s: variant %s", case_name, variant);
    $readmemh(case_file({"lengths_", variant, ".hex"}), count_load);
    if (count_load[0] == 0 || count_load[0] > EXPECT_DEPTH) begin
      complain($sformatf("variant %s of case %s has %0d words", variant, case_name, count_load[0]));
      return;
    end
    $readmemh(case_file({"expect_", variant, ".hex"}), expect_load, 0, count_load[0] - 1);
    for (int k = 0; k < count_load[0]; k++) begin
      variant_words.push_back(expect_load[k]);
    end
  endtask

  function automatic int count_trailers(input logic [RESULT_W-1:0] words [$]);
    int count = 0;
    foreach (words[k]) begin
      if (words[k][63:62] == TYPE_TRAILER) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit is_hit(input logic [LANE_W-1:0] word);
    return word[LANE_KIND_LSB+:2] == KIND_HIT || word[LANE_KIND_LSB+:2] == KIND_HIT_SHOT_END;
  endfunction

  // sub-frame boundaries of each lane, following the design's own rule for a lost end marker
  function automatic void index_lanes(input int subframes);
    case_inferred = 0;
    sf_hits.delete();
    sf_lit.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      int sf = 0;
      bit parity = 1'b0;
      lane_sf_start[lane].delete();
      lane_sf_start[lane].push_back(0);
      for (int k = 0; k < lane_words[lane].size(); k++) begin
        logic [LANE_W-1:0] word = lane_words[lane][k];
        if (word[LANE_PARITY_BIT] != parity) begin
          sf++;
          parity = word[LANE_PARITY_BIT];
          lane_sf_start[lane].push_back(k);
          if (sf < subframes) begin
            case_inferred++;
          end
        end
        if (sf >= subframes) begin
          break;
        end
        if (is_hit(word)) begin
          logic [PIXEL_W-1:0] pixel = word[LANE_PIXEL_LSB+:PIXEL_W];
          sf_hits[sf] = sf_hits.exists(sf) ? sf_hits[sf] + 1 : 1;
          if (!sf_lit.exists(sf)) begin
            sf_lit[sf] = '0;
          end
          sf_lit[sf][{pixel[10], pixel[5]}] = 1'b1;
        end
        if (word[LANE_KIND_LSB+:2] == KIND_SF_END) begin
          sf++;
          parity = ~parity;
          lane_sf_start[lane].push_back(k + 1);
        end
      end
      while (lane_sf_start[lane].size() <= subframes) begin
        lane_sf_start[lane].push_back(lane_words[lane].size());
      end
    end
    sf_longest.delete();
    for (int sf = 0; sf < subframes; sf++) begin
      int longest = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_sf_start[lane][sf + 1] - lane_sf_start[lane][sf] > longest) begin
          longest = lane_sf_start[lane][sf + 1] - lane_sf_start[lane][sf];
        end
      end
      sf_longest.push_back(longest);
    end
  endfunction

  // lanes
  int lane_pos [LANES] = '{default: 0};
  int lane_stop [LANES] = '{default: 0};
  int lane_sf [LANES] = '{default: 0};
  bit lane_parity [LANES] = '{default: 1'b0};
  bit lane_active = 1'b0;
  bit lane_honour = 1'b1;
  int lane_honour_sf = 0;
  int lane_percent = 100;
  bit lane_even = 1'b0;
  int lane_credit [LANES] = '{default: 0};
  bit [LANES-1:0] lane_hold = '0;
  bit [LANES-1:0] lane_resume = '0;
  bit [LANES-1:0] lane_force = '0;
  bit [LANES-1:0] lane_junk_now = '0;
  bit lane_junk_on_stall = 1'b0;
  logic [LANES-1:0] ready_seen = '0;
  bit port_reset_seen = 1'b0;
  bit [LANES-1:0] lane_released = '0;
  bit [LANES-1:0] drive_junk = '0;
  bit [LANES-1:0] drop_pending = '0;
  bit [LANES-1:0] drop_pending_unknown = '0;
  int drop_count = 0;
  int drops_unknown = 0;
  int junk_dropped = 0;
  bit [LANES-1:0] drop_flags [int];
  bit [LANES-1:0] drop_unknown [int];
  longint lane_accepted = 0;
  int lane_last_accept_cycle [LANES] = '{default: 0};
  longint marker_cycle [int];

  // Lanes that never wait replay words dealt out by time at the start of the pass: each offers the next hit of the
  // sub-frame with probability lane_rate in each clk_tdc cycle (sf_rate for the sub-frames that it names, scaled by
  // the share of quadrants that a sub-frame lights), and every lane ends each shot at the same cycle, as the
  // sensor's shots end on all lanes together.
  localparam int SHOTS = 8;
  localparam real POOL_SHARE = 0.975;

  bit lane_random = 1'b0;
  real lane_rate = LANE_RATE;
  real sf_rate [int];
  int lane_seed = 1;
  int unsigned lane_state [LANES];
  int lane_time [LANES][$];
  longint lane_cycle = 0;
  int pool_short = 0;
  int dealt_shortest = 0;
  int dealt_longest = 0;
  bit drops_allowed = 1'b0;

  // port counts of the pass, and the clk_tdc cycles in which a lane held back a word that was due
  longint words_offered = 0;
  longint words_taken = 0;
  longint words_dropped = 0;
  longint words_reset_lost = 0;
  longint wait_cycles = 0;
  int taken_inferred = 0;
  logic [LANE_W:0] taken_words [LANES][$];

  real window_first_ns = 0.0;
  real window_last_ns = 0.0;
  longint window_hits = 0;
  bit window_all = 1'b0;
  int window_from_sf = -1;
  int window_to_sf = -1;
  longint bank_hits [BANKS] = '{default: 0};
  bit record_accepts = 1'b0;
  real accept_ns [LANES][int];
  real held_ns [LANES][$];

  function automatic bit tdc_port_reset();
    return !rst_tdc_n || !rst_n;
  endfunction

  function automatic bit in_window(input int sf);
    if (window_all) begin
      return 1'b1;
    end
    if (window_from_sf >= 0) begin
      return sf >= window_from_sf && sf <= window_to_sf;
    end
    return sf_hits.exists(sf) && sf_hits[sf] >= SUSTAINED_HITS;
  endfunction

  // a word taken at the port, with the drop flag that it carries by the port's rule
  function automatic void lane_take(input int lane);
    logic [LANE_W-1:0] word = lane_words[lane][lane_pos[lane]];
    bit flagged = drop_pending[lane];
    int sf;
    if (word[LANE_PARITY_BIT] != lane_parity[lane]) begin
      if (lane_sf[lane] < pass_subframes) begin
        taken_inferred++;
      end
      lane_sf[lane]++;
      lane_parity[lane] = word[LANE_PARITY_BIT];
    end
    sf = lane_sf[lane];
    if (flagged) begin
      drop_count++;
      if (!drop_flags.exists(sf)) begin
        drop_flags[sf] = '0;
      end
      drop_flags[sf][lane] = 1'b1;
    end else if (drop_pending_unknown[lane]) begin
      drops_unknown++;
      if (!drop_unknown.exists(sf)) begin
        drop_unknown[sf] = '0;
      end
      drop_unknown[sf][lane] = 1'b1;
    end
    drop_pending[lane] = 1'b0;
    drop_pending_unknown[lane] = 1'b0;
    taken_words[lane].push_back({flagged, word});
    words_taken++;
    if (is_hit(word)) begin
      logic [PIXEL_W-1:0] pixel = word[LANE_PIXEL_LSB+:PIXEL_W];
      int bank = {pixel[10], pixel[5], pixel[0]};
      bank_hits[bank]++;
      if (in_window(sf)) begin
        real accept_ns = $realtime - TDC_PERIOD / 2.0;
        if (window_hits == 0) begin
          window_first_ns = accept_ns;
        end
        window_last_ns = accept_ns;
        window_hits++;
      end
    end
    if (record_accepts) begin
      accept_ns[lane][lane_pos[lane]] = $realtime - TDC_PERIOD / 2.0;
    end
    if (word[LANE_KIND_LSB+:2] == KIND_SF_END) begin
      if (!marker_cycle.exists(sf) || marker_cycle[sf] < core_cycles) begin
        marker_cycle[sf] = core_cycles;
      end
      lane_sf[lane]++;
      lane_parity[lane] = ~lane_parity[lane];
    end
    lane_pos[lane]++;
    lane_accepted++;
    lane_last_accept_cycle[lane] = int'(core_cycles);
  endfunction

  // A word offered with tdc_ready low. While the lane port is in reset it sets no drop flag. Whether one offered
  // between the release and the first tdc_ready does is left open, so the flag of the lane's next word is not judged.
  function automatic void lane_miss(input int lane);
    if (port_reset_seen) begin
      words_reset_lost++;
    end else if (!lane_released[lane]) begin
      words_reset_lost++;
      drop_pending_unknown[lane] = 1'b1;
    end else begin
      words_dropped++;
      drop_pending[lane] = 1'b1;
      if (!drops_allowed) begin
        complain($sformatf("lane %0d: word %0d dropped, tdc_ready low", lane, lane_pos[lane]));
      end
    end
    lane_pos[lane]++;
  endfunction

  // a junk marker is offered only with tdc_ready low, and inside a sub-frame
  function automatic void lane_mark_drop(input int lane);
    if (port_reset_seen) begin
      return;
    end
    junk_dropped++;
    if (lane_released[lane]) begin
      drop_pending[lane] = 1'b1;
    end else begin
      drop_pending_unknown[lane] = 1'b1;
    end
  endfunction

  // evenly paced lanes keep sub-frames in step, as the sensor's frames do: the lane with the most words in a
  // sub-frame runs at lane_percent and the others in proportion, in words per thousand clk_tdc cycles
  function automatic int lane_rate_even(input int lane);
    int sf = lane_sf[lane];
    if (sf >= sf_longest.size()) begin
      return lane_percent * 10;
    end
    return lane_percent * 10 * (lane_sf_start[lane][sf + 1] - lane_sf_start[lane][sf]) / sf_longest[sf];
  endfunction

  // xorshift, one state per lane, so that every pass of a seed offers the same words in the same cycles
  function automatic bit lane_draw(input int lane, input real chance);
    int unsigned state = lane_state[lane];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    lane_state[lane] = state;
    return real'(state) < chance * 4294967296.0;
  endfunction

  function automatic void seed_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_state[lane] = 32'(lane_seed) * 32'h9E37_79B9 + 32'(lane + 1) * 32'h85EB_CA6B;
      if (lane_state[lane] == 0) begin
        lane_state[lane] = 32'(lane + 1);
      end
    end
  endfunction

  function automatic logic [LANE_W-1:0] marker_word(input int sf, input logic [1:0] kind);
    logic [LANE_W-1:0] word = '0;
    word[LANE_PARITY_BIT] = sf[0];
    word[LANE_KIND_LSB+:2] = kind;
    return word;
  endfunction

  // A dark quadrant sends no hits, so its sub-frame lasts as long as a lit one at a lower word rate. Each sub-frame
  // uses POOL_SHARE of the case's hits on average, so that a lane never runs short of them.
  function automatic void deal_lanes();
    logic [LANE_W-1:0] words [LANES][$];
    int start = 0;
    pool_short = 0;
    dealt_shortest = 0;
    dealt_longest = 0;
    for (int sf = 0; sf < pass_subframes; sf++) begin
      logic [LANE_W-1:0] pool [$];
      int used = 0;
      int longest = 0;
      real rate = sf_rate.exists(sf) ? sf_rate[sf] : lane_rate;
      int duration;
      if (sf_lit.exists(sf)) begin
        rate = rate * real'($countones(sf_lit[sf])) / real'(QUADS);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_sf_start[lane][sf + 1] - lane_sf_start[lane][sf] > longest) begin
          longest = lane_sf_start[lane][sf + 1] - lane_sf_start[lane][sf];
        end
      end
      for (int k = 0; k < longest; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_sf_start[lane][sf] + k < lane_sf_start[lane][sf + 1]) begin
            logic [LANE_W-1:0] word = lane_words[lane][lane_sf_start[lane][sf] + k];
            if (is_hit(word)) begin
              word[LANE_KIND_LSB+:2] = KIND_HIT;
              pool.push_back(word);
            end
          end
        end
      end
      duration = int'(real'(pool.size()) * POOL_SHARE / (real'(LANES) * rate));
      if (duration < SHOTS) begin
        duration = SHOTS;
      end
      if (dealt_shortest == 0 || duration < dealt_shortest) begin
        dealt_shortest = duration;
      end
      if (duration > dealt_longest) begin
        dealt_longest = duration;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int shot = 0;
        for (int cycle = 0; cycle < duration; cycle++) begin
          bit draw = lane_draw(lane, rate);
          if (cycle == (shot + 1) * duration / SHOTS - 1) begin
            if (shot == SHOTS - 1) begin
              words[lane].push_back(marker_word(sf, KIND_SF_END));
            end else if (draw && used < pool.size()) begin
              logic [LANE_W-1:0] word = pool[used];
              word[LANE_KIND_LSB+:2] = KIND_HIT_SHOT_END;
              words[lane].push_back(word);
              used++;
            end else begin
              words[lane].push_back(marker_word(sf, KIND_SHOT_END));
            end
            lane_time[lane].push_back(start + cycle);
            shot++;
          end else if (draw && used < pool.size()) begin
            words[lane].push_back(pool[used]);
            lane_time[lane].push_back(start + cycle);
            used++;
          end else if (draw) begin
            pool_short++;
          end
        end
      end
      start += duration;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_words[lane] = words[lane];
    end
  endfunction

  // Each lane carries the hits of one bank, the lanes shared evenly among the banks that a sub-frame uses, so that no
  // hit waits at a lane head behind a hit for another bank. Every lane keeps eight shots per sub-frame.
  bit lane_by_bank = 1'b0;

  function automatic void deal_by_bank();
    logic [LANE_W-1:0] words [LANES][$];
    for (int sf = 0; sf < pass_subframes; sf++) begin
      logic [LANE_W-1:0] pool [BANKS][$];
      logic [LANE_W-1:0] share [LANES][$];
      int used [$];
      for (int lane = 0; lane < LANES; lane++) begin
        for (int k = lane_sf_start[lane][sf]; k < lane_sf_start[lane][sf + 1]; k++) begin
          logic [LANE_W-1:0] word = lane_words[lane][k];
          if (is_hit(word)) begin
            word[LANE_KIND_LSB+:2] = KIND_HIT;
            pool[word_bank(word)].push_back(word);
          end
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (pool[bank].size() > 0) begin
          used.push_back(bank);
        end
      end
      foreach (used[u]) begin
        int first = u * LANES / used.size();
        int lanes = (u + 1) * LANES / used.size() - first;
        foreach (pool[used[u]][k]) begin
          share[first + k % lanes].push_back(pool[used[u]][k]);
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int count = share[lane].size();
        for (int shot = 0; shot < SHOTS; shot++) begin
          int from = shot * count / SHOTS;
          int to = (shot + 1) * count / SHOTS;
          for (int k = from; k < to; k++) begin
            logic [LANE_W-1:0] word = share[lane][k];
            if (k == to - 1 && shot < SHOTS - 1) begin
              word[LANE_KIND_LSB+:2] = KIND_HIT_SHOT_END;
            end
            words[lane].push_back(word);
          end
          if (shot == SHOTS - 1) begin
            words[lane].push_back(marker_word(sf, KIND_SF_END));
          end else if (to == from) begin
            words[lane].push_back(marker_word(sf, KIND_SHOT_END));
          end
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_words[lane] = words[lane];
    end
  endfunction

  function automatic logic [LANE_W-1:0] junk_word(input int lane);
    logic [LANE_W-1:0] word = '0;
    word[LANE_PARITY_BIT] = lane_parity[lane];
    word[LANE_KIND_LSB+:2] = KIND_SHOT_END;
    return word;
  endfunction

  // a junk marker is offered only inside a sub-frame, so that its drop flag belongs to the lane's current one
  function automatic bit junk_fits(input int lane);
    return lane_pos[lane] > 0 && lane_pos[lane] < lane_stop[lane]
           && lane_words[lane][lane_pos[lane]][LANE_PARITY_BIT] == lane_parity[lane]
           && lane_words[lane][lane_pos[lane] - 1][LANE_KIND_LSB+:2] != KIND_SF_END;
  endfunction

  always @(negedge clk_tdc) begin
    // outcome of the edge just passed
    for (int lane = 0; lane < LANES; lane++) begin
      if (tdc_valid[lane]) begin
        words_offered++;
        if (drive_junk[lane]) begin
          if (ready_seen[lane]) begin
            complain($sformatf("lane %0d: junk marker offered while tdc_ready was high", lane));
          end else begin
            lane_mark_drop(lane);
          end
        end else if (ready_seen[lane]) begin
          lane_take(lane);
        end else begin
          lane_miss(lane);
        end
      end
    end

    // a reset of the lane port clears the drop flags pending at its assertion
    ready_seen = tdc_ready;
    if (tdc_port_reset()) begin
      if (!port_reset_seen) begin
        drop_pending = '0;
      end
      lane_released = '0;
    end else begin
      lane_released |= ready_seen;
    end
    port_reset_seen = tdc_port_reset();
    if (port_reset_seen && tdc_ready != '0) begin
      complain($sformatf("tdc_ready %b during a lane port reset", tdc_ready));
    end

    // next words
    for (int lane = 0; lane < LANES; lane++) begin
      bit go;
      bit junk;
      go = 1'b0;
      junk = 1'b0;
      if (lane_resume[lane] && ready_seen[lane]) begin
        lane_resume[lane] = 1'b0;
        lane_hold[lane] = 1'b0;
        lane_force[lane] = 1'b1;
      end
      if (lane_active && lane_hold[lane] && lane_pos[lane] < lane_stop[lane]
          && (!lane_random || lane_time[lane][lane_pos[lane]] <= lane_cycle)) begin
        wait_cycles++;
      end
      if (lane_active && !lane_hold[lane] && lane_pos[lane] < lane_stop[lane]) begin
        if (lane_random) begin
          go = lane_force[lane] || lane_time[lane][lane_pos[lane]] <= lane_cycle;
        end else if (lane_even) begin
          lane_credit[lane] += lane_rate_even(lane);
          go = lane_force[lane] || lane_credit[lane] >= 1000;
          if (go && lane_credit[lane] >= 1000) begin
            lane_credit[lane] -= 1000;
          end
        end else begin
          go = lane_force[lane] || lane_percent >= 100 || $urandom_range(99) < lane_percent;
        end
        if ((lane_honour || lane_sf[lane] < lane_honour_sf) && !ready_seen[lane]) begin
          if (go) begin
            wait_cycles++;
            if (record_accepts) begin
              held_ns[lane].push_back($realtime + TDC_PERIOD / 2.0);
            end
          end
          go = 1'b0;
          junk = lane_junk_on_stall && junk_fits(lane) && $urandom_range(7) == 0;
        end
      end
      if (lane_active && lane_junk_now[lane] && junk_fits(lane)) begin
        go = 1'b0;
        junk = 1'b1;
      end
      if (go) begin
        lane_force[lane] = 1'b0;
      end
      drive_junk[lane] = junk;
      tdc_valid[lane] = go || junk;
      if (junk) begin
        tdc_data[lane*LANE_W+:LANE_W] = junk_word(lane);
      end else if (go) begin
        tdc_data[lane*LANE_W+:LANE_W] = lane_words[lane][lane_pos[lane]];
      end else begin
        tdc_data[lane*LANE_W+:LANE_W] = '0;
      end
    end
    if (lane_active) begin
      lane_cycle++;
    end
  end

  function automatic bit lanes_done();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_pos[lane] < lane_stop[lane]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // stream sink
  bit sink_active = 1'b0;
  int sink_mode = SINK_ALWAYS;
  int sink_percent = 100;
  int sink_stall_min = 50;
  int sink_stall_max = 500;
  int sink_run_min = 20;
  int sink_run_max = 200;
  int sink_count = 0;
  bit sink_stalling = 1'b0;
  bit sink_seen_valid = 1'b0;
  logic [RESULT_W-1:0] sink_seen_data = '0;
  logic [RESULT_W-1:0] got_words [$];
  int got_trailers = 0;
  longint trailer_cycle [int];
  real trailer_ns [int];
  bit show_trailers = 1'b0;

  function automatic bit out_port_reset();
    return !rst_out_n || !rst_n;
  endfunction

  function automatic void sink_take(input logic [RESULT_W-1:0] word);
    got_words.push_back(word);
    if (word[63:62] == TYPE_TRAILER) begin
      trailer_cycle[got_trailers] = core_cycles;
      trailer_ns[got_trailers] = $realtime;
      got_trailers++;
      if (show_trailers) begin
        $display("trailer %016h at %0d ns, lanes at %0d %0d %0d %0d %0d %0d %0d %0d", word, $time, lane_pos[0], lane_pos[1],
                 lane_pos[2], lane_pos[3], lane_pos[4], lane_pos[5], lane_pos[6], lane_pos[7]);
      end
    end else if (word[63:62] != TYPE_RESULT) begin
      complain($sformatf("stream word %016h of type %b", word, word[63:62]));
    end
  endfunction

  function automatic bit sink_choose();
    case (sink_mode)
      SINK_ALWAYS: return 1'b1;
      SINK_RANDOM: return $urandom_range(99) < sink_percent;
      SINK_STALLS: begin
        if (sink_count == 0) begin
          sink_stalling = !sink_stalling;
          sink_count = sink_stalling ? $urandom_range(sink_stall_max, sink_stall_min)
                                     : $urandom_range(sink_run_max, sink_run_min);
        end
        sink_count--;
        return !sink_stalling;
      end
      default: return 1'b0;
    endcase
  endfunction

  always @(negedge clk_out) begin
    // a reset asserted after the edge does not undo its transfer
    if (sink_active) begin
      if (sink_seen_valid && out_ready) begin
        sink_take(sink_seen_data);
      end else if (sink_seen_valid && !out_port_reset() && (!out_valid || out_data !== sink_seen_data)) begin
        complain($sformatf("out_valid word %016h withdrawn before its transfer", sink_seen_data));
      end
    end
    if (out_port_reset() && out_valid) begin
      complain("out_valid high during a stream port reset");
    end
    sink_seen_valid = out_valid && !out_port_reset();
    sink_seen_data = out_data;
    out_ready = sink_active && sink_choose();
  end

  // AXI4-Lite master on clk_core, stepping at the clk_cfg edges that cfg_phase announces
  logic seen_awready = 1'b0;
  logic seen_wready = 1'b0;
  logic seen_bvalid = 1'b0;
  logic [1:0] seen_bresp = '0;
  logic seen_arready = 1'b0;
  logic seen_rvalid = 1'b0;
  logic [1:0] seen_rresp = '0;
  logic [31:0] seen_rdata = '0;
  longint cfg_edge_cycle = 0;
  longint aw_edge = 0;
  longint ar_edge = 0;
  int generation = 0;
  logic [1:0] response_unused = '0;

  task automatic cfg_edge();
    int waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      if (waited == 16) begin
        complain("cfg_phase does not toggle");
      end
    end while (cfg_phase !== 1'b1);
    seen_awready = s_axi_awready;
    seen_wready = s_axi_wready;
    seen_bvalid = s_axi_bvalid;
    seen_bresp = s_axi_bresp;
    seen_arready = s_axi_arready;
    seen_rvalid = s_axi_rvalid;
    seen_rresp = s_axi_rresp;
    seen_rdata = s_axi_rdata;
    @(negedge clk_core);
    cfg_edge_cycle = core_cycles;
  endtask

  // write and read channels each run in a process of their own, so that callers stay small
  int response_delay = 0;
  bit write_request = 1'b0;
  bit write_done = 1'b0;
  logic [7:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  int write_aw_delay = 0;
  int write_w_delay = 0;
  int write_b_delay = 0;
  logic [1:0] write_response = '0;

  initial begin
    forever begin
      bit aw_done;
      bit w_done;
      bit b_done;
      bit b_waiting;
      int edges;
      wait (write_request);
      aw_done = 1'b0;
      w_done = 1'b0;
      b_done = 1'b0;
      b_waiting = 1'b0;
      edges = 0;
      write_response = 2'b11;
      cfg_edge();
      s_axi_bready = write_b_delay == 0;
      while (!b_done && edges < 64) begin
        if (!aw_done && !s_axi_awvalid && edges >= write_aw_delay) begin
          s_axi_awaddr = write_address;
          s_axi_awvalid = 1'b1;
        end
        if (!w_done && !s_axi_wvalid && edges >= write_w_delay) begin
          s_axi_wdata = write_data;
          s_axi_wstrb = write_strobe;
          s_axi_wvalid = 1'b1;
        end
        cfg_edge();
        edges++;
        if (b_waiting && (!seen_bvalid || seen_bresp != write_response)) begin
          complain($sformatf("write response to %02h withdrawn or changed before bready", write_address));
        end
        if (seen_bvalid && !(aw_done && w_done) && !b_waiting) begin
          complain($sformatf("write response before the write to %02h was taken", write_address));
        end
        if (seen_bvalid && s_axi_bready) begin
          write_response = seen_bresp;
          b_done = 1'b1;
        end else if (seen_bvalid) begin
          write_response = seen_bresp;
          b_waiting = 1'b1;
        end
        if (edges >= write_b_delay) begin
          s_axi_bready = 1'b1;
        end
        if (s_axi_awvalid && seen_awready) begin
          aw_done = 1'b1;
          aw_edge = cfg_edge_cycle;
          s_axi_awvalid = 1'b0;
        end
        if (s_axi_wvalid && seen_wready) begin
          w_done = 1'b1;
          s_axi_wvalid = 1'b0;
        end
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      if (!b_done) begin
        complain($sformatf("write to %02h got no response", write_address));
      end
      write_done = 1'b1;
      wait (!write_request);
      write_done = 1'b0;
    end
  end

  task automatic axi_write_timed(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int aw_delay, input int w_delay, output logic [1:0] response);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_aw_delay = aw_delay;
    write_w_delay = w_delay;
    write_b_delay = response_delay;
    write_request = 1'b1;
    wait (write_done);
    response = write_response;
    write_request = 1'b0;
    wait (!write_done);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write_timed(address, data, 4'b1111, 0, 0, response);
    if (response != 2'b00) begin
      complain($sformatf("write to %02h answered %b", address, response));
    end
  endtask

  bit read_request = 1'b0;
  bit read_done = 1'b0;
  logic [7:0] read_address = '0;
  logic [31:0] read_data = '0;
  logic [1:0] read_response = '0;

  initial begin
    forever begin
      bit ar_done;
      bit r_done;
      bit r_waiting;
      int edges;
      wait (read_request);
      ar_done = 1'b0;
      r_done = 1'b0;
      r_waiting = 1'b0;
      edges = 0;
      read_data = '0;
      read_response = 2'b11;
      cfg_edge();
      s_axi_araddr = read_address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = response_delay == 0;
      while (!r_done && edges < 64) begin
        cfg_edge();
        edges++;
        if (r_waiting && (!seen_rvalid || seen_rdata !== read_data || seen_rresp != read_response)) begin
          complain($sformatf("read data of %02h withdrawn or changed before rready", read_address));
        end
        if (seen_rvalid && !ar_done && !r_waiting) begin
          complain($sformatf("read data before the read of %02h was taken", read_address));
        end
        if (seen_rvalid) begin
          read_data = seen_rdata;
          read_response = seen_rresp;
          r_done = s_axi_rready;
          r_waiting = !s_axi_rready;
        end
        if (edges >= response_delay) begin
          s_axi_rready = 1'b1;
        end
        if (s_axi_arvalid && seen_arready) begin
          ar_done = 1'b1;
          ar_edge = cfg_edge_cycle;
          s_axi_arvalid = 1'b0;
        end
      end
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      if (!r_done) begin
        complain($sformatf("read of %02h got no data", read_address));
      end
      read_done = 1'b1;
      wait (!read_request);
      read_done = 1'b0;
    end
  end

  task automatic axi_read_resp(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    read_address = address;
    read_request = 1'b1;
    wait (read_done);
    data = read_data;
    response = read_response;
    read_request = 1'b0;
    wait (!read_done);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read_resp(address, data, response);
    if (response != 2'b00) begin
      complain($sformatf("read of %02h answered %b", address, response));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== value) begin
      complain($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, value));
    end
  endtask

  function automatic logic [31:0] config_field(input logic [CFG_W-1:0] set, input int index);
    case (index)
      0: return 32'(set[CFG_GATE_WIDTH_LSB+:8]);
      1: return 32'(set[CFG_BG_SCALE_LSB+:8]);
      2: return 32'(set[CFG_GAIN_LSB+:4]);
      3: return 32'(set[CFG_TRACK_MIN_LSB+:7]);
      4: return 32'(set[CFG_MISS_LIMIT_LSB+:4]);
      default: return 32'(set[CFG_ACQ_THRESH_LSB+:8]);
    endcase
  endfunction

  function automatic logic [7:0] config_address(input int index);
    case (index)
      0: return REG_GATE_WIDTH;
      1: return REG_BG_SCALE;
      2: return REG_GAIN;
      3: return REG_TRACK_MIN;
      4: return REG_MISS_LIMIT;
      default: return REG_ACQ_THRESH;
    endcase
  endfunction

  task automatic write_pending(input logic [CFG_W-1:0] set);
    for (int index = 0; index < 6; index++) begin
      axi_write(config_address(index), config_field(set, index));
    end
  endtask

  task automatic commit();
    axi_write(REG_COMMIT, 32'd1);
    generation = (generation + 1) % 4;
  endtask

  // without traffic a commit stays busy, since each parity loads with the first word of its next sub-frame
  task automatic expect_commit_pending();
    logic [31:0] status;
    axi_read(REG_STATUS, status);
    if (!status[0] || status[5:4] != generation[1:0]) begin
      complain($sformatf("STATUS %08h after a commit without traffic, expected busy and generation %0d", status,
                         generation));
    end
  endtask

  task automatic wait_commit_loaded(input int tries);
    logic [31:0] status;
    int count = 0;
    do begin
      axi_read(REG_STATUS, status);
      count++;
    end while (status[0] && count < tries);
    if (status[0]) begin
      complain($sformatf("STATUS.commit_busy still set after %0d reads", count));
    end
    if (status[5:4] != generation[1:0]) begin
      complain($sformatf("STATUS generation %0d, expected %0d", status[5:4], generation));
    end
    $display("commit loaded after %0d STATUS reads", count);
  endtask

  // resets
  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic quarter_core();
    @(posedge clk_core);
    #(core_period / 4.0);
  endtask

  task automatic clear_lanes();
    lane_active = 1'b0;
    lane_hold = '0;
    lane_resume = '0;
    lane_force = '0;
    lane_junk_now = '0;
    @(negedge clk_tdc);
    @(negedge clk_tdc);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_credit[lane] = lane * 120;
      lane_pos[lane] = 0;
      lane_stop[lane] = 0;
      lane_sf[lane] = 0;
      lane_parity[lane] = 1'b0;
      lane_last_accept_cycle[lane] = 0;
      accept_ns[lane].delete();
      held_ns[lane].delete();
      taken_words[lane].delete();
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_hits[bank] = 0;
    end
    drop_pending = '0;
    drop_pending_unknown = '0;
    drop_count = 0;
    drops_unknown = 0;
    junk_dropped = 0;
    drop_flags.delete();
    drop_unknown.delete();
    marker_cycle.delete();
    window_hits = 0;
    words_offered = 0;
    words_taken = 0;
    words_dropped = 0;
    words_reset_lost = 0;
    wait_cycles = 0;
    taken_inferred = 0;
  endtask

  // lane modes
  task automatic lanes_never_wait(input real rate);
    lane_honour = 1'b0;
    lane_honour_sf = 0;
    lane_even = 1'b0;
    lane_random = 1'b1;
    lane_rate = rate;
    sf_rate.delete();
  endtask

  task automatic lanes_wait();
    lane_honour = 1'b1;
    lane_honour_sf = 0;
    lane_random = 1'b0;
    sf_rate.delete();
  endtask

  task automatic clear_stream();
    got_words.delete();
    got_trailers = 0;
    trailer_cycle.delete();
    trailer_ns.delete();
  endtask

  // the AXI read and the write are offered at the master's first enabled edge after the release
  task automatic first_access();
    logic [31:0] data;
    logic [1:0] response;
    longint first_edge;
    cfg_edge();
    first_edge = cfg_edge_cycle;
    fork
      axi_read_resp(REG_ID, data, response);
      axi_write_timed(REG_GATE_WIDTH, 32'(RESET_GATE_WIDTH), 4'b1111, 0, 0, response);
    join
    if (data !== ID_VALUE) begin
      complain($sformatf("first read after rst_n returns %08h", data));
    end
    if ((ar_edge - first_edge) / 2 > READY_LIMIT || (aw_edge - first_edge) / 2 > READY_LIMIT) begin
      complain($sformatf("first read taken at clk_cfg edge %0d, write at %0d after the first", (ar_edge - first_edge) / 2,
                         (aw_edge - first_edge) / 2));
    end
    $display("first access after rst_n: read taken at clk_cfg edge %0d, write at %0d after the first",
             (ar_edge - first_edge) / 2, (aw_edge - first_edge) / 2);
  endtask

  // every reset asserted together, rst_n released at a chosen core cycle parity
  task automatic reset_engine_body(input bit odd_release);
    longint release_cycle;
    longint phase_cycle;
    lane_active = 1'b0;
    sink_active = 1'b0;
    quarter_core();
    rst_n = 1'b0;
    rst_quad_n = '0;
    rst_tdc_n = 1'b0;
    rst_out_n = 1'b0;
    quad_stop_req = '0;
    tdc_enable = 1'b1;
    out_enable = 1'b1;
    core_wait(16);
    if (tdc_ready !== '0 || out_valid !== 1'b0 || s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 ||
        s_axi_arready !== 1'b0) begin
      complain($sformatf("ready outputs during rst_n: tdc_ready %b out_valid %b awready %b wready %b arready %b",
                         tdc_ready, out_valid, s_axi_awready, s_axi_wready, s_axi_arready));
    end
    clear_lanes();
    clear_stream();
    generation = 0;
    do begin
      @(posedge clk_core);
    end while (core_cycles[0] != odd_release);
    #(core_period / 4.0);
    release_cycle = core_cycles;
    rst_n = 1'b1;
    rst_quad_n = '1;
    rst_tdc_n = 1'b1;
    rst_out_n = 1'b1;
    do begin
      @(negedge clk_core);
    end while (cfg_phase !== 1'b1 && core_cycles - release_cycle < 64);
    phase_cycle = core_cycles;
    $display("rst_n released in core cycle %0d; cfg_phase first high %0d cycles later, clk_cfg edge parity %0d",
             release_cycle, phase_cycle - release_cycle, (phase_cycle + 1) % 2);
    first_access();
  endtask

  task automatic wait_quadrants_ready();
    logic [31:0] status;
    int count = 0;
    do begin
      axi_read(REG_STATUS, status);
      count++;
    end while (status[11:8] != 4'hF && count < 200);
    if (status[11:8] != 4'hF) begin
      complain($sformatf("quadrants not ready after reset, STATUS %08h", status));
    end
  endtask

  // pass

  task automatic begin_pass_body(input string name, input int subframes, input string label);
    pass_label = label;
    load_case(name);
    pass_subframes = (subframes == 0 || subframes > case_subframes) ? case_subframes : subframes;
    index_lanes(pass_subframes);
    seed_lanes();
    lane_cycle = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_time[lane].delete();
    end
    if (lane_by_bank) begin
      deal_by_bank();
      index_lanes(pass_subframes);
    end
    if (lane_random) begin
      deal_lanes();
      index_lanes(pass_subframes);
      if (pool_short > 0) begin
        complain($sformatf("case %s ran short of hits %0d times while the lanes were dealt", name, pool_short));
      end
    end
    pass_words = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_stop[lane] = lane_sf_start[lane][pass_subframes];
      pass_words += lane_stop[lane];
    end
    pass_mode = MODE_BASE;
    wait_quadrants_ready();
    write_pending(case_config[0]);
    commit();
    expect_commit_pending();
    clear_stream();
    reset_trailers = 0;
    sink_active = 1'b1;
    $display("pass %s: case %s, %0d sub-frames, %0d lane words, start at core cycle %0d", label, name,
             pass_subframes, pass_words, core_cycles);
    if (lane_random) begin
      $display("pass %s: lanes never wait, each offers the next hit in a clk_tdc cycle with probability %0.3f, seed %0d, sub-frames of %0d to %0d clk_tdc cycles",
               label, lane_rate, lane_seed, dealt_shortest, dealt_longest);
    end
    lane_active = 1'b1;
  endtask

  task automatic wait_trailers(input int count, input longint limit);
    longint start = core_cycles;
    while (got_trailers < count && core_cycles - start < limit) begin
      @(negedge clk_core);
    end
    if (got_trailers < count) begin
      complain($sformatf("pass %s: %0d of %0d trailers after %0d core cycles, lanes at %0d %0d %0d %0d %0d %0d %0d %0d",
                         pass_label, got_trailers, count, limit, lane_pos[0], lane_pos[1], lane_pos[2], lane_pos[3],
                         lane_pos[4], lane_pos[5], lane_pos[6], lane_pos[7]));
    end
  endtask

  // a lost end marker of the last sub-frame leaves that sub-frame open, so the count follows the words taken
  task automatic end_pass_body();
    int saved_mode = sink_mode;
    int subframes = pass_subframes;
    while (!lanes_done()) begin
      @(negedge clk_core);
    end
    if (!pass_exact()) begin
      model_split();
      subframes = model_frames < pass_subframes ? model_frames : pass_subframes;
    end
    wait_trailers(subframes, pass_words + 20000);
    sink_mode = SINK_ALWAYS;
    repeat (200) @(negedge clk_out);
    sink_mode = saved_mode;
    $display("pass %s: %0d words received, %0d trailers, end at core cycle %0d", pass_label, got_words.size(),
             got_trailers, core_cycles);
    $display("pass %s: lane words offered %0d, taken %0d, dropped %0d, lost in a lane port reset %0d, junk markers %0d, flagged %0d (%0d more not judged), wait cycles %0d",
             pass_label, words_offered, words_taken, words_dropped, words_reset_lost, junk_dropped, drop_count, drops_unknown,
             wait_cycles);
    check_stream(subframes, 1'b0);
    check_counters(subframes);
  endtask

  function automatic bit pass_exact();
    return words_dropped == 0 && words_reset_lost == 0;
  endfunction

  // LANE_DROPS counts flagged words, and a flag that the bench cannot predict may or may not count
  task automatic check_counters(input int subframes);
    logic [31:0] data;
    expect_register(REG_LANE_ERRORS, 32'(taken_inferred), "LANE_ERRORS");
    axi_read(REG_LANE_DROPS, data);
    if (data < 32'(drop_count) || data > 32'(drop_count + drops_unknown)) begin
      complain($sformatf("LANE_DROPS %0d, expected %0d flagged words%s", data, drop_count,
                         drops_unknown > 0 ? $sformatf(" and up to %0d more", drops_unknown) : ""));
    end
    axi_read(REG_STATUS, data);
    if (data[31:16] != 16'(subframes - 1) || data[15:8] != 8'hFF || data[0] || data[5:4] != generation[1:0]) begin
      complain($sformatf("STATUS %08h at the end of pass %s", data, pass_label));
    end
  endtask

  // reference model
  localparam int MODEL_FRAMES = 512;
  localparam int QUAD_PIXELS = 1 << LOCAL_PIXEL_W;
  localparam int COUNT_MAX = (1 << CNT_W) - 1;
  localparam int HIST_MAX = (1 << HIST_W) - 1;
  localparam int GATE_MAX = (1 << GATE_W) - 1;
  localparam int MISS_MAX = (1 << MISS_W) - 1;
  localparam int EARLY0 = 0;
  localparam int BACKGROUND = 4;

  int model_frames = 0;
  int model_shots [MODEL_FRAMES][LANES];
  bit [LANES-1:0] model_errors [MODEL_FRAMES];
  bit [LANES-1:0] model_drops [MODEL_FRAMES];
  int model_frame_first [MODEL_FRAMES + 1];
  int model_hits [];
  int model_gate [2][QUADS][QUAD_PIXELS][2];
  bit model_valid [2][QUADS][QUAD_PIXELS][2];
  int model_miss [QUADS][QUAD_PIXELS][2];
  int model_count [2][QUADS][QUAD_PIXELS][5];
  int model_slot [2][QUADS][ACQ_SLOTS];
  int model_histogram [2][QUADS][ACQ_SLOTS][HIST_BINS];
  bit model_tracked [QUADS][QUAD_PIXELS];
  int model_scan [QUADS];
  logic [RESULT_W-1:0] model_words [$];

  // sub-frames of the taken words, with the design's rule for a lost end marker
  function automatic void model_split();
    int finished = MODEL_FRAMES - 1;
    int hit_frame [$];
    int hit_value [$];
    int fill [MODEL_FRAMES];
    foreach (model_shots[frame, lane]) begin
      model_shots[frame][lane] = 0;
    end
    for (int frame = 0; frame < MODEL_FRAMES; frame++) begin
      model_errors[frame] = '0;
      model_drops[frame] = '0;
      fill[frame] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int number = 0;
      foreach (taken_words[lane][k]) begin
        logic [LANE_W-1:0] word = taken_words[lane][k][LANE_W-1:0];
        logic [1:0] kind = word[LANE_KIND_LSB+:2];
        if (word[LANE_PARITY_BIT] != number[0]) begin
          model_errors[number][lane] = 1'b1;
          number++;
        end
        if (number >= MODEL_FRAMES - 1) begin
          break;
        end
        if (taken_words[lane][k][LANE_W]) begin
          model_drops[number][lane] = 1'b1;
        end
        if (kind == KIND_SF_END) begin
          model_shots[number][lane]++;
          number++;
        end else if (kind == KIND_SHOT_END) begin
          model_shots[number][lane]++;
        end else begin
          logic [PIXEL_W-1:0] pixel = word[LANE_PIXEL_LSB+:PIXEL_W];
          hit_frame.push_back(number);
          hit_value.push_back({pixel[10], pixel[5], pixel[9:6], pixel[4:0], word[LANE_RANGE_LSB+:RANGE_W]});
          fill[number]++;
          if (kind == KIND_HIT_SHOT_END) begin
            model_shots[number][lane]++;
          end
        end
      end
      if (number < finished) begin
        finished = number;
      end
    end
    model_frames = finished;

    // hits sorted by sub-frame
    model_frame_first[0] = 0;
    for (int frame = 0; frame < MODEL_FRAMES; frame++) begin
      model_frame_first[frame + 1] = model_frame_first[frame] + fill[frame];
      fill[frame] = model_frame_first[frame];
    end
    model_hits = new[hit_value.size()];
    foreach (hit_value[k]) begin
      model_hits[fill[hit_frame[k]]] = hit_value[k];
      fill[hit_frame[k]]++;
    end
  endfunction

  function automatic void model_cold(input int quad);
    for (int pixel = 0; pixel < QUAD_PIXELS; pixel++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int echo = 0; echo < 2; echo++) begin
          model_gate[parity][quad][pixel][echo] = 0;
          model_valid[parity][quad][pixel][echo] = 1'b0;
        end
        for (int index = 0; index < 5; index++) begin
          model_count[parity][quad][pixel][index] = 0;
        end
      end
      model_miss[quad][pixel][0] = 0;
      model_miss[quad][pixel][1] = 0;
      model_tracked[quad][pixel] = 1'b0;
    end
    for (int parity = 0; parity < 2; parity++) begin
      for (int slot = 0; slot < ACQ_SLOTS; slot++) begin
        model_slot[parity][quad][slot] = -1;
        for (int bin = 0; bin < HIST_BINS; bin++) begin
          model_histogram[parity][quad][slot][bin] = 0;
        end
      end
    end
    model_scan[quad] = 0;
  endfunction

  function automatic void model_count_hit(input int parity, input int hit, input logic [CFG_W-1:0] set);
    int quad = hit >> (LOCAL_PIXEL_W + RANGE_W);
    int pixel = (hit >> RANGE_W) & (QUAD_PIXELS - 1);
    int range_bin = hit & ((1 << RANGE_W) - 1);
    int width = int'(set[CFG_GATE_WIDTH_LSB+:8]);
    int index = BACKGROUND;
    for (int echo = 1; echo >= 0; echo--) begin
      int gate = model_gate[parity][quad][pixel][echo];
      if (model_valid[parity][quad][pixel][echo]) begin
        if (gate - width <= range_bin && range_bin < gate) begin
          index = EARLY0 + 2 * echo;
        end else if (gate <= range_bin && range_bin < gate + width) begin
          index = EARLY0 + 2 * echo + 1;
        end
      end
    end
    if (model_count[parity][quad][pixel][index] < COUNT_MAX) begin
      model_count[parity][quad][pixel][index]++;
    end
    for (int slot = 0; slot < ACQ_SLOTS; slot++) begin
      if (model_slot[parity][quad][slot] == pixel) begin
        int bin = range_bin >> HIST_SHIFT;
        if (model_histogram[parity][quad][slot][bin] < HIST_MAX) begin
          model_histogram[parity][quad][slot][bin]++;
        end
      end
    end
  endfunction

  function automatic void model_pass(input int number, input int quad, input logic [CFG_W-1:0] set,
                                     inout logic [RESULT_W-1:0] results [$]);
    int parity = number % 2;
    int other = 1 - parity;
    int bg_scale = int'(set[CFG_BG_SCALE_LSB+:8]);
    int gain = int'(set[CFG_GAIN_LSB+:4]);
    int track_min = int'(set[CFG_TRACK_MIN_LSB+:7]);
    int miss_limit = int'(set[CFG_MISS_LIMIT_LSB+:4]);
    int threshold = int'(set[CFG_ACQ_THRESH_LSB+:8]);
    int peaks [ACQ_SLOTS][2];
    int peak_count [ACQ_SLOTS];
    bit taken [QUAD_PIXELS];

    // slot peaks
    for (int slot = 0; slot < ACQ_SLOTS; slot++) begin
      int first = 0;
      int second = -1;
      peak_count[slot] = 0;
      if (model_slot[parity][quad][slot] < 0) begin
        continue;
      end
      for (int bin = 1; bin < HIST_BINS; bin++) begin
        if (model_histogram[parity][quad][slot][bin] > model_histogram[parity][quad][slot][first]) begin
          first = bin;
        end
      end
      for (int bin = 0; bin < HIST_BINS; bin++) begin
        if ((bin - first >= PEAK_SEPARATION || first - bin >= PEAK_SEPARATION)
            && (second < 0 || model_histogram[parity][quad][slot][bin] > model_histogram[parity][quad][slot][second])) begin
          second = bin;
        end
      end
      if (model_histogram[parity][quad][slot][first] != 0 && model_histogram[parity][quad][slot][first] >= threshold) begin
        peaks[slot][0] = first;
        peak_count[slot] = 1;
        if (model_histogram[parity][quad][slot][second] != 0
            && model_histogram[parity][quad][slot][second] >= threshold) begin
          peaks[slot][1] = second;
          peak_count[slot] = 2;
        end
      end
      for (int bin = 0; bin < HIST_BINS; bin++) begin
        model_histogram[parity][quad][slot][bin] = 0;
      end
    end

    // steer, miss, retire and spawn
    for (int pixel = 0; pixel < QUAD_PIXELS; pixel++) begin
      int background = model_count[parity][quad][pixel][BACKGROUND];
      int bgsub = (background * bg_scale) >> BG_SHIFT;
      int gates [2] = '{0, 0};
      bit valid [2] = '{1'b0, 1'b0};
      int miss [2] = '{0, 0};
      int amplitude [2] = '{0, 0};
      int next_echo = 0;
      logic [PIXEL_W-1:0] address;
      logic [RESULT_W-1:0] word;
      if (bgsub > COUNT_MAX) begin
        bgsub = COUNT_MAX;
      end
      for (int echo = 0; echo < 2; echo++) begin
        int early;
        int late;
        int misses;
        int step;
        int gate;
        if (!model_valid[other][quad][pixel][echo]) begin
          continue;
        end
        early = model_count[parity][quad][pixel][EARLY0 + 2 * echo] - bgsub;
        late = model_count[parity][quad][pixel][EARLY0 + 2 * echo + 1] - bgsub;
        early = early < 0 ? 0 : early;
        late = late < 0 ? 0 : late;
        misses = 0;
        if (early + late < track_min) begin
          misses = model_miss[quad][pixel][echo] + 1;
          misses = misses > MISS_MAX ? MISS_MAX : misses;
        end
        if (misses >= miss_limit) begin
          continue;
        end
        step = ((late - early) * gain) >>> GAIN_SHIFT;
        gate = model_gate[other][quad][pixel][echo] + step;
        gates[echo] = gate < 0 ? 0 : (gate > GATE_MAX ? GATE_MAX : gate);
        valid[echo] = 1'b1;
        miss[echo] = misses;
        amplitude[echo] = early + late;
      end
      for (int slot = 0; slot < ACQ_SLOTS; slot++) begin
        if (model_slot[parity][quad][slot] == pixel) begin
          for (int peak = 0; peak < peak_count[slot]; peak++) begin
            while (next_echo < 2 && valid[next_echo]) begin
              next_echo++;
            end
            if (next_echo < 2) begin
              gates[next_echo] = (peaks[slot][peak] << HIST_SHIFT) + (1 << (HIST_SHIFT - 1));
              valid[next_echo] = 1'b1;
            end
          end
        end
      end
      for (int echo = 0; echo < 2; echo++) begin
        model_gate[parity][quad][pixel][echo] = gates[echo];
        model_valid[parity][quad][pixel][echo] = valid[echo];
        model_miss[quad][pixel][echo] = miss[echo];
      end
      for (int index = 0; index < 5; index++) begin
        model_count[parity][quad][pixel][index] = 0;
      end
      model_tracked[quad][pixel] = valid[0] || valid[1];
      if (model_tracked[quad][pixel]) begin
        address = {quad[1], pixel[8:5], quad[0], pixel[4:0]};
        word = '0;
        word[63:62] = TYPE_RESULT;
        word[RES_SF_LSB+:3] = number[2:0];
        word[RES_PIXEL_LSB+:PIXEL_W] = address;
        word[RES_VALID1_BIT] = valid[1];
        word[RES_GATE1_LSB+:GATE_W] = gates[1][GATE_W-1:0];
        word[RES_VALID0_BIT] = valid[0];
        word[RES_GATE0_LSB+:GATE_W] = gates[0][GATE_W-1:0];
        word[RES_AMP1_LSB+:AMP_W] = amplitude[1][AMP_W-1:0];
        word[RES_AMP0_LSB+:AMP_W] = amplitude[0][AMP_W-1:0];
        word[RES_BG_LSB+:CNT_W] = background[CNT_W-1:0];
        results.push_back(word);
      end
    end

    // slots of this parity watch the next untracked pixels in the scan
    for (int pixel = 0; pixel < QUAD_PIXELS; pixel++) begin
      taken[pixel] = 1'b0;
    end
    for (int slot = 0; slot < ACQ_SLOTS; slot++) begin
      model_slot[parity][quad][slot] = -1;
      for (int offset = 0; offset < QUAD_PIXELS; offset++) begin
        int pixel = (model_scan[quad] + offset) % QUAD_PIXELS;
        if (!model_tracked[quad][pixel] && !taken[pixel]) begin
          model_slot[parity][quad][slot] = pixel;
          taken[pixel] = 1'b1;
          model_scan[quad] = (pixel + 1) % QUAD_PIXELS;
          break;
        end
      end
    end
  endfunction

  // the stream of the taken words, with quadrant cold_quad restarted cold from sub-frame cold_from
  function automatic void model_run(input logic [CFG_W-1:0] set, input int cold_quad, input int cold_from);
    model_words.delete();
    model_split();
    for (int quad = 0; quad < QUADS; quad++) begin
      model_cold(quad);
    end
    for (int number = 0; number < model_frames; number++) begin
      logic [RESULT_W-1:0] results [$];
      logic [RESULT_W-1:0] trailer = '0;
      bit differ = 1'b0;
      if (cold_quad >= 0 && number == cold_from) begin
        model_cold(cold_quad);
      end
      for (int k = model_frame_first[number]; k < model_frame_first[number + 1]; k++) begin
        model_count_hit(number % 2, model_hits[k], set);
      end
      for (int quad = 0; quad < QUADS; quad++) begin
        model_pass(number, quad, set, results);
      end
      results.sort();
      foreach (results[k]) begin
        model_words.push_back(results[k]);
      end
      for (int lane = 1; lane < LANES; lane++) begin
        if (model_shots[number][lane] != model_shots[number][0]) begin
          differ = 1'b1;
        end
      end
      trailer[63:62] = TYPE_TRAILER;
      trailer[TRL_SF_LSB+:SF_W] = SF_W'(number);
      trailer[TRL_SHOTS_LSB+:16] = 16'(model_shots[number][0]);
      trailer[TRL_MISMATCH_BIT] = differ;
      trailer[TRL_LANE_ERR_LSB+:LANES] = model_errors[number];
      trailer[TRL_LANE_DROP_LSB+:LANES] = model_drops[number];
      trailer[TRL_CFG_GEN_LSB+:2] = generation[1:0];
      model_words.push_back(trailer);
    end
  endfunction

  // stream compare
  function automatic int trailer_index(input logic [RESULT_W-1:0] words [$], input int sf);
    int count = 0;
    foreach (words[k]) begin
      if (words[k][63:62] == TYPE_TRAILER) begin
        if (count == sf) begin
          return k;
        end
        count++;
      end
    end
    return -1;
  endfunction

  function automatic int result_quad(input logic [RESULT_W-1:0] word);
    logic [PIXEL_W-1:0] pixel = word[RES_PIXEL_LSB+:PIXEL_W];
    return {pixel[10], pixel[5]};
  endfunction

  // results of a quadrant that lost the sub-frame: those taken before its reset may stand
  function automatic void check_subset(input int sf, input logic [RESULT_W-1:0] got [$], input logic [RESULT_W-1:0] want [$],
                                       input int quad);
    bit allowed [logic [RESULT_W-1:0]];
    for (int k = 0; k < want.size() - 1; k++) begin
      allowed[want[k]] = 1'b1;
    end
    for (int k = 0; k < got.size() - 1; k++) begin
      if (result_quad(got[k]) == quad) begin
        if (!allowed.exists(got[k])) begin
          complain($sformatf("sub-frame %0d: result %016h of lost quadrant %0d not in the file", sf, got[k], quad));
        end
        allowed.delete(got[k]);
      end
    end
  endfunction

  function automatic void compare_subframe(input int sf, input logic [RESULT_W-1:0] got [$],
                                           input logic [RESULT_W-1:0] want [$], input int skip_quad,
                                           input logic [RESULT_W-1:0] trailer_mask, input logic [RESULT_W-1:0] trailer_set);
    logic [RESULT_W-1:0] got_results [$];
    logic [RESULT_W-1:0] want_results [$];
    logic [RESULT_W-1:0] got_trailer = got[got.size() - 1];
    logic [RESULT_W-1:0] want_trailer = want[want.size() - 1] | trailer_set;
    int i = 0;
    int j = 0;
    for (int k = 0; k < got.size() - 1; k++) begin
      if (result_quad(got[k]) != skip_quad) begin
        got_results.push_back(got[k]);
      end
    end
    for (int k = 0; k < want.size() - 1; k++) begin
      if (result_quad(want[k]) != skip_quad) begin
        want_results.push_back(want[k]);
      end
    end
    if (skip_quad >= 0) begin
      check_subset(sf, got, want, skip_quad);
    end
    got_results.sort();
    want_results.sort();
    while (i < got_results.size() || j < want_results.size()) begin
      if (j == want_results.size() || (i < got_results.size() && got_results[i] < want_results[j])) begin
        complain($sformatf("sub-frame %0d: extra result %016h", sf, got_results[i]));
        i++;
      end else if (i == got_results.size() || want_results[j] < got_results[i]) begin
        complain($sformatf("sub-frame %0d: missing result %016h", sf, want_results[j]));
        j++;
      end else begin
        i++;
        j++;
      end
    end
    if ((got_trailer & trailer_mask) !== (want_trailer & trailer_mask)) begin
      complain($sformatf("sub-frame %0d: trailer %016h, expected %016h (mask %016h)", sf, got_trailer, want_trailer,
                         trailer_mask));
    end
  endfunction

  function automatic void slice(input logic [RESULT_W-1:0] words [$], input int sf, output logic [RESULT_W-1:0] part [$]);
    int first = sf == 0 ? 0 : trailer_index(words, sf - 1) + 1;
    int last = trailer_index(words, sf);
    part.delete();
    if (last >= 0) begin
      for (int k = first; k <= last; k++) begin
        part.push_back(words[k]);
      end
    end
  endfunction

  int lost_first = -1;
  int lost_last = -1;
  bit lost_closed = 1'b0;
  int reset_trailers = 0;

  // quadrant reset: q's lost flags cover one run of sub-frames, the last of which q finished itself after its
  // reset, and the variant restarts q cold from that one
  task automatic choose_quad_variant(input int quad, input int received, input bit partial);
    lost_first = -1;
    lost_last = -1;
    lost_closed = 1'b0;
    for (int sf = reset_trailers; sf < received; sf++) begin
      logic [RESULT_W-1:0] trailer = got_words[trailer_index(got_words, sf)];
      logic [3:0] lost = trailer[TRL_QUAD_LOST_LSB+:4];
      if ((lost & ~(4'b1 << quad)) != 0) begin
        complain($sformatf("sub-frame %0d: lost flags %b after a reset of quadrant %0d alone", sf, lost, quad));
      end
      if (lost[quad]) begin
        if (lost_closed) begin
          complain($sformatf("sub-frame %0d: quadrant %0d flagged again after sub-frame %0d", sf, quad, lost_last));
        end else begin
          lost_last = sf;
          if (lost_first < 0) begin
            lost_first = sf;
          end
        end
      end else if (lost_first >= 0) begin
        lost_closed = 1'b1;
      end
    end
    if (lost_first < 0 && !partial) begin
      complain($sformatf("quadrant %0d reset: no trailer of %0d flags it", quad, received));
    end else if (lost_first >= 0 && (lost_closed || !partial)) begin
      $display("quadrant %0d lost sub-frames %0d to %0d", quad, lost_first, lost_last);
      if (!lane_random) begin
        load_variant($sformatf("reset_q%0d_cold_%0d", quad, lost_last));
      end
    end else begin
      $display("quadrant %0d reset: lost flags from %0d, no sub-frame without one before rst_n", quad, lost_first);
      lost_last = -1;
    end
  endtask

  // commit during traffic: one change of generation, and the variant from the first sub-frame with the new one;
  // a sub-frame with no word taken at the lanes when the commit was answered must use the new set. After two
  // commits of one set in a row, sub-frames may show the first generation before the second
  int commit_bound = 0;
  bit double_commit = 1'b0;

  task automatic choose_commit_variant(input int received);
    int first_new = -1;
    logic [1:0] old_generation = 2'(generation - (double_commit ? 2 : 1));
    logic [1:0] between = 2'(generation - 1);
    logic [1:0] last = old_generation;
    for (int sf = 0; sf < received; sf++) begin
      logic [RESULT_W-1:0] trailer = got_words[trailer_index(got_words, sf)];
      logic [1:0] seen = trailer[TRL_CFG_GEN_LSB+:2];
      bit allowed = seen == generation[1:0] || seen == last || (double_commit && seen == between && last != generation[1:0]);
      if (!allowed || (first_new >= 0 && seen == old_generation) || (sf >= commit_bound && seen != generation[1:0])) begin
        complain($sformatf("sub-frame %0d: configuration generation %0d", sf, seen));
      end
      if (seen != old_generation && first_new < 0) begin
        first_new = sf;
      end
      last = seen;
    end
    if (first_new < 0) begin
      complain($sformatf("no sub-frame of %0d with the committed generation %0d", received, generation));
    end else begin
      load_variant($sformatf("commit_at_%0d", first_new));
    end
  endtask

  function automatic logic [RESULT_W-1:0] drop_field(input bit [LANES-1:0] flags);
    logic [RESULT_W-1:0] field = '0;
    field[TRL_LANE_DROP_LSB+:LANES] = flags;
    return field;
  endfunction

  task automatic check_stream(input int subframes, input bit partial);
    int received = got_trailers;
    int count = partial ? received : subframes;
    int last = trailer_index(got_words, received - 1);
    if (!partial && received != subframes) begin
      complain($sformatf("pass %s: %0d sub-frames received, %0d expected", pass_label, received, subframes));
    end
    if (received > subframes) begin
      count = subframes;
    end
    if (received < count) begin
      count = received;
    end
    if (!partial && got_words.size() != last + 1) begin
      complain($sformatf("pass %s: %0d words after the last trailer", pass_label, got_words.size() - last - 1));
    end
    if (pass_mode == MODE_QUAD) begin
      choose_quad_variant(pass_quad, count, partial);
    end
    if (pass_mode == MODE_COMMIT) begin
      choose_commit_variant(count);
    end
    choose_expectation();
    for (int sf = 0; sf < count; sf++) begin
      logic [RESULT_W-1:0] got [$];
      logic [RESULT_W-1:0] want [$];
      logic [RESULT_W-1:0] mask = '1;
      bit [LANES-1:0] flags = drop_flags.exists(sf) ? drop_flags[sf] : '0;
      bit [LANES-1:0] unknown = drop_unknown.exists(sf) ? drop_unknown[sf] : '0;
      int skip = -1;
      slice(got_words, sf, got);
      mask &= ~drop_field(unknown);
      if (pass_mode == MODE_COMMIT && double_commit) begin
        mask[TRL_CFG_GEN_LSB+:2] = 2'b00;
      end
      slice(expect_words, sf, want);
      if (pass_mode == MODE_QUAD && lost_first >= 0 && sf >= lost_first && (lost_last < 0 || sf <= lost_last)) begin
        skip = pass_quad;
        mask[TRL_QUAD_LOST_LSB+pass_quad] = 1'b0;
      end
      if (want.size() == 0) begin
        complain($sformatf("pass %s: no expected sub-frame %0d", pass_label, sf));
      end else begin
        compare_subframe(sf, got, want, skip, mask, drop_field(flags & ~unknown));
      end
    end
  endtask

  // The stream is judged against the model fed with the words taken. When they are the case's own words the model's
  // stream must also equal the case's file, which the Python model wrote, drop flags aside. Lanes dealt out by time
  // carry words of their own, which only the model judges.
  logic [RESULT_W-1:0] expect_words [$];

  task automatic choose_expectation();
    logic [RESULT_W-1:0] file_words [$];
    logic [RESULT_W-1:0] drop_mask = ~drop_field('1);
    int cold_quad = pass_mode == MODE_QUAD && lost_last >= 0 ? pass_quad : -1;
    if (pass_mode == MODE_COMMIT || cold_quad >= 0) begin
      file_words = variant_words;
    end else begin
      file_words = base_words;
    end
    if (pass_mode == MODE_COMMIT) begin
      if (!pass_exact()) begin
        complain($sformatf("pass %s: lane words lost in a commit pass, which the bench's model does not cover", pass_label));
      end
      expect_words = file_words;
      return;
    end
    model_run(case_config[0], cold_quad, lost_last);
    if (pass_exact() && !lane_random) begin
      int words = model_words.size() < file_words.size() ? model_words.size() : file_words.size();
      if (model_frames > count_trailers(file_words)) begin
        complain($sformatf("pass %s: the bench's model gives %0d sub-frames, the case file %0d", pass_label, model_frames,
                           count_trailers(file_words)));
      end
      for (int k = 0; k < words; k++) begin
        logic [RESULT_W-1:0] word = model_words[k];
        if (word[63:62] == TYPE_TRAILER) begin
          word &= drop_mask;
        end
        if (word !== file_words[k]) begin
          complain($sformatf("pass %s: the bench's model gives %016h as word %0d, the case file %016h", pass_label,
                             model_words[k], k, file_words[k]));
          break;
        end
      end
      expect_words = file_words;
    end else begin
      $display("pass %s: %0d lane words not taken, the stream is judged against the model fed with the %0d words taken",
               pass_label, words_dropped + words_reset_lost, words_taken);
      expect_words = model_words;
    end
  endtask

  // an rst_n in mid-traffic ends the pass: the sub-frames completed before it are compared
  task automatic abort_pass_body();
    $display("pass %s: ended by rst_n after %0d trailers", pass_label, got_trailers);
    if (got_trailers == 0) begin
      complain($sformatf("pass %s: no trailer before rst_n", pass_label));
    end
    check_stream(got_trailers, 1'b1);
  endtask

  // long sequences run in one process, so that every caller stays small
  localparam int JOB_RESET = 0;
  localparam int JOB_BEGIN = 1;
  localparam int JOB_END = 2;
  localparam int JOB_ABORT = 3;

  bit job_request = 1'b0;
  bit job_done = 1'b0;
  int job_code = 0;
  int job_number = 0;
  string job_name = "";
  string job_label = "";

  initial begin
    forever begin
      wait (job_request);
      case (job_code)
        JOB_RESET: reset_engine_body(job_number[0]);
        JOB_BEGIN: begin_pass_body(job_name, job_number, job_label);
        JOB_END: end_pass_body();
        default: abort_pass_body();
      endcase
      job_done = 1'b1;
      wait (!job_request);
      job_done = 1'b0;
    end
  end

  task automatic run_job(input int code, input int number, input string name, input string label);
    job_code = code;
    job_number = number;
    job_name = name;
    job_label = label;
    job_request = 1'b1;
    wait (job_done);
    job_request = 1'b0;
    wait (!job_done);
  endtask

  task automatic reset_engine(input bit odd_release);
    run_job(JOB_RESET, int'(odd_release), "", "");
  endtask

  task automatic begin_pass(input string name, input int subframes, input string label);
    run_job(JOB_BEGIN, subframes, name, label);
  endtask

  task automatic end_pass();
    run_job(JOB_END, 0, "", "");
  endtask

  task automatic abort_pass();
    run_job(JOB_ABORT, 0, "", "");
  endtask

  // lane progress
  function automatic int lane_point(input int lane, input int sf, input int percent);
    int first = lane_sf_start[lane][sf];
    int last = lane_sf_start[lane][sf + 1];
    return first + (last - first) * percent / 100;
  endfunction

  task automatic wait_progress(input int sf, input int percent);
    int target = lane_point(0, sf, percent);
    while (lane_pos[0] < target && lane_pos[0] < lane_stop[0]) begin
      @(negedge clk_core);
    end
  endtask

  task automatic resume_lanes();
    lane_hold = '0;
  endtask

  // restart latencies
  int restart_max = 0;

  function automatic void note_restart(input string domain, input int cycles);
    $display("restart of %s: %0d cycles", domain, cycles);
    if (cycles > restart_max) begin
      restart_max = cycles;
    end
    if (cycles > RESTART_LIMIT) begin
      complain($sformatf("restart of %s took %0d of its cycles", domain, cycles));
    end
  endfunction

  // the request falls at a random point of the core cycle, and the count ends at the edge that raised quad_running
  task automatic restart_quad(input int quad);
    int cycles = 0;
    @(posedge clk_core);
    #(core_period * (0.1 + 0.8 * real'($urandom_range(99)) / 100.0));
    quad_stop_req[quad] = 1'b0;
    do begin
      @(posedge clk_core);
      cycles++;
      @(negedge clk_core);
    end while (!quad_running[quad] && cycles < 64);
    note_restart($sformatf("quadrant %0d", quad), cycles);
  endtask

  task automatic wait_stopped(input int quad, input int limit);
    int cycles = 0;
    while (quad_running[quad] && cycles < limit) begin
      @(negedge clk_core);
      cycles++;
    end
    if (quad_running[quad]) begin
      complain($sformatf("quadrant %0d still running %0d cycles after its stop request", quad, limit));
    end
  endtask

  function automatic bit lanes_in(input int sf);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_sf[lane] != sf) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A quadrant stops in the sub-frame in which its zone is dark, once its pass of the sub-frame before has ended,
  // while the lanes run on. Until the first lane leaves that sub-frame no work can wait for it, so it stays stopped.
  task automatic stop_quad(input int quad, input int closed_cycles);
    logic [31:0] status;
    int dark = DARK_FIRST_SF + quad;
    int woken = 0;
    wait_progress(dark, 5);
    @(posedge clk_core);
    #(core_period * 0.37);
    quad_stop_req[quad] = 1'b1;
    $display("quadrant %0d stop requested at %0d ns, lane 0 in sub-frame %0d", quad, $time, lane_sf[0]);
    wait_stopped(quad, PASS_LIMIT);
    $display("quadrant %0d stopped at %0d ns", quad, $time);
    for (int cycle = 0; cycle < closed_cycles; cycle++) begin
      @(negedge clk_core);
      if (quad_running[quad] && lanes_in(dark)) begin
        woken++;
      end
    end
    if (woken > 0 || !lanes_in(dark)) begin
      complain($sformatf("quadrant %0d running for %0d cycles of its dark sub-frame %0d while requested to stop, or the sub-frame ended first",
                         quad, woken, dark));
    end
    axi_read(REG_STATUS, status);
    if (status[12 + quad] || quad_running[quad]) begin
      complain($sformatf("quadrant %0d running again while idle and requested to stop, STATUS %08h", quad, status));
    end
    restart_quad(quad);
  endtask

  // the request stays high from late in the dark sub-frame into the next, lit one, so that the end marker and then
  // the hits for the quadrant wake it, and the lanes never wait for it
  task automatic stop_across(input int quad);
    int dark = DARK_FIRST_SF + quad;
    int target;
    int running = 0;
    wait_progress(dark, 80);
    target = lane_point(0, dark + 1, 30);
    @(posedge clk_core);
    #(core_period * 0.53);
    quad_stop_req[quad] = 1'b1;
    while (lane_pos[0] < target) begin
      @(negedge clk_core);
      running += int'(quad_running[quad]);
    end
    quad_stop_req[quad] = 1'b0;
    $display("quadrant %0d stop requested from 80%% of sub-frame %0d to 30%% of the next, running in %0d cycles of it",
             quad, dark, running);
    if (running == 0) begin
      complain($sformatf("quadrant %0d never woke while its stop was requested across sub-frames %0d and %0d", quad, dark,
                         dark + 1));
    end
  endtask

  // called just after a falling edge of clk_tdc, which then stays low
  task automatic stop_tdc(input int core_cycles_stopped, input string label);
    int cycles = 0;
    tdc_enable = 1'b0;
    core_wait(core_cycles_stopped);
    $display("clk_tdc stopped for %0d core cycles (%s), tdc_ready %b", core_cycles_stopped, label, tdc_ready);
    tdc_enable = 1'b1;
    do begin
      @(posedge clk_tdc);
      cycles++;
      @(negedge clk_tdc);
    end while (tdc_ready != '1 && cycles < 64);
    note_restart({"clk_tdc, ", label}, cycles);
  endtask

  // clk_out stops with the stream drained, and restarts once the merge has written a new trailer
  task automatic stop_out();
    logic [31:0] status;
    int cycles = 0;
    int tries = 0;
    do begin
      @(negedge clk_out);
    end while (out_valid);
    out_enable = 1'b0;
    do begin
      axi_read(REG_STATUS, status);
      tries++;
    end while (16'(status[31:16] + 16'd1) == 16'(got_trailers) && tries < 2000);
    core_wait(20);
    $display("clk_out stopped until trailer %0d was written, out_valid %b", status[31:16], out_valid);
    out_enable = 1'b1;
    do begin
      @(posedge clk_out);
      cycles++;
      @(negedge clk_out);
    end while (!out_valid && cycles < 64);
    note_restart("clk_out", cycles);
  endtask

  // lane port reset in mid-traffic: every lane offers a word at the edge before the assertion and at the first edge
  // after the release, and offers words during the reset as ever
  task automatic reset_tdc_port();
    int cycles = 0;
    longint lost_before = words_reset_lost;
    lane_force = '1;
    @(negedge clk_tdc);
    @(posedge clk_tdc);
    #(TDC_PERIOD / 4.0);
    rst_tdc_n = 1'b0;
    repeat (4) @(negedge clk_tdc);
    @(posedge clk_tdc);
    #(TDC_PERIOD / 4.0);
    rst_tdc_n = 1'b1;
    lane_force = '1;
    do begin
      @(posedge clk_tdc);
      cycles++;
      @(negedge clk_tdc);
    end while (tdc_ready != '1 && cycles < 64);
    #(TDC_PERIOD / 4.0);
    $display("rst_tdc_n: tdc_ready back %0d clk_tdc edges after the release, %0d lane words presented and not taken",
             cycles, words_reset_lost - lost_before);
    if (cycles > READY_LIMIT) begin
      complain($sformatf("tdc_ready back %0d clk_tdc edges after rst_tdc_n", cycles));
    end
  endtask

  // stream port reset just after a transfer, with at least one more trailer waiting in the output FIFO;
  // out_ready is high from the release on
  task automatic reset_out_port();
    logic [31:0] status;
    int saved_mode = sink_mode;
    int cycles = 0;
    int tries = 0;
    sink_mode = SINK_HOLD;
    do begin
      axi_read(REG_STATUS, status);
      tries++;
    end while (16'(status[31:16] + 16'd1 - 16'(got_trailers)) < 16'd2 && tries < 4000);
    sink_mode = SINK_ALWAYS;
    do begin
      @(negedge clk_out);
      #0.01;
    end while (!(out_valid && out_ready));
    @(posedge clk_out);
    #(OUT_PERIOD / 4.0);
    rst_out_n = 1'b0;
    sink_mode = SINK_HOLD;
    repeat (6) @(negedge clk_out);
    @(posedge clk_out);
    #(OUT_PERIOD / 4.0);
    rst_out_n = 1'b1;
    sink_mode = SINK_ALWAYS;
    do begin
      @(posedge clk_out);
      cycles++;
      @(negedge clk_out);
    end while (!out_valid && cycles < 64);
    $display("rst_out_n after %0d trailers: out_valid back %0d clk_out edges after the release", got_trailers, cycles);
    if (cycles > RESTART_LIMIT) begin
      complain($sformatf("out_valid back %0d clk_out edges after rst_out_n", cycles));
    end
    sink_mode = saved_mode;
  endtask

  // sub-frames whose trailers were received before the reset keep the quadrant
  task automatic reset_quad(input int quad, input int hold_cycles);
    pass_mode = MODE_QUAD;
    pass_quad = quad;
    quarter_core();
    rst_quad_n[quad] = 1'b0;
    reset_trailers = got_trailers;
    $display("rst_quad_n[%0d] asserted at core cycle %0d, lane 0 in sub-frame %0d, %0d trailers received", quad,
             core_cycles, lane_sf[0], reset_trailers);
    core_wait(hold_cycles);
    quarter_core();
    rst_quad_n[quad] = 1'b1;
  endtask

  // the quadrant is reset while stopped in its dark sub-frame, runs during its reset and clear, and must stop again
  // once ready and idle
  task automatic reset_stopped_quad(input int quad);
    wait_progress(DARK_FIRST_SF + quad, 5);
    @(posedge clk_core);
    #(core_period * 0.41);
    quad_stop_req[quad] = 1'b1;
    wait_stopped(quad, PASS_LIMIT);
    reset_quad(quad, 12);
    core_wait(40);
    if (!quad_running[quad]) begin
      complain($sformatf("quadrant %0d not running during the clear after its reset, with its stop requested", quad));
    end
    wait_stopped(quad, 5000);
    core_wait(40);
    restart_quad(quad);
  endtask

  // the reset follows the last end marker of a sub-frame by the lane-to-bank latency
  task automatic reset_quad_at_marker(input int quad, input int sf);
    int last = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      while (lane_pos[lane] < lane_sf_start[lane][sf + 1]) begin
        @(negedge clk_core);
      end
      if (lane_last_accept_cycle[lane] > last) begin
        last = lane_last_accept_cycle[lane];
      end
    end
    while (core_cycles < last + 6 + $urandom_range(4)) begin
      @(negedge clk_core);
    end
    reset_quad(quad, 8);
  endtask

  // Windows of the saturated banks, taken at the port. The pass for S starts after the last lane's end marker of S was
  // taken and has ended when the trailer of S is read, so no pass runs from the trailer of S-1 to that marker, and only
  // the pass for S can run from that marker to the trailer of S. Words of S+2 wait at the barrier while the pass for S
  // may run, so a bank is fed only up to its last hit of S+1. A window opens once every lane of the bank has been held
  // back, which shows a full lane FIFO, and closes when a lane of the bank has taken its last word. A held-back lane
  // takes a word only as its FIFO hands one to the lane head, so each word taken stands for the word one FIFO depth
  // ahead of it in the lane, which left for the bank then.
  real saturated_idle_rate = 0.0;
  real saturated_pass_rate = 0.0;

  task automatic check_saturated_banks();
    real marker_end [int];
    real last_hit [BANKS][int];
    bit carries [LANES][BANKS];
    bit lowest_set = 1'b0;
    saturated_idle_rate = 0.0;
    saturated_pass_rate = 0.0;
    if (got_trailers < pass_subframes) begin
      complain($sformatf("saturated banks: %0d of %0d trailers, no windows", got_trailers, pass_subframes));
      return;
    end

    // port events
    foreach (carries[lane, bank]) begin
      carries[lane][bank] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int sf = 0; sf < pass_subframes; sf++) begin
        for (int k = lane_sf_start[lane][sf]; k < lane_sf_start[lane][sf + 1]; k++) begin
          logic [LANE_W-1:0] word = lane_words[lane][k];
          if (!accept_ns[lane].exists(k)) begin
            complain($sformatf("saturated banks: lane %0d word %0d has no acceptance time", lane, k));
            return;
          end
          if (is_hit(word)) begin
            int bank = word_bank(word);
            carries[lane][bank] = 1'b1;
            if (!last_hit[bank].exists(sf) || accept_ns[lane][k] > last_hit[bank][sf]) begin
              last_hit[bank][sf] = accept_ns[lane][k];
            end
          end else if (word[LANE_KIND_LSB+:2] == KIND_SF_END) begin
            if (!marker_end.exists(sf) || accept_ns[lane][k] > marker_end[sf]) begin
              marker_end[sf] = accept_ns[lane][k];
            end
          end
        end
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      int banks = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        banks += int'(carries[lane][bank]);
      end
      if (banks > 1) begin
        complain($sformatf("saturated banks: lane %0d carries hits for %0d banks", lane, banks));
        return;
      end
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      real full_ns = 0.0;
      real drain_ns = 0.0;
      longint hits [2] = '{0, 0};
      real cycles [2] = '{0.0, 0.0};
      int windows [2] = '{0, 0};
      longint count;
      real rate [2];
      if (bank_hits[bank] == 0) begin
        continue;
      end

      // fill, and the drain after a lane's last word, which the port cannot see
      for (int lane = 0; lane < LANES; lane++) begin
        if (!carries[lane][bank]) begin
          continue;
        end
        if (held_ns[lane].size() == 0) begin
          complain($sformatf("saturated bank %0d: lane %0d was never held back", bank, lane));
          return;
        end
        if (held_ns[lane][0] > full_ns) begin
          full_ns = held_ns[lane][0];
        end
        if (drain_ns == 0.0 || accept_ns[lane][lane_stop[lane] - 1] < drain_ns) begin
          drain_ns = accept_ns[lane][lane_stop[lane] - 1];
        end
      end

      // windows, idle then pass
      for (int sf = 0; sf < pass_subframes; sf++) begin
        real after = sf == 0 ? full_ns : (trailer_ns[sf - 1] > full_ns ? trailer_ns[sf - 1] : full_ns);
        real fed = 0.0;
        real from [2];
        real to [2];
        for (int next = sf; next <= sf + 1 && next < pass_subframes; next++) begin
          if (last_hit[bank].exists(next) && last_hit[bank][next] > fed) begin
            fed = last_hit[bank][next];
          end
        end
        if (drain_ns < fed) begin
          fed = drain_ns;
        end
        if (!marker_end.exists(sf)) begin
          complain($sformatf("saturated bank %0d: no end marker of sub-frame %0d taken", bank, sf));
          return;
        end
        from[0] = after;
        to[0] = marker_end[sf] < fed ? marker_end[sf] : fed;
        from[1] = marker_end[sf] > after ? marker_end[sf] : after;
        to[1] = trailer_ns[sf] < fed ? trailer_ns[sf] : fed;
        for (int kind = 0; kind < 2; kind++) begin
          if (to[kind] <= from[kind]) begin
            continue;
          end
          check_lanes_full(bank, carries, from[kind], to[kind]);
          count = 0;
          for (int lane = 0; lane < LANES; lane++) begin
            if (!carries[lane][bank]) begin
              continue;
            end
            foreach (accept_ns[lane][k]) begin
              if (accept_ns[lane][k] >= from[kind] && accept_ns[lane][k] < to[kind] && k >= LANE_FIFO_DEPTH) begin
                logic [LANE_W-1:0] left = lane_words[lane][k - LANE_FIFO_DEPTH];
                if (is_hit(left) && word_bank(left) == bank) begin
                  count++;
                end
              end
            end
          end
          windows[kind]++;
          hits[kind] += count;
          cycles[kind] += (to[kind] - from[kind]) / core_period;
          $display("saturated bank %0d: sub-frame %0d, %s window from %0.1f ns, %0d hits in %0.1f core cycles", bank, sf,
                   kind == 0 ? "idle" : "pass", from[kind], count, (to[kind] - from[kind]) / core_period);
        end
      end

      // rates
      for (int kind = 0; kind < 2; kind++) begin
        rate[kind] = cycles[kind] > 0.0 ? real'(hits[kind]) / cycles[kind] : 0.0;
      end
      $display("saturated bank %0d: %0d hits in %0.1f core cycles with no pass (%0.3f), %0d in %0.1f with a pass (%0.3f)",
               bank, hits[0], cycles[0], rate[0], hits[1], cycles[1], rate[1]);
      if (cycles[0] == 0.0 || cycles[1] == 0.0) begin
        complain($sformatf("saturated bank %0d: no window %s", bank, cycles[0] == 0.0 ? "without a pass" : "with a pass"));
      end
      if (real'(hits[0] + WINDOW_SHORT_HITS * windows[0]) < IDLE_BANK_RATE * cycles[0]) begin
        complain($sformatf("saturated bank %0d took %0.3f hits per core cycle with no pass running, under %0.3f", bank,
                           rate[0], IDLE_BANK_RATE));
      end
      if (real'(hits[1] + WINDOW_SHORT_HITS * windows[1]) < PASS_BANK_RATE * cycles[1]) begin
        complain($sformatf("saturated bank %0d took %0.3f hits per core cycle while a pass could run, under %0.3f", bank,
                           rate[1], PASS_BANK_RATE));
      end
      if (!lowest_set || rate[0] < saturated_idle_rate) begin
        saturated_idle_rate = rate[0];
      end
      if (!lowest_set || rate[1] < saturated_pass_rate) begin
        saturated_pass_rate = rate[1];
      end
      lowest_set = 1'b1;
    end
  endtask

  // every lane of the bank must be held back often enough that it cannot have run dry in the window
  function automatic void check_lanes_full(input int bank, input bit carries [LANES][BANKS], input real from,
                                           input real to);
    for (int lane = 0; lane < LANES; lane++) begin
      real previous = from;
      real longest = 0.0;
      if (!carries[lane][bank]) begin
        continue;
      end
      foreach (held_ns[lane][k]) begin
        if (held_ns[lane][k] > to) begin
          break;
        end
        if (held_ns[lane][k] > from && held_ns[lane][k] - previous > longest) begin
          longest = held_ns[lane][k] - previous;
        end
        previous = held_ns[lane][k];
      end
      if (to - previous > longest) begin
        longest = to - previous;
      end
      if (longest > real'(FULL_LANE_CYCLES) * core_period) begin
        complain($sformatf("saturated bank %0d: lane %0d went %0.1f core cycles without being held back, in the window from %0.1f ns",
                           bank, lane, longest / core_period, from));
      end
    end
  endfunction

  // throughput
  function automatic real window_rate();
    real cycles = (window_last_ns - window_first_ns) / core_period;
    return cycles > 0.0 ? real'(window_hits) / cycles : 0.0;
  endfunction

  function automatic int word_bank(input logic [LANE_W-1:0] word);
    logic [PIXEL_W-1:0] pixel = word[LANE_PIXEL_LSB+:PIXEL_W];
    return {pixel[10], pixel[5], pixel[0]};
  endfunction

  // a lane whose hits in a sub-frame go to exactly two banks is a probe, and its own bank is the one with more hits
  task automatic check_passing();
    bit probed [LANES][BANKS];
    int pairs = 0;
    real lowest = 1.0;
    real highest = 0.0;
    int lowest_lane = 0;
    int lowest_sf = 0;
    foreach (probed[lane, bank]) begin
      probed[lane][bank] = 1'b0;
    end
    for (int sf = PASSING_FIRST_SF; sf < pass_subframes; sf++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int count [BANKS];
        int banks;
        int own;
        int first;
        int last;
        real rate;
        count = '{default: 0};
        banks = 0;
        own = 0;
        first = lane_sf_start[lane][sf] + PASSING_SKIP;
        last = -1;
        for (int k = lane_sf_start[lane][sf]; k < lane_sf_start[lane][sf + 1]; k++) begin
          if (is_hit(lane_words[lane][k])) begin
            count[word_bank(lane_words[lane][k])]++;
            last = k;
          end
        end
        for (int bank = 0; bank < BANKS; bank++) begin
          if (count[bank] > 0) begin
            banks++;
          end
          if (count[bank] > count[own]) begin
            own = bank;
          end
        end
        if (banks != 2) begin
          continue;
        end
        if (last <= first || !accept_ns[lane].exists(first) || !accept_ns[lane].exists(last)) begin
          complain($sformatf("sub-frame %0d lane %0d: no acceptance time of word %0d or %0d", sf, lane, first, last));
          continue;
        end
        rate = real'(last - first) * core_period / (accept_ns[lane][last] - accept_ns[lane][first]);
        if (!probed[lane][own]) begin
          pairs++;
        end
        probed[lane][own] = 1'b1;
        if (rate < lowest) begin
          lowest = rate;
          lowest_lane = lane;
          lowest_sf = sf;
        end
        if (rate > highest) begin
          highest = rate;
        end
        if (rate < PASSING_RATE) begin
          complain($sformatf("sub-frame %0d: probe lane %0d, own bank %0d, took %0.3f words per core cycle, under %0.2f",
                             sf, lane, own, rate, PASSING_RATE));
        end
      end
    end
    $display("passing: %0d of %0d lane and bank pairs probed, %0.3f to %0.3f words per core cycle, lowest lane %0d in %0d",
             pairs, LANES * BANKS, lowest, highest, lowest_lane, lowest_sf);
    if (pairs != LANES * BANKS) begin
      complain($sformatf("case passing probes %0d of %0d lane and bank pairs", pairs, LANES * BANKS));
    end
  endtask

  // tests
  task automatic test_workload();
    int sustained = 0;
    watchdog_cycles = 80000;
    reset_engine(1'b0);
    lanes_never_wait(lane_rate);
    sink_mode = SINK_ALWAYS;
    begin_pass("workload", 0, "workload");
    foreach (sf_hits[sf]) begin
      if (sf_hits[sf] >= SUSTAINED_HITS) begin
        sustained++;
      end
    end
    if (sustained < 4) begin
      complain($sformatf("case workload has %0d sub-frames of at least %0d hits", sustained, SUSTAINED_HITS));
    end

    // clk_tdc stops once in a warm-up sub-frame, and the lanes with it
    wait_progress(0, 50);
    @(negedge clk_tdc);
    stop_tdc(60, "warm-up");
    end_pass();

    // window from the first to the last accepted hit of the sub-frames of at least 16,400 hits
    $display("sustained window: %0d hits from %0.1f ns to %0.1f ns", window_hits, window_first_ns, window_last_ns);
    $display("FIGURE events_per_cycle %0.3f", window_rate());
    $display("FIGURE lane_words_dropped %0d", words_dropped + words_reset_lost);
    $display("FIGURE lane_wait_cycles %0d", wait_cycles);
    if (window_rate() < SUSTAINED_RATE) begin
      complain($sformatf("%0.3f events per core cycle in the sustained window, under %0.1f", window_rate(),
                         SUSTAINED_RATE));
    end
    if (words_dropped + words_reset_lost != 0) begin
      complain($sformatf("%0d of %0d lane words offered were not taken, at %0.3f words per clk_tdc cycle and lane",
                         words_dropped + words_reset_lost, words_offered, lane_rate));
    end
    if (wait_cycles != 0) begin
      complain($sformatf("lanes held words back in %0d clk_tdc cycles", wait_cycles));
    end
  endtask

  // Sub-frames 2 to 5 of case workload are offered past the loss-free rate. Every dropped word must show as the drop
  // flag of the lane's next word taken, in the trailer of that word's sub-frame, once in LANE_DROPS, and as a word
  // missing from the stream of the model fed with the words taken.
  task automatic test_lane_overload();
    real overload = OVERLOAD_RATE;
    int flagged_trailers = 0;
    watchdog_cycles = 80000;
    void'($value$plusargs("overload_rate=%f", overload));
    reset_engine(1'b1);
    lanes_never_wait(lane_rate);
    drops_allowed = 1'b1;
    for (int sf = OVERLOAD_FIRST_SF; sf <= OVERLOAD_LAST_SF; sf++) begin
      sf_rate[sf] = overload;
    end
    window_from_sf = OVERLOAD_FIRST_SF;
    window_to_sf = OVERLOAD_LAST_SF;
    sink_mode = SINK_ALWAYS;
    begin_pass("workload", 0, "overload");
    $display("pass overload: sub-frames %0d to %0d offered with probability %0.3f", OVERLOAD_FIRST_SF, OVERLOAD_LAST_SF,
             overload);
    end_pass();
    foreach (drop_flags[sf]) begin
      if (drop_flags[sf] != '0) begin
        flagged_trailers++;
      end
    end
    $display("overload at %0.3f: %0d words dropped, %0d flagged words in %0d trailers, %0d end markers inferred, %0.3f events per core cycle taken in sub-frames %0d to %0d",
             overload, words_dropped, drop_count, flagged_trailers, taken_inferred, window_rate(), OVERLOAD_FIRST_SF,
             OVERLOAD_LAST_SF);
    $display("FIGURE overload_words_dropped %0d", words_dropped);
    if (words_dropped == 0) begin
      complain($sformatf("no word dropped at %0.3f words per clk_tdc cycle and lane, so no loss was counted", overload));
    end
    window_from_sf = -1;
    drops_allowed = 1'b0;
  endtask

  task automatic test_acquire();
    watchdog_cycles = 200000;
    reset_engine(1'b1);
    lane_honour = 1'b1;
    lane_percent = 100;
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    begin_pass("acquire", 0, "acquire");
    end_pass();
    reset_engine(1'b0);
    sink_mode = SINK_ALWAYS;
    begin_pass("retire", 0, "retire, saturated lanes");
    end_pass();
    reset_engine(1'b1);
    lane_percent = 45;
    sink_mode = SINK_RANDOM;
    sink_percent = 40;
    begin_pass("retire", 0, "retire, paced lanes, throttled out_ready");
    end_pass();
  endtask

  task automatic test_lane_errors();
    watchdog_cycles = 60000;
    reset_engine(1'b0);
    lane_honour = 1'b1;
    lane_percent = 100;
    sink_mode = SINK_ALWAYS;
    begin_pass("lane_errors", 0, "lane_errors");
    end_pass();
    axi_write_timed(REG_LANE_ERRORS, 32'd0, 4'b0000, 0, 0, response_unused);
    expect_register(REG_LANE_ERRORS, 32'd0, "LANE_ERRORS after a write");
  endtask

  // lanes that may not wait run at 35 percent: a 3,000-hit sub-frame of case quad_reset must outlast the
  // filter pass of the one before, or the barrier rightly holds the lanes
  task automatic test_resets();
    watchdog_cycles = 150000;
    reset_engine(1'b0);
    lanes_never_wait(lane_rate);
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    begin_pass("dark_zones", 0, "stopped quadrant");
    wait_progress(1, 50);
    reset_tdc_port();
    reset_stopped_quad(0);
    wait_progress(7, 50);
    reset_out_port();
    end_pass();
    reset_engine(1'b1);
    begin_pass("dark_zones", 0, "reset at end markers");
    reset_quad_at_marker(1, 3);
    end_pass();
  endtask

  task automatic test_resets_rst_n();
    watchdog_cycles = 150000;
    reset_engine(1'b0);
    lanes_never_wait(lane_rate);
    sink_mode = SINK_STALLS;
    sink_stall_min = 10;
    sink_stall_max = 100;
    sink_run_min = 20;
    sink_run_max = 200;
    begin_pass("dark_zones", 0, "mid-traffic rst_n");
    wait_progress(3, 40);
    reset_quad(2, 20);
    wait_progress(7, 50);
    abort_pass();
    reset_engine(1'b1);
    sink_mode = SINK_ALWAYS;
    begin_pass("dark_zones", 0, "after rst_n");
    wait_progress(5, 70);
    reset_quad(3, 5);
    end_pass();

    // Many tracked pixels, on lanes paced evenly at 35% that never wait: a 3,000-hit sub-frame of case quad_reset
    // must outlast the filter pass of the one before, or the barrier rightly holds the lanes
    reset_engine(1'b0);
    lanes_wait();
    lane_honour = 1'b0;
    lane_even = 1'b1;
    lane_percent = 35;
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    begin_pass("quad_reset", 10, "tracked pixels");
    wait_progress(3, 40);
    reset_quad(1, 20);
    end_pass();
  endtask

  task automatic test_stops();
    watchdog_cycles = 80000;
    reset_engine(1'b1);
    lanes_never_wait(lane_rate);
    sink_mode = SINK_RANDOM;
    sink_percent = 90;
    begin_pass("dark_zones", 0, "stops");
    for (int quad = 0; quad < QUADS; quad++) begin
      stop_quad(quad, 300);
    end
    stop_across(QUADS - 1);
    wait_progress(DARK_FIRST_SF + QUADS, 50);
    @(negedge clk_tdc);
    stop_tdc(60, "sustained");
    wait_progress(DARK_FIRST_SF + QUADS + 1, 20);
    stop_out();
    end_pass();
    $display("FIGURE restart_cycles_max %0d", restart_max);
  endtask

  task automatic test_backpressure();
    int last_accepted;
    int idle;
    int used;
    real rate;
    watchdog_cycles = 320000;

    // marker-only lane with out_ready low until the lanes stall or finish
    reset_engine(1'b0);
    lane_honour = 1'b1;
    lane_percent = 100;
    lane_junk_on_stall = 1'b1;
    sink_mode = SINK_HOLD;
    begin_pass("marker_only", 0, "marker-only lane, out_ready low");
    last_accepted = 0;
    idle = 0;
    while (!lanes_done() && idle < 3000) begin
      @(negedge clk_core);
      idle = lane_accepted == last_accepted ? idle + 1 : 0;
      last_accepted = int'(lane_accepted);
    end
    $display("out_ready held low until core cycle %0d, %0d junk markers dropped", core_cycles, junk_dropped);
    sink_mode = SINK_ALWAYS;
    end_pass();
    lane_junk_on_stall = 1'b0;
    if (drop_count == 0) begin
      complain("no lane word carried a drop flag with out_ready held low");
    end
    axi_write_timed(REG_LANE_DROPS, 32'hFFFF_FFFF, 4'b0000, 0, 0, response_unused);
    expect_register(REG_LANE_DROPS, 32'd0, "LANE_DROPS after a write");

    // uneven quadrants with a throttled stream
    reset_engine(1'b1);
    sink_mode = SINK_RANDOM;
    sink_percent = 25;
    begin_pass("uneven", 0, "uneven quadrants, throttled out_ready");
    end_pass();

    // long stalls, with junk markers offered while a lane is held off
    reset_engine(1'b0);
    sink_mode = SINK_STALLS;
    sink_stall_min = 200;
    sink_stall_max = 2000;
    sink_run_min = 20;
    sink_run_max = 300;
    lane_junk_on_stall = 1'b1;
    begin_pass("acquire", 10, "long stream stalls");
    end_pass();
    lane_junk_on_stall = 1'b0;

    // two saturated banks, each fed by four lanes that wait
    reset_engine(1'b1);
    lanes_wait();
    lane_percent = 100;
    lane_by_bank = 1'b1;
    sink_mode = SINK_ALWAYS;
    window_all = 1'b1;
    record_accepts = 1'b1;
    begin_pass("saturate", 0, "two saturated banks");
    end_pass();
    window_all = 1'b0;
    record_accepts = 1'b0;
    lane_by_bank = 1'b0;
    used = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_hits[bank] > 0) begin
        used++;
      end
    end
    if (used != 2) begin
      complain($sformatf("case saturate uses %0d banks", used));
    end
    check_saturated_banks();
    rate = used > 0 ? window_rate() / real'(used) : 0.0;
    $display("saturated banks: %0d, %0d hits from %0.1f ns to %0.1f ns", used, window_hits, window_first_ns,
             window_last_ns);
    $display("FIGURE saturated_bank_rate %0.3f", rate);
    $display("FIGURE saturated_bank_rate_idle %0.3f", saturated_idle_rate);
    $display("FIGURE saturated_bank_rate_pass %0.3f", saturated_pass_rate);

    // hits past a hit that waits at a hot bank
    reset_engine(1'b0);
    lanes_wait();
    lane_percent = 100;
    sink_mode = SINK_ALWAYS;
    record_accepts = 1'b1;
    begin_pass("passing", 0, "hits past a hot bank");
    end_pass();
    record_accepts = 1'b0;
    check_passing();
  endtask

  // lane buffering against a held barrier
  localparam int OUT_FIFO_WORDS = 512;
  // an end-of-pass word leaves the quadrant with up to three results of its quadrant still in the merge's receive FIFO
  localparam int RECEIVE_SPARE = 3 * QUADS;

  bit [LANES-1:0] bound_flags [int];
  int bound_drops = 0;
  int bound_flagged = 0;

  function automatic int subframe_words(input int sf);
    return trailer_index(base_words, sf) - (sf == 0 ? -1 : trailer_index(base_words, sf - 1));
  endfunction

  // clk_out stops with the stream drained after sub-frame streamed. Each lane then offers its first HELD_WORDS
  // words of the held sub-frame without waiting, and extra[lane] shot-end markers after them, which must be dropped
  task automatic bound_hold(input int streamed, input int extra [LANES]);
    logic [31:0] status;
    int last = streamed;
    int room = OUT_FIFO_WORDS;
    int held;
    int most = 0;
    int drops = 0;
    int dropped_before;
    int tries = 0;
    real stop_ns;
    bit [LANES-1:0] flags = '0;

    // last trailer that fits, and the pass after it, which cannot end
    while (last + 1 < pass_subframes && subframe_words(last + 1) <= room) begin
      room -= subframe_words(last + 1);
      last++;
    end
    held = last + 3;
    if (held >= pass_subframes || subframe_words(last + 1) - 1 - room <= RECEIVE_SPARE) begin
      complain($sformatf("case %s: sub-frame %0d cannot be held after sub-frame %0d", case_name, held, streamed));
      return;
    end

    // stream drained, lanes at a sub-frame boundary
    for (int lane = 0; lane < LANES; lane++) begin
      lane_stop[lane] = lane_sf_start[lane][streamed + 1];
    end
    wait_trailers(streamed + 1, 60000);
    do begin
      @(negedge clk_out);
    end while (out_valid);
    out_enable = 1'b0;
    stop_ns = $realtime;
    $display("clk_out stopped after trailer %0d; %0d words fit up to trailer %0d, so sub-frame %0d is held", streamed,
             OUT_FIFO_WORDS - room, last, held);

    // up to the held sub-frame, lanes wait for tdc_ready
    for (int lane = 0; lane < LANES; lane++) begin
      lane_stop[lane] = lane_sf_start[lane][held];
    end
    while (!lanes_done()) begin
      @(negedge clk_core);
    end
    do begin
      axi_read(REG_STATUS, status);
      tries++;
    end while (status[31:16] != 16'(last) && tries < 2000);
    core_wait(1000);
    axi_read(REG_STATUS, status);
    if (status[31:16] != 16'(last)) begin
      complain($sformatf("last trailer written with clk_out stopped is %0d, expected %0d", status[31:16], last));
    end

    // at the bound, then past it
    lane_honour = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_stop[lane] = lane_sf_start[lane][held] + HELD_WORDS;
    end
    while (!lanes_done()) begin
      @(negedge clk_core);
    end
    repeat (4) @(negedge clk_tdc);
    if (tdc_ready != '0) begin
      complain($sformatf("tdc_ready %b with %0d words of held sub-frame %0d in every lane", tdc_ready, HELD_WORDS, held));
    end
    $display("%0d words of held sub-frame %0d in every lane after clk_out stopped for %0.1f ns, tdc_ready %b",
             HELD_WORDS, held, $realtime - stop_ns, tdc_ready);

    // Every lane's head now holds the shot-end marker that opens the held sub-frame, and quadrant 0, which is dark,
    // has finished its passes, so no work waits for it and its stop must be granted while the lanes are held.
    @(posedge clk_core);
    #(core_period * 0.29);
    quad_stop_req[0] = 1'b1;
    wait_stopped(0, 64);
    core_wait(100);
    restart_quad(0);

    lane_hold = '1;
    dropped_before = junk_dropped;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_stop[lane] = lane_sf_start[lane][pass_subframes];
      if (extra[lane] > 0) begin
        flags[lane] = 1'b1;
      end
      if (extra[lane] > most) begin
        most = extra[lane];
      end
      drops += extra[lane];
    end
    @(posedge clk_tdc);
    for (int step = 0; step < most; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_junk_now[lane] = step < extra[lane];
      end
      @(posedge clk_tdc);
    end
    lane_junk_now = '0;
    repeat (2) @(negedge clk_tdc);
    if (junk_dropped - dropped_before != drops) begin
      complain($sformatf("held sub-frame %0d: %0d words dropped, expected %0d", held, junk_dropped - dropped_before, drops));
    end
    bound_drops += drops;
    bound_flags[held] = flags;
    bound_flagged += $countones(flags);

    // clk_out restarts, and the lanes go on waiting for tdc_ready
    out_enable = 1'b1;
    lane_honour = 1'b1;
    resume_lanes();
  endtask

  // after the pass: drop flags and LANE_DROPS against the words offered past the bound
  task automatic check_bound();
    logic [31:0] data;
    if (junk_dropped != bound_drops) begin
      complain($sformatf("%0d words dropped in the pass, expected %0d", junk_dropped, bound_drops));
    end
    if (drop_count != bound_flagged) begin
      complain($sformatf("%0d words taken with the drop flag, expected %0d", drop_count, bound_flagged));
    end
    axi_read(REG_LANE_DROPS, data);
    if (data != 32'(bound_flagged)) begin
      complain($sformatf("LANE_DROPS %0d, expected %0d", data, bound_flagged));
    end
    for (int sf = 0; sf < got_trailers; sf++) begin
      logic [RESULT_W-1:0] trailer = got_words[trailer_index(got_words, sf)];
      bit [LANES-1:0] want = bound_flags.exists(sf) ? bound_flags[sf] : '0;
      if (trailer[TRL_LANE_DROP_LSB+:LANES] != want) begin
        complain($sformatf("sub-frame %0d: lane drop flags %b, expected %b", sf, trailer[TRL_LANE_DROP_LSB+:LANES], want));
      end
    end
    $display("lane bound: %0d words dropped past the bound, %0d flagged words, LANE_DROPS %0d", junk_dropped,
             drop_count, data);
  endtask

  task automatic test_lane_bound();
    int at_bound [LANES] = '{default: 0};
    int past [LANES] = '{0, 1, 2, 0, 1, 2, 0, 1};
    int flow_percent = 0;
    watchdog_cycles = 200000;
    reset_engine(1'b0);
    lane_even = 1'b1;
    sink_mode = SINK_ALWAYS;

    // +flow_percent=N measures instead: case workload with lanes that never wait from sub-frame 3 on
    if ($value$plusargs("flow_percent=%d", flow_percent)) begin
      lane_honour = 1'b0;
      lane_honour_sf = 3;
      lane_percent = flow_percent;
      begin_pass("workload", 0, $sformatf("workload, lanes that never wait at %0d percent", flow_percent));
      end_pass();
      lane_honour_sf = 0;
      return;
    end

    lane_honour = 1'b1;
    lane_percent = 75;
    begin_pass("lane_bound", 0, "lane buffering at a held barrier");
    bound_hold(7, at_bound);
    bound_hold(17, past);
    end_pass();
    check_bound();
  endtask

  // from the last end marker of a sub-frame taken at the lanes to its trailer on the stream
  task automatic check_pass_times();
    longint longest = 0;
    int longest_sf = 0;
    for (int sf = 0; sf < pass_subframes; sf++) begin
      if (!marker_cycle.exists(sf) || !trailer_cycle.exists(sf)) begin
        complain($sformatf("pass %s: no end marker or no trailer timed for sub-frame %0d", pass_label, sf));
      end else if (trailer_cycle[sf] - marker_cycle[sf] > longest) begin
        longest = trailer_cycle[sf] - marker_cycle[sf];
        longest_sf = sf;
      end
    end
    $display("pass %s: longest time from the last end marker to the trailer %0d core cycles, sub-frame %0d", pass_label,
             longest, longest_sf);
    if (longest > PASS_LIMIT) begin
      complain($sformatf("trailer of sub-frame %0d came %0d core cycles after its last end marker, over %0d", longest_sf,
                         longest, PASS_LIMIT));
    end
  endtask

  task automatic test_scan();
    watchdog_cycles = 400000;
    reset_engine(1'b0);
    lane_honour = 1'b1;
    lane_percent = 100;
    sink_mode = SINK_ALWAYS;
    begin_pass("scan", 0, "scan and busy banks");
    end_pass();
    check_pass_times();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] old_data;
    logic [1:0] response;
    logic [7:0] unmapped [6] = '{8'h0C, 8'h28, 8'h3C, 8'h48, 8'h80, 8'hFC};
    logic [31:0] widths [6] = '{32'hFF, 32'hFF, 32'hF, 32'h7F, 32'hF, 32'hFF};
    logic [CFG_W-1:0] reset_set = RESET_CFG;
    logic [CFG_W-1:0] second_set;
    watchdog_cycles = 60000;

    // values after rst_n
    reset_engine(1'b0);
    wait_quadrants_ready();
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_STATUS, 32'hFFFF_FF00, "STATUS after rst_n");
    expect_register(REG_COMMIT, 32'd0, "COMMIT");
    expect_register(REG_LANE_ERRORS, 32'd0, "LANE_ERRORS after rst_n");
    expect_register(REG_LANE_DROPS, 32'd0, "LANE_DROPS after rst_n");
    for (int index = 0; index < 6; index++) begin
      expect_register(config_address(index), config_field(reset_set, index), "reset value");
    end

    // defined bits and strobes
    for (int index = 0; index < 6; index++) begin
      logic [7:0] address = config_address(index);
      axi_write(address, 32'hFFFF_FFFF);
      expect_register(address, widths[index], "all ones written");
      axi_write_timed(address, 32'h0000_0000, 4'b0000, 0, 0, response);
      expect_register(address, widths[index], "write without strobes");
      axi_write_timed(address, 32'h1234_5600, 4'b1110, 0, 0, response);
      expect_register(address, widths[index], "write without byte 0 strobe");
      axi_write_timed(address, 32'hFFFF_FF00 | 32'(index + 1), 4'b0001, 0, 0, response);
      expect_register(address, 32'(index + 1) & widths[index], "byte 0 strobe");
    end

    // unmapped addresses and read-only registers
    foreach (unmapped[k]) begin
      axi_read_resp(unmapped[k], data, response);
      if (response != 2'b10) begin
        complain($sformatf("read of unmapped %02h answered %b", unmapped[k], response));
      end
      axi_write_timed(unmapped[k], 32'h5A5A_5A5A, 4'b1111, 0, 0, response);
      if (response != 2'b10) begin
        complain($sformatf("write to unmapped %02h answered %b", unmapped[k], response));
      end
    end
    axi_write_timed(REG_ID, 32'h0, 4'b1111, 0, 0, response);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    axi_write_timed(REG_STATUS, 32'h0, 4'b1111, 0, 0, response);
    expect_register(REG_STATUS, 32'hFFFF_FF00, "STATUS after a write");

    // address and data in either order
    axi_write_timed(REG_GAIN, 32'h9, 4'b1111, 0, 3, response);
    expect_register(REG_GAIN, 32'h9, "data after address");
    axi_write_timed(REG_GAIN, 32'h6, 4'b1111, 3, 0, response);
    expect_register(REG_GAIN, 32'h6, "address after data");

    // responses held back by the master
    response_delay = 5;
    axi_write(REG_ACQ_THRESH, 32'h5A);
    expect_register(REG_ACQ_THRESH, 32'h5A, "with held responses");
    fork
      expect_register(REG_ID, ID_VALUE, "held read during a held write");
      axi_write(REG_ACQ_THRESH, 32'h3C);
    join
    response_delay = 0;
    expect_register(REG_ACQ_THRESH, 32'h3C, "after held responses");

    // read and write of one register in one cycle
    axi_read(REG_MISS_LIMIT, old_data);
    fork
      axi_read(REG_MISS_LIMIT, data);
      axi_write(REG_MISS_LIMIT, old_data ^ 32'h5);
    join
    if (aw_edge != ar_edge) begin
      complain($sformatf("read and write offered together were taken at clk_cfg edges %0d and %0d", ar_edge, aw_edge));
    end
    if (data !== old_data) begin
      complain($sformatf("read in the cycle of a write returns %08h, expected the old %08h", data, old_data));
    end
    expect_register(REG_MISS_LIMIT, old_data ^ 32'h5, "after the simultaneous write");

    // commit ignores strobes, and pending registers keep their values
    axi_write_timed(REG_COMMIT, 32'd1, 4'b0000, 0, 0, response);
    generation = 1;
    expect_commit_pending();
    expect_register(REG_COMMIT, 32'd0, "COMMIT after a commit");
    expect_register(REG_MISS_LIMIT, old_data ^ 32'h5, "pending after a commit");

    // second rst_n in the other phase, then a commit during traffic
    reset_engine(1'b1);
    for (int index = 0; index < 6; index++) begin
      expect_register(config_address(index), config_field(reset_set, index), "reset value after a second rst_n");
    end
    lane_honour = 1'b1;
    lane_percent = 100;
    sink_mode = SINK_RANDOM;
    sink_percent = 85;
    begin_pass("commit", 12, "commit during traffic");
    config_load[0] = '1;
    $readmemh(case_file("config_commit.hex"), config_load, 0, 0);
    second_set = config_load[0][CFG_W-1:0];
    if (config_load[0][CFG_W]) begin
      complain("case commit has no second configuration");
    end
    wait_progress(2, 10);
    write_pending(second_set);
    wait_progress(5, 60);
    commit();
    note_commit();
    wait_commit_loaded(400);
    end_pass();

    // a second commit before the first has loaded both parities
    reset_engine(1'b0);
    begin_pass("commit", 12, "two commits in a row");
    wait_progress(2, 10);
    write_pending(second_set);
    wait_progress(5, 30);
    commit();
    commit();
    double_commit = 1'b1;
    note_commit();
    wait_commit_loaded(400);
    end_pass();
    double_commit = 1'b0;
  endtask

  task automatic note_commit();
    commit_bound = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_sf[lane] + 1 > commit_bound) begin
        commit_bound = lane_sf[lane] + 1;
      end
    end
    pass_mode = MODE_COMMIT;
  endtask

  // restart record: one pass for each stop and each reset of a domain alone
  bit record_on = 1'b0;
  real record_stop_ns = 0.0;
  real record_restart_ns = 0.0;
  int record_cycles = -1;
  longint record_release_cycle = 0;
  longint record_lane_start = 0;
  longint record_hits_start [QUADS];
  longint record_hits_sent [QUADS];

  // written by a probe at the quadrant pins, which the restart script binds into every rte_quadrant
  bit probe_present [QUADS] = '{default: 1'b0};
  longint probe_hits [QUADS] = '{default: 0};
  longint probe_ready_cycle [QUADS] = '{default: 0};
  longint probe_first_hit_cycle [QUADS] = '{default: 0};

  for (genvar q = 0; q < QUADS; q++) begin : g_record_quad
    always @(negedge quad_running[q]) begin
      if (record_on) begin
        record_stop_ns = $realtime;
      end
    end

    initial begin
      forever begin
        int cycles;
        @(negedge quad_stop_req[q]);
        if (record_on) begin
          record_restart_ns = $realtime;
          cycles = 0;
          do begin
            @(posedge clk_core);
            cycles++;
            @(negedge clk_core);
          end while (!quad_running[q] && cycles < 64);
          record_cycles = cycles;
        end
      end
    end

    initial begin
      forever begin
        @(negedge rst_quad_n[q]);
        if (record_on) begin
          record_stop_ns = $realtime;
        end
        @(posedge rst_quad_n[q]);
        if (record_on) begin
          record_restart_ns = $realtime;
          record_release_cycle = core_cycles;
        end
      end
    end
  end

  // clk_tdc and clk_out count from the first edge of the restarted clock
  real tdc_edge_ns = 0.0;
  real out_edge_ns = 0.0;

  always @(posedge clk_tdc) tdc_edge_ns = $realtime;
  always @(posedge clk_out) out_edge_ns = $realtime;

  initial begin
    forever begin
      int cycles;
      @(negedge tdc_enable);
      if (record_on) begin
        record_stop_ns = tdc_edge_ns;
      end
      @(posedge tdc_enable);
      @(posedge clk_tdc);
      if (record_on) begin
        record_restart_ns = $realtime;
        cycles = 1;
        @(negedge clk_tdc);
        while (tdc_ready != '1 && cycles < 64) begin
          @(posedge clk_tdc);
          cycles++;
          @(negedge clk_tdc);
        end
        record_cycles = cycles;
      end
    end
  end

  initial begin
    forever begin
      int cycles;
      @(negedge out_enable);
      if (record_on) begin
        record_stop_ns = out_edge_ns;
      end
      @(posedge out_enable);
      @(posedge clk_out);
      if (record_on) begin
        record_restart_ns = $realtime;
        cycles = 1;
        @(negedge clk_out);
        while (!out_valid && cycles < 64) begin
          @(posedge clk_out);
          cycles++;
          @(negedge clk_out);
        end
        record_cycles = cycles;
      end
    end
  end

  initial begin
    forever begin
      int cycles;
      @(negedge rst_tdc_n);
      if (record_on) begin
        record_stop_ns = $realtime;
      end
      @(posedge rst_tdc_n);
      if (record_on) begin
        record_restart_ns = $realtime;
        cycles = 0;
        do begin
          @(posedge clk_tdc);
          cycles++;
          @(negedge clk_tdc);
        end while (tdc_ready != '1 && cycles < 64);
        record_cycles = cycles;
      end
    end
  end

  initial begin
    forever begin
      int cycles;
      @(negedge rst_out_n);
      if (record_on) begin
        record_stop_ns = $realtime;
      end
      @(posedge rst_out_n);
      if (record_on) begin
        record_restart_ns = $realtime;
        cycles = 0;
        do begin
          @(posedge clk_out);
          cycles++;
          @(negedge clk_out);
        end while (!out_valid && cycles < 64);
        record_cycles = cycles;
      end
    end
  end

  // +restart_drop_word discards one received stream word, to show that the record catches a lost event
  initial begin
    if ($test$plusargs("restart_drop_word")) begin
      while (!record_on || got_words.size() < 10) begin
        @(negedge clk_out);
      end
      void'(got_words.pop_back());
      $display("stream word %0d discarded by +restart_drop_word", got_words.size());
    end
  end

  task automatic record_begin(input string name, input int subframes, input string label, input bit odd_release);
    reset_engine(odd_release);
    for (int quad = 0; quad < QUADS; quad++) begin
      record_hits_start[quad] = probe_hits[quad];
      probe_first_hit_cycle[quad] = 0;
    end
    record_lane_start = lane_accepted;
    record_stop_ns = 0.0;
    record_restart_ns = 0.0;
    record_cycles = -1;
    record_release_cycle = 0;
    record_on = 1'b1;
    begin_pass(name, subframes, label);
  endtask

  // stream words against the model's: a word short is lost, a word over is duplicated
  task automatic count_stream_differences(output int missing, output int extra);
    int last = got_trailers > 0 ? trailer_index(got_words, got_trailers - 1) : -1;
    missing = 0;
    extra = got_words.size() - last - 1;
    if (got_trailers > pass_subframes) begin
      extra += got_trailers - pass_subframes;
    end
    for (int sf = 0; sf < pass_subframes; sf++) begin
      logic [RESULT_W-1:0] got [$];
      logic [RESULT_W-1:0] want [$];
      int balance [logic [RESULT_W-1:0]];
      int skip = -1;
      balance.delete();
      slice(got_words, sf, got);
      slice(expect_words, sf, want);
      if (pass_mode == MODE_QUAD && lost_first >= 0 && sf >= lost_first && (lost_last < 0 || sf <= lost_last)) begin
        skip = pass_quad;
      end
      if (got.size() == 0) begin
        missing += want.size();
        continue;
      end
      for (int k = 0; k < want.size() - 1; k++) begin
        balance[want[k]] = balance.exists(want[k]) ? balance[want[k]] + 1 : 1;
      end
      for (int k = 0; k < got.size() - 1; k++) begin
        balance[got[k]] = balance.exists(got[k]) ? balance[got[k]] - 1 : -1;
      end
      foreach (balance[word]) begin
        if (balance[word] < 0) begin
          extra -= balance[word];
        end else if (balance[word] > 0 && result_quad(word) != skip) begin
          missing += balance[word];
        end
      end
    end
  endtask

  task automatic record_end(input string domain, input string event_name, input int errors_before);
    int missing;
    int extra;
    int lost;
    int duplicated;
    int dropped = 0;
    int reset_quad_index = -1;
    string model;
    longint sent;
    longint hits = 0;
    longint taken = 0;
    end_pass();
    record_on = 1'b0;
    count_stream_differences(missing, extra);
    sent = lane_accepted - record_lane_start;
    lost = int'(words_dropped) + missing;
    dropped = int'(words_reset_lost);
    duplicated = extra;
    if (pass_mode == MODE_QUAD) begin
      reset_quad_index = pass_quad;
    end

    // hits taken at the lane ports
    for (int quad = 0; quad < QUADS; quad++) begin
      record_hits_sent[quad] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (taken_words[lane][k]) begin
        logic [PIXEL_W-1:0] pixel = taken_words[lane][k][LANE_PIXEL_LSB+:PIXEL_W];
        if (is_hit(taken_words[lane][k][LANE_W-1:0])) begin
          record_hits_sent[{pixel[10], pixel[5]}]++;
        end
      end
    end

    // hits at the quadrant pins; the reset quadrant's hits are dropped by design until it is ready
    for (int quad = 0; quad < QUADS; quad++) begin
      longint delivered = probe_hits[quad] - record_hits_start[quad];
      hits += record_hits_sent[quad];
      taken += delivered;
      if (!probe_present[quad]) begin
        complain($sformatf("no probe at the pins of quadrant %0d", quad));
      end else if (delivered > record_hits_sent[quad]) begin
        duplicated += int'(delivered - record_hits_sent[quad]);
      end else if (quad == reset_quad_index) begin
        dropped += int'(record_hits_sent[quad] - delivered);
      end else begin
        lost += int'(record_hits_sent[quad] - delivered);
      end
    end

    // a quadrant reset counts from its ready level to the first hit taken at its pins
    if (reset_quad_index >= 0) begin
      longint ready = probe_ready_cycle[reset_quad_index];
      longint first = probe_first_hit_cycle[reset_quad_index];
      record_cycles = ready > record_release_cycle && first >= ready ? int'(first - ready) : -1;
      $display("%s: ctl_ready %0d core cycles after the release, first hit %0d cycles later", domain,
               ready - record_release_cycle, first - ready);
    end

    if (record_cycles < 0) begin
      complain($sformatf("%s %s: no restart seen at the ports", domain, event_name));
    end else if (record_cycles > RESTART_LIMIT) begin
      complain($sformatf("%s %s: %0d cycles to accept work again", domain, event_name, record_cycles));
    end
    if (lost != 0 || duplicated != 0) begin
      complain($sformatf("%s %s: %0d events lost, %0d duplicated", domain, event_name, lost, duplicated));
    end
    model = errors == errors_before ? "match" : $sformatf("differs (%0d)", errors - errors_before);
    $display("RESTART %s %s: stop %0.3f ns, restart %0.3f ns, %0d cycles, sent %0d, received %0d, hits %0d, taken %0d, dropped %0d, lost %0d, duplicated %0d, model %s",
             domain, event_name, record_stop_ns, record_restart_ns, record_cycles, sent, got_words.size(), hits, taken,
             dropped, lost, duplicated, model);
  endtask

  task automatic test_restart();
    int errors_before;
    watchdog_cycles = 1000000;

    // stops in the sustained sub-frames of case dark_zones, each quadrant in its dark one, with lanes that never wait
    lanes_never_wait(lane_rate);
    sink_mode = SINK_RANDOM;
    sink_percent = 90;
    for (int quad = 0; quad < QUADS; quad++) begin
      errors_before = errors;
      record_begin("dark_zones", DARK_FIRST_SF + quad + 1, $sformatf("stop of quadrant %0d", quad), quad[0]);
      stop_quad(quad, 200);
      record_end($sformatf("clk_core_q%0d", quad), "stop", errors_before);
    end
    errors_before = errors;
    record_begin("dark_zones", 3, "stop of clk_tdc", 1'b0);
    wait_progress(2, 20);
    @(negedge clk_tdc);
    stop_tdc(60, "sustained");
    record_end("clk_tdc", "stop", errors_before);
    errors_before = errors;
    record_begin("dark_zones", 3, "stop of clk_out", 1'b1);
    wait_progress(2, 60);
    stop_out();
    record_end("clk_out", "stop", errors_before);

    // each reset alone in a lit sustained sub-frame, so that hits for a reset quadrant come from its first ready cycle
    sink_percent = 80;
    for (int quad = 0; quad < QUADS; quad++) begin
      errors_before = errors;
      record_begin("dark_zones", 6, $sformatf("rst_quad_n[%0d] in mid-traffic", quad), quad[0]);
      wait_progress(2, 40);
      reset_quad(quad, 20);
      record_end($sformatf("rst_quad_n[%0d]", quad), "reset", errors_before);
    end
    errors_before = errors;
    record_begin("dark_zones", 6, "rst_tdc_n in mid-traffic", 1'b0);
    wait_progress(1, 50);
    reset_tdc_port();
    record_end("rst_tdc_n", "reset", errors_before);
    errors_before = errors;
    record_begin("dark_zones", 6, "rst_out_n in mid-traffic", 1'b1);
    wait_progress(5, 50);
    reset_out_port();
    record_end("rst_out_n", "reset", errors_before);
    $display("FIGURE restart_cycles_max %0d", restart_max);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", lane_seed));
    void'($value$plusargs("lane_rate=%f", lane_rate));
    show_trailers = $test$plusargs("trailers");
    $display("test %s, clk_core period %0.3f ns, cases in %s", test_name, core_period, case_root);
    // power-on: a simulator applies an asynchronous reset on its falling edge, while a
    // flop in silicon is held by its level; from a random start a reset synchronizer can
    // already read asserted, and its falling edge then never comes. Eight clk_core cycles
    // with rst_n high let every synchronizer whose clock runs read released, so that the
    // first rst_n below reaches every register by an edge, as its level would in silicon
    core_wait(8);
    case (test_name)
      "workload": test_workload();
      "lane_overload": test_lane_overload();
      "acquire": test_acquire();
      "resets": test_resets();
      "resets_rst_n": test_resets_rst_n();
      "stops": test_stops();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "lane_errors": test_lane_errors();
      "scan": test_scan();
      "lane_bound": test_lane_bound();
      "restart": test_restart();
      default: complain($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s done at core cycle %0d", test_name, core_cycles);
    finish_bench();
  end

endmodule
