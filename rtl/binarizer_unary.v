module binarizer_unary (
  input enable,
  input [3:0] limit,
  input [3:0] other,
  output [1:0] model_count,
  output [1:0] values,
  output [3:0] raw_length,
  output [3:0] raw_ones
);

  // v = limit - other, never below zero; the code has v ones and a closing
  // zero, or limit ones when v reaches limit
  wire [3:0] value = (other > limit) ? 4'd0 : limit - other;
  wire complete = value == limit;
  wire [3:0] length = (~enable | (limit == 4'd0)) ? 4'd0 : complete ? limit : value + 4'd1;

  assign model_count = (length >= 4'd2) ? 2'd2 : length[1:0];
  assign values = {value >= 4'd2, value != 4'd0};
  assign raw_length = (length > 4'd2) ? length - 4'd2 : 4'd0;
  assign raw_ones = (complete | (raw_length == 4'd0)) ? raw_length : raw_length - 4'd1;

endmodule
