module tree_walk (
  input clk,
  input reset,
  input [2:0] l1_valid,
  output [2:0] l1_ready,
  input [2:0] l1_high_row,
  input [2:0] l1_row_odd,
  input [26:0] l1_column,
  input [47:0] l1_coef0,
  input [47:0] l1_coef1,
  input [2:0] l1_cascade,
  input [2:0] l1_frame_end,
  input [2:0] l25_valid,
  output [2:0] l25_ready,
  input [2:0] l25_empty,
  input [8:0] l25_level,
  input [2:0] l25_high_row,
  input [2:0] l25_row_odd,
  input [26:0] l25_column,
  input [47:0] l25_coef0,
  input [47:0] l25_coef1,
  input [2:0] l25_cascade_end,
  input [2:0] l25_flush_end,
  input [19:0] frame_rows,
  input frame_line_error,
  input frame_frame_error,
  input [11:0] frame_stripe_rows,
  output record_valid,
  input record_take,
  output record_token,
  output [2:0] record_level,
  output [1:0] record_band,
  output record_bottom,
  output [7:0] record_column,
  output [47:0] record_member0,
  output [47:0] record_member1,
  input info_release,
  output [19:0] info_rows,
  output info_line_error,
  output info_frame_error,
  output [11:0] info_stripe_rows
);

  localparam MODE_LEVEL1 = 2'd0;
  localparam MODE_CASCADE = 2'd1;
  localparam MODE_FLUSH = 2'd2;

  localparam BAND_HL = 2'd0;
  localparam BAND_LH = 2'd1;
  localparam BAND_HH = 2'd2;
  localparam BAND_LL = 2'd3;

  function [15:0] sign_magnitude;
    input [15:0] value;
    begin
      if (value[15])
        sign_magnitude = {1'b1, (~value[14:0]) + 15'd1};
      else
        sign_magnitude = value;
    end
  endfunction

  // the components run in lockstep, so control fields are taken from component 0
  // verilator lint_off UNUSEDSIGNAL
  wire unused_fields = ^{l1_high_row[2:1], l1_row_odd[2:1], l1_column[26:9], l1_cascade[2:1],
                         l1_frame_end[2:1], l25_empty[2:1], l25_level[8:3], l25_high_row[2:1],
                         l25_row_odd[2:1], l25_column[26:9], l25_cascade_end[2:1], l25_flush_end[2:1]};
  // verilator lint_on UNUSEDSIGNAL

  reg [1:0] mode;

  // level-1 input registers
  reg [2:0] l1_full;
  reg [2:0] l1_ready_q;
  reg l1_high;
  reg l1_odd;
  reg [8:0] l1_pair;
  reg l1_cascade_q;
  reg l1_token;
  reg [47:0] l1_first;
  reg [47:0] l1_second;

  // level-1 event queue behind the input registers, one per component
  // five slots hold the events that pile up while the walk waits for the
  // deepest cascades at a row end, so lift_l1 never stalls the pixel port
  localparam EVENT_SLOTS = 5;
  localparam integer LAST_SLOT_INDEX = EVENT_SLOTS - 1;
  localparam [2:0] LAST_SLOT = LAST_SLOT_INDEX[2:0];
  localparam [3:0] SLOT_STRIDE = EVENT_SLOTS[3:0];
  reg [8:0] event_count;
  reg [8:0] event_write;
  reg [8:0] event_read;
  reg [12:0] event_control [0:EVENT_SLOTS-1];
  reg [31:0] event_coefs [0:3*EVENT_SLOTS-1];

  // queue slot of a component's event
  function [3:0] event_slot;
    input [1:0] component;
    input [2:0] pointer;
    begin
      event_slot = {2'b00, component} * SLOT_STRIDE + {1'b0, pointer};
    end
  endfunction

  // level 2..5 input registers
  reg [2:0] l25_full;
  reg [2:0] l25_ready_q;
  reg l25_empty_q;
  reg [2:0] l25_level_q;
  reg l25_high;
  reg l25_odd;
  reg [8:0] l25_pair;
  reg l25_cascade_end_q;
  reg l25_flush_end_q;
  reg [47:0] l25_first;
  reg [47:0] l25_second;

  // even members per level and component, [(level-1)*48 + c*16 +: 16]
  reg [239:0] hold_first;
  reg [239:0] hold_second;

  reg record_valid_q;
  reg second_q;
  reg record_token_q;
  reg [2:0] record_level_q;
  reg [1:0] record_band_q;
  reg record_bottom_q;
  reg [7:0] record_column_q;
  reg [47:0] record_member0_q;
  reg [47:0] record_member1_q;

  reg info_busy;
  reg [19:0] info_rows_q;
  reg info_line_error_q;
  reg info_frame_error_q;
  reg [11:0] info_stripe_rows_q;

  // current entry
  wire source_l1 = mode == MODE_LEVEL1;
  wire entry_full = source_l1 ? &l1_full : &l25_full;
  wire [2:0] level = source_l1 ? 3'd1 : l25_level_q;
  wire high = source_l1 ? l1_high : l25_high;
  wire odd = source_l1 ? l1_odd : l25_odd;
  wire [8:0] pair = source_l1 ? l1_pair : l25_pair;
  wire empty = source_l1 ? 1'b0 : l25_empty_q;
  wire token = source_l1 & l1_token;
  wire flush_end = ~source_l1 & l25_flush_end_q;
  wire [47:0] first = source_l1 ? l1_first : l25_first;
  wire [47:0] second = source_l1 ? l1_second : l25_second;

  wire has_pair = ~empty & ~token & ~flush_end;
  wire odd_pair = has_pair & pair[0];
  wire two_records = odd_pair & (high | (level == 3'd5));
  wire makes_token = flush_end & (mode == MODE_FLUSH);
  wire needs_slot = odd_pair | makes_token;
  wire record_free = ~record_valid_q | record_take;
  wire step = entry_full & (~needs_slot | record_free) & ~(token & info_busy);
  wire consume = step & (~two_records | second_q);
  wire load_record = step & needs_slot;

  // member selection
  reg [47:0] held;
  always @(*) begin
    case (level)
      3'd1: held = second_q ? hold_second[47:0] : hold_first[47:0];
      3'd2: held = second_q ? hold_second[95:48] : hold_first[95:48];
      3'd3: held = second_q ? hold_second[143:96] : hold_first[143:96];
      3'd4: held = second_q ? hold_second[191:144] : hold_first[191:144];
      3'd5: held = second_q ? hold_second[239:192] : hold_first[239:192];
      default: held = 48'd0;
    endcase
  end

  wire [47:0] current = second_q ? second : first;

  reg [1:0] band;
  always @(*) begin
    if (high)
      band = second_q ? BAND_HH : BAND_LH;
    else
      band = second_q ? BAND_LL : BAND_HL;
  end

  // an event goes straight to the input register when that and the queue are
  // empty, and to the queue otherwise. The register refills from the queue in
  // the cycle after the walk takes it, which keeps consume off the queue.
  wire l1_pop = consume & source_l1;
  wire [2:0] l1_push = l1_valid & l1_ready_q;
  reg [2:0] queued;
  reg [2:0] enqueue;
  reg [2:0] dequeue;
  reg [2:0] l1_full_next;
  reg [2:0] l1_ready_next;
  reg [8:0] event_count_next;

  always @(*) begin : event_queue
    integer c;
    for (c = 0; c < 3; c = c + 1) begin
      queued[c] = event_count[c*3 +: 3] != 3'd0;
      enqueue[c] = l1_push[c] & (l1_full[c] | queued[c]);
      dequeue[c] = ~l1_full[c] & queued[c];
      l1_full_next[c] = (l1_full[c] & ~l1_pop) | dequeue[c] | (l1_push[c] & ~enqueue[c]);
      event_count_next[c*3 +: 3] = event_count[c*3 +: 3] + {2'd0, enqueue[c]} - {2'd0, dequeue[c]};
      l1_ready_next[c] = event_count_next[c*3 +: 3] != EVENT_SLOTS;
    end
  end

  wire [2:0] l25_full_next = (l25_full & ~{3{consume & ~source_l1}}) | (l25_valid & l25_ready_q);

  // input registers
  always @(posedge clk) begin : pointers
    integer c;
    if (reset) begin
      l1_full <= 3'd0;
      l1_ready_q <= 3'd0;
      event_count <= 9'd0;
      event_write <= 9'd0;
      event_read <= 9'd0;
      l25_full <= 3'd0;
      l25_ready_q <= 3'd0;
    end else begin
      l1_full <= l1_full_next;
      l1_ready_q <= l1_ready_next;
      event_count <= event_count_next;
      for (c = 0; c < 3; c = c + 1) begin
        if (enqueue[c])
          event_write[c*3 +: 3] <= (event_write[c*3 +: 3] == LAST_SLOT) ? 3'd0 : event_write[c*3 +: 3] + 3'd1;
        if (dequeue[c])
          event_read[c*3 +: 3] <= (event_read[c*3 +: 3] == LAST_SLOT) ? 3'd0 : event_read[c*3 +: 3] + 3'd1;
      end
      l25_full <= l25_full_next;
      l25_ready_q <= ~l25_full_next;
    end
  end

  always @(posedge clk) begin : capture
    integer c;
    for (c = 0; c < 3; c = c + 1) begin
      if (enqueue[c])
        event_coefs[event_slot(c[1:0], event_write[c*3 +: 3])] <= {l1_coef1[c*16 +: 16], l1_coef0[c*16 +: 16]};
      if (~l1_full[c]) begin
        if (queued[c]) begin
          l1_first[c*16 +: 16] <= event_coefs[event_slot(c[1:0], event_read[c*3 +: 3])][15:0];
          l1_second[c*16 +: 16] <= event_coefs[event_slot(c[1:0], event_read[c*3 +: 3])][31:16];
        end else begin
          l1_first[c*16 +: 16] <= l1_coef0[c*16 +: 16];
          l1_second[c*16 +: 16] <= l1_coef1[c*16 +: 16];
        end
      end
      if (l25_valid[c] && l25_ready_q[c]) begin
        l25_first[c*16 +: 16] <= l25_coef0[c*16 +: 16];
        l25_second[c*16 +: 16] <= l25_coef1[c*16 +: 16];
      end
    end
    if (enqueue[0])
      event_control[event_write[2:0]] <= {l1_high_row[0], l1_row_odd[0], l1_column[8:0], l1_cascade[0], l1_frame_end[0]};
    if (~l1_full[0]) begin
      if (queued[0])
        {l1_high, l1_odd, l1_pair, l1_cascade_q, l1_token} <= event_control[event_read[2:0]];
      else
        {l1_high, l1_odd, l1_pair, l1_cascade_q, l1_token} <= {l1_high_row[0], l1_row_odd[0], l1_column[8:0], l1_cascade[0], l1_frame_end[0]};
    end
    if (l25_valid[0] && l25_ready_q[0]) begin
      l25_empty_q <= l25_empty[0];
      l25_level_q <= l25_level[2:0];
      l25_high <= l25_high_row[0];
      l25_odd <= l25_row_odd[0];
      l25_pair <= l25_column[8:0];
      l25_cascade_end_q <= l25_cascade_end[0];
      l25_flush_end_q <= l25_flush_end[0];
    end
  end

  // walk order: a level-1 event, its cascade items, then the flush items
  always @(posedge clk) begin
    if (reset) begin
      mode <= MODE_LEVEL1;
      second_q <= 1'b0;
    end else if (step) begin
      second_q <= ~consume;
      if (consume) begin
        case (mode)
          MODE_LEVEL1: begin
            if (token)
              mode <= MODE_FLUSH;
            else if (l1_cascade_q)
              mode <= MODE_CASCADE;
          end
          MODE_CASCADE: begin
            if (l25_cascade_end_q)
              mode <= MODE_LEVEL1;
          end
          default: begin
            if (flush_end)
              mode <= MODE_LEVEL1;
          end
        endcase
      end
    end
  end

  // even members
  always @(posedge clk) begin
    if (consume && has_pair && !pair[0]) begin
      case (level)
        3'd1: begin
          hold_first[47:0] <= first;
          hold_second[47:0] <= second;
        end
        3'd2: begin
          hold_first[95:48] <= first;
          hold_second[95:48] <= second;
        end
        3'd3: begin
          hold_first[143:96] <= first;
          hold_second[143:96] <= second;
        end
        3'd4: begin
          hold_first[191:144] <= first;
          hold_second[191:144] <= second;
        end
        3'd5: begin
          hold_first[239:192] <= first;
          hold_second[239:192] <= second;
        end
        default: begin
        end
      endcase
    end
  end

  // record register
  always @(posedge clk) begin
    if (reset)
      record_valid_q <= 1'b0;
    else if (load_record)
      record_valid_q <= 1'b1;
    else if (record_take)
      record_valid_q <= 1'b0;
  end

  always @(posedge clk) begin : load
    integer c;
    if (load_record) begin
      record_token_q <= makes_token;
      record_level_q <= level;
      record_band_q <= band;
      record_bottom_q <= odd;
      record_column_q <= pair[8:1];
      for (c = 0; c < 3; c = c + 1) begin
        record_member0_q[c*16 +: 16] <= sign_magnitude(held[c*16 +: 16]);
        record_member1_q[c*16 +: 16] <= sign_magnitude(current[c*16 +: 16]);
      end
    end
  end

  // Frame trailer fields, taken with the level-1 frame end. They are held
  // until that frame's last hand-over, so a second frame end waits.
  always @(posedge clk) begin
    if (reset)
      info_busy <= 1'b0;
    else if (consume && token)
      info_busy <= 1'b1;
    else if (info_release)
      info_busy <= 1'b0;
  end

  always @(posedge clk) begin
    if (reset) begin
      info_rows_q <= 20'd0;
      info_line_error_q <= 1'b0;
      info_frame_error_q <= 1'b0;
      info_stripe_rows_q <= 12'd0;
    end else if (consume && token) begin
      info_rows_q <= frame_rows;
      info_line_error_q <= frame_line_error;
      info_frame_error_q <= frame_frame_error;
      info_stripe_rows_q <= frame_stripe_rows;
    end
  end

  assign l1_ready = l1_ready_q;
  assign l25_ready = l25_ready_q;
  assign record_valid = record_valid_q;
  assign record_token = record_token_q;
  assign record_level = record_level_q;
  assign record_band = record_band_q;
  assign record_bottom = record_bottom_q;
  assign record_column = record_column_q;
  assign record_member0 = record_member0_q;
  assign record_member1 = record_member1_q;
  assign info_rows = info_rows_q;
  assign info_line_error = info_line_error_q;
  assign info_frame_error = info_frame_error_q;
  assign info_stripe_rows = info_stripe_rows_q;

endmodule
