// Element tile: one antenna element of the wavefront synthesizer
//
// Each lane interpolates and weights the sample of its channel in the current slot, the
// accumulator adds the lanes and the four slots of a frame, and the rounded and saturated
// element sample leaves from the output register. A frame whose slot 0 is captured at the
// input register at edge E is on out_data from edge E+11. The frame flags run beside the
// lanes so that the accumulator knows slot 0, slot 3 and the start of an epoch.
module wfs_tile import wfs_pkg::*; (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                scan_out,
  input  logic                      smp_valid,
  input  logic [1:0]                smp_slot,
  input  logic                      smp_epoch_first,
  input  logic                      smp_interval_first,
  input  logic [LANES-1:0]          smp_active,
  input  logic [LANES*SAMPLE_W-1:0] smp_i,
  input  logic [LANES*SAMPLE_W-1:0] smp_q,
  input  logic                      wgt_write,
  input  logic                      wgt_epoch,
  input  logic [CH_W-1:0]           wgt_channel,
  input  logic [31:0]               wgt_data,
  input  logic [3:0]                ctl_out_shift,
  output logic                      out_valid,
  output logic                      out_first,
  output logic [31:0]               out_data
);

  localparam int PRODUCT_W = SAMPLE_W + WEIGHT_W + 1;
  localparam int STAGES = 6;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // weight data input register
  logic        weight_clk;
  logic [31:0] weight_data;

  wfs_clock_gate u_weight_gate (
    .clk(clk),
    .enable(wgt_write),
    .scan_en(scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_data <= wgt_data;
  end

  // output shift input register
  logic [3:0] shift_control;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_control <= '0;
    end else begin
      shift_control <= ctl_out_shift;
    end
  end

  // frame flags, input register to stage 5
  logic [STAGES-1:0] frame_valid;
  logic [STAGES-1:0] frame_start;
  logic [STAGES-1:0] frame_last;
  logic [STAGES-1:0] frame_first;
  logic [STAGES-1:0] frame_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= '0;
      frame_start <= '0;
      frame_last <= '0;
      frame_first <= '0;
      frame_live <= '0;
    end else begin
      frame_valid <= {frame_valid[STAGES-2:0], smp_valid};
      frame_start <= {frame_start[STAGES-2:0], smp_valid & (smp_slot == 2'd0)};
      frame_last <= {frame_last[STAGES-2:0], smp_valid & (smp_slot == 2'd3)};
      frame_first <= {frame_first[STAGES-2:0], smp_valid & (smp_slot == 2'd0) & smp_epoch_first};
      frame_live <= {frame_live[STAGES-2:0], smp_valid & (|smp_active)};
    end
  end

  // lanes
  logic [LANES-1:0][PRODUCT_W-1:0] product_i;
  logic [LANES-1:0][PRODUCT_W-1:0] product_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    wfs_tile_lane #(
      .LANE(l)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .smp_valid(smp_valid),
      .smp_slot(smp_slot),
      .smp_epoch_first(smp_epoch_first),
      .smp_interval_first(smp_interval_first),
      .smp_active(smp_active[l]),
      .smp_i(smp_i[l*SAMPLE_W +: SAMPLE_W]),
      .smp_q(smp_q[l*SAMPLE_W +: SAMPLE_W]),
      .wgt_write(wgt_write),
      .wgt_epoch(wgt_epoch),
      .wgt_channel(wgt_channel),
      .weight_data(weight_data),
      .product_i(product_i[l]),
      .product_q(product_q[l])
    );
  end

  // lane sum, accumulation and output register
  wfs_tile_accum u_accum (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_valid(frame_valid[STAGES-1]),
    .frame_start(frame_start[STAGES-1]),
    .frame_last(frame_last[STAGES-1]),
    .frame_first(frame_first[STAGES-1]),
    .frame_live(frame_live[STAGES-1]),
    .shift_control(shift_control),
    .product_i(product_i),
    .product_q(product_q),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_data(out_data)
  );

endmodule
