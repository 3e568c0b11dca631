// No control output is unknown once both resets have acted, from an all-X start
`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CLK_HALF = 3.333ns;
  localparam realtime PCLK_HALF = 10ns;
  localparam int RUN_CYCLES = 500;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic coef_ready;
  logic elem_valid;
  logic elem_first;
  logic [127:0] elem_data;
  logic [12:0] scan_out;

  always #CLK_HALF clk = ~clk;
  always #PCLK_HALF pclk = ~pclk;

  // every other input idle from time zero
  wfs dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(13'h0000),
    .scan_out(scan_out)
  );

  // resets at their minimum lengths, both asserted at time zero
  bit core_released;
  bit apb_released;

  initial begin
    rst_n = 1'b0;
    fork
      repeat (10) @(posedge clk);
      repeat (3) @(posedge pclk);
    join
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    presetn = 1'b0;
    repeat (8) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_released = 1'b1;
  end

  // samples in the middle of each clock's cycle
  int samples;
  int unknown[string];
  realtime first_unknown[string];

  task automatic sample(string name, logic value);
    samples++;
    if (!$isunknown(value))
      return;
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      first_unknown[name] = $realtime;
    end
    unknown[name]++;
  endtask

  always @(negedge clk) begin
    if (core_released && apb_released) begin
      sample("coef_ready", coef_ready);
      sample("elem_valid", elem_valid);
      sample("elem_first", elem_first);
      foreach (scan_out[chain])
        sample($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
  end

  always @(negedge pclk) begin
    if (core_released && apb_released) begin
      sample("pready", pready);
      sample("pslverr", pslverr);
    end
  end

  initial begin
    wait (core_released && apb_released);
    repeat (RUN_CYCLES) @(posedge clk);
    $timeformat(-9, 3, " ns", 0);
    foreach (unknown[name])
      $display("reset_x: %s unknown in %0d samples from %t", name, unknown[name], first_unknown[name]);
    $display("reset_x: %0d samples, %0d outputs unknown", samples, unknown.num());
    if (unknown.num() != 0 || samples == 0)
      $error("control outputs unknown after reset");
    $finish;
  end

endmodule
