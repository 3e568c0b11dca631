// Bit-exact reference model of the wavefront synthesizer
package wfs_model_pkg;

  import wfs_pkg::*;

  // record word numbers
  localparam int WORD_CONTROL = 0;
  localparam int WORD_CODE_PHASE = 1;
  localparam int WORD_CARRIER_PHASE = 2;
  localparam int WORD_CODE_RATE = 3;
  localparam int WORD_CODE_D1 = 4;
  localparam int WORD_CODE_D2 = 5;
  localparam int WORD_CARRIER_RATE = 6;
  localparam int WORD_CARRIER_D1 = 7;
  localparam int WORD_CARRIER_D2 = 8;

  // quarter-wave sine table, filled on first use
  int quarter_table [256];
  bit quarter_table_ready = 1'b0;

  function automatic void fill_quarter_table();
    real angle;
    for (int k = 0; k < 256; k++) begin
      angle = 2.0 * 3.14159265358979323846 * (real'(k) + 0.5) / 1024.0;
      quarter_table[k] = int'($floor(511.0 * $sin(angle) + 0.5));
    end
    quarter_table_ready = 1'b1;
  endfunction

  // signed 10-bit sine of a 10-bit phase
  function automatic int sine_value(bit [9:0] phase);
    bit [1:0] quadrant;
    int k;
    if (!quarter_table_ready)
      fill_quarter_table();
    quadrant = phase[9:8];
    k = int'(phase[7:0]);
    case (quadrant)
      2'd0: return quarter_table[k];
      2'd1: return quarter_table[255 - k];
      2'd2: return -quarter_table[k];
      default: return -quarter_table[255 - k];
    endcase
  endfunction

  function automatic int cosine_value(bit [9:0] phase);
    return sine_value(phase + 10'd256);
  endfunction

  function automatic int saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return int'(high);
    if (value < low)
      return int'(low);
    return int'(value);
  endfunction

  // round half up, then arithmetic shift right
  function automatic longint round_shift(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  // beat numbers of the coefficient stream
  function automatic int record_beat(int channel, int word);
    return channel * RECORD_WORDS + word;
  endfunction

  function automatic int weight_word_index(int channel, int element, int k);
    return (channel * ELEMENTS + element) * 4 + k;
  endfunction

  // code banks as written through the register window
  class wfs_code_memory;
    bit [31:0] word [CODE_BANKS][256];
    bit written [CODE_BANKS][256];
    int unwritten_reads;

    function new();
      for (int b = 0; b < CODE_BANKS; b++)
        for (int a = 0; a < 256; a++) begin
          word[b][a] = '0;
          written[b][a] = 1'b0;
        end
      unwritten_reads = 0;
    endfunction

    function void write(int bank, int address, bit [31:0] data);
      word[bank][address] = data;
      written[bank][address] = 1'b1;
    endfunction

    static function int bank_of(int channel);
      return channel / 2;
    endfunction

    static function int address_of(int channel, bit [11:0] index);
      return ((channel % 2) << 7) | int'(index[11:5]);
    endfunction

    function bit chip(int channel, bit [11:0] index);
      int bank;
      int address;
      bank = bank_of(channel);
      address = address_of(channel, index);
      if (!written[bank][address])
        unwritten_reads++;
      return word[bank][address][index[4:0]];
    endfunction
  endclass

  // weight of one phase, gain and delay model: {frac, wq, wi}
  function automatic bit [31:0] model_weight(bit [31:0] phase, bit [15:0] gain, bit [15:0] delay);
    int gain11;
    int wi;
    int wq;
    bit [11:0] wi_bits;
    bit [11:0] wq_bits;
    gain11 = int'(gain[15:5]);
    wi = saturate((longint'(gain11 * cosine_value(phase[31:22])) + 256) >>> 9, WEIGHT_W);
    wq = saturate((longint'(gain11 * sine_value(phase[31:22])) + 256) >>> 9, WEIGHT_W);
    wi_bits = wi[11:0];
    wq_bits = wq[11:0];
    return {delay[15:8], wq_bits, wi_bits};
  endfunction

  // one epoch, from the frame that starts it to the next accepted strobe
  class wfs_epoch_model;
    int interval;
    int shift;
    longint n;
    wfs_code_memory code;

    // channel control and state
    bit enable [CHANNELS];
    bit lfsr_select [CHANNELS];
    bit [9:0] amplitude [CHANNELS];
    bit [11:0] code_last [CHANNELS];
    bit [31:0] chip_fraction [CHANNELS];
    bit [11:0] chip_index [CHANNELS];
    bit [31:0] carrier_phase [CHANNELS];
    bit [22:0] lfsr [CHANNELS];

    // range model in forward differences
    bit [63:0] code_rate [CHANNELS];
    bit [63:0] code_d1 [CHANNELS];
    bit [63:0] code_d2 [CHANNELS];
    bit [63:0] carrier_rate [CHANNELS];
    bit [63:0] carrier_d1 [CHANNELS];
    bit [63:0] carrier_d2 [CHANNELS];

    // weight models, m = channel*ELEMENTS + element
    bit [31:0] weight_phase [MODELS];
    bit [31:0] weight_phase_step [MODELS];
    bit [15:0] weight_gain [MODELS];
    bit [15:0] weight_gain_step [MODELS];
    bit [15:0] weight_delay [MODELS];
    bit [15:0] weight_delay_step [MODELS];
    bit [31:0] weight [MODELS];

    // previous channel samples held in the tiles
    int previous_i [CHANNELS];
    int previous_q [CHANNELS];

    // last computed channel samples, for inspection
    int sample_i [CHANNELS];
    int sample_q [CHANNELS];

    function new(wfs_code_memory code, bit [63:0] beats [FRAME_BEATS], int interval, int shift);
      bit [63:0] word;
      bit [31:0] weight_words [WEIGHT_WORDS];
      this.code = code;
      this.interval = interval;
      this.shift = shift;
      n = 0;

      for (int c = 0; c < CHANNELS; c++) begin
        word = beats[record_beat(c, WORD_CONTROL)];
        enable[c] = word[0];
        lfsr_select[c] = word[1];
        amplitude[c] = word[25:16];
        code_last[c] = word[43:32];
        word = beats[record_beat(c, WORD_CODE_PHASE)];
        chip_fraction[c] = word[31:0];
        chip_index[c] = word[43:32];
        word = beats[record_beat(c, WORD_CARRIER_PHASE)];
        carrier_phase[c] = word[31:0];
        lfsr[c] = word[54:32];
        code_rate[c] = beats[record_beat(c, WORD_CODE_RATE)];
        code_d1[c] = beats[record_beat(c, WORD_CODE_D1)];
        code_d2[c] = beats[record_beat(c, WORD_CODE_D2)];
        carrier_rate[c] = beats[record_beat(c, WORD_CARRIER_RATE)];
        carrier_d1[c] = beats[record_beat(c, WORD_CARRIER_D1)];
        carrier_d2[c] = beats[record_beat(c, WORD_CARRIER_D2)];
        previous_i[c] = 0;
        previous_q[c] = 0;
        sample_i[c] = 0;
        sample_q[c] = 0;
      end

      for (int j = 0; j < WEIGHT_BEATS; j++) begin
        word = beats[RECORD_BEATS + j];
        weight_words[2 * j] = word[31:0];
        weight_words[2 * j + 1] = word[63:32];
      end
      for (int m = 0; m < MODELS; m++) begin
        weight_phase[m] = weight_words[4 * m];
        weight_phase_step[m] = weight_words[4 * m + 1];
        weight_gain[m] = weight_words[4 * m + 2][15:0];
        weight_gain_step[m] = weight_words[4 * m + 2][31:16];
        weight_delay[m] = weight_words[4 * m + 3][15:0];
        weight_delay_step[m] = weight_words[4 * m + 3][31:16];
        weight[m] = model_weight(weight_phase[m], weight_gain[m], weight_delay[m]);
      end
    endfunction

    // interval boundary: rates and weight models take one step
    function void step_interval();
      for (int c = 0; c < CHANNELS; c++) begin
        code_rate[c] = code_rate[c] + code_d1[c];
        code_d1[c] = code_d1[c] + code_d2[c];
        carrier_rate[c] = carrier_rate[c] + carrier_d1[c];
        carrier_d1[c] = carrier_d1[c] + carrier_d2[c];
      end
      for (int m = 0; m < MODELS; m++) begin
        weight_phase[m] = weight_phase[m] + weight_phase_step[m];
        weight_gain[m] = weight_gain[m] + weight_gain_step[m];
        weight_delay[m] = weight_delay[m] + weight_delay_step[m];
        weight[m] = model_weight(weight_phase[m], weight_gain[m], weight_delay[m]);
      end
    endfunction

    // channel sample from the present NCO state
    function void channel_sample(int c, output int i, output int q);
      bit chip;
      int sign;
      bit [9:0] phase;
      if (!enable[c]) begin
        i = 0;
        q = 0;
        return;
      end
      chip = lfsr_select[c] ? lfsr[c][22] : code.chip(c, chip_index[c]);
      sign = chip ? -1 : 1;
      phase = carrier_phase[c][31:22];
      i = saturate((longint'(sign * int'(amplitude[c]) * cosine_value(phase)) + 256) >>> 9, SAMPLE_W);
      q = saturate((longint'(sign * int'(amplitude[c]) * sine_value(phase)) + 256) >>> 9, SAMPLE_W);
    endfunction

    // NCO step from sample n to n+1
    function void step_channel(int c);
      bit [32:0] sum;
      if (!enable[c])
        return;
      sum = {1'b0, chip_fraction[c]} + {1'b0, code_rate[c][63:32]};
      chip_fraction[c] = sum[31:0];
      if (sum[32]) begin
        chip_index[c] = (chip_index[c] == code_last[c]) ? 12'd0 : chip_index[c] + 12'd1;
        lfsr[c] = {lfsr[c][21:0], lfsr[c][22] ^ lfsr[c][17]};
      end
      carrier_phase[c] = carrier_phase[c] + carrier_rate[c][63:32];
    endfunction

    // tile arithmetic for one element
    function bit [31:0] element_sample(int e);
      longint accumulator_i;
      longint accumulator_q;
      int out_i;
      int out_q;
      bit [15:0] out_i_bits;
      bit [15:0] out_q_bits;
      accumulator_i = 0;
      accumulator_q = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        int m;
        int frac;
        int weight_i;
        int weight_q;
        int delta_i;
        int delta_q;
        int y_i;
        int y_q;
        if (!enable[c])
          continue;
        m = c * ELEMENTS + e;
        frac = int'(weight[m][31:24]);
        weight_q = int'(signed'(weight[m][23:12]));
        weight_i = int'(signed'(weight[m][11:0]));
        delta_i = previous_i[c] - sample_i[c];
        delta_q = previous_q[c] - sample_q[c];
        y_i = sample_i[c] + ((frac * delta_i + 128) >>> 8);
        y_q = sample_q[c] + ((frac * delta_q + 128) >>> 8);
        accumulator_i += longint'(y_i * weight_i - y_q * weight_q);
        accumulator_q += longint'(y_i * weight_q + y_q * weight_i);
      end
      out_i = saturate(round_shift(accumulator_i, shift), OUT_W);
      out_q = saturate(round_shift(accumulator_q, shift), OUT_W);
      out_i_bits = out_i[15:0];
      out_q_bits = out_q[15:0];
      return {out_q_bits, out_i_bits};
    endfunction

    // sample n of every element, then advance to n+1
    function bit [ELEMENTS*32-1:0] next_sample();
      bit [ELEMENTS*32-1:0] data;
      if (n != 0 && n % interval == 0)
        step_interval();
      for (int c = 0; c < CHANNELS; c++)
        channel_sample(c, sample_i[c], sample_q[c]);
      for (int e = 0; e < ELEMENTS; e++)
        data[32 * e +: 32] = element_sample(e);
      for (int c = 0; c < CHANNELS; c++) begin
        previous_i[c] = sample_i[c];
        previous_q[c] = sample_q[c];
        step_channel(c);
      end
      n++;
      return data;
    endfunction
  endclass

endpackage
