// Four channels share this lane, one per slot of a frame, together with two code banks. The slot
// presented by the sequencer commits its shadows, steps its NCOs in one shared adder and reads its
// chip from a code bank or its LFSR, and seven cycles later leaves as sign * amplitude * cos/sin,
// rounded and saturated to 10-bit I/Q. APB code accesses take the cycles in which a bank is idle.
module wfs_lane import wfs_pkg::*; #(
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // sequencer
  input  logic                seq_valid,
  input  logic [1:0]          seq_slot,
  input  logic                seq_epoch_first,
  input  logic                seq_interval_first,

  // shadow loads
  input  logic                ld_valid,
  input  logic [CH_W-1:0]     ld_channel,
  input  logic [2:0]          ld_field,
  input  logic [63:0]         ld_data,

  // code memory access
  input  logic                cm_request,
  input  logic                cm_bank,
  input  logic                cm_write,
  input  logic [7:0]          cm_address,
  input  logic [31:0]         cm_write_data,
  output logic                cm_done,
  output logic [31:0]         cm_read_data,

  // samples
  output logic                lane_valid,
  output logic [1:0]          lane_slot,
  output logic                lane_epoch_first,
  output logic                lane_interval_first,
  output logic                lane_active,
  output logic [SAMPLE_W-1:0] lane_i,
  output logic [SAMPLE_W-1:0] lane_q
);

  localparam logic [CH_W-3:0] LANE_INDEX = (CH_W - 2)'(LANE);

  // sample flags that travel down the pipeline
  typedef struct packed {
    logic       valid;
    logic [1:0] slot;
    logic       epoch_first;
    logic       interval_first;
    logic       active;
  } sideband_t;

  // shadow load decode
  logic              load_hit;
  logic [3:0][6:0]   load_write_next;
  logic [3:0][6:0]   load_write;
  logic              load_clk;
  logic [63:0]       load_data;

  assign load_hit = ld_valid && (ld_channel[CH_W-1:2] == LANE_INDEX);

  for (genvar slot = 0; slot < 4; slot++) begin : gen_load_decode
    for (genvar field = 0; field < 7; field++) begin : gen_field
      assign load_write_next[slot][field] = load_hit && (ld_channel[1:0] == 2'(slot)) && (ld_field == 3'(field));
    end
  end

  // The decode register is clocked while a load is broadcast and once more to clear it.
  logic load_pending;
  logic load_decode_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= load_hit;
    end
  end

  wfs_clock_gate u_gate_load_decode (
    .clk(clk),
    .enable(ld_valid | load_pending | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(load_decode_clk)
  );

  always_ff @(posedge load_decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_write <= '0;
    end else begin
      load_write <= load_write_next;
    end
  end

  wfs_clock_gate u_gate_load (
    .clk(clk),
    .enable(ld_valid),
    .scan_en(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data <= ld_data;
  end

  // channel registers
  logic [3:0]        step_enable;
  logic [3:0]        rate_enable;
  logic [3:0]        control_enable;
  sideband_t         commit_side;
  logic [31:0]       next_code_fraction;
  logic [11:0]       next_code_index;
  logic [31:0]       next_carrier_phase;
  logic [22:0]       next_lfsr;

  logic [3:0]        enable;
  logic [3:0]        lfsr_select;
  logic [3:0][9:0]   amplitude;
  logic [3:0][11:0]  code_last;
  logic [3:0][31:0]  code_fraction;
  logic [3:0][11:0]  code_index;
  logic [3:0][31:0]  carrier_phase;
  logic [3:0][22:0]  lfsr;
  logic [3:0][31:0]  code_rate;
  logic [3:0][31:0]  carrier_rate;
  logic [3:0]        epoch_enable;
  logic [3:0]        epoch_lfsr_select;
  logic [3:0][9:0]   epoch_amplitude;
  logic [3:0][11:0]  epoch_code_last;
  logic [3:0][31:0]  epoch_code_fraction;
  logic [3:0][11:0]  epoch_code_index;
  logic [3:0][31:0]  epoch_carrier_phase;
  logic [3:0][22:0]  epoch_lfsr;
  logic [3:0][31:0]  epoch_code_rate;
  logic [3:0][31:0]  epoch_carrier_rate;
  logic [3:0][31:0]  interval_code_rate;
  logic [3:0][31:0]  interval_carrier_rate;

  // channel clock, open only in cycles in which some channel of the lane loads, commits or steps
  logic channel_busy;
  logic channel_clk;

  wfs_clock_gate u_gate_channel (
    .clk(clk),
    .enable(channel_busy | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(channel_clk)
  );

  for (genvar slot = 0; slot < 4; slot++) begin : gen_channel
    wfs_lane_channel u_channel (
      .clk(channel_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .shadow_write(load_write[slot]),
      .shadow_data(load_data),
      .step_enable(step_enable[slot]),
      .rate_enable(rate_enable[slot]),
      .control_enable(control_enable[slot]),
      .epoch_first(commit_side.epoch_first),
      .next_code_fraction(next_code_fraction),
      .next_code_index(next_code_index),
      .next_carrier_phase(next_carrier_phase),
      .next_lfsr(next_lfsr),
      .enable(enable[slot]),
      .lfsr_select(lfsr_select[slot]),
      .amplitude(amplitude[slot]),
      .code_last(code_last[slot]),
      .code_fraction(code_fraction[slot]),
      .code_index(code_index[slot]),
      .carrier_phase(carrier_phase[slot]),
      .lfsr(lfsr[slot]),
      .code_rate(code_rate[slot]),
      .carrier_rate(carrier_rate[slot]),
      .epoch_enable(epoch_enable[slot]),
      .epoch_lfsr_select(epoch_lfsr_select[slot]),
      .epoch_amplitude(epoch_amplitude[slot]),
      .epoch_code_last(epoch_code_last[slot]),
      .epoch_code_fraction(epoch_code_fraction[slot]),
      .epoch_code_index(epoch_code_index[slot]),
      .epoch_carrier_phase(epoch_carrier_phase[slot]),
      .epoch_lfsr(epoch_lfsr[slot]),
      .epoch_code_rate(epoch_code_rate[slot]),
      .epoch_carrier_rate(epoch_carrier_rate[slot]),
      .interval_code_rate(interval_code_rate[slot]),
      .interval_carrier_rate(interval_carrier_rate[slot])
    );
  end

  // commit decode
  // Every enable that opens a channel's clock gate in the step cycle is registered here, so the
  // gates never wait for the slot decode. A disabled channel steps nothing and keeps its rates;
  // only its control word follows the epoch commit.
  logic [3:0] enable_presented;
  logic [3:0] lfsr_select_presented;
  logic [3:0] slot_hit;
  logic [3:0] step_enable_next;
  logic [3:0] rate_enable_next;
  logic [3:0] control_enable_next;
  logic [1:0] read_enable_next;
  logic [1:0] read_enable;

  for (genvar slot = 0; slot < 4; slot++) begin : gen_commit_decode
    assign enable_presented[slot] = seq_epoch_first ? epoch_enable[slot] : enable[slot];
    assign lfsr_select_presented[slot] = seq_epoch_first ? epoch_lfsr_select[slot] : lfsr_select[slot];
    assign slot_hit[slot] = seq_valid && (seq_slot == 2'(slot));
    assign step_enable_next[slot] = slot_hit[slot] && enable_presented[slot];
    assign rate_enable_next[slot] = step_enable_next[slot] && (seq_epoch_first || seq_interval_first);
    assign control_enable_next[slot] = slot_hit[slot] && seq_epoch_first;
  end

  // The committed state is read through a slot select that moves only when a channel steps,
  // so an idle lane holds the NCO adders and the next-state buses still.
  logic       step_any;
  logic [1:0] state_slot;
  logic       state_epoch;
  logic       state_interval;

  assign step_any = |step_enable_next;

  // the even bank serves slots 0 and 1, the odd bank slots 2 and 3; jammers read no code
  assign read_enable_next[0] = (step_enable_next[0] && !lfsr_select_presented[0]) || (step_enable_next[1] && !lfsr_select_presented[1]);
  assign read_enable_next[1] = (step_enable_next[2] && !lfsr_select_presented[2]) || (step_enable_next[3] && !lfsr_select_presented[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_side <= '0;
      step_enable <= '0;
      rate_enable <= '0;
      control_enable <= '0;
      read_enable <= '0;
      channel_busy <= 1'b0;
      state_slot <= '0;
      state_epoch <= 1'b0;
      state_interval <= 1'b0;
    end else begin
      commit_side.valid <= seq_valid;
      commit_side.slot <= seq_slot;
      commit_side.epoch_first <= seq_epoch_first;
      commit_side.interval_first <= seq_interval_first;
      commit_side.active <= |step_enable_next;
      step_enable <= step_enable_next;
      rate_enable <= rate_enable_next;
      control_enable <= control_enable_next;
      read_enable <= read_enable_next;
      channel_busy <= load_hit || step_any || (|control_enable_next);
      if (step_any) begin
        state_slot <= seq_slot;
        state_epoch <= seq_epoch_first;
        state_interval <= seq_interval_first;
      end
    end
  end

  // committed state of the slot
  logic [1:0]  slot_now;
  logic        epoch_now;
  logic        lfsr_select_now;
  logic [9:0]  amplitude_now;
  logic [11:0] code_last_now;
  logic [31:0] code_fraction_now;
  logic [11:0] code_index_now;
  logic [31:0] carrier_phase_now;
  logic [22:0] lfsr_now;
  logic [31:0] code_rate_now;
  logic [31:0] carrier_rate_now;

  assign slot_now = state_slot;
  assign epoch_now = state_epoch;
  assign lfsr_select_now = epoch_now ? epoch_lfsr_select[slot_now] : lfsr_select[slot_now];
  assign amplitude_now = epoch_now ? epoch_amplitude[slot_now] : amplitude[slot_now];
  assign code_last_now = epoch_now ? epoch_code_last[slot_now] : code_last[slot_now];
  assign code_fraction_now = epoch_now ? epoch_code_fraction[slot_now] : code_fraction[slot_now];
  assign code_index_now = epoch_now ? epoch_code_index[slot_now] : code_index[slot_now];
  assign carrier_phase_now = epoch_now ? epoch_carrier_phase[slot_now] : carrier_phase[slot_now];
  assign lfsr_now = epoch_now ? epoch_lfsr[slot_now] : lfsr[slot_now];

  always_comb begin
    if (epoch_now) begin
      code_rate_now = epoch_code_rate[slot_now];
      carrier_rate_now = epoch_carrier_rate[slot_now];
    end else if (state_interval) begin
      code_rate_now = interval_code_rate[slot_now];
      carrier_rate_now = interval_carrier_rate[slot_now];
    end else begin
      code_rate_now = code_rate[slot_now];
      carrier_rate_now = carrier_rate[slot_now];
    end
  end

  // NCO step
  // The wrapped index is ready before the adder's carry, which then only selects it.
  logic        code_carry;
  logic [11:0] code_index_wrapped;

  assign {code_carry, next_code_fraction} = {1'b0, code_fraction_now} + {1'b0, code_rate_now};
  assign code_index_wrapped = (code_index_now == code_last_now) ? 12'd0 : code_index_now + 12'd1;
  assign next_code_index = code_carry ? code_index_wrapped : code_index_now;
  assign next_lfsr = code_carry ? {lfsr_now[21:0], lfsr_now[22] ^ lfsr_now[17]} : lfsr_now;
  assign next_carrier_phase = carrier_phase_now + carrier_rate_now;

  // step stage
  sideband_t   step_side;
  logic        step_clk;
  logic [4:0]  step_bit;
  logic [9:0]  step_phase;
  logic [9:0]  step_amplitude;
  logic        step_lfsr_select;
  logic        step_lfsr_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_side <= '0;
    end else begin
      step_side <= commit_side;
    end
  end

  wfs_clock_gate u_gate_step (
    .clk(clk),
    .enable(commit_side.active),
    .scan_en(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_bit <= code_index_now[4:0];
    step_phase <= carrier_phase_now[31:22];
    step_amplitude <= amplitude_now;
    step_lfsr_select <= lfsr_select_now;
    step_lfsr_bit <= lfsr_now[22];
  end

  // code memory access arbitration
  // An APB access takes a bank in a cycle in which the lane does not read it and finishes four
  // cycles later, when the read data has passed the capture register.
  logic [1:0]  bank_accept;
  logic        access_busy;
  logic        access_issued;
  logic        access_latched;
  logic        access_captured;
  logic        access_bank;

  assign bank_accept[0] = cm_request && !access_busy && !cm_done && !cm_bank && !read_enable[0];
  assign bank_accept[1] = cm_request && !access_busy && !cm_done && cm_bank && !read_enable[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      access_issued <= 1'b0;
      access_latched <= 1'b0;
      access_captured <= 1'b0;
      access_bank <= 1'b0;
      cm_done <= 1'b0;
    end else begin
      access_busy <= (access_busy && !access_captured) || (|bank_accept);
      access_issued <= |bank_accept;
      access_latched <= access_issued;
      access_captured <= access_latched;
      cm_done <= access_captured;
      if (|bank_accept) begin
        access_bank <= cm_bank;
      end
    end
  end

  // code banks with their request and capture registers
  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0][7:0]   bank_address;
  logic [1:0][31:0]  bank_write_data;
  logic [1:0][31:0]  bank_read_data;
  logic [1:0]        capture_enable;
  logic [1:0][31:0]  capture_data;
  logic [1:0]        write_clk;
  logic [1:0]        capture_clk;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank_request
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
        capture_enable[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= read_enable[bank] || bank_accept[bank];
        bank_write[bank] <= bank_accept[bank] && cm_write;
        capture_enable[bank] <= bank_enable[bank] && !bank_write[bank];
      end
    end

    logic address_clk;

    wfs_clock_gate u_gate_address (
      .clk(clk),
      .enable(read_enable[bank] | cm_request),
      .scan_en(scan_en),
      .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk) begin
      bank_address[bank] <= read_enable[bank] ? {slot_now[0], code_index_now[11:5]} : cm_address;
    end

    wfs_clock_gate u_gate_write (
      .clk(clk),
      .enable(cm_request),
      .scan_en(scan_en),
      .gated_clk(write_clk[bank])
    );

    logic [31:0] write_data;

    always_ff @(posedge write_clk[bank]) begin
      write_data <= cm_write_data;
    end

    assign bank_write_data[bank] = write_data;

    wfs_clock_gate u_gate_capture (
      .clk(clk),
      .enable(capture_enable[bank]),
      .scan_en(scan_en),
      .gated_clk(capture_clk[bank])
    );

    logic [31:0] captured;

    // data leaves the macro late in the cycle, so nothing may sit before this register
    always_ff @(posedge capture_clk[bank]) begin
      captured <= bank_read_data[bank];
    end

    assign capture_data[bank] = captured;
  end

  wfs_sram u_bank_even (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[0])
  );

  wfs_sram u_bank_odd (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[1])
  );

  // APB read data
  logic answer_clk;

  wfs_clock_gate u_gate_answer (
    .clk(clk),
    .enable(access_captured),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    cm_read_data <= capture_data[access_bank];
  end

  // macro stage, while the bank holds the address
  sideband_t   macro_side;
  logic        macro_clk;
  logic [4:0]  macro_bit;
  logic [9:0]  macro_phase;
  logic [9:0]  macro_amplitude;
  logic        macro_lfsr_select;
  logic        macro_lfsr_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_side <= '0;
    end else begin
      macro_side <= step_side;
    end
  end

  wfs_clock_gate u_gate_macro (
    .clk(clk),
    .enable(step_side.active),
    .scan_en(scan_en),
    .gated_clk(macro_clk)
  );

  always_ff @(posedge macro_clk) begin
    macro_bit <= step_bit;
    macro_phase <= step_phase;
    macro_amplitude <= step_amplitude;
    macro_lfsr_select <= step_lfsr_select;
    macro_lfsr_bit <= step_lfsr_bit;
  end

  // read stage, beside the captured code word
  sideband_t   read_side;
  logic        read_clk;
  logic [4:0]  read_bit;
  logic [9:0]  read_phase;
  logic [9:0]  read_amplitude;
  logic        read_lfsr_select;
  logic        read_lfsr_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_side <= '0;
    end else begin
      read_side <= macro_side;
    end
  end

  wfs_clock_gate u_gate_read (
    .clk(clk),
    .enable(macro_side.active),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bit <= macro_bit;
    read_phase <= macro_phase;
    read_amplitude <= macro_amplitude;
    read_lfsr_select <= macro_lfsr_select;
    read_lfsr_bit <= macro_lfsr_bit;
  end

  // chip select and sine table
  // A negative chip moves both lookups by half a turn, which negates the table value.
  logic [31:0]       code_word;
  logic              chip;
  logic [1:0]        cosine_quadrant;
  logic [9:0]        sine_phase;
  logic [9:0]        cosine_phase;
  logic signed [9:0] sine_value;
  logic signed [9:0] cosine_value;

  assign code_word = read_side.slot[1] ? capture_data[1] : capture_data[0];
  assign chip = read_lfsr_select ? read_lfsr_bit : code_word[read_bit];
  assign cosine_quadrant = read_phase[9:8] + 2'd1;
  assign sine_phase = {read_phase[9] ^ chip, read_phase[8:0]};
  assign cosine_phase = {cosine_quadrant[1] ^ chip, cosine_quadrant[0], read_phase[7:0]};

  wfs_sine_rom u_sine (
    .phase(sine_phase),
    .value(sine_value)
  );

  wfs_sine_rom u_cosine (
    .phase(cosine_phase),
    .value(cosine_value)
  );

  // select stage
  sideband_t         select_side;
  logic              select_clk;
  logic signed [9:0] select_sine;
  logic signed [9:0] select_cosine;
  logic [9:0]        select_amplitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_side <= '0;
    end else begin
      select_side <= read_side;
    end
  end

  wfs_clock_gate u_gate_select (
    .clk(clk),
    .enable(read_side.active),
    .scan_en(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_sine <= sine_value;
    select_cosine <= cosine_value;
    select_amplitude <= read_amplitude;
  end

  // amplitude multiply
  // |product| <= 1023 * 511 fits 20 bits. The amplitude operand is 20 bits wide so that the
  // product is formed at full width, and only the bits from the rounding point up are kept.
  sideband_t          multiply_side;
  logic               multiply_clk;
  logic signed [19:0] amplitude_signed;
  logic signed [11:0] multiply_i;
  logic signed [11:0] multiply_q;

  assign amplitude_signed = $signed({10'd0, select_amplitude});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_side <= '0;
    end else begin
      multiply_side <= select_side;
    end
  end

  wfs_clock_gate u_gate_multiply (
    .clk(clk),
    .enable(select_side.active),
    .scan_en(scan_en),
    .gated_clk(multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    multiply_i <= 12'((amplitude_signed * select_cosine) >>> 8);
    multiply_q <= 12'((amplitude_signed * select_sine) >>> 8);
  end

  // round half up and saturate
  logic signed [10:0]  rounded_i;
  logic signed [10:0]  rounded_q;
  logic [SAMPLE_W-1:0] saturated_i;
  logic [SAMPLE_W-1:0] saturated_q;

  assign rounded_i = 11'((multiply_i + 12'sd1) >>> 1);
  assign rounded_q = 11'((multiply_q + 12'sd1) >>> 1);

  always_comb begin
    if (rounded_i > 11'sd511) begin
      saturated_i = 10'h1ff;
    end else if (rounded_i < -11'sd512) begin
      saturated_i = 10'h200;
    end else begin
      saturated_i = rounded_i[9:0];
    end
  end

  always_comb begin
    if (rounded_q > 11'sd511) begin
      saturated_q = 10'h1ff;
    end else if (rounded_q < -11'sd512) begin
      saturated_q = 10'h200;
    end else begin
      saturated_q = rounded_q[9:0];
    end
  end

  // output register
  sideband_t output_side;
  logic      output_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_side <= '0;
    end else begin
      output_side <= multiply_side;
    end
  end

  // The sample register clears once after the last active sample and then holds zero.
  wfs_clock_gate u_gate_output (
    .clk(clk),
    .enable(multiply_side.active | output_side.active | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  // a disabled channel gives zero
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_i <= '0;
      lane_q <= '0;
    end else begin
      lane_i <= multiply_side.active ? saturated_i : '0;
      lane_q <= multiply_side.active ? saturated_q : '0;
    end
  end

  assign lane_valid = output_side.valid;
  assign lane_slot = output_side.slot;
  assign lane_epoch_first = output_side.epoch_first;
  assign lane_interval_first = output_side.interval_first;
  assign lane_active = output_side.active;

endmodule
