`timescale 1ns/1ps

module harbinger_enc_tb;

  localparam int PIXEL_DEPTH = 262144;
  localparam int WORD_DEPTH = 262144;
  localparam int RING_TIMEOUT = 400;
  localparam int LANES = 6;
  localparam int REVISION = 0;

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONFIG = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_FRAMES = 7'h03;
  localparam logic [6:0] ADDRESS_INFO = 7'h04;
  localparam logic [31:0] ID_VALUE = 32'h48454E43;

  localparam logic [3:0] TAG_RAW = 4'h8;
  localparam logic [3:0] TAG_SIDE = 4'h9;
  localparam logic [3:0] TAG_FRAME = 4'hF;

  // clocks
  real core_period = 1.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // ring_clk runs at 10.034 ns from an odd offset, so its edges slide across every core_clk phase
  localparam real RING_HALF = 5.017;
  real ring_half = RING_HALF;

  initial begin
    #3.71;
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  // design
  logic core_rst_n = 1'b0;
  logic [35:0] pix_data = '0;
  logic pix_eol = 1'b0;
  logic pix_eof = 1'b0;
  logic pix_valid = 1'b0;
  wire pix_ready;
  wire [127:0] cod_tdata;
  wire [15:0] cod_tkeep;
  wire cod_tlast;
  wire cod_tvalid;
  logic cod_tready = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_valid = 1'b0;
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
    .ring_scan_in(1'b0),
    .ring_scan_out(ring_scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // failure
  bit failed = 1'b0;

  function automatic void fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s", message);
    failed = 1'b1;
    $finish;
  endfunction

  // random source
  logic [31:0] random_state = 32'h2545F491;

  function automatic int unsigned random_percent();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % 100;
  endfunction

  // controls, written by the test sequence at falling edges only
  bit core_reset_request = 1'b1;
  bit core_pin_manual = 1'b0;
  bit ring_reset_request = 1'b1;
  bit pixel_feed = 1'b0;
  bit pixel_abort = 1'b0;
  int pixel_limit = PIXEL_DEPTH;
  int pixel_gap_percent = 0;
  int ready_mode = 0;
  int ready_stall_percent = 0;
  bit tvalid_must_be_low = 1'b0;
  longint watchdog_cycles = 64'd2000000;

  // case data
  string case_dir = "tests/cases";
  string case_name = "";
  logic [39:0] pixel_memory [0:PIXEL_DEPTH-1];
  logic [63:0] expect_memory [0:WORD_DEPTH-1];
  int pixel_total = 0;
  int expect_total = 0;
  int case_frames = 0;
  int case_stripe_rows = 0;
  int case_lanes = 0;
  int case_revision = 0;

  // pixel port and cod_tready
  longint cycle = 0;
  int pixel_accepted = 0;
  longint first_pixel_cycle = -1;
  longint last_pixel_cycle = -1;
  realtime core_reset_change_time = 0.0;

  always @(posedge core_clk) begin
    bit taken;

    cycle = cycle + 1;

    if (!core_pin_manual) begin
      if (core_rst_n == core_reset_request)
        core_reset_change_time = $realtime;
      core_rst_n <= !core_reset_request;
    end

    taken = pix_valid && pix_ready;
    if (taken) begin
      if (first_pixel_cycle < 0)
        first_pixel_cycle = cycle;
      last_pixel_cycle = cycle;
      pixel_accepted = pixel_accepted + 1;
    end

    if (pixel_abort) begin
      pix_valid <= 1'b0;
    end else if (!pix_valid || taken) begin
      if (pixel_feed && pixel_accepted < pixel_total && pixel_accepted < pixel_limit && random_percent() >= pixel_gap_percent) begin
        pix_eof <= pixel_memory[pixel_accepted][37];
        pix_eol <= pixel_memory[pixel_accepted][36];
        pix_data <= pixel_memory[pixel_accepted][35:0];
        pix_valid <= 1'b1;
      end else begin
        pix_valid <= 1'b0;
      end
    end

    case (ready_mode)
      0: cod_tready <= 1'b1;
      1: cod_tready <= 1'b0;
      default: cod_tready <= random_percent() >= ready_stall_percent;
    endcase
  end

  // output checker state
  bit output_discard = 1'b0;
  int expect_next = 0;
  int frame_end = 0;
  int frames_seen = 0;
  int frames_total = 0;
  int words_in_frame = 0;
  int words_seen = 0;
  logic [1:0] status_errors_expected = 2'b00;
  int tag_cursor [0:15];
  int tag_count [0:15];

  function automatic string frame_label();
    return $sformatf("%s frame %0d", case_name, frames_seen);
  endfunction

  function automatic string tag_name(input int tag);
    string digits;

    digits = "0123456789ABCDEF";
    if (tag == TAG_RAW)
      return "tag 8 (raw)";
    if (tag == TAG_SIDE)
      return "tag 9 (side)";
    if (tag == TAG_FRAME)
      return "tag F (frame trailer)";
    if (tag < LANES)
      return $sformatf("tag %0d (lane)", tag);
    if (tag < TAG_RAW)
      return $sformatf("tag %0d (lane above LANES)", tag);
    return $sformatf("tag %s (reserved)", digits.substr(tag, tag));
  endfunction

  // index of the next expected word of a tag in the current frame, frame_end if there is none
  function automatic int next_of_tag(input int tag, input int from);
    int index;

    index = from;
    while (index < frame_end && expect_memory[index][63:60] != 4'(tag))
      index++;
    return index;
  endfunction

  function automatic void open_frame();
    frame_end = expect_next;
    while (frame_end < expect_total && expect_memory[frame_end][63:60] != TAG_FRAME)
      frame_end++;
    for (int tag = 0; tag < 16; tag++) begin
      tag_cursor[tag] = expect_next;
      tag_count[tag] = 0;
    end
    words_in_frame = 0;
  endfunction

  function automatic void close_frame(input logic [63:0] word);
    int index;

    if (expect_next >= expect_total) begin
      fail($sformatf("%s: frame trailer %h after the last expected frame", frame_label(), word));
      return;
    end
    for (int tag = 0; tag < 16; tag++) begin
      index = next_of_tag(tag, tag_cursor[tag]);
      if (index < frame_end) begin
        fail($sformatf("%s %s index %0d: expected %h got the frame trailer %h first", frame_label(), tag_name(tag), tag_count[tag], expect_memory[index], word));
        return;
      end
    end
    if (word != expect_memory[frame_end]) begin
      fail($sformatf("%s %s index 0: expected %h got %h", frame_label(), tag_name(TAG_FRAME), expect_memory[frame_end], word));
      return;
    end

    status_errors_expected = status_errors_expected | {word[30], word[31]};
    $display("frame %0d of %s: %0d words, %0d rows, matched", frames_seen, case_name, words_in_frame + 1, word[59:40]);
    expect_next = frame_end + 1;
    frames_seen++;
    frames_total++;
    words_seen++;
    open_frame();
  endfunction

  // words of one tag come in stream order, tags interleave freely within a frame
  function automatic void take_word(input logic [63:0] word);
    int tag;
    int index;

    tag = word[63:60];
    if (tag == TAG_FRAME) begin
      close_frame(word);
      return;
    end
    if (tag > TAG_SIDE) begin
      fail($sformatf("%s %s index %0d: reserved tag in word %h", frame_label(), tag_name(tag), tag_count[tag], word));
      return;
    end
    if (expect_next >= expect_total) begin
      fail($sformatf("%s %s index %0d: word %h after the last expected frame", frame_label(), tag_name(tag), tag_count[tag], word));
      return;
    end
    index = next_of_tag(tag, tag_cursor[tag]);
    if (index >= frame_end) begin
      fail($sformatf("%s %s index %0d: expected none (the frame has %0d) got %h", frame_label(), tag_name(tag), tag_count[tag], tag_count[tag], word));
      return;
    end
    if (word != expect_memory[index]) begin
      fail($sformatf("%s %s index %0d: expected %h got %h", frame_label(), tag_name(tag), tag_count[tag], expect_memory[index], word));
      return;
    end
    tag_cursor[tag] = index + 1;
    tag_count[tag]++;
    words_in_frame++;
    words_seen++;
  endfunction

  // coded stream monitor
  int core_low_cycles = 0;
  bit held_valid = 1'b0;
  bit held_ready = 1'b0;
  logic [127:0] held_data = '0;
  logic [15:0] held_keep = '0;
  bit held_last = 1'b0;
  bit reset_acted = 1'b0;

  always @(posedge core_clk) begin
    if (!failed) begin
      if (!core_rst_n)
        core_low_cycles = core_low_cycles + 1;
      else
        core_low_cycles = 0;

      // outputs carry the power-up state until the synchronized reset has reached the flops
      if (core_low_cycles >= 4)
        reset_acted = 1'b1;

      if (cycle > watchdog_cycles)
        fail($sformatf("watchdog: %0d core cycles, %s pixel %0d of %0d, word %0d of %0d", cycle, case_name, pixel_accepted, pixel_total, expect_next, expect_total));

      // reset and idle levels
      if (core_low_cycles >= 4 && pix_ready)
        fail("pix_ready high while the core is in reset");
      if (core_low_cycles >= 4 && cod_tvalid)
        fail("cod_tvalid high while the core is in reset");
      if (tvalid_must_be_low && cod_tvalid)
        fail("cod_tvalid high after a core reset with no pixel given");

      // stream stability
      if (reset_acted && core_low_cycles == 0 && held_valid && !held_ready) begin
        if (!cod_tvalid)
          fail("cod_tvalid fell before the beat was taken");
        else if (cod_tdata != held_data || cod_tkeep != held_keep || cod_tlast != held_last)
          fail($sformatf("beat changed while cod_tready was low: %h %h %b became %h %h %b", held_data, held_keep, held_last, cod_tdata, cod_tkeep, cod_tlast));
      end
      held_valid = cod_tvalid;
      held_ready = cod_tready;
      held_data = cod_tdata;
      held_keep = cod_tkeep;
      held_last = cod_tlast;

      // beats
      if (reset_acted && cod_tvalid && cod_tready && !output_discard) begin
        if (cod_tkeep != 16'hFFFF && cod_tkeep != 16'h00FF)
          fail($sformatf("%s: cod_tkeep %h", frame_label(), cod_tkeep));
        else if (cod_tkeep == 16'h00FF && !cod_tlast)
          fail($sformatf("%s: one-word beat %h without cod_tlast", frame_label(), cod_tdata[63:0]));
        else if (cod_tkeep == 16'hFFFF && cod_tdata[63:60] == TAG_FRAME)
          fail($sformatf("%s: frame trailer %h in the low word of a two-word beat", frame_label(), cod_tdata[63:0]));
        else if (cod_tlast != ((cod_tkeep == 16'h00FF ? cod_tdata[63:60] : cod_tdata[127:124]) == TAG_FRAME))
          fail($sformatf("%s: cod_tlast %b on beat %h", frame_label(), cod_tlast, cod_tdata));
        else begin
          take_word(cod_tdata[63:0]);
          if (cod_tkeep == 16'hFFFF && !failed)
            take_word(cod_tdata[127:64]);
        end
      end
    end
  end

  // ring master, bytes out
  logic [47:0] ring_tx_packet = '0;
  logic [47:0] ring_tx_chained = '0;
  bit ring_tx_chain = 1'b0;
  bit ring_tx_start = 1'b0;
  bit ring_tx_wait_core = 1'b0;
  bit ring_tx_timed = 1'b0;
  int ring_tx_index = 6;
  int ring_high_cycles = 0;
  longint ring_tx_edge = 0;
  longint ring_tx_done_edge = 0;
  longint ring_tx_mark_edge = 0;

  // scripted ring cycles ahead of the packet sender, one {mark, last, reset_n, valid, byte} per edge
  localparam logic [11:0] STEP_IDLE = 12'h200;
  localparam logic [11:0] STEP_VALID = 12'h300;
  localparam logic [11:0] STEP_RESET = 12'h000;
  localparam logic [11:0] STEP_LAST = 12'h400;
  localparam logic [11:0] STEP_MARK = 12'h800;
  logic [11:0] ring_script [$];

  // the two-flop synchronizer holds the node in reset for two more edges, so no byte is sent before then
  always @(posedge ring_clk) begin
    logic [11:0] step;

    ring_tx_edge = ring_tx_edge + 1;
    if (ring_rst_n)
      ring_high_cycles = ring_high_cycles + 1;
    else
      ring_high_cycles = 0;

    if (ring_script.size() != 0) begin
      step = ring_script.pop_front();
      ring_rst_n <= step[9];
      ring_in_valid <= step[8];
      ring_in_data <= step[7:0];
      if (step[10])
        ring_tx_done_edge = ring_tx_edge + 1;
      if (step[11])
        ring_tx_mark_edge = ring_tx_edge + 1;
    end else begin
      ring_rst_n <= !ring_reset_request;
      if (ring_reset_request) begin
        ring_tx_index = 6;
        ring_tx_start = 1'b0;
        ring_tx_chain = 1'b0;
      end else if (ring_tx_start && ring_tx_index == 6 && ring_high_cycles >= 2 && (!ring_tx_wait_core || core_rst_n)) begin
        ring_tx_index = 0;
        ring_tx_start = 1'b0;
      end

      if (ring_tx_index < 6) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_tx_packet[8 * ring_tx_index +: 8];
        ring_tx_index = ring_tx_index + 1;
        if (ring_tx_index == 6 && ring_tx_timed) begin
          ring_tx_done_edge = ring_tx_edge + 1;
          ring_tx_timed = 1'b0;
        end
        if (ring_tx_index == 6 && ring_tx_chain) begin
          ring_tx_packet = ring_tx_chained;
          ring_tx_chain = 1'b0;
          ring_tx_index = 0;
        end
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= 8'h00;
      end
    end
  end

  function automatic void script_packet(input logic [47:0] packet, input logic [11:0] first_flags, input logic [11:0] last_flags);
    for (int index = 0; index < 6; index++)
      ring_script.push_back(STEP_VALID | (index == 0 ? first_flags : 12'h0) | (index == 5 ? last_flags : 12'h0) | 12'(packet[8 * index +: 8]));
  endfunction

  function automatic void script_idle(input int cycles);
    repeat (cycles)
      ring_script.push_back(STEP_IDLE);
  endfunction

  // ring master, bytes in
  logic [47:0] ring_rx_packet = '0;
  logic [47:0] ring_rx_last = '0;
  int ring_rx_count = 0;
  int ring_rx_packets = 0;
  int ring_expected = 0;
  int ring_low_cycles = 0;
  longint ring_rx_edge = 0;
  longint ring_rx_first_edge = 0;
  longint ring_rx_last_first_edge = 0;
  longint ring_rx_last_end_edge = 0;
  bit ring_reset_acted = 1'b0;

  always @(posedge ring_clk) begin
    ring_rx_edge = ring_rx_edge + 1;
    if (!failed) begin
      if (!ring_rst_n) begin
        ring_low_cycles = ring_low_cycles + 1;
        ring_rx_count = 0;
        if (ring_low_cycles >= 4)
          ring_reset_acted = 1'b1;
        if (ring_low_cycles >= 4 && ring_out_valid)
          fail("ring_out_valid high while the ring is in reset");
      end else if (ring_reset_acted) begin
        ring_low_cycles = 0;
        if (ring_out_valid) begin
          if (ring_expected == 0)
            fail($sformatf("ring_out byte %h with no packet outstanding", ring_out_data));
          if (ring_rx_count == 0)
            ring_rx_first_edge = ring_rx_edge;
          ring_rx_packet[8 * ring_rx_count +: 8] = ring_out_data;
          ring_rx_count = ring_rx_count + 1;
          if (ring_rx_count == 6) begin
            ring_rx_last = ring_rx_packet;
            ring_rx_last_first_edge = ring_rx_first_edge;
            ring_rx_last_end_edge = ring_rx_edge;
            ring_rx_packets = ring_rx_packets + 1;
            ring_rx_count = 0;
            if (ring_expected > 0)
              ring_expected = ring_expected - 1;
          end
        end else if (ring_rx_count != 0) begin
          fail($sformatf("ring packet broken after %0d bytes", ring_rx_count));
        end
      end
    end
  end

  // edges from the one that takes a command's last byte to the one that takes its response's first byte
  int ring_response_max = -1;

  function automatic void note_response(input logic [47:0] packet);
    longint latency;

    if (packet[7:0] != 8'h00 || ring_tx_done_edge <= 0)
      return;
    latency = ring_rx_last_first_edge - ring_tx_done_edge;
    if (latency > ring_response_max)
      ring_response_max = int'(latency);
  endfunction

  // ring access
  bit ring_lock = 1'b0;
  bit ring_traffic_on = 1'b0;
  bit ring_traffic_idle = 1'b1;
  int ring_not_ready_seen = 0;

  task automatic ring_acquire();
    while (ring_lock)
      @(negedge ring_clk);
    ring_lock = 1'b1;
  endtask

  task automatic ring_load(input logic [47:0] packet, input bit wait_core);
    ring_tx_packet = packet;
    ring_tx_wait_core = wait_core;
    ring_tx_start = 1'b1;
    ring_tx_timed = 1'b1;
    ring_tx_done_edge = 0;
    ring_expected = 1;
  endtask

  task automatic ring_send(input logic [47:0] packet, input bit wait_core);
    @(negedge ring_clk);
    ring_load(packet, wait_core);
  endtask

  task automatic ring_sent();
    while (ring_tx_start || ring_tx_index < 6)
      @(negedge ring_clk);
  endtask

  task automatic ring_receive(input int packets_before, input logic [47:0] packet, output logic [47:0] reply);
    int waited;

    waited = 0;
    while (ring_rx_packets == packets_before) begin
      @(negedge ring_clk);
      waited++;
      if (waited > RING_TIMEOUT) begin
        fail($sformatf("no ring reply to packet %h", packet));
        return;
      end
    end
    reply = ring_rx_last;
    note_response(packet);
  endtask

  task automatic ring_exchange(input logic [47:0] packet, output logic [47:0] reply);
    int packets_before;

    ring_acquire();
    packets_before = ring_rx_packets;
    ring_send(packet, 1'b0);
    ring_receive(packets_before, packet, reply);
    ring_lock = 1'b0;
  endtask

  function automatic logic [47:0] command(input int hop, input bit write, input logic [6:0] address, input logic [31:0] data);
    return {data, write, address, 1'b0, 7'(hop)};
  endfunction

  function automatic string packet_text(input logic [47:0] packet);
    return $sformatf("header %h byte1 %h data %h", packet[7:0], packet[15:8], packet[47:16]);
  endfunction

  // register access through the ring, header 0x80 | status
  task automatic register_access(input bit write, input logic [6:0] address, input logic [31:0] data, input logic [7:0] header, output logic [31:0] value);
    logic [47:0] request;
    logic [47:0] reply;

    request = command(0, write, address, data);
    ring_exchange(request, reply);
    value = reply[47:16];
    if (failed)
      return;
    if (reply[7:0] != header || reply[15:8] != request[15:8])
      fail($sformatf("%s of register %h: expected header %h byte1 %h, got %s", write ? "write" : "read", address, header, request[15:8], packet_text(reply)));
    else if (header == 8'h80 && write)
      write_reply_check(address, data, value);
  endtask

  // a write is answered with the register value after the access. Where the data alone does not
  // give it, the register is read back at once; busy may change in between, so STATUS is
  // compared on its error bits.
  task automatic write_reply_check(input logic [6:0] address, input logic [31:0] data, input logic [31:0] value);
    logic [47:0] request;
    logic [47:0] reply;
    logic [31:0] after;
    logic [31:0] mask;

    if (address == ADDRESS_ID)
      after = ID_VALUE;
    else if (address == ADDRESS_INFO)
      after = {24'h0, 4'(REVISION), 4'(LANES)};
    else if (address == ADDRESS_CONFIG && data[11:0] != 12'd0 && data[5:0] == 6'd0)
      after = {20'h0, data[11:0]};
    else begin
      request = command(0, 1'b0, address, 32'h0);
      ring_exchange(request, reply);
      if (failed)
        return;
      if (reply[15:0] != {request[15:8], 8'h80}) begin
        fail($sformatf("read of register %h after a write: expected header 80 byte1 %h, got %s", address, request[15:8], packet_text(reply)));
        return;
      end
      after = reply[47:16];
    end
    mask = address == ADDRESS_STATUS ? 32'h0000_0007 : 32'hFFFF_FFFF;
    if (!failed && (value & mask) != (after & mask))
      fail($sformatf("write of %h to register %h: reply data %h, the register holds %h", data, address, value, after));
  endtask

  task automatic register_expect(input logic [6:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;

    register_access(1'b0, address, 32'h0, 8'h80, value);
    if (!failed && (value & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  task automatic register_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] value;

    register_access(1'b1, address, data, 8'h80, value);
  endtask

  task automatic ring_forward(input logic [47:0] packet, input logic [47:0] expected);
    logic [47:0] reply;

    ring_exchange(packet, reply);
    if (!failed && reply != expected)
      fail($sformatf("packet %s should come back as %s, got %s", packet_text(packet), packet_text(expected), packet_text(reply)));
  endtask

  task automatic status_wait(input logic [31:0] expected, input string event_name);
    logic [31:0] value;

    for (int attempt = 0; attempt < 20 && !failed; attempt++) begin
      register_access(1'b0, ADDRESS_STATUS, 32'h0, 8'h80, value);
      if (value == expected)
        return;
      wait_core(500);
    end
    fail($sformatf("STATUS reads %h after the %s, expected %h", value, event_name, expected));
  endtask

  // a read whose reply crosses back while the test changes the register. ring_clk is slowed to a 1 us
  // period after the last byte, and ring_slow_point rises 60 ns after the second slow edge, once the
  // command has reached the core.
  bit ring_slow_point = 1'b0;

  task automatic register_read_slow(input logic [6:0] address, output logic [47:0] reply);
    logic [47:0] request;
    int packets_before;

    request = command(0, 1'b0, address, 32'h0);
    ring_acquire();
    packets_before = ring_rx_packets;
    ring_send(request, 1'b0);
    ring_sent();
    @(posedge ring_clk);
    #0.1;
    ring_half = 500.0;
    repeat (2) @(posedge ring_clk);
    #60;
    ring_slow_point = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_half = RING_HALF;
    ring_slow_point = 1'b0;
    ring_receive(packets_before, request, reply);
    ring_lock = 1'b0;
  endtask

  // a second packet while the node is busy with the first, as twelve consecutive bytes or during the reply
  task automatic ring_send_while_busy(input logic [47:0] first, input logic [47:0] second, input bit during_reply, output logic [47:0] reply);
    int packets_before;

    ring_acquire();
    packets_before = ring_rx_packets;
    @(negedge ring_clk);
    ring_load(first, 1'b0);
    ring_tx_chained = second;
    ring_tx_chain = !during_reply;
    if (during_reply) begin
      while (!failed && ring_rx_count < 2 && ring_rx_packets == packets_before)
        @(negedge ring_clk);
      ring_tx_packet = second;
      ring_tx_start = 1'b1;
    end
    ring_receive(packets_before, first, reply);
    wait_ring(RING_TIMEOUT);
    if (!failed && ring_rx_packets != packets_before + 1)
      fail($sformatf("%0d replies to a packet sent while the node was busy", ring_rx_packets - packets_before));
    ring_lock = 1'b0;
  endtask

  // a CONFIG write overtaken by a core reset. CONFIG reads 64 after the reset whether the write ran
  // before it or was caught pending.
  task automatic write_at_core_reset(input int delay, output logic [7:0] header);
    logic [47:0] request;
    logic [47:0] reply;
    logic [31:0] value;
    int packets_before;

    request = command(0, 1'b1, ADDRESS_CONFIG, 32'd128);
    ring_acquire();
    packets_before = ring_rx_packets;
    ring_send(request, 1'b0);
    ring_sent();
    repeat (delay) @(negedge core_clk);
    core_reset_request = 1'b1;
    ring_receive(packets_before, request, reply);
    ring_lock = 1'b0;
    header = reply[7:0];
    if (!failed && (reply[15:8] != request[15:8] || (header != 8'h80 && header != 8'h81) || (header == 8'h80 && reply[47:16] != 32'd128)))
      fail($sformatf("write overtaken by a core reset %0d cycles after its last byte answered %s", delay, packet_text(reply)));
    wait_core(100);
    core_reset_end();
    wait_ring(20);
    register_access(1'b0, ADDRESS_CONFIG, 32'h0, 8'h80, value);
    if (!failed && value != 32'd64)
      fail($sformatf("CONFIG reads %h after a core reset %0d cycles after a write answered %h", value, delay, header));
  endtask

  // a write of a refused height sent during a core reset. Only a write answered done may run, and it
  // sets config_error. Every byte of the packet is 81, so a command made from any part of it is also
  // a refused CONFIG write.
  task automatic write_at_reset_end(input int delay, output logic [7:0] header);
    logic [47:0] request;
    logic [47:0] reply;
    logic [31:0] value;
    int packets_before;

    request = command(0, 1'b1, ADDRESS_CONFIG, 32'h8181_8181);
    @(negedge core_clk);
    core_reset_request = 1'b1;
    wait_ring(4);
    ring_acquire();
    packets_before = ring_rx_packets;
    ring_send(request, 1'b0);
    repeat (delay) @(negedge core_clk);
    core_reset_request = 1'b0;
    ring_receive(packets_before, request, reply);
    ring_lock = 1'b0;
    header = reply[7:0];
    if (!failed && (reply[15:8] != request[15:8] || (header != 8'h80 && header != 8'h81) ||
                    (header == 8'h80 && reply[47:16] != 32'd64) || (header == 8'h81 && reply[47:16] != request[47:16])))
      fail($sformatf("write sent %0d cycles before a core reset ends answered %s", delay, packet_text(reply)));
    wait_ring(20);
    register_access(1'b0, ADDRESS_STATUS, 32'h0, 8'h80, value);
    if (!failed && value != (header == 8'h80 ? 32'h0000_0004 : 32'h0))
      fail($sformatf("STATUS reads %h after a write answered %h, sent %0d cycles before a core reset ended", value, header, delay));
    register_access(1'b0, ADDRESS_CONFIG, 32'h0, 8'h80, value);
    if (!failed && value != 32'd64)
      fail($sformatf("CONFIG reads %h after a write answered %h, sent %0d cycles before a core reset ended", value, header, delay));
    register_write(ADDRESS_STATUS, 32'h0000_0004);
  endtask

  // a core reset pulse on the pin after a completed write. The pulse starts 20 ps after a ring_clk
  // edge, so an 8 ns pulse and the internal reset that follows it both end before the next edge.
  // The write must not run again, and no packet may leave the ring unasked. The ID read changes
  // the number of commands before the write, so both states of a command toggle are covered.
  task automatic short_core_reset(input realtime width, input logic [31:0] height, input bit id_read);
    longint edge_before;
    logic [31:0] value;

    if (id_read)
      register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
    register_write(ADDRESS_CONFIG, height);
    wait_ring(3);
    @(posedge ring_clk);
    #0.02;
    edge_before = ring_tx_edge;
    core_pin_manual = 1'b1;
    core_rst_n = 1'b0;
    core_reset_change_time = $realtime;
    #(width);
    core_rst_n = 1'b1;
    core_reset_change_time = $realtime;
    core_pin_manual = 1'b0;
    if (width < 10.0 && ring_tx_edge != edge_before)
      fail($sformatf("the %0.1f ns core reset spans a ring_clk edge", width));

    wait_ring(40);
    register_access(1'b0, ADDRESS_CONFIG, 32'h0, 8'h80, value);
    if (!failed && value != 32'd64)
      fail($sformatf("CONFIG reads %h after a %0.1f ns core reset that followed a write of %0d, expected 64", value, width, height));
    $display("%0.1f ns core reset after a write of %0d: CONFIG reads %0d", width, height, value);
  endtask

  // an ID read is answered done or not ready; which one depends on the core reset level seen across the crossing
  task automatic ring_probe();
    logic [47:0] request;
    logic [47:0] reply;
    realtime start_time;
    bit level_at_start;
    int packets_before;

    request = command(0, 1'b0, ADDRESS_ID, 32'h0);
    ring_acquire();
    start_time = $realtime;
    level_at_start = core_rst_n;
    packets_before = ring_rx_packets;
    ring_send(request, 1'b0);
    ring_receive(packets_before, request, reply);
    ring_lock = 1'b0;
    if (failed)
      return;

    if (reply[15:8] != request[15:8] || (reply[7:0] != 8'h80 && reply[7:0] != 8'h81)) begin
      fail($sformatf("ID read during traffic: %s", packet_text(reply)));
    end else if (reply[7:0] == 8'h80 && reply[47:16] != ID_VALUE) begin
      fail($sformatf("ID read during traffic returns %h", reply[47:16]));
    end else if (core_reset_change_time < start_time - 60.0 && core_rst_n == level_at_start) begin
      if (!core_rst_n && reply[7:0] != 8'h81)
        fail($sformatf("ID read while the core is in reset answered %s", packet_text(reply)));
      if (core_rst_n && reply[7:0] != 8'h80 && core_reset_change_time < start_time - 100.0)
        fail($sformatf("ID read with the core running answered %s", packet_text(reply)));
    end
    if (reply[7:0] == 8'h81)
      ring_not_ready_seen++;
  endtask

  task automatic ring_traffic();
    int count;

    count = 0;
    ring_traffic_idle = 1'b0;
    while (ring_traffic_on && !failed) begin
      if (count % 3 == 2)
        ring_forward(command(1, 1'b1, ADDRESS_CONFIG, 32'h0000_0C00 + count), command(0, 1'b1, ADDRESS_CONFIG, 32'h0000_0C00 + count));
      else
        ring_probe();
      count++;
      repeat (2) @(negedge ring_clk);
    end
    ring_traffic_idle = 1'b1;
  endtask

  task automatic ring_traffic_start();
    ring_traffic_on = 1'b1;
    ring_traffic_idle = 1'b0;
    fork
      ring_traffic();
    join_none
  endtask

  task automatic ring_traffic_stop();
    ring_traffic_on = 1'b0;
    while (!ring_traffic_idle)
      @(negedge ring_clk);
  endtask

  // cases
  task automatic read_config(input string name);
    int file;
    int code;
    int value;
    string line;
    string key;

    case_frames = -1;
    case_stripe_rows = -1;
    case_lanes = -1;
    case_revision = -1;
    pixel_total = -1;
    expect_total = -1;
    file = $fopen({case_dir, "/", name, ".cfg"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/%s.cfg", case_dir, name));
      return;
    end
    while ($fgets(line, file) > 0) begin
      code = $sscanf(line, "%s %d", key, value);
      if (code == 2) begin
        case (key)
          "stripe_rows": case_stripe_rows = value;
          "lanes": case_lanes = value;
          "revision": case_revision = value;
          "frames": case_frames = value;
          "pixels": pixel_total = value;
          "words": expect_total = value;
          default: ;
        endcase
      end
    end
    $fclose(file);
    if (case_frames < 1 || case_stripe_rows < 1 || case_lanes < 0 || case_revision < 0 || pixel_total < 1 || expect_total < 1)
      fail($sformatf("%s/%s.cfg lacks a count", case_dir, name));
    else if (pixel_total > PIXEL_DEPTH || expect_total > WORD_DEPTH)
      fail($sformatf("%s holds %0d pixels and %0d words, more than the bench stores", name, pixel_total, expect_total));
    else if (case_lanes != LANES)
      fail($sformatf("%s was made for %0d lanes", name, case_lanes));
  endtask

  // transfers with a line error
  int error_pixels[$];

  function automatic void find_error_pixels(input int pixels);
    int column;
    bit eol;
    bit eof;

    column = 0;
    error_pixels.delete();
    for (int index = 0; index < pixels; index++) begin
      eol = pixel_memory[index][36];
      eof = pixel_memory[index][37];
      if (((eol || eof) && column != 1023) || (column == 1023 && !eol))
        error_pixels.push_back(index);
      column = (eol || eof || column == 1023) ? 0 : column + 1;
    end
  endfunction

  // frame count, a side chunk in every frame and no reserved tag in the case itself
  function automatic void check_expected(input string name);
    int frames;
    int side;
    logic [3:0] tag;

    frames = 0;
    side = 0;
    for (int index = 0; index < expect_total; index++) begin
      tag = expect_memory[index][63:60];
      if (tag == TAG_FRAME) begin
        if (side == 0)
          fail($sformatf("%s.exp frame %0d has no side chunk", name, frames));
        frames++;
        side = 0;
      end else if (tag == TAG_SIDE) begin
        side++;
      end else if (tag > TAG_SIDE) begin
        fail($sformatf("%s.exp word %0d has the reserved tag %h", name, index, tag));
      end
    end
    if (frames != case_frames)
      fail($sformatf("%s.exp holds %0d frames, %s.cfg gives %0d", name, frames, name, case_frames));
  endfunction

  // loads a case with the pixel port and the checker idle
  task automatic load_case(input string name, input bit start_feed);
    int pixels;

    read_config(name);
    if (failed)
      return;
    pixels = pixel_total;
    pixel_total = 0;
    for (int index = 0; index < pixels; index++)
      pixel_memory[index] = 40'hFF_FFFF_FFFF;
    for (int index = 0; index < expect_total; index++)
      expect_memory[index] = {TAG_RAW, 60'h0};
    $readmemh({case_dir, "/", name, ".pix"}, pixel_memory, 0, pixels - 1);
    $readmemh({case_dir, "/", name, ".exp"}, expect_memory, 0, expect_total - 1);
    if (pixel_memory[pixels - 1][39:38] != 2'b00 || !pixel_memory[pixels - 1][37])
      fail($sformatf("%s.pix is shorter than %0d pixels or does not end with pix_eof", name, pixels));
    if (expect_memory[expect_total - 1][63:60] != TAG_FRAME)
      fail($sformatf("%s.exp is shorter than %0d words or does not end with a frame trailer", name, expect_total));
    check_expected(name);
    find_error_pixels(pixels);

    @(negedge core_clk);
    case_name = name;
    pixel_accepted = 0;
    pixel_total = pixels;
    expect_next = 0;
    frames_seen = 0;
    status_errors_expected = 2'b00;
    open_frame();
    output_discard = 1'b0;
    pixel_abort = 1'b0;
    pixel_limit = PIXEL_DEPTH;
    pixel_feed = start_feed;
    $display("case %s: %0d pixels, %0d frames, %0d words, stripe rows %0d", name, pixels, case_frames, expect_total, case_stripe_rows);
  endtask

  task automatic wait_case();
    longint limit;

    limit = cycle + 8 * longint'(pixel_total) + 200000;
    while (!failed && (pixel_accepted < pixel_total || expect_next < expect_total || frames_seen < case_frames)) begin
      @(negedge core_clk);
      if (cycle > limit)
        fail($sformatf("watchdog: %s stalled at pixel %0d of %0d, word %0d of %0d", case_name, pixel_accepted, pixel_total, expect_next, expect_total));
    end
    pixel_feed = 1'b0;
  endtask

  task automatic run_case(input string name);
    load_case(name, 1'b1);
    wait_case();
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_pixels(input int count);
    while (!failed && pixel_accepted < count)
      @(negedge core_clk);
  endtask

  // core reset, with the interrupted frame dropped
  task automatic core_reset_begin();
    @(negedge core_clk);
    core_reset_request = 1'b1;
    output_discard = 1'b1;
    pixel_abort = 1'b1;
    pixel_feed = 1'b0;
  endtask

  task automatic core_reset_end();
    @(negedge core_clk);
    core_reset_request = 1'b0;
  endtask

  task automatic start_up();
    wait_ring(10);
    @(negedge ring_clk);
    ring_reset_request = 1'b0;
    @(negedge core_clk);
    core_reset_request = 1'b0;
    wait_core(100);
  endtask

  task automatic check_frames_register();
    register_expect(ADDRESS_FRAMES, frames_total, 32'hFFFF_FFFF);
  endtask

  // runs
  task automatic test_textured();
    logic [47:0] reply;

    register_write(ADDRESS_CONFIG, 32'd128);
    register_expect(ADDRESS_CONFIG, 32'd128, 32'hFFFF_FFFF);
    register_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);

    // the frame starts while the reply of a STATUS read crosses back
    fork
      register_read_slow(ADDRESS_STATUS, reply);
      begin
        wait (ring_slow_point);
        load_case("tall", 1'b1);
      end
    join
    if (!failed && reply != {32'h0, 1'b0, ADDRESS_STATUS, 8'h80})
      fail($sformatf("STATUS read before the first pixel answered %s, busy must be clear", packet_text(reply)));
    if (case_stripe_rows != 128)
      fail($sformatf("tall case has stripe rows %0d", case_stripe_rows));

    // a new height during the frame is kept for the next frame
    wait_pixels(pixel_total / 4);
    register_expect(ADDRESS_STATUS, 32'h0000_0100, 32'hFFFF_FFFF);
    register_write(ADDRESS_CONFIG, 32'd64);
    wait_case();
    wait_core(200);
    register_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);
    register_expect(ADDRESS_CONFIG, 32'd64, 32'hFFFF_FFFF);
    check_frames_register();

    // every parent MQD differs from the next top row in the same columns
    register_write(ADDRESS_CONFIG, 32'd128);
    run_case("alternating");
    wait_core(200);
    check_frames_register();
  endtask

  task automatic test_frames2();
    load_case("missing_eol_then_short_frame", 1'b1);
    if (error_pixels.size() != 1)
      fail($sformatf("missing_eol_then_short_frame has %0d line errors, one was expected", error_pixels.size()));

    // the first frame's line error is sticky, the second frame raises a frame error alone
    while (!failed && frames_seen < 1)
      @(negedge core_clk);
    register_expect(ADDRESS_STATUS, 32'h0000_0001, 32'h0000_00FF);
    register_write(ADDRESS_STATUS, 32'h0000_0007);
    register_expect(ADDRESS_STATUS, 32'h0, 32'h0000_00FF);
    wait_case();
    wait_core(200);
    if (status_errors_expected != 2'b11)
      fail($sformatf("missing_eol_then_short_frame gives error flags %b, both were expected", status_errors_expected));
    register_expect(ADDRESS_STATUS, 32'h0000_0002, 32'hFFFF_FFFF);
    register_write(ADDRESS_STATUS, 32'h0000_0002);
    register_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);
    check_frames_register();
  endtask

  task automatic test_backpressure();
    ready_stall_percent = 35;
    ready_mode = 2;
    pixel_gap_percent = 10;
    load_case("textured_and_flat_frames", 1'b1);
    fork
      begin
        while (!failed && expect_next < expect_total) begin
          for (int count = 0; count < 20000 && expect_next < expect_total; count++)
            @(negedge core_clk);
          ready_mode = 1;
          wait_core(2000 + random_percent() * 20);
          ready_mode = 2;
        end
      end
      wait_case();
    join
    ready_mode = 0;
    pixel_gap_percent = 0;
    check_frames_register();
  endtask

  task automatic test_framing();
    logic [47:0] reply;
    int errors[$];

    load_case("line_and_frame_errors", 1'b0);
    errors = error_pixels;
    if (errors.size() != 3) begin
      fail($sformatf("line_and_frame_errors has %0d line errors, three were expected", errors.size()));
      return;
    end

    // short line, with a STATUS read whose reply crosses back as the error pixel goes in
    pixel_limit = errors[0];
    pixel_feed = 1'b1;
    wait_pixels(errors[0]);
    register_expect(ADDRESS_STATUS, 32'h0000_0100, 32'hFFFF_FFFF);
    fork
      register_read_slow(ADDRESS_STATUS, reply);
      begin
        wait (ring_slow_point);
        @(negedge core_clk);
        pixel_limit = errors[1];
      end
    join
    if (!failed && reply != {32'h0000_0100, 1'b0, ADDRESS_STATUS, 8'h80})
      fail($sformatf("STATUS read before the short line answered %s", packet_text(reply)));
    status_wait(32'h0000_0101, "short line");
    register_write(ADDRESS_STATUS, 32'h0000_0001);
    register_expect(ADDRESS_STATUS, 32'h0000_0100, 32'hFFFF_FFFF);

    // column 1023 without pix_eol
    wait_pixels(errors[1]);
    register_expect(ADDRESS_STATUS, 32'h0000_0100, 32'hFFFF_FFFF);
    @(negedge core_clk);
    pixel_limit = errors[2];
    status_wait(32'h0000_0101, "column 1023 without pix_eol");
    register_write(ADDRESS_STATUS, 32'h0000_0001);

    // pix_eof without pix_eol on a short row, 32 rows into the stripe
    wait_pixels(errors[2]);
    register_expect(ADDRESS_STATUS, 32'h0000_0100, 32'hFFFF_FFFF);
    @(negedge core_clk);
    pixel_limit = PIXEL_DEPTH;
    wait_case();
    wait_core(200);
    if (status_errors_expected != 2'b11)
      fail($sformatf("line_and_frame_errors gives error flags %b, both were expected", status_errors_expected));
    register_expect(ADDRESS_STATUS, 32'h0000_0003, 32'hFFFF_FFFF);
    register_write(ADDRESS_STATUS, 32'h0000_0002);
    register_expect(ADDRESS_STATUS, 32'h0000_0001, 32'hFFFF_FFFF);
    register_write(ADDRESS_STATUS, 32'h0000_0001);
    register_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);

    // refused heights
    register_write(ADDRESS_CONFIG, 32'd96);
    register_expect(ADDRESS_CONFIG, 32'd64, 32'hFFFF_FFFF);
    register_expect(ADDRESS_STATUS, 32'h0000_0004, 32'hFFFF_FFFF);
    register_write(ADDRESS_STATUS, 32'h0000_0004);
    register_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);
    register_write(ADDRESS_CONFIG, 32'd0);
    register_expect(ADDRESS_CONFIG, 32'd64, 32'hFFFF_FFFF);
    register_expect(ADDRESS_STATUS, 32'h0000_0004, 32'hFFFF_FFFF);
    register_write(ADDRESS_STATUS, 32'h0000_0004);
    check_frames_register();
  endtask

  task automatic test_core_reset();
    logic [47:0] request;
    logic [47:0] reply;
    logic [31:0] value;
    int packets_before;
    bit first_write_done;
    logic [7:0] header;
    int not_ready;

    // writes overtaken by a core reset 0 to 40 core cycles after their last byte
    not_ready = 0;
    for (int delay = 0; delay <= 40 && !failed; delay += 2) begin
      write_at_core_reset(delay, header);
      if (header == 8'h81)
        not_ready++;
    end
    $display("writes overtaken by a core reset: %0d of 21 answered not ready", not_ready);
    if (!failed && not_ready == 0)
      fail("no write overtaken by a core reset was answered not ready");

    // writes sent while a core reset ends 0 to 150 core cycles later
    not_ready = 0;
    for (int delay = 0; delay <= 150 && !failed; delay += 5) begin
      write_at_reset_end(delay, header);
      if (header == 8'h81)
        not_ready++;
    end
    $display("writes as a core reset ends: %0d of 31 answered not ready", not_ready);
    if (!failed && (not_ready == 0 || not_ready == 31))
      fail("the writes as a core reset ends were all answered alike");

    // core resets of 8 ns, between two ring_clk edges, and of 15 ns, then a frame
    short_core_reset(8.0, 32'd128, 1'b0);
    short_core_reset(8.0, 32'd192, 1'b1);
    short_core_reset(15.0, 32'd128, 1'b0);
    short_core_reset(15.0, 32'd192, 1'b1);
    ring_traffic_start();
    load_case("smoke", 1'b1);
    wait_core(100);
    if (!failed && pixel_accepted == 0)
      fail("no pixel accepted within 100 cycles of a frame started after the short core resets");
    wait_pixels(pixel_total / 6);

    ring_traffic_stop();
    if (words_seen == 0)
      fail("no coded word before the core reset");

    // a completed write, then a read still pending as the core enters reset
    register_write(ADDRESS_CONFIG, 32'd128);
    request = command(0, 1'b0, ADDRESS_STATUS, 32'h0);
    ring_acquire();
    packets_before = ring_rx_packets;
    ring_send(request, 1'b0);
    ring_sent();
    core_reset_begin();
    ring_receive(packets_before, request, reply);
    ring_lock = 1'b0;
    if (!failed && (reply[15:8] != request[15:8] || (reply[7:0] != 8'h80 && reply[7:0] != 8'h81)))
      fail($sformatf("read pending at the core reset answered %s", packet_text(reply)));
    $display("core reset asserted at pixel %0d of %0d, pending read answered %h", pixel_accepted, pixel_total, reply[7:0]);

    // ring keeps working while the core is in reset
    ring_traffic_start();
    wait_core(600);
    ring_traffic_stop();
    register_access(1'b0, ADDRESS_ID, 32'h0, 8'h81, value);
    register_access(1'b1, ADDRESS_CONFIG, 32'd192, 8'h81, value);
    ring_forward(command(1, 1'b0, ADDRESS_ID, 32'h0), command(0, 1'b0, ADDRESS_ID, 32'h0));
    ring_forward({32'h1234_5678, 8'h01, 8'h81}, {32'h1234_5678, 8'h01, 8'h81});
    if (ring_not_ready_seen == 0)
      fail("no ring command was answered not ready during the core reset");

    // pixel and ring access in the first cycle after the reset
    load_case("smoke", 1'b0);
    ring_acquire();
    packets_before = ring_rx_packets;
    request = command(0, 1'b1, ADDRESS_CONFIG, 32'd256);
    ring_send(request, 1'b1);
    @(negedge core_clk);
    core_reset_request = 1'b0;
    pixel_feed = 1'b1;
    ring_receive(packets_before, request, reply);
    ring_tx_wait_core = 1'b0;
    ring_lock = 1'b0;
    first_write_done = reply[7:0] == 8'h80;
    if (!failed && (reply[15:8] != request[15:8] || (reply[7:0] != 8'h80 && reply[7:0] != 8'h81)))
      fail($sformatf("write in the first cycle after the core reset answered %s", packet_text(reply)));
    $display("write in the first cycle after the core reset answered %h", reply[7:0]);
    register_expect(ADDRESS_CONFIG, first_write_done ? 32'd256 : 32'd64, 32'hFFFF_FFFF);
    register_write(ADDRESS_CONFIG, 32'd64);
    frames_total = 0;
    ring_traffic_start();
    wait_case();
    ring_traffic_stop();
    register_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);
    check_frames_register();
  endtask

  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    ring_reset_request = 1'b1;
    wait_ring(8);
    ring_expected = 0;
    ring_lock = 1'b0;
  endtask

  // a CONFIG write of 256 with 00 in every even byte and 81 in every odd one. A node that takes any
  // later byte of it for a header sees another CONFIG write of 256, or a response to pass on.
  localparam logic [47:0] CUT_PACKET = 48'h81_00_81_00_81_00;

  task automatic script_begin();
    ring_acquire();
    @(negedge ring_clk);
    ring_expected = 0;
    ring_tx_done_edge = 0;
  endtask

  // runs the script with no reply expected, then checks that CONFIG and the error bits are unchanged
  task automatic script_without_reply(input string label);
    logic [47:0] reply;

    while (ring_script.size() != 0)
      @(negedge ring_clk);
    wait_ring(12);
    ring_lock = 1'b0;
    ring_exchange(command(0, 1'b0, ADDRESS_CONFIG, 32'h0), reply);
    if (!failed && reply != {32'd64, 8'h01, 8'h80})
      fail($sformatf("CONFIG read after %s answered %s, expected 64", label, packet_text(reply)));
    ring_exchange(command(0, 1'b0, ADDRESS_STATUS, 32'h0), reply);
    if (!failed && (reply[15:0] != 16'h0280 || reply[23:16] != 8'h00))
      fail($sformatf("STATUS read after %s answered %s, expected no error", label, packet_text(reply)));
  endtask

  // the port rises after edge 8 of the script, so the byte of step 10 is the first one sampled
  // after the internal reset, and the first covered bytes of the packet fall in the reset
  task automatic ring_reset_before_packet(input int covered);
    int index;

    script_begin();
    for (int step = 0; step < 20; step++) begin
      index = step - (10 - covered);
      if (index >= 0 && index < 6)
        ring_script.push_back((step >= 8 ? STEP_VALID : STEP_RESET | 12'h100) | 12'(CUT_PACKET[8 * index +: 8]));
      else
        ring_script.push_back(step >= 8 ? STEP_IDLE : STEP_RESET);
    end
    script_without_reply($sformatf("a write whose first %0d bytes came in a ring reset", covered));
  endtask

  // the port falls for width cycles from step start while the packet comes in
  task automatic ring_reset_in_packet(input int start, input int width);
    script_begin();
    for (int step = 0; step < 16; step++) begin
      if (step < 6)
        ring_script.push_back((step >= start && step < start + width ? STEP_RESET | 12'h100 : STEP_VALID) | 12'(CUT_PACKET[8 * step +: 8]));
      else
        ring_script.push_back(STEP_IDLE);
    end
    script_without_reply($sformatf("a write cut by a %0d-cycle ring reset from its byte %0d", width, start));
  endtask

  // the first bytes of a packet, a gap, then a CONFIG read that must be answered alone
  task automatic partial_then_read(input int bytes);
    logic [47:0] request;
    logic [47:0] reply;
    int packets_before;

    request = command(0, 1'b0, ADDRESS_CONFIG, 32'h0);
    script_begin();
    packets_before = ring_rx_packets;
    for (int index = 0; index < bytes; index++)
      ring_script.push_back(STEP_VALID | 12'(CUT_PACKET[8 * index +: 8]));
    script_idle(1);
    script_packet(request, 12'h0, STEP_LAST);
    ring_expected = 1;
    ring_receive(packets_before, request, reply);
    wait_ring(12);
    ring_lock = 1'b0;
    if (!failed && reply != {32'd64, request[15:8], 8'h80})
      fail($sformatf("CONFIG read one cycle after a packet cut after byte %0d answered %s", bytes - 1, packet_text(reply)));
  endtask

  // six bytes with a gap after byte bytes - 1
  task automatic split_packet(input int bytes);
    script_begin();
    for (int index = 0; index < 6; index++) begin
      if (index == bytes)
        script_idle(1);
      ring_script.push_back(STEP_VALID | 12'(CUT_PACKET[8 * index +: 8]));
    end
    script_idle(8);
    script_without_reply($sformatf("a write with a gap after byte %0d", bytes - 1));
  endtask

  task automatic test_ring_reset();
    logic [47:0] request;
    logic [47:0] reply;
    int packets_before;

    register_write(ADDRESS_CONFIG, 32'd64);
    load_case("smoke", 1'b1);
    wait_pixels(pixel_total / 4);
    register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);

    // reset while a write comes in, then a read in the first cycle after
    ring_acquire();
    ring_send(command(0, 1'b1, ADDRESS_CONFIG, 32'd128), 1'b0);
    while (ring_tx_start || ring_tx_index < 3)
      @(negedge ring_clk);
    ring_reset_pulse();
    ring_acquire();
    packets_before = ring_rx_packets;
    request = command(0, 1'b0, ADDRESS_CONFIG, 32'h0);
    @(negedge ring_clk);
    ring_reset_request = 1'b0;
    ring_load(request, 1'b0);
    ring_receive(packets_before, request, reply);
    ring_lock = 1'b0;
    if (!failed && reply != {32'd64, request[15:8], 8'h80})
      fail($sformatf("CONFIG read in the first cycle after the ring reset answered %s", packet_text(reply)));
    $display("ring reset during a command at pixel %0d of %0d, next read answered %s", pixel_accepted, pixel_total, packet_text(reply));

    // reset while the reply goes out
    wait_pixels(pixel_total / 2);
    ring_acquire();
    packets_before = ring_rx_packets;
    ring_send(command(0, 1'b0, ADDRESS_INFO, 32'h0), 1'b0);
    while (!failed && ring_rx_count < 1)
      @(negedge ring_clk);
    ring_reset_pulse();
    ring_acquire();
    packets_before = ring_rx_packets;
    request = command(1, 1'b0, ADDRESS_ID, 32'h0);
    @(negedge ring_clk);
    ring_reset_request = 1'b0;
    ring_load(request, 1'b0);
    ring_receive(packets_before, request, reply);
    ring_lock = 1'b0;
    if (!failed && reply != command(0, 1'b0, ADDRESS_ID, 32'h0))
      fail($sformatf("forward in the first cycle after the ring reset came back as %s", packet_text(reply)));
    $display("ring reset during a reply at pixel %0d of %0d", pixel_accepted, pixel_total);

    // writes cut by a ring reset, partial and split packets, none of which may run or be answered
    for (int covered = 1; covered <= 6 && !failed; covered++)
      ring_reset_before_packet(covered);
    for (int start = 0; start <= 2 && !failed; start++) begin
      ring_reset_in_packet(start, 1);
      ring_reset_in_packet(start, 2);
    end
    for (int bytes = 1; bytes <= 5 && !failed; bytes++) begin
      partial_then_read(bytes);
      split_packet(bytes);
    end
    $display("cut, partial and split packets dropped at pixel %0d of %0d", pixel_accepted, pixel_total);

    register_expect(ADDRESS_CONFIG, 32'd64, 32'hFFFF_FFFF);
    ring_traffic_start();
    wait_case();
    ring_traffic_stop();
    register_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);
    check_frames_register();
  endtask

  task automatic test_tready_reset();
    load_case("smoke", 1'b1);
    while (!failed && words_seen < 40)
      @(negedge core_clk);
    ready_mode = 1;
    while (!failed && !cod_tvalid)
      @(negedge core_clk);
    wait_core(2000);
    if (!cod_tvalid)
      fail("cod_tvalid fell while cod_tready was held low");
    $display("core reset with cod_tready low at pixel %0d of %0d", pixel_accepted, pixel_total);

    core_reset_begin();
    wait_core(100);
    core_reset_end();
    tvalid_must_be_low = 1'b1;
    wait_core(300);
    tvalid_must_be_low = 1'b0;

    frames_total = 0;
    load_case("smoke", 1'b1);
    wait_core(500);
    ready_mode = 0;
    wait_case();
    check_frames_register();
  endtask

  // a CONFIG read, then gap idle cycles and a second packet. The second packet must be dropped when
  // its first byte comes two or more edges before the edge that takes the reply's last byte, and
  // taken when it comes after that edge. Either is accepted in between.
  task automatic second_packet(input int gap, input logic [31:0] height, output bit taken);
    logic [47:0] first;
    logic [47:0] second;
    logic [47:0] answer;
    logic [47:0] reply;
    int packets_before;
    longint reply_end;
    longint second_start;

    first = command(0, 1'b0, ADDRESS_CONFIG, 32'h0);
    if (gap % 2 == 0) begin
      second = command(0, 1'b1, ADDRESS_CONFIG, 32'd320);
      answer = second | 48'h80;
    end else begin
      second = command(1, 1'b0, ADDRESS_ID, 32'hDEAD_BEEF);
      answer = command(0, 1'b0, ADDRESS_ID, 32'hDEAD_BEEF);
    end

    script_begin();
    packets_before = ring_rx_packets;
    script_packet(first, 12'h0, STEP_LAST);
    script_idle(gap);
    script_packet(second, STEP_MARK, 12'h0);
    ring_expected = 2;
    ring_receive(packets_before, first, reply);
    reply_end = ring_rx_last_end_edge;
    if (!failed && reply != {height, first[15:8], 8'h80})
      fail($sformatf("CONFIG read followed %0d cycles later by %s answered %s", gap, packet_text(second), packet_text(reply)));
    wait_ring(100);
    second_start = ring_tx_mark_edge;
    taken = ring_rx_packets == packets_before + 2;
    ring_expected = 0;
    ring_lock = 1'b0;
    if (failed)
      return;
    if (ring_rx_packets > packets_before + 2)
      fail($sformatf("%0d packets came out for a read and one more packet", ring_rx_packets - packets_before));
    else if (taken && second_start <= reply_end - 2)
      fail($sformatf("%s that came %0d edges before the end of a reply was taken and answered %s", packet_text(second), reply_end - second_start, packet_text(ring_rx_last)));
    else if (!taken && second_start > reply_end)
      fail($sformatf("%s that came %0d edges after the end of a reply was dropped", packet_text(second), second_start - reply_end));
    else if (taken && ring_rx_last != answer)
      fail($sformatf("%s sent after a reply answered %s", packet_text(second), packet_text(ring_rx_last)));
    register_expect(ADDRESS_CONFIG, taken && gap % 2 == 0 ? 32'd320 : height, 32'hFFFF_FFFF);
    if (taken && gap % 2 == 0)
      register_write(ADDRESS_CONFIG, height);
  endtask

  task automatic test_registers();
    logic [47:0] reply;
    logic [31:0] value;
    bit taken;
    string outcome;

    register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
    register_expect(ADDRESS_CONFIG, 32'd64, 32'hFFFF_FFFF);
    register_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);
    register_expect(ADDRESS_FRAMES, 32'h0, 32'hFFFF_FFFF);
    register_expect(ADDRESS_INFO, {24'h0, 4'(REVISION), 4'(LANES)}, 32'hFFFF_FFFF);

    // read-only registers keep their values
    register_write(ADDRESS_ID, 32'h0123_4567);
    register_write(ADDRESS_FRAMES, 32'h0000_00A5);
    register_write(ADDRESS_INFO, 32'hFFFF_FFFF);
    register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
    register_expect(ADDRESS_FRAMES, 32'h0, 32'hFFFF_FFFF);
    register_expect(ADDRESS_INFO, {24'h0, 4'(REVISION), 4'(LANES)}, 32'hFFFF_FFFF);
    register_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);

    // heights
    register_write(ADDRESS_CONFIG, 32'd192);
    register_expect(ADDRESS_CONFIG, 32'd192, 32'hFFFF_FFFF);
    register_write(ADDRESS_CONFIG, 32'd64);
    register_expect(ADDRESS_CONFIG, 32'd64, 32'hFFFF_FFFF);
    register_write(ADDRESS_CONFIG, 32'd4032);
    register_expect(ADDRESS_CONFIG, 32'd4032, 32'hFFFF_FFFF);
    register_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);
    register_write(ADDRESS_CONFIG, 32'd100);
    register_expect(ADDRESS_CONFIG, 32'd4032, 32'hFFFF_FFFF);
    register_expect(ADDRESS_STATUS, 32'h0000_0004, 32'hFFFF_FFFF);
    register_write(ADDRESS_STATUS, 32'h0000_0003);
    register_expect(ADDRESS_STATUS, 32'h0000_0004, 32'hFFFF_FFFF);
    register_write(ADDRESS_STATUS, 32'h0000_0004);
    register_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);

    // unknown addresses
    register_access(1'b0, 7'h05, 32'h0, 8'h82, value);
    register_access(1'b1, 7'h05, 32'h5555_AAAA, 8'h82, value);
    register_access(1'b0, 7'h40, 32'h0, 8'h82, value);
    register_access(1'b1, 7'h7F, 32'h0000_0040, 8'h82, value);
    register_expect(ADDRESS_CONFIG, 32'd4032, 32'hFFFF_FFFF);

    // hop counts and responses pass through
    ring_forward(command(1, 1'b1, ADDRESS_CONFIG, 32'd128), command(0, 1'b1, ADDRESS_CONFIG, 32'd128));
    ring_forward(command(1, 1'b0, ADDRESS_ID, 32'hDEAD_BEEF), command(0, 1'b0, ADDRESS_ID, 32'hDEAD_BEEF));
    ring_forward(command(127, 1'b1, ADDRESS_STATUS, 32'h7), command(126, 1'b1, ADDRESS_STATUS, 32'h7));
    ring_forward({32'h0000_0040, 8'h81, 8'h80}, {32'h0000_0040, 8'h81, 8'h80});
    ring_forward({32'hFFFF_FFFF, 8'h00, 8'h82}, {32'hFFFF_FFFF, 8'h00, 8'h82});
    register_expect(ADDRESS_CONFIG, 32'd4032, 32'hFFFF_FFFF);
    register_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);

    // packets that reach a busy node are dropped
    ring_send_while_busy(command(0, 1'b1, ADDRESS_CONFIG, 32'd192), command(0, 1'b1, ADDRESS_CONFIG, 32'd256), 1'b0, reply);
    if (!failed && reply != (command(0, 1'b1, ADDRESS_CONFIG, 32'd192) | 48'h80))
      fail($sformatf("write followed at once by another answered %s", packet_text(reply)));
    register_expect(ADDRESS_CONFIG, 32'd192, 32'hFFFF_FFFF);
    ring_send_while_busy(command(0, 1'b0, ADDRESS_CONFIG, 32'h0), command(0, 1'b1, ADDRESS_CONFIG, 32'd320), 1'b1, reply);
    if (!failed && reply != {32'd192, 1'b0, ADDRESS_CONFIG, 8'h80})
      fail($sformatf("read followed by a write during its reply answered %s", packet_text(reply)));
    register_expect(ADDRESS_CONFIG, 32'd192, 32'hFFFF_FFFF);
    ring_send_while_busy(command(1, 1'b0, ADDRESS_ID, 32'h0), command(0, 1'b1, ADDRESS_CONFIG, 32'd384), 1'b0, reply);
    if (!failed && reply != command(0, 1'b0, ADDRESS_ID, 32'h0))
      fail($sformatf("forward followed at once by a write came back as %s", packet_text(reply)));
    register_expect(ADDRESS_CONFIG, 32'd192, 32'hFFFF_FFFF);

    // a second packet at every offset from the end of a read through its reply
    for (int gap = 0; gap <= 16 && !failed; gap++) begin
      second_packet(gap, 32'd192, taken);
      outcome = {outcome, taken ? "t" : "d"};
    end
    $display("packets after a read at gaps 0 to 16: %s (d dropped, t taken)", outcome);

    // back-to-back accesses, each read right after the write it checks
    for (int step = 1; step <= 4 && !failed; step++) begin
      register_write(ADDRESS_CONFIG, 32'(64 * step));
      register_expect(ADDRESS_CONFIG, 32'(64 * step), 32'hFFFF_FFFF);
    end
    register_write(ADDRESS_CONFIG, 32'd8);
    register_write(ADDRESS_CONFIG, 32'd64);
    register_expect(ADDRESS_STATUS, 32'h0000_0004, 32'hFFFF_FFFF);
    register_expect(ADDRESS_CONFIG, 32'd64, 32'hFFFF_FFFF);
    register_write(ADDRESS_STATUS, 32'h0000_0004);
    register_expect(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);
    check_frames_register();
  endtask

  task automatic test_workload();
    real rate;

    run_case("textured");
    rate = real'(last_pixel_cycle - first_pixel_cycle) / real'(pixel_total);
    $display("FIGURE cycles_per_pixel %0.4f", rate);
    if (rate > 2.0)
      fail($sformatf("%0.4f cycles per pixel, more than 2.0", rate));
  endtask

  // sequence
  initial begin
    string test;

    if (!$value$plusargs("test=%s", test))
      test = "smoke";
    if ($value$plusargs("cases=%s", case_dir))
      $display("cases from %s", case_dir);
    $display("run %s, core_clk %0.3f ns", test, core_period);
    start_up();

    case (test)
      "smoke", "extremes", "histories": begin
        watchdog_cycles = 1000000;
        run_case(test);
        check_frames_register();
      end
      "textured": begin
        watchdog_cycles = 1500000;
        test_textured();
      end
      "frames2": begin
        watchdog_cycles = 1500000;
        test_frames2();
      end
      "backpressure": begin
        watchdog_cycles = 3000000;
        test_backpressure();
      end
      "framing": begin
        watchdog_cycles = 1000000;
        test_framing();
      end
      "core_reset": begin
        watchdog_cycles = 1000000;
        test_core_reset();
      end
      "ring_reset": begin
        watchdog_cycles = 1000000;
        test_ring_reset();
      end
      "tready_reset": begin
        watchdog_cycles = 1000000;
        test_tready_reset();
      end
      "registers": begin
        watchdog_cycles = 500000;
        test_registers();
      end
      "workload": begin
        watchdog_cycles = 1500000;
        test_workload();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    wait_core(300);
    if (!failed && (expect_next != expect_total || frames_seen != case_frames))
      fail($sformatf("%s ended at word %0d of %0d, frame %0d of %0d", case_name, expect_next, expect_total, frames_seen, case_frames));
    if (!failed && ring_response_max >= 0)
      $display("FIGURE ring_response_cycles %0d", ring_response_max);
    if (!failed) begin
      $display("%s: %0d frames, %0d words checked in %0d core cycles", test, frames_total, words_seen, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
