// revision 1 member code from the outputs of the revision 0 unit
module member_correction (
  input [3:0] limit,
  input [3:0] other,
  input [1:0] model_count0,
  input [1:0] values0,
  input [3:0] raw_length0,
  output [1:0] model_count,
  output [1:0] values,
  output [3:0] raw_length,
  output [3:0] raw_ones
);

  wire coded = model_count0 != 2'd0;
  wire zero = other == 4'd0;
  wire one = other == 4'd1;
  wire single = one & model_count0[0];

  assign model_count = {coded & ~zero & ~single, coded & (zero | single)};
  assign values = {values0[0], zero | (limit == 4'd0)};
  assign raw_length = (coded & ~zero) ? raw_length0 + {3'd0, values0[0] & ~one} : 4'd0;
  assign raw_ones = zero ? 4'd0 : raw_length0;

endmodule

// the revision 0 unit with the correction behind it
module unary_corrected (
  input enable,
  input [3:0] limit,
  input [3:0] other,
  output [1:0] model_count,
  output [1:0] values,
  output [3:0] raw_length,
  output [3:0] raw_ones
);

  wire [1:0] model_count0;
  wire [1:0] values0;
  wire [3:0] raw_length0;
  wire [3:0] raw_ones0;

  binarizer_unary u_unary (
    .enable(enable),
    .flagged(1'b0),
    .limit(limit),
    .other(other),
    .model_count(model_count0),
    .values(values0),
    .raw_length(raw_length0),
    .raw_ones(raw_ones0)
  );

  member_correction u_correction (
    .limit(limit),
    .other(other),
    .model_count0(model_count0),
    .values0(values0),
    .raw_length0(raw_length0),
    .model_count(model_count),
    .values(values),
    .raw_length(raw_length),
    .raw_ones(raw_ones)
  );

endmodule

module unary_revision1 (
  input enable,
  input [3:0] limit,
  input [3:0] other,
  output [1:0] model_count,
  output [1:0] values,
  output [3:0] raw_length,
  output [3:0] raw_ones
);

  binarizer_unary u_unary (
    .enable(enable),
    .flagged(1'b1),
    .limit(limit),
    .other(other),
    .model_count(model_count),
    .values(values),
    .raw_length(raw_length),
    .raw_ones(raw_ones)
  );

endmodule

// whole fan-in cones of the changed item-2 registers, ahead of their enables
module member_codes #(
  parameter FLAGGED = 0
) (
  input enable,
  input [3:0] m_half,
  input [3:0] m_member0,
  input [3:0] m_member1,
  output [3:0] model_count,
  output [3:0] bins,
  output [3:0] raw_length2,
  output [7:0] raw_ones,
  output [4:0] length_unary23
);

  wire [3:0] raw_length3;

  binarizer_unary u_unary_2 (
    .enable(enable),
    .flagged(FLAGGED == 1),
    .limit(m_half),
    .other(m_member0),
    .model_count(model_count[1:0]),
    .values(bins[1:0]),
    .raw_length(raw_length2),
    .raw_ones(raw_ones[3:0])
  );

  binarizer_unary u_unary_3 (
    .enable(enable),
    .flagged(FLAGGED == 1),
    .limit(m_half),
    .other(m_member1),
    .model_count(model_count[3:2]),
    .values(bins[3:2]),
    .raw_length(raw_length3),
    .raw_ones(raw_ones[7:4])
  );

  assign length_unary23 = {1'b0, raw_length2} + {1'b0, raw_length3};

endmodule

module length_adder (
  input [3:0] length2,
  input [3:0] length3,
  output [4:0] sum
);

  assign sum = {1'b0, length2} + {1'b0, length3};

endmodule
