// Winnipeg-WFS sizes and shared constants
package wfs_pkg;

  // size parameter: lanes per tile, accepted 2 to 5
  localparam int LANES = 4;

  // frame and array
  localparam int SLOTS = 4;
  localparam int ELEMENTS = 4;
  localparam int CHANNELS = 4 * LANES;
  localparam int CH_W = $clog2(CHANNELS);
  localparam int CODE_BANKS = 2 * LANES;

  // data widths
  localparam int SAMPLE_W = 10;
  localparam int WEIGHT_W = 12;
  localparam int FRAC_W = 8;
  localparam int ACC_W = 27;
  localparam int OUT_W = 16;

  // coefficient buffer: one 64-bit record of 16 words per channel and half
  localparam int RECORD_WORDS = 16;
  localparam int COEF_WORDS = RECORD_WORDS * CHANNELS;
  localparam int COEF_AW = $clog2(COEF_WORDS);
  localparam int COEF_DEPTH = (COEF_WORDS + 255) / 256;

  // weight buffer: four 32-bit words per channel and element, per half
  localparam int MODELS = CHANNELS * ELEMENTS;
  localparam int WEIGHT_WORDS = 4 * MODELS;
  localparam int WEIGHT_AW = $clog2(WEIGHT_WORDS);
  localparam int WEIGHT_DEPTH = (WEIGHT_WORDS + 255) / 256;

  // stream frame
  localparam int RECORD_BEATS = COEF_WORDS;
  localparam int WEIGHT_BEATS = WEIGHT_WORDS / 2;
  localparam int FRAME_BEATS = RECORD_BEATS + WEIGHT_BEATS;

  // update interval in samples; the weight pass needs 32 samples a lane
  localparam int INTERVAL_MIN = (32 * LANES > 128) ? 32 * LANES : 128;
  localparam int INTERVAL_MAX = 4095;
  localparam int INTERVAL_RESET = 512;

  // strobe to element output, in clk cycles
  localparam int LATENCY = 21;

  // shadow load fields from the interpolator to the lanes
  localparam logic [2:0] FIELD_CONTROL = 3'd0;
  localparam logic [2:0] FIELD_CODE_PHASE = 3'd1;
  localparam logic [2:0] FIELD_CARRIER_PHASE = 3'd2;
  localparam logic [2:0] FIELD_CODE_RATE = 3'd3;
  localparam logic [2:0] FIELD_CARRIER_RATE = 3'd4;
  localparam logic [2:0] FIELD_CODE_RATE_INTERVAL = 3'd5;
  localparam logic [2:0] FIELD_CARRIER_RATE_INTERVAL = 3'd6;

endpackage
