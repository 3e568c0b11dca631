// Range-model interpolator
//
// Once per interval the pass steps every NCO rate by its forward differences in place in the
// active coefficient half (R' = R + D1, D1' = D1 + D2) and sends R' to the lanes' interval
// shadows. The epoch load reads the inactive half into the epoch shadows. Both share the buffer
// port: the pass follows a fixed schedule of five slots per NCO (its reads, then the writes of the
// NCO before), and the load's reads fill the slots that the pass leaves free. Every read carries a
// tag down a pipeline as deep as the buffer's read latency, so returned data is routed by its tag.
module wfs_interp import wfs_pkg::*; (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               active_half,
  input  logic               load_start,
  input  logic               pass_start,
  input  logic               pass_abort,
  output logic               load_busy,
  output logic               pass_busy,
  output logic               ip_enable,
  output logic               ip_half,
  output logic               ip_write,
  output logic [COEF_AW-1:0] ip_address,
  output logic [63:0]        ip_write_data,
  input  logic [63:0]        ip_read_data,
  output logic               ld_valid,
  output logic [CH_W-1:0]    ld_channel,
  output logic [2:0]         ld_field,
  output logic [63:0]        ld_data
);

  localparam int NCOS = 2 * CHANNELS;
  localparam int PERIOD_W = $clog2(NCOS + 1);
  localparam logic [PERIOD_W-1:0] LAST_PERIOD = PERIOD_W'(NCOS);

  // record words
  localparam logic [3:0] WORD_CODE_RATE = 4'd3;
  localparam logic [3:0] WORD_CARRIER_RATE = 4'd6;

  // Schedule counters, request registers and read tags change only while a pass or a load is
  // under way. The counters rest at zero between runs, so a start needs no clock here. The gate
  // is also open in reset, so that the reset reaches these registers in simulation even where
  // rst_n is low from the start and never falls.
  logic active;
  logic active_clk;

  assign active = pass_busy || load_busy || !rst_n;

  wfs_clock_gate u_active_gate (
    .clk(clk),
    .enable(active | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(active_clk)
  );

  // pass schedule: period k reads NCO k (phases 0-2) and writes NCO k-1 (phases 3-4)
  logic                pass_run;
  logic                pass_half;
  logic [PERIOD_W-1:0] pass_period;
  logic [2:0]          pass_phase;
  logic [CH_W:0]       write_nco;
  logic                pass_read;
  logic                pass_write;
  logic                pass_slot;
  logic [3:0]          read_word;
  logic [3:0]          write_word;
  logic [COEF_AW-1:0]  pass_address;
  logic                pass_last;
  logic                pass_go;

  assign write_nco = pass_period[CH_W:0] - (CH_W + 1)'(1);
  assign pass_read = pass_run && (pass_phase < 3'd3) && (pass_period != LAST_PERIOD);
  assign pass_write = pass_run && (pass_phase >= 3'd3) && (pass_period != '0);
  assign pass_slot = (pass_read || pass_write) && !pass_abort;
  assign read_word = (pass_period[0] ? WORD_CARRIER_RATE : WORD_CODE_RATE) + 4'(pass_phase);
  assign write_word = (write_nco[0] ? WORD_CARRIER_RATE : WORD_CODE_RATE) + 4'(pass_phase[2]);
  assign pass_last = (pass_period == LAST_PERIOD) && (pass_phase == 3'd4);
  assign pass_go = pass_start && !pass_run && !pass_abort;

  always_comb begin
    if (pass_write) begin
      pass_address = {write_nco[CH_W:1], write_word};
    end else begin
      pass_address = {pass_period[CH_W:1], read_word};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_run <= 1'b0;
      pass_half <= 1'b0;
    end else if (pass_abort) begin
      pass_run <= 1'b0;
    end else if (pass_go) begin
      pass_run <= 1'b1;
      pass_half <= active_half;
    end else if (pass_last) begin
      pass_run <= 1'b0;
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_period <= '0;
      pass_phase <= '0;
    end else if (pass_abort || pass_last) begin
      pass_period <= '0;
      pass_phase <= '0;
    end else if (pass_run) begin
      if (pass_phase == 3'd4) begin
        pass_phase <= '0;
        pass_period <= pass_period + PERIOD_W'(1);
      end else begin
        pass_phase <= pass_phase + 3'd1;
      end
    end
  end

  // load: words 0, 1, 2, 3 and 6 of each channel, in free slots
  logic              load_run;
  logic              load_half;
  logic [CH_W-1:0]   load_channel;
  logic [2:0]        load_index;
  logic              load_slot;
  logic [3:0]        load_word;
  logic              load_last;

  assign load_slot = load_run && !load_start && !pass_read && !pass_write;
  assign load_word = (load_index == 3'd4) ? 4'd6 : {1'b0, load_index};
  assign load_last = (load_channel == CH_W'(CHANNELS - 1)) && (load_index == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_run <= 1'b0;
      load_half <= 1'b0;
    end else if (load_start) begin
      load_run <= 1'b1;
      load_half <= !active_half;
    end else if (load_slot && load_last) begin
      load_run <= 1'b0;
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_channel <= '0;
      load_index <= '0;
    end else if (load_start || (load_slot && load_last)) begin
      load_channel <= '0;
      load_index <= '0;
    end else if (load_slot) begin
      if (load_index == 3'd4) begin
        load_index <= '0;
        load_channel <= load_channel + CH_W'(1);
      end else begin
        load_index <= load_index + 3'd1;
      end
    end
  end

  // request
  logic ip_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ip_enable <= 1'b0;
      ip_write <= 1'b0;
    end else begin
      ip_enable <= pass_slot || load_slot;
      ip_write <= pass_write;
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      ip_half <= 1'b0;
      ip_address <= '0;
      ip_pass <= 1'b0;
    end else if (pass_slot) begin
      ip_half <= pass_half;
      ip_address <= pass_address;
      ip_pass <= 1'b1;
    end else begin
      ip_half <= load_half;
      ip_address <= {load_channel, load_word};
      ip_pass <= 1'b0;
    end
  end

  // read tags, one stage per edge of the buffer's latency
  logic               tag1_valid;
  logic               tag1_pass;
  logic [COEF_AW-1:0] tag1_address;
  logic               tag2_valid;
  logic               tag2_pass;
  logic [COEF_AW-1:0] tag2_address;
  logic               tag0_read;
  logic [3:0]         tag2_word;
  logic [CH_W-1:0]    tag2_channel;
  logic [2:0]         tag2_field;

  assign tag0_read = ip_enable && !ip_write;
  assign tag2_word = tag2_address[3:0];
  assign tag2_channel = tag2_address[COEF_AW-1:4];

  always_comb begin
    if (tag2_pass) begin
      tag2_field = (tag2_word >= WORD_CARRIER_RATE) ? FIELD_CARRIER_RATE_INTERVAL : FIELD_CODE_RATE_INTERVAL;
    end else if (tag2_word == WORD_CARRIER_RATE) begin
      tag2_field = FIELD_CARRIER_RATE;
    end else begin
      tag2_field = tag2_word[2:0];
    end
  end

  // capture strobes for the data that the buffer shows in this cycle
  logic            capture_rate;
  logic            capture_first;
  logic            capture_second;
  logic            capture_load;
  logic [CH_W-1:0] capture_channel;
  logic [2:0]      capture_field;
  logic            step_valid;
  logic [CH_W-1:0] step_channel;
  logic [2:0]      step_field;
  logic            tag2_kept;
  logic            tag2_rate;
  logic            tag2_first;
  logic            tag2_second;

  assign tag2_kept = tag2_valid && !(tag2_pass && pass_abort);
  assign tag2_rate = (tag2_word == WORD_CODE_RATE) || (tag2_word == WORD_CARRIER_RATE);
  assign tag2_first = (tag2_word == WORD_CODE_RATE + 4'd1) || (tag2_word == WORD_CARRIER_RATE + 4'd1);
  assign tag2_second = (tag2_word == WORD_CODE_RATE + 4'd2) || (tag2_word == WORD_CARRIER_RATE + 4'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      capture_rate <= 1'b0;
      capture_first <= 1'b0;
      capture_second <= 1'b0;
      capture_load <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      tag1_valid <= tag0_read && !(ip_pass && pass_abort);
      tag2_valid <= tag1_valid && !(tag1_pass && pass_abort);
      capture_rate <= tag2_kept && tag2_pass && tag2_rate;
      capture_first <= tag2_kept && tag2_pass && tag2_first;
      capture_second <= tag2_kept && tag2_pass && tag2_second;
      capture_load <= tag2_valid && !tag2_pass;
      step_valid <= capture_first && !pass_abort;
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_pass <= 1'b0;
      tag1_address <= '0;
      tag2_pass <= 1'b0;
      tag2_address <= '0;
      capture_channel <= '0;
      capture_field <= '0;
      step_channel <= '0;
      step_field <= '0;
    end else begin
      tag1_pass <= ip_pass;
      tag1_address <= ip_address;
      tag2_pass <= tag1_pass;
      tag2_address <= tag1_address;
      capture_channel <= tag2_channel;
      capture_field <= tag2_field;
      step_channel <= capture_channel;
      step_field <= capture_field;
    end
  end

  // difference registers: R, then R' in place; D1; D2
  logic        rate_enable;
  logic        rate_clk;
  logic        first_clk;
  logic        second_clk;
  logic [63:0] rate;
  logic [63:0] first_difference;
  logic [63:0] second_difference;
  logic [63:0] sum;
  logic        sum_second;

  assign rate_enable = capture_rate || step_valid;

  wfs_clock_gate u_rate_gate (
    .clk(clk),
    .enable(rate_enable),
    .scan_en(scan_en),
    .gated_clk(rate_clk)
  );

  wfs_clock_gate u_first_gate (
    .clk(clk),
    .enable(capture_first),
    .scan_en(scan_en),
    .gated_clk(first_clk)
  );

  wfs_clock_gate u_second_gate (
    .clk(clk),
    .enable(capture_second),
    .scan_en(scan_en),
    .gated_clk(second_clk)
  );

  // one adder serves R + D1 (step) and D1 + D2 (the second write of an NCO)
  assign sum_second = pass_write && (pass_phase == 3'd4);
  assign sum = first_difference + (sum_second ? second_difference : rate);

  always_ff @(posedge rate_clk) begin
    if (capture_rate) begin
      rate <= ip_read_data;
    end else begin
      rate <= sum;
    end
  end

  always_ff @(posedge first_clk) begin
    first_difference <= ip_read_data;
  end

  always_ff @(posedge second_clk) begin
    second_difference <= ip_read_data;
  end

  // write data: R' at phase 3, D1' at phase 4
  logic write_clk;

  wfs_clock_gate u_write_gate (
    .clk(clk),
    .enable(pass_write),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (sum_second) begin
      ip_write_data <= sum;
    end else begin
      ip_write_data <= rate;
    end
  end

  // shadow load bus
  logic ld_enable;
  logic ld_clk;

  assign ld_enable = capture_load || step_valid;

  wfs_clock_gate u_ld_gate (
    .clk(clk),
    .enable(ld_enable | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(ld_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
    end else begin
      ld_valid <= capture_load || (step_valid && !pass_abort);
    end
  end

  always_ff @(posedge ld_clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_channel <= '0;
      ld_field <= '0;
    end else if (capture_load) begin
      ld_channel <= capture_channel;
      ld_field <= capture_field;
    end else begin
      ld_channel <= step_channel;
      ld_field <= step_field;
    end
  end

  always_ff @(posedge ld_clk) begin
    if (capture_load) begin
      ld_data <= ip_read_data;
    end else begin
      ld_data <= sum;
    end
  end

  // busy flags
  logic load_pending;

  assign load_pending = load_run
                     || (tag0_read && !ip_pass)
                     || (tag1_valid && !tag1_pass)
                     || (tag2_valid && !tag2_pass)
                     || capture_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
      load_busy <= 1'b0;
    end else begin
      pass_busy <= (pass_start || pass_run) && !pass_abort;
      load_busy <= load_start || load_pending;
    end
  end

endmodule
