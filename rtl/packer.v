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
  input [1:0] descriptor_component,
  input [6:0] descriptor_records,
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
  reg grant_a;
  reg grant_b;
  reg grant_f;
  reg a_sent;

  wire [LANES-1:0] lane_grant = grant[LANES-1:0];
  wire raw_grant = grant[RAW];

  assign chunk_ready = lane_grant;

  // segment or frame descriptor
  reg descriptor_held;
  reg held_frame_end;
  reg [1:0] held_component;
  reg [6:0] held_records;
  reg [19:0] held_rows;
  reg held_line_error;
  reg held_frame_error;
  reg [11:0] held_stripe_rows;

  reg descriptor_accept;
  wire descriptor_take = descriptor_valid & descriptor_accept;
  wire descriptor_held_next = descriptor_take | (descriptor_held & ~grant_b & ~grant_f);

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
      held_component <= descriptor_component;
      held_records <= descriptor_records;
      held_rows <= descriptor_rows;
      held_line_error <= descriptor_line_error;
      held_frame_error <= descriptor_frame_error;
      held_stripe_rows <= descriptor_stripe_rows;
    end
  end

  // raw bits gathered with the oldest at the top; the top 60 bits are the next raw chunk
  reg [199:0] raw_gather;
  reg [7:0] raw_fill;
  reg raw_end_seen;
  reg raw_finished;
  reg [5:0] raw_last_bits;
  reg raw_accept;

  assign raw_ready = raw_accept;

  wire raw_pop_last = raw_end_seen & (raw_fill <= 8'd60);
  wire [7:0] fill_after_pop = ~raw_grant ? raw_fill : raw_pop_last ? 8'd0 : raw_fill - 8'd60;
  wire [199:0] gather_after_pop = raw_grant ? {raw_gather[139:0], 60'd0} : raw_gather;
  wire raw_take = raw_valid & raw_accept;
  wire [79:0] raw_mask = ~({80{1'b1}} >> raw_count);
  wire [199:0] raw_placed = {raw_bits & raw_mask, 120'd0} >> fill_after_pop;
  wire [7:0] fill_next = raw_take ? fill_after_pop + {1'b0, raw_count} : fill_after_pop;

  // segment progress
  reg [LANES-1:0] lane_done;
  reg [6*LANES-1:0] lane_last_bits;
  reg [11:0] word_count;

  // once its raw bits are out, a segment no longer holds back the next one's
  wire raw_done_now = raw_end_seen & ~raw_finished & (raw_fill == 8'd0) & ~raw_grant;
  wire end_seen_next = ~raw_done_now & (raw_end_seen | (raw_take & raw_segment_end));
  wire raw_done = raw_finished;
  wire frame_block = descriptor_held & held_frame_end;
  wire segment_complete = descriptor_held & ~held_frame_end & (&lane_done) & raw_done;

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

  reg [47:0] lane_bit_fields;
  integer lane;

  always @(*) begin
    lane_bit_fields = 48'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      lane_bit_fields[42-6*lane +: 6] = lane_last_bits[6*lane +: 6];
    end
  end

  wire [11:0] segment_words = word_count + 12'd2;
  wire [63:0] trailer_a = {4'hE, held_component, held_records, segment_words, raw_last_bits, 33'd0};
  wire [63:0] trailer_b = {4'hD, lane_bit_fields, 12'd0};
  wire [63:0] trailer_f = {4'hF, held_rows, REVISION[3:0], LANES[3:0], held_line_error, held_frame_error, held_stripe_rows, 18'd0};

  wire chunk_arrive = |grant;
  wire arrive = chunk_arrive | grant_a | grant_b | grant_f;
  wire [63:0] word = grant_f ? trailer_f : grant_a ? trailer_a : grant_b ? trailer_b : chunk_word;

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

  genvar index;
  generate
    for (index = 0; index < LANES; index = index + 1) begin : lane_state
      always @(posedge clk) begin
        if (reset | grant_b) begin
          lane_done[index] <= 1'b0;
        end else if (lane_grant[index] & chunk_last[index]) begin
          lane_done[index] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (lane_grant[index] & chunk_last[index]) begin
          lane_last_bits[6*index +: 6] <= chunk_bits[6*index +: 6];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset | grant_b) begin
      word_count <= 12'd0;
    end else if (chunk_arrive) begin
      word_count <= word_count + 12'd1;
    end
  end

  // next grant; cod_tready reaches it only through out_free
  wire out_free = ~push & ~(out_valid & ~cod_tready);
  wire word_room = ~hold_next | out_free;

  // a raw chunk completed by this cycle's packet can be granted at once, and
  // raw goes first because it carries most of the words
  wire raw_available = (fill_next >= 8'd60) | (end_seen_next & (fill_next != 8'd0));
  wire raw_eligible = raw_available & ~raw_finished & ~frame_block;
  wire [LANES-1:0] lane_eligible = chunk_valid & ~lane_grant & ~lane_done & {LANES{~frame_block & ~raw_eligible}};
  wire [LANES-1:0] lane_pick = lane_eligible & (~lane_eligible + {{(LANES-1){1'b0}}, 1'b1});
  wire [SOURCES-1:0] pick = {raw_eligible, lane_pick};

  wire trailer_turn = segment_complete & ~grant_b;
  wire pick_a = trailer_turn & ~a_sent & word_room;
  wire pick_b = trailer_turn & a_sent & word_room;
  wire pick_f = frame_block & ~grant_f & out_free;
  wire [SOURCES-1:0] grant_next = word_room ? pick : {SOURCES{1'b0}};

  always @(posedge clk) begin
    if (reset) begin
      grant <= {SOURCES{1'b0}};
      grant_a <= 1'b0;
      grant_b <= 1'b0;
      grant_f <= 1'b0;
      a_sent <= 1'b0;
    end else begin
      grant <= grant_next;
      grant_a <= pick_a;
      grant_b <= pick_b;
      grant_f <= pick_f;
      if (grant_b) begin
        a_sent <= 1'b0;
      end else if (pick_a) begin
        a_sent <= 1'b1;
      end
    end
  end

  // raw gathering; bits below the fill level stay zero, which pads the last chunk
  always @(posedge clk) begin
    if (reset) begin
      raw_gather <= 200'd0;
      raw_fill <= 8'd0;
      raw_end_seen <= 1'b0;
      raw_finished <= 1'b0;
      raw_accept <= 1'b0;
    end else begin
      if (raw_grant | raw_take) begin
        raw_gather <= raw_take ? gather_after_pop | raw_placed : gather_after_pop;
      end
      raw_fill <= fill_next;
      raw_end_seen <= end_seen_next;
      if (grant_b) begin
        raw_finished <= 1'b0;
      end else if (raw_done_now) begin
        raw_finished <= 1'b1;
      end
      // taken next cycle only if the bits then land behind at most 119 others
      raw_accept <= ~end_seen_next & ((fill_next < 8'd120) | (grant_next[RAW] & (fill_next < 8'd180)));
    end
  end

  always @(posedge clk) begin
    if (reset | grant_b) begin
      raw_last_bits <= 6'd0;
    end else if (raw_grant) begin
      raw_last_bits <= raw_pop_last ? raw_fill[5:0] : 6'd60;
    end
  end

  assign clock_enable = (|(chunk_valid & ~lane_done)) | raw_valid | descriptor_valid | descriptor_held | (raw_fill != 8'd0) | raw_end_seen | (|grant) | grant_a | grant_b | grant_f | out_valid | done_pulse;

endmodule
