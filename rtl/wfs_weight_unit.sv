// Weight unit
//
// Once per interval the pass steps every phase, gain and delay model in place in the active weight
// half and sends the stepped model's weight to the tiles' interval shadows. The epoch load reads
// the inactive half and sends the weights to the epoch shadows. The pass owns a fixed schedule of
// seven slots per model (its four reads, then the three writes of the model before), so the
// load runs its reads in groups of three and starts a group only where three slots are free.
// Every read carries a tag down a pipeline as deep as the buffer's read latency.
module wfs_weight_unit import wfs_pkg::*; (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 active_half,
  input  logic                 load_start,
  input  logic                 pass_start,
  input  logic                 pass_abort,
  output logic                 load_busy,
  output logic                 pass_busy,
  output logic                 wu_enable,
  output logic                 wu_half,
  output logic                 wu_write,
  output logic [WEIGHT_AW-1:0] wu_address,
  output logic [31:0]          wu_write_data,
  input  logic [31:0]          wu_read_data,
  output logic [31:0]          wgt_data,
  output logic [CH_W-1:0]      wgt_channel,
  output logic [ELEMENTS-1:0]  wgt_write,
  output logic                 wgt_epoch
);

  localparam int MODEL_W = $clog2(MODELS);
  localparam int PERIOD_W = $clog2(MODELS + 1);
  localparam logic [PERIOD_W-1:0] LAST_PERIOD = PERIOD_W'(MODELS);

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

  // pass schedule: period k reads model k (phases 0-3) and writes model k-1 (phases 4-6)
  logic                pass_wait;
  logic                pass_run;
  logic                pass_half;
  logic [PERIOD_W-1:0] pass_period;
  logic [2:0]          pass_phase;
  logic [MODEL_W-1:0]  write_model;
  logic                pass_read;
  logic                pass_write;
  logic                pass_slot;
  logic [1:0]          write_word;
  logic [WEIGHT_AW-1:0] pass_address;
  logic                pass_last;
  logic                pass_request;
  logic                pass_go;

  assign write_model = pass_period[MODEL_W-1:0] - MODEL_W'(1);
  assign pass_read = pass_run && !pass_phase[2] && (pass_period != LAST_PERIOD);
  assign pass_write = pass_run && pass_phase[2] && (pass_period != '0);
  assign pass_slot = (pass_read || pass_write) && !pass_abort;
  assign write_word = {pass_phase[1] || pass_phase[0], pass_phase[1]};
  assign pass_last = (pass_period == LAST_PERIOD) && (pass_phase == 3'd6);

  always_comb begin
    if (pass_write) begin
      pass_address = {write_model, write_word};
    end else begin
      pass_address = {pass_period[MODEL_W-1:0], pass_phase[1:0]};
    end
  end

  // load: words 0, 2 and 3 of each model, three slots in a row
  logic               load_run;
  logic               load_half;
  logic [MODEL_W-1:0] load_model;
  logic [1:0]         load_step;
  logic [1:0]         load_word;
  logic               load_free;
  logic               load_slot;
  logic               load_last;
  logic [1:0]         load_step_next;

  assign load_word = {load_step != 2'd0, load_step[1]};
  assign load_free = (!pass_run && !pass_wait && !pass_start) || (pass_run && (pass_period == LAST_PERIOD) && (pass_phase <= 3'd1));
  assign load_slot = !load_start && ((load_step != 2'd0) || (load_run && load_free));
  assign load_last = (load_model == MODEL_W'(MODELS - 1)) && (load_step == 2'd2);

  always_comb begin
    if (load_start) begin
      load_step_next = '0;
    end else if (load_slot && (load_step != 2'd2)) begin
      load_step_next = load_step + 2'd1;
    end else if (load_slot) begin
      load_step_next = '0;
    end else begin
      load_step_next = load_step;
    end
  end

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
      load_model <= '0;
      load_step <= '0;
    end else begin
      load_step <= load_step_next;
      if (load_start || (load_slot && load_last)) begin
        load_model <= '0;
      end else if (load_slot && (load_step == 2'd2)) begin
        load_model <= load_model + MODEL_W'(1);
      end
    end
  end

  // A pass that arrives during a load group waits for the group's last slot (at most two
  // cycles), because the group's words share the working registers with the pass.
  assign pass_request = (pass_start || pass_wait) && !pass_run && !pass_abort;
  assign pass_go = pass_request && (load_step_next == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_wait <= 1'b0;
      pass_run <= 1'b0;
      pass_half <= 1'b0;
    end else begin
      pass_wait <= pass_request && !pass_go;
      if (pass_start && !pass_run && !pass_wait) begin
        pass_half <= active_half;
      end
      if (pass_abort) begin
        pass_run <= 1'b0;
      end else if (pass_go) begin
        pass_run <= 1'b1;
      end else if (pass_last) begin
        pass_run <= 1'b0;
      end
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
      if (pass_phase == 3'd6) begin
        pass_phase <= '0;
        pass_period <= pass_period + PERIOD_W'(1);
      end else begin
        pass_phase <= pass_phase + 3'd1;
      end
    end
  end

  // request
  logic wu_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wu_enable <= 1'b0;
      wu_write <= 1'b0;
    end else begin
      wu_enable <= pass_slot || load_slot;
      wu_write <= pass_write;
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      wu_half <= 1'b0;
      wu_address <= '0;
      wu_pass <= 1'b0;
    end else if (pass_slot) begin
      wu_half <= pass_half;
      wu_address <= pass_address;
      wu_pass <= 1'b1;
    end else begin
      wu_half <= load_half;
      wu_address <= {load_model, load_word};
      wu_pass <= 1'b0;
    end
  end

  // read tags, one stage per edge of the buffer's latency
  logic                 tag0_read;
  logic                 tag1_valid;
  logic                 tag1_pass;
  logic [WEIGHT_AW-1:0] tag1_address;
  logic                 tag2_valid;
  logic                 tag2_pass;
  logic [WEIGHT_AW-1:0] tag2_address;
  logic                 tag2_kept;
  logic [3:0]           capture;
  logic                 capture_pass;
  logic [MODEL_W-1:0]   capture_model;
  logic                 entry_valid;
  logic                 entry_pass;
  logic [MODEL_W-1:0]   entry_model;

  assign tag0_read = wu_enable && !wu_write;
  assign tag2_kept = tag2_valid && !(tag2_pass && pass_abort);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      capture <= '0;
      entry_valid <= 1'b0;
    end else begin
      tag1_valid <= tag0_read && !(wu_pass && pass_abort);
      tag2_valid <= tag1_valid && !(tag1_pass && pass_abort);
      capture <= '0;
      if (tag2_kept) begin
        capture[tag2_address[1:0]] <= 1'b1;
      end
      entry_valid <= capture[3] && !(capture_pass && pass_abort);
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_pass <= 1'b0;
      tag1_address <= '0;
      tag2_pass <= 1'b0;
      tag2_address <= '0;
      capture_pass <= 1'b0;
      capture_model <= '0;
      entry_pass <= 1'b0;
      entry_model <= '0;
    end else begin
      tag1_pass <= wu_pass;
      tag1_address <= wu_address;
      tag2_pass <= tag1_pass;
      tag2_address <= tag1_address;
      capture_pass <= tag2_pass;
      capture_model <= tag2_address[WEIGHT_AW-1:2];
      entry_pass <= capture_pass;
      entry_model <= capture_model;
    end
  end

  // model words as read: phase, phase step, gain word, delay word
  logic [3:0]  word_clk;
  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [31:0] word3;

  for (genvar k = 0; k < 4; k++) begin : g_word_gate
    wfs_clock_gate u_word_gate (
      .clk(clk),
      .enable(capture[k]),
      .scan_en(scan_en),
      .gated_clk(word_clk[k])
    );
  end

  always_ff @(posedge word_clk[0]) begin
    word0 <= wu_read_data;
  end

  always_ff @(posedge word_clk[1]) begin
    word1 <= wu_read_data;
  end

  always_ff @(posedge word_clk[2]) begin
    word2 <= wu_read_data;
  end

  always_ff @(posedge word_clk[3]) begin
    word3 <= wu_read_data;
  end

  // Stepped model. The writes of model k-1 read the words while model k's words are arriving: each
  // write is loaded at the edge that replaces the word it uses, so it still sees the old one.
  logic [31:0] phase_sum;
  logic [15:0] gain_sum;
  logic [15:0] delay_sum;

  assign phase_sum = word0 + word1;
  assign gain_sum = word2[15:0] + word2[31:16];
  assign delay_sum = word3[15:0] + word3[31:16];

  // write data: phase at phase 4, gain word at 5, delay word at 6
  logic write_clk;

  wfs_clock_gate u_write_gate (
    .clk(clk),
    .enable(pass_write),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    case (pass_phase[1:0])
      2'd0: wu_write_data <= phase_sum;
      2'd1: wu_write_data <= {word2[31:16], gain_sum};
      default: wu_write_data <= {word3[31:16], delay_sum};
    endcase
  end

  // weight: the pass takes the stepped model, the load the model as read
  logic [9:0]        weight_phase;
  logic [10:0]       weight_gain;
  logic [FRAC_W-1:0] weight_frac;
  logic              compute_load_pending;

  assign weight_phase = entry_pass ? phase_sum[31:22] : word0[31:22];
  assign weight_gain = entry_pass ? gain_sum[15:5] : word2[15:5];
  assign weight_frac = entry_pass ? delay_sum[15:8] : word3[15:8];

  wfs_weight_compute u_compute (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pass_abort(pass_abort),
    .in_valid(entry_valid),
    .in_epoch(!entry_pass),
    .in_model(entry_model),
    .in_phase(weight_phase),
    .in_gain(weight_gain),
    .in_frac(weight_frac),
    .load_pending(compute_load_pending),
    .wgt_data(wgt_data),
    .wgt_channel(wgt_channel),
    .wgt_write(wgt_write),
    .wgt_epoch(wgt_epoch)
  );

  // busy flags
  logic load_pending;

  assign load_pending = load_run
                     || (tag0_read && !wu_pass)
                     || (tag1_valid && !tag1_pass)
                     || (tag2_valid && !tag2_pass)
                     || ((capture != '0) && !capture_pass)
                     || (entry_valid && !entry_pass)
                     || compute_load_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
      load_busy <= 1'b0;
    end else begin
      pass_busy <= (pass_start || pass_wait || pass_run) && !pass_abort;
      load_busy <= load_start || load_pending;
    end
  end

endmodule
