// Coefficient ping-pong buffer: two halves of 64-bit words
//
// Each half is a pair of 256x32 macros side by side (low and high word), COEF_DEPTH macros
// deep. A request is registered beside each macro, the macro latches it at the next edge and
// its data is captured at the DOUT pins one edge later, so a client sees read data three edges
// after it presented the request. The stream only writes; the client wins a half that both
// address in one cycle, which the sequencing never allows.
module wfs_coef_buffer
  import wfs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               stream_enable,
  input  logic               stream_half,
  input  logic [COEF_AW-1:0] stream_address,
  input  logic [63:0]        stream_data,
  input  logic               client_enable,
  input  logic               client_half,
  input  logic               client_write,
  input  logic [COEF_AW-1:0] client_address,
  input  logic [63:0]        client_write_data,
  output logic [63:0]        client_read_data
);

  localparam int MACROS = 2 * COEF_DEPTH;
  localparam int SELECT_W = (MACROS > 2) ? $clog2(MACROS) : 1;

  logic [1:0][COEF_DEPTH-1:0]           client_hit;
  logic [1:0][COEF_DEPTH-1:0]           stream_hit;
  logic [1:0][COEF_DEPTH-1:0]           request;
  logic [1:0][COEF_DEPTH-1:0]           request_write;
  logic [1:0][COEF_DEPTH-1:0][7:0]      request_address;
  logic [1:0][COEF_DEPTH-1:0][63:0]     request_data;
  logic [1:0][COEF_DEPTH-1:0][1:0]      macro_enable;
  logic [1:0][COEF_DEPTH-1:0][1:0]      macro_write;
  logic [1:0][COEF_DEPTH-1:0][1:0][7:0] macro_address;
  logic [1:0][COEF_DEPTH-1:0][1:0][31:0] macro_data;
  logic [1:0][COEF_DEPTH-1:0][1:0][31:0] macro_read_data;
  logic [1:0][COEF_DEPTH-1:0][1:0]      read_latched;
  logic [1:0][COEF_DEPTH-1:0][1:0][31:0] read_capture;
  logic [SELECT_W-1:0]                  read_select;
  logic [MACROS-1:0][63:0]              read_words;

  // request decode per half and row
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar depth = 0; depth < COEF_DEPTH; depth++) begin : g_depth
      assign client_hit[half][depth] = client_enable && (client_half == 1'(half)) && ((client_address >> 8) == COEF_AW'(depth));
      assign stream_hit[half][depth] = stream_enable && (stream_half == 1'(half)) && ((stream_address >> 8) == COEF_AW'(depth));
      assign request[half][depth] = client_hit[half][depth] || stream_hit[half][depth];
      assign request_write[half][depth] = client_hit[half][depth] ? client_write : 1'b1;
      assign request_address[half][depth] = client_hit[half][depth] ? 8'(client_address) : 8'(stream_address);
      assign request_data[half][depth] = client_hit[half][depth] ? client_write_data : stream_data;

      for (genvar word = 0; word < 2; word++) begin : g_word
        logic        request_clk;
        logic        capture_clk;
        logic        enable_q;
        logic        write_q;
        logic [7:0]  address_q;
        logic [31:0] data_q;
        logic        latched_q;
        logic [31:0] capture_q;

        // request register beside the macro
        wfs_clock_gate u_request_gate (
          .clk(clk),
          .enable(request[half][depth]),
          .scan_en(scan_en),
          .gated_clk(request_clk)
        );

        always_ff @(posedge request_clk) begin
          write_q <= request_write[half][depth];
          address_q <= request_address[half][depth];
          data_q <= request_data[half][depth][32*word+:32];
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
          capture_q <= macro_read_data[half][depth][word];
        end

        assign macro_enable[half][depth][word] = enable_q;
        assign macro_write[half][depth][word] = write_q;
        assign macro_address[half][depth][word] = address_q;
        assign macro_data[half][depth][word] = data_q;
        assign read_latched[half][depth][word] = latched_q;
        assign read_capture[half][depth][word] = capture_q;
      end

      assign read_words[half*COEF_DEPTH+depth] = {read_capture[half][depth][1], read_capture[half][depth][0]};
    end
  end

  // macros, named per depth as the floorplan finds them
  if (COEF_DEPTH == 1) begin : g_single
    wfs_sram u_half0_low (
      .clk(clk),
      .enable(macro_enable[0][0][0]),
      .write(macro_write[0][0][0]),
      .address(macro_address[0][0][0]),
      .write_data(macro_data[0][0][0]),
      .read_data(macro_read_data[0][0][0])
    );

    wfs_sram u_half0_high (
      .clk(clk),
      .enable(macro_enable[0][0][1]),
      .write(macro_write[0][0][1]),
      .address(macro_address[0][0][1]),
      .write_data(macro_data[0][0][1]),
      .read_data(macro_read_data[0][0][1])
    );

    wfs_sram u_half1_low (
      .clk(clk),
      .enable(macro_enable[1][0][0]),
      .write(macro_write[1][0][0]),
      .address(macro_address[1][0][0]),
      .write_data(macro_data[1][0][0]),
      .read_data(macro_read_data[1][0][0])
    );

    wfs_sram u_half1_high (
      .clk(clk),
      .enable(macro_enable[1][0][1]),
      .write(macro_write[1][0][1]),
      .address(macro_address[1][0][1]),
      .write_data(macro_data[1][0][1]),
      .read_data(macro_read_data[1][0][1])
    );
  end else begin : g_double
    wfs_sram u_half0_low_d0 (
      .clk(clk),
      .enable(macro_enable[0][0][0]),
      .write(macro_write[0][0][0]),
      .address(macro_address[0][0][0]),
      .write_data(macro_data[0][0][0]),
      .read_data(macro_read_data[0][0][0])
    );

    wfs_sram u_half0_high_d0 (
      .clk(clk),
      .enable(macro_enable[0][0][1]),
      .write(macro_write[0][0][1]),
      .address(macro_address[0][0][1]),
      .write_data(macro_data[0][0][1]),
      .read_data(macro_read_data[0][0][1])
    );

    wfs_sram u_half0_low_d1 (
      .clk(clk),
      .enable(macro_enable[0][1][0]),
      .write(macro_write[0][1][0]),
      .address(macro_address[0][1][0]),
      .write_data(macro_data[0][1][0]),
      .read_data(macro_read_data[0][1][0])
    );

    wfs_sram u_half0_high_d1 (
      .clk(clk),
      .enable(macro_enable[0][1][1]),
      .write(macro_write[0][1][1]),
      .address(macro_address[0][1][1]),
      .write_data(macro_data[0][1][1]),
      .read_data(macro_read_data[0][1][1])
    );

    wfs_sram u_half1_low_d0 (
      .clk(clk),
      .enable(macro_enable[1][0][0]),
      .write(macro_write[1][0][0]),
      .address(macro_address[1][0][0]),
      .write_data(macro_data[1][0][0]),
      .read_data(macro_read_data[1][0][0])
    );

    wfs_sram u_half1_high_d0 (
      .clk(clk),
      .enable(macro_enable[1][0][1]),
      .write(macro_write[1][0][1]),
      .address(macro_address[1][0][1]),
      .write_data(macro_data[1][0][1]),
      .read_data(macro_read_data[1][0][1])
    );

    wfs_sram u_half1_low_d1 (
      .clk(clk),
      .enable(macro_enable[1][1][0]),
      .write(macro_write[1][1][0]),
      .address(macro_address[1][1][0]),
      .write_data(macro_data[1][1][0]),
      .read_data(macro_read_data[1][1][0])
    );

    wfs_sram u_half1_high_d1 (
      .clk(clk),
      .enable(macro_enable[1][1][1]),
      .write(macro_write[1][1][1]),
      .address(macro_address[1][1][1]),
      .write_data(macro_data[1][1][1]),
      .read_data(macro_read_data[1][1][1])
    );
  end

  // last macro pair read, selected after capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        for (int depth = 0; depth < COEF_DEPTH; depth++) begin
          if (read_latched[half][depth][0]) begin
            read_select <= SELECT_W'(half * COEF_DEPTH + depth);
          end
        end
      end
    end
  end

  assign client_read_data = read_words[read_select];

  a_one_owner : assert property (@(posedge clk) disable iff (!rst_n) !(client_enable && stream_enable && (client_half == stream_half)));

endmodule
