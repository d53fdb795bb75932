module rte_allocator
  import rte_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LANES-1:0][BANKS-1:0] queue_hit,
  input  logic [LANES-1:0][BANKS-1:0] queue_next,
  input  logic [BANKS-1:0]            bank_ready,
  input  logic [LANES-1:0]            urgent,
  output logic [BANKS-1:0][LANES-1:0] pick,
  output logic [BANKS-1:0][LANES-1:0] pick_held,
  output logic [LANES-1:0][BANKS-1:0] queue_grant
);

  logic [BANKS-1:0][LANES-1:0] ask;
  logic [BANKS-1:0][LANES-1:0] first_lane;

  // each bit checks all lower lanes at once, so no carry chain forms
  function automatic logic [LANES-1:0] lowest(input logic [LANES-1:0] request);
    logic [LANES-1:0] chosen;
    for (int l = 0; l < LANES; l++) begin
      chosen[l] = request[l] & ((request & ((LANES'(1) << l) - LANES'(1))) == '0);
    end
    return chosen;
  endfunction

  // Every lane keeps a queue for each bank, so the banks choose on their own
  // and a lane can send to several banks in one cycle. Each bank grants among
  // the urgent lanes with a hit at the head of their queue if there is one,
  // else among all lanes with one: the lowest such lane at or after the
  // bank's pointer, else the lowest one. A lane that holds a hit for a busy
  // bank at its head takes no other word, so without the urgent lanes first
  // its FIFO could fill while the others' stay near empty.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [LANES-1:0] ask_urgent;
    logic [LANES-1:0] upper_urgent;
    logic [LANES-1:0] upper;

    // A grant is held for one cycle: the lane pops its queue and the
    // crossbar takes the word from the queue's head in the cycle after the
    // grant, so that no path runs from a lane through the grant back to the
    // lanes or on to the bank registers in one cycle. A lane granted in the
    // cycle before still shows that word at its head, so it asks with the
    // entry behind it.
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign ask[b][l] = (pick_held[b][l] ? queue_next[l][b] : queue_hit[l][b]) & bank_ready[b];
      assign queue_grant[l][b] = pick_held[b][l];
    end

    // the four candidate sets are tested side by side, so the urgent lanes
    // add one selection level to the grant, not a chain
    assign ask_urgent = ask[b] & urgent;
    assign upper_urgent = ask_urgent & first_lane[b];
    assign upper = ask[b] & first_lane[b];
    assign pick[b] = (upper_urgent != '0) ? lowest(upper_urgent) :
                     (ask_urgent != '0) ? lowest(ask_urgent) :
                     (upper != '0) ? lowest(upper) : lowest(ask[b]);

    // priority moves past the granted lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_lane[b] <= '1;
        pick_held[b] <= '0;
      end else begin
        pick_held[b] <= pick[b];
        if (pick[b] != '0) begin
          first_lane[b] <= ~(pick[b] | (pick[b] - LANES'(1)));
        end
      end
    end
  end

endmodule
