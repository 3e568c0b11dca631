// Weight-model ping-pong buffer: two halves of 32-bit words
//
// Each half is WEIGHT_DEPTH 256x32 macros deep. As in the coefficient buffer, a request is
// registered beside its macro and the read data captured at the DOUT pins, three edges from
// request to data. The stream only writes; the client wins a half that both address in one
// cycle, which the sequencing never allows.
module wfs_weight_buffer
  import wfs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 stream_enable,
  input  logic                 stream_half,
  input  logic [WEIGHT_AW-1:0] stream_address,
  input  logic [31:0]          stream_data,
  input  logic                 client_enable,
  input  logic                 client_half,
  input  logic                 client_write,
  input  logic [WEIGHT_AW-1:0] client_address,
  input  logic [31:0]          client_write_data,
  output logic [31:0]          client_read_data
);

  localparam int MACROS = 2 * WEIGHT_DEPTH;
  localparam int SELECT_W = (MACROS > 2) ? $clog2(MACROS) : 1;

  logic [1:0][WEIGHT_DEPTH-1:0]        client_hit;
  logic [1:0][WEIGHT_DEPTH-1:0]        stream_hit;
  logic [1:0][WEIGHT_DEPTH-1:0]        request;
  logic [1:0][WEIGHT_DEPTH-1:0]        macro_enable;
  logic [1:0][WEIGHT_DEPTH-1:0]        macro_write;
  logic [1:0][WEIGHT_DEPTH-1:0][7:0]   macro_address;
  logic [1:0][WEIGHT_DEPTH-1:0][31:0]  macro_data;
  logic [1:0][WEIGHT_DEPTH-1:0][31:0]  macro_read_data;
  logic [1:0][WEIGHT_DEPTH-1:0]        read_latched;
  logic [SELECT_W-1:0]                 read_select;
  logic [MACROS-1:0][31:0]             read_words;

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar depth = 0; depth < WEIGHT_DEPTH; depth++) begin : g_depth
      logic        request_clk;
      logic        capture_clk;
      logic        enable_q;
      logic        write_q;
      logic [7:0]  address_q;
      logic [31:0] data_q;
      logic        latched_q;
      logic [31:0] capture_q;

      // request decode
      assign client_hit[half][depth] = client_enable && (client_half == 1'(half)) && ((client_address >> 8) == WEIGHT_AW'(depth));
      assign stream_hit[half][depth] = stream_enable && (stream_half == 1'(half)) && ((stream_address >> 8) == WEIGHT_AW'(depth));
      assign request[half][depth] = client_hit[half][depth] || stream_hit[half][depth];

      // request register beside the macro
      wfs_clock_gate u_request_gate (
        .clk(clk),
        .enable(request[half][depth]),
        .scan_en(scan_en),
        .gated_clk(request_clk)
      );

      always_ff @(posedge request_clk) begin
        write_q <= client_hit[half][depth] ? client_write : 1'b1;
        address_q <= client_hit[half][depth] ? 8'(client_address) : 8'(stream_address);
        data_q <= client_hit[half][depth] ? client_write_data : stream_data;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          enable_q <= 1'b0;
          latched_q <= 1'b0;
        end else begin
          enable_q <= request[half][depth];
          latched_q <= enable_q && !write_q;
        end
      end

      // read data captured at the DOUT pins
      wfs_clock_gate u_capture_gate (
        .clk(clk),
        .enable(latched_q),
        .scan_en(scan_en),
        .gated_clk(capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        capture_q <= macro_read_data[half][depth];
      end

      assign macro_enable[half][depth] = enable_q;
      assign macro_write[half][depth] = write_q;
      assign macro_address[half][depth] = address_q;
      assign macro_data[half][depth] = data_q;
      assign read_latched[half][depth] = latched_q;
      assign read_words[half*WEIGHT_DEPTH+depth] = capture_q;
    end
  end

  // macros, named per depth as the floorplan finds them
  if (WEIGHT_DEPTH == 1) begin : g_single
    wfs_sram u_half0 (
      .clk(clk),
      .enable(macro_enable[0][0]),
      .write(macro_write[0][0]),
      .address(macro_address[0][0]),
      .write_data(macro_data[0][0]),
      .read_data(macro_read_data[0][0])
    );

    wfs_sram u_half1 (
      .clk(clk),
      .enable(macro_enable[1][0]),
      .write(macro_write[1][0]),
      .address(macro_address[1][0]),
      .write_data(macro_data[1][0]),
      .read_data(macro_read_data[1][0])
    );
  end else begin : g_double
    wfs_sram u_half0_d0 (
      .clk(clk),
      .enable(macro_enable[0][0]),
      .write(macro_write[0][0]),
      .address(macro_address[0][0]),
      .write_data(macro_data[0][0]),
      .read_data(macro_read_data[0][0])
    );

    wfs_sram u_half0_d1 (
      .clk(clk),
      .enable(macro_enable[0][1]),
      .write(macro_write[0][1]),
      .address(macro_address[0][1]),
      .write_data(macro_data[0][1]),
      .read_data(macro_read_data[0][1])
    );

    wfs_sram u_half1_d0 (
      .clk(clk),
      .enable(macro_enable[1][0]),
      .write(macro_write[1][0]),
      .address(macro_address[1][0]),
      .write_data(macro_data[1][0]),
      .read_data(macro_read_data[1][0])
    );

    wfs_sram u_half1_d1 (
      .clk(clk),
      .enable(macro_enable[1][1]),
      .write(macro_write[1][1]),
      .address(macro_address[1][1]),
      .write_data(macro_data[1][1]),
      .read_data(macro_read_data[1][1])
    );
  end

  // last macro read, selected after capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        for (int depth = 0; depth < WEIGHT_DEPTH; depth++) begin
          if (read_latched[half][depth]) begin
            read_select <= SELECT_W'(half * WEIGHT_DEPTH + depth);
          end
        end
      end
    end
  end

  assign client_read_data = read_words[read_select];

  a_one_owner : assert property (@(posedge clk) disable iff (!rst_n) !(client_enable && stream_enable && (client_half == stream_half)));

endmodule
