// STATUS.UNDERRUN_SEEN and the ID revision of the trial ECO, driven at the ports
`timescale 1ns / 1ps

module underrun_seen_tb;

  import wfs_pkg::*;
  import wfs_model_pkg::*;
  import wfs_tb_pkg::*;

  localparam realtime CLK_HALF = 3.333ns;
  localparam realtime PCLK_HALF = 10ns;
  localparam realtime PCLK_PHASE = 3.7ns;
  localparam bit [31:0] TRIAL_ID = {16'h5746, 8'(LANES), 8'h02};
  localparam int UNDERRUN_SEEN = 5;

  // A read of STATUS or a counter that meets its update may return either value, so every
  // read that judges an event starts this many clk cycles after it.
  localparam int SETTLE_CYCLES = 8;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic coef_valid = 1'b0;
  logic coef_last = 1'b0;
  logic [63:0] coef_data = '0;
  logic coef_ready;
  logic epoch_strobe = 1'b0;
  logic elem_valid;
  logic elem_first;
  logic [ELEMENTS*32-1:0] elem_data;
  logic [12:0] scan_out;

  always #CLK_HALF clk = ~clk;

  initial begin
    #PCLK_PHASE;
    forever #PCLK_HALF pclk = ~pclk;
  end

  wfs dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .coef_valid(coef_valid),
    .coef_last(coef_last),
    .coef_data(coef_data),
    .coef_ready(coef_ready),
    .epoch_strobe(epoch_strobe),
    .elem_valid(elem_valid),
    .elem_first(elem_first),
    .elem_data(elem_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(13'h0000),
    .scan_out(scan_out)
  );

  // verdicts
  int checks;
  int failures;

  function automatic void check(bit good, string message);
    checks++;
    if (!good) begin
      failures++;
      $display("underrun_seen: FAIL %s (%0.1f ns)", message, $realtime);
    end
  endfunction

  function automatic void expect_value(string name, logic [31:0] got, bit [31:0] expected, string when);
    check(got === expected, $sformatf("%s reads %h, expected %h, %s", name, got, expected, when));
  endfunction

  // APB master, driving and sampling 1 ns after the falling edge of pclk
  task automatic apb_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits;
    @(negedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    #0.1;
    while (pready !== 1'b1 && waits < 100) begin
      @(negedge pclk);
      #1.1;
      waits++;
    end
    check(pready === 1'b1, $sformatf("transfer to %h ends", address));
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic read_register(input bit [15:0] address, output logic [31:0] value);
    logic error;
    apb_transfer(1'b0, address, '0, value, error);
    check(error === 1'b0, $sformatf("read of %h answered pslverr %b", address, error));
  endtask

  task automatic expect_register(string name, bit [15:0] address, bit [31:0] expected, string when);
    logic [31:0] value;
    read_register(address, value);
    expect_value(name, value, expected, when);
  endtask

  task automatic expect_underrun_seen(bit expected, string when);
    logic [31:0] value;
    read_register(REG_STATUS, value);
    check(value[UNDERRUN_SEEN] === expected,
          $sformatf("STATUS.UNDERRUN_SEEN reads %b, expected %b, %s", value[UNDERRUN_SEEN], expected, when));
    check(value[31:UNDERRUN_SEEN+1] === '0, $sformatf("STATUS reserved bits read %h, %s", value, when));
  endtask

  // stream
  wfs_random rng = new(64'd11);
  wfs_frame_plan plan = new();

  task automatic stream(bit [63:0] data [$], bit last [$]);
    int position;
    int waits;
    position = 0;
    waits = 0;
    while (position < data.size() && waits < 4000) begin
      @(negedge clk);
      coef_valid = 1'b1;
      coef_data = data[position];
      coef_last = last[position];
      // coef_ready is registered, so its value now is the one the next edge samples
      if (coef_ready === 1'b1)
        position++;
      waits++;
    end
    check(position == data.size(), $sformatf("the stream took %0d of %0d beats", position, data.size()));
    @(negedge clk);
    coef_valid = 1'b0;
    coef_last = 1'b0;
  endtask

  // one beat with coef_last, which the stream drops after a reset to synchronize
  task automatic stream_sync();
    bit [63:0] data [$];
    bit last [$];
    data.push_back(rng.next64());
    last.push_back(1'b1);
    stream(data, last);
  endtask

  task automatic stream_frame(bit [15:0] tag);
    bit [63:0] beats [FRAME_BEATS];
    bit [63:0] data [$];
    bit last [$];
    build_frame(rng, plan, tag, beats);
    for (int i = 0; i < FRAME_BEATS; i++) begin
      data.push_back(beats[i]);
      last.push_back(i == FRAME_BEATS - 1);
    end
    stream(data, last);
  endtask

  // a frame cut short by coef_last on beat beats - 1
  task automatic stream_short_frame(int beats);
    bit [63:0] data [$];
    bit last [$];
    for (int i = 0; i < beats; i++) begin
      data.push_back(rng.next64());
      last.push_back(i == beats - 1);
    end
    stream(data, last);
  endtask

  task automatic wait_loaded(bit [15:0] tag);
    logic [31:0] value;
    int reads;
    reads = 0;
    value = '0;
    while (!(value[1] && value[2]) && reads < 200) begin
      read_register(REG_STATUS, value);
      reads++;
    end
    check(value[1] && value[2], $sformatf("frame %0d held and loaded, STATUS %h", tag, value));
  endtask

  // a frame on time, taken by its strobe
  task automatic deliver(bit [15:0] tag);
    stream_frame(tag);
    wait_loaded(tag);
  endtask

  task automatic strobe();
    @(negedge clk);
    epoch_strobe = 1'b1;
    @(negedge clk);
    epoch_strobe = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge clk);
  endtask

  task automatic expect_counters(int strobes, int underruns, string when);
    expect_register("STROBES", REG_STROBES, 32'(strobes), when);
    expect_register("UNDERRUNS", REG_UNDERRUNS, 32'(underruns), when);
  endtask

  task automatic expect_taken(bit [15:0] tag, int underruns, string when);
    logic [31:0] value;
    expect_counters(tag, underruns, when);
    expect_register("ACTIVE_EPOCH", REG_ACTIVE_EPOCH, 32'(tag), when);
    read_register(REG_STATUS, value);
    check(value[0] === 1'b1, $sformatf("STATUS.RUNNING reads %b, %s", value[0], when));
  endtask

  // resets of at least their minimum lengths
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    repeat (3) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    // the bridge answers normally from the fifth pclk edge after the release
    repeat (8) @(negedge pclk);
  endtask

  task automatic apb_reset();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (8) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  initial begin
    #1ms;
    check(1'b0, "watchdog: the run did not finish in 1 ms");
    $display("underrun_seen: %0d checks, %0d failed", checks, failures);
    $error("underrun_seen: watchdog");
    $finish;
  end

  initial begin
    logic [31:0] value;
    plan.enable_mask = '0;

    // power-up: both resets from time zero
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (10) @(posedge clk);
        repeat (3) @(posedge pclk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    repeat (8) @(negedge pclk);

    read_register(REG_ID, value);
    expect_value("ID", value, TRIAL_ID, "after power-up");
    expect_underrun_seen(1'b0, "after power-up");
    expect_counters(0, 0, "after power-up");

    // two epochs on time
    stream_sync();
    deliver(16'd1);
    strobe();
    expect_taken(16'd1, 0, "after strobe 1");
    expect_underrun_seen(1'b0, "after strobe 1 took its frame");
    deliver(16'd2);
    strobe();
    expect_taken(16'd2, 0, "after strobe 2");
    expect_underrun_seen(1'b0, "after strobe 2 took its frame");

    // a late frame and a bad frame are no underruns
    stream_frame(16'd2);
    repeat (SETTLE_CYCLES) @(negedge clk);
    expect_register("LATE_FRAMES", REG_LATE_FRAMES, 32'd1, "after a second frame for strobe 2");
    expect_underrun_seen(1'b0, "after a late frame");
    stream_short_frame(10);
    repeat (SETTLE_CYCLES) @(negedge clk);
    expect_register("BAD_FRAMES", REG_BAD_FRAMES, 32'd1, "after a short frame");
    expect_counters(2, 0, "after a short frame");
    expect_underrun_seen(1'b0, "after a bad frame");

    // strobe 3 finds no frame
    strobe();
    expect_counters(3, 1, "after strobe 3");
    expect_underrun_seen(1'b1, "after the first underrun");
    repeat (3)
      expect_underrun_seen(1'b1, "on a further read");

    // further underruns
    strobe();
    expect_underrun_seen(1'b1, "after the second underrun");
    strobe();
    expect_counters(5, 3, "after strobe 5");
    expect_underrun_seen(1'b1, "after the third underrun");

    // frames on time again
    deliver(16'd6);
    expect_underrun_seen(1'b1, "with frame 6 loaded");
    strobe();
    expect_taken(16'd6, 3, "after strobe 6");
    expect_underrun_seen(1'b1, "after strobe 6 took its frame");
    deliver(16'd7);
    strobe();
    expect_taken(16'd7, 3, "after strobe 7");
    expect_underrun_seen(1'b1, "after strobe 7 took its frame");

    // the APB reset alone keeps the core
    apb_reset();
    expect_underrun_seen(1'b1, "after presetn alone");

    // the core reset clears it
    core_reset();
    expect_underrun_seen(1'b0, "after rst_n");
    expect_counters(0, 0, "after rst_n");
    repeat (3)
      expect_underrun_seen(1'b0, "on a further read after rst_n");

    // a strobe while a frame arrives is an underrun too
    stream_sync();
    fork
      stream_frame(16'd1);
      begin
        repeat (100) @(negedge clk);
        strobe();
      end
    join
    repeat (SETTLE_CYCLES) @(negedge clk);
    expect_counters(1, 1, "after a strobe during a frame");
    expect_register("LATE_FRAMES", REG_LATE_FRAMES, 32'd1, "after a strobe during a frame");
    expect_underrun_seen(1'b1, "after an underrun during a frame");

    $display("underrun_seen: %0d checks, %0d failed", checks, failures);
    if (failures == 0 && checks > 0) begin
      $display("underrun_seen: PASS");
    end else begin
      $error("underrun_seen: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
