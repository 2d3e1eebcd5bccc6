`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS and LENGTHS (16 bits a chain, chain 0 lowest, the ring chain last)
  `include "chains.vh"

  localparam EXTRA = 64;
  localparam MAX_CYCLES = 8192;

  // both clocks at 100 MHz, in phase
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;

  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  // shift mode, resets released, functional inputs idle
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg core_rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  reg [CHAINS-1:0] chain_in = {CHAINS{1'b0}};

  wire pix_ready;
  wire [127:0] cod_tdata;
  wire [15:0] cod_tkeep;
  wire cod_tlast;
  wire cod_tvalid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire ring_scan_out;
  wire [15:0] scan_out;
  wire [CHAINS-1:0] chain_out = {ring_scan_out, scan_out};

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
    .cod_tready(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(8'd0),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_scan_in(chain_in[CHAINS-1]),
    .ring_scan_out(ring_scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(chain_in[15:0]),
    .scan_out(scan_out)
  );

  // pattern: a 16-bit LFSR a chain, each from its own seed
  reg [15:0] lfsr [0:CHAINS-1];
  reg sent [0:CHAINS*MAX_CYCLES-1];
  integer length [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer chain;
  integer cycle;
  integer cycles;
  integer broken;
  reg expected;

  initial begin
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = LENGTHS[16 * chain +: 16];
      lfsr[chain] = 16'hace1 ^ (chain * 16'h1f3c);
      errors[chain] = 0;
      first_error[chain] = -1;
      compared[chain] = 0;
      if (length[chain] + EXTRA > cycles)
        cycles = length[chain] + EXTRA;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: chains longer than %0d cycles", MAX_CYCLES - EXTRA);
      $finish;
    end

    // bit t enters at rising edge t and leaves the chain's QN after edge t + length - 1;
    // every flop inverts, so an odd chain returns it inverted
    for (cycle = 0; cycle <= cycles; cycle = cycle + 1) begin
      @(negedge core_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain * MAX_CYCLES + cycle - length[chain]] ^ length[chain][0];
          compared[chain] = compared[chain] + 1;
          if (chain_out[chain] !== expected) begin
            if (errors[chain] == 0)
              first_error[chain] = cycle;
            errors[chain] = errors[chain] + 1;
          end
        end
        if (cycle < cycles) begin
          chain_in[chain] = lfsr[chain][0];
          sent[chain * MAX_CYCLES + cycle] = lfsr[chain][0];
          lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hb400 : 16'h0000);
        end
      end
    end

    broken = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (errors[chain] > 0) begin
        broken = broken + 1;
        $display("chain %0d: %0d flops, BROKEN, %0d of %0d bits wrong, first after %0d shifts",
          chain, length[chain], errors[chain], compared[chain], first_error[chain]);
      end else if (compared[chain] == 0) begin
        broken = broken + 1;
        $display("chain %0d: %0d flops, nothing compared", chain, length[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain], compared[chain]);
      end
    end
    if (broken == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains broken", broken, CHAINS);
    $finish;
  end

endmodule
