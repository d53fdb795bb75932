module mazaruni_rte
  import rte_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_tdc,
  input  logic         clk_out,
  input  logic         rst_n,
  input  logic [3:0]   rst_quad_n,
  input  logic         rst_tdc_n,
  input  logic         rst_out_n,
  input  logic [7:0]   tdc_valid,
  output logic [7:0]   tdc_ready,
  input  logic [215:0] tdc_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic [3:0]   quad_stop_req,
  output logic [3:0]   quad_running,
  output logic         cfg_phase,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // the top's own chains are stitched by the flow
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // words each lane can hold for one bank, past its head register
  localparam int LANE_QUEUE_DEPTH = 2;
  // lanes whose FIFO holds at least this many words are granted first
  localparam int LANE_URGENT_LEVEL = 16;

  logic rst_core_n;
  logic rst_cfg_n;
  logic rst_tdc_fifo_n;
  logic rst_lane_n;
  logic rst_out_fifo_n;
  logic rst_stream_n;
  logic lane_rst_in_n;
  logic stream_rst_in_n;
  logic clk_cfg;

  logic [LANES-1:0]                      fifo_write;
  logic [LANES-1:0][LANE_FIFO_W-1:0]     fifo_write_word;
  logic [LANES-1:0][LANE_USED_W-1:0]    fifo_used;
  logic [LANES-1:0]                      fifo_read;
  logic [LANES-1:0]                      fifo_valid;
  logic [LANES-1:0][LANE_FIFO_W-1:0]     fifo_word;

  logic [LANES-1:0][BANKS-1:0]           queue_hit;
  logic [LANES-1:0][BANKS-1:0]           queue_next;
  logic [LANES-1:0]                      lane_urgent;
  logic [LANES-1:0]                      sf_done;
  logic [LANES-1:0][BANKS-1:0][BANK_WORD_W-1:0] queue_word;
  logic [LANES-1:0][BANKS-1:0]           queue_grant;
  logic [LANES-1:0][QUADS-1:0]           hit_quadrant;
  logic [LANES-1:0][SF_W-1:0]            lane_shots;
  logic [LANES-1:0]                      lane_error;
  logic [LANES-1:0]                      lane_drop;
  logic [LANES-1:0]                      error_event;
  logic [LANES-1:0]                      drop_event;
  logic [LANES-1:0]                      left_at_marker;
  logic [LANES-1:0]                      left_next;
  logic [LANES-1:0]                      error_seen;
  logic [LANES-1:0]                      drop_seen;
  logic [3:0]                            error_increment;
  logic [3:0]                            drop_increment;

  logic [BANKS-1:0][LANES-1:0]           pick;
  logic [BANKS-1:0][LANES-1:0]           pick_held;
  logic [BANKS-1:0]                      hit_ready;
  logic [SF_W-1:0]                       marker;
  logic [SF_W-1:0]                       marker_last;
  logic                                  marker_pending;
  logic                                  marker_go;
  logic                                  marker_open;
  logic                                  next_open;
  logic [SF_W-1:0]                       open_sf;
  logic                                  open_pulse;
  logic                                  open_parity;
  logic [1:0]                            trailer_gen;
  logic [SF_W-1:0]                       merge_sf;
  logic                                  trailer_clear;
  logic [SF_W-1:0]                       last_trailer_sf;

  logic [QUADS-1:0]                      quad_rst_n;
  logic [QUADS-1:0]                      ctl_clk_en;
  logic [QUADS-1:0][1:0]                 ev_valid;
  logic [QUADS-1:0][2*BANK_WORD_W-1:0]   ev_data;
  logic [QUADS-1:0][2*COUNT_W-1:0]       ev_taken;
  logic [QUADS-1:0][COUNT_W-1:0]         res_count;
  logic [QUADS-1:0][RESULT_W-1:0]        res_data;
  logic [QUADS-1:0][COUNT_W-1:0]         res_ack;
  logic [QUADS-1:0][COUNT_W-1:0]         quad_res_ack;
  logic [QUADS-1:0]                      ctl_ready;
  logic [QUADS-1:0][SF_W-1:0]            ctl_done;
  logic [QUADS-1:0][QUAD_CHAINS-1:0]     quad_scan_out;

  logic [QUADS-1:0][2*COUNT_W-1:0]       back_taken;
  logic [QUADS-1:0][COUNT_W-1:0]         back_count;
  logic [QUADS-1:0][RESULT_W-1:0]        back_data;
  logic [QUADS-1:0]                      back_ready;
  logic [QUADS-1:0][SF_W-1:0]            back_done;
  logic [QUADS-1:0][2*COUNT_W-1:0]       quad_taken;
  logic [QUADS-1:0][COUNT_W-1:0]         capture_count;
  logic [QUADS-1:0][RESULT_W-1:0]        capture_data;
  logic [QUADS-1:0][COUNT_W-1:0]         staged_count;
  logic [QUADS-1:0][SF_W-1:0]            staged_done;
  logic [QUADS-1:0]                      quad_ready;
  logic [QUADS-1:0]                      quad_ready_prev;
  logic [QUADS-1:0]                      quad_ready_next;
  logic [QUADS-1:0]                      quad_in_reset;
  logic [QUADS-1:0][SF_W-1:0]            done;
  logic [QUADS-1:0]                      queue_busy;
  logic [QUADS-1:0]                      hit_waiting;
  logic [QUADS-1:0]                      work_pending;
  logic [QUADS-1:0]                      grant_enable_next;

  logic [CFG_W-1:0]                      pending_cfg;
  logic                                  commit_toggle;
  logic                                  errors_clear_toggle;
  logic                                  drops_clear_toggle;
  logic                                  commit_busy;
  logic [1:0]                            cfg_generation;
  logic [CFG_W-1:0]                      cfg_even;
  logic [CFG_W-1:0]                      cfg_odd;
  logic [1:0]                            gen_even;
  logic [1:0]                            gen_odd;
  logic [15:0]                           lane_errors;
  logic [15:0]                           lane_drops;

  logic                                  fifo_room;
  logic                                  fifo_push;
  logic [RESULT_W-1:0]                   fifo_push_word;

  // resets: rst_n joins every other reset ahead of its synchronizer
  assign lane_rst_in_n = rst_n & rst_tdc_n;
  assign stream_rst_in_n = rst_n & rst_out_n;
  assign quad_rst_n = {QUADS{rst_n}} & rst_quad_n;

  rte_reset_sync u_rst_core (
    .clk(clk_core),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_n)
  );

  rte_reset_sync u_rst_cfg (
    .clk(clk_cfg),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_cfg_n)
  );

  rte_reset_sync u_rst_tdc_fifo (
    .clk(clk_tdc),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_tdc_fifo_n)
  );

  rte_reset_sync u_rst_lane (
    .clk(clk_tdc),
    .rst_in_n(lane_rst_in_n),
    .test_mode(test_mode),
    .rst_out_n(rst_lane_n)
  );

  rte_reset_sync u_rst_out_fifo (
    .clk(clk_out),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_out_fifo_n)
  );

  rte_reset_sync u_rst_stream (
    .clk(clk_out),
    .rst_in_n(stream_rst_in_n),
    .test_mode(test_mode),
    .rst_out_n(rst_stream_n)
  );

  // configuration clock
  rte_clk_div u_clk_div (
    .clk_core(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .clk_cfg(clk_cfg),
    .cfg_phase(cfg_phase)
  );

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rte_lane_port u_port (
      .clk_tdc(clk_tdc),
      .rst_n(rst_lane_n),
      .tdc_valid(tdc_valid[l]),
      .tdc_ready(tdc_ready[l]),
      .tdc_data(tdc_data[LANE_W*l +: LANE_W]),
      .fifo_used(fifo_used[l]),
      .fifo_write(fifo_write[l]),
      .fifo_word(fifo_write_word[l])
    );

    rte_lane_fifo #(
      .URGENT_LEVEL(LANE_URGENT_LEVEL)
    ) u_fifo (
      .clk_tdc(clk_tdc),
      .rst_tdc_n(rst_tdc_fifo_n),
      .write(fifo_write[l]),
      .write_word(fifo_write_word[l]),
      .used(fifo_used[l]),
      .clk_core(clk_core),
      .rst_core_n(rst_core_n),
      .read(fifo_read[l]),
      .read_valid(fifo_valid[l]),
      .read_word(fifo_word[l]),
      .urgent(lane_urgent[l])
    );

    rte_lane_window #(
      .QUEUE_DEPTH(LANE_QUEUE_DEPTH)
    ) u_window (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .fifo_valid(fifo_valid[l]),
      .fifo_word(fifo_word[l]),
      .fifo_read(fifo_read[l]),
      .marker_low(marker[1:0]),
      .marker_go(marker_go),
      .marker_open(marker_open),
      .next_open(next_open),
      .sf_done(sf_done[l]),
      .queue_hit(queue_hit[l]),
      .queue_next(queue_next[l]),
      .queue_word(queue_word[l]),
      .queue_grant(queue_grant[l]),
      .hit_quadrant(hit_quadrant[l]),
      .trailer_slot(merge_sf[1:0]),
      .trailer_clear(trailer_clear),
      .slot_shots(lane_shots[l]),
      .slot_error(lane_error[l]),
      .slot_drop(lane_drop[l]),
      .error_event(error_event[l]),
      .drop_event(drop_event[l]),
      .left_at_marker(left_at_marker[l]),
      .left_next(left_next[l])
    );
  end

  // allocation and crossbar
  rte_allocator u_allocator (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .queue_hit(queue_hit),
    .queue_next(queue_next),
    .bank_ready(hit_ready),
    .urgent(lane_urgent),
    .pick(pick),
    .pick_held(pick_held),
    .queue_grant(queue_grant)
  );

  rte_crossbar u_crossbar (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .queue_word(queue_word),
    .sf_done(sf_done),
    .pick(pick),
    .pick_held(pick_held),
    .open_sf(open_sf),
    .marker(marker),
    .marker_last(marker_last),
    .marker_pending(marker_pending),
    .marker_go(marker_go),
    .marker_open(marker_open),
    .next_open(next_open),
    .hit_ready(hit_ready),
    .quad_ready(quad_ready),
    .quad_ready_prev(quad_ready_prev),
    .quad_ready_next(quad_ready_next),
    .grant_enable_next(grant_enable_next),
    .quad_taken(quad_taken),
    .queue_busy(queue_busy),
    .res_ack(res_ack),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .quad_res_ack(quad_res_ack),
    .ev_taken(ev_taken),
    .res_count(res_count),
    .res_data(res_data),
    .ctl_ready(ctl_ready),
    .ctl_done(ctl_done),
    .back_taken(back_taken),
    .back_count(back_count),
    .back_data(back_data),
    .back_ready(back_ready),
    .back_done(back_done)
  );

  // quadrant outputs: staging, discarded around a quadrant reset
  for (genvar q = 0; q < QUADS; q++) begin : g_stage
    rte_quad_stage #(
      .CAPTURE(q < 2)
    ) u_stage (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .test_mode(test_mode),
      .quad_rst_n(quad_rst_n[q]),
      .ev_taken(back_taken[q]),
      .res_count(back_count[q]),
      .res_data(back_data[q]),
      .ctl_ready(back_ready[q]),
      .ctl_done(back_done[q]),
      .taken(quad_taken[q]),
      .capture_count(capture_count[q]),
      .capture_data(capture_data[q]),
      .count(staged_count[q]),
      .done(staged_done[q]),
      .ready(quad_ready[q]),
      .ready_prev(quad_ready_prev[q]),
      .ready_next(quad_ready_next[q]),
      .in_reset(quad_in_reset[q])
    );
  end

  // sub-frame barrier
  rte_barrier u_barrier (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .quad_ready(quad_ready),
    .quad_done(staged_done),
    .marker(marker),
    .marker_last(marker_last),
    .marker_go(marker_go),
    .left_at_marker(left_at_marker != '0),
    .left_next(left_next != '0),
    .merge_sf(merge_sf),
    .gen_even(gen_even),
    .gen_odd(gen_odd),
    .done(done),
    .open_sf(open_sf),
    .open_pulse(open_pulse),
    .open_parity(open_parity),
    .trailer_gen(trailer_gen)
  );

  // clock stop: a quadrant stays awake while work waits for it
  always_comb begin
    hit_waiting = '0;
    for (int l = 0; l < LANES; l++) begin
      hit_waiting = hit_waiting | hit_quadrant[l];
    end
  end

  for (genvar q = 0; q < QUADS; q++) begin : g_stop
    assign work_pending[q] = hit_waiting[q] | marker_pending | (done[q] != marker_last) | queue_busy[q] | ~quad_ready[q];

    rte_stop_ctl u_stop (
      .clk_core(clk_core),
      .rst_n(rst_core_n),
      .stop_req(quad_stop_req[q]),
      .work_pending(work_pending[q]),
      .clk_en(ctl_clk_en[q]),
      .grant_enable_next(grant_enable_next[q]),
      .running(quad_running[q])
    );
  end

  // quadrants
  rte_quadrant u_quad_nw (
    .clk_core(clk_core),
    .rst_n(quad_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + 0 * QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out(quad_scan_out[0]),
    .ctl_clk_en(ctl_clk_en[0]),
    .ev_valid(ev_valid[0]),
    .ev_data(ev_data[0]),
    .ev_taken(ev_taken[0]),
    .cfg_even(cfg_even),
    .cfg_odd(cfg_odd),
    .res_count(res_count[0]),
    .res_data(res_data[0]),
    .res_ack(quad_res_ack[0]),
    .ctl_ready(ctl_ready[0]),
    .ctl_done(ctl_done[0])
  );

  rte_quadrant u_quad_ne (
    .clk_core(clk_core),
    .rst_n(quad_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + 1 * QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out(quad_scan_out[1]),
    .ctl_clk_en(ctl_clk_en[1]),
    .ev_valid(ev_valid[1]),
    .ev_data(ev_data[1]),
    .ev_taken(ev_taken[1]),
    .cfg_even(cfg_even),
    .cfg_odd(cfg_odd),
    .res_count(res_count[1]),
    .res_data(res_data[1]),
    .res_ack(quad_res_ack[1]),
    .ctl_ready(ctl_ready[1]),
    .ctl_done(ctl_done[1])
  );

  rte_quadrant u_quad_sw (
    .clk_core(clk_core),
    .rst_n(quad_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + 2 * QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out(quad_scan_out[2]),
    .ctl_clk_en(ctl_clk_en[2]),
    .ev_valid(ev_valid[2]),
    .ev_data(ev_data[2]),
    .ev_taken(ev_taken[2]),
    .cfg_even(cfg_even),
    .cfg_odd(cfg_odd),
    .res_count(res_count[2]),
    .res_data(res_data[2]),
    .res_ack(quad_res_ack[2]),
    .ctl_ready(ctl_ready[2]),
    .ctl_done(ctl_done[2])
  );

  rte_quadrant u_quad_se (
    .clk_core(clk_core),
    .rst_n(quad_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_CHAINS + 3 * QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out(quad_scan_out[3]),
    .ctl_clk_en(ctl_clk_en[3]),
    .ev_valid(ev_valid[3]),
    .ev_data(ev_data[3]),
    .ev_taken(ev_taken[3]),
    .cfg_even(cfg_even),
    .cfg_odd(cfg_odd),
    .res_count(res_count[3]),
    .res_data(res_data[3]),
    .res_ack(quad_res_ack[3]),
    .ctl_ready(ctl_ready[3]),
    .ctl_done(ctl_done[3])
  );

  assign scan_out = {quad_scan_out, TOP_CHAINS'(0)};

  // results and trailers
  rte_merge u_merge (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .quad_ready(quad_ready),
    .quad_ready_prev(quad_ready_prev),
    .quad_in_reset(quad_in_reset),
    .capture_count(capture_count),
    .capture_data(capture_data),
    .staged_count(staged_count),
    .res_ack(res_ack),
    .marker_last(marker_last),
    .merge_sf(merge_sf),
    .trailer_clear(trailer_clear),
    .lane_shots(lane_shots),
    .lane_error(lane_error),
    .lane_drop(lane_drop),
    .trailer_gen(trailer_gen),
    .last_trailer_sf(last_trailer_sf),
    .fifo_room(fifo_room),
    .fifo_push(fifo_push),
    .fifo_word(fifo_push_word)
  );

  rte_out_fifo u_out_fifo (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .push(fifo_push),
    .push_word(fifo_push_word),
    .room(fifo_room),
    .clk_out(clk_out),
    .rst_out_n(rst_out_fifo_n),
    .rst_stream_n(rst_stream_n),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

  // configuration and status
  rte_axi_regs u_axi_regs (
    .clk_cfg(clk_cfg),
    .rst_n(rst_cfg_n),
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
    .pending_cfg(pending_cfg),
    .commit_toggle(commit_toggle),
    .errors_clear_toggle(errors_clear_toggle),
    .drops_clear_toggle(drops_clear_toggle),
    .commit_busy(commit_busy),
    .cfg_generation(cfg_generation),
    .quad_ready(quad_ready),
    .quad_running(quad_running),
    .last_trailer_sf(last_trailer_sf),
    .lane_errors(lane_errors),
    .lane_drops(lane_drops)
  );

  rte_cfg_sets u_cfg_sets (
    .clk_core(clk_core),
    .rst_n(rst_core_n),
    .pending_cfg(pending_cfg),
    .commit_toggle(commit_toggle),
    .barrier_open(open_pulse),
    .barrier_parity(open_parity),
    .cfg_even(cfg_even),
    .cfg_odd(cfg_odd),
    .gen_even(gen_even),
    .gen_odd(gen_odd),
    .commit_busy(commit_busy),
    .cfg_generation(cfg_generation)
  );

  // lane event counts, registered twice to keep them off the allocation path
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      error_seen <= '0;
      drop_seen <= '0;
      error_increment <= '0;
      drop_increment <= '0;
    end else begin
      error_seen <= error_event;
      drop_seen <= drop_event;
      error_increment <= 4'($countones(error_seen));
      drop_increment <= 4'($countones(drop_seen));
    end
  end

  rte_status_counts u_status_counts (
    .clk_core(clk_core),
    .rst_n(rst_core_n),
    .error_increment(error_increment),
    .drop_increment(drop_increment),
    .errors_clear_toggle(errors_clear_toggle),
    .drops_clear_toggle(drops_clear_toggle),
    .lane_errors(lane_errors),
    .lane_drops(lane_drops)
  );

endmodule
