// Release number from tie cells, one a bit

module ppmrx_revision #(
  parameter logic [15:0] VALUE = 16'h0000
) (
  output logic [15:0] value
);

  for (genvar i = 0; i < 16; i++) begin : g_bit
    if (VALUE[i]) begin : g_one
      sg13g2_tiehi u_tie (
        .L_HI(value[i])
      );
    end else begin : g_zero
      sg13g2_tielo u_tie (
        .L_LO(value[i])
      );
    end
  end

endmodule
