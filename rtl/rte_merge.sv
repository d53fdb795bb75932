module rte_merge
  import rte_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [QUADS-1:0]                quad_ready,
  input  logic [QUADS-1:0]                quad_ready_prev,
  input  logic [QUADS-1:0]                quad_in_reset,
  input  logic [QUADS-1:0][COUNT_W-1:0]   capture_count,
  input  logic [QUADS-1:0][RESULT_W-1:0]  capture_data,
  input  logic [QUADS-1:0][COUNT_W-1:0]   staged_count,
  output logic [QUADS-1:0][COUNT_W-1:0]   res_ack,
  input  logic [SF_W-1:0]                 marker_last,
  output logic [SF_W-1:0]                 merge_sf,
  output logic                            trailer_clear,
  input  logic [LANES-1:0][SF_W-1:0]      lane_shots,
  input  logic [LANES-1:0]                lane_error,
  input  logic [LANES-1:0]                lane_drop,
  input  logic [1:0]                      trailer_gen,
  output logic [SF_W-1:0]                 last_trailer_sf,
  input  logic                            fifo_room,
  output logic                            fifo_push,
  output logic [RESULT_W-1:0]             fifo_word
);

  // a received word keeps its type and bits 56:0; bits 61:59 carry the pass sub-frame on the quadrant port and are replaced
  localparam int STORE_W = 2 + RES_PIXEL_LSB + LOCAL_PIXEL_W;

  logic [QUADS-1:0]                    end_take;
  logic [QUADS-1:0]                    end_match;
  logic [QUADS-1:0]                    lost_now;
  logic [QUADS-1:0]                    result_ready;
  logic [QUADS-1:0]                    pick;
  logic [QUADS-1:0]                    first_quad;
  logic [QUADS-1:0]                    done_flag;
  logic [QUADS-1:0]                    lost_flag;
  logic [QUADS-1:0]                    cold;
  logic                                all_done;
  logic                                trailer_push;
  logic [1:0]                          trailer_recent;
  logic [SF_W-1:0]                     merge_sf_next;
  logic [RESULT_W-1:0]                 result [QUADS];
  logic [RESULT_W-1:0]                 trailer;
  logic [SF_W-1:0]                     stat_shots;
  logic                                stat_mismatch;
  logic [LANES-1:0]                    stat_errors;
  logic [LANES-1:0]                    stat_drops;
  logic [LANES-1:0]                    shots_differ;
  logic [QUADS-1:0]                    ready_copy;
  logic [QUADS-1:0]                    ready_copy_prev;
  logic [SF_W-1:0]                     marker_copy;

  function automatic logic ahead(input logic [SF_W-1:0] a, input logic [SF_W-1:0] b);
    logic [SF_W-1:0] distance;
    distance = a - b;
    return (distance != '0) & ~distance[SF_W-1];
  endfunction

  // The lost test runs one cycle behind the staged ready flags and the last
  // marker, on copies registered here, because both come from the allocator's
  // side of the die. A loss is then marked one cycle late, which can only
  // hold a quadrant's words back; right after its ready rises a quadrant has
  // no result to send.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_copy <= '0;
      ready_copy_prev <= '0;
      marker_copy <= '1;
    end else begin
      ready_copy <= quad_ready;
      ready_copy_prev <= ready_copy;
      marker_copy <= marker_last;
    end
  end

  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    logic [STORE_W-1:0] store [RES_CREDITS];
    logic [COUNT_W-1:0] written;
    logic               arrive;
    logic [COUNT_W-1:0] slot;
    logic [COUNT_W-1:0] fill;
    logic               head_valid;
    logic [STORE_W-1:0] head;
    logic               head_end;
    logic               lost_pending;
    logic               lost_pending_next;
    logic [SF_W-1:0]    lost_limit;
    logic [SF_W-1:0]    lost_limit_next;
    logic               lost_in_range;
    logic               marker_ahead;
    logic               not_ready_seen;

    // receive FIFO: a word is written from the capture stage into the first
    // free entry and counted a cycle later from the staged count, which is
    // discarded around a quadrant reset, so a corrupted word is never used
    assign arrive = ~quad_in_reset[q] & (staged_count[q] != written);
    assign slot = written + COUNT_W'(arrive);
    assign fill = slot - res_ack[q];
    assign head_valid = written != res_ack[q];
    assign head = store[res_ack[q][1:0]];
    assign head_end = head[STORE_W-1 -: 2] == TYPE_END_OF_PASS;

    always_ff @(posedge clk) begin
      if (capture_count[q] != slot && fill != COUNT_W'(RES_CREDITS)) begin
        store[slot[1:0]] <= {capture_data[q][RESULT_W-1 -: 2], capture_data[q][STORE_W-3:0]};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written <= '0;
        res_ack[q] <= '0;
      end else if (quad_in_reset[q]) begin
        written <= '0;
        res_ack[q] <= '0;
      end else begin
        written <= slot;
        res_ack[q] <= res_ack[q] + COUNT_W'(end_take[q] | pick[q]);
      end
    end

    // sub-frames lost to a quadrant reset: every marker sent before it was ready again
    always_comb begin
      lost_pending_next = lost_pending;
      lost_limit_next = lost_limit;
      if (ready_copy[q] && !ready_copy_prev[q]) begin
        lost_pending_next = 1'b1;
        lost_limit_next = marker_copy;
      end else if (ready_copy[q] && ahead(merge_sf, lost_limit)) begin
        lost_pending_next = 1'b0;
      end
    end

    // both halves of the lost test leave flops, so that the sub-frame
    // comparisons stay out of the cycle that picks a word: the limit half is
    // formed from the next state and is exact, the marker half from this
    // cycle's last marker and is one cycle late, which only holds a loss back
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lost_pending <= 1'b0;
        lost_limit <= '0;
        lost_in_range <= 1'b0;
        marker_ahead <= 1'b0;
        not_ready_seen <= 1'b1;
      end else begin
        lost_pending <= lost_pending_next;
        lost_limit <= lost_limit_next;
        lost_in_range <= lost_pending_next & ~ahead(merge_sf_next, lost_limit_next);
        marker_ahead <= ~ahead(merge_sf, marker_last) & ~trailer_push;
        not_ready_seen <= ~quad_ready[q];
      end
    end

    // the ready flag comes from the allocator's side of the die, so the merge
    // takes its own copy a cycle late; a quadrant's ready falls only with its
    // reset, whose flag here keeps the quadrant's words out in that cycle. The
    // copy is kept inverted, because synthesis merged a plain copy with the
    // staging register that the allocator reads and placed it here, 3 mm from
    // the allocator.
    assign lost_now[q] = (not_ready_seen & marker_ahead) | lost_in_range;

    // words of the current sub-frame; an end-of-pass word of another sub-frame is stale
    assign end_take[q] = head_valid & head_end & ~done_flag[q] & ~lost_now[q] & ~quad_in_reset[q];
    assign end_match[q] = end_take[q] & (head[SF_W-1:0] == merge_sf);
    assign result_ready[q] = head_valid & ~head_end & ~done_flag[q] & ~lost_now[q] & ~quad_in_reset[q] & fifo_room;

    // result word: quadrant index into the pixel, sub-frame bits added
    always_comb begin
      result[q] = '0;
      result[q][RESULT_W-1 -: 2] = TYPE_RESULT;
      result[q][RES_SF_LSB +: 3] = merge_sf[2:0];
      result[q][RES_PIXEL_LSB +: PIXEL_W] = {1'(q / 2), head[RES_PIXEL_LSB+5 +: 4], 1'(q % 2), head[RES_PIXEL_LSB +: 5]};
      result[q][RES_PIXEL_LSB-1:0] = head[RES_PIXEL_LSB-1:0];
    end
  end

  function automatic logic [QUADS-1:0] round_robin(input logic [QUADS-1:0] ask, input logic [QUADS-1:0] first);
    logic [QUADS-1:0] upper;
    logic [QUADS-1:0] pool;
    upper = ask & first;
    pool = (upper != '0) ? upper : ask;
    return pool & ~(pool - QUADS'(1));
  endfunction

  assign pick = round_robin(result_ready, first_quad);
  assign all_done = &done_flag;
  // The lanes register their counts for the slot of merge_sf, and the
  // statistics registers below take them a cycle later, so after a trailer
  // the counts of the next slot reach a trailer from the third cycle on.
  assign trailer_push = all_done & fifo_room & ~trailer_recent[1];
  assign merge_sf_next = merge_sf + SF_W'(trailer_push);
  assign trailer_clear = trailer_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_quad <= '1;
      done_flag <= '0;
      lost_flag <= '0;
      merge_sf <= '0;
      last_trailer_sf <= '1;
      trailer_recent <= '0;
    end else begin
      trailer_recent <= {trailer_recent[0], trailer_push};
      if (pick != '0) begin
        first_quad <= ~(pick | (pick - QUADS'(1)));
      end
      if (trailer_push) begin
        done_flag <= '0;
        lost_flag <= '0;
        merge_sf <= merge_sf + SF_W'(1);
        last_trailer_sf <= merge_sf;
      end else begin
        done_flag <= done_flag | lost_now | end_match;
        lost_flag <= lost_flag | (lost_now & ~done_flag) | (end_match & cold);
      end
    end
  end

  // a quadrant whose ready fell restarts cold: its first own end-of-pass
  // word afterwards is flagged too, so that every reset shows in a trailer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cold <= '0;
    end else begin
      cold <= (cold & ~end_match) | (quad_ready_prev & ~quad_ready);
    end
  end

  // lane statistics of the current sub-frame
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign shots_differ[l] = lane_shots[l] != lane_shots[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_shots <= '0;
      stat_mismatch <= 1'b0;
      stat_errors <= '0;
      stat_drops <= '0;
    end else begin
      stat_shots <= lane_shots[0];
      stat_mismatch <= shots_differ != '0;
      stat_errors <= lane_error;
      stat_drops <= lane_drop;
    end
  end

  // output words
  always_comb begin
    trailer = '0;
    trailer[RESULT_W-1 -: 2] = TYPE_TRAILER;
    trailer[TRL_SF_LSB +: SF_W] = merge_sf;
    trailer[TRL_SHOTS_LSB +: SF_W] = stat_shots;
    trailer[TRL_MISMATCH_BIT] = stat_mismatch;
    trailer[TRL_LANE_ERR_LSB +: LANES] = stat_errors;
    trailer[TRL_LANE_DROP_LSB +: LANES] = stat_drops;
    trailer[TRL_QUAD_LOST_LSB +: QUADS] = lost_flag;
    trailer[TRL_CFG_GEN_LSB +: 2] = trailer_gen;
  end

  always_comb begin
    fifo_word = trailer_push ? trailer : '0;
    for (int q = 0; q < QUADS; q++) begin
      fifo_word = fifo_word | ({RESULT_W{pick[q]}} & result[q]);
    end
  end

  assign fifo_push = trailer_push | (pick != '0);

endmodule
