module coder_bits (
  input clk,
  input reset,
  input op_valid,
  output op_space,
  input [8:0] op_add,
  input [2:0] op_shift,
  input op_final,
  output busy,
  output chunk_valid,
  input chunk_ready,
  output [59:0] chunk_data,
  output chunk_last,
  output [5:0] chunk_bits
);

  // two-entry queue from the modeling stage; space is registered so that
  // the modeling stage never waits on the stages below
  reg [1:0] queue_count;
  reg [12:0] queue_head;
  reg [12:0] queue_tail;
  reg space;

  wire [12:0] queue_in = {op_final, op_shift, op_add};
  wire head_valid = queue_count != 2'd0;
  wire head_final = queue_head[12];
  wire [2:0] head_shift = queue_head[11:9];
  wire [8:0] head_add = queue_head[8:0];

  wire low_take;
  wire pop = head_valid & low_take;
  wire push = op_valid;

  reg [1:0] queue_count_next;

  always @(*) begin
    queue_count_next = queue_count;
    if (push & ~pop) begin
      queue_count_next = queue_count + 2'd1;
    end else if (pop & ~push) begin
      queue_count_next = queue_count - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
      space <= 1'b1;
    end else begin
      queue_count <= queue_count_next;
      space <= queue_count_next != 2'd2;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      if (push & (queue_count == 2'd1)) begin
        queue_head <= queue_in;
      end else begin
        queue_head <= queue_tail;
      end
      if (push & (queue_count == 2'd2)) begin
        queue_tail <= queue_in;
      end
    end else if (push) begin
      if (queue_count == 2'd0) begin
        queue_head <= queue_in;
      end else begin
        queue_tail <= queue_in;
      end
    end
  end

  assign op_space = space;

  // low register: the digits leaving it go on to carry resolution
  reg [8:0] low;
  reg token_valid;
  reg token_carry;
  reg [2:0] token_count;
  reg [6:0] token_digits;
  reg token_final;
  reg token_empty;
  reg coded;

  wire token_take;
  assign low_take = ~token_valid | token_take;

  wire [9:0] sum = {1'b0, low} + {1'b0, head_add};
  wire [8:0] low_shifted = sum[8:0] << head_shift;

  always @(posedge clk) begin
    if (reset) begin
      low <= 9'd0;
      token_valid <= 1'b0;
    end else if (pop) begin
      low <= head_final ? 9'd0 : low_shifted;
      token_valid <= 1'b1;
    end else if (token_take) begin
      token_valid <= 1'b0;
    end
  end

  // a segment without bins ends without bits
  always @(posedge clk) begin
    if (reset) begin
      coded <= 1'b0;
    end else if (pop) begin
      coded <= ~head_final;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      token_carry <= sum[9];
      token_count <= head_shift;
      token_digits <= sum[8:2];
      token_final <= head_final;
      token_empty <= ~coded;
    end
  end

  // carry resolution: a pending digit followed by pending_count copies of its
  // complement, the digit turning to 1 and the copies to 0 on a carry
  reg pending_digit;
  reg [10:0] pending_count;
  reg first;

  reg emit_valid;
  reg emit_head;
  reg emit_head_bit;
  reg [10:0] emit_run;
  reg [3:0] emit_literal_count;
  reg [8:0] emit_literals;
  reg emit_last;

  wire emit_take;
  assign token_take = token_valid & (~emit_valid | emit_take);

  wire digit = pending_digit | token_carry;

  reg [6:0] digit_mask;
  reg [2:0] last_zero;
  reg any_zero;
  integer position;

  always @(*) begin
    digit_mask = 7'h7F << (3'd7 - token_count);
    last_zero = 3'd0;
    any_zero = 1'b0;
    for (position = 1; position <= 7; position = position + 1) begin
      if ((position <= token_count) & ~token_digits[7-position]) begin
        last_zero = position[2:0];
        any_zero = 1'b1;
      end
    end
  end

  reg emission;
  reg [3:0] literal_count;
  reg [8:0] literals;
  reg digit_after;
  reg [10:0] count_after;

  always @(*) begin
    emission = 1'b0;
    literal_count = 4'd0;
    literals = 9'd0;
    digit_after = digit;
    count_after = pending_count;
    if (token_final) begin
      // termination adds 255: the carry settles the pending digits and sum
      // bit 8 is the one bit that follows them
      emission = 1'b1;
      literal_count = {3'd0, ~token_empty};
      literals = {token_digits[6], 8'd0};
      digit_after = 1'b0;
      count_after = 11'd0;
    end else if (token_count == 3'd0) begin
      digit_after = digit;
    end else if (any_zero) begin
      emission = 1'b1;
      literal_count = {1'b0, last_zero} - 4'd1;
      literals = {token_digits & (7'h7F << (4'd8 - {1'b0, last_zero})), 2'b00};
      digit_after = 1'b0;
      count_after = {8'd0, token_count - last_zero};
    end else if (digit) begin
      emission = 1'b1;
      literal_count = {1'b0, token_count} - 4'd1;
      literals = {token_digits & (digit_mask << 1), 2'b00};
      digit_after = 1'b1;
      count_after = 11'd0;
    end else begin
      count_after = pending_count + {8'd0, token_count};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      pending_digit <= 1'b0;
      pending_count <= 11'd0;
      first <= 1'b1;
    end else if (token_take) begin
      pending_digit <= digit_after;
      pending_count <= count_after;
      if (token_final) begin
        first <= 1'b1;
      end else if (emission) begin
        first <= 1'b0;
      end
    end
  end

  // pieces of at most 16 bits: head digit, run of its complement, literals
  wire [4:0] room = emit_head ? 5'd15 : 5'd16;
  wire fits = ({1'b0, emit_run} + {8'd0, emit_literal_count}) <= {7'd0, room};
  wire [4:0] piece_run = fits ? emit_run[4:0] : (emit_run < {6'd0, room}) ? emit_run[4:0] : room;
  wire [4:0] head_width = {4'd0, emit_head};
  wire [4:0] literal_offset = head_width + piece_run;
  wire [15:0] run_mask = ~(16'hFFFF >> piece_run) >> head_width;
  wire [15:0] head_bits = {emit_head & emit_head_bit, 15'd0};
  wire [15:0] run_bits = emit_head_bit ? 16'd0 : run_mask;
  wire [15:0] literal_bits = fits ? ({emit_literals, 7'd0} >> literal_offset) : 16'd0;
  wire [4:0] piece_length = literal_offset + (fits ? {1'b0, emit_literal_count} : 5'd0);

  reg piece_valid;
  reg [15:0] piece_data;
  reg [4:0] piece_length_reg;
  reg piece_last;

  wire piece_take;
  wire piece_load = emit_valid & (~piece_valid | piece_take);
  wire piece_take_split = piece_load & ~fits;
  assign emit_take = piece_load & fits;

  always @(posedge clk) begin
    if (reset) begin
      emit_valid <= 1'b0;
    end else if (token_take & emission) begin
      emit_valid <= 1'b1;
    end else if (emit_take) begin
      emit_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (token_take & emission) begin
      emit_head <= ~first;
      emit_head_bit <= digit;
      emit_run <= pending_count;
      emit_literal_count <= literal_count;
      emit_literals <= literals;
      emit_last <= token_final;
    end else if (piece_take_split) begin
      emit_head <= 1'b0;
      emit_run <= emit_run - {6'd0, piece_run};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      piece_valid <= 1'b0;
    end else if (piece_load) begin
      piece_valid <= 1'b1;
    end else if (piece_take) begin
      piece_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (piece_load) begin
      piece_data <= head_bits | run_bits | literal_bits;
      piece_length_reg <= piece_length;
      piece_last <= emit_last & fits;
    end
  end

  // chunk assembly from bit 59 down
  reg [59:0] chunk;
  reg [5:0] fill;
  reg last_pending;

  reg out_valid;
  reg [59:0] out_data;
  reg out_last;
  reg [5:0] out_bits;

  wire out_free = ~out_valid | chunk_ready;
  wire [75:0] window = {chunk, 16'd0} | ({piece_data, 60'd0} >> fill);
  wire [6:0] total = {1'b0, fill} + {2'b0, piece_length_reg};
  wire full = total >= 7'd60;
  wire needs_out = full | piece_last;
  assign piece_take = piece_valid & ~last_pending & (~needs_out | out_free);
  wire flush_pending = last_pending & out_free;

  always @(posedge clk) begin
    if (reset) begin
      chunk <= 60'd0;
      fill <= 6'd0;
      last_pending <= 1'b0;
    end else if (flush_pending) begin
      chunk <= 60'd0;
      fill <= 6'd0;
      last_pending <= 1'b0;
    end else if (piece_take) begin
      if (full) begin
        chunk <= {window[15:0], 44'd0};
        fill <= total[5:0] - 6'd60;
        last_pending <= piece_last & (total != 7'd60);
      end else if (piece_last) begin
        chunk <= 60'd0;
        fill <= 6'd0;
      end else begin
        chunk <= window[75:16];
        fill <= total[5:0];
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (flush_pending | (piece_take & needs_out)) begin
      out_valid <= 1'b1;
    end else if (chunk_ready) begin
      out_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (flush_pending) begin
      out_data <= chunk;
      out_last <= 1'b1;
      out_bits <= fill;
    end else if (piece_take & needs_out) begin
      out_data <= window[75:16];
      out_last <= piece_last & (total <= 7'd60);
      out_bits <= full ? 6'd60 : total[5:0];
    end
  end

  assign chunk_valid = out_valid;
  assign chunk_data = out_data;
  assign chunk_last = out_last;
  assign chunk_bits = out_bits;

  assign busy = head_valid | token_valid | emit_valid | piece_valid | last_pending | out_valid;

endmodule
