module rct (
  input clk,
  input reset,
  input in_valid,
  output in_ready,
  input [11:0] in_red,
  input [11:0] in_green,
  input [11:0] in_blue,
  input [9:0] in_column,
  input [11:0] in_row,
  input [11:0] in_rows,
  input in_first_stripe,
  input in_virtual,
  input in_frame_end,
  output out_valid,
  input out_ready,
  output signed [12:0] out_luma,
  output signed [12:0] out_blue_diff,
  output signed [12:0] out_red_diff,
  output [9:0] out_column,
  output [11:0] out_row,
  output [11:0] out_rows,
  output out_first_stripe,
  output out_virtual,
  output out_frame_end
);

  reg ready_q;
  reg out_valid_q;
  reg skid_valid;
  reg [72:0] skid;
  wire accept = in_valid & ready_q;
  wire pop = out_valid_q & out_ready;

  // a skid register keeps in_ready on a flop at full rate
  wire [72:0] incoming = {in_red, in_green, in_blue, in_column, in_row, in_rows, in_first_stripe, in_virtual, in_frame_end};
  wire [72:0] source = skid_valid ? skid : incoming;
  wire [11:0] red = source[72:61];
  wire [11:0] green = source[60:49];
  wire [11:0] blue = source[48:37];

  // color transform
  wire [13:0] weighted = {2'b00, red} + {1'b0, green, 1'b0} + {2'b00, blue};
  wire [12:0] luma = {~weighted[13], ~weighted[13], weighted[12:2]};
  wire [12:0] blue_diff = {1'b0, blue} - {1'b0, green};
  wire [12:0] red_diff = {1'b0, red} - {1'b0, green};

  wire load = (skid_valid | accept) & (~out_valid_q | pop);
  wire skid_load = accept & out_valid_q & ~pop;
  wire skid_valid_next = skid_valid ? ~load : skid_load;

  reg [12:0] luma_q;
  reg [12:0] blue_diff_q;
  reg [12:0] red_diff_q;
  reg [36:0] tag_q;

  always @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      out_valid_q <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next;
      skid_valid <= skid_valid_next;
      if (load)
        out_valid_q <= 1'b1;
      else if (pop)
        out_valid_q <= 1'b0;
    end
    if (skid_load)
      skid <= incoming;
    if (load) begin
      luma_q <= luma;
      blue_diff_q <= blue_diff;
      red_diff_q <= red_diff;
      tag_q <= source[36:0];
    end
  end

  assign in_ready = ready_q;
  assign out_valid = out_valid_q;
  assign out_luma = luma_q;
  assign out_blue_diff = blue_diff_q;
  assign out_red_diff = red_diff_q;
  assign out_column = tag_q[36:27];
  assign out_row = tag_q[26:15];
  assign out_rows = tag_q[14:3];
  assign out_first_stripe = tag_q[2];
  assign out_virtual = tag_q[1];
  assign out_frame_end = tag_q[0];

  wire unused_bits = &weighted[1:0];

endmodule
