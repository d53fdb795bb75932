module rte_quadrant
  import rte_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // chains are stitched by the flow
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,
  input  logic        ctl_clk_en,
  input  logic [1:0]  ev_valid,
  input  logic [45:0] ev_data,
  output logic [7:0]  ev_taken,
  input  logic [38:0] cfg_even,
  input  logic [38:0] cfg_odd,
  output logic [3:0]  res_count,
  output logic [63:0] res_data,
  input  logic [3:0]  res_ack,
  output logic        ctl_ready,
  output logic [15:0] ctl_done
);

  localparam int COUNTS_W = 5 * CNT_W;
  localparam int SLOT_W = $clog2(ACQ_SLOTS);
  localparam int BIN_W = $clog2(HIST_BINS);
  localparam int WIDTH_W = $bits(RESET_GATE_WIDTH);
  localparam int THRESH_W = $bits(RESET_ACQ_THRESH);
  localparam int ROOM_W = $clog2(RES_CREDITS + 1);

  logic clk;
  logic rst_sync_n;

  rte_clock_gate u_stop_gate (
    .clk(clk_core),
    .enable(ctl_clk_en),
    .test_mode(test_mode),
    .gated_clk(clk)
  );

  rte_reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_sync_n)
  );

  assign scan_out = '0;

  // input registers
  logic [1:0]             word_valid;
  logic [BANK_WORD_W-1:0] word [2];
  logic [CFG_W-1:0]       cfg_even_q;
  logic [CFG_W-1:0]       cfg_odd_q;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      word_valid <= '0;
      word[0] <= '0;
      word[1] <= '0;
      cfg_even_q <= RESET_CFG;
      cfg_odd_q <= RESET_CFG;
    end else begin
      word_valid <= ev_valid;
      word[0] <= ev_data[BANK_WORD_W-1:0];
      word[1] <= ev_data[2*BANK_WORD_W-1:BANK_WORD_W];
      cfg_even_q <= cfg_even;
      cfg_odd_q <= cfg_odd;
    end
  end

  // SRAM clear after reset, the counter macros through both ports
  logic                   clearing;
  logic [BANK_ADDR_W-1:0] clear_addr;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
      ctl_ready <= 1'b0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 1'b1;
      if (clear_addr == '1) begin
        clearing <= 1'b0;
        ctl_ready <= 1'b1;
      end
    end
  end

  // banks
  logic [1:0]                  marker_retired;
  logic [SF_W-1:0]             marker_sf;
  // verilator lint_off UNUSEDSIGNAL
  logic [SF_W-1:0]             marker_sf_copy;
  // verilator lint_on UNUSEDSIGNAL
  logic                        marker_release;
  logic                        pass_active;
  logic                        pass_parity;
  logic [1:0]                  read_allow;
  logic [1:0]                  read_issue;
  logic [1:0]                  read_valid;
  logic [1:0][BANK_ADDR_W-1:0] read_addr;
  logic [1:0][TRACK_W-1:0]     read_track;
  logic [1:0][COUNTS_W-1:0]    read_counts;
  logic [1:0]                  write_push;
  logic [1:0]                  write_skip;
  logic [1:0]                  write_free;
  logic [BANK_ADDR_W-1:0]      write_addr;
  logic [HALF_W-1:0]           write_half;
  logic [2*MISS_W-1:0]         write_miss;
  logic [1:0]                  pass_done;
  logic [1:0]                  hit_valid;
  logic [1:0]                  hit_parity;
  logic [1:0][BANK_ADDR_W-1:0] hit_addr;
  logic [1:0][BIN_W-1:0]       hit_bin;

  rte_bank u_bank0 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .word_valid(word_valid[0]),
    .word(word[0]),
    .taken(ev_taken[COUNT_W-1:0]),
    .gate_width_even(cfg_even_q[CFG_GATE_WIDTH_LSB +: WIDTH_W]),
    .gate_width_odd(cfg_odd_q[CFG_GATE_WIDTH_LSB +: WIDTH_W]),
    .clearing(clearing),
    .clear_addr(clear_addr),
    .marker_retired(marker_retired[0]),
    .marker_sf(marker_sf),
    .marker_release(marker_release),
    .pass_active(pass_active),
    .pass_parity(pass_parity),
    .read_allow(read_allow[0]),
    .read_issue(read_issue[0]),
    .read_valid(read_valid[0]),
    .read_addr(read_addr[0]),
    .read_track(read_track[0]),
    .read_counts(read_counts[0]),
    .write_push(write_push[0]),
    .write_skip(write_skip[0]),
    .write_free(write_free[0]),
    .write_addr(write_addr),
    .write_half(write_half),
    .write_miss(write_miss),
    .pass_done(pass_done[0]),
    .hit_valid(hit_valid[0]),
    .hit_parity(hit_parity[0]),
    .hit_addr(hit_addr[0]),
    .hit_bin(hit_bin[0])
  );

  // both banks take each end marker in the same cycle, so bank 0's copy of its number serves
  rte_bank u_bank1 (
    .clk(clk),
    .rst_n(rst_sync_n),
    .word_valid(word_valid[1]),
    .word(word[1]),
    .taken(ev_taken[2*COUNT_W-1:COUNT_W]),
    .gate_width_even(cfg_even_q[CFG_GATE_WIDTH_LSB +: WIDTH_W]),
    .gate_width_odd(cfg_odd_q[CFG_GATE_WIDTH_LSB +: WIDTH_W]),
    .clearing(clearing),
    .clear_addr(clear_addr),
    .marker_retired(marker_retired[1]),
    .marker_sf(marker_sf_copy),
    .marker_release(marker_release),
    .pass_active(pass_active),
    .pass_parity(pass_parity),
    .read_allow(read_allow[1]),
    .read_issue(read_issue[1]),
    .read_valid(read_valid[1]),
    .read_addr(read_addr[1]),
    .read_track(read_track[1]),
    .read_counts(read_counts[1]),
    .write_push(write_push[1]),
    .write_skip(write_skip[1]),
    .write_free(write_free[1]),
    .write_addr(write_addr),
    .write_half(write_half),
    .write_miss(write_miss),
    .pass_done(pass_done[1]),
    .hit_valid(hit_valid[1]),
    .hit_parity(hit_parity[1]),
    .hit_addr(hit_addr[1]),
    .hit_bin(hit_bin[1])
  );

  // acquisition slots
  logic [THRESH_W-1:0]                       threshold;
  logic                                      eval_start;
  logic                                      eval_done;
  logic [ACQ_SLOTS-1:0]                      watch_valid;
  logic [ACQ_SLOTS-1:0][LOCAL_PIXEL_W-1:0]   watch_pixel;
  logic [ACQ_SLOTS-1:0]                      peak1_valid;
  logic [ACQ_SLOTS-1:0][BIN_W-1:0]           peak1_bin;
  logic [ACQ_SLOTS-1:0]                      peak2_valid;
  logic [ACQ_SLOTS-1:0][BIN_W-1:0]           peak2_bin;
  logic                                      assign_write;
  logic [SLOT_W-1:0]                         assign_slot;
  logic                                      assign_valid;
  logic [LOCAL_PIXEL_W-1:0]                  assign_pixel;

  rte_acq_slots u_slots (
    .clk(clk),
    .rst_n(rst_sync_n),
    .hit_valid(hit_valid),
    .hit_parity(hit_parity),
    .hit_addr(hit_addr),
    .hit_bin(hit_bin),
    .pass_parity(pass_parity),
    .threshold(threshold),
    .eval_start(eval_start),
    .eval_done(eval_done),
    .watch_valid(watch_valid),
    .watch_pixel(watch_pixel),
    .peak1_valid(peak1_valid),
    .peak1_bin(peak1_bin),
    .peak2_valid(peak2_valid),
    .peak2_bin(peak2_bin),
    .assign_write(assign_write),
    .assign_slot(assign_slot),
    .assign_valid(assign_valid),
    .assign_pixel(assign_pixel)
  );

  // loop filter
  logic [ROOM_W-1:0]   result_room;
  logic                result_push;
  logic [RESULT_W-1:0] result_word;

  rte_filter u_filter (
    .clk(clk),
    .rst_n(rst_sync_n),
    .cfg_even(cfg_even_q[CFG_W-1:CFG_BG_SCALE_LSB]),
    .cfg_odd(cfg_odd_q[CFG_W-1:CFG_BG_SCALE_LSB]),
    .marker_retired(marker_retired),
    .marker_sf(marker_sf),
    .marker_release(marker_release),
    .pass_active(pass_active),
    .pass_parity(pass_parity),
    .read_allow(read_allow),
    .read_issue(read_issue),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .read_track(read_track),
    .read_counts(read_counts),
    .write_push(write_push),
    .write_skip(write_skip),
    .write_free(write_free),
    .write_addr(write_addr),
    .write_half(write_half),
    .write_miss(write_miss),
    .pass_done(pass_done),
    .threshold(threshold),
    .eval_start(eval_start),
    .eval_done(eval_done),
    .watch_valid(watch_valid),
    .watch_pixel(watch_pixel),
    .peak1_valid(peak1_valid),
    .peak1_bin(peak1_bin),
    .peak2_valid(peak2_valid),
    .peak2_bin(peak2_bin),
    .assign_write(assign_write),
    .assign_slot(assign_slot),
    .assign_valid(assign_valid),
    .assign_pixel(assign_pixel),
    .result_room(result_room),
    .result_push(result_push),
    .result_word(result_word)
  );

  // result port
  rte_result_port u_result_port (
    .clk(clk),
    .rst_n(rst_sync_n),
    .push(result_push),
    .push_word(result_word),
    .room(result_room),
    .ack(res_ack),
    .sent_count(res_count),
    .sent_word(res_data),
    .done_sf(ctl_done)
  );

endmodule
