// Weight of one model: sine table, gain multiply and rounding, onto the tile weight bus
module wfs_weight_compute import wfs_pkg::*; (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     pass_abort,
  input  logic                     in_valid,
  input  logic                     in_epoch,
  input  logic [$clog2(MODELS)-1:0] in_model,
  input  logic [9:0]               in_phase,
  input  logic [10:0]              in_gain,
  input  logic [FRAC_W-1:0]        in_frac,
  output logic                     load_pending,
  output logic [31:0]              wgt_data,
  output logic [CH_W-1:0]          wgt_channel,
  output logic [ELEMENTS-1:0]      wgt_write,
  output logic                     wgt_epoch
);

  localparam int MODEL_W = $clog2(MODELS);

  // an abort drops every interval weight still in the pipeline; epoch weights go on
  logic               operand_valid;
  logic               operand_epoch;
  logic [MODEL_W-1:0] operand_model;
  logic [9:0]         operand_phase;
  logic [10:0]        operand_gain;
  logic [FRAC_W-1:0]  operand_frac;
  logic               table_valid;
  logic               table_epoch;
  logic [MODEL_W-1:0] table_model;
  logic [10:0]        table_gain;
  logic [FRAC_W-1:0]  table_frac;
  logic signed [9:0]  table_sine;
  logic signed [9:0]  table_cosine;
  logic               product_valid;
  logic               product_epoch;
  logic [MODEL_W-1:0] product_model;
  logic [FRAC_W-1:0]  product_frac;
  logic [12:0]        product_i;
  logic [12:0]        product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      table_valid <= 1'b0;
      product_valid <= 1'b0;
      wgt_write <= '0;
    end else begin
      operand_valid <= in_valid && !(pass_abort && !in_epoch);
      table_valid <= operand_valid && !(pass_abort && !operand_epoch);
      product_valid <= table_valid && !(pass_abort && !table_epoch);
      wgt_write <= '0;
      if (product_valid && !(pass_abort && !product_epoch)) begin
        wgt_write[product_model[1:0]] <= 1'b1;
      end
    end
  end

  assign load_pending = (operand_valid && operand_epoch) || (table_valid && table_epoch) || (product_valid && product_epoch);

  // operands
  logic operand_clk;

  wfs_clock_gate u_operand_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_epoch <= in_epoch;
    operand_model <= in_model;
    operand_phase <= in_phase;
    operand_gain <= in_gain;
    operand_frac <= in_frac;
  end

  // sine and cosine, a quarter turn apart
  logic              table_clk;
  logic [9:0]        cosine_phase;
  logic signed [9:0] sine_value;
  logic signed [9:0] cosine_value;

  assign cosine_phase = operand_phase + 10'd256;

  wfs_sine_rom u_sine_rom (
    .phase(operand_phase),
    .value(sine_value)
  );

  wfs_sine_rom u_cosine_rom (
    .phase(cosine_phase),
    .value(cosine_value)
  );

  wfs_clock_gate u_table_gate (
    .clk(clk),
    .enable(operand_valid),
    .scan_en(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_epoch <= operand_epoch;
    table_model <= operand_model;
    table_gain <= operand_gain;
    table_frac <= operand_frac;
    table_sine <= sine_value;
    table_cosine <= cosine_value;
  end

  // gain products; 2047 * 511 fits 21 bits, and bits 7:0 only matter below the rounding point
  logic               product_clk;
  logic signed [20:0] full_i;
  logic signed [20:0] full_q;

  assign full_i = $signed({1'b0, table_gain}) * table_cosine;
  assign full_q = $signed({1'b0, table_gain}) * table_sine;

  wfs_clock_gate u_product_gate (
    .clk(clk),
    .enable(table_valid),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_epoch <= table_epoch;
    product_model <= table_model;
    product_frac <= table_frac;
    product_i <= full_i[20:8];
    product_q <= full_q[20:8];
  end

  // Round half up by adding bit 8 into bits 20:9. The result stays within -2043..2043, so the
  // saturation to 12 bits never acts and is left out.
  logic                output_clk;
  logic [WEIGHT_W-1:0] weight_i;
  logic [WEIGHT_W-1:0] weight_q;

  assign weight_i = product_i[12:1] + WEIGHT_W'(product_i[0]);
  assign weight_q = product_q[12:1] + WEIGHT_W'(product_q[0]);

  wfs_clock_gate u_output_gate (
    .clk(clk),
    .enable(product_valid | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_channel <= '0;
      wgt_epoch <= 1'b0;
    end else begin
      wgt_channel <= product_model[MODEL_W-1:2];
      wgt_epoch <= product_epoch;
    end
  end

  always_ff @(posedge output_clk) begin
    wgt_data <= {product_frac, weight_q, weight_i};
  end

endmodule
