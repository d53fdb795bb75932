module rte_crossbar
  import rte_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [LANES-1:0][BANKS-1:0][BANK_WORD_W-1:0] queue_word,
  input  logic [LANES-1:0]                      sf_done,
  input  logic [BANKS-1:0][LANES-1:0]           pick,
  input  logic [BANKS-1:0][LANES-1:0]           pick_held,
  input  logic [SF_W-1:0]                       open_sf,
  output logic [SF_W-1:0]                       marker,
  output logic [SF_W-1:0]                       marker_last,
  output logic                                  marker_pending,
  output logic                                  marker_go,
  output logic                                  marker_open,
  output logic                                  next_open,
  output logic [BANKS-1:0]                      hit_ready,
  input  logic [QUADS-1:0]                      quad_ready,
  input  logic [QUADS-1:0]                      quad_ready_prev,
  input  logic [QUADS-1:0]                      quad_ready_next,
  input  logic [QUADS-1:0]                      grant_enable_next,
  input  logic [QUADS-1:0][2*COUNT_W-1:0]       quad_taken,
  output logic [QUADS-1:0]                      queue_busy,
  input  logic [QUADS-1:0][COUNT_W-1:0]         res_ack,
  output logic [QUADS-1:0][1:0]                 ev_valid,
  output logic [QUADS-1:0][2*BANK_WORD_W-1:0]   ev_data,
  output logic [QUADS-1:0][COUNT_W-1:0]         quad_res_ack,
  input  logic [QUADS-1:0][2*COUNT_W-1:0]       ev_taken,
  input  logic [QUADS-1:0][COUNT_W-1:0]         res_count,
  input  logic [QUADS-1:0][RESULT_W-1:0]        res_data,
  input  logic [QUADS-1:0]                      ctl_ready,
  input  logic [QUADS-1:0][SF_W-1:0]            ctl_done,
  output logic [QUADS-1:0][2*COUNT_W-1:0]       back_taken,
  output logic [QUADS-1:0][COUNT_W-1:0]         back_count,
  output logic [QUADS-1:0][RESULT_W-1:0]        back_data,
  output logic [QUADS-1:0]                      back_ready,
  output logic [QUADS-1:0][SF_W-1:0]            back_done
);

  logic [SF_W-1:0]                     marker_next;
  logic [SF_W-1:0]                     open_distance;
  logic [BANK_WORD_W-1:0]              marker_word;
  logic [BANKS-1:0]                    bank_ready;
  logic                                hit_block;
  logic [BANKS-1:0]                    picked;
  logic [BANKS-1:0]                    sent;
  logic [BANKS-1:0]                    sent_held;
  logic                                marker_go_held;
  logic [BANKS-1:0]                    outstanding;
  logic [BANKS-1:0]                    bank_valid;
  logic [BANKS-1:0][BANK_WORD_W-1:0]   bank_word;
  logic [BANKS-1:0][BANK_WORD_W-1:0]   pick_word;

  // End-of-sub-frame marker, sent to all eight banks in one cycle once every
  // lane has passed the sub-frame's end and sent all its hits. Hits wait
  // from the cycle after the marker becomes pending, so that the marker goes
  // alone in its cycle; the condition holds until the marker goes, because
  // no lane takes a word two sub-frames ahead of it.
  assign marker_pending = &sf_done;
  assign marker_go = hit_block & (&bank_ready);
  assign marker_next = marker + SF_W'(marker_go);

  // The bank registers load one cycle after the grant or the marker's go,
  // when the granted lanes pop (rte_allocator), so the marker word is made
  // from the sub-frame of the last marker sent.
  always_comb begin
    marker_word = '0;
    marker_word[BANK_RANGE_LSB +: SF_W] = marker_last;
    marker_word[BANK_PARITY_BIT] = marker_last[0];
    marker_word[BANK_MARKER_BIT] = 1'b1;
  end

  // whether the barrier admits the next marker's sub-frame and the one after
  assign open_distance = open_sf - marker_next;

  // the sub-frame of the last marker sent, kept as a register of its own so
  // that the barrier, the stop controllers and the merge in the south band
  // each take it from a flop and share no decrementer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker <= '0;
      marker_last <= '1;
      marker_open <= 1'b0;
      next_open <= 1'b0;
    end else begin
      marker <= marker_next;
      if (marker_go) begin
        marker_last <= marker;
      end
      marker_open <= ~open_distance[SF_W-1];
      next_open <= ~open_distance[SF_W-1] & (open_distance != '0);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [COUNT_W-1:0]     granted;
    logic [COUNT_W-1:0]     taken;
    logic                   credit;
    logic                   credit_next;
    logic                   reload;
    logic [BANK_WORD_W-1:0] offered [LANES];

    assign picked[b] = pick[b] != '0;
    assign sent[b] = (picked[b] | marker_go) & quad_ready[b/2];

    for (genvar l = 0; l < LANES; l++) begin : g_offer
      assign offered[l] = queue_word[l][b];
    end

    // the word of the lane granted in the cycle before, still at its head
    always_comb begin
      pick_word[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        pick_word[b] = pick_word[b] | ({BANK_WORD_W{pick_held[b][l]}} & offered[l]);
      end
    end

    // a quadrant that is not ready drops hits and takes markers as delivered;
    // no hit is granted in the cycle of a marker's go, so the marker word
    // meets no word of a held grant
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sent_held[b] <= 1'b0;
        bank_valid[b] <= 1'b0;
        bank_word[b] <= '0;
      end else begin
        sent_held[b] <= sent[b];
        bank_valid[b] <= sent_held[b];
        bank_word[b] <= marker_go_held ? marker_word : pick_word[b];
      end
    end

    // credits: own grant count against the quadrant's taken count; the flag is
    // registered from the taken count of the cycle before, which returns a
    // credit one cycle late but keeps the subtraction out of allocation
    assign taken = quad_taken[b/2][(b%2)*COUNT_W +: COUNT_W];
    assign reload = quad_ready[b/2] & ~quad_ready_prev[b/2];
    assign outstanding[b] = granted != taken;

    always_comb begin
      if (reload) begin
        credit_next = 1'b1;
      end else if (sent[b]) begin
        credit_next = COUNT_W'(granted + COUNT_W'(1) - taken) < COUNT_W'(BANK_CREDITS);
      end else begin
        credit_next = COUNT_W'(granted - taken) < COUNT_W'(BANK_CREDITS);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        granted <= '0;
        credit <= 1'b0;
      end else begin
        credit <= credit_next;
        if (reload) begin
          granted <= taken;
        end else if (sent[b]) begin
          granted <= granted + COUNT_W'(1);
        end
      end
    end

    // The bank's ready term is registered from the next values of its terms
    // (the quadrant ready, ready in the cycle before, grants enabled, a
    // credit), so that allocation starts from a flop beside the allocator
    // rather than from the staging registers and stop controllers. It resets
    // to not ready, which the combined form is not when a quadrant is
    // unready; no word reaches the allocator in the first cycles after a core
    // reset, because the windows load through the FIFOs' pointer
    // synchronizers first.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_ready[b] <= 1'b0;
      end else begin
        bank_ready[b] <= quad_ready_next[b/2] ? (quad_ready[b/2] & grant_enable_next[b/2] & credit_next) : 1'b1;
      end
    end
  end


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_block <= 1'b0;
      marker_go_held <= 1'b0;
    end else begin
      hit_block <= marker_pending & ~marker_go;
      marker_go_held <= marker_go;
    end
  end

  assign hit_ready = bank_ready & {BANKS{~hit_block}};

  for (genvar q = 0; q < QUADS; q++) begin : g_busy
    assign queue_busy[q] = outstanding[2*q] | outstanding[2*q+1];
  end

  // north quadrants take the bank registers directly; the south ones get a
  // spine register each way, and the return one is also their staging flop
  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    if (q < 2) begin : g_north
      assign ev_valid[q] = bank_valid[2*q +: 2];
      assign ev_data[q] = {bank_word[2*q+1], bank_word[2*q]};
      assign quad_res_ack[q] = res_ack[q];
      assign back_taken[q] = ev_taken[q];
      assign back_count[q] = res_count[q];
      assign back_data[q] = res_data[q];
      assign back_ready[q] = ctl_ready[q];
      assign back_done[q] = ctl_done[q];
    end else begin : g_south
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ev_valid[q] <= '0;
          ev_data[q] <= '0;
          quad_res_ack[q] <= '0;
        end else begin
          ev_valid[q] <= bank_valid[2*q +: 2];
          ev_data[q] <= {bank_word[2*q+1], bank_word[2*q]};
          quad_res_ack[q] <= res_ack[q];
        end
      end

      always_ff @(posedge clk) begin
        back_taken[q] <= ev_taken[q];
        back_count[q] <= res_count[q];
        back_data[q] <= res_data[q];
        back_ready[q] <= ctl_ready[q];
        back_done[q] <= ctl_done[q];
      end
    end
  end

endmodule
