`timescale 1ns/1ps

module coder_lane_tb;

  localparam int PACKET_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 4096;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic reset = 1'b1;
  logic bins_valid = 1'b0;
  logic [3:0] bins_count = '0;
  logic [9:0] bins_value = '0;
  logic [49:0] bins_context = '0;
  logic bins_segment_end = 1'b0;
  logic chunk_ready = 1'b0;
  wire bins_ready;
  wire clock_enable;
  wire gated_clk;
  wire chunk_valid;
  wire [59:0] chunk_data;
  wire chunk_last;
  wire [5:0] chunk_bits;

  // the lane runs behind its clock gate, as in the block
  clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .reset(reset),
    .test_enable(1'b0),
    .gated_clk(gated_clk)
  );

  coder_lane dut (
    .clk(gated_clk),
    .reset(reset),
    .clock_enable(clock_enable),
    .bins_valid(bins_valid),
    .bins_ready(bins_ready),
    .bins_count(bins_count),
    .bins_value(bins_value),
    .bins_context(bins_context),
    .bins_segment_end(bins_segment_end),
    .chunk_valid(chunk_valid),
    .chunk_ready(chunk_ready),
    .chunk_data(chunk_data),
    .chunk_last(chunk_last),
    .chunk_bits(chunk_bits)
  );

  bit failed = 1'b0;

  function automatic void fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s", message);
    failed = 1'b1;
    $finish;
  endfunction

  logic [31:0] random_state = 32'h6B8B4567;

  function automatic int unsigned random_percent();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % 100;
  endfunction

  // vectors
  string case_name = "tests/cases/lane_states";
  logic [67:0] packets [0:PACKET_DEPTH-1];
  logic [63:0] expected [0:EXPECT_DEPTH-1];
  int packet_total = 0;
  int segment_total = 0;
  int gap_percent = 0;
  int stall_percent = 0;

  // packet feed
  int packet_next = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (reset) begin
      bins_valid <= 1'b0;
    end else if (!bins_valid || bins_ready) begin
      if (packet_next < packet_total && random_percent() >= gap_percent) begin
        bins_segment_end <= packets[packet_next][64];
        bins_count <= packets[packet_next][63:60];
        bins_value <= packets[packet_next][59:50];
        bins_context <= packets[packet_next][49:0];
        bins_valid <= 1'b1;
        packet_next = packet_next + 1;
      end else begin
        bins_valid <= 1'b0;
      end
    end
    chunk_ready <= !reset && random_percent() >= stall_percent;
  end

  // chunk checker against the model's stream
  int segment = 0;
  int segment_base = 0;
  int segment_bits = 0;
  int bits_taken = 0;
  bit held_valid = 1'b0;
  logic [59:0] held_data;
  logic held_last;
  logic [5:0] held_bits;

  function automatic bit expected_bit(input int index);
    logic [63:0] word;

    word = expected[segment_base + 1 + index / 60];
    return word[59 - index % 60];
  endfunction

  function automatic void open_segment();
    segment_bits = int'(expected[segment_base]);
    bits_taken = 0;
  endfunction

  always @(posedge clk) begin
    if (!failed && !reset) begin
      if (cycle > 400000)
        fail($sformatf("watchdog: packet %0d of %0d, segment %0d of %0d", packet_next, packet_total, segment, segment_total));

      if (held_valid && !chunk_valid)
        fail($sformatf("segment %0d: chunk_valid fell before the chunk was taken", segment));
      else if (held_valid && (chunk_data != held_data || chunk_last != held_last || chunk_bits != held_bits))
        fail($sformatf("segment %0d: chunk changed while chunk_ready was low", segment));
      held_valid = chunk_valid && !chunk_ready;
      held_data = chunk_data;
      held_last = chunk_last;
      held_bits = chunk_bits;

      if (chunk_valid && chunk_ready) begin
        if (segment >= segment_total)
          fail($sformatf("chunk %h after the last segment", chunk_data));
        else if (!chunk_last && chunk_bits != 6'd60)
          fail($sformatf("segment %0d: chunk of %0d bits without chunk_last", segment, chunk_bits));
        else if (chunk_bits > 6'd60)
          fail($sformatf("segment %0d: chunk_bits %0d", segment, chunk_bits));
        else if (bits_taken + int'(chunk_bits) > segment_bits)
          fail($sformatf("segment %0d: %0d bits or more, the model writes %0d", segment, bits_taken + int'(chunk_bits), segment_bits));
        else begin
          for (int index = 0; index < int'(chunk_bits) && !failed; index++) begin
            if (chunk_data[59 - index] != expected_bit(bits_taken + index))
              fail($sformatf("segment %0d bit %0d of %0d: expected %0d got %0d (chunk %h)", segment, bits_taken + index,
                             segment_bits, expected_bit(bits_taken + index), chunk_data[59 - index], chunk_data));
          end
          for (int index = int'(chunk_bits); index < 60 && !failed; index++) begin
            if (chunk_data[59 - index])
              fail($sformatf("segment %0d: chunk %h has bits past its %0d", segment, chunk_data, chunk_bits));
          end
          bits_taken = bits_taken + int'(chunk_bits);
          if (!failed && chunk_last) begin
            if (bits_taken != segment_bits)
              fail($sformatf("segment %0d ended after %0d bits, the model writes %0d", segment, bits_taken, segment_bits));
            segment_base = segment_base + 1 + (segment_bits + 59) / 60;
            segment = segment + 1;
            if (segment < segment_total)
              open_segment();
          end
        end
      end
    end
  end

  // load and run
  function automatic void load_vectors();
    int index;

    for (index = 0; index < PACKET_DEPTH; index++)
      packets[index] = {4'hF, 64'h0};
    for (index = 0; index < EXPECT_DEPTH; index++)
      expected[index] = {4'hF, 60'h0};
    $readmemh({case_name, ".bins"}, packets);
    $readmemh({case_name, ".exp"}, expected);

    packet_total = 0;
    while (packet_total < PACKET_DEPTH && packets[packet_total][67:64] != 4'hF)
      packet_total++;
    segment_total = 0;
    index = 0;
    while (index < EXPECT_DEPTH && expected[index][63:60] != 4'hF) begin
      segment_total++;
      index = index + 1 + (int'(expected[index]) + 59) / 60;
    end
    if (packet_total == 0 || segment_total == 0)
      fail($sformatf("%s holds no packets or no segments", case_name));
    for (index = 0; index < packet_total; index++)
      if (packets[index][63:60] > 4'd10)
        fail($sformatf("%s.bins packet %0d has %0d bins", case_name, index, packets[index][63:60]));
  endfunction

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (32'(seed) * 32'h9E3779B9);
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("case=%s", case_name));
    load_vectors();
    $display("%s: %0d packets, %0d segments, gaps %0d%%, stalls %0d%%", case_name, packet_total, segment_total, gap_percent, stall_percent);
    open_segment();

    repeat (4) @(negedge clk);
    if (bins_ready)
      fail("bins_ready high in reset");
    reset = 1'b0;

    while (!failed && segment < segment_total)
      @(negedge clk);
    repeat (200) @(negedge clk);
    if (!failed && (chunk_valid || packet_next != packet_total))
      fail($sformatf("left over: chunk_valid %b, packet %0d of %0d", chunk_valid, packet_next, packet_total));
    if (!failed) begin
      $display("%0d segments, %0d packets matched in %0d cycles", segment_total, packet_total, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
