// One register copy of the sample, weight and control buses, placed beside its tile
module wfs_spine import wfs_pkg::*; (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // from the lanes and the sequencer
  input  logic                      in_valid,
  input  logic [1:0]                in_slot,
  input  logic                      in_epoch_first,
  input  logic                      in_interval_first,
  input  logic [LANES-1:0]          in_active,
  input  logic [LANES*SAMPLE_W-1:0] in_i,
  input  logic [LANES*SAMPLE_W-1:0] in_q,
  input  logic                      in_wgt_write,
  input  logic                      in_wgt_epoch,
  input  logic [CH_W-1:0]           in_wgt_channel,
  input  logic [31:0]               in_wgt_data,
  input  logic [3:0]                in_out_shift,

  // to the tile
  output logic                      smp_valid,
  output logic [1:0]                smp_slot,
  output logic                      smp_epoch_first,
  output logic                      smp_interval_first,
  output logic [LANES-1:0]          smp_active,
  output logic [LANES*SAMPLE_W-1:0] smp_i,
  output logic [LANES*SAMPLE_W-1:0] smp_q,
  output logic                      wgt_write,
  output logic                      wgt_epoch,
  output logic [CH_W-1:0]           wgt_channel,
  output logic [31:0]               wgt_data,
  output logic [3:0]                ctl_out_shift
);

  logic sample_clk;
  logic weight_clk;
  logic sample_enable;
  logic weight_enable;

  // sample copy runs while an epoch runs, and one frame beyond it to pass the last valid low
  assign sample_enable = in_valid | smp_valid;
  assign weight_enable = in_wgt_write | wgt_write;

  wfs_clock_gate u_sample_gate (
    .clk(clk),
    .enable(sample_enable | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(sample_clk)
  );

  wfs_clock_gate u_weight_gate (
    .clk(clk),
    .enable(weight_enable | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(weight_clk)
  );

  // control flags
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_slot <= 2'd0;
      smp_epoch_first <= 1'b0;
      smp_interval_first <= 1'b0;
      smp_active <= '0;
    end else begin
      smp_valid <= in_valid;
      smp_slot <= in_slot;
      smp_epoch_first <= in_epoch_first;
      smp_interval_first <= in_interval_first;
      smp_active <= in_active;
    end
  end

  // sample data, per lane
  // The tile reads a lane's sample only when it is active, so each lane's copy is clocked
  // by its own active bit.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic data_clk;

    wfs_clock_gate u_data_gate (
      .clk(clk),
      .enable(in_active[lane]),
      .scan_en(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      smp_i[lane*SAMPLE_W +: SAMPLE_W] <= in_i[lane*SAMPLE_W +: SAMPLE_W];
      smp_q[lane*SAMPLE_W +: SAMPLE_W] <= in_q[lane*SAMPLE_W +: SAMPLE_W];
    end
  end

  // weight bus
  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_write <= 1'b0;
    end else begin
      wgt_write <= in_wgt_write;
    end
  end

  always_ff @(posedge weight_clk) begin
    wgt_epoch <= in_wgt_epoch;
    wgt_channel <= in_wgt_channel;
    wgt_data <= in_wgt_data;
  end

  // the shift changes only at a swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_out_shift <= 4'd0;
    end else begin
      ctl_out_shift <= in_out_shift;
    end
  end

endmodule
