module rte_bank_queue
  import rte_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [BANK_WORD_W-1:0] push_word,
  output logic                   head_valid,
  output logic [BANK_WORD_W-1:0] head_word,
  input  logic                   pop
);

  localparam int DEPTH = BANK_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);

  logic [BANK_WORD_W-1:0] entries [DEPTH];
  logic [PTR_W-1:0]       write_ptr;
  logic [PTR_W-1:0]       read_ptr;
  logic                   empty;
  logic                   bypass;
  logic                   store;

  // an empty queue passes the input register straight to stage A
  assign head_valid = !empty || push;
  assign head_word = empty ? push_word : entries[read_ptr];
  assign bypass = empty && push && pop;
  assign store = push && !bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      empty <= 1'b1;
    end else begin
      if (store) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop && !empty) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (store && !(pop && !empty)) begin
        empty <= 1'b0;
      end else if (!store && pop && !empty && (read_ptr + 1'b1 == write_ptr)) begin
        empty <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entries[i] <= '0;
      end
    end else if (store) begin
      entries[write_ptr] <= push_word;
    end
  end

endmodule
