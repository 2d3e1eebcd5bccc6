module regs #(
  parameter LANES = 6,
  parameter REVISION = 0
) (
  input clk,
  input reset,
  input command_toggle_sync,
  input [39:0] command_data,
  output response_toggle,
  output [33:0] response_data,
  output [11:0] stripe_rows,
  input line_error_pulse,
  input frame_error_pulse,
  input busy,
  input frame_done_pulse
);

  localparam ADDRESS_ID = 7'h00;
  localparam ADDRESS_CONFIG = 7'h01;
  localparam ADDRESS_STATUS = 7'h02;
  localparam ADDRESS_FRAMES = 7'h03;
  localparam ADDRESS_INFO = 7'h04;

  localparam STATUS_DONE = 2'd0;
  localparam STATUS_NOT_READY = 2'd1;
  localparam STATUS_NO_REGISTER = 2'd2;

  localparam [31:0] ID_VALUE = 32'h48454E43;
  localparam [31:0] INFO_VALUE = {24'd0, REVISION[3:0], LANES[3:0]};

  reg toggle;
  reg [33:0] response;
  reg [11:0] config_stripe_rows;
  reg line_error;
  reg frame_error;
  reg config_error;
  reg [15:0] frames;

  // held command from the ring domain, sampled only while a toggle is pending
  wire command_pending = command_toggle_sync != toggle;
  wire command_write = command_data[39];
  wire [6:0] command_address = command_data[38:32];
  wire [31:0] command_value = command_data[31:0];
  wire execute = command_pending;

  wire config_write = execute & command_write & (command_address == ADDRESS_CONFIG);
  wire config_refused = (command_value[11:0] == 12'd0) | (command_value[5:0] != 6'd0);
  wire status_write = execute & command_write & (command_address == ADDRESS_STATUS);

  // register values after this cycle, a new event wins over a clear
  wire [11:0] stripe_rows_next = (config_write & ~config_refused) ? command_value[11:0] : config_stripe_rows;
  wire line_error_next = line_error_pulse | (line_error & ~(status_write & command_value[0]));
  wire frame_error_next = frame_error_pulse | (frame_error & ~(status_write & command_value[1]));
  wire config_error_next = (config_write & config_refused) | (config_error & ~(status_write & command_value[2]));
  wire [15:0] frames_next = frame_done_pulse ? frames + 16'd1 : frames;

  // read values
  reg [31:0] read_value;
  reg known_address;

  always @(*) begin
    known_address = 1'b1;
    case (command_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONFIG: read_value = {20'd0, config_stripe_rows};
      ADDRESS_STATUS: read_value = {23'd0, busy, 5'd0, config_error, frame_error, line_error};
      ADDRESS_FRAMES: read_value = {16'd0, frames};
      ADDRESS_INFO: read_value = INFO_VALUE;
      default: begin
        read_value = command_value;
        known_address = 1'b0;
      end
    endcase
  end

  // a write is answered with the value it leaves
  reg [31:0] written_value;

  always @(*) begin
    case (command_address)
      ADDRESS_CONFIG: written_value = {20'd0, stripe_rows_next};
      ADDRESS_STATUS: written_value = {23'd0, busy, 5'd0, config_error_next, frame_error_next, line_error_next};
      ADDRESS_FRAMES: written_value = {16'd0, frames_next};
      default: written_value = read_value;
    endcase
  end

  // handshake
  // in reset the toggle follows the ring's without running the command, and
  // reset never clears it, so a core reset shorter than a ring cycle replays
  // nothing. A command caught by the reset is answered not-ready through the
  // normal response path, and the ring node waits for that answer.
  always @(posedge clk) begin
    if (reset) begin
      toggle <= command_toggle_sync;
      if (command_pending)
        response <= {STATUS_NOT_READY, command_value};
    end else if (command_pending) begin
      toggle <= command_toggle_sync;
      if (~known_address)
        response <= {STATUS_NO_REGISTER, command_value};
      else if (command_write)
        response <= {STATUS_DONE, written_value};
      else
        response <= {STATUS_DONE, read_value};
    end
  end

  // configuration
  always @(posedge clk) begin
    if (reset)
      config_stripe_rows <= 12'd64;
    else
      config_stripe_rows <= stripe_rows_next;
  end

  // sticky status
  always @(posedge clk) begin
    if (reset) begin
      line_error <= 1'b0;
      frame_error <= 1'b0;
      config_error <= 1'b0;
    end else begin
      line_error <= line_error_next;
      frame_error <= frame_error_next;
      config_error <= config_error_next;
    end
  end

  // frame count
  always @(posedge clk) begin
    if (reset)
      frames <= 16'd0;
    else
      frames <= frames_next;
  end

  assign response_toggle = toggle;
  assign response_data = response;
  assign stripe_rows = config_stripe_rows;

endmodule
