`timescale 1ns / 1ps

module fourstate_ring_tb;

  // clocks
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  // stimulus
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg [7:0] ring_in_data = 8'h00;
  reg ring_in_valid = 1'b0;

  wire pix_ready;
  wire [127:0] cod_tdata;
  wire [15:0] cod_tkeep;
  wire cod_tlast;
  wire cod_tvalid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire ring_scan_out;
  wire [15:0] scan_out;

  harbinger_enc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pix_data(36'd0),
    .pix_eol(1'b0),
    .pix_eof(1'b0),
    .pix_valid(1'b0),
    .pix_ready(pix_ready),
    .cod_tdata(cod_tdata),
    .cod_tkeep(cod_tkeep),
    .cod_tlast(cod_tlast),
    .cod_tvalid(cod_tvalid),
    .cod_tready(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_scan_in(1'b0),
    .ring_scan_out(ring_scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // ring output
  // bytes are taken on the rising edge, as the next node takes them, and
  // ring_out_valid is judged from the third edge, when the reset has acted
  reg [47:0] answer;
  integer answer_bytes = 0;
  integer failures = 0;
  integer ring_edges = 0;

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
    if (ring_edges >= 3) begin
      if (ring_out_valid === 1'b1) begin
        answer <= {ring_out_data, answer[47:8]};
        answer_bytes <= answer_bytes + 1;
      end else if (ring_out_valid !== 1'b0) begin
        $display("fourstate_ring: ring_out_valid unknown at %0.3f ns", $realtime);
        failures = failures + 1;
      end
    end
  end

  // exchange
  integer wait_edges;
  integer byte_index;

  task exchange;
    input [47:0] request;
    input [47:0] expected;
    begin
      answer_bytes = 0;
      for (byte_index = 0; byte_index < 6; byte_index = byte_index + 1) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = request[8 * byte_index +: 8];
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
      wait_edges = 0;
      while ((answer_bytes < 6) & (wait_edges < 40)) begin
        @(negedge ring_clk);
        wait_edges = wait_edges + 1;
      end
      if (answer_bytes < 6) begin
        $display("fourstate_ring: request %h got %0d answer bytes", request, answer_bytes);
        failures = failures + 1;
      end else if (answer !== expected) begin
        $display("fourstate_ring: request %h answered %h, expected %h", request, answer, expected);
        failures = failures + 1;
      end else begin
        $display("fourstate_ring: request %h answered %h", request, answer);
      end
    end
  endtask

  // power-up with both resets, then a read, a write and a read back
  initial begin
    repeat (40) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    repeat (10) @(negedge ring_clk);
    exchange({32'h0000_0000, 8'h00, 8'h00}, {32'h4845_4E43, 8'h00, 8'h80});
    repeat (30) @(negedge ring_clk);
    exchange({32'h0000_0080, 8'h81, 8'h00}, {32'h0000_0080, 8'h81, 8'h80});
    repeat (30) @(negedge ring_clk);
    exchange({32'h0000_0000, 8'h01, 8'h00}, {32'h0000_0080, 8'h01, 8'h80});

    if (failures == 0)
      $display("FOURSTATE RING PASS");
    else
      $display("FOURSTATE RING FAIL");
    $finish;
  end

endmodule
