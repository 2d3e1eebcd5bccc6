module lift_l25_state #(
  parameter COLUMNS = 512,
  parameter BASE = 0,
  parameter EXTRA = 240
) (
  input clk,
  input reset,

  // column steps
  input issue,
  input issue_read,
  input issue_write,
  output state_valid,
  output [32:0] state,

  // write-back of the column step two cycles after issue
  input back,
  input [31:0] back_value,
  input back_extra,
  input back_write,

  // sram requests, granted in the same cycle
  output want_extra_write,
  output want_write,
  output want_bypass,
  output want_load,
  output want_extra_load,
  output [7:0] main_address,
  output [7:0] next_address,
  output [7:0] extra_address,
  output [7:0] chunk_address,
  input grant_extra_write,
  input grant_write,
  input grant_bypass,
  input grant_load,
  input grant_extra_load,
  input read_done,
  input [127:0] read_data,
  output [127:0] slot_data,
  output [63:0] extra_data,

  output busy
);

  localparam integer LAST_INDEX = COLUMNS - 1;
  localparam integer LAST_WORD_INDEX = COLUMNS / 4 - 1;
  localparam integer LAST_CHUNK_INDEX = COLUMNS / 64 - 1;
  localparam [9:0] LAST_COLUMN = LAST_INDEX[9:0];
  localparam [7:0] LAST_WORD = LAST_WORD_INDEX[7:0];
  localparam [3:0] LAST_CHUNK = LAST_CHUNK_INDEX[3:0];
  localparam [7:0] MAIN_BASE = BASE[7:0];
  localparam [7:0] EXTRA_BASE = EXTRA[7:0];

  // read purposes
  localparam [1:0] READ_LOAD = 2'd0;
  localparam [1:0] READ_BYPASS = 2'd1;
  localparam [1:0] READ_EXTRA = 2'd2;

  // pass modes of the extra bit stream
  localparam [1:0] MODE_NONE = 2'd0;
  localparam [1:0] MODE_READ = 2'd1;
  localparam [1:0] MODE_WRITE = 2'd2;

  reg [127:0] slot;
  reg slot_valid;
  reg [7:0] written;
  reg words_all;
  reg [31:0] carry;
  reg carry_valid;
  reg [63:0] extra;
  reg extra_loaded;
  reg extra_full;
  reg [3:0] extra_chunk;
  reg chunks_all;
  reg [1:0] mode;
  reg [9:0] issued;
  reg issued_all;
  reg fresh;
  reg [1:0] issue_ahead;
  reg [9:0] done;
  reg [1:0] done_ahead;
  reg done_all;
  reg [32:0] next_state;
  reg next_valid;
  reg reading;
  reg [1:0] read_purpose;

  // issue_ahead and done_ahead count the words between the slot's word and the next issued or written-back column
  wire in_slot = slot_valid && issue_ahead == 2'd0;
  wire after_slot = slot_valid && issue_ahead == 2'd1 && issued[1:0] == 2'd0;

  // the extra bit is needed from the register for the pass's first column and in read passes
  wire extra_ready = extra_loaded || (!fresh && mode != MODE_READ);
  wire extract_ready = !next_valid && !reading && !issued_all && extra_ready;
  wire extract_now = extract_ready && in_slot;
  wire bypass_now = read_done && read_purpose == READ_BYPASS;
  wire load_now = read_done && read_purpose == READ_LOAD;
  wire extra_now = read_done && read_purpose == READ_EXTRA;
  wire shift_out = (extract_now || bypass_now) && (fresh || mode == MODE_READ);
  wire chunk_end = shift_out && issued[5:0] == 6'd63;

  // requests
  assign want_extra_write = extra_full;
  assign want_write = slot_valid && done_ahead != 2'd0;
  assign want_bypass = extract_ready && after_slot;
  assign want_load = !slot_valid && !reading && !words_all;
  assign want_extra_load = !extra_loaded && !reading && !chunks_all && (fresh || mode == MODE_READ);

  assign main_address = MAIN_BASE + written;
  assign next_address = MAIN_BASE + written + 8'd1;
  assign extra_address = EXTRA_BASE + {4'd0, done[9:6]} - 8'd1;
  assign chunk_address = EXTRA_BASE + {4'd0, extra_chunk};
  assign slot_data = slot;
  assign extra_data = extra;

  wire pass_end = done_all && words_all && !extra_full && !reading;

  // pre-extracted state of the next column
  wire [31:0] slot_lane = issued[1:0] == 2'd0 ? slot[31:0] :
                          issued[1:0] == 2'd1 ? slot[63:32] :
                          issued[1:0] == 2'd2 ? slot[95:64] : slot[127:96];

  always @(posedge clk) begin
    if (reset || pass_end)
      next_valid <= 1'b0;
    else if (extract_now || bypass_now)
      next_valid <= 1'b1;
    else if (issue)
      next_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (extract_now)
      next_state <= {extra[0], slot_lane};
    else if (bypass_now)
      next_state <= {extra[0], read_data[31:0]};
  end

  // sram reads
  wire grant_read = grant_bypass || grant_load || grant_extra_load;

  always @(posedge clk) begin
    if (reset || pass_end)
      reading <= 1'b0;
    else if (grant_read)
      reading <= 1'b1;
    else if (read_done)
      reading <= 1'b0;
  end

  always @(posedge clk) begin
    if (grant_read)
      read_purpose <= grant_load ? READ_LOAD : grant_bypass ? READ_BYPASS : READ_EXTRA;
  end

  // counters and their flags, restarted for every row pass
  wire issue_word_end = issue && issued[1:0] == 2'd3;
  wire back_word_end = back && done[1:0] == 2'd3;

  always @(posedge clk) begin
    if (reset || pass_end) begin
      issued <= 10'd0;
      issued_all <= 1'b0;
      fresh <= 1'b1;
      issue_ahead <= 2'd0;
      done <= 10'd0;
      done_ahead <= 2'd0;
      done_all <= 1'b0;
      written <= 8'd0;
      words_all <= 1'b0;
      mode <= MODE_NONE;
    end else begin
      if (issue) begin
        issued <= issued + 10'd1;
        fresh <= 1'b0;
        if (issued == LAST_COLUMN)
          issued_all <= 1'b1;
        if (fresh)
          mode <= issue_read ? MODE_READ : issue_write ? MODE_WRITE : MODE_NONE;
      end
      if (issue_word_end && !grant_write)
        issue_ahead <= issue_ahead + 2'd1;
      else if (grant_write && !issue_word_end)
        issue_ahead <= issue_ahead - 2'd1;
      if (back) begin
        done <= done + 10'd1;
        if (done == LAST_COLUMN)
          done_all <= 1'b1;
      end
      if (back_word_end && !grant_write)
        done_ahead <= done_ahead + 2'd1;
      else if (grant_write && !back_word_end)
        done_ahead <= done_ahead - 2'd1;
      if (grant_write) begin
        written <= written + 8'd1;
        if (written == LAST_WORD)
          words_all <= 1'b1;
      end
    end
  end

  // main slot; a write-back to the next word's first column waits in carry until the slot is loaded
  wire back_to_slot = back && slot_valid && done_ahead == 2'd0;
  wire [1:0] back_lane = done[1:0];

  always @(posedge clk) begin
    if (reset || pass_end) begin
      slot_valid <= 1'b0;
      carry_valid <= 1'b0;
    end else begin
      if (load_now)
        slot_valid <= 1'b1;
      else if (grant_write)
        slot_valid <= 1'b0;
      if (load_now)
        carry_valid <= 1'b0;
      else if (back && !back_to_slot)
        carry_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (back && !back_to_slot)
      carry <= back_value;
  end

  always @(posedge clk) begin
    if (load_now) begin
      slot[127:32] <= read_data[127:32];
      if (back)
        slot[31:0] <= back_value;
      else if (carry_valid)
        slot[31:0] <= carry;
      else
        slot[31:0] <= read_data[31:0];
    end else if (back_to_slot) begin
      case (back_lane)
        2'd0: slot[31:0] <= back_value;
        2'd1: slot[63:32] <= back_value;
        2'd2: slot[95:64] <= back_value;
        default: slot[127:96] <= back_value;
      endcase
    end
  end

  // extra bits: a 64-column shift register, read out in even-row passes, filled in odd-row passes
  wire extra_in = back && back_write;

  always @(posedge clk) begin
    if (reset || pass_end) begin
      extra_loaded <= 1'b0;
      extra_full <= 1'b0;
      extra_chunk <= 4'd0;
      chunks_all <= 1'b0;
    end else begin
      if (extra_now)
        extra_loaded <= 1'b1;
      else if (chunk_end)
        extra_loaded <= 1'b0;
      if (chunk_end) begin
        extra_chunk <= extra_chunk + 4'd1;
        if (extra_chunk == LAST_CHUNK)
          chunks_all <= 1'b1;
      end
      if (extra_in && done[5:0] == 6'd63)
        extra_full <= 1'b1;
      else if (grant_extra_write)
        extra_full <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (extra_now)
      extra <= read_data[63:0];
    else if (extra_in)
      extra <= {back_extra, extra[63:1]};
    else if (shift_out)
      extra <= {1'b0, extra[63:1]};
  end

  // in odd-row passes a new chunk starts only once the previous one is on its way to sram
  wire chunk_wait = mode == MODE_WRITE && issued[5:0] == 6'd0 && (done[5:0] != 6'd0 || extra_full);

  assign state_valid = next_valid && !chunk_wait;
  assign state = next_state;
  assign busy = want_extra_write || want_write || want_bypass || want_load || want_extra_load || reading ||
                extract_ready || pass_end;

endmodule
