module packer #(
  parameter LANES = 6,
  parameter REVISION = 0
) (
  input clk,
  input reset,
  output clock_enable,
  input [LANES-1:0] chunk_valid,
  output [LANES-1:0] chunk_ready,
  input [LANES*60-1:0] chunk_data,
  input [LANES-1:0] chunk_last,
  input [LANES*6-1:0] chunk_bits,
  input raw_valid,
  output raw_ready,
  input [79:0] raw_bits,
  input [6:0] raw_count,
  input raw_segment_end,
  input descriptor_valid,
  output descriptor_ready,
  input descriptor_frame_end,
  input [19:0] descriptor_rows,
  input descriptor_line_error,
  input descriptor_frame_error,
  input [11:0] descriptor_stripe_rows,
  output [127:0] cod_tdata,
  output [15:0] cod_tkeep,
  output cod_tlast,
  output cod_tvalid,
  input cod_tready,
  output frame_done_pulse
);

  // source index: lanes 0 .. LANES-1, then the raw stream
  localparam SOURCES = LANES + 1;
  localparam RAW = LANES;

  // one word is granted per cycle and transfers in the next
  reg [SOURCES-1:0] grant;
  reg grant_side;
  reg grant_f;

  wire [LANES-1:0] lane_grant = grant[LANES-1:0];
  wire raw_grant = grant[RAW];

  // one stream end per cycle is taken for the side stream, in the next cycle
  reg [SOURCES-1:0] take;

  wire [LANES-1:0] lane_take = take[LANES-1:0];
  wire raw_take_end = take[RAW];

  // a lane whose last chunk already went out as a word only gives its count
  reg [LANES-1:0] lane_full_end;

  assign chunk_ready = lane_grant | (lane_take & ~lane_full_end);

  // segment or frame descriptor; a segment's is released when its raw end is taken
  reg descriptor_held;
  reg held_frame_end;
  reg [19:0] held_rows;
  reg held_line_error;
  reg held_frame_error;
  reg [11:0] held_stripe_rows;

  reg descriptor_accept;
  wire descriptor_take = descriptor_valid & descriptor_accept;
  wire descriptor_held_next = descriptor_take | (descriptor_held & ~raw_take_end & ~grant_f);

  assign descriptor_ready = descriptor_accept;

  always @(posedge clk) begin
    if (reset) begin
      descriptor_held <= 1'b0;
      descriptor_accept <= 1'b0;
    end else begin
      descriptor_held <= descriptor_held_next;
      descriptor_accept <= ~descriptor_held_next;
    end
  end

  always @(posedge clk) begin
    if (descriptor_take) begin
      held_frame_end <= descriptor_frame_end;
      held_rows <= descriptor_rows;
      held_line_error <= descriptor_line_error;
      held_frame_error <= descriptor_frame_error;
      held_stripe_rows <= descriptor_stripe_rows;
    end
  end

  wire frame_block = descriptor_held & held_frame_end;
  wire segment_held = descriptor_held & ~held_frame_end;

  // raw bits gathered with the oldest at the top; the top 60 bits are the next raw chunk
  reg [199:0] raw_gather;
  reg [7:0] raw_fill;
  reg raw_end_seen;
  reg raw_accept;

  // totals count the bits of a stream's chunk words in the segment, plus one,
  // so that adding the tail gives the value the length code writes; 14 bits
  // hold 85 records of at most 127 raw bits
  reg [13:0] raw_total;

  assign raw_ready = raw_accept;

  wire [7:0] fill_after_pop = raw_grant ? raw_fill - 8'd60 : raw_fill;
  wire [199:0] gather_after_pop = raw_grant ? {raw_gather[139:0], 60'd0} : raw_gather;
  wire raw_take = raw_valid & raw_accept;
  wire [79:0] raw_mask = ~({80{1'b1}} >> raw_count);
  wire [199:0] raw_placed = {raw_bits & raw_mask, 120'd0} >> fill_after_pop;
  wire [7:0] fill_next = raw_take ? fill_after_pop + {1'b0, raw_count} : fill_after_pop;

  // the tail of an ended raw stream moves aside, so the next segment's raw bits can come in
  reg raw_tail_valid;
  reg [59:0] raw_tail;
  reg [5:0] raw_tail_bits;
  reg [13:2] raw_tail_total_high;

  // a raw total is one more than a multiple of 60, so its two low bits are always 01; they are
  // stated here, because synthesis would take them as constants before the first tail is loaded
  wire [13:0] raw_tail_total = {raw_tail_total_high, 2'b01};

  wire raw_tail_move = raw_end_seen & (raw_fill < 8'd60) & ~raw_tail_valid;
  wire end_seen_next = ~raw_tail_move & (raw_end_seen | (raw_take & raw_segment_end));

  // lane state
  reg [14*LANES-1:0] lane_total;

  wire [LANES-1:0] bits_full;
  wire [LANES-1:0] lane_end_partial;

  genvar index;
  generate
    for (index = 0; index < LANES; index = index + 1) begin : lane_state
      assign bits_full[index] = chunk_bits[6*index +: 6] == 6'd60;
      assign lane_end_partial[index] = chunk_valid[index] & chunk_last[index] & ~bits_full[index] & ~lane_full_end[index];

      always @(posedge clk) begin
        if (reset | lane_take[index]) begin
          lane_total[14*index +: 14] <= 14'd1;
        end else if (lane_grant[index]) begin
          lane_total[14*index +: 14] <= lane_total[14*index +: 14] + 14'd60;
        end
      end

      // a last chunk with 60 valid bits goes out as a word and leaves no tail
      always @(posedge clk) begin
        if (reset | lane_take[index]) begin
          lane_full_end[index] <= 1'b0;
        end else if (lane_grant[index] & chunk_last[index]) begin
          lane_full_end[index] <= 1'b1;
        end
      end
    end
  endgenerate

  // stream end taken this cycle: length code value, tail and tail length
  reg [13:0] end_total;
  reg [59:0] end_tail;
  reg [5:0] end_tail_bits;
  integer lane;

  always @(*) begin
    end_total = raw_take_end ? raw_tail_total : 14'd0;
    end_tail = raw_take_end ? raw_tail : 60'd0;
    end_tail_bits = raw_take_end ? raw_tail_bits : 6'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (lane_take[lane]) begin
        end_total = end_total | lane_total[14*lane +: 14];
      end
      if (lane_take[lane] & ~lane_full_end[lane]) begin
        end_tail = end_tail | chunk_data[60*lane +: 60];
        end_tail_bits = end_tail_bits | chunk_bits[6*lane +: 6];
      end
    end
  end

  // side stream pipeline: stream end, then the length code joined to the tail
  reg end_valid;
  reg [13:0] end_value;
  reg [59:0] end_tail_held;
  reg [5:0] end_tail_bits_held;

  reg piece_valid;
  reg [86:0] piece_data;
  reg [6:0] piece_length;

  wire side_room;
  wire piece_free = ~piece_valid | side_room;
  wire end_move = end_valid & piece_free;
  wire take_any = |take;
  wire end_valid_next = take_any | (end_valid & ~piece_free);

  always @(posedge clk) begin
    if (reset) begin
      end_valid <= 1'b0;
      piece_valid <= 1'b0;
    end else begin
      end_valid <= end_valid_next;
      if (end_move) begin
        piece_valid <= 1'b1;
      end else if (side_room) begin
        piece_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (take_any) begin
      end_value <= end_total + {8'd0, end_tail_bits};
      end_tail_held <= end_tail;
      end_tail_bits_held <= end_tail_bits;
    end
  end

  // Exp-Golomb order 0: the value n + 1 written in 2L - 1 bits, L its bit length
  reg [3:0] value_length;
  integer position;

  always @(*) begin
    value_length = 4'd1;
    for (position = 1; position < 14; position = position + 1) begin
      if (end_value[position]) begin
        value_length = position[3:0] + 4'd1;
      end
    end
  end

  wire [4:0] code_shift = 5'd29 - {value_length, 1'b0};
  wire [86:0] code_and_tail = {14'd0, end_value, end_tail_held[59:1]} << code_shift;
  wire [6:0] code_length = {2'd0, value_length, 1'b0} - 7'd1;

  always @(posedge clk) begin
    if (end_move) begin
      piece_data <= code_and_tail;
      piece_length <= code_length + {1'b0, end_tail_bits_held};
    end
  end

  // side bits gathered like the raw bits; the last side chunk of a frame is padded
  reg [159:0] side_gather;
  reg [7:0] side_fill;

  wire [7:0] side_after_pop = ~grant_side ? side_fill : (side_fill > 8'd60) ? side_fill - 8'd60 : 8'd0;
  wire [159:0] side_gather_after_pop = grant_side ? {side_gather[99:0], 60'd0} : side_gather;
  assign side_room = side_after_pop <= 8'd73;
  wire side_append = piece_valid & side_room;
  wire [159:0] side_placed = {piece_data, 73'd0} >> side_after_pop;
  wire [7:0] side_fill_next = side_append ? side_after_pop + {1'b0, piece_length} : side_after_pop;

  always @(posedge clk) begin
    if (reset) begin
      side_gather <= 160'd0;
      side_fill <= 8'd0;
    end else begin
      if (grant_side | side_append) begin
        side_gather <= side_append ? side_gather_after_pop | side_placed : side_gather_after_pop;
      end
      side_fill <= side_fill_next;
    end
  end

  // the arriving word
  reg [63:0] chunk_word;
  integer source;

  always @(*) begin
    chunk_word = {4'd8, raw_gather[199:140]};
    for (source = 0; source < LANES; source = source + 1) begin
      if (lane_grant[source]) begin
        chunk_word = {source[3:0], chunk_data[60*source +: 60]};
      end
    end
  end

  wire [63:0] side_word = {4'd9, side_gather[159:100]};
  wire [63:0] trailer_f = {4'hF, held_rows, REVISION[3:0], LANES[3:0], held_line_error, held_frame_error, held_stripe_rows, 18'd0};

  wire arrive = (|grant) | grant_side | grant_f;
  wire [63:0] word = grant_f ? trailer_f : grant_side ? side_word : chunk_word;

  // two words a beat; the frame trailer closes its beat
  reg hold_valid;
  reg [63:0] hold_word;
  reg out_valid;
  reg [127:0] out_data;
  reg out_half;
  reg out_last;
  reg done_pulse;

  wire push = grant_f | (arrive & hold_valid);
  wire hold_next = ~grant_f & (hold_valid ^ arrive);
  wire drain = out_valid & cod_tready;

  always @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      out_valid <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      hold_valid <= hold_next;
      out_valid <= push | (out_valid & ~cod_tready);
      done_pulse <= drain & out_last;
    end
  end

  always @(posedge clk) begin
    if (arrive & ~hold_valid & ~grant_f) begin
      hold_word <= word;
    end
    if (push) begin
      out_data <= hold_valid ? {word, hold_word} : {64'd0, word};
    end
  end

  // tkeep and tlast are reset too, so the port never shows an unknown beat shape
  always @(posedge clk) begin
    if (reset) begin
      out_half <= 1'b0;
      out_last <= 1'b0;
    end else if (push) begin
      out_half <= ~hold_valid;
      out_last <= grant_f;
    end
  end

  assign cod_tdata = out_data;
  assign cod_tkeep = out_half ? 16'h00FF : 16'hFFFF;
  assign cod_tlast = out_last;
  assign cod_tvalid = out_valid;
  assign frame_done_pulse = done_pulse;

  // next grant; cod_tready reaches it only through out_free
  wire out_free = ~push & ~(out_valid & ~cod_tready);
  wire word_room = ~hold_next | out_free;

  // at a frame end the side stream is flushed once the last tails are in
  wire side_flush = frame_block & ~take_any & ~end_valid & ~piece_valid;
  wire side_eligible = (side_fill_next >= 8'd60) | (side_flush & (side_fill_next != 8'd0));

  // side chunks first, then raw, which carries most of the words; a raw
  // chunk completed by this cycle's packet can be granted at once
  wire raw_eligible = (fill_next >= 8'd60) & ~frame_block & ~side_eligible;
  wire [LANES-1:0] lane_eligible = chunk_valid & (~chunk_last | bits_full) & ~lane_grant & ~lane_full_end & {LANES{~frame_block & ~side_eligible & ~raw_eligible}};
  wire [LANES-1:0] lane_pick = lane_eligible & (~lane_eligible + {{(LANES-1){1'b0}}, 1'b1});
  wire [SOURCES-1:0] pick = {raw_eligible, lane_pick};

  wire pick_side = side_eligible & word_room;
  wire pick_f = side_flush & ~side_eligible & ~grant_f & out_free;
  wire [SOURCES-1:0] grant_next = word_room ? pick : {SOURCES{1'b0}};

  always @(posedge clk) begin
    if (reset) begin
      grant <= {SOURCES{1'b0}};
      grant_side <= 1'b0;
      grant_f <= 1'b0;
    end else begin
      grant <= grant_next;
      grant_side <= pick_side;
      grant_f <= pick_f;
    end
  end

  // stream ends go to the side stream in turn, lanes first and raw last; a
  // lane waiting for its turn is held
  reg [SOURCES-1:0] turn;

  wire end_free = ~end_valid_next & ~frame_block;
  wire [SOURCES-1:0] end_ready = {raw_tail_valid & segment_held, lane_end_partial | lane_full_end};
  wire [SOURCES-1:0] take_next = turn & end_ready & {SOURCES{end_free}};

  always @(posedge clk) begin
    if (reset) begin
      take <= {SOURCES{1'b0}};
      turn <= {{(SOURCES-1){1'b0}}, 1'b1};
    end else begin
      take <= take_next;
      if (|take_next) begin
        turn <= {turn[SOURCES-2:0], turn[SOURCES-1]};
      end
    end
  end

  // raw gathering; bits below the fill level stay zero, which pads every chunk
  always @(posedge clk) begin
    if (reset) begin
      raw_gather <= 200'd0;
      raw_fill <= 8'd0;
      raw_end_seen <= 1'b0;
      raw_total <= 14'd1;
      raw_accept <= 1'b0;
    end else begin
      if (raw_tail_move) begin
        raw_gather <= 200'd0;
        raw_fill <= 8'd0;
        raw_total <= 14'd1;
      end else begin
        if (raw_grant | raw_take) begin
          raw_gather <= raw_take ? gather_after_pop | raw_placed : gather_after_pop;
        end
        raw_fill <= fill_next;
        if (raw_grant) begin
          raw_total <= raw_total + 14'd60;
        end
      end
      raw_end_seen <= end_seen_next;
      // taken next cycle only if the bits then land behind at most 119 others
      raw_accept <= ~end_seen_next & ((fill_next < 8'd120) | (grant_next[RAW] & (fill_next < 8'd180)));
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      raw_tail_valid <= 1'b0;
    end else if (raw_tail_move) begin
      raw_tail_valid <= 1'b1;
    end else if (raw_take_end) begin
      raw_tail_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (raw_tail_move) begin
      raw_tail <= raw_gather[199:140];
      raw_tail_bits <= raw_fill[5:0];
      raw_tail_total_high <= raw_total[13:2];
    end
  end

  assign clock_enable = (|chunk_valid) | (|lane_full_end) | raw_valid | descriptor_valid | descriptor_held | (raw_fill != 8'd0) | raw_end_seen | raw_tail_valid | (|grant) | grant_side | grant_f | take_any | end_valid | piece_valid | (side_fill >= 8'd60) | out_valid | done_pulse;

endmodule
