// Transfers cut by presetn, at the APB bridge. presetn falls at a set time around the pclk edge P
// that ends a write's or a read's setup phase, and the master drops psel and penable as it falls,
// as a master reset with the bridge does. Two rules are checked:
// - the enable of the holding registers' clock gate changes only at pclk edges, whatever presetn
//   does, so the request and the holding registers can't resolve one cut transfer differently;
// - the core carries out the cut transfer once, with the master's direction, address and data, if
//   presetn fell after edge P, and never if it fell before. Within 0.1 ns of P either is right.
// After each cut the bridge settles, and a normal write must then end without pslverr.
`timescale 1ns / 1ps

module presetn_cut_tb;

  localparam realtime CLK_HALF = 3.333ns;
  localparam realtime PCLK_PERIOD = 20ns;
  localparam int ACCESS_CYCLES = 3;
  localparam int APB_RESET_CYCLES = 8;
  localparam realtime NEAR_EDGE = 0.1ns;

  typedef struct packed {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
  } access_t;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_pclk_n;
  logic psel;
  logic penable;
  logic pwrite;
  logic [15:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic acc_valid;
  logic acc_write;
  logic [15:0] acc_address;
  logic [31:0] acc_write_data;
  logic acc_done;

  always #CLK_HALF clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // the resets as the top level makes them
  wfs_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .sync_rst_n(core_rst_n)
  );

  wfs_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n(presetn),
    .test_mode(1'b0),
    .sync_rst_n(apb_rst_n)
  );

  wfs_reset_sync u_core_reset_pclk (
    .clk(pclk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .sync_rst_n(core_rst_pclk_n)
  );

  wfs_apb_bridge dut (
    .pclk(pclk),
    .presetn_sync(apb_rst_n),
    .core_reset_p(~core_rst_pclk_n),
    .scan_en(1'b0),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .clk(clk),
    .rst_n(core_rst_n),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_address(acc_address),
    .acc_write_data(acc_write_data),
    .acc_done(acc_done),
    .acc_read_data(32'h0000_0000),
    .acc_error(1'b0)
  );

  // the core: logs each access and answers it ACCESS_CYCLES later
  access_t accesses[$];
  int countdown;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_done <= 1'b0;
      countdown <= 0;
    end else begin
      acc_done <= 1'b0;
      if (acc_valid) begin
        accesses.push_back('{acc_write, acc_address, acc_write_data});
        countdown <= ACCESS_CYCLES;
      end else if (countdown == 1) begin
        acc_done <= 1'b1;
        countdown <= 0;
      end else if (countdown > 1) begin
        countdown <= countdown - 1;
      end
    end
  end

  // the holding registers' clock enable against the pclk edges
  realtime last_rise = 0.0;
  bit checking = 1'b0;
  int off_edge = 0;
  int failures = 0;
  int cases = 0;

  always @(posedge pclk) last_rise = $realtime;

  always @(dut.u_hold_gate.enable) begin
    if (checking && $realtime != last_rise) begin
      off_edge++;
      failures++;
      $display("presetn_cut: FAIL the holding registers' clock enable changed %0.3f ns after a pclk edge (case %0d)",
               $realtime - last_rise, cases);
    end
  end

  function automatic string describe(access_t access);
    return $sformatf("%s 0x%04h data 0x%08h", access.write ? "write" : "read", access.address, access.data);
  endfunction

  // a whole transfer, from the edge after the call
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic error);
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // One cut: W1 runs normally, then presetn falls at P + offset while W2 is in its setup phase
  // (offset < 0) or its access phase (offset > 0).
  task automatic cut(input realtime offset, input logic write);
    access_t first;
    access_t second;
    access_t third;
    logic error;
    bit taken_allowed;
    bit untaken_allowed;
    int taken;

    cases++;
    first = '{1'b1, 16'h0100 + 16'(4 * cases), 32'hA1A1_0000 + 32'(cases)};
    second = '{write, 16'h0200 + 16'(4 * cases), 32'hD2D2_0000 + 32'(cases)};
    third = '{1'b1, 16'h0300 + 16'(4 * cases), 32'h3333_0000 + 32'(cases)};

    transfer(first.write, first.address, first.data, error);
    repeat (10) @(posedge pclk);
    accesses.delete();

    // setup phase of W2 from the edge before P
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= second.write;
    paddr <= second.address;
    pwdata <= second.data;
    fork
      begin
        #(PCLK_PERIOD + offset);
        presetn = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
        // the master in reset drives other values from the next edge on
        @(posedge pclk);
        pwrite <= ~second.write;
        paddr <= ~second.address;
        pwdata <= ~second.data;
      end
      begin
        @(posedge pclk);
        if (presetn === 1'b1)
          penable <= 1'b1;
      end
    join

    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    repeat (40) @(posedge pclk);

    taken_allowed = offset > -NEAR_EDGE;
    untaken_allowed = offset < NEAR_EDGE;
    if (accesses.size() == 0 && !untaken_allowed) begin
      failures++;
      $display("presetn_cut: FAIL presetn fell %0.3f ns after edge P, and the core never carried out the %s",
               offset, describe(second));
    end else if (accesses.size() == 1 && accesses[0] == second && !taken_allowed) begin
      failures++;
      $display("presetn_cut: FAIL presetn fell %0.3f ns before edge P, and the core carried out the %s",
               -offset, describe(second));
    end else if (accesses.size() > 1 || (accesses.size() == 1 && accesses[0] != second)) begin
      failures++;
      foreach (accesses[i])
        $display("presetn_cut: FAIL presetn fell %0.3f ns from edge P, and the core carried out %s where only %s may be",
                 offset, describe(accesses[i]), describe(second));
    end

    taken = accesses.size();

    // the bridge takes transfers again
    accesses.delete();
    transfer(third.write, third.address, third.data, error);
    repeat (10) @(posedge pclk);
    if (error !== 1'b0 || accesses.size() != 1 || accesses[0] != third) begin
      failures++;
      $display("presetn_cut: FAIL after the cut at %0.3f ns the %s ended with pslverr %b and %0d accesses",
               offset, describe(third), error, accesses.size());
    end
    $display("presetn_cut: case %0d, %s, presetn fell at P %s %0.3f ns, the core carried it out %0d times",
             cases, write ? "write" : "read", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, taken);
  endtask

  realtime offsets[] = '{-19.0, -15.0, -10.0, -5.0, -1.0, -0.3, -0.05, -0.01,
                         0.01, 0.05, 0.3, 1.0, 5.0, 10.0, 15.0, 19.0, 25.0, 35.0};

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge pclk);
    checking = 1'b1;
    foreach (offsets[i]) begin
      cut(offsets[i], 1'b1);
      cut(offsets[i], 1'b0);
    end
    checking = 1'b0;
    if (failures == 0)
      $display("presetn_cut: PASS %0d cuts, the holding registers' clock enable changed only at pclk edges", cases);
    else
      $display("presetn_cut: FAIL %0d cuts, %0d failures, %0d of them off pclk edges", cases, failures, off_edge);
    $finish;
  end

endmodule
