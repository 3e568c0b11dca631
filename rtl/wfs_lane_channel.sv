// Registers of one lane channel: NCO state, rates, control word and their shadows
module wfs_lane_channel import wfs_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // shadow loads, one write enable per field code
  input  logic [6:0]  shadow_write,
  input  logic [63:0] shadow_data,

  // commit and step
  input  logic        step_enable,
  input  logic        rate_enable,
  input  logic        control_enable,
  input  logic        epoch_first,
  input  logic [31:0] next_code_fraction,
  input  logic [11:0] next_code_index,
  input  logic [31:0] next_carrier_phase,
  input  logic [22:0] next_lfsr,

  // active state
  output logic        enable,
  output logic        lfsr_select,
  output logic [9:0]  amplitude,
  output logic [11:0] code_last,
  output logic [31:0] code_fraction,
  output logic [11:0] code_index,
  output logic [31:0] carrier_phase,
  output logic [22:0] lfsr,
  output logic [31:0] code_rate,
  output logic [31:0] carrier_rate,

  // epoch shadow
  output logic        epoch_enable,
  output logic        epoch_lfsr_select,
  output logic [9:0]  epoch_amplitude,
  output logic [11:0] epoch_code_last,
  output logic [31:0] epoch_code_fraction,
  output logic [11:0] epoch_code_index,
  output logic [31:0] epoch_carrier_phase,
  output logic [22:0] epoch_lfsr,
  output logic [31:0] epoch_code_rate,
  output logic [31:0] epoch_carrier_rate,

  // interval shadow
  output logic [31:0] interval_code_rate,
  output logic [31:0] interval_carrier_rate
);

  // shadow clocks, one per field
  logic [6:0] shadow_clk;

  for (genvar field = 0; field < 7; field++) begin : gen_shadow_gate
    wfs_clock_gate u_gate (
      .clk(clk),
      .enable(shadow_write[field] | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(shadow_clk[field])
    );
  end

  // epoch shadow
  always_ff @(posedge shadow_clk[FIELD_CONTROL] or negedge rst_n) begin
    if (!rst_n) begin
      epoch_enable <= 1'b0;
    end else begin
      epoch_enable <= shadow_data[0];
    end
  end

  always_ff @(posedge shadow_clk[FIELD_CONTROL]) begin
    epoch_lfsr_select <= shadow_data[1];
    epoch_amplitude <= shadow_data[25:16];
    epoch_code_last <= shadow_data[43:32];
  end

  always_ff @(posedge shadow_clk[FIELD_CODE_PHASE]) begin
    epoch_code_fraction <= shadow_data[31:0];
    epoch_code_index <= shadow_data[43:32];
  end

  always_ff @(posedge shadow_clk[FIELD_CARRIER_PHASE]) begin
    epoch_carrier_phase <= shadow_data[31:0];
    epoch_lfsr <= shadow_data[54:32];
  end

  always_ff @(posedge shadow_clk[FIELD_CODE_RATE]) begin
    epoch_code_rate <= shadow_data[63:32];
  end

  always_ff @(posedge shadow_clk[FIELD_CARRIER_RATE]) begin
    epoch_carrier_rate <= shadow_data[63:32];
  end

  // interval shadow
  always_ff @(posedge shadow_clk[FIELD_CODE_RATE_INTERVAL]) begin
    interval_code_rate <= shadow_data[63:32];
  end

  always_ff @(posedge shadow_clk[FIELD_CARRIER_RATE_INTERVAL]) begin
    interval_carrier_rate <= shadow_data[63:32];
  end

  // active state clocks
  logic step_clk;
  logic rate_clk;
  logic control_clk;

  wfs_clock_gate u_gate_step (
    .clk(clk),
    .enable(step_enable),
    .scan_en(scan_en),
    .gated_clk(step_clk)
  );

  wfs_clock_gate u_gate_rate (
    .clk(clk),
    .enable(rate_enable),
    .scan_en(scan_en),
    .gated_clk(rate_clk)
  );

  wfs_clock_gate u_gate_control (
    .clk(clk),
    .enable(control_enable | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  // control word, taken at the epoch commit
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= epoch_enable;
    end
  end

  always_ff @(posedge control_clk) begin
    lfsr_select <= epoch_lfsr_select;
    amplitude <= epoch_amplitude;
    code_last <= epoch_code_last;
  end

  // rates, from the epoch shadow or else the interval shadow
  always_ff @(posedge rate_clk) begin
    code_rate <= epoch_first ? epoch_code_rate : interval_code_rate;
    carrier_rate <= epoch_first ? epoch_carrier_rate : interval_carrier_rate;
  end

  // NCO and LFSR state
  always_ff @(posedge step_clk) begin
    code_fraction <= next_code_fraction;
    code_index <= next_code_index;
    carrier_phase <= next_carrier_phase;
    lfsr <= next_lfsr;
  end

endmodule
