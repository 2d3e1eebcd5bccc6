module coder_lane (
  input clk,
  input reset,
  output clock_enable,
  input bins_valid,
  output bins_ready,
  input [3:0] bins_count,
  input [9:0] bins_value,
  input [49:0] bins_context,
  input bins_segment_end,
  output chunk_valid,
  input chunk_ready,
  output [59:0] chunk_data,
  output chunk_last,
  output [5:0] chunk_bits
);

  localparam CONTEXTS = 30;

  // packet waiting behind the one being coded
  reg next_valid;
  reg [3:0] next_count;
  reg [9:0] next_value;
  reg [49:0] next_context;
  reg next_segment_end;

  // packet being coded, shifted down one bin per step
  reg [3:0] current_count;
  reg [9:0] current_value;
  reg [49:0] current_context;
  reg current_end;

  // modeling stage
  reg loop_valid;
  reg loop_flush;
  reg loop_bin;
  reg [4:0] loop_context;
  reg [5:0] loop_state;
  reg loop_mps;
  reg [31:0] loop_row;
  reg [5:0] loop_next_lps;
  reg [8:0] range;

  reg [7*CONTEXTS-1:0] contexts;
  reg [CONTEXTS-1:0] context_written;

  wire op_space;
  wire bits_busy;

  // front of the packet buffer
  wire current_valid = (current_count != 4'd0) | current_end;
  wire front_flush = current_count == 4'd0;
  wire [4:0] front_context = current_context[4:0];

  wire fire = loop_valid & op_space;
  wire take = current_valid & (fire | ~loop_valid);
  wire current_last = front_flush | ((current_count == 4'd1) & ~current_end);
  wire current_free = ~current_valid | (take & current_last);
  wire load_current = next_valid & current_free;

  // ready is the registered complement of next_valid, low in reset
  reg accepting;
  wire arrive = bins_valid & accepting;
  wire next_valid_next = arrive | (next_valid & ~load_current);

  assign bins_ready = accepting;

  always @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
      accepting <= 1'b0;
    end else begin
      next_valid <= next_valid_next;
      accepting <= ~next_valid_next;
    end
  end

  always @(posedge clk) begin
    if (arrive) begin
      next_count <= bins_count;
      next_value <= bins_value;
      next_context <= bins_context;
      next_segment_end <= bins_segment_end;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      current_count <= 4'd0;
      current_end <= 1'b0;
    end else if (load_current) begin
      current_count <= next_count;
      current_end <= next_segment_end;
    end else if (take & front_flush) begin
      current_end <= 1'b0;
    end else if (take) begin
      current_count <= current_count - 4'd1;
    end
  end

  always @(posedge clk) begin
    if (load_current) begin
      current_value <= next_value;
      current_context <= next_context;
    end else if (take) begin
      current_value <= {1'b0, current_value[9:1]};
      current_context <= {5'd0, current_context[49:5]};
    end
  end

  // range update of the bin in the modeling stage
  wire lps = loop_bin ^ loop_mps;
  reg [7:0] range_lps;

  always @(*) begin
    case (range[7:6])
      2'd0: range_lps = loop_row[7:0];
      2'd1: range_lps = loop_row[15:8];
      2'd2: range_lps = loop_row[23:16];
      default: range_lps = loop_row[31:24];
    endcase
  end

  wire [8:0] range_mps = range - {1'b0, range_lps};

  reg [8:0] lps_range;
  reg [2:0] lps_shift;

  always @(*) begin
    if (range_lps[7]) begin
      lps_range = {range_lps, 1'b0};
      lps_shift = 3'd1;
    end else if (range_lps[6]) begin
      lps_range = {range_lps[6:0], 2'b0};
      lps_shift = 3'd2;
    end else if (range_lps[5]) begin
      lps_range = {range_lps[5:0], 3'b0};
      lps_shift = 3'd3;
    end else if (range_lps[4]) begin
      lps_range = {range_lps[4:0], 4'b0};
      lps_shift = 3'd4;
    end else if (range_lps[3]) begin
      lps_range = {range_lps[3:0], 5'b0};
      lps_shift = 3'd5;
    end else begin
      lps_range = {range_lps[2:0], 6'b0};
      lps_shift = 3'd6;
    end
  end

  // an mps subrange is never below 64, so two shifts at most
  reg [8:0] mps_range;
  reg [2:0] mps_shift;

  always @(*) begin
    if (range_mps[8]) begin
      mps_range = range_mps;
      mps_shift = 3'd0;
    end else if (range_mps[7]) begin
      mps_range = {range_mps[7:0], 1'b0};
      mps_shift = 3'd1;
    end else begin
      mps_range = {range_mps[6:0], 2'b0};
      mps_shift = 3'd2;
    end
  end

  reg [8:0] range_next;
  reg [8:0] op_add;
  reg [2:0] op_shift;

  always @(*) begin
    if (loop_flush) begin
      range_next = 9'd510;
      op_add = 9'd255;
      op_shift = 3'd0;
    end else if (lps) begin
      range_next = lps_range;
      op_add = range_mps;
      op_shift = lps_shift;
    end else begin
      range_next = mps_range;
      op_add = 9'd0;
      op_shift = mps_shift;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      range <= 9'd510;
    end else if (fire) begin
      range <= range_next;
    end
  end

  // context state update
  wire [5:0] state_next = lps ? loop_next_lps : (loop_state == 6'd62) ? 6'd62 : loop_state + 6'd1;
  wire mps_next = loop_mps ^ (lps & (loop_state == 6'd0));

  // a context not written since the segment start reads as (0, 0)
  genvar index;
  generate
    for (index = 0; index < CONTEXTS; index = index + 1) begin : context_store
      always @(posedge clk) begin
        if (reset | (fire & loop_flush)) begin
          context_written[index] <= 1'b0;
        end else if (fire & (loop_context == index)) begin
          context_written[index] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (fire & ~loop_flush & (loop_context == index)) begin
          contexts[7*index +: 7] <= {mps_next, state_next};
        end
      end
    end
  endgenerate

  // context read for the next bin; the bin being coded may have just changed it
  wire [7*32-1:0] context_table = {14'd0, contexts};
  wire [31:0] written_table = {2'd0, context_written};
  wire [6:0] stored = written_table[front_context] ? context_table[7*front_context +: 7] : 7'd0;
  wire hit = loop_valid & ~loop_flush & (loop_context == front_context);
  wire clear = loop_valid & loop_flush;
  wire [6:0] lookup = clear ? 7'd0 : hit ? {mps_next, state_next} : stored;

  wire [31:0] row;
  wire [5:0] row_next_lps;
  wire [5:0] unused_next_lps_1;
  wire [5:0] unused_next_lps_2;
  wire [5:0] unused_next_lps_3;

  coder_table u_table_0 (
    .state(lookup[5:0]),
    .quarter(2'd0),
    .range_lps(row[7:0]),
    .next_lps(row_next_lps)
  );

  coder_table u_table_1 (
    .state(lookup[5:0]),
    .quarter(2'd1),
    .range_lps(row[15:8]),
    .next_lps(unused_next_lps_1)
  );

  coder_table u_table_2 (
    .state(lookup[5:0]),
    .quarter(2'd2),
    .range_lps(row[23:16]),
    .next_lps(unused_next_lps_2)
  );

  coder_table u_table_3 (
    .state(lookup[5:0]),
    .quarter(2'd3),
    .range_lps(row[31:24]),
    .next_lps(unused_next_lps_3)
  );

  always @(posedge clk) begin
    if (reset) begin
      loop_valid <= 1'b0;
    end else if (take) begin
      loop_valid <= 1'b1;
    end else if (fire) begin
      loop_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      loop_flush <= front_flush;
      loop_bin <= current_value[0];
      loop_context <= front_context;
      loop_state <= lookup[5:0];
      loop_mps <= lookup[6];
      loop_row <= row;
      loop_next_lps <= row_next_lps;
    end
  end

  coder_bits u_bits (
    .clk(clk),
    .reset(reset),
    .op_valid(fire),
    .op_space(op_space),
    .op_add(op_add),
    .op_shift(op_shift),
    .op_final(loop_flush),
    .busy(bits_busy),
    .chunk_valid(chunk_valid),
    .chunk_ready(chunk_ready),
    .chunk_data(chunk_data),
    .chunk_last(chunk_last),
    .chunk_bits(chunk_bits)
  );

  assign clock_enable = bins_valid | next_valid | current_valid | loop_valid | bits_busy;

endmodule
