// Element tile lane: four channels of one sample lane
//
// Each lane holds the previous sample and the active, interval and epoch weights of its
// four channels (channel 4*LANE + slot). A sample picks its slot's state in stage 1, where
// flagged samples also commit a shadow, then runs the fractional-delay interpolation
// (stages 1 to 3) and the complex multiply (stages 4 and 5). Every register group is clocked
// through its own gate, and the product of an inactive channel leaves the lane as zero.
module wfs_tile_lane import wfs_pkg::*; #(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 smp_valid,
  input  logic [1:0]           smp_slot,
  input  logic                 smp_epoch_first,
  input  logic                 smp_interval_first,
  input  logic                 smp_active,
  input  logic [SAMPLE_W-1:0]  smp_i,
  input  logic [SAMPLE_W-1:0]  smp_q,
  input  logic                 wgt_write,
  input  logic                 wgt_epoch,
  input  logic [CH_W-1:0]      wgt_channel,
  input  logic [31:0]          weight_data,
  output logic [SAMPLE_W+WEIGHT_W:0] product_i,
  output logic [SAMPLE_W+WEIGHT_W:0] product_q
);

  localparam int DIFF_W = SAMPLE_W + 1;
  localparam int SCALED_W = SAMPLE_W + FRAC_W;
  localparam int PART_W = SAMPLE_W + WEIGHT_W;
  localparam int PRODUCT_W = PART_W + 1;
  localparam int WORD_W = FRAC_W + 2 * WEIGHT_W;

  // input register, control
  logic             live0;
  logic             live1;
  logic             live2;
  logic             live3;
  logic             live4;
  logic             live5;
  logic [1:0]       slot0;
  logic             epoch_first0;
  logic             interval_first0;
  logic [SLOTS-1:0] commit0;
  logic [SLOTS-1:0] load0;
  logic [SLOTS-1:0] write_interval;
  logic [SLOTS-1:0] write_epoch;
  logic             lane_busy;
  logic             control_request;
  logic             control_pending;
  logic             control_clk;

  // The input control registers are clocked in a cycle that may set them and once more to
  // clear them. Between such cycles nothing reads the sample flags and the slot.
  assign control_request = wgt_write | (smp_valid & (smp_epoch_first | smp_interval_first | smp_active));

  wfs_clock_gate u_control_gate (
    .clk(clk),
    .enable(control_request | control_pending | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      live0 <= 1'b0;
      slot0 <= '0;
      epoch_first0 <= 1'b0;
      interval_first0 <= 1'b0;
      commit0 <= '0;
      load0 <= '0;
      write_interval <= '0;
      write_epoch <= '0;
    end else begin
      live0 <= smp_valid & smp_active;
      // The slot moves only with an active sample, so the weight and previous-sample
      // selects of an idle lane stay still.
      if (smp_valid & smp_active) begin
        slot0 <= smp_slot;
      end
      epoch_first0 <= smp_epoch_first;
      interval_first0 <= smp_interval_first;
      for (int s = 0; s < SLOTS; s++) begin
        commit0[s] <= smp_valid & (smp_slot == 2'(s)) & (smp_epoch_first | smp_interval_first);
        // An inactive channel keeps its previous sample. A channel turns active only at the
        // start of an epoch, where the previous sample counts as zero anyway.
        load0[s] <= smp_valid & smp_active & (smp_slot == 2'(s));
        write_interval[s] <= wgt_write & !wgt_epoch & (wgt_channel == CH_W'(4 * LANE + s));
        write_epoch[s] <= wgt_write & wgt_epoch & (wgt_channel == CH_W'(4 * LANE + s));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_busy <= 1'b0;
      control_pending <= 1'b0;
    end else begin
      control_pending <= control_request;
      // set in the cycles in which a gate below or a live bit may change
      lane_busy <= (wgt_write & (wgt_channel[CH_W-1:2] == (CH_W-2)'(LANE)))
                 | (smp_valid & (smp_epoch_first | smp_interval_first))
                 | (smp_valid & smp_active)
                 | live0 | live1 | live2 | live3 | live4;
    end
  end

  // lane clock for the channel and stage gates and the live bits
  logic lane_clk;

  wfs_clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_busy | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(lane_clk)
  );

  // input register, sample
  logic                       sample_enable;
  logic                       sample_clk;
  logic signed [SAMPLE_W-1:0] sample_i0;
  logic signed [SAMPLE_W-1:0] sample_q0;

  assign sample_enable = smp_valid & smp_active;

  wfs_clock_gate u_sample_gate (
    .clk(clk),
    .enable(sample_enable),
    .scan_en(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_i0 <= smp_i;
    sample_q0 <= smp_q;
  end

  // per-channel weights and previous samples
  logic [WORD_W-1:0]   interval_weight [SLOTS];
  logic [WORD_W-1:0]   epoch_weight [SLOTS];
  logic [WORD_W-1:0]   active_weight [SLOTS];
  logic [SAMPLE_W-1:0] previous_i [SLOTS];
  logic [SAMPLE_W-1:0] previous_q [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_channel
    logic              interval_clk;
    logic              epoch_clk;
    logic              active_clk;
    logic              previous_clk;
    logic [WORD_W-1:0] interval_shadow;
    logic [WORD_W-1:0] epoch_shadow;
    logic [WORD_W-1:0] active;
    logic [SAMPLE_W-1:0] last_i;
    logic [SAMPLE_W-1:0] last_q;

    // shadow writes
    wfs_clock_gate u_interval_gate (
      .clk(lane_clk),
      .enable(write_interval[s]),
      .scan_en(scan_en),
      .gated_clk(interval_clk)
    );

    wfs_clock_gate u_epoch_gate (
      .clk(lane_clk),
      .enable(write_epoch[s]),
      .scan_en(scan_en),
      .gated_clk(epoch_clk)
    );

    always_ff @(posedge interval_clk) begin
      interval_shadow <= weight_data[WORD_W-1:0];
    end

    always_ff @(posedge epoch_clk) begin
      epoch_shadow <= weight_data[WORD_W-1:0];
    end

    // commit, the epoch shadow wins
    wfs_clock_gate u_active_gate (
      .clk(lane_clk),
      .enable(commit0[s]),
      .scan_en(scan_en),
      .gated_clk(active_clk)
    );

    always_ff @(posedge active_clk) begin
      active <= epoch_first0 ? epoch_shadow : interval_shadow;
    end

    // previous sample
    wfs_clock_gate u_previous_gate (
      .clk(lane_clk),
      .enable(load0[s]),
      .scan_en(scan_en),
      .gated_clk(previous_clk)
    );

    always_ff @(posedge previous_clk) begin
      last_i <= sample_i0;
      last_q <= sample_q0;
    end

    assign interval_weight[s] = interval_shadow;
    assign epoch_weight[s] = epoch_shadow;
    assign active_weight[s] = active;
    assign previous_i[s] = last_i;
    assign previous_q[s] = last_q;
  end

  // stage 1: weight of this sample and interpolation difference
  logic [WORD_W-1:0]          shadow_now;
  logic [WORD_W-1:0]          weight_now;
  logic signed [SAMPLE_W-1:0] prior_i;
  logic signed [SAMPLE_W-1:0] prior_q;
  logic                       stage1_clk;
  logic signed [DIFF_W-1:0]   difference_i1;
  logic signed [DIFF_W-1:0]   difference_q1;
  logic signed [SAMPLE_W-1:0] sample_i1;
  logic signed [SAMPLE_W-1:0] sample_q1;
  logic [FRAC_W-1:0]          frac1;
  logic [2*WEIGHT_W-1:0]      weight1;

  // a committing sample takes the shadow that it commits
  assign shadow_now = epoch_first0 ? epoch_weight[slot0] : interval_weight[slot0];
  assign weight_now = (epoch_first0 | interval_first0) ? shadow_now : active_weight[slot0];

  // previous sample, zero at the start of an epoch
  assign prior_i = epoch_first0 ? '0 : previous_i[slot0];
  assign prior_q = epoch_first0 ? '0 : previous_q[slot0];

  wfs_clock_gate u_stage1_gate (
    .clk(lane_clk),
    .enable(live0),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    difference_i1 <= {prior_i[SAMPLE_W-1], prior_i} - {sample_i0[SAMPLE_W-1], sample_i0};
    difference_q1 <= {prior_q[SAMPLE_W-1], prior_q} - {sample_q0[SAMPLE_W-1], sample_q0};
    sample_i1 <= sample_i0;
    sample_q1 <= sample_q0;
    frac1 <= weight_now[WORD_W-1:2*WEIGHT_W];
    weight1 <= weight_now[2*WEIGHT_W-1:0];
  end

  // stage 2: fraction times difference, rounded half up
  // The interpolated sample lies between the sample and the previous one, so the sum in
  // stage 3 is exact modulo 2^SAMPLE_W and only that many bits of the step are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SCALED_W-1:0] scaled_i;
  logic signed [SCALED_W-1:0] scaled_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                       stage2_clk;
  logic signed [SAMPLE_W-1:0] step_i2;
  logic signed [SAMPLE_W-1:0] step_q2;
  logic signed [SAMPLE_W-1:0] sample_i2;
  logic signed [SAMPLE_W-1:0] sample_q2;
  logic [2*WEIGHT_W-1:0]      weight2;

  assign scaled_i = $signed({1'b0, frac1}) * difference_i1 + SCALED_W'(1 << (FRAC_W - 1));
  assign scaled_q = $signed({1'b0, frac1}) * difference_q1 + SCALED_W'(1 << (FRAC_W - 1));

  wfs_clock_gate u_stage2_gate (
    .clk(lane_clk),
    .enable(live1),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    step_i2 <= scaled_i[SCALED_W-1:FRAC_W];
    step_q2 <= scaled_q[SCALED_W-1:FRAC_W];
    sample_i2 <= sample_i1;
    sample_q2 <= sample_q1;
    weight2 <= weight1;
  end

  // stage 3: interpolated sample
  logic                       stage3_clk;
  logic signed [SAMPLE_W-1:0] delayed_i3;
  logic signed [SAMPLE_W-1:0] delayed_q3;
  logic signed [WEIGHT_W-1:0] weight_i3;
  logic signed [WEIGHT_W-1:0] weight_q3;

  wfs_clock_gate u_stage3_gate (
    .clk(lane_clk),
    .enable(live2),
    .scan_en(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    delayed_i3 <= sample_i2 + step_i2;
    delayed_q3 <= sample_q2 + step_q2;
    weight_i3 <= weight2[WEIGHT_W-1:0];
    weight_q3 <= weight2[2*WEIGHT_W-1:WEIGHT_W];
  end

  // stage 4: partial products
  logic                     stage4_clk;
  logic signed [PART_W-1:0] part_ii4;
  logic signed [PART_W-1:0] part_qq4;
  logic signed [PART_W-1:0] part_iq4;
  logic signed [PART_W-1:0] part_qi4;

  wfs_clock_gate u_stage4_gate (
    .clk(lane_clk),
    .enable(live3),
    .scan_en(scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    part_ii4 <= delayed_i3 * weight_i3;
    part_qq4 <= delayed_q3 * weight_q3;
    part_iq4 <= delayed_i3 * weight_q3;
    part_qi4 <= delayed_q3 * weight_i3;
  end

  // stage 5: complex product
  logic                        stage5_clk;
  logic signed [PRODUCT_W-1:0] product_i5;
  logic signed [PRODUCT_W-1:0] product_q5;

  wfs_clock_gate u_stage5_gate (
    .clk(lane_clk),
    .enable(live4),
    .scan_en(scan_en),
    .gated_clk(stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    product_i5 <= {part_ii4[PART_W-1], part_ii4} - {part_qq4[PART_W-1], part_qq4};
    product_q5 <= {part_iq4[PART_W-1], part_iq4} + {part_qi4[PART_W-1], part_qi4};
  end

  // live bits: valid sample of an active channel
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      live1 <= 1'b0;
      live2 <= 1'b0;
      live3 <= 1'b0;
      live4 <= 1'b0;
      live5 <= 1'b0;
    end else begin
      live1 <= live0;
      live2 <= live1;
      live3 <= live2;
      live4 <= live3;
      live5 <= live4;
    end
  end

  // an inactive channel adds nothing to the lane sum
  assign product_i = live5 ? product_i5 : '0;
  assign product_q = live5 ? product_q5 : '0;

endmodule
