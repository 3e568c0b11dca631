// Element tile accumulator: lane sum, slot accumulation and output register
//
// The lane products of one slot are added in the lane-sum register, and the four slots of a
// frame are accumulated into a 27-bit sum. Slot 0 starts the sum from the rounding half of the
// frame's output shift rather than from zero, so the output stage only shifts and saturates.
// The sums are clocked only for slots with an active lane, and an idle slot adds nothing.
// The frame's shift is taken from the shift input on a frame that starts an epoch and is
// kept for the frames after it.
module wfs_tile_accum import wfs_pkg::*; (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   frame_valid,
  input  logic                                   frame_start,
  input  logic                                   frame_last,
  input  logic                                   frame_first,
  input  logic                                   frame_live,
  input  logic [3:0]                             shift_control,
  input  logic [LANES-1:0][SAMPLE_W+WEIGHT_W:0]  product_i,
  input  logic [LANES-1:0][SAMPLE_W+WEIGHT_W:0]  product_q,
  output logic                                   out_valid,
  output logic                                   out_first,
  output logic [31:0]                            out_data
);

  localparam int PRODUCT_W = SAMPLE_W + WEIGHT_W + 1;
  localparam int SUM_W = PRODUCT_W + $clog2(LANES);
  localparam int ROUND_W = 15;

  // lane sum
  logic [SUM_W-1:0] extended_i [LANES];
  logic [SUM_W-1:0] extended_q [LANES];
  logic [SUM_W-1:0] lane_total_i;
  logic [SUM_W-1:0] lane_total_q;

  for (genvar l = 0; l < LANES; l++) begin : g_extend
    assign extended_i[l] = {{(SUM_W-PRODUCT_W){product_i[l][PRODUCT_W-1]}}, product_i[l]};
    assign extended_q[l] = {{(SUM_W-PRODUCT_W){product_q[l][PRODUCT_W-1]}}, product_q[l]};
  end

  always_comb begin
    lane_total_i = '0;
    lane_total_q = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_total_i = lane_total_i + extended_i[l];
      lane_total_q = lane_total_q + extended_q[l];
    end
  end

  logic             sum_clk;
  logic [SUM_W-1:0] sum_i;
  logic [SUM_W-1:0] sum_q;

  wfs_clock_gate u_sum_gate (
    .clk(clk),
    .enable(frame_live),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= lane_total_i;
    sum_q <= lane_total_q;
  end

  // frame shift and rounding half, taken with slot 0
  logic [3:0]         next_shift;
  logic [ROUND_W-1:0] next_round;
  logic               round_clk;
  logic [3:0]         frame_shift;
  logic [ROUND_W-1:0] frame_round;

  assign next_shift = frame_first ? shift_control : frame_shift;

  always_comb begin
    for (int k = 0; k < ROUND_W; k++) begin
      next_round[k] = (next_shift == 4'(k + 1));
    end
  end

  wfs_clock_gate u_round_gate (
    .clk(clk),
    .enable(frame_start),
    .scan_en(scan_en),
    .gated_clk(round_clk)
  );

  always_ff @(posedge round_clk) begin
    frame_shift <= next_shift;
    frame_round <= next_round;
  end

  // lane-sum flags
  logic sum_start;
  logic sum_last;
  logic sum_first;
  logic sum_live;
  logic accumulate_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_start <= 1'b0;
      sum_last <= 1'b0;
      sum_first <= 1'b0;
      sum_live <= 1'b0;
      accumulate_enable <= 1'b0;
    end else begin
      sum_start <= frame_start;
      sum_last <= frame_last;
      sum_first <= frame_first;
      sum_live <= frame_live;
      accumulate_enable <= frame_valid & (frame_live | frame_start);
    end
  end

  // slot accumulator; slot 0 replaces the running sum by the rounding half
  logic                    accumulate_clk;
  logic [ACC_W-1:0]        addend_i;
  logic [ACC_W-1:0]        addend_q;
  logic [ACC_W-1:0]        term_i;
  logic [ACC_W-1:0]        term_q;
  logic signed [ACC_W-1:0] accumulator_i;
  logic signed [ACC_W-1:0] accumulator_q;

  assign addend_i = sum_start ? ACC_W'(frame_round) : accumulator_i;
  assign addend_q = sum_start ? ACC_W'(frame_round) : accumulator_q;
  assign term_i = sum_live ? {{(ACC_W-SUM_W){sum_i[SUM_W-1]}}, sum_i} : '0;
  assign term_q = sum_live ? {{(ACC_W-SUM_W){sum_q[SUM_W-1]}}, sum_q} : '0;

  wfs_clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(accumulate_enable),
    .scan_en(scan_en),
    .gated_clk(accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulator_i <= addend_i + term_i;
    accumulator_q <= addend_q + term_q;
  end

  // frame shift at the output, taken with slot 0
  logic       output_shift_clk;
  logic [3:0] output_shift;

  wfs_clock_gate u_output_shift_gate (
    .clk(clk),
    .enable(sum_start),
    .scan_en(scan_en),
    .gated_clk(output_shift_clk)
  );

  always_ff @(posedge output_shift_clk) begin
    output_shift <= frame_shift;
  end

  // accumulator flags
  logic frame_done;
  logic frame_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      frame_epoch <= 1'b0;
    end else begin
      frame_done <= sum_last;
      if (sum_start) begin
        frame_epoch <= sum_first;
      end
    end
  end

  // shift and saturate
  logic signed [ACC_W-1:0] shifted_i;
  logic signed [ACC_W-1:0] shifted_q;
  logic [OUT_W-1:0]        result_i;
  logic [OUT_W-1:0]        result_q;

  assign shifted_i = accumulator_i >>> output_shift;
  assign shifted_q = accumulator_q >>> output_shift;

  always_comb begin
    result_i = shifted_i[OUT_W-1:0];
    result_q = shifted_q[OUT_W-1:0];
    if (!(&shifted_i[ACC_W-1:OUT_W-1]) && (|shifted_i[ACC_W-1:OUT_W-1])) begin
      result_i = {shifted_i[ACC_W-1], {(OUT_W-1){!shifted_i[ACC_W-1]}}};
    end
    if (!(&shifted_q[ACC_W-1:OUT_W-1]) && (|shifted_q[ACC_W-1:OUT_W-1])) begin
      result_q = {shifted_q[ACC_W-1], {(OUT_W-1){!shifted_q[ACC_W-1]}}};
    end
  end

  // output register
  // The output is cleared through its gate while the reset is held, not by an asynchronous
  // reset, so that it also clears when the reset input has no falling edge in simulation.
  logic output_clear;
  logic output_enable;
  logic output_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_clear <= 1'b1;
    end else begin
      output_clear <= 1'b0;
    end
  end

  assign output_enable = frame_done | output_clear;

  wfs_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_enable),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= output_clear ? '0 : {result_q, result_i};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= frame_done;
      out_first <= frame_done & frame_epoch;
    end
  end

endmodule
