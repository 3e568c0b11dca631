// Reset synchronizer: asserts at once, releases after two clock edges
module wfs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // scan shift drives the reset straight from the port
  assign sync_rst_n = test_mode ? rst_n : released;

endmodule
