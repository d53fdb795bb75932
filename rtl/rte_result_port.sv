module rte_result_port
  import rte_pkg::*;
#(
  localparam int ROOM_W = $clog2(RES_CREDITS + 1)
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                push,
  input  logic [RESULT_W-1:0] push_word,
  output logic [ROOM_W-1:0]   room,

  input  logic [COUNT_W-1:0]  ack,
  output logic [COUNT_W-1:0]  sent_count,
  output logic [RESULT_W-1:0] sent_word,
  output logic [SF_W-1:0]     done_sf
);

  localparam int DEPTH = RES_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);

  logic [RESULT_W-1:0] entries [DEPTH];
  logic [PTR_W-1:0]    write_ptr;
  logic [PTR_W-1:0]    read_ptr;
  logic [PTR_W:0]      count;
  logic [COUNT_W-1:0]  ack_q;
  logic [COUNT_W-1:0]  unacked;
  logic                send;
  logic [RESULT_W-1:0] head;

  assign head = entries[read_ptr];
  assign unacked = sent_count - ack_q;
  assign send = (count != '0) && (unacked < COUNT_W'(RES_CREDITS));
  assign room = ROOM_W'(DEPTH) - ROOM_W'(count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entries[i] <= '0;
      end
    end else begin
      if (push) begin
        entries[write_ptr] <= push_word;
        write_ptr <= write_ptr + 1'b1;
      end
      if (send) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + {{PTR_W{1'b0}}, push} - {{PTR_W{1'b0}}, send};
    end
  end

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= '0;
      sent_count <= '0;
      sent_word <= '0;
      done_sf <= '1;
    end else begin
      ack_q <= ack;
      if (send) begin
        sent_count <= sent_count + 1'b1;
        sent_word <= head;
        if (head[RESULT_W-1 -: 2] == TYPE_END_OF_PASS) begin
          done_sf <= head[SF_W-1:0];
        end
      end
    end
  end

endmodule
