// read by synthesis in place of rtl/rpe_clock_gate.sv, so every gate is the kit's ICG with scan_en on SE
module rpe_clock_gate (
  input  clk,
  input  en,
  input  test_en,
  output gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(en),
    .SE(test_en),
    .GCLK(gclk)
  );

endmodule
