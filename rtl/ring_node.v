module ring_node (
  input ring_clk,
  input ring_reset,
  input [7:0] ring_in_data,
  input ring_in_valid,
  output [7:0] ring_out_data,
  output ring_out_valid,
  input core_in_reset_sync,
  output command_toggle,
  output clear_request,
  input clear_ack_sync,
  output [39:0] command_data,
  input response_toggle_sync,
  input [33:0] response_data
);

  localparam IDLE = 3'd0;
  localparam RECEIVE = 3'd1;
  localparam DECIDE = 3'd2;
  localparam PENDING = 3'd3;
  localparam SEND = 3'd4;

  localparam STATUS_NOT_READY = 2'd1;

  reg [2:0] state;
  reg [2:0] receive_count;
  reg [2:0] send_count;
  reg [47:0] packet;
  reg toggle;
  reg request;
  reg [39:0] command;
  reg [7:0] out_data;
  reg out_valid;

  wire [7:0] header = packet[7:0];
  wire for_this_node = ~header[7] & (header[6:0] == 7'd0);
  wire response_seen = response_toggle_sync == toggle;
  wire core_free = ~core_in_reset_sync & response_seen & ~request & ~clear_ack_sync;
  wire last_byte = receive_count == 3'd5;
  wire both_in_reset = ring_reset & core_in_reset_sync;
  wire clear_now = request & clear_ack_sync;

  // byte framing
  // a packet is six consecutive valid bytes. A gap drops a partial packet, so
  // the framing recovers after a reset that cut a packet.
  always @(posedge ring_clk) begin
    if (ring_reset | ~ring_in_valid)
      receive_count <= 3'd0;
    else if (last_byte)
      receive_count <= 3'd0;
    else
      receive_count <= receive_count + 3'd1;
  end

  // packet store, forwarding and response
  always @(posedge ring_clk) begin
    if (ring_reset) begin
      state <= IDLE;
      send_count <= 3'd0;
      out_data <= 8'h00;
      out_valid <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (ring_in_valid & (receive_count == 3'd0)) begin
            packet <= {ring_in_data, packet[47:8]};
            state <= RECEIVE;
          end
        end

        RECEIVE: begin
          if (ring_in_valid) begin
            packet <= {ring_in_data, packet[47:8]};
            if (last_byte)
              state <= DECIDE;
          end else begin
            state <= IDLE;
          end
        end

        DECIDE: begin
          if (header[7]) begin
            state <= SEND;
          end else if (header[6:0] != 7'd0) begin
            packet[6:0] <= header[6:0] - 7'd1;
            state <= SEND;
          end else if (core_free) begin
            state <= PENDING;
          end else begin
            packet[7:0] <= {6'b100000, STATUS_NOT_READY};
            state <= SEND;
          end
        end

        // a core reset is answered through the response too, so the
        // status always tells whether the command ran
        PENDING: begin
          if (response_seen) begin
            packet[7:0] <= {6'b100000, response_data[33:32]};
            packet[47:16] <= response_data[31:0];
            state <= SEND;
          end
        end

        SEND: begin
          out_data <= packet[7:0];
          out_valid <= 1'b1;
          packet <= {8'h00, packet[47:8]};
          if (send_count == 3'd5) begin
            send_count <= 3'd0;
            state <= IDLE;
          end else begin
            send_count <= send_count + 3'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // command handover
  // The command word has its own register, so the node can pass packets while
  // the core may still read it. A reset of one domain alone leaves the toggle
  // as it is. The packet register has no reset, because state tracks its
  // contents.
  always @(posedge ring_clk) begin
    if (clear_now) begin
      toggle <= 1'b0;
      command <= 40'd0;
    end else if (~ring_reset & (state == DECIDE) & for_this_node & core_free) begin
      toggle <= ~toggle;
      command <= {packet[15:8], packet[47:16]};
    end
  end

  // toggle clearing
  // Seeing both domains in reset, the node asks the core to follow and clears
  // the toggle only once the core's acknowledge comes back while the request
  // still stands. The request is held until then, so a core on any clock sees
  // it, and a new one waits for the last acknowledge to fall. This sets the
  // toggle after power-up, and the command word with it, as a read of ID,
  // which a netlist simulated from unknown values needs.
  always @(posedge ring_clk) begin
    if (clear_now)
      request <= 1'b0;
    else if (both_in_reset & ~clear_ack_sync)
      request <= 1'b1;
  end

  assign command_toggle = toggle;
  assign clear_request = request;
  assign command_data = command;
  assign ring_out_data = out_data;
  assign ring_out_valid = out_valid;

endmodule
