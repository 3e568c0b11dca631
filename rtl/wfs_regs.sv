// Register file and code memory window behind the APB bridge.
// Register accesses are answered in the cycle of acc_valid. A code memory access raises cm_request
// to the lane that owns the bank and is answered with that lane's cm_done.
module wfs_regs import wfs_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,

  // access from the bridge
  input  logic                   acc_valid,
  input  logic                   acc_write,
  input  logic [15:0]            acc_address,
  input  logic [31:0]            acc_write_data,
  output logic                   acc_done,
  output logic [31:0]            acc_read_data,
  output logic                   acc_error,

  // epoch configuration to the stream
  output logic [11:0]            cfg_interval,
  output logic [3:0]             cfg_shift,

  // status and counters
  input  logic                   running,
  input  logic                   frame_held,
  input  logic                   frame_loaded,
  input  logic                   synced,
  input  logic                   active_half,
  input  logic [15:0]            strobe_count,
  input  logic [15:0]            active_epoch,
  input  logic [15:0]            underrun_count,
  input  logic [15:0]            late_count,
  input  logic [15:0]            bad_count,

  // code memory, one request per lane
  output logic [LANES-1:0]       cm_request,
  output logic                   cm_bank,
  output logic                   cm_write,
  output logic [7:0]             cm_address,
  output logic [31:0]            cm_write_data,
  input  logic [LANES-1:0]       cm_done,
  input  logic [LANES-1:0][31:0] cm_read_data
);

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_EPOCH_CFG = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_STROBES = 3'd3;
  localparam logic [2:0] REG_ACTIVE_EPOCH = 3'd4;
  localparam logic [2:0] REG_UNDERRUNS = 3'd5;
  localparam logic [2:0] REG_LATE_FRAMES = 3'd6;
  localparam logic [2:0] REG_BAD_FRAMES = 3'd7;

  logic [2:0]       register_index;
  logic [3:0]       lane_index;
  logic             is_register;
  logic             is_code;
  logic             interval_ok;
  logic             write_refused;
  logic             config_write;
  logic [31:0]      register_data;
  logic [LANES-1:0] lane_select;
  logic [LANES-1:0] lane_done;
  logic [31:0]      code_data;
  logic [7:0]       revision;

  // address decode
  assign register_index = acc_address[4:2];
  assign lane_index = acc_address[14:11];
  assign is_register = (acc_address[15:5] == '0);
  assign is_code = acc_address[15] & (lane_index < 4'(LANES));

  assign interval_ok = (acc_write_data[11:0] >= 12'(INTERVAL_MIN));
  assign write_refused = (register_index != REG_EPOCH_CFG) | ~interval_ok;

  // epoch configuration
  assign config_write = acc_valid & is_register & acc_write & ~write_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_interval <= 12'(INTERVAL_RESET);
      cfg_shift <= '0;
    end else if (config_write) begin
      cfg_interval <= acc_write_data[11:0];
      cfg_shift <= acc_write_data[19:16];
    end
  end

  // revision, from tie cells that a metal change can swap
  wfs_revision #(
    .VALUE(8'h01)
  ) u_revision (
    .revision(revision)
  );

  // register read
  always_comb begin
    register_data = '0;
    case (register_index)
      REG_ID: register_data = {16'h5746, 8'(LANES), revision};
      REG_EPOCH_CFG: register_data = {12'd0, cfg_shift, 4'd0, cfg_interval};
      REG_STATUS: register_data = {27'd0, active_half, synced, frame_loaded, frame_held, running};
      REG_STROBES: register_data = {16'd0, strobe_count};
      REG_ACTIVE_EPOCH: register_data = {16'd0, active_epoch};
      REG_UNDERRUNS: register_data = {16'd0, underrun_count};
      REG_LATE_FRAMES: register_data = {16'd0, late_count};
      REG_BAD_FRAMES: register_data = {16'd0, bad_count};
    endcase
  end

  // code memory requests, held until the lane answers
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_select[l] = is_code & (lane_index == 4'(l));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_request <= '0;
    end else begin
      cm_request <= (cm_request & ~cm_done) | ({LANES{acc_valid}} & lane_select);
    end
  end

  assign cm_bank = acc_address[10];
  assign cm_write = acc_write;
  assign cm_address = acc_address[9:2];
  assign cm_write_data = acc_write_data;

  assign lane_done = cm_request & cm_done;

  always_comb begin
    code_data = '0;
    for (int l = 0; l < LANES; l++) begin
      code_data = code_data | ({32{lane_done[l]}} & cm_read_data[l]);
    end
  end

  // answer, zero for errors and writes
  assign acc_done = (acc_valid & ~is_code) | (|lane_done);
  assign acc_error = acc_valid & ~is_code & (~is_register | (acc_write & write_refused));
  assign acc_read_data = {32{~acc_write}} & (({32{acc_valid & is_register}} & register_data) | code_data);

endmodule
