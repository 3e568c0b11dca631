// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 13;
  localparam int PCLK_CHAIN = 4;
  localparam int PATTERN_BITS = 128;
  localparam realtime HALF_PERIOD = 20ns;

  logic clk = 1'b0;
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic coef_ready;
  logic elem_valid;
  logic elem_first;
  logic [127:0] elem_data;

  always #HALF_PERIOD clk = ~clk;

  // shift mode: both clocks at 40 ns, resets held released
  wfs dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(clk),
    .presetn(1'b1),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr(16'h0000),
    .pwdata(32'h0000_0000),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .coef_valid(1'b0),
    .coef_last(1'b0),
    .coef_data(64'h0),
    .coef_ready(coef_ready),
    .epoch_strobe(1'b0),
    .elem_valid(elem_valid),
    .elem_first(elem_first),
    .elem_data(elem_data),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Each chain gets its own 16-bit LFSR sequence, longer than any chain, so
  // that a chain one flop too long or too short can't match by chance.
  logic [15:0] lfsr[CHAINS];
  bit sent[CHAINS][$];
  int matched[CHAINS];
  int first_error[CHAINS];
  int passed;
  int length[CHAINS];
  int longest;

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  task automatic send();
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = lfsr[chain][0];
      sent[chain].push_back(lfsr[chain][0]);
      lfsr[chain] = lfsr_step(lfsr[chain]);
    end
  endtask

  initial begin
    // chain lengths from the stitching report
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d", chain);
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 16'hACE1 + 16'(chain * 16'h1357);
      first_error[chain] = -1;
    end

    // After rising edge n, the last flop of a chain of length L holds the
    // bit sent before edge n - L + 1. Inputs change after the falling edge.
    #1;
    send();
    for (int edge_count = 1; edge_count <= longest + PATTERN_BITS; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = edge_count - length[chain];
        if (position >= 0 && position < PATTERN_BITS) begin
          if (scan_out[chain] === sent[chain][position])
            matched[chain]++;
          else if (first_error[chain] < 0)
            first_error[chain] = edge_count;
        end
      end
      send();
    end

    // report per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string clock = chain == PCLK_CHAIN ? "pclk" : "clk";
      if (first_error[chain] < 0 && matched[chain] == PATTERN_BITS) begin
        passed++;
        $display("scan_shift: chain %0d on %s, %0d flops: pass", chain, clock, length[chain]);
      end else begin
        $error("scan_shift: chain %0d on %s, %0d flops: %0d of %0d bits right, first wrong after edge %0d",
               chain, clock, length[chain], matched[chain], PATTERN_BITS, first_error[chain]);
      end
    end
    $display("scan_shift: %0d of %0d chains pass", passed, CHAINS);
    $finish;
  end

endmodule
