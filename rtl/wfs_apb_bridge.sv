// APB3 slave on pclk that passes one transfer at a time to the core clock by a four-phase req/ack
// handshake. The transfer waits in holding registers that no reset clears, and the core copies it in
// the first cycle that it sees req. The answer is held beside ack until req falls. While the core is
// in reset every access is answered with pslverr, and a handshake cut by presetn is run to its end
// before the next transfer is taken.
//
// presetn clears the APB side at once, so the decision to take a transfer can change between pclk
// edges. Only req takes that decision: the holding registers load at every pclk edge while req is
// low and stop when it rises, so they always hold the transfer that req asks for.
module wfs_apb_bridge (
  // APB side
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        core_reset_p,
  input  logic        scan_en,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_address,
  output logic [31:0] acc_write_data,
  input  logic        acc_done,
  input  logic [31:0] acc_read_data,
  input  logic        acc_error
);

  typedef enum logic [2:0] {
    SETTLE_FIRST,
    SETTLE_SECOND,
    DISCARD,
    READY,
    BUSY
  } bridge_state_t;

  // APB side state
  bridge_state_t state;
  logic          core_rst_n_p;
  logic          request;
  logic          ack_seen;
  logic          core_up;
  logic          access_open;
  logic          take;
  logic          finish;
  logic          fail;
  logic          answer;
  logic          hold_clk;
  logic          answer_clk;
  logic [15:2]   hold_address;
  logic [31:0]   hold_write_data;
  logic          hold_write;
  logic          ready_reg;
  logic          error_reg;
  logic [31:0]   read_data_reg;

  // core side state
  logic          request_seen;
  logic          start;
  logic          busy;
  logic          ack;
  logic          valid_reg;
  logic          copy_clk;
  logic          result_clk;
  logic [15:2]   copy_address;
  logic [31:0]   copy_write_data;
  logic          copy_write;
  logic [31:0]   result_read_data;
  logic          result_error;

  // ---------------------------------------------------------------- APB side

  // core_reset_p is high while the core is in reset. It asserts asynchronously, so the state
  // machine sees it through a synchronizer like ack.
  assign core_rst_n_p = ~core_reset_p;

  wfs_sync u_core_up_sync (
    .clk(pclk),
    .rst_n(presetn_sync),
    .d(core_rst_n_p),
    .q(core_up)
  );

  wfs_sync u_ack_sync (
    .clk(pclk),
    .rst_n(presetn_sync),
    .d(ack),
    .q(ack_seen)
  );

  // transfer control
  assign access_open = psel & penable & ~ready_reg;
  assign take = (state == READY) & ~ack_seen & core_up & psel & ~ready_reg;
  assign finish = (state == BUSY) & ack_seen & access_open;
  assign fail = ~core_up & access_open & ((state == READY) | ((state == BUSY) & ~ack_seen));
  assign answer = finish | fail;

  // Both synchronizers hold their reset value for two edges after presetn, so the settle states
  // wait until ack and the core reset are seen as they are. A request left by presetn is then
  // discarded once its ack arrives, because the core may still copy the holding registers for it.
  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      state <= SETTLE_FIRST;
    end else begin
      case (state)
        SETTLE_FIRST: state <= SETTLE_SECOND;
        SETTLE_SECOND: state <= request ? DISCARD : READY;
        DISCARD: begin
          if (ack_seen | ~request) begin
            state <= READY;
          end
        end
        READY: begin
          if (take) begin
            state <= BUSY;
          end
        end
        default: begin
          if (answer) begin
            state <= READY;
          end
        end
      endcase
    end
  end

  // Only a core reset clears req, and at once, so the core never sees a request that was
  // answered with an error. presetn leaves req alone to keep the handshake whole.
  always_ff @(posedge pclk or negedge core_rst_n_p) begin
    if (!core_rst_n_p) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (answer | ((state == DISCARD) & ack_seen)) begin
      request <= 1'b0;
    end
  end

  // holding registers, loaded at every edge while no request is out, so the edge that raises req
  // also loads the transfer that it takes
  wfs_clock_gate u_hold_gate (
    .clk(pclk),
    .enable(~request),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address <= paddr[15:2];
    hold_write_data <= pwdata;
    hold_write <= pwrite;
  end

  // APB answer
  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      ready_reg <= 1'b0;
      error_reg <= 1'b0;
    end else begin
      ready_reg <= answer;
      if (answer) begin
        error_reg <= fail | (finish & result_error);
      end
    end
  end

  wfs_clock_gate u_answer_gate (
    .clk(pclk),
    .enable(answer | ~presetn_sync),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      read_data_reg <= '0;
    end else begin
      read_data_reg <= {32{finish}} & result_read_data;
    end
  end

  assign pready = ready_reg;
  assign pslverr = error_reg;
  assign prdata = read_data_reg;

  // ---------------------------------------------------------------- core side

  wfs_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
  );

  assign start = request_seen & ~busy & ~ack;

  // copy of the transfer
  wfs_clock_gate u_copy_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_address <= hold_address;
    copy_write_data <= hold_write_data;
    copy_write <= hold_write;
  end

  // access and ack
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_reg <= 1'b0;
      busy <= 1'b0;
      ack <= 1'b0;
    end else begin
      valid_reg <= start;

      if (start) begin
        busy <= 1'b1;
      end else if (acc_done) begin
        busy <= 1'b0;
      end

      if (acc_done) begin
        ack <= 1'b1;
      end else if (~request_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // answer held for the APB side
  wfs_clock_gate u_result_gate (
    .clk(clk),
    .enable(acc_done),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_read_data <= acc_read_data;
    result_error <= acc_error;
  end

  assign acc_valid = valid_reg;
  assign acc_write = copy_write;
  assign acc_address = {copy_address, 2'b00};
  assign acc_write_data = copy_write_data;

endmodule
