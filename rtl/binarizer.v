module binarizer #(
  parameter LANES = 6
) (
  input clk,
  input reset,
  input close_valid,
  output close_ready,
  input [6:0] close_count,
  input close_frame_end,
  input [19:0] close_rows,
  input close_line_error,
  input close_frame_error,
  input [11:0] close_stripe_rows,
  output buffer_read,
  output [7:0] buffer_address,
  input [63:0] buffer_data,
  output [LANES-1:0] bins_valid,
  input [LANES-1:0] bins_ready,
  output [LANES*4-1:0] bins_count,
  output [LANES*10-1:0] bins_value,
  output [LANES*50-1:0] bins_context,
  output [LANES-1:0] bins_segment_end,
  output raw_valid,
  input raw_ready,
  output [79:0] raw_bits,
  output [6:0] raw_count,
  output raw_segment_end,
  output descriptor_valid,
  input descriptor_ready,
  output descriptor_frame_end,
  output [19:0] descriptor_rows,
  output descriptor_line_error,
  output descriptor_frame_error,
  output [11:0] descriptor_stripe_rows
);

  localparam REGION = 85;
  localparam LAST_LANE = LANES - 1;

  localparam ITEM_RECORD = 2'd0;
  localparam ITEM_TAIL = 2'd1;
  localparam ITEM_FRAME = 2'd2;

  localparam PHASE_RECORDS = 2'd0;
  localparam PHASE_TAIL = 2'd1;
  localparam PHASE_FRAME = 2'd2;

  wire advance;
  reg item1_valid;
  reg word_valid;
  reg item2_valid;
  reg item3_valid;
  reg descriptor_out_valid;
  reg descriptor_out_frame_end;

  // closed buffer
  reg active;
  reg ready;
  reg [6:0] count;
  reg frame_end;
  reg [19:0] rows;
  reg line_error;
  reg frame_error;
  reg [11:0] stripe_rows;

  // drain order: region Y, Cb, Cr, each from its last record down
  reg [1:0] phase;
  reg [1:0] component;
  reg [6:0] remaining;
  reg [7:0] address;
  reg [7:0] region_top;
  reg [2:0] lane;

  wire accept = close_valid & ready;
  wire issue = active & advance;
  wire issue_record = issue & (phase == PHASE_RECORDS);
  wire last_item = (phase == PHASE_FRAME) | ((phase == PHASE_TAIL) & (component == 2'd2) & ~frame_end);

  assign close_ready = ready;
  assign buffer_read = issue_record;
  assign buffer_address = address;

  // record read issued, data on buffer_data in the next cycle
  reg [1:0] item1_type;
  reg [2:0] item1_lane;
  reg item1_lane_end;
  reg item1_raw_end;

  // lanes without a record in a short segment still get a segment end
  wire [LANES-1:0] idle_lanes;

  genvar lane_index;
  generate
    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin : idle_lane
      assign idle_lanes[lane_index] = {25'd0, count} <= lane_index;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      ready <= 1'b0;
      phase <= PHASE_RECORDS;
    end else if (accept) begin
      active <= (close_count != 7'd0) | close_frame_end;
      ready <= 1'b0;
      phase <= (close_count == 7'd0) ? PHASE_FRAME : PHASE_RECORDS;
    end else if (issue) begin
      if (last_item) begin
        active <= 1'b0;
      end
      if ((phase == PHASE_RECORDS) & (remaining == 7'd1)) begin
        phase <= PHASE_TAIL;
      end else if (phase == PHASE_TAIL) begin
        phase <= (component == 2'd2) ? PHASE_FRAME : PHASE_RECORDS;
      end
    end else begin
      // a new close waits for an empty pipeline, because the buffer swap
      // changes what buffer_data shows and the items read the close fields;
      // after a frame end it also waits until the packer holds the frame
      // descriptor, which keeps the next frame's chunks behind the frame trailer
      ready <= ~active & ~item1_valid & ~word_valid & ~item2_valid & ~item3_valid & ~(descriptor_out_valid & descriptor_out_frame_end);
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      count <= close_count;
      frame_end <= close_frame_end;
      rows <= close_rows;
      line_error <= close_line_error;
      frame_error <= close_frame_error;
      stripe_rows <= close_stripe_rows;
      component <= 2'd0;
      remaining <= close_count;
      address <= close_count - 8'd1;
      region_top <= close_count - 8'd1;
      lane <= 3'd0;
    end else if (issue & (phase == PHASE_RECORDS)) begin
      remaining <= remaining - 7'd1;
      address <= address - 8'd1;
      lane <= (lane == LAST_LANE[2:0]) ? 3'd0 : lane + 3'd1;
    end else if (issue & (phase == PHASE_TAIL)) begin
      component <= component + 2'd1;
      remaining <= count;
      address <= region_top + REGION;
      region_top <= region_top + REGION;
      lane <= 3'd0;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      item1_valid <= 1'b0;
    end else if (advance) begin
      item1_valid <= issue;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      item1_type <= (phase == PHASE_RECORDS) ? ITEM_RECORD : (phase == PHASE_TAIL) ? ITEM_TAIL : ITEM_FRAME;
      item1_lane <= lane;
      item1_lane_end <= remaining <= LANES[6:0];
      item1_raw_end <= remaining == 7'd1;
    end
  end

  // record word, taken from the buffer output into a register first
  reg [1:0] word_type;
  reg [2:0] word_lane;
  reg word_lane_end;
  reg word_raw_end;
  reg [56:0] word_data;

  always @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else if (advance) begin
      word_valid <= item1_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      word_type <= item1_type;
      word_lane <= item1_lane;
      word_lane_end <= item1_lane_end;
      word_raw_end <= item1_raw_end;
      word_data <= {buffer_data[59:35], buffer_data[31:0]};
    end
  end

  wire [6:0] unused_record_bits = {buffer_data[63:60], buffer_data[34:32]};

  // record fields
  wire [2:0] level = word_data[56:54];
  wire low_band = word_data[53];
  wire bottom = word_data[52];
  wire [3:0] m_half = word_data[51:48];
  wire [3:0] m_top = word_data[47:44];
  wire [3:0] m_parent = word_data[43:40];
  wire [3:0] m_member0 = word_data[39:36];
  wire [3:0] m_member1 = word_data[35:32];
  wire sign0 = word_data[31];
  wire [14:0] magnitude0 = word_data[30:16];
  wire sign1 = word_data[15];
  wire [14:0] magnitude1 = word_data[14:0];

  wire [2:0] class_index = low_band ? 3'd5 : level - 3'd1;
  wire root = bottom & (level == 3'd5);
  wire members = (level >= 3'd2) & ~low_band;

  // truncated unary codes: two modeled bins and a run of raw ones, ended by a raw zero if v < M
  wire [1:0] tu_model_count [0:3];
  wire [1:0] tu_bins [0:3];
  wire [3:0] tu_raw_length [0:3];
  wire [3:0] tu_raw_ones [0:3];

  binarizer_unary u_unary_0 (
    .enable(bottom),
    .limit(m_parent),
    .other(m_top),
    .model_count(tu_model_count[0]),
    .values(tu_bins[0]),
    .raw_length(tu_raw_length[0]),
    .raw_ones(tu_raw_ones[0])
  );

  binarizer_unary u_unary_1 (
    .enable(bottom),
    .limit(m_parent),
    .other(m_half),
    .model_count(tu_model_count[1]),
    .values(tu_bins[1]),
    .raw_length(tu_raw_length[1]),
    .raw_ones(tu_raw_ones[1])
  );

  binarizer_unary u_unary_2 (
    .enable(members),
    .limit(m_half),
    .other(m_member0),
    .model_count(tu_model_count[2]),
    .values(tu_bins[2]),
    .raw_length(tu_raw_length[2]),
    .raw_ones(tu_raw_ones[2])
  );

  binarizer_unary u_unary_3 (
    .enable(members),
    .limit(m_half),
    .other(m_member1),
    .model_count(tu_model_count[3]),
    .values(tu_bins[3]),
    .raw_length(tu_raw_length[3]),
    .raw_ones(tu_raw_ones[3])
  );

  // coefficients: top magnitude bit modeled, lower bits and sign raw
  wire has_bits = m_half != 4'd0;
  wire [3:0] top_bit = m_half - 4'd1;
  wire nonzero0 = magnitude0 != 15'd0;
  wire nonzero1 = magnitude1 != 15'd0;
  wire msb0 = has_bits & magnitude0[top_bit];
  wire msb1 = has_bits & magnitude1[top_bit];
  wire [4:0] raw_shift = 5'd16 - {1'b0, m_half};
  wire [15:0] sign_position = 16'h8000 >> top_bit;
  wire [15:0] coefficient0 = ({magnitude0, 1'b0} << raw_shift) | ((has_bits & sign0 & nonzero0) ? sign_position : 16'd0);
  wire [15:0] coefficient1 = ({magnitude1, 1'b0} << raw_shift) | ((has_bits & sign1 & nonzero1) ? sign_position : 16'd0);
  wire [4:0] coefficient_length0 = has_bits ? {1'b0, top_bit} + {4'd0, nonzero0} : 5'd0;
  wire [4:0] coefficient_length1 = has_bits ? {1'b0, top_bit} + {4'd0, nonzero1} : 5'd0;

  // decoded record
  reg [1:0] item2_type;
  reg [2:0] item2_lane;
  reg item2_lane_end;
  reg item2_raw_end;
  reg [2:0] item2_class;
  reg item2_root;
  reg [3:0] item2_parent;
  reg [7:0] item2_model_count;
  reg [7:0] item2_bins;
  reg item2_has_bits;
  reg item2_msb0;
  reg item2_msb1;
  reg [3:0] item2_raw_length0;
  reg [3:0] item2_raw_length2;
  reg [15:0] item2_raw_ones;
  reg [15:0] item2_coefficient0;
  reg [15:0] item2_coefficient1;
  reg [4:0] item2_coefficient_length0;
  reg [4:0] item2_length_unary01;
  reg [4:0] item2_length_unary23;
  reg [5:0] item2_length_coefficients;

  always @(posedge clk) begin
    if (reset) begin
      item2_valid <= 1'b0;
    end else if (advance) begin
      item2_valid <= word_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      item2_type <= word_type;
      item2_lane <= word_lane;
      item2_lane_end <= word_lane_end;
      item2_raw_end <= word_raw_end;
      item2_class <= class_index;
      item2_root <= root;
      item2_parent <= m_parent;
      item2_model_count <= {tu_model_count[3], tu_model_count[2], tu_model_count[1], tu_model_count[0]};
      item2_bins <= {tu_bins[3], tu_bins[2], tu_bins[1], tu_bins[0]};
      item2_has_bits <= has_bits;
      item2_msb0 <= msb0;
      item2_msb1 <= msb1;
      item2_raw_length0 <= tu_raw_length[0];
      item2_raw_length2 <= tu_raw_length[2];
      item2_raw_ones <= {tu_raw_ones[3], tu_raw_ones[2], tu_raw_ones[1], tu_raw_ones[0]};
      item2_coefficient0 <= coefficient0;
      item2_coefficient1 <= coefficient1;
      item2_coefficient_length0 <= coefficient_length0;
      item2_length_unary01 <= {1'b0, tu_raw_length[0]} + {1'b0, tu_raw_length[1]};
      item2_length_unary23 <= {1'b0, tu_raw_length[2]} + {1'b0, tu_raw_length[3]};
      item2_length_coefficients <= {1'b0, coefficient_length0} + {1'b0, coefficient_length1};
    end
  end

  // raw field offsets from the first raw bit
  wire [6:0] offset_unary0 = item2_root ? 7'd4 : 7'd0;
  wire [6:0] offset_unary1 = offset_unary0 + {3'd0, item2_raw_length0};
  wire [6:0] offset_unary2 = offset_unary0 + {2'd0, item2_length_unary01};
  wire [6:0] offset_unary3 = offset_unary2 + {3'd0, item2_raw_length2};
  wire [6:0] offset_coefficient0 = offset_unary2 + {2'd0, item2_length_unary23};
  wire [6:0] offset_coefficient1 = offset_coefficient0 + {2'd0, item2_coefficient_length0};
  wire [6:0] raw_total = offset_coefficient0 + {1'd0, item2_length_coefficients};

  // offsets stage
  reg [1:0] item3_type;
  reg [2:0] item3_lane;
  reg item3_lane_end;
  reg item3_raw_end;
  reg item3_root;
  reg [3:0] item3_parent;
  reg [2:0] item3_class;
  reg [7:0] item3_model_count;
  reg [7:0] item3_bins;
  reg item3_has_bits;
  reg item3_send_lane;
  reg item3_send_raw;
  reg item3_msb0;
  reg item3_msb1;
  reg [27:0] item3_ones_start;
  reg [27:0] item3_ones_end;
  reg [15:0] item3_coefficient0;
  reg [15:0] item3_coefficient1;
  reg [6:0] item3_offset0;
  reg [6:0] item3_offset1;
  reg [6:0] item3_raw_count;

  always @(posedge clk) begin
    if (reset) begin
      item3_valid <= 1'b0;
    end else if (advance) begin
      item3_valid <= item2_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      item3_type <= item2_type;
      item3_lane <= item2_lane;
      item3_lane_end <= item2_lane_end;
      item3_raw_end <= item2_raw_end;
      item3_root <= item2_root;
      item3_parent <= item2_parent;
      item3_class <= item2_class;
      item3_model_count <= item2_model_count;
      item3_bins <= item2_bins;
      item3_has_bits <= item2_has_bits;
      item3_send_lane <= (item2_model_count != 8'd0) | item2_has_bits | item2_lane_end;
      item3_send_raw <= (raw_total != 7'd0) | item2_raw_end;
      item3_msb0 <= item2_msb0;
      item3_msb1 <= item2_msb1;
      item3_ones_start <= {offset_unary3, offset_unary2, offset_unary1, offset_unary0};
      item3_ones_end[6:0] <= offset_unary0 + {3'd0, item2_raw_ones[3:0]};
      item3_ones_end[13:7] <= offset_unary1 + {3'd0, item2_raw_ones[7:4]};
      item3_ones_end[20:14] <= offset_unary2 + {3'd0, item2_raw_ones[11:8]};
      item3_ones_end[27:21] <= offset_unary3 + {3'd0, item2_raw_ones[15:12]};
      item3_coefficient0 <= item2_coefficient0;
      item3_coefficient1 <= item2_coefficient1;
      item3_offset0 <= offset_coefficient0;
      item3_offset1 <= offset_coefficient1;
      item3_raw_count <= raw_total;
    end
  end

  // modeled bins in bin order: half codes, member codes, then the two top
  // bits; candidate i goes to the slot given by the count of bins before it
  wire [3:0] start1 = {2'd0, item3_model_count[1:0]};
  wire [3:0] start2 = start1 + {2'd0, item3_model_count[3:2]};
  wire [3:0] start3 = start2 + {2'd0, item3_model_count[5:4]};
  wire [3:0] start4 = start3 + {2'd0, item3_model_count[7:6]};
  wire [39:0] code_start = {start4 + 4'd1, start4, start3 + 4'd1, start3, start2 + 4'd1, start2, start1 + 4'd1, start1, 4'd1, 4'd0};
  wire [4:0] half_context = 5'd6 + {item3_class, 2'b00};
  wire [4:0] member_context = half_context + 5'd2;
  wire [49:0] candidate_context = {{2{2'b00, item3_class}}, member_context + 5'd1, member_context, member_context + 5'd1, member_context, half_context + 5'd1, half_context, half_context + 5'd1, half_context};
  wire [9:0] candidate_value = {item3_msb1, item3_msb0, item3_bins};
  wire [9:0] candidate_present = {item3_has_bits, item3_has_bits, item3_model_count[7], |item3_model_count[7:6], item3_model_count[5], |item3_model_count[5:4], item3_model_count[3], |item3_model_count[3:2], item3_model_count[1], |item3_model_count[1:0]};
  reg [9:0] packed_value;
  reg [49:0] packed_context;
  integer slot;
  integer candidate;

  always @(*) begin
    packed_value = 10'd0;
    packed_context = 50'd0;
    for (slot = 0; slot < 10; slot = slot + 1) begin
      for (candidate = slot; candidate < 10; candidate = candidate + 1) begin
        if (candidate_present[candidate] & (code_start[4*candidate +: 4] == slot[3:0])) begin
          packed_value[slot] = packed_value[slot] | candidate_value[candidate];
          packed_context[5*slot +: 5] = packed_context[5*slot +: 5] | candidate_context[5*candidate +: 5];
        end
      end
    end
  end

  wire [3:0] packed_count = start4 + (item3_has_bits ? 4'd2 : 4'd0);

  // raw packet: m_P of a root bottom half, runs of ones of the unary codes, coefficient fields
  reg [79:0] raw_packed;
  integer run;

  always @(*) begin
    raw_packed = {item3_root ? item3_parent : 4'd0, 76'd0};
    for (run = 0; run < 4; run = run + 1) begin
      raw_packed = raw_packed | (~({80{1'b1}} >> item3_ones_end[7*run +: 7]) & ({80{1'b1}} >> item3_ones_start[7*run +: 7]));
    end
    raw_packed = raw_packed | ({item3_coefficient0, 64'd0} >> item3_offset0);
    raw_packed = raw_packed | ({item3_coefficient1, 64'd0} >> item3_offset1);
  end

  // delivery; one packet register serves all lanes, each lane with its own valid
  reg [LANES-1:0] lane_valid;
  reg [3:0] packet_count;
  reg [9:0] packet_value;
  reg [49:0] packet_context;
  reg packet_end;

  reg raw_out_valid;
  reg [79:0] raw_out_bits;
  reg [6:0] raw_out_count;
  reg raw_out_end;

  reg [19:0] descriptor_out_rows;
  reg descriptor_out_line_error;
  reg descriptor_out_frame_error;
  reg [11:0] descriptor_out_stripe_rows;

  wire lanes_free = (lane_valid & ~bins_ready) == {LANES{1'b0}};
  wire raw_free = ~raw_out_valid | raw_ready;
  wire descriptor_free = ~descriptor_out_valid | descriptor_ready;

  wire is_record = item3_type == ITEM_RECORD;
  wire is_tail = item3_type == ITEM_TAIL;
  wire is_frame = item3_type == ITEM_FRAME;
  wire [LANES-1:0] target_lane = {{(LANES-1){1'b0}}, 1'b1} << item3_lane;
  wire [LANES-1:0] record_lanes = item3_send_lane ? target_lane : {LANES{1'b0}};
  wire [LANES-1:0] send_lanes = is_record ? record_lanes : is_tail ? idle_lanes : {LANES{1'b0}};
  wire send_packet = send_lanes != {LANES{1'b0}};
  wire send_raw = is_record & item3_send_raw;
  wire send_descriptor = is_tail | is_frame;

  wire deliverable = (~send_packet | lanes_free) & (~send_raw | raw_free) & (~send_descriptor | descriptor_free);
  assign advance = ~item3_valid | deliverable;
  wire deliver = item3_valid & deliverable;

  always @(posedge clk) begin
    if (reset) begin
      lane_valid <= {LANES{1'b0}};
    end else if (deliver & send_packet) begin
      lane_valid <= send_lanes;
    end else begin
      lane_valid <= lane_valid & ~bins_ready;
    end
  end

  always @(posedge clk) begin
    if (deliver & send_packet) begin
      packet_count <= is_record ? packed_count : 4'd0;
      packet_value <= packed_value;
      packet_context <= packed_context;
      packet_end <= is_tail | item3_lane_end;
    end
  end

  assign bins_valid = lane_valid;
  assign bins_count = {LANES{packet_count}};
  assign bins_value = {LANES{packet_value}};
  assign bins_context = {LANES{packet_context}};
  assign bins_segment_end = {LANES{packet_end}};

  always @(posedge clk) begin
    if (reset) begin
      raw_out_valid <= 1'b0;
    end else if (deliver & send_raw) begin
      raw_out_valid <= 1'b1;
    end else if (raw_ready) begin
      raw_out_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (deliver & send_raw) begin
      raw_out_bits <= raw_packed;
      raw_out_count <= item3_raw_count;
      raw_out_end <= item3_raw_end;
    end
  end

  assign raw_valid = raw_out_valid;
  assign raw_bits = raw_out_bits;
  assign raw_count = raw_out_count;
  assign raw_segment_end = raw_out_end;

  always @(posedge clk) begin
    if (reset) begin
      descriptor_out_valid <= 1'b0;
    end else if (deliver & send_descriptor) begin
      descriptor_out_valid <= 1'b1;
    end else if (descriptor_ready) begin
      descriptor_out_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (deliver & send_descriptor) begin
      descriptor_out_frame_end <= is_frame;
      descriptor_out_rows <= rows;
      descriptor_out_line_error <= line_error;
      descriptor_out_frame_error <= frame_error;
      descriptor_out_stripe_rows <= stripe_rows;
    end
  end

  assign descriptor_valid = descriptor_out_valid;
  assign descriptor_frame_end = descriptor_out_frame_end;
  assign descriptor_rows = descriptor_out_rows;
  assign descriptor_line_error = descriptor_out_line_error;
  assign descriptor_frame_error = descriptor_out_frame_error;
  assign descriptor_stripe_rows = descriptor_out_stripe_rows;

endmodule
