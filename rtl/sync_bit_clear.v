module sync_bit_clear (
  input clk,
  input reset,
  input data_in,
  output data_out
);

  // cleared in the receiving domain's reset, so after a reset the output
  // only shows samples taken since
  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    if (reset) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
