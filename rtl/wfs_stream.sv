// Coefficient stream: frames from the host DMA into the inactive buffer half
//
// A beat is taken into an input register at the edge that accepts it and written one cycle
// later, records to the coefficient buffer and weight beats to the weight buffer as two 32-bit
// words on consecutive cycles. After reset, and after a frame whose last beat lacks coef_last,
// beats are dropped up to and including the next coef_last. After the last beat of a frame
// coef_ready stays low until the sequencer has answered frame_done through half_open.
module wfs_stream
  import wfs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 coef_valid,
  input  logic                 coef_last,
  input  logic [63:0]          coef_data,
  output logic                 coef_ready,
  input  logic                 half_open,
  input  logic                 active_half,
  input  logic [11:0]          cfg_interval,
  input  logic [3:0]           cfg_shift,
  output logic                 st_coef_enable,
  output logic                 st_coef_half,
  output logic [COEF_AW-1:0]   st_coef_address,
  output logic [63:0]          st_coef_data,
  output logic                 st_weight_enable,
  output logic                 st_weight_half,
  output logic [WEIGHT_AW-1:0] st_weight_address,
  output logic [31:0]          st_weight_data,
  output logic                 frame_done,
  output logic                 frame_bad,
  output logic [15:0]          frame_tag,
  output logic [11:0]          frame_interval,
  output logic [3:0]           frame_shift,
  output logic                 synced
);

  localparam int INDEX_W = $clog2(FRAME_BEATS);

  logic                 accept;
  logic                 first_accept;
  logic [INDEX_W-1:0]   count;
  logic                 count_first;
  logic                 count_weight;
  logic                 count_final;
  logic                 beat_valid;
  logic                 beat_last;
  logic [INDEX_W-1:0]   beat_index;
  logic [63:0]          beat_data;
  logic                 beat_weight;
  logic                 beat_final;
  logic                 beat_second;
  logic [WEIGHT_AW-2:0] weight_beat;
  logic                 ready_next;
  logic                 beat_clk;
  logic                 first_clk;

  assign accept = coef_valid && coef_ready;

  // position of the next beat in its frame
  assign count_first = count == '0;
  assign count_weight = count >= INDEX_W'(RECORD_BEATS);
  assign count_final = count == INDEX_W'(FRAME_BEATS - 1);

  // accepted beat
  wfs_clock_gate u_beat_gate (
    .clk(clk),
    .enable(accept | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      count <= '0;
    end else if (!synced) begin
      synced <= coef_last;
    end else if (coef_last) begin
      count <= '0;
    end else if (count_final) begin
      synced <= 1'b0;
      count <= '0;
    end else begin
      count <= count + INDEX_W'(1);
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_last <= coef_last;
    beat_index <= count;
    beat_data <= coef_data;
  end

  // tag and EPOCH_CFG travel with the frame from beat 0
  assign first_accept = accept && synced && count_first;

  wfs_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_accept),
    .scan_en(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    frame_tag <= coef_data[63:48];
    frame_interval <= cfg_interval;
    frame_shift <= cfg_shift;
  end

  // write side
  assign beat_weight = beat_index >= INDEX_W'(RECORD_BEATS);
  assign beat_final = beat_index == INDEX_W'(FRAME_BEATS - 1);
  assign weight_beat = (WEIGHT_AW-1)'(beat_index - INDEX_W'(RECORD_BEATS));

  assign st_coef_enable = beat_valid && !beat_weight;
  assign st_coef_half = !active_half;
  assign st_coef_address = COEF_AW'(beat_index);
  assign st_coef_data = beat_data;

  assign st_weight_enable = beat_valid && beat_weight;
  assign st_weight_half = !active_half;
  assign st_weight_address = {weight_beat, beat_second};
  assign st_weight_data = beat_second ? beat_data[63:32] : beat_data[31:0];

  // Ready drops for the second cycle of a weight beat. The last beat of a frame is held for
  // two cycles, the second with frame_done, so ready stays low until half_open carries the
  // sequencer's answer.
  assign ready_next = half_open
                      && !(accept && synced && count_weight)
                      && !(beat_valid && beat_final);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_second <= 1'b0;
      frame_done <= 1'b0;
      frame_bad <= 1'b0;
      coef_ready <= 1'b0;
    end else begin
      beat_valid <= accept ? synced : (beat_valid && beat_weight && !beat_second);
      beat_second <= beat_valid && beat_weight && !beat_second;
      frame_done <= beat_valid && !beat_second && beat_final && beat_last;
      frame_bad <= beat_valid && !beat_second && (beat_final != beat_last);
      coef_ready <= ready_next;
    end
  end

  // half_open falls only after frame_done, which follows the frame's last write
  a_write_open : assert property (@(posedge clk) disable iff (!rst_n) (st_coef_enable || st_weight_enable) |-> half_open);

endmodule
