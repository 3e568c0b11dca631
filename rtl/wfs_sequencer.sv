// Epoch sequencer: strobe bookkeeping, half swap and slot timing
//
// Every sampled strobe advances the strobe count S. A complete frame is held until the strobe
// whose count equals its tag; if both units have loaded its epoch shadows by then, the halves
// swap at the edge after the strobe was sampled and the slot counter restarts with sample 0 of
// the new epoch. Otherwise the strobe is an underrun and a frame whose strobe has passed is
// dropped, so that the inactive half reopens for the next frame.
module wfs_sequencer
  import wfs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  epoch_strobe,
  input  logic                  frame_done,
  input  logic                  frame_bad,
  input  logic [15:0]           frame_tag,
  input  logic [11:0]           frame_interval,
  input  logic [3:0]            frame_shift,
  output logic                  half_open,
  output logic                  active_half,
  output logic                  load_start,
  input  logic                  interp_load_busy,
  input  logic                  weight_load_busy,
  output logic                  pass_start,
  output logic                  pass_abort,
  input  logic                  interp_pass_busy,
  input  logic                  weight_pass_busy,
  output logic [LANES-1:0]      seq_valid,
  output logic [LANES-1:0][1:0] seq_slot,
  output logic [LANES-1:0]      seq_epoch_first,
  output logic [LANES-1:0]      seq_interval_first,
  output logic [3:0]            out_shift,
  output logic                  running,
  output logic                  frame_held,
  output logic                  frame_loaded,
  output logic [15:0]           strobe_count,
  output logic [15:0]           active_epoch,
  output logic [15:0]           underrun_count,
  output logic [15:0]           late_count,
  output logic [15:0]           bad_count
);

  // the interval pass starts with slot 0 of the sixth frame after a boundary (24 cycles)
  localparam int PASS_DELAY_FRAMES = 6;

  logic        strobe;
  logic [15:0] count_plus;
  logic [15:0] held_tag;
  logic [11:0] held_interval;
  logic [3:0]  held_shift;
  logic [15:0] lead_strobe;
  logic [15:0] lead_still;
  logic [15:0] arrival_lead;
  logic [15:0] held_lead;
  logic [15:0] held_lead_next;
  logic        lead_enable;
  logic        done_late;
  logic        tag_due;
  logic        take;
  logic        drop;
  logic        capture;
  logic        underrun;
  logic        late;
  logic        loading;
  logic        interp_seen;
  logic        weight_seen;
  logic        load_done;
  logic        abort_pending;
  logic        slot_enable;
  logic [1:0]  slot;
  logic        epoch_first;
  logic        interval_first;
  logic [11:0] frame_index;
  logic [11:0] interval_last;
  logic        valid_next;
  logic [1:0]  slot_next;
  logic        epoch_first_next;
  logic        interval_first_next;
  logic [11:0] frame_index_next;
  logic        pass_start_next;
  logic        frame_clk;
  logic        swap_clk;
  logic        strobe_clk;
  logic        underrun_clk;
  logic        late_clk;
  logic        bad_clk;
  logic        lead_clk;
  logic        slot_clk;

  // strobe input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= epoch_strobe;
    end
  end

  // Tag against the strobe count, computed a cycle ahead: arrival_lead is diff(frame_tag, S)
  // (the stream holds frame_tag from beat 0) and held_lead is diff(held_tag, S). The strobe
  // picks between two subtractors so that it never sits in front of a carry chain.
  assign count_plus = strobe_count + 16'd1;
  assign lead_strobe = frame_tag + ~strobe_count;
  assign lead_still = frame_tag - strobe_count;
  assign held_lead_next = (frame_done ? arrival_lead : held_lead) - {15'd0, strobe};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_lead <= 16'd0;
    end else begin
      arrival_lead <= strobe ? lead_strobe : lead_still;
    end
  end

  // A frame that arrives with diff(tag, S) <= 0, this cycle's strobe counted, has missed its
  // strobe. A held frame keeps diff(tag, S) >= 1, so its own strobe comes at held_lead 1.
  assign done_late = strobe ? ((arrival_lead[15] && arrival_lead != 16'h8000) || arrival_lead == 16'd0 || arrival_lead == 16'd1)
                            : (arrival_lead[15] || arrival_lead == 16'd0);
  assign tag_due = held_lead == 16'd1;

  // decisions
  assign take = strobe && frame_held && frame_loaded && tag_due;
  assign drop = strobe && frame_held && tag_due && !frame_loaded;
  assign underrun = strobe && !take;
  assign capture = frame_done && !done_late;
  assign late = (frame_done && done_late) || drop;
  assign load_done = loading && interp_seen && !interp_load_busy && weight_seen && !weight_load_busy;

  // frame and load state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_held <= 1'b0;
      frame_loaded <= 1'b0;
      load_start <= 1'b0;
      loading <= 1'b0;
      interp_seen <= 1'b0;
      weight_seen <= 1'b0;
      abort_pending <= 1'b0;
      pass_abort <= 1'b0;
      active_half <= 1'b0;
      running <= 1'b0;
    end else begin
      load_start <= capture;
      pass_abort <= take;

      if (capture) begin
        frame_held <= 1'b1;
      end else if (take || drop) begin
        frame_held <= 1'b0;
      end

      if (take || drop) begin
        frame_loaded <= 1'b0;
      end else if (load_done && frame_held) begin
        frame_loaded <= 1'b1;
      end

      // each unit must show load_busy after the request and then drop it
      if (capture) begin
        loading <= 1'b1;
        interp_seen <= 1'b0;
        weight_seen <= 1'b0;
      end else if (load_done) begin
        loading <= 1'b0;
      end else if (loading) begin
        interp_seen <= interp_seen || interp_load_busy;
        weight_seen <= weight_seen || weight_load_busy;
      end

      // the abort cycle itself may still show the old pass busy
      if (take) begin
        abort_pending <= 1'b1;
      end else if (!pass_abort && !interp_pass_busy && !weight_pass_busy) begin
        abort_pending <= 1'b0;
      end

      if (take) begin
        active_half <= !active_half;
        running <= 1'b1;
      end
    end
  end

  assign half_open = !frame_held && !loading && !abort_pending;

  // frame parameters, valid with frame_done
  wfs_clock_gate u_frame_gate (
    .clk(clk),
    .enable(frame_done),
    .scan_en(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    held_tag <= frame_tag;
    held_interval <= frame_interval;
    held_shift <= frame_shift;
  end

  // distance of the held frame to its strobe
  assign lead_enable = frame_done || strobe;

  wfs_clock_gate u_lead_gate (
    .clk(clk),
    .enable(lead_enable | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(lead_clk)
  );

  always_ff @(posedge lead_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_lead <= 16'd0;
    end else begin
      held_lead <= held_lead_next;
    end
  end

  // epoch parameters, taken at the swap
  wfs_clock_gate u_swap_gate (
    .clk(clk),
    .enable(take | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(swap_clk)
  );

  always_ff @(posedge swap_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_epoch <= 16'd0;
      interval_last <= 12'(INTERVAL_RESET - 1);
      out_shift <= 4'd0;
    end else begin
      active_epoch <= held_tag;
      interval_last <= held_interval - 12'd1;
      out_shift <= held_shift;
    end
  end

  // event counters
  wfs_clock_gate u_strobe_gate (
    .clk(clk),
    .enable(strobe | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(strobe_clk)
  );

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_count <= 16'd0;
    end else begin
      strobe_count <= count_plus;
    end
  end

  wfs_clock_gate u_underrun_gate (
    .clk(clk),
    .enable(underrun | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(underrun_clk)
  );

  always_ff @(posedge underrun_clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_count <= 16'd0;
    end else begin
      underrun_count <= underrun_count + 16'd1;
    end
  end

  wfs_clock_gate u_late_gate (
    .clk(clk),
    .enable(late | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(late_clk)
  );

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_count <= 16'd0;
    end else begin
      late_count <= late_count + 16'd1;
    end
  end

  wfs_clock_gate u_bad_gate (
    .clk(clk),
    .enable(frame_bad | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(bad_clk)
  );

  always_ff @(posedge bad_clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_count <= 16'd0;
    end else begin
      bad_count <= bad_count + 16'd1;
    end
  end

  // slot and interval counters
  always_comb begin
    valid_next = running;
    slot_next = slot + 2'd1;
    epoch_first_next = epoch_first;
    interval_first_next = interval_first;
    frame_index_next = frame_index;
    if (slot == 2'd3) begin
      epoch_first_next = 1'b0;
      interval_first_next = frame_index == interval_last;
      frame_index_next = (frame_index == interval_last) ? 12'd0 : frame_index + 12'd1;
    end
    if (!running) begin
      slot_next = 2'd0;
      epoch_first_next = 1'b0;
      interval_first_next = 1'b0;
      frame_index_next = 12'd0;
    end
    if (take) begin
      valid_next = 1'b1;
      slot_next = 2'd0;
      epoch_first_next = 1'b1;
      interval_first_next = 1'b1;
      frame_index_next = 12'd0;
    end
  end

  assign pass_start_next = running && !take && (slot == 2'd3) && (frame_index == 12'(PASS_DELAY_FRAMES - 1));

  // nothing toggles here before the first accepted strobe
  assign slot_enable = running || strobe;

  wfs_clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_enable | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
      epoch_first <= 1'b0;
      interval_first <= 1'b0;
      frame_index <= 12'd0;
      pass_start <= 1'b0;
    end else begin
      slot <= slot_next;
      epoch_first <= epoch_first_next;
      interval_first <= interval_first_next;
      frame_index <= frame_index_next;
      pass_start <= pass_start_next;
    end
  end

  // one copy of the lane outputs per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        seq_valid[lane] <= 1'b0;
        seq_slot[lane] <= 2'd0;
        seq_epoch_first[lane] <= 1'b0;
        seq_interval_first[lane] <= 1'b0;
      end else begin
        seq_valid[lane] <= valid_next;
        seq_slot[lane] <= slot_next;
        seq_epoch_first[lane] <= epoch_first_next;
        seq_interval_first[lane] <= interval_first_next;
      end
    end
  end

  // the stream cannot finish a frame while one is held, and holds the tag from beat 0
  a_single_frame : assert property (@(posedge clk) disable iff (!rst_n) !(frame_done && frame_held));
  a_tag_ahead : assert property (@(posedge clk) disable iff (!rst_n) frame_done |-> $stable(frame_tag));

endmodule
