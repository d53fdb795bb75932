module rte_allocator
  import rte_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LANES-1:0]            head_request,
  input  logic [LANES-1:0][BANKS-1:0] head_bank,
  input  logic [LANES-1:0]            second_request,
  input  logic [LANES-1:0][BANKS-1:0] second_bank,
  input  logic [BANKS-1:0]            bank_ready,
  output logic [LANES-1:0]            head_grant,
  output logic [LANES-1:0]            second_grant,
  output logic [BANKS-1:0][LANES-1:0] head_pick,
  output logic [BANKS-1:0][LANES-1:0] second_pick
);

  logic [BANKS-1:0][LANES-1:0] head_ask;
  logic [BANKS-1:0][LANES-1:0] second_ask;
  logic [BANKS-1:0]            head_taken;
  logic [LANES-1:0][BANKS-1:0] head_won;
  logic [LANES-1:0][BANKS-1:0] second_won;

  // each bit checks all lower lanes at once, so no carry chain forms
  function automatic logic [LANES-1:0] lowest(input logic [LANES-1:0] ask);
    logic [LANES-1:0] pick;
    for (int l = 0; l < LANES; l++) begin
      pick[l] = ask[l] & ((ask & ((LANES'(1) << l) - LANES'(1))) == '0);
    end
    return pick;
  endfunction

  // lowest requesting lane at or after the bank's pointer, else the lowest one
  function automatic logic [LANES-1:0] round_robin(input logic [LANES-1:0] ask, input logic [LANES-1:0] first);
    logic [LANES-1:0] upper;
    upper = ask & first;
    return (upper != '0) ? lowest(upper) : lowest(ask);
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [LANES-1:0] first_lane;
    logic [LANES-1:0] pick;

    // first iteration: head words only
    for (genvar l = 0; l < LANES; l++) begin : g_head
      assign head_ask[b][l] = head_request[l] & head_bank[l][b] & bank_ready[b];
      assign head_won[l][b] = head_pick[b][l];
    end

    assign head_pick[b] = round_robin(head_ask[b], first_lane);
    assign head_taken[b] = head_ask[b] != '0;

    // second iteration: lanes that lost offer their second word to banks left idle
    for (genvar l = 0; l < LANES; l++) begin : g_second
      assign second_ask[b][l] = second_request[l] & ~head_grant[l] & second_bank[l][b] & bank_ready[b] & ~head_taken[b];
      assign second_won[l][b] = second_pick[b][l];
    end

    assign second_pick[b] = round_robin(second_ask[b], first_lane);

    // priority moves past the granted lane
    assign pick = head_pick[b] | second_pick[b];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_lane <= '1;
      end else if (pick != '0) begin
        first_lane <= ~(pick | (pick - LANES'(1)));
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign head_grant[l] = head_won[l] != '0;
    assign second_grant[l] = second_won[l] != '0;
  end

endmodule
