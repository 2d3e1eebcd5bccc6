module pix_if (
  input clk,
  input reset,
  input [35:0] pix_data,
  input pix_eol,
  input pix_eof,
  input pix_valid,
  output pix_ready,
  input [11:0] stripe_rows,
  input flush_done,
  output sample_valid,
  input sample_ready,
  output [11:0] sample_red,
  output [11:0] sample_green,
  output [11:0] sample_blue,
  output [9:0] sample_column,
  output [11:0] sample_row,
  output [11:0] sample_rows,
  output sample_first_stripe,
  output sample_virtual,
  output sample_frame_end,
  output [19:0] frame_rows,
  output frame_line_error,
  output frame_frame_error,
  output line_error_pulse,
  output frame_error_pulse,
  output busy
);

  localparam IDLE = 3'd0;
  localparam RUN = 3'd1;
  localparam PAD = 3'd2;
  localparam FLUSH = 3'd3;
  localparam TOKEN = 3'd4;
  localparam WAIT = 3'd5;

  reg [2:0] state;
  reg [2:0] state_next;
  reg ready_q;
  reg out_valid;
  reg skid_valid;
  reg [72:0] out_sample;
  reg [72:0] skid_sample;

  reg [9:0] column;
  reg [11:0] row;
  reg [11:0] rows;
  reg [11:0] row_last;
  reg first_stripe;
  reg frame_ending;
  reg flush_seen;
  reg [19:0] rows_done;
  reg row_ended;
  reg [11:0] row_incremented;
  reg line_flag;
  reg frame_flag;
  reg line_pulse;
  reg frame_pulse;
  reg busy_q;

  // sample sources
  wire port_push = pix_valid & ready_q;
  wire generate_state = (state == PAD) | (state == FLUSH) | (state == TOKEN);
  wire push = port_push | (generate_state & ~skid_valid);
  wire pop = out_valid & sample_ready;

  // line and frame checks
  wire column_end = column == 10'd1023;
  wire row_end = row == row_last;
  wire early_end = (pix_eol | pix_eof) & ~column_end;
  wire line_error = early_end | (column_end & ~pix_eol);
  wire frame_error = pix_eof & ~row_end;

  // a frame takes its height with its first pixel, which can come in the
  // first idle cycle after the previous frame's flush
  wire [11:0] frame_height = (state == IDLE) ? stripe_rows : rows;

  wire [35:0] pushed_data = generate_state ? 36'd0 : pix_data;
  wire [72:0] pushed_sample = {pushed_data, column, row, frame_height, first_stripe, state == FLUSH, state == TOKEN};

  // sequencing
  always @(*) begin
    state_next = state;
    case (state)
      IDLE, RUN: begin
        if (port_push) begin
          if (early_end)
            state_next = PAD;
          else if (column_end & pix_eof & row_end)
            state_next = FLUSH;
          else if (column_end & pix_eof)
            state_next = PAD;
          else
            state_next = RUN;
        end
      end
      PAD: begin
        if (push & column_end) begin
          if (frame_ending & row_end)
            state_next = FLUSH;
          else if (~frame_ending)
            state_next = RUN;
        end
      end
      FLUSH: begin
        if (push & column_end & row[0])
          state_next = TOKEN;
      end
      TOKEN: begin
        if (push)
          state_next = WAIT;
      end
      WAIT: begin
        if ((flush_seen | flush_done) & ~out_valid)
          state_next = IDLE;
      end
      default: state_next = IDLE;
    endcase
  end

  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      column <= 10'd0;
      row <= 12'd0;
      first_stripe <= 1'b1;
      frame_ending <= 1'b0;
      flush_seen <= 1'b0;
      rows <= 12'd64;
      row_last <= 12'd63;
      rows_done <= 20'd0;
      row_ended <= 1'b0;
      line_flag <= 1'b0;
      frame_flag <= 1'b0;
      line_pulse <= 1'b0;
      frame_pulse <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      state <= state_next;
      busy_q <= state_next != IDLE;

      // the row changes at most once in 1,024 pushes, so its increment is
      // taken from a register to keep the adder off the pix_valid path
      row_incremented <= row + 12'd1;
      line_pulse <= port_push & line_error;
      frame_pulse <= port_push & frame_error;

      // frame configuration is taken while no frame is open
      if (state == IDLE) begin
        rows <= stripe_rows;
        row_last <= stripe_rows - 12'd1;
      end

      // per-frame status
      if (port_push & (state == IDLE)) begin
        rows_done <= 20'd0;
        line_flag <= line_error;
        frame_flag <= frame_error;
      end else if (port_push) begin
        line_flag <= line_flag | line_error;
        frame_flag <= frame_flag | frame_error;
      end
      if (port_push & pix_eof)
        frame_ending <= 1'b1;
      row_ended <= (state != FLUSH) & (state != TOKEN) & push & column_end;
      if (row_ended)
        rows_done <= rows_done + 20'd1;

      // position
      if (push) begin
        if (state == TOKEN) begin
          column <= 10'd0;
          row <= 12'd0;
          first_stripe <= 1'b1;
          frame_ending <= 1'b0;
        end else if (column_end) begin
          column <= 10'd0;
          if (state == FLUSH)
            row <= 12'd1;
          else if (row_end) begin
            row <= 12'd0;
            first_stripe <= 1'b0;
          end else
            row <= row_incremented;
        end else
          column <= column + 10'd1;
      end

      if ((state == TOKEN) | (state == WAIT))
        flush_seen <= (flush_seen | flush_done) & (state_next != IDLE);
    end
  end

  // two-entry output buffer so that pix_ready comes from a flop at full rate
  wire skid_valid_next = skid_valid ? ~pop : (push & out_valid & ~pop);

  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      ready_q <= ((state_next == IDLE) | (state_next == RUN)) & ~skid_valid_next;
      out_valid <= skid_valid | push | (out_valid & ~pop);
    end

    // The data registers load without looking at pix_valid, to keep the port
    // input off their enables. The valid flags cover what they load.
    if (skid_valid & pop)
      out_sample <= skid_sample;
    else if (~out_valid | pop)
      out_sample <= pushed_sample;
    if (out_valid & ~pop & ~skid_valid)
      skid_sample <= pushed_sample;
  end

  assign pix_ready = ready_q & ~reset;
  assign sample_valid = out_valid;
  assign sample_red = out_sample[72:61];
  assign sample_green = out_sample[60:49];
  assign sample_blue = out_sample[48:37];
  assign sample_column = out_sample[36:27];
  assign sample_row = out_sample[26:15];
  assign sample_rows = out_sample[14:3];
  assign sample_first_stripe = out_sample[2];
  assign sample_virtual = out_sample[1];
  assign sample_frame_end = out_sample[0];
  assign frame_rows = rows_done;
  assign frame_line_error = line_flag;
  assign frame_frame_error = frame_flag;
  assign line_error_pulse = line_pulse;
  assign frame_error_pulse = frame_pulse;
  assign busy = busy_q;

endmodule
