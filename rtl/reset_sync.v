module reset_sync (
  input clk,
  input reset_n_in,
  output reset
);

  // synchronous assertion as well as release, so no flop sees the pin directly
  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= ~reset_n_in;
    stage2 <= stage1;
  end

  assign reset = stage2;

endmodule
