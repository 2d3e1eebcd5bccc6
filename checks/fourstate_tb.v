`timescale 1ns / 1ps

module fourstate_tb;

  // clocks
  // ring_clk is not a multiple of core_clk, so its edges move across the core cycle
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.71;
    forever #5.017 ring_clk = ~ring_clk;
  end

  // stimulus
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg [35:0] pix_data = 36'd0;
  reg pix_eol = 1'b0;
  reg pix_eof = 1'b0;
  reg pix_valid = 1'b0;
  reg cod_tready = 1'b0;
  reg [7:0] ring_in_data = 8'h00;
  reg ring_in_valid = 1'b0;
  reg ring_scan_in = 1'b0;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [15:0] scan_in = 16'd0;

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
    .pix_data(pix_data),
    .pix_eol(pix_eol),
    .pix_eof(pix_eof),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .cod_tdata(cod_tdata),
    .cod_tkeep(cod_tkeep),
    .cod_tlast(cod_tlast),
    .cod_tvalid(cod_tvalid),
    .cod_tready(cod_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_scan_in(ring_scan_in),
    .ring_scan_out(ring_scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // check windows
  // a domain is checked from its third clock edge with the reset pin low,
  // the edge on which the two-flop synchronizer lets the reset act, and
  // from then on to the end of the run, through every later reset
  integer core_reset_edges = 0;
  integer ring_reset_edges = 0;
  reg core_armed = 1'b0;
  reg ring_armed = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n)
      core_reset_edges <= 0;
    else
      core_reset_edges <= core_reset_edges + 1;
    if (~core_rst_n & (core_reset_edges == 2))
      core_armed <= 1'b1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n)
      ring_reset_edges <= 0;
    else
      ring_reset_edges <= ring_reset_edges + 1;
    if (~ring_rst_n & (ring_reset_edges == 2))
      ring_armed <= 1'b1;
  end

  // unknown-value checks
  localparam SIGNALS = 9;

  integer failures = 0;
  integer unknown_count [0:SIGNALS-1];
  real unknown_first [0:SIGNALS-1];
  integer core_samples = 0;
  integer ring_samples = 0;
  integer beats = 0;
  integer last_beats = 0;
  integer ring_bytes = 0;
  integer index;

  initial begin
    for (index = 0; index < SIGNALS; index = index + 1) begin
      unknown_count[index] = 0;
      unknown_first[index] = 0.0;
    end
  end

  function [8*16-1:0] signal_name;
    input integer number;
    begin
      case (number)
        0: signal_name = "pix_ready";
        1: signal_name = "cod_tvalid";
        2: signal_name = "cod_tlast";
        3: signal_name = "cod_tkeep";
        4: signal_name = "cod_tdata";
        5: signal_name = "scan_out";
        6: signal_name = "ring_out_valid";
        7: signal_name = "ring_out_data";
        default: signal_name = "ring_scan_out";
      endcase
    end
  endfunction

  task expect_known;
    input integer number;
    input [127:0] value;
    begin
      if (^value === 1'bx) begin
        if (unknown_count[number] == 0) begin
          unknown_first[number] = $realtime;
          $display("fourstate: %0s unknown at %0.3f ns, value %h", signal_name(number), $realtime, value);
        end
        unknown_count[number] = unknown_count[number] + 1;
        failures = failures + 1;
      end
    end
  endtask

  // sampled mid-cycle, away from both edges
  always @(negedge core_clk) begin
    if (core_armed) begin
      core_samples = core_samples + 1;
      expect_known(0, pix_ready);
      expect_known(1, cod_tvalid);
      expect_known(2, cod_tlast);
      expect_known(3, cod_tkeep);
      if (cod_tvalid === 1'b1)
        expect_known(4, cod_tdata);
      expect_known(5, scan_out);
      if ((cod_tvalid === 1'b1) & (cod_tready === 1'b1)) begin
        beats = beats + 1;
        if (cod_tlast === 1'b1)
          last_beats = last_beats + 1;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_samples = ring_samples + 1;
      expect_known(6, ring_out_valid);
      if (ring_out_valid === 1'b1) begin
        expect_known(7, ring_out_data);
        ring_bytes = ring_bytes + 1;
      end
      expect_known(8, ring_scan_out);
    end
  end

  // pixel source and coded stream sink
  // pixel values and both handshakes follow a fixed random sequence
  reg feeding = 1'b0;
  reg end_frame = 1'b0;
  reg end_sent = 1'b0;
  integer pixels = 0;
  integer seed = 1;
  reg [31:0] random_word;

  always @(posedge core_clk) begin
    random_word = $random(seed);
    if (pix_valid & pix_ready) begin
      pixels = pixels + 1;
      if (pix_eof)
        end_sent = 1'b1;
      pix_data <= {random_word[11:0], random_word[23:12], random_word[31:20]};
    end
    pix_valid <= feeding & ~end_sent & (random_word[2:0] != 3'd0);
    pix_eof <= end_frame;
    cod_tready <= random_word[5:3] != 3'd0;
  end

  // ring source
  // the node under test answers hop count 0 and forwards the rest
  task ring_send;
    input [47:0] packet;
    integer byte_index;
    begin
      for (byte_index = 0; byte_index < 6; byte_index = byte_index + 1) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = packet[8 * byte_index +: 8];
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
    end
  endtask

  reg ring_running = 1'b0;
  integer packet_number = 0;

  initial begin
    wait (ring_running);
    while (ring_running) begin
      case (packet_number % 8)
        0: ring_send({32'h0000_0000, 1'b0, 7'h00, 8'h00});
        1: ring_send({32'h0000_0040, 1'b1, 7'h01, 8'h00});
        2: ring_send({32'h0000_0000, 1'b0, 7'h02, 8'h00});
        3: ring_send({32'h0000_0000, 1'b0, 7'h03, 8'h00});
        4: ring_send({32'h1234_5678, 1'b1, 7'h02, 8'h01});
        5: ring_send({32'hCAFE_F00D, 1'b0, 7'h04, 8'h80});
        6: ring_send({32'h0000_0007, 1'b1, 7'h02, 8'h00});
        default: ring_send({32'h0000_0000, 1'b0, 7'h55, 8'h00});
      endcase
      packet_number = packet_number + 1;
      repeat (14) @(negedge ring_clk);
    end
  end

  // sequence
  integer cycles = 0;
  integer beats_before = 0;
  reg timed_out = 1'b0;

  task wait_beats;
    input integer target;
    begin
      cycles = 0;
      while ((beats < target) & (cycles < 20000)) begin
        @(negedge core_clk);
        cycles = cycles + 1;
      end
      if (beats < target) begin
        $display("fourstate: %0d beats expected by %0.3f ns, %0d seen", target, $realtime, beats);
        timed_out = 1'b1;
      end
    end
  endtask

  initial begin
    // power-up reset of both domains
    // the core leaves reset long before the ring, while every ring flop is still unknown
    fork
      begin
        repeat (8) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (20) @(negedge core_clk);
        feeding = 1'b1;
      end
      begin
        repeat (6) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_running = 1'b1;
      end
    join

    // core reset alone while beats are leaving
    // the first buffer closes early in row 2, so a few thousand pixels give coded beats
    wait_beats(16);
    @(negedge core_clk);
    $display("fourstate: core reset at %0.3f ns after %0d pixels and %0d beats", $realtime, pixels, beats);
    core_rst_n = 1'b0;
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;

    // ring reset alone during an incoming packet, with beats leaving again
    beats_before = beats;
    wait_beats(beats_before + 16);
    wait (ring_in_valid);
    repeat (2) @(negedge ring_clk);
    $display("fourstate: ring reset at %0.3f ns after %0d pixels and %0d beats", $realtime, pixels, beats);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2000) @(negedge core_clk);

    // a whole frame on request, about two minutes longer
    if ($test$plusargs("frame")) begin
      end_frame = 1'b1;
      cycles = 0;
      while ((last_beats == 0) & (cycles < 400000)) begin
        @(negedge core_clk);
        cycles = cycles + 1;
      end
      if (last_beats == 0) begin
        $display("fourstate: no frame trailer within %0d cycles", cycles);
        timed_out = 1'b1;
      end
    end
    feeding = 1'b0;
    repeat (500) @(negedge core_clk);
    ring_running = 1'b0;
    repeat (100) @(negedge ring_clk);

    $display("fourstate: %0d core and %0d ring samples, %0d pixels, %0d beats, %0d with tlast, %0d ring bytes",
      core_samples, ring_samples, pixels, beats, last_beats, ring_bytes);
    for (index = 0; index < SIGNALS; index = index + 1)
      if (unknown_count[index] != 0)
        $display("fourstate: %0s unknown in %0d samples from %0.3f ns", signal_name(index), unknown_count[index], unknown_first[index]);
    if ((failures == 0) & ~timed_out & (ring_bytes != 0))
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
