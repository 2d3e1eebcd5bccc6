module clock_gate (
  input clk,
  input enable,
  input reset,
  input test_enable,
  output gated_clk
);

  // reset opens the gate so that a synchronous reset reaches the gated flops
  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable | reset),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
