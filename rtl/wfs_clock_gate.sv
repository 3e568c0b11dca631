// Latch-based clock gate with a scan enable
//
// A gate whose registers have an asynchronous reset is also opened while that
// reset is asserted. Such a register sees the reset only on its falling edge,
// and a synchronized reset can start low with no edge at all, so without
// clock edges under reset a register would keep its power-up value.
module wfs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(enable),
    .SCE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
