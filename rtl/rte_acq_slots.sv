module rte_acq_slots
  import rte_pkg::*;
#(
  localparam int SLOT_W = $clog2(ACQ_SLOTS),
  localparam int BIN_W = $clog2(HIST_BINS),
  localparam int THRESH_W = $bits(RESET_ACQ_THRESH)
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [1:0]                             hit_valid,
  input  logic [1:0]                             hit_parity,
  input  logic [1:0][BANK_ADDR_W-1:0]            hit_addr,
  input  logic [1:0][BIN_W-1:0]                  hit_bin,

  input  logic                                   pass_parity,
  input  logic [THRESH_W-1:0]                    threshold,
  input  logic                                   eval_start,
  output logic                                   eval_done,
  output logic [ACQ_SLOTS-1:0]                   watch_valid,
  output logic [ACQ_SLOTS-1:0][LOCAL_PIXEL_W-1:0] watch_pixel,
  output logic [ACQ_SLOTS-1:0]                   peak1_valid,
  output logic [ACQ_SLOTS-1:0][BIN_W-1:0]        peak1_bin,
  output logic [ACQ_SLOTS-1:0]                   peak2_valid,
  output logic [ACQ_SLOTS-1:0][BIN_W-1:0]        peak2_bin,

  input  logic                                   assign_write,
  input  logic [SLOT_W-1:0]                      assign_slot,
  input  logic                                   assign_valid,
  input  logic [LOCAL_PIXEL_W-1:0]               assign_pixel
);

  typedef enum logic [2:0] {
    EVAL_IDLE,
    EVAL_FIRST,
    EVAL_FIRST_END,
    EVAL_SECOND,
    EVAL_SECOND_END,
    EVAL_CLEAR
  } eval_state_t;

  eval_state_t          eval_state;
  logic [BIN_W-1:0]     eval_bin;
  logic                 scanning;
  logic                 wiping;

  assign scanning = (eval_state == EVAL_FIRST) || (eval_state == EVAL_SECOND);
  assign wiping = eval_state == EVAL_CLEAR;
  assign eval_done = wiping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_state <= EVAL_IDLE;
      eval_bin <= '0;
    end else begin
      case (eval_state)
        EVAL_IDLE: begin
          if (eval_start) begin
            eval_state <= EVAL_FIRST;
          end
        end
        EVAL_FIRST: begin
          if (eval_bin == '1) begin
            eval_state <= EVAL_FIRST_END;
          end
        end
        EVAL_FIRST_END: begin
          eval_state <= EVAL_SECOND;
        end
        EVAL_SECOND: begin
          if (eval_bin == '1) begin
            eval_state <= EVAL_SECOND_END;
          end
        end
        EVAL_SECOND_END: begin
          eval_state <= EVAL_CLEAR;
        end
        default: begin
          eval_state <= EVAL_IDLE;
        end
      endcase
      if (scanning) begin
        eval_bin <= eval_bin + 1'b1;
      end
    end
  end

  // watched pixels, one per slot and parity
  logic [LOCAL_PIXEL_W-1:0] watch_pixel_r [ACQ_SLOTS][2];
  logic                     watch_valid_r [ACQ_SLOTS][2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < ACQ_SLOTS; k++) begin
        for (int q = 0; q < 2; q++) begin
          watch_pixel_r[k][q] <= '0;
          watch_valid_r[k][q] <= 1'b0;
        end
      end
    end else if (assign_write) begin
      watch_pixel_r[assign_slot][pass_parity] <= assign_pixel;
      watch_valid_r[assign_slot][pass_parity] <= assign_valid;
    end
  end

  for (genvar k = 0; k < ACQ_SLOTS; k++) begin : g_slot
    logic [HIST_W-1:0] value [2];

    assign watch_valid[k] = watch_valid_r[k][pass_parity];
    assign watch_pixel[k] = watch_pixel_r[k][pass_parity];

    for (genvar q = 0; q < 2; q++) begin : g_parity
      logic [HIST_W-1:0] histogram [HIST_BINS];
      logic              request_valid;
      logic [BIN_W-1:0]  request_bin;
      logic [1:0]        match;
      logic [BIN_W-1:0]  read_bin;
      logic [HIST_W-1:0] bumped;
      logic              wipe;

      // registered request
      for (genvar b = 0; b < 2; b++) begin : g_bank
        assign match[b] = hit_valid[b] && (hit_parity[b] == 1'(q)) && watch_valid_r[k][q]
                          && (watch_pixel_r[k][q] == {hit_addr[b], 1'(b)});
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          request_valid <= 1'b0;
          request_bin <= '0;
        end else begin
          request_valid <= |match;
          request_bin <= match[1] ? hit_bin[1] : hit_bin[0];
        end
      end

      // the evaluation reads through the same port as the increment
      assign read_bin = (scanning && (pass_parity == 1'(q))) ? eval_bin : request_bin;
      assign value[q] = histogram[read_bin];
      assign bumped = (value[q] == '1) ? value[q] : value[q] + 1'b1;
      assign wipe = wiping && (pass_parity == 1'(q));

      for (genvar i = 0; i < HIST_BINS; i++) begin : g_bin
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            histogram[i] <= '0;
          end else if (wipe || (request_valid && (request_bin == BIN_W'(i)))) begin
            histogram[i] <= wipe ? '0 : bumped;
          end
        end
      end
    end

    // peak search
    logic [HIST_W-1:0] best;
    logic [BIN_W-1:0]  best_bin;
    logic [HIST_W-1:0] scan_value;
    logic [BIN_W:0]    distance;
    logic [BIN_W:0]    separation;
    logic              eligible;
    logic              found_valid;

    assign scan_value = value[pass_parity];
    assign distance = {1'b0, eval_bin} - {1'b0, peak1_bin[k]};
    assign separation = distance[BIN_W] ? -distance : distance;
    assign eligible = (eval_state == EVAL_FIRST) || (separation >= (BIN_W+1)'(PEAK_SEPARATION));
    assign found_valid = (best != '0) && (best >= threshold);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        best <= '0;
        best_bin <= '0;
        peak1_valid[k] <= 1'b0;
        peak1_bin[k] <= '0;
        peak2_valid[k] <= 1'b0;
      end else begin
        if (eval_start || (eval_state == EVAL_FIRST_END)) begin
          best <= '0;
          best_bin <= '0;
        end else if (scanning && eligible && (scan_value > best)) begin
          best <= scan_value;
          best_bin <= eval_bin;
        end
        if (eval_state == EVAL_FIRST_END) begin
          peak1_valid[k] <= found_valid;
          peak1_bin[k] <= best_bin;
        end
        if (eval_state == EVAL_SECOND_END) begin
          peak2_valid[k] <= peak1_valid[k] && found_valid;
        end
      end
    end

    assign peak2_bin[k] = best_bin;
  end

endmodule
