module rte_filter
  import rte_pkg::*;
#(
  localparam int SLOT_W = $clog2(ACQ_SLOTS),
  localparam int BIN_W = $clog2(HIST_BINS),
  localparam int COUNTS_W = 5 * CNT_W,
  localparam int THRESH_W = $bits(RESET_ACQ_THRESH),
  localparam int ROOM_W = $clog2(RES_CREDITS + 1)
) (
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic [CFG_W-1:CFG_BG_SCALE_LSB]         cfg_even,
  input  logic [CFG_W-1:CFG_BG_SCALE_LSB]         cfg_odd,

  input  logic [1:0]                              marker_retired,
  input  logic [SF_W-1:0]                         marker_sf,
  output logic                                    marker_release,

  output logic                                    pass_active,
  output logic                                    pass_parity,
  output logic [1:0]                              read_allow,
  input  logic [1:0]                              read_issue,
  input  logic [1:0]                              read_valid,
  input  logic [1:0][BANK_ADDR_W-1:0]             read_addr,
  input  logic [1:0][TRACK_W-1:0]                 read_track,
  input  logic [1:0][COUNTS_W-1:0]                read_counts,
  output logic [1:0]                              write_push,
  output logic [1:0]                              write_skip,
  output logic [1:0]                              write_free,
  output logic [BANK_ADDR_W-1:0]                  write_addr,
  output logic [HALF_W-1:0]                       write_half,
  output logic [2*MISS_W-1:0]                     write_miss,
  input  logic [1:0]                              pass_done,

  output logic [THRESH_W-1:0]                     threshold,
  output logic                                    eval_start,
  input  logic                                    eval_done,
  input  logic [ACQ_SLOTS-1:0]                    watch_valid,
  input  logic [ACQ_SLOTS-1:0][LOCAL_PIXEL_W-1:0] watch_pixel,
  input  logic [ACQ_SLOTS-1:0]                    peak1_valid,
  input  logic [ACQ_SLOTS-1:0][BIN_W-1:0]         peak1_bin,
  input  logic [ACQ_SLOTS-1:0]                    peak2_valid,
  input  logic [ACQ_SLOTS-1:0][BIN_W-1:0]         peak2_bin,
  output logic                                    assign_write,
  output logic [SLOT_W-1:0]                       assign_slot,
  output logic                                    assign_valid,
  output logic [LOCAL_PIXEL_W-1:0]                assign_pixel,

  input  logic [ROOM_W-1:0]                       result_room,
  output logic                                    result_push,
  output logic [RESULT_W-1:0]                     result_word
);

  localparam int PIXELS = 1 << LOCAL_PIXEL_W;
  localparam int GROUP_W = 3;
  localparam int GROUP = 1 << GROUP_W;
  localparam int SCALE_W = $bits(RESET_BG_SCALE);
  localparam int GAIN_W = $bits(RESET_GAIN);
  localparam int TRACK_MIN_W = $bits(RESET_TRACK_MIN);
  localparam int MISS_LIMIT_W = $bits(RESET_MISS_LIMIT);
  localparam int PRODUCT_W = AMP_W + GAIN_W + 1;
  localparam int RES_SF_W = RESULT_W - 2 - RES_SF_LSB;

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_EVAL,
    PASS_SWEEP,
    PASS_SCAN,
    PASS_FINISH
  } pass_state_t;

  pass_state_t      state;
  logic [SF_W-1:0]  pass_sf;
  logic             start;

  // active set of the pass parity
  logic [CFG_W-1:CFG_BG_SCALE_LSB] cfg;
  logic [SCALE_W-1:0]              bg_scale;
  logic [GAIN_W-1:0]               gain;
  logic [TRACK_MIN_W-1:0]          track_min;
  logic [MISS_LIMIT_W-1:0]         miss_limit;

  assign cfg = pass_parity ? cfg_odd : cfg_even;
  assign bg_scale = cfg[CFG_BG_SCALE_LSB +: SCALE_W];
  assign gain = cfg[CFG_GAIN_LSB +: GAIN_W];
  assign track_min = cfg[CFG_TRACK_MIN_LSB +: TRACK_MIN_W];
  assign miss_limit = cfg[CFG_MISS_LIMIT_LSB +: MISS_LIMIT_W];
  assign threshold = cfg[CFG_ACQ_THRESH_LSB +: THRESH_W];

  assign pass_parity = pass_sf[0];
  assign pass_active = state == PASS_SWEEP;

  // pass sequence
  logic                     scan_done;
  logic                     scan_write;
  logic [SLOT_W:0]          scan_slot;
  logic [LOCAL_PIXEL_W-1:0] scan_ptr;
  logic [LOCAL_PIXEL_W-1:0] cursor;
  logic [LOCAL_PIXEL_W:0]   remaining;
  logic                     end_push;

  assign start = (state == PASS_IDLE) && (&marker_retired);
  assign marker_release = start;
  assign eval_start = start;
  assign end_push = (state == PASS_FINISH) && (result_room != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PASS_IDLE;
      pass_sf <= '0;
    end else begin
      case (state)
        PASS_IDLE: begin
          if (start) begin
            pass_sf <= marker_sf;
            state <= PASS_EVAL;
          end
        end
        PASS_EVAL: begin
          if (eval_done) begin
            state <= PASS_SWEEP;
          end
        end
        PASS_SWEEP: begin
          if (&pass_done) begin
            state <= PASS_SCAN;
          end
        end
        PASS_SCAN: begin
          if (scan_done) begin
            state <= PASS_FINISH;
          end
        end
        default: begin
          if (end_push) begin
            state <= PASS_IDLE;
          end
        end
      endcase
    end
  end

  // landing registers, one per bank
  logic [1:0]                   land_valid;
  logic [BANK_ADDR_W-1:0]       land_addr [2];
  logic [HALF_W-1:0]            land_newer [2];
  logic [2*MISS_W-1:0]          land_miss [2];
  logic [COUNTS_W-1:0]          land_counts [2];
  logic [CNT_W-1:0]             land_bgsub [2];
  logic [1:0]                   land_blank;
  logic [1:0]                   land_emit;
  logic [1:0]                   land_freed;
  logic [1:0]                   released;
  logic [1:0]                   take;
  logic                         prefer_odd;
  logic [2:0]                   reserved;
  logic                         s2_valid;
  logic                         s2_emit;

  assign take[0] = land_valid[0] && (!land_valid[1] || !prefer_odd);
  assign take[1] = land_valid[1] && !take[0];

  // a pass read holds a result port entry until stage 3 has decided on its word, with a margin
  // of two for bank 1 because both banks can issue in one cycle; reads need no free landing
  // register, as a bank spaces them by two cycles and a full register is taken within two
  for (genvar b = 0; b < 2; b++) begin : g_land
    // verilator lint_off UNUSEDSIGNAL
    // the low bits of the product fall below the scale's binary point
    logic [CNT_W+SCALE_W-1:0] scaled;
    // verilator lint_on UNUSEDSIGNAL
    logic [CNT_W-1:0]         bgsub;
    logic [HALF_W-1:0]        older_half;
    logic [HALF_W-1:0]        newer_half;
    logic                     spawn_source;
    logic                     can_emit;
    logic                     blank;

    assign read_allow[b] = {1'b0, reserved} + 4'(b + 1) <= {1'b0, result_room};
    assign scaled = read_counts[b][CNT_BG_LSB +: CNT_W] * bg_scale;
    assign older_half = pass_parity ? read_track[b][2*HALF_W-1:HALF_W] : read_track[b][HALF_W-1:0];
    assign newer_half = pass_parity ? read_track[b][HALF_W-1:0] : read_track[b][2*HALF_W-1:HALF_W];
    assign bgsub = (scaled[CNT_W+SCALE_W-1:BG_SHIFT+CNT_W] != '0) ? '1 : scaled[BG_SHIFT +: CNT_W];

    always_comb begin
      spawn_source = 1'b0;
      for (int m = 0; m < ACQ_SLOTS; m++) begin
        if (watch_valid[m] && peak1_valid[m] && (watch_pixel[m] == {read_addr[b], 1'(b)})) begin
          spawn_source = 1'b1;
        end
      end
    end

    // a pixel with no valid newer echo and no slot peak cannot emit, so it gives its entry back
    // as it lands, and one whose older half and misses are clear as well needs no write, so its
    // bank is released a cycle later
    assign can_emit = newer_half[GATE_W] || newer_half[2*GATE_W+1] || spawn_source;
    assign blank = (older_half == '0) && (read_track[b][MISS_LSB +: 2*MISS_W] == '0);
    assign released[b] = read_valid[b] && !can_emit;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        land_valid[b] <= 1'b0;
        land_addr[b] <= '0;
        land_newer[b] <= '0;
        land_miss[b] <= '0;
        land_counts[b] <= '0;
        land_bgsub[b] <= '0;
        land_blank[b] <= 1'b0;
        land_emit[b] <= 1'b0;
        land_freed[b] <= 1'b0;
        write_free[b] <= 1'b0;
      end else begin
        write_free[b] <= released[b] && blank;
        if (read_valid[b]) begin
          land_valid[b] <= 1'b1;
          land_addr[b] <= read_addr[b];
          land_newer[b] <= newer_half;
          land_miss[b] <= read_track[b][MISS_LSB +: 2*MISS_W];
          land_counts[b] <= read_counts[b];
          land_bgsub[b] <= bgsub;
          land_blank[b] <= blank;
          land_emit[b] <= can_emit;
          land_freed[b] <= !can_emit && blank;
        end else if (take[b]) begin
          land_valid[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_odd <= 1'b0;
      reserved <= '0;
    end else begin
      if (take[0]) begin
        prefer_odd <= 1'b1;
      end else if (take[1]) begin
        prefer_odd <= 1'b0;
      end
      reserved <= reserved + {2'b00, read_issue[0]} + {2'b00, read_issue[1]} - {2'b00, s2_valid && s2_emit}
                  - {2'b00, released[0]} - {2'b00, released[1]};
    end
  end

  // stage 1: background subtraction
  logic                     in_bank;
  logic [HALF_W-1:0]        in_newer;
  logic [COUNTS_W-1:0]      in_counts;
  logic [CNT_W-1:0]         in_bgsub;
  logic                     s1_valid;
  logic [LOCAL_PIXEL_W-1:0] s1_pixel;
  logic [HALF_W-1:0]        s1_newer;
  logic [2*MISS_W-1:0]      s1_miss;
  logic [CNT_W-1:0]         s1_bg;
  logic                     s1_blank;
  logic                     s1_emit;
  logic                     s1_freed;
  logic [AMP_W-1:0]         s1_amp [2];
  logic signed [AMP_W-1:0]  s1_diff [2];

  assign in_bank = take[1];
  assign in_newer = land_newer[in_bank];
  assign in_counts = land_counts[in_bank];
  assign in_bgsub = land_bgsub[in_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_pixel <= '0;
      s1_newer <= '0;
      s1_miss <= '0;
      s1_bg <= '0;
      s1_blank <= 1'b0;
      s1_emit <= 1'b0;
      s1_freed <= 1'b0;
    end else begin
      s1_valid <= |take;
      s1_pixel <= {land_addr[in_bank], in_bank};
      s1_newer <= in_newer;
      s1_miss <= land_miss[in_bank];
      s1_bg <= in_counts[CNT_BG_LSB +: CNT_W];
      s1_blank <= land_blank[in_bank];
      s1_emit <= land_emit[in_bank];
      s1_freed <= land_freed[in_bank];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_subtract
    logic [CNT_W-1:0] early_count;
    logic [CNT_W-1:0] late_count;
    logic [CNT_W-1:0] early_net;
    logic [CNT_W-1:0] late_net;

    assign early_count = in_counts[(k == 0 ? CNT_EARLY0_LSB : CNT_EARLY1_LSB) +: CNT_W];
    assign late_count = in_counts[(k == 0 ? CNT_LATE0_LSB : CNT_LATE1_LSB) +: CNT_W];
    assign early_net = (early_count > in_bgsub) ? early_count - in_bgsub : '0;
    assign late_net = (late_count > in_bgsub) ? late_count - in_bgsub : '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s1_amp[k] <= '0;
        s1_diff[k] <= '0;
      end else begin
        s1_amp[k] <= {1'b0, early_net} + {1'b0, late_net};
        s1_diff[k] <= $signed({1'b0, late_net}) - $signed({1'b0, early_net});
      end
    end
  end

  // stage 2: steering step and slot lookup
  logic [LOCAL_PIXEL_W-1:0]  s2_pixel;
  logic [1:0]                s2_was_valid;
  logic signed [GATE_W+1:0]  s2_sum [2];
  logic [1:0]                s2_weak;
  logic [MISS_W-1:0]         s2_miss [2];
  logic [AMP_W-1:0]          s2_amp [2];
  logic [CNT_W-1:0]          s2_bg;
  logic                      s2_blank;
  logic                      s2_freed;
  logic                      s2_spawn1;
  logic [BIN_W-1:0]          s2_spawn1_bin;
  logic                      s2_spawn2;
  logic [BIN_W-1:0]          s2_spawn2_bin;

  for (genvar k = 0; k < 2; k++) begin : g_step
    logic signed [PRODUCT_W-1:0] product;
    logic signed [PRODUCT_W-1:0] step;
    logic [GATE_W-1:0]        gate;

    assign product = s1_diff[k] * $signed({1'b0, gain});
    assign step = product >>> GAIN_SHIFT;
    assign gate = s1_newer[k*(GATE_W+1) +: GATE_W];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s2_sum[k] <= '0;
        s2_weak[k] <= 1'b0;
        s2_miss[k] <= '0;
        s2_amp[k] <= '0;
        s2_was_valid[k] <= 1'b0;
      end else begin
        s2_sum[k] <= $signed({2'b00, gate}) + {{(GATE_W+2-PRODUCT_W){step[PRODUCT_W-1]}}, step};
        s2_weak[k] <= s1_amp[k] < track_min;
        s2_miss[k] <= s1_miss[k*MISS_W +: MISS_W];
        s2_amp[k] <= s1_amp[k];
        s2_was_valid[k] <= s1_newer[k*(GATE_W+1) + GATE_W];
      end
    end
  end

  logic                 spawn1;
  logic [BIN_W-1:0]     spawn1_bin;
  logic                 spawn2;
  logic [BIN_W-1:0]     spawn2_bin;

  always_comb begin
    spawn1 = 1'b0;
    spawn1_bin = '0;
    spawn2 = 1'b0;
    spawn2_bin = '0;
    for (int m = 0; m < ACQ_SLOTS; m++) begin
      if (watch_valid[m] && (watch_pixel[m] == s1_pixel)) begin
        spawn1 = spawn1 | peak1_valid[m];
        spawn1_bin = spawn1_bin | peak1_bin[m];
        spawn2 = spawn2 | peak2_valid[m];
        spawn2_bin = spawn2_bin | peak2_bin[m];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_pixel <= '0;
      s2_bg <= '0;
      s2_blank <= 1'b0;
      s2_emit <= 1'b0;
      s2_freed <= 1'b0;
      s2_spawn1 <= 1'b0;
      s2_spawn1_bin <= '0;
      s2_spawn2 <= 1'b0;
      s2_spawn2_bin <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_pixel <= s1_pixel;
      s2_bg <= s1_bg;
      s2_blank <= s1_blank;
      s2_emit <= s1_emit;
      s2_freed <= s1_freed;
      s2_spawn1 <= spawn1;
      s2_spawn1_bin <= spawn1_bin;
      s2_spawn2 <= spawn2;
      s2_spawn2_bin <= spawn2_bin;
    end
  end

  // stage 3: gate update, retirement and spawn, straight into the write buffers, map and result port
  logic [1:0]         kept;
  logic [GATE_W-1:0]  kept_gate [2];
  logic [MISS_W-1:0]  kept_miss [2];
  logic [1:0]         new_valid;
  logic [GATE_W-1:0]  new_gate [2];
  logic [MISS_W-1:0]  new_miss [2];
  logic [AMP_W-1:0]   amp_out [2];
  logic               tracked;
  logic               unchanged;

  for (genvar k = 0; k < 2; k++) begin : g_update
    logic [MISS_W-1:0] missed;

    assign missed = !s2_weak[k] ? '0 : (s2_miss[k] == '1) ? s2_miss[k] : s2_miss[k] + 1'b1;
    assign kept[k] = s2_was_valid[k] && (missed < miss_limit);
    assign kept_miss[k] = kept[k] ? missed : '0;

    always_comb begin
      if (!kept[k] || s2_sum[k][GATE_W+1]) begin
        kept_gate[k] = '0;
      end else if (s2_sum[k][GATE_W]) begin
        kept_gate[k] = '1;
      end else begin
        kept_gate[k] = s2_sum[k][GATE_W-1:0];
      end
    end

    assign amp_out[k] = kept[k] ? s2_amp[k] : '0;
  end

  // peak 1 takes the lower free echo, peak 2 the next free one
  always_comb begin
    new_valid = kept;
    for (int k = 0; k < 2; k++) begin
      new_gate[k] = kept_gate[k];
      new_miss[k] = kept_miss[k];
    end
    if (s2_spawn1 && !kept[0]) begin
      new_valid[0] = 1'b1;
      new_gate[0] = {s2_spawn1_bin, 1'b1, {(HIST_SHIFT-1){1'b0}}};
      new_miss[0] = '0;
      if (s2_spawn2 && !kept[1]) begin
        new_valid[1] = 1'b1;
        new_gate[1] = {s2_spawn2_bin, 1'b1, {(HIST_SHIFT-1){1'b0}}};
        new_miss[1] = '0;
      end
    end else if (s2_spawn1 && !kept[1]) begin
      new_valid[1] = 1'b1;
      new_gate[1] = {s2_spawn1_bin, 1'b1, {(HIST_SHIFT-1){1'b0}}};
      new_miss[1] = '0;
    end
  end

  assign tracked = |new_valid;

  // a pixel that was untracked with clear miss counts and stays so keeps its track word, which
  // spares the bank a cycle
  assign unchanged = s2_blank && !tracked;
  assign write_push[0] = s2_valid && !s2_pixel[0] && !unchanged;
  assign write_push[1] = s2_valid && s2_pixel[0] && !unchanged;
  assign write_skip[0] = s2_valid && !s2_pixel[0] && unchanged && !s2_freed;
  assign write_skip[1] = s2_valid && s2_pixel[0] && unchanged && !s2_freed;
  assign write_addr = s2_pixel[LOCAL_PIXEL_W-1:1];
  assign write_half = {new_valid[1], new_gate[1], new_valid[0], new_gate[0]};
  assign write_miss = {new_miss[1], new_miss[0]};

  // tracked map
  logic [PIXELS-1:0] tracked_map;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked_map <= '0;
    end else if (s2_valid) begin
      tracked_map[s2_pixel] <= tracked;
    end
  end

  // rotating scan over the tracked map, one group of eight pixels per cycle
  logic [GROUP_W:0]       span;
  logic [GROUP-1:0]       group_bits;
  logic [GROUP_W:0]       limit;
  logic [GROUP-1:0]       below_limit;
  logic [GROUP-1:0]       candidates;
  logic                   found;
  logic [GROUP_W-1:0]     found_index;
  logic [LOCAL_PIXEL_W-1:0] found_pixel;
  logic [GROUP_W:0]       skipped;

  assign span = (remaining >= (LOCAL_PIXEL_W+1)'(GROUP)) ? (GROUP_W+1)'(GROUP) : {1'b0, remaining[GROUP_W-1:0]};
  assign group_bits = tracked_map[cursor[LOCAL_PIXEL_W-1:GROUP_W] * GROUP +: GROUP];

  assign limit = {1'b0, cursor[GROUP_W-1:0]} + span;
  assign candidates = ~group_bits & ({GROUP{1'b1}} << cursor[GROUP_W-1:0]) & below_limit;

  for (genvar i = 0; i < GROUP; i++) begin : g_limit
    assign below_limit[i] = (GROUP_W+1)'(i) < limit;
  end

  always_comb begin
    found_index = '0;
    for (int i = GROUP - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        found_index = GROUP_W'(i);
      end
    end
  end

  assign found = |candidates;
  assign found_pixel = {cursor[LOCAL_PIXEL_W-1:GROUP_W], found_index};
  assign skipped = found ? {1'b0, found_index} - {1'b0, cursor[GROUP_W-1:0]} + 1'b1
                         : (GROUP_W+1)'(GROUP) - {1'b0, cursor[GROUP_W-1:0]};
  assign scan_done = scan_slot == (SLOT_W+1)'(ACQ_SLOTS);
  assign scan_write = (state == PASS_SCAN) && !scan_done && ((remaining == '0) || found);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_ptr <= '0;
      cursor <= '0;
      remaining <= '0;
      scan_slot <= '0;
    end else if (state == PASS_SWEEP) begin
      cursor <= scan_ptr;
      remaining <= (LOCAL_PIXEL_W+1)'(PIXELS);
      scan_slot <= '0;
    end else if ((state == PASS_SCAN) && !scan_done) begin
      if (scan_write) begin
        scan_slot <= scan_slot + 1'b1;
      end
      if (remaining != '0) begin
        if (found) begin
          cursor <= found_pixel + 1'b1;
          scan_ptr <= found_pixel + 1'b1;
        end else begin
          cursor <= {cursor[LOCAL_PIXEL_W-1:GROUP_W] + 1'b1, {GROUP_W{1'b0}}};
        end
        remaining <= (remaining > (LOCAL_PIXEL_W+1)'(skipped)) ? remaining - (LOCAL_PIXEL_W+1)'(skipped) : '0;
      end
    end
  end

  assign assign_write = scan_write;
  assign assign_slot = scan_slot[SLOT_W-1:0];
  assign assign_valid = remaining != '0;
  assign assign_pixel = found_pixel;

  // result and end-of-pass words
  logic [RESULT_W-1:0] pixel_word;
  logic [RESULT_W-1:0] end_word;

  always_comb begin
    pixel_word = '0;
    pixel_word[RESULT_W-1 -: 2] = TYPE_RESULT;
    pixel_word[RES_SF_LSB +: RES_SF_W] = pass_sf[RES_SF_W-1:0];
    pixel_word[RES_PIXEL_LSB +: LOCAL_PIXEL_W] = s2_pixel;
    pixel_word[RES_VALID1_BIT] = new_valid[1];
    pixel_word[RES_GATE1_LSB +: GATE_W] = new_gate[1];
    pixel_word[RES_VALID0_BIT] = new_valid[0];
    pixel_word[RES_GATE0_LSB +: GATE_W] = new_gate[0];
    pixel_word[RES_AMP1_LSB +: AMP_W] = amp_out[1];
    pixel_word[RES_AMP0_LSB +: AMP_W] = amp_out[0];
    pixel_word[RES_BG_LSB +: CNT_W] = s2_bg;
  end

  always_comb begin
    end_word = '0;
    end_word[RESULT_W-1 -: 2] = TYPE_END_OF_PASS;
    end_word[SF_W-1:0] = pass_sf;
  end

  assign result_push = (s2_valid && tracked) || end_push;
  assign result_word = (state == PASS_FINISH) ? end_word : pixel_word;

endmodule
