// Winnipeg-WFS: four-element wavefront synthesizer
module wfs import wfs_pkg::*; (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // APB3 slave
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [15:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // coefficient stream
  input  logic         coef_valid,
  input  logic         coef_last,
  input  logic [63:0]  coef_data,
  output logic         coef_ready,

  // epoch strobe
  input  logic         epoch_strobe,

  // element outputs
  output logic         elem_valid,
  output logic         elem_first,
  output logic [127:0] elem_data,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_pclk_n;

  wfs_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_n)
  );

  wfs_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n(presetn),
    .test_mode(test_mode),
    .sync_rst_n(apb_rst_n)
  );

  // the bridge sees the core reset even while clk is stopped
  wfs_reset_sync u_core_reset_pclk (
    .clk(pclk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_pclk_n)
  );

  // APB bridge and register file
  logic        acc_valid;
  logic        acc_write;
  logic [15:0] acc_address;
  logic [31:0] acc_write_data;
  logic        acc_done;
  logic [31:0] acc_read_data;
  logic        acc_error;

  wfs_apb_bridge u_bridge (
    .pclk(pclk),
    .presetn_sync(apb_rst_n),
    .core_reset_p(~core_rst_pclk_n),
    .scan_en(scan_en),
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
    .acc_read_data(acc_read_data),
    .acc_error(acc_error)
  );

  logic [11:0]              cfg_interval;
  logic [3:0]               cfg_shift;
  logic [LANES-1:0]         cm_request;
  logic                     cm_bank;
  logic                     cm_write;
  logic [7:0]               cm_address;
  logic [31:0]              cm_write_data;
  logic [LANES-1:0]         cm_done;
  logic [LANES-1:0][31:0]   cm_read_data;

  logic        running;
  logic        frame_held;
  logic        frame_loaded;
  logic        synced;
  logic        active_half;
  logic [15:0] strobe_count;
  logic [15:0] active_epoch;
  logic [15:0] underrun_count;
  logic [15:0] late_count;
  logic [15:0] bad_count;

  wfs_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_address(acc_address),
    .acc_write_data(acc_write_data),
    .acc_done(acc_done),
    .acc_read_data(acc_read_data),
    .acc_error(acc_error),
    .cfg_interval(cfg_interval),
    .cfg_shift(cfg_shift),
    .running(running),
    .frame_held(frame_held),
    .frame_loaded(frame_loaded),
    .synced(synced),
    .active_half(active_half),
    .strobe_count(strobe_count),
    .active_epoch(active_epoch),
    .underrun_count(underrun_count),
    .late_count(late_count),
    .bad_count(bad_count),
    .cm_request(cm_request),
    .cm_bank(cm_bank),
    .cm_write(cm_write),
    .cm_address(cm_address),
    .cm_write_data(cm_write_data),
    .cm_done(cm_done),
    .cm_read_data(cm_read_data)
  );

  // coefficient stream and buffers
  logic                 half_open;
  logic                 st_coef_enable;
  logic                 st_coef_half;
  logic [COEF_AW-1:0]   st_coef_address;
  logic [63:0]          st_coef_data;
  logic                 st_weight_enable;
  logic                 st_weight_half;
  logic [WEIGHT_AW-1:0] st_weight_address;
  logic [31:0]          st_weight_data;
  logic                 frame_done;
  logic                 frame_bad;
  logic [15:0]          frame_tag;
  logic [11:0]          frame_interval;
  logic [3:0]           frame_shift;

  wfs_stream u_stream (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .coef_valid(coef_valid),
    .coef_last(coef_last),
    .coef_data(coef_data),
    .coef_ready(coef_ready),
    .half_open(half_open),
    .active_half(active_half),
    .cfg_interval(cfg_interval),
    .cfg_shift(cfg_shift),
    .st_coef_enable(st_coef_enable),
    .st_coef_half(st_coef_half),
    .st_coef_address(st_coef_address),
    .st_coef_data(st_coef_data),
    .st_weight_enable(st_weight_enable),
    .st_weight_half(st_weight_half),
    .st_weight_address(st_weight_address),
    .st_weight_data(st_weight_data),
    .frame_done(frame_done),
    .frame_bad(frame_bad),
    .frame_tag(frame_tag),
    .frame_interval(frame_interval),
    .frame_shift(frame_shift),
    .synced(synced)
  );

  logic                 ip_enable;
  logic                 ip_half;
  logic                 ip_write;
  logic [COEF_AW-1:0]   ip_address;
  logic [63:0]          ip_write_data;
  logic [63:0]          ip_read_data;

  wfs_coef_buffer u_coef_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stream_enable(st_coef_enable),
    .stream_half(st_coef_half),
    .stream_address(st_coef_address),
    .stream_data(st_coef_data),
    .client_enable(ip_enable),
    .client_half(ip_half),
    .client_write(ip_write),
    .client_address(ip_address),
    .client_write_data(ip_write_data),
    .client_read_data(ip_read_data)
  );

  logic                 wu_enable;
  logic                 wu_half;
  logic                 wu_write;
  logic [WEIGHT_AW-1:0] wu_address;
  logic [31:0]          wu_write_data;
  logic [31:0]          wu_read_data;

  wfs_weight_buffer u_weight_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .stream_enable(st_weight_enable),
    .stream_half(st_weight_half),
    .stream_address(st_weight_address),
    .stream_data(st_weight_data),
    .client_enable(wu_enable),
    .client_half(wu_half),
    .client_write(wu_write),
    .client_address(wu_address),
    .client_write_data(wu_write_data),
    .client_read_data(wu_read_data)
  );

  // sequencer
  logic                     load_start;
  logic                     pass_start;
  logic                     pass_abort;
  logic                     interp_load_busy;
  logic                     weight_load_busy;
  logic                     interp_pass_busy;
  logic                     weight_pass_busy;
  logic [LANES-1:0]         seq_valid;
  logic [LANES-1:0][1:0]    seq_slot;
  logic [LANES-1:0]         seq_epoch_first;
  logic [LANES-1:0]         seq_interval_first;
  logic [3:0]               out_shift;

  wfs_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .epoch_strobe(epoch_strobe),
    .frame_done(frame_done),
    .frame_bad(frame_bad),
    .frame_tag(frame_tag),
    .frame_interval(frame_interval),
    .frame_shift(frame_shift),
    .half_open(half_open),
    .active_half(active_half),
    .load_start(load_start),
    .interp_load_busy(interp_load_busy),
    .weight_load_busy(weight_load_busy),
    .pass_start(pass_start),
    .pass_abort(pass_abort),
    .interp_pass_busy(interp_pass_busy),
    .weight_pass_busy(weight_pass_busy),
    .seq_valid(seq_valid),
    .seq_slot(seq_slot),
    .seq_epoch_first(seq_epoch_first),
    .seq_interval_first(seq_interval_first),
    .out_shift(out_shift),
    .running(running),
    .frame_held(frame_held),
    .frame_loaded(frame_loaded),
    .strobe_count(strobe_count),
    .active_epoch(active_epoch),
    .underrun_count(underrun_count),
    .late_count(late_count),
    .bad_count(bad_count)
  );

  // range-model interpolator
  logic              ld_valid;
  logic [CH_W-1:0]   ld_channel;
  logic [2:0]        ld_field;
  logic [63:0]       ld_data;

  wfs_interp u_interp (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .active_half(active_half),
    .load_start(load_start),
    .pass_start(pass_start),
    .pass_abort(pass_abort),
    .load_busy(interp_load_busy),
    .pass_busy(interp_pass_busy),
    .ip_enable(ip_enable),
    .ip_half(ip_half),
    .ip_write(ip_write),
    .ip_address(ip_address),
    .ip_write_data(ip_write_data),
    .ip_read_data(ip_read_data),
    .ld_valid(ld_valid),
    .ld_channel(ld_channel),
    .ld_field(ld_field),
    .ld_data(ld_data)
  );

  // weight unit
  logic [31:0]         wgt_data;
  logic [CH_W-1:0]     wgt_channel;
  logic [ELEMENTS-1:0] wgt_write;
  logic                wgt_epoch;

  wfs_weight_unit u_weight_unit (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .active_half(active_half),
    .load_start(load_start),
    .pass_start(pass_start),
    .pass_abort(pass_abort),
    .load_busy(weight_load_busy),
    .pass_busy(weight_pass_busy),
    .wu_enable(wu_enable),
    .wu_half(wu_half),
    .wu_write(wu_write),
    .wu_address(wu_address),
    .wu_write_data(wu_write_data),
    .wu_read_data(wu_read_data),
    .wgt_data(wgt_data),
    .wgt_channel(wgt_channel),
    .wgt_write(wgt_write),
    .wgt_epoch(wgt_epoch)
  );

  // channel lanes
  logic [LANES-1:0]                 lane_valid;
  logic [LANES-1:0][1:0]            lane_slot;
  logic [LANES-1:0]                 lane_epoch_first;
  logic [LANES-1:0]                 lane_interval_first;
  logic [LANES-1:0]                 lane_active;
  logic [LANES*SAMPLE_W-1:0]        lane_i;
  logic [LANES*SAMPLE_W-1:0]        lane_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    wfs_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .seq_valid(seq_valid[lane]),
      .seq_slot(seq_slot[lane]),
      .seq_epoch_first(seq_epoch_first[lane]),
      .seq_interval_first(seq_interval_first[lane]),
      .ld_valid(ld_valid),
      .ld_channel(ld_channel),
      .ld_field(ld_field),
      .ld_data(ld_data),
      .cm_request(cm_request[lane]),
      .cm_bank(cm_bank),
      .cm_write(cm_write),
      .cm_address(cm_address),
      .cm_write_data(cm_write_data),
      .cm_done(cm_done[lane]),
      .cm_read_data(cm_read_data[lane]),
      .lane_valid(lane_valid[lane]),
      .lane_slot(lane_slot[lane]),
      .lane_epoch_first(lane_epoch_first[lane]),
      .lane_interval_first(lane_interval_first[lane]),
      .lane_active(lane_active[lane]),
      .lane_i(lane_i[lane*SAMPLE_W +: SAMPLE_W]),
      .lane_q(lane_q[lane*SAMPLE_W +: SAMPLE_W])
    );
  end

  // spine copies and element tiles
  logic [ELEMENTS-1:0]                      smp_valid;
  logic [ELEMENTS-1:0][1:0]                 smp_slot;
  logic [ELEMENTS-1:0]                      smp_epoch_first;
  logic [ELEMENTS-1:0]                      smp_interval_first;
  logic [ELEMENTS-1:0][LANES-1:0]           smp_active;
  logic [ELEMENTS-1:0][LANES*SAMPLE_W-1:0]  smp_i;
  logic [ELEMENTS-1:0][LANES*SAMPLE_W-1:0]  smp_q;
  logic [ELEMENTS-1:0]                      tile_wgt_write;
  logic [ELEMENTS-1:0]                      tile_wgt_epoch;
  logic [ELEMENTS-1:0][CH_W-1:0]            tile_wgt_channel;
  logic [ELEMENTS-1:0][31:0]                tile_wgt_data;
  logic [ELEMENTS-1:0][3:0]                 ctl_out_shift;
  logic [ELEMENTS-1:0]                      out_valid;
  logic [ELEMENTS-1:0]                      out_first;

  // lanes run in lockstep, so each spine copy takes its flags from a different lane
  for (genvar element = 0; element < ELEMENTS; element++) begin : gen_spine
    wfs_spine u_spine (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .in_valid(lane_valid[element % LANES]),
      .in_slot(lane_slot[element % LANES]),
      .in_epoch_first(lane_epoch_first[element % LANES]),
      .in_interval_first(lane_interval_first[element % LANES]),
      .in_active(lane_active),
      .in_i(lane_i),
      .in_q(lane_q),
      .in_wgt_write(wgt_write[element]),
      .in_wgt_epoch(wgt_epoch),
      .in_wgt_channel(wgt_channel),
      .in_wgt_data(wgt_data),
      .in_out_shift(out_shift),
      .smp_valid(smp_valid[element]),
      .smp_slot(smp_slot[element]),
      .smp_epoch_first(smp_epoch_first[element]),
      .smp_interval_first(smp_interval_first[element]),
      .smp_active(smp_active[element]),
      .smp_i(smp_i[element]),
      .smp_q(smp_q[element]),
      .wgt_write(tile_wgt_write[element]),
      .wgt_epoch(tile_wgt_epoch[element]),
      .wgt_channel(tile_wgt_channel[element]),
      .wgt_data(tile_wgt_data[element]),
      .ctl_out_shift(ctl_out_shift[element])
    );
  end

  // Tile resets
  //
  // Each tile takes the core reset a cycle later from a register of its own,
  // which is placed beside it. Driven across the top straight from the
  // synchronizer, the reset missed the tile's input budget. It still asserts
  // at once, from the port.
  logic [3:0] tile_reset_q;
  logic [3:0] tile_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_reset_q <= '0;
    end else begin
      tile_reset_q <= {4{core_rst_n}};
    end
  end

  assign tile_rst_n = test_mode ? {4{rst_n}} : tile_reset_q;

  wfs_tile u_tile0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[6:5]),
    .scan_out(scan_out[6:5]),
    .smp_valid(smp_valid[0]),
    .smp_slot(smp_slot[0]),
    .smp_epoch_first(smp_epoch_first[0]),
    .smp_interval_first(smp_interval_first[0]),
    .smp_active(smp_active[0]),
    .smp_i(smp_i[0]),
    .smp_q(smp_q[0]),
    .wgt_write(tile_wgt_write[0]),
    .wgt_epoch(tile_wgt_epoch[0]),
    .wgt_channel(tile_wgt_channel[0]),
    .wgt_data(tile_wgt_data[0]),
    .ctl_out_shift(ctl_out_shift[0]),
    .out_valid(out_valid[0]),
    .out_first(out_first[0]),
    .out_data(elem_data[31:0])
  );

  wfs_tile u_tile1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[8:7]),
    .scan_out(scan_out[8:7]),
    .smp_valid(smp_valid[1]),
    .smp_slot(smp_slot[1]),
    .smp_epoch_first(smp_epoch_first[1]),
    .smp_interval_first(smp_interval_first[1]),
    .smp_active(smp_active[1]),
    .smp_i(smp_i[1]),
    .smp_q(smp_q[1]),
    .wgt_write(tile_wgt_write[1]),
    .wgt_epoch(tile_wgt_epoch[1]),
    .wgt_channel(tile_wgt_channel[1]),
    .wgt_data(tile_wgt_data[1]),
    .ctl_out_shift(ctl_out_shift[1]),
    .out_valid(out_valid[1]),
    .out_first(out_first[1]),
    .out_data(elem_data[63:32])
  );

  wfs_tile u_tile2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[10:9]),
    .scan_out(scan_out[10:9]),
    .smp_valid(smp_valid[2]),
    .smp_slot(smp_slot[2]),
    .smp_epoch_first(smp_epoch_first[2]),
    .smp_interval_first(smp_interval_first[2]),
    .smp_active(smp_active[2]),
    .smp_i(smp_i[2]),
    .smp_q(smp_q[2]),
    .wgt_write(tile_wgt_write[2]),
    .wgt_epoch(tile_wgt_epoch[2]),
    .wgt_channel(tile_wgt_channel[2]),
    .wgt_data(tile_wgt_data[2]),
    .ctl_out_shift(ctl_out_shift[2]),
    .out_valid(out_valid[2]),
    .out_first(out_first[2]),
    .out_data(elem_data[95:64])
  );

  wfs_tile u_tile3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[12:11]),
    .scan_out(scan_out[12:11]),
    .smp_valid(smp_valid[3]),
    .smp_slot(smp_slot[3]),
    .smp_epoch_first(smp_epoch_first[3]),
    .smp_interval_first(smp_interval_first[3]),
    .smp_active(smp_active[3]),
    .smp_i(smp_i[3]),
    .smp_q(smp_q[3]),
    .wgt_write(tile_wgt_write[3]),
    .wgt_epoch(tile_wgt_epoch[3]),
    .wgt_channel(tile_wgt_channel[3]),
    .wgt_data(tile_wgt_data[3]),
    .ctl_out_shift(ctl_out_shift[3]),
    .out_valid(out_valid[3]),
    .out_first(out_first[3]),
    .out_data(elem_data[127:96])
  );

  assign elem_valid = out_valid[0];
  assign elem_first = out_first[0];

  // the top's own chains are stitched after placement
  assign scan_out[4:0] = 5'd0;

endmodule
