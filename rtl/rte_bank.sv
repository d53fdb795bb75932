module rte_bank
  import rte_pkg::*;
#(
  localparam int WIDTH_W = $bits(RESET_GATE_WIDTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   word_valid,
  input  logic [BANK_WORD_W-1:0] word,
  output logic [COUNT_W-1:0]     taken,

  input  logic [WIDTH_W-1:0]     gate_width_even,
  input  logic [WIDTH_W-1:0]     gate_width_odd,

  input  logic                   clearing,
  input  logic [BANK_ADDR_W-1:0] clear_addr,

  output logic                   marker_retired,
  output logic [SF_W-1:0]        marker_sf,
  input  logic                   marker_release,

  input  logic                   pass_active,
  input  logic                   pass_parity,
  input  logic                   read_allow,
  output logic                   read_issue,
  output logic                   read_valid,
  output logic [BANK_ADDR_W-1:0] read_addr,
  output logic [TRACK_W-1:0]     read_track,
  output logic [5*CNT_W-1:0]     read_counts,
  input  logic                   write_push,
  input  logic                   write_skip,
  input  logic                   write_free,
  input  logic [BANK_ADDR_W-1:0] write_addr,
  input  logic [HALF_W-1:0]      write_half,
  input  logic [2*MISS_W-1:0]    write_miss,
  output logic                   pass_done,

  output logic                   hit_valid,
  output logic                   hit_parity,
  output logic [BANK_ADDR_W-1:0] hit_addr,
  output logic [RANGE_W-HIST_SHIFT-1:0] hit_bin
);

  localparam int COUNTS_W = 5 * CNT_W;
  localparam int WORD_ADDR_W = BANK_ADDR_W + 1;
  localparam int PIXELS_IN_FLIGHT = 3;

  // bank queue
  logic                   head_valid;
  logic [BANK_WORD_W-1:0] head_word;
  logic                   head_marker;
  logic                   head_parity;
  logic [BANK_ADDR_W-1:0] head_addr;
  logic [RANGE_W-1:0]     head_bin;
  logic                   pop;

  rte_bank_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(word_valid),
    .push_word(word),
    .head_valid(head_valid),
    .head_word(head_word),
    .pop(pop)
  );

  assign head_marker = head_word[BANK_MARKER_BIT];
  assign head_parity = head_word[BANK_PARITY_BIT];
  assign head_addr = head_word[BANK_ADDR_LSB +: BANK_ADDR_W];
  assign head_bin = head_word[BANK_RANGE_LSB +: RANGE_W];

  // pipeline state
  logic                   a_hit;
  logic                   a_read;
  logic                   a_marker;
  logic                   a_parity;
  logic [BANK_ADDR_W-1:0] a_addr;
  logic [RANGE_W-1:0]     a_bin;
  logic                   r_hit;
  logic                   r_read;
  logic                   r_marker;
  logic                   r_parity;
  logic [BANK_ADDR_W-1:0] r_addr;
  logic [RANGE_W-1:0]     r_bin;
  logic                   i_hit;
  logic                   i_read;
  logic                   i_marker;
  logic                   i_parity;
  logic [BANK_ADDR_W-1:0] i_addr;
  logic [RANGE_W-1:0]     i_bin;
  logic                   i_take_w;
  logic                   i_take_written1;
  logic                   i_take_written2;
  logic                   w_write;
  logic                   w_marker;
  logic [WORD_ADDR_W-1:0] w_addr;
  logic [COUNTS_W-1:0]    w_counts;
  logic                   written1_write;
  logic [WORD_ADDR_W-1:0] written1_addr;
  logic [COUNTS_W-1:0]    written1_counts;
  logic [COUNTS_W-1:0]    written2_counts;

  // pass state
  logic [BANK_ADDR_W:0]   pass_read_count;
  logic [BANK_ADDR_W:0]   pass_finished;
  logic [1:0]             in_flight;
  logic [3:0]             starve;
  logic [BANK_ADDR_W-1:0] buffer_addr [PIXELS_IN_FLIGHT];
  logic [HALF_W-1:0]      buffer_half [PIXELS_IN_FLIGHT];
  logic [2*MISS_W-1:0]    buffer_miss [PIXELS_IN_FLIGHT];
  logic [1:0]             buffer_write_ptr;
  logic [1:0]             buffer_read_ptr;
  logic [1:0]             buffer_count;

  // macro-side flops
  logic                   track_enable;
  logic                   track_write;
  logic                   track_read;
  logic [HALF_W-1:0]      track_wdata_half;
  logic [2*MISS_W-1:0]    track_wdata_miss;
  logic                   track_mask_even;
  logic                   track_mask_odd;
  logic                   counter_enable;
  logic                   counter_write;
  logic                   counter_read;
  logic [TRACK_W-1:0]     track_rdata;
  // verilator lint_off UNUSEDSIGNAL
  // bits 31:30 of a counter word are always written 0, and port B only writes
  logic [COUNTER_W-1:0]   counter_rdata;
  logic [COUNTER_W-1:0]   counter_write_side;
  // verilator lint_on UNUSEDSIGNAL
  logic [TRACK_W-1:0]     captured_track;
  logic [COUNTS_W-1:0]    captured_counts;

  // issue to stage A
  logic head_hit;
  logic hit_go;
  logic marker_busy;
  logic marker_go;
  logic slot_free;
  logic write_pending;
  logic read_ready;
  logic pass_wants;
  logic force_free;
  logic pass_write_go;
  logic pass_read_go;

  assign head_hit = head_valid && !head_marker;
  assign marker_busy = a_marker || r_marker || i_marker || w_marker;
  assign write_pending = buffer_count != 2'd0;

  // a pass read may issue while the one before it is in stage R, because the filter takes a full
  // landing register within two cycles and the new data lands three cycles later
  assign read_ready = pass_active && !pass_read_count[BANK_ADDR_W] && read_allow
                      && !a_read && (in_flight != 2'(PIXELS_IN_FLIGHT));

  assign pass_wants = pass_active && (write_pending || read_ready);
  assign force_free = pass_wants && (starve == 4'(PASS_STARVE_CYCLES));

  assign hit_go = head_hit && !clearing && !force_free;

  // a marker waits at the head while the one before it is still in the pipeline or not yet taken
  // by the filter, so one number register per bank is enough
  assign marker_go = head_valid && head_marker && !marker_busy && !marker_retired && !clearing;
  assign pop = hit_go || marker_go;

  assign slot_free = !clearing && !hit_go;
  assign pass_write_go = slot_free && pass_active && write_pending;
  assign pass_read_go = slot_free && !write_pending && read_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
      marker_sf <= '0;
      marker_retired <= 1'b0;
      starve <= '0;
    end else begin
      if (pop) begin
        taken <= taken + 1'b1;
      end
      if (marker_go) begin
        marker_sf <= head_word[SF_W-1:0];
      end
      if (w_marker) begin
        marker_retired <= 1'b1;
      end else if (marker_release) begin
        marker_retired <= 1'b0;
      end
      if (!pass_wants || slot_free) begin
        starve <= '0;
      end else begin
        starve <= starve + 1'b1;
      end
    end
  end

  // stage A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_hit <= 1'b0;
      a_read <= 1'b0;
      a_marker <= 1'b0;
      a_parity <= 1'b0;
      a_addr <= '0;
      a_bin <= '0;
      track_enable <= 1'b0;
      track_write <= 1'b0;
      track_read <= 1'b0;
      track_wdata_half <= '0;
      track_wdata_miss <= '0;
      track_mask_even <= 1'b0;
      track_mask_odd <= 1'b0;
      counter_enable <= 1'b0;
      counter_write <= 1'b0;
      counter_read <= 1'b0;
    end else begin
      a_hit <= hit_go;
      a_read <= pass_read_go;
      a_marker <= marker_go;
      if (clearing) begin
        a_parity <= 1'b0;
        a_addr <= clear_addr;
      end else if (hit_go) begin
        a_parity <= head_parity;
        a_addr <= head_addr;
      end else if (pass_write_go) begin
        a_parity <= pass_parity;
        a_addr <= buffer_addr[buffer_read_ptr];
      end else begin
        a_parity <= pass_parity;
        a_addr <= pass_read_count[BANK_ADDR_W-1:0];
      end
      a_bin <= head_bin;
      track_enable <= clearing || hit_go || pass_write_go || pass_read_go;
      track_write <= clearing || pass_write_go;
      track_read <= hit_go || pass_read_go;
      track_wdata_half <= clearing ? '0 : buffer_half[buffer_read_ptr];
      track_wdata_miss <= clearing ? '0 : buffer_miss[buffer_read_ptr];
      track_mask_even <= clearing || (pass_write_go && !pass_parity);
      track_mask_odd <= clearing || (pass_write_go && pass_parity);
      counter_enable <= clearing || hit_go || pass_read_go;
      counter_write <= clearing;
      counter_read <= hit_go || pass_read_go;
    end
  end

  // macros
  rte_sram_track u_track (
    .clk(clk),
    .enable(track_enable),
    .write(track_write),
    .read(track_read),
    .addr(a_addr),
    .wdata({track_wdata_miss, track_wdata_half, track_wdata_half}),
    .mask({{(2*MISS_W){1'b1}}, {HALF_W{track_mask_odd}}, {HALF_W{track_mask_even}}}),
    .rdata(track_rdata)
  );

  rte_sram_2p u_counter (
    .a_clk(clk),
    .a_enable(counter_enable),
    .a_write(counter_write),
    .a_read(counter_read),
    .a_addr({a_parity, a_addr}),
    .a_wdata('0),
    .a_mask('1),
    .a_rdata(counter_rdata),
    .b_clk(clk),
    .b_enable(w_write),
    .b_write(w_write),
    .b_read(1'b0),
    .b_addr(w_addr),
    .b_wdata({{(COUNTER_W-COUNTS_W){1'b0}}, w_counts}),
    .b_mask('1),
    .b_rdata(counter_write_side)
  );

  // stage R: read data lands in flops beside the macro pins
  always_ff @(posedge clk) begin
    captured_track <= track_rdata;
    captured_counts <= counter_rdata[COUNTS_W-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_hit <= 1'b0;
      r_read <= 1'b0;
      r_marker <= 1'b0;
      r_parity <= 1'b0;
      r_addr <= '0;
      r_bin <= '0;
    end else begin
      r_hit <= a_hit;
      r_read <= a_read;
      r_marker <= a_marker;
      r_parity <= a_parity;
      r_addr <= a_addr;
      r_bin <= a_bin;
    end
  end

  // the three writes ahead of a hit are compared one cycle early, against the ops that will be in
  // W and one and two edges past W when the hit reaches stage I, which keeps the compares out of
  // the counter loop
  logic [WORD_ADDR_W-1:0] r_word_addr;
  logic                   i_writes;

  assign r_word_addr = {r_parity, r_addr};
  assign i_writes = i_hit || i_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_hit <= 1'b0;
      i_read <= 1'b0;
      i_marker <= 1'b0;
      i_parity <= 1'b0;
      i_addr <= '0;
      i_bin <= '0;
      i_take_w <= 1'b0;
      i_take_written1 <= 1'b0;
      i_take_written2 <= 1'b0;
    end else begin
      i_hit <= r_hit;
      i_read <= r_read;
      i_marker <= r_marker;
      i_parity <= r_parity;
      i_addr <= r_addr;
      i_bin <= r_bin;
      i_take_w <= i_writes && ({i_parity, i_addr} == r_word_addr);
      i_take_written1 <= w_write && (w_addr == r_word_addr);
      i_take_written2 <= written1_write && (written1_addr == r_word_addr);
    end
  end

  // stage I: classify
  logic [HALF_W-1:0]  half;
  logic [WIDTH_W-1:0] gate_width;
  logic [1:0]         early;
  logic [1:0]         late;
  logic [4:0]         count_select;

  assign half = i_parity ? captured_track[2*HALF_W-1:HALF_W] : captured_track[HALF_W-1:0];
  assign gate_width = i_parity ? gate_width_odd : gate_width_even;

  for (genvar k = 0; k < 2; k++) begin : g_echo
    logic [GATE_W-1:0] gate;
    logic              valid;
    logic [GATE_W:0]   offset;
    logic [GATE_W-1:0] ahead;

    assign gate = half[k*(GATE_W+1) +: GATE_W];
    assign valid = half[k*(GATE_W+1) + GATE_W];
    assign offset = {1'b0, i_bin} - {1'b0, gate};
    // for a bin below the gate, gate - bin - 1
    assign ahead = ~offset[GATE_W-1:0];

    assign late[k] = valid && !offset[GATE_W] && (offset[GATE_W-1:WIDTH_W] == '0)
                     && (offset[WIDTH_W-1:0] < gate_width);
    assign early[k] = valid && offset[GATE_W] && (ahead[GATE_W-1:WIDTH_W] == '0)
                      && (ahead[WIDTH_W-1:0] < gate_width);
  end

  assign count_select[0] = early[0];
  assign count_select[1] = late[0];
  assign count_select[2] = !early[0] && !late[0] && early[1];
  assign count_select[3] = !early[0] && !late[0] && late[1];
  assign count_select[4] = !early[0] && !late[0] && !early[1] && !late[1];

  // stage I: forward, increment
  logic [COUNTS_W-1:0] base;
  logic [COUNTS_W-1:0] counted;

  always_comb begin
    if (i_take_w) begin
      base = w_counts;
    end else if (i_take_written1) begin
      base = written1_counts;
    end else if (i_take_written2) begin
      base = written2_counts;
    end else begin
      base = captured_counts;
    end
  end

  for (genvar f = 0; f < 5; f++) begin : g_count
    logic [CNT_W-1:0] value;

    assign value = base[f*CNT_W +: CNT_W];
    assign counted[f*CNT_W +: CNT_W] = (count_select[f] && (value != '1)) ? value + 1'b1 : value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_write <= 1'b0;
      w_marker <= 1'b0;
      w_addr <= '0;
      w_counts <= '0;
      written1_write <= 1'b0;
      written1_addr <= '0;
      written1_counts <= '0;
      written2_counts <= '0;
    end else begin
      w_write <= clearing || i_writes;
      w_marker <= i_marker;
      w_addr <= clearing ? {1'b1, clear_addr} : {i_parity, i_addr};
      w_counts <= i_hit ? counted : '0;
      written1_write <= w_write;
      written1_addr <= w_addr;
      written1_counts <= w_counts;
      written2_counts <= written1_counts;
    end
  end

  // pass writes wait for a free cycle, one entry for every pixel that may be in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_ptr <= '0;
      buffer_read_ptr <= '0;
      buffer_count <= '0;
      for (int e = 0; e < PIXELS_IN_FLIGHT; e++) begin
        buffer_addr[e] <= '0;
        buffer_half[e] <= '0;
        buffer_miss[e] <= '0;
      end
    end else begin
      if (write_push) begin
        buffer_addr[buffer_write_ptr] <= write_addr;
        buffer_half[buffer_write_ptr] <= write_half;
        buffer_miss[buffer_write_ptr] <= write_miss;
        buffer_write_ptr <= (buffer_write_ptr == 2'(PIXELS_IN_FLIGHT - 1)) ? '0 : buffer_write_ptr + 1'b1;
      end
      if (pass_write_go) begin
        buffer_read_ptr <= (buffer_read_ptr == 2'(PIXELS_IN_FLIGHT - 1)) ? '0 : buffer_read_ptr + 1'b1;
      end
      buffer_count <= buffer_count + {1'b0, write_push} - {1'b0, pass_write_go};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_read_count <= '0;
      pass_finished <= '0;
      in_flight <= '0;
    end else begin
      if (!pass_active) begin
        pass_read_count <= '0;
        pass_finished <= '0;
      end else begin
        if (pass_read_go) begin
          pass_read_count <= pass_read_count + 1'b1;
        end
        pass_finished <= pass_finished + {{BANK_ADDR_W{1'b0}}, pass_write_go} + {{BANK_ADDR_W{1'b0}}, write_skip}
                         + {{BANK_ADDR_W{1'b0}}, write_free};
      end
      in_flight <= in_flight + {1'b0, pass_read_go} - {1'b0, pass_write_go} - {1'b0, write_skip} - {1'b0, write_free};
    end
  end

  assign pass_done = pass_finished[BANK_ADDR_W];

  assign read_issue = pass_read_go;
  assign read_valid = i_read;
  assign read_addr = i_addr;
  assign read_track = captured_track;
  assign read_counts = captured_counts;

  assign hit_valid = i_hit;
  assign hit_parity = i_parity;
  assign hit_addr = i_addr;
  assign hit_bin = i_bin[RANGE_W-1:HIST_SHIFT];

endmodule
