module rte_lane_queue
  import rte_pkg::*;
#(
  parameter int DEPTH = 3,
  parameter int WIDTH = BANK_MARKER_BIT
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_word,
  input  logic             pop,
  output logic             room,
  output logic             head_valid,
  output logic             next_valid,
  output logic [WIDTH-1:0] head_word,
  output logic [1:0]       holds_parity
);

  logic [WIDTH-1:0] store [DEPTH];
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] last;
  logic             popped;

  // entries shift towards the head, so the head word and its valid flag
  // come straight from flops into the bank's arbiter and multiplexer
  assign popped = pop & valid[0];

  always_comb begin
    if (popped && !push) begin
      valid_next = valid >> 1;
    end else if (push && !popped) begin
      valid_next = {valid[DEPTH-2:0], 1'b1};
    end else begin
      valid_next = valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // the written entry is the last valid one after the shift
  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      last[i] = valid_next[i] & ~valid_next[i+1];
    end
    last[DEPTH-1] = valid_next[DEPTH-1];
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (push && last[i]) begin
          store[i] <= push_word;
        end else if (popped) begin
          store[i] <= store[i+1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (push && last[i]) begin
          store[i] <= push_word;
        end
      end
    end
  end

  // sub-frame parities still held, for the end-of-sub-frame marker
  always_comb begin
    holds_parity = '0;
    for (int i = 0; i < DEPTH; i++) begin
      holds_parity[0] = holds_parity[0] | (valid[i] & ~store[i][BANK_PARITY_BIT]);
      holds_parity[1] = holds_parity[1] | (valid[i] & store[i][BANK_PARITY_BIT]);
    end
  end

  assign head_valid = valid[0];
  assign next_valid = valid[1];
  assign head_word = store[0];
  // the pop is the grant of the cycle before, held in a flop, so a full
  // queue that pops this cycle takes the next word in the same cycle
  assign room = ~valid[DEPTH-1] | popped;

endmodule
