module regs #(
  parameter LANES = 6,
  parameter REVISION = 0
) (
  input clk,
  input reset,
  input command_toggle_sync,
  input clear_request_sync,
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

  reg [3:0] follow_hold;
  reg toggle;
  reg written;
  reg [33:0] response;
  reg [11:0] config_stripe_rows;
  reg line_error;
  reg frame_error;
  reg config_error;
  reg [15:0] frames;

  // held command from the ring domain, sampled only while a toggle is pending
  // and the core is not following
  wire following = reset | clear_request_sync | (|follow_hold);
  wire command_pending = command_toggle_sync != toggle;
  wire command_write = command_data[39];
  wire [6:0] command_address = command_data[38:32];
  wire [31:0] command_value = command_data[31:0];
  wire execute = command_pending & ~written & ~following;

  wire config_write = execute & command_write & (command_address == ADDRESS_CONFIG);
  wire config_refused = (command_value[11:0] == 12'd0) | (command_value[5:0] != 6'd0);
  wire status_write = execute & command_write & (command_address == ADDRESS_STATUS);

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

  // following
  // The core follows in reset, while the ring node's clear request stands,
  // and four cycles after the request falls, which covers a cleared toggle
  // that arrives a cycle after the request's fall.
  always @(posedge clk) begin
    follow_hold <= {follow_hold[2:0], clear_request_sync};
  end

  // handshake
  // While following, the toggle takes the ring's without running the command,
  // and reset never clears it, so a core reset shorter than a ring cycle
  // replays nothing. A command caught this way is answered not-ready through
  // the normal response path, and the ring node waits for that answer. A
  // write is answered a cycle after it acts, with the register as it left it.
  always @(posedge clk) begin
    if (following) begin
      toggle <= command_toggle_sync;
      written <= 1'b0;
      if (written)
        response <= {STATUS_DONE, read_value};
      else if (command_pending)
        response <= {STATUS_NOT_READY, command_value};
    end else if (written) begin
      toggle <= command_toggle_sync;
      written <= 1'b0;
      response <= {STATUS_DONE, read_value};
    end else if (command_pending) begin
      if (~known_address) begin
        toggle <= command_toggle_sync;
        response <= {STATUS_NO_REGISTER, command_value};
      end else if (command_write) begin
        written <= 1'b1;
      end else begin
        toggle <= command_toggle_sync;
        response <= {STATUS_DONE, read_value};
      end
    end
  end

  // configuration
  always @(posedge clk) begin
    if (reset) begin
      config_stripe_rows <= 12'd64;
    end else if (config_write & ~config_refused) begin
      config_stripe_rows <= command_value[11:0];
    end
  end

  // sticky status, a new event wins over a clear in the same cycle
  always @(posedge clk) begin
    if (reset) begin
      line_error <= 1'b0;
      frame_error <= 1'b0;
      config_error <= 1'b0;
    end else begin
      if (line_error_pulse)
        line_error <= 1'b1;
      else if (status_write & command_value[0])
        line_error <= 1'b0;

      if (frame_error_pulse)
        frame_error <= 1'b1;
      else if (status_write & command_value[1])
        frame_error <= 1'b0;

      if (config_write & config_refused)
        config_error <= 1'b1;
      else if (status_write & command_value[2])
        config_error <= 1'b0;
    end
  end

  // frame count
  always @(posedge clk) begin
    if (reset)
      frames <= 16'd0;
    else if (frame_done_pulse)
      frames <= frames + 16'd1;
  end

  assign response_toggle = toggle;
  assign response_data = response;
  assign stripe_rows = config_stripe_rows;

endmodule
