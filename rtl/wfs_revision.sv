// Revision number, one pair of tie cells a bit
module wfs_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  // Each bit is driven by one cell of its pair, and the other cell stays
  // beside it unread, so that a later revision needs a metal change alone.
  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (
      .L_HI(high)
    );

    sg13g2_tielo u_low (
      .L_LO(low)
    );

    assign revision[b] = VALUE[b] ? high : low;
  end

endmodule
