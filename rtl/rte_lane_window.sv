module rte_lane_window
  import rte_pkg::*;
#(
  parameter int QUEUE_DEPTH = 3
)
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              fifo_valid,
  input  logic [LANE_FIFO_W-1:0]            fifo_word,
  output logic                              fifo_read,
  input  logic [1:0]                        marker_low,
  input  logic                              marker_go,
  input  logic                              marker_open,
  input  logic                              next_open,
  output logic                              sf_done,
  output logic [BANKS-1:0]                  queue_hit,
  output logic [BANKS-1:0]                  queue_next,
  output logic [BANKS-1:0][BANK_WORD_W-1:0] queue_word,
  input  logic [BANKS-1:0]                  queue_grant,
  output logic [QUADS-1:0]                  hit_quadrant,
  input  logic [1:0]                        trailer_slot,
  input  logic                              trailer_clear,
  output logic [SF_W-1:0]                   slot_shots,
  output logic                              slot_error,
  output logic                              slot_drop,
  output logic                              error_event,
  output logic                              drop_event,
  output logic                              left_at_marker,
  output logic                              left_next
);

  logic                        head_valid;
  logic [LANE_FIFO_W-1:0]      head;
  logic [BANKS-1:0]            head_bank;
  logic [1:0]                  lead;
  logic [SF_W-1:0]             shots [4];
  logic [3:0]                  errors;
  logic [3:0]                  drops;

  logic [1:0]                  head_kind;
  logic [1:0]                  sf_low;
  logic                        sf_open;
  logic                        parity_match;
  logic [BANKS-1:0]            room;
  logic                        infer;
  logic                        consume;
  logic                        hit_leaves;
  logic                        sf_end;
  logic                        head_leaves;
  logic                        shot;
  logic [SF_W-1:0]             shots_up;
  logic [1:0]                  stat_slot;
  logic                        stat_shot;
  logic                        stat_error;
  logic                        stat_drop;
  logic                        take_fifo;
  logic [BANK_MARKER_BIT-1:0]  push_word;
  logic [BANKS-1:0][1:0]       holds_parity;
  logic [BANKS-1:0]            holds_marker_sf;

  // bank bus word: parity, bank address {row[3:0], col[4:1]} and range bin
  function automatic logic [BANK_MARKER_BIT-1:0] bus_word(input logic [LANE_FIFO_W-1:0] word);
    logic [BANK_MARKER_BIT-1:0] bus;
    bus = '0;
    bus[BANK_RANGE_LSB +: RANGE_W] = word[LANE_RANGE_LSB +: RANGE_W];
    bus[BANK_ADDR_LSB +: BANK_ADDR_W] = {word[LANE_PIXEL_LSB+6 +: 4], word[LANE_PIXEL_LSB+1 +: 4]};
    bus[BANK_PARITY_BIT] = word[LANE_PARITY_BIT];
    return bus;
  endfunction

  assign head_kind = head[LANE_KIND_LSB +: 2];

  // sub-frame of the lane, as its lead over the next end marker to insert;
  // the barrier keeps that marker within one sub-frame of the open limit on
  // either side, so the lead never exceeds 2
  assign sf_low = marker_low + lead;
  assign sf_open = (lead == 2'd0) ? marker_open : (lead == 2'd1) & next_open;

  // head classification
  assign parity_match = head[LANE_PARITY_BIT] == sf_low[0];
  assign infer = head_valid & sf_open & ~parity_match;
  assign consume = head_valid & sf_open & parity_match & head_kind[1];
  assign hit_leaves = head_valid & sf_open & parity_match & ~head_kind[1] & ((head_bank & room) != '0);
  assign sf_end = infer | (consume & head_kind[0]);

  // per-bank queues
  assign push_word = bus_word(head);

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    logic [BANK_MARKER_BIT-1:0] word;

    rte_lane_queue #(
      .DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .push(hit_leaves & head_bank[b]),
      .push_word(push_word),
      .pop(queue_grant[b]),
      .room(room[b]),
      .head_valid(queue_hit[b]),
      .next_valid(queue_next[b]),
      .head_word(word),
      .holds_parity(holds_parity[b])
    );

    assign queue_word[b] = {1'b0, word};
    assign holds_marker_sf[b] = marker_low[0] ? holds_parity[b][1] : holds_parity[b][0];
  end

  // The lane is done with the next marker's sub-frame once it has passed
  // that sub-frame's end and no hit of it is left in a queue. A queue holds
  // hits of at most two sub-frames, which differ in parity, because the
  // head takes no word two sub-frames ahead of the next marker. The flag is
  // registered, so that the path from the marker to the lanes and back to
  // the banks' ready flags takes two cycles, and it is cleared as the marker
  // goes, since it was formed for the marker's old sub-frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_done <= 1'b0;
    end else begin
      sf_done <= (lead != 2'd0) & (holds_marker_sf == '0) & ~marker_go;
    end
  end

  // a quadrant stays awake while a hit for it waits at the head or in a queue
  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      hit_quadrant[q] = (head_valid & ~head_kind[1] & (head_bank[2*q +: 2] != '0)) |
                        (queue_hit[2*q +: 2] != '0);
    end
  end

  // leaving words
  assign head_leaves = consume | hit_leaves;
  assign shot = consume | (hit_leaves & head_kind[0]);
  assign error_event = infer;
  assign left_at_marker = head_leaves & (lead == 2'd0);
  assign left_next = head_leaves & (lead == 2'd1);
  assign drop_event = head_leaves & head[LANE_W];

  // head refill
  assign take_fifo = ~head_valid | head_leaves;
  assign fifo_read = fifo_valid & take_fifo;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head <= '0;
      head_bank <= '0;
      lead <= '0;
    end else begin
      if (take_fifo) begin
        head_valid <= fifo_valid;
        if (fifo_valid) begin
          head <= fifo_word;
          // global bank {row[4], col[5], col[0]}, one-hot
          head_bank <= BANKS'(1) << {fifo_word[LANE_PIXEL_LSB+10], fifo_word[LANE_PIXEL_LSB+5], fifo_word[LANE_PIXEL_LSB]};
        end
      end
      lead <= lead + 2'(sf_end) - 2'(marker_go);
    end
  end

  // statistics of the last four sub-frames, kept until their trailer; the
  // events are applied one cycle after the word leaves, and a trailer reads
  // a slot long after the lane has left its sub-frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_slot <= '0;
      stat_shot <= 1'b0;
      stat_error <= 1'b0;
      stat_drop <= 1'b0;
    end else begin
      stat_slot <= sf_low;
      stat_shot <= shot;
      stat_error <= infer;
      stat_drop <= drop_event;
    end
  end

  assign shots_up = shots[stat_slot] + SF_W'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        shots[s] <= '0;
      end
      errors <= '0;
      drops <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (trailer_clear && trailer_slot == 2'(s)) begin
          shots[s] <= '0;
          errors[s] <= 1'b0;
          drops[s] <= 1'b0;
        end else if (stat_slot == 2'(s)) begin
          if (stat_shot) begin
            shots[s] <= shots_up;
          end
          errors[s] <= errors[s] | stat_error;
          drops[s] <= drops[s] | stat_drop;
        end
      end
    end
  end

  // the counts of the trailer's slot leave the lane from flops, so that the
  // slot selection stays beside the counts and only the selected slot's
  // count runs to the merge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_shots <= '0;
      slot_error <= 1'b0;
      slot_drop <= 1'b0;
    end else begin
      slot_shots <= shots[trailer_slot];
      slot_error <= errors[trailer_slot];
      slot_drop <= drops[trailer_slot];
    end
  end

endmodule
