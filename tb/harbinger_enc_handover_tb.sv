`timescale 1ns/1ps

module harbinger_enc_handover_tb;

  localparam int PIXEL_DEPTH = 262144;
  localparam int WORD_DEPTH = 131072;
  localparam int RING_TIMEOUT = 400;
  localparam int SETTLE_TRIES = 200;

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONFIG = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_FRAMES = 7'h03;
  localparam logic [6:0] ADDRESS_INFO = 7'h04;
  localparam logic [31:0] ID_VALUE = 32'h48454E43;

  localparam logic [3:0] TAG_RAW = 4'h8;
  localparam logic [3:0] TAG_SIDE = 4'h9;
  localparam logic [3:0] TAG_FRAME = 4'hF;

  // clocks, started once the run has chosen its periods
  bit clocks_on = 1'b0;
  real core_period = 1.0;
  real core_offset = 0.2;
  real core_shift = 0.0;
  real ring_period = 10.0;
  real ring_offset = 0.0;
  realtime core_rise_time = 0.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  // a core_shift set by the test stretches one high phase, which moves every later core edge
  initial begin
    wait (clocks_on);
    #(core_offset);
    forever begin
      #(core_period / 2.0);
      if (core_clk && core_shift > 0.0) begin
        #(core_shift);
        core_shift = 0.0;
      end
      core_clk = ~core_clk;
      if (core_clk)
        core_rise_time = $realtime;
    end
  end

  initial begin
    wait (clocks_on);
    #(ring_offset);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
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
  logic cod_tready = 1'b1;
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

  // seeded random source
  logic [31:0] random_state = 32'h2545F491;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  // watchdog
  realtime watchdog_ns = 1.0e6;

  always @(posedge ring_clk)
    if (!failed && $realtime > watchdog_ns)
      fail($sformatf("watchdog: %0.0f ns", $realtime));

  // case data
  string case_dir = "tests/cases";
  logic [39:0] pixel_memory [0:PIXEL_DEPTH-1];
  logic [63:0] expect_memory [0:WORD_DEPTH-1];
  int pixel_total = 0;
  int expect_total = 0;
  int case_frames = 0;
  int case_stripe_rows = 0;
  int case_lanes = 0;
  int case_revision = 0;
  int case_pixels = 0;
  int case_words = 0;
  string frame_names [$];
  int info_lanes = 6;
  int info_revision = 0;

  // pixel port
  bit pixel_feed = 1'b0;
  longint cycle = 0;
  int pixel_accepted = 0;
  int handover_pixel = -1;
  int handover_wait = 0;

  always @(posedge core_clk) begin
    bit taken;

    cycle = cycle + 1;
    taken = pix_valid && pix_ready;
    if (pix_valid && !pix_ready && pixel_accepted == handover_pixel)
      handover_wait = handover_wait + 1;
    if (taken)
      pixel_accepted = pixel_accepted + 1;

    if (!pix_valid || taken) begin
      if (pixel_feed && pixel_accepted < pixel_total) begin
        pix_eof <= pixel_memory[pixel_accepted][37];
        pix_eol <= pixel_memory[pixel_accepted][36];
        pix_data <= pixel_memory[pixel_accepted][35:0];
        pix_valid <= 1'b1;
      end else begin
        pix_valid <= 1'b0;
      end
    end
  end

  // coded stream checker
  int expect_next = 0;
  int frame_end = 0;
  int frames_seen = 0;
  int words_in_frame = 0;
  int words_seen = 0;
  int tag_cursor [0:15];
  int tag_count [0:15];
  int trailer_rows [$];

  function automatic string frame_label();
    if (frames_seen < frame_names.size())
      return $sformatf("frame %0d (%s)", frames_seen, frame_names[frames_seen]);
    return $sformatf("frame %0d", frames_seen);
  endfunction

  function automatic string tag_name(input int tag);
    if (tag == TAG_RAW)
      return "tag 8 (raw)";
    if (tag == TAG_SIDE)
      return "tag 9 (side)";
    if (tag == TAG_FRAME)
      return "tag F (frame trailer)";
    if (tag < info_lanes)
      return $sformatf("tag %0d (lane)", tag);
    return $sformatf("tag %0h", tag);
  endfunction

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
    if (word[29:18] != expect_memory[frame_end][29:18]) begin
      fail($sformatf("%s: trailer %h gives STRIPE_ROWS %0d, expected %0d", frame_label(), word, word[29:18], expect_memory[frame_end][29:18]));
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
      fail($sformatf("%s %s: expected %h got %h", frame_label(), tag_name(TAG_FRAME), expect_memory[frame_end], word));
      return;
    end

    $display("%s: %0d words, %0d rows, STRIPE_ROWS %0d, matched", frame_label(), words_in_frame + 1, word[59:40], word[29:18]);
    trailer_rows.push_back(int'(word[29:18]));
    expect_next = frame_end + 1;
    frames_seen++;
    words_seen++;
    open_frame();
  endfunction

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
      fail($sformatf("%s %s: word %h after the last expected frame", frame_label(), tag_name(tag), word));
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

  // coded stream port rules
  int core_low_cycles = 0;
  bit core_reset_acted = 1'b0;
  bit held_valid = 1'b0;
  bit held_ready = 1'b0;
  logic [127:0] held_data = '0;
  logic [15:0] held_keep = '0;
  bit held_last = 1'b0;

  always @(posedge core_clk) begin
    if (!failed) begin
      if (!core_rst_n)
        core_low_cycles = core_low_cycles + 1;
      else
        core_low_cycles = 0;

      // a netlist starts from random states, so the outputs count from the first reset on
      if (core_low_cycles >= 4)
        core_reset_acted = 1'b1;
      if (core_low_cycles >= 4 && pix_ready)
        fail("pix_ready high while the core is in reset");
      if (core_low_cycles >= 4 && cod_tvalid)
        fail("cod_tvalid high while the core is in reset");

      if (core_reset_acted && core_low_cycles == 0 && held_valid && !held_ready) begin
        if (!cod_tvalid)
          fail("cod_tvalid fell before the beat was taken");
        else if (cod_tdata != held_data || cod_tkeep != held_keep || cod_tlast != held_last)
          fail("beat changed while cod_tready was low");
      end
      held_valid = cod_tvalid;
      held_ready = cod_tready;
      held_data = cod_tdata;
      held_keep = cod_tkeep;
      held_last = cod_tlast;

      if (core_reset_acted && cod_tvalid && cod_tready) begin
        if (cod_tkeep != 16'hFFFF && cod_tkeep != 16'h00FF)
          fail($sformatf("%s: cod_tkeep %h", frame_label(), cod_tkeep));
        else if (cod_tkeep == 16'h00FF && !cod_tlast)
          fail($sformatf("%s: one-word beat %h without cod_tlast", frame_label(), cod_tdata[63:0]));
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

  // ring, one scripted {valid, byte} per edge in, packets collected out
  logic [8:0] ring_script [$];
  longint ring_edge = 0;
  int ring_expected = 0;
  int ring_packets = 0;
  int ring_count = 0;
  int ring_low_edges = 0;
  bit ring_reset_acted = 1'b0;
  logic [47:0] ring_assembly = '0;
  logic [47:0] ring_last = '0;
  longint ring_first_edge = 0;
  longint ring_last_first_edge = 0;

  always @(posedge ring_clk) begin
    logic [8:0] step;

    ring_edge = ring_edge + 1;

    if (!failed) begin
      if (!ring_rst_n) begin
        ring_low_edges = ring_low_edges + 1;
        ring_count = 0;
        if (ring_low_edges >= 4)
          ring_reset_acted = 1'b1;
        if (ring_low_edges >= 4 && ring_out_valid)
          fail("ring_out_valid high while the ring is in reset");
      end else if (ring_reset_acted) begin
        ring_low_edges = 0;
        if (ring_out_valid) begin
          if (ring_expected == 0)
            fail($sformatf("ring_out byte %h with no packet outstanding", ring_out_data));
          if (ring_count == 0)
            ring_first_edge = ring_edge;
          ring_assembly[8 * ring_count +: 8] = ring_out_data;
          ring_count = ring_count + 1;
          if (ring_count == 6) begin
            ring_last = ring_assembly;
            ring_last_first_edge = ring_first_edge;
            ring_packets = ring_packets + 1;
            ring_count = 0;
            ring_expected = ring_expected - 1;
          end
        end else if (ring_count != 0) begin
          fail($sformatf("ring packet broken after %0d bytes", ring_count));
        end
      end
    end

    if (ring_script.size() != 0) begin
      step = ring_script.pop_front();
      ring_in_valid <= step[8];
      ring_in_data <= step[7:0];
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
    end
  end

  function automatic logic [47:0] command(input int hop, input bit write, input logic [6:0] address, input logic [31:0] data);
    return {data, write, address, 1'b0, 7'(hop)};
  endfunction

  function automatic string packet_text(input logic [47:0] packet);
    string text;

    text = "";
    for (int index = 0; index < 6; index++) begin
      if (index != 0)
        text = {text, " "};
      text = {text, $sformatf("%h", packet[8 * index +: 8])};
    end
    return text;
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // queues idle edges then a packet; call at a falling ring_clk edge with the script empty. The
  // first byte is driven at edge ring_edge + idle + 1 and taken one edge later.
  function automatic void ring_push(input logic [47:0] packet, input int idle);
    repeat (idle)
      ring_script.push_back(9'h000);
    for (int index = 0; index < 6; index++)
      ring_script.push_back({1'b1, packet[8 * index +: 8]});
    ring_expected = ring_expected + 1;
  endfunction

  task automatic ring_await(input int packets_before, input logic [47:0] request, output logic [47:0] reply);
    int waited;

    waited = 0;
    while (!failed && ring_packets == packets_before) begin
      @(negedge ring_clk);
      waited++;
      if (waited > RING_TIMEOUT) begin
        fail($sformatf("no ring packet came out for %s", packet_text(request)));
        return;
      end
    end
    reply = ring_last;
  endtask

  task automatic ring_exchange(input logic [47:0] request, output logic [47:0] reply);
    int packets_before;

    @(negedge ring_clk);
    while (ring_script.size() != 0)
      @(negedge ring_clk);
    packets_before = ring_packets;
    ring_push(request, 0);
    ring_await(packets_before, request, reply);
  endtask

  // commands answered done since the last ring reset, which sets the parity of the command toggle
  int commands_done = 0;

  // one access to this node; the header must be a response of the same command with status 0 or 1
  task automatic register_access(input bit write, input logic [6:0] address, input logic [31:0] data, output logic [1:0] status, output logic [31:0] value);
    logic [47:0] request;
    logic [47:0] reply;

    request = command(0, write, address, data);
    ring_exchange(request, reply);
    status = reply[1:0];
    value = reply[47:16];
    if (failed)
      return;
    if (reply[7:2] != 6'b100000 || reply[1] || reply[15:8] != request[15:8])
      fail($sformatf("%s answered %s", packet_text(request), packet_text(reply)));
    if (status == 2'd0)
      commands_done++;
  endtask

  // retried while the core is not ready
  task automatic register_settled(input bit write, input logic [6:0] address, input logic [31:0] data, output logic [31:0] value);
    logic [1:0] status;

    for (int attempt = 0; attempt < SETTLE_TRIES && !failed; attempt++) begin
      register_access(write, address, data, status, value);
      if (status == 2'd0)
        return;
    end
    if (!failed)
      fail($sformatf("register %h answered not ready %0d times", address, SETTLE_TRIES));
  endtask

  task automatic register_read(input logic [6:0] address, output logic [31:0] value);
    register_settled(1'b0, address, 32'h0, value);
  endtask

  task automatic register_expect(input logic [6:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;

    register_read(address, value);
    if (!failed && value != expected)
      fail($sformatf("register %h reads %h %s, expected %h", address, value, label, expected));
  endtask

  task automatic register_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] value;

    register_settled(1'b1, address, data, value);
  endtask

  // cases
  task automatic read_config(input string name);
    int file;
    int value;
    string line;
    string key;

    case_frames = -1;
    case_stripe_rows = -1;
    case_lanes = -1;
    case_revision = -1;
    case_pixels = -1;
    case_words = -1;
    file = $fopen({case_dir, "/", name, ".cfg"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/%s.cfg", case_dir, name));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s %d", key, value) == 2) begin
        case (key)
          "stripe_rows": case_stripe_rows = value;
          "lanes": case_lanes = value;
          "revision": case_revision = value;
          "frames": case_frames = value;
          "pixels": case_pixels = value;
          "words": case_words = value;
          default: ;
        endcase
      end
    end
    $fclose(file);
    if (case_frames < 1 || case_stripe_rows < 1 || case_lanes < 0 || case_revision < 0 || case_pixels < 1 || case_words < 1)
      fail($sformatf("%s/%s.cfg lacks a count", case_dir, name));
    else if (pixel_total + case_pixels > PIXEL_DEPTH || expect_total + case_words > WORD_DEPTH)
      fail($sformatf("%s does not fit behind the cases already loaded", name));
    else if (case_lanes != info_lanes || case_revision != info_revision)
      fail($sformatf("%s was made for %0d lanes and revision %0d, INFO gives %0d and %0d", name, case_lanes, case_revision, info_lanes, info_revision));
  endtask

  // appends a case behind the ones already loaded, the feed stopped
  task automatic append_case(input string name);
    int first_pixel;
    int first_word;
    int frames;
    logic [3:0] tag;

    read_config(name);
    if (failed)
      return;
    first_pixel = pixel_total;
    first_word = expect_total;
    for (int index = first_pixel; index < first_pixel + case_pixels; index++)
      pixel_memory[index] = 40'hFF_FFFF_FFFF;
    for (int index = first_word; index < first_word + case_words; index++)
      expect_memory[index] = {4'hA, 60'h0};
    $readmemh({case_dir, "/", name, ".pix"}, pixel_memory, first_pixel, first_pixel + case_pixels - 1);
    $readmemh({case_dir, "/", name, ".exp"}, expect_memory, first_word, first_word + case_words - 1);
    if (pixel_memory[first_pixel + case_pixels - 1][39:38] != 2'b00 || !pixel_memory[first_pixel + case_pixels - 1][37])
      fail($sformatf("%s.pix is shorter than %0d pixels or does not end with pix_eof", name, case_pixels));

    frames = 0;
    for (int index = first_word; index < first_word + case_words; index++) begin
      tag = expect_memory[index][63:60];
      if (tag == TAG_FRAME) begin
        if (expect_memory[index][29:18] != 12'(case_stripe_rows))
          fail($sformatf("%s.exp frame %0d has STRIPE_ROWS %0d, %s.cfg gives %0d", name, frames, expect_memory[index][29:18], name, case_stripe_rows));
        frames++;
        frame_names.push_back(name);
      end else if (tag > TAG_SIDE) begin
        fail($sformatf("%s.exp word %0d has the reserved tag %h", name, index - first_word, tag));
      end
    end
    if (frames != case_frames || expect_memory[first_word + case_words - 1][63:60] != TAG_FRAME)
      fail($sformatf("%s.exp holds %0d frames, %s.cfg gives %0d", name, frames, name, case_frames));

    pixel_total += case_pixels;
    expect_total += case_words;
    open_frame();
    $display("case %s: %0d pixels, %0d words, STRIPE_ROWS %0d, revision %0d", name, case_pixels, case_words, case_stripe_rows, case_revision);
  endtask

  task automatic wait_pixels(input int count);
    while (!failed && pixel_accepted < count)
      @(negedge core_clk);
  endtask

  task automatic wait_frames(input int count);
    longint limit;

    limit = cycle + 8 * longint'(pixel_total) + 200000;
    while (!failed && frames_seen < count) begin
      @(negedge core_clk);
      if (cycle > limit)
        fail($sformatf("%s stalled at pixel %0d of %0d, word %0d of %0d", frame_label(), pixel_accepted, pixel_total, expect_next, expect_total));
    end
  endtask

  // start-up
  task automatic start_up();
    clocks_on = 1'b1;
    wait_ring(10);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_ring(6);
    register_expect(ADDRESS_ID, ID_VALUE, "after start-up");
  endtask

  task automatic read_info();
    logic [31:0] value;

    register_read(ADDRESS_INFO, value);
    info_lanes = value[3:0];
    info_revision = value[7:4];
    $display("INFO %h: %0d lanes, revision %0d", value, info_lanes, info_revision);
  endtask

  // stripe height of a frame offered right behind the previous one
  task automatic test_handover();
    int first_pixels;
    logic [1:0] status;
    logic [31:0] value;

    read_info();
    append_case("smoke");
    if (case_stripe_rows != 64)
      fail($sformatf("smoke is coded with STRIPE_ROWS %0d", case_stripe_rows));
    first_pixels = pixel_total;
    append_case("tall");
    if (case_stripe_rows != 128)
      fail($sformatf("tall is coded with STRIPE_ROWS %0d", case_stripe_rows));
    if (failed)
      return;
    watchdog_ns = $realtime + (8.0 * pixel_total + 200000.0) * core_period;
    register_expect(ADDRESS_CONFIG, 32'd64, "before the first frame");

    handover_pixel = first_pixels;
    @(negedge core_clk);
    pixel_feed = 1'b1;

    // the new height is written while the first frame comes in
    wait_pixels(first_pixels / 4);
    register_access(1'b1, ADDRESS_CONFIG, 32'd128, status, value);
    if (!failed && (status != 2'd0 || value != 32'd128))
      fail($sformatf("CONFIG write of 128 during the first frame answered status %0d value %h", status, value));
    if (!failed && pixel_accepted >= first_pixels)
      fail("the first frame was in before the CONFIG write was answered");
    $display("CONFIG = 128 answered at pixel %0d of %0d", pixel_accepted, first_pixels);

    wait_frames(frame_names.size());
    if (failed)
      return;
    $display("first pixel of the second frame waited %0d cycles on the port", handover_wait);
    if (handover_wait == 0)
      fail("the second frame's first pixel was taken at once, so the hand-over was not covered");
    if (!failed && (trailer_rows.size() != 2 || trailer_rows[0] != 64 || trailer_rows[1] != 128))
      fail("frame trailers do not give STRIPE_ROWS 64 then 128");
    wait_core(300);
    register_expect(ADDRESS_CONFIG, 32'd128, "after both frames");
    register_expect(ADDRESS_FRAMES, 32'd2, "after both frames");
    register_expect(ADDRESS_STATUS, 32'd0, "after both frames");
  endtask

  // core reset around a CONFIG write, from delay ns after the ring edge that comes edge_from_first
  // edges after the one that drives the first byte. A reply of status 1 allows no change. A reply
  // of status 0 carries the value after the access, and CONFIG then reads that value, or 64 when
  // the reset came after the write ran.
  string reply_mismatch = "";
  int reply_mismatches = 0;
  realtime pulse_delay = 0.0;
  realtime pulse_width = 0.0;
  longint pulse_edge = 0;
  bit pulse_done = 1'b1;

  task automatic core_pulse();
    wait (ring_edge >= pulse_edge);
    #(pulse_delay);
    core_rst_n = 1'b0;
    #(pulse_width);
    core_rst_n = 1'b1;
    pulse_done = 1'b1;
  endtask

  task automatic reset_around_write(input logic [31:0] data, input int edge_from_first, input realtime delay, input realtime width, input string label, output logic [1:0] status);
    logic [47:0] request;
    logic [47:0] reply;
    logic [31:0] config_value;
    logic [31:0] status_value;
    logic [31:0] written;
    bit refused;
    int packets_before;

    refused = data[11:0] == 12'd0 || data[5:0] != 6'd0;
    written = refused ? 32'd64 : {20'd0, data[11:0]};
    request = command(0, 1'b1, ADDRESS_CONFIG, data);

    // called at a falling ring_clk edge with the ring idle, so align_core holds
    if (ring_script.size() != 0)
      fail("core reset trial started with the ring busy");
    packets_before = ring_packets;
    pulse_edge = ring_edge + 1 + edge_from_first;
    pulse_delay = delay;
    pulse_width = width;
    pulse_done = 1'b0;
    fork
      core_pulse();
    join_none
    ring_push(request, 0);
    ring_await(packets_before, request, reply);
    wait (pulse_done);
    status = reply[1:0];
    if (failed)
      return;
    if (reply[7:2] != 6'b100000 || reply[1] || reply[15:8] != request[15:8])
      fail($sformatf("%s: %s answered %s", label, packet_text(request), packet_text(reply)));

    // a wrong value in a done reply is reported at the end, after the outcome checks of every trial
    if (reply[1:0] == 2'd0 && reply[47:16] != written) begin
      if (reply_mismatches == 0)
        reply_mismatch = $sformatf("%s: %s answered done with value %h, CONFIG holds %h after it", label, packet_text(request), reply[47:16], written);
      reply_mismatches++;
    end

    // the reset is over; reads are retried until the core answers
    wait_ring(2);
    register_read(ADDRESS_CONFIG, config_value);
    register_read(ADDRESS_STATUS, status_value);
    if (failed)
      return;
    if (reply[1:0] == 2'd1 && (config_value != 32'd64 || status_value != 32'd0))
      fail($sformatf("%s: %s answered not ready, then CONFIG reads %h and STATUS %h, expected 64 and 0", label, packet_text(request), config_value, status_value));
    else if (config_value != 32'd64 && config_value != written)
      fail($sformatf("%s: CONFIG reads %h, a value never written (%s answered %s)", label, config_value, packet_text(request), packet_text(reply)));
    else if (status_value != 32'd0 && !(refused && reply[1:0] == 2'd0 && status_value == 32'd4))
      fail($sformatf("%s: STATUS reads %h (%s answered %s)", label, status_value, packet_text(request), packet_text(reply)));

    if (config_value != 32'd64)
      register_write(ADDRESS_CONFIG, 32'd64);
    if (status_value != 32'd0)
      register_write(ADDRESS_STATUS, 32'd7);
  endtask

  // core_clk 1 GHz, ring_clk 100 MHz
  task automatic test_write_reset();
    logic [47:0] request;
    logic [47:0] reply;
    string reference;
    logic [1:0] status;
    int outcomes [0:1];
    int offset_tenths;
    int width_cycles;
    real phase;
    logic [31:0] data;

    outcomes = '{0, 0};

    // a write to no register is answered with status 2 and its own data bytes
    request = command(0, 1'b1, 7'h7F, 32'hA5C3F00F);
    ring_exchange(request, reply);
    if (!failed && reply != {request[47:8], 8'h82})
      fail($sformatf("%s answered %s", packet_text(request), packet_text(reply)));

    register_write(ADDRESS_CONFIG, 32'd64);
    // from 4.4 ns after the edge that takes the last byte, and after the edge that drives it
    for (int step = 0; step < 20 && !failed; step++) begin
      phase = 0.1 * (step % 10);
      reference = "takes";
      if (step >= 10)
        reference = "drives";
      align_core(phase);
      reset_around_write(32'h0000_02C0, step < 10 ? 6 : 5, 4.4, 15.0,
                         $sformatf("15 ns core reset 4.4 ns after the edge that %s the last byte, core_clk phase %0.2f ns", reference, phase), status);
      outcomes[status == 2'd0 ? 0 : 1]++;
    end

    // two edges before the last byte, 20 ns, are added to every start
    for (int trial = 0; trial < 120 && !failed; trial++) begin
      phase = 0.1 * random_below(10);
      offset_tenths = int'(random_below(201)) - 120;
      width_cycles = 1 + int'(random_below(21));
      data = trial % 4 == 3 ? 32'h0000_02C8 : 32'(64 * (2 + random_below(60)));
      align_core(phase);
      reset_around_write(data, 4, 20.0 + offset_tenths / 10.0, width_cycles * core_period,
                         $sformatf("trial %0d, %0d-cycle core reset from %0.1f ns after the last byte, core_clk phase %0.2f ns", trial, width_cycles, offset_tenths / 10.0, phase), status);
      outcomes[status == 2'd0 ? 0 : 1]++;
    end
    $display("core resets around a write: %0d answered done, %0d not ready", outcomes[0], outcomes[1]);
  endtask

  // core_clk 30 ns, ring_clk 10 ns
  task automatic test_write_reset_slow();
    logic [1:0] status;
    int outcomes [0:1];
    real phase;

    outcomes = '{0, 0};

    register_write(ADDRESS_CONFIG, 32'd64);
    for (int step = 0; step < 12 && !failed; step++) begin
      phase = 2.5 * step;
      align_core(phase);
      reset_around_write(32'h0080_8140, 0, 60.0, 15.0, $sformatf("15 ns core reset 60 ns after the first byte, core_clk phase %0.2f ns", phase), status);
      outcomes[status == 2'd0 ? 0 : 1]++;
    end
    for (int start = 0; start <= 120 && !failed; start += 5) begin
      phase = 2.5 * random_below(12);
      align_core(phase);
      reset_around_write(32'h0080_8140, 0, real'(start), 15.0, $sformatf("15 ns core reset %0d ns after the first byte, core_clk phase %0.2f ns", start, phase), status);
      outcomes[status == 2'd0 ? 0 : 1]++;
      align_core(phase);
      reset_around_write(32'h0080_8140, 0, real'(start), 45.0, $sformatf("45 ns core reset %0d ns after the first byte, core_clk phase %0.2f ns", start, phase), status);
      outcomes[status == 2'd0 ? 0 : 1]++;
      align_core(phase);
      reset_around_write(32'h0080_8141, 0, real'(start) + 2.5, 15.0, $sformatf("15 ns core reset %0.1f ns after the first byte of a refused write, core_clk phase %0.2f ns", start + 2.5, phase), status);
      outcomes[status == 2'd0 ? 0 : 1]++;
    end
    $display("core resets around a write: %0d answered done, %0d not ready", outcomes[0], outcomes[1]);
  endtask

  // time since the last rising core_clk edge, 0 when it rises in this time step
  function automatic real core_phase();
    real value;

    value = $realtime - core_rise_time;
    if (value > core_period - 0.0005)
      value -= core_period;
    return value;
  endfunction

  // moves core_clk so that a later falling ring_clk edge comes phase ns after a rising core_clk
  // edge. A phase of a whole or half ring period makes the two clocks' edges coincide.
  task automatic align_core(input real phase);
    real shift;

    @(negedge ring_clk);
    shift = core_phase() - phase;
    while (shift < -0.0005)
      shift += ring_period;
    while (shift > ring_period - 0.0005)
      shift -= ring_period;
    if (shift > 0.0005) begin
      core_shift = shift;
      wait (core_shift == 0.0);
    end
    for (int count = 0; count < 8; count++) begin
      @(negedge ring_clk);
      if (core_phase() > phase - 0.0005 && core_phase() < phase + 0.0005)
        return;
    end
    fail($sformatf("ring_clk could not be placed %0.2f ns after core_clk", phase));
  endtask

  // ring reset from a falling ring_clk edge across low_edges rising edges. Returns the first edge
  // that samples ring_rst_n high.
  task automatic ring_reset(input int low_edges, output longint release_edge);
    if (!ring_rst_n || ring_script.size() != 0)
      fail("ring reset requested while the ring is busy");
    ring_rst_n = 1'b0;
    commands_done = 0;
    wait_ring(low_edges);
    ring_rst_n = 1'b1;
    release_edge = ring_edge + 1;
  endtask

  // odd or even count of done commands before a ring reset
  task automatic toggle_state(input bit odd);
    logic [31:0] value;

    register_write(ADDRESS_CONFIG, 32'd64);
    if ((commands_done % 2 == 1) != odd)
      register_read(ADDRESS_ID, value);
  endtask

  // another node's packet passes a node that has just left a ring reset. The reset starts at a
  // falling edge, and the packet's first byte is taken at edge start, counting the first edge
  // that samples ring_rst_n high as edge 1.
  int passes = 0;

  task automatic pass_after_ring_reset(input logic [47:0] packet, input int low_edges, input int start, input logic [31:0] status_expected, input string label);
    longint release_edge;
    logic [47:0] reply;
    int packets_before;

    ring_reset(low_edges, release_edge);
    packets_before = ring_packets;
    ring_push(packet, start - 2);
    ring_await(packets_before, packet, reply);
    if (!failed && reply != packet)
      fail($sformatf("%s: %s came out as %s", label, packet_text(packet), packet_text(reply)));
    wait_ring(8);
    if (!failed && ring_packets != packets_before + 1)
      fail($sformatf("%s: %0d packets came out for %s", label, ring_packets - packets_before, packet_text(packet)));
    register_expect(ADDRESS_CONFIG, 32'd64, {"after ", label});
    register_expect(ADDRESS_STATUS, status_expected, {"after ", label});
    passes++;
  endtask

  // a write to this node from edge 3 after the release, repeated until it is answered done.
  // Every attempt has its own height, so a late run of a refused attempt shows in CONFIG.
  longint busy_cycles_max = -1;
  int busy_attempts_max = 0;

  task automatic write_after_ring_reset(input int low_edges, input string label);
    longint release_edge;
    logic [47:0] request;
    logic [47:0] reply;
    logic [31:0] height;
    int packets_before;
    int attempt;
    int base;

    ring_reset(low_edges, release_edge);
    attempt = 0;
    base = int'(random_below(62));
    do begin
      height = 32'(64 * (2 + (base + attempt) % 62));
      request = command(0, 1'b1, ADDRESS_CONFIG, height);
      packets_before = ring_packets;
      ring_push(request, attempt == 0 ? 1 : 0);
      ring_await(packets_before, request, reply);
      if (failed)
        return;
      if (reply[7:2] != 6'b100000 || reply[1] || reply[15:8] != request[15:8])
        fail($sformatf("%s: %s answered %s", label, packet_text(request), packet_text(reply)));
      attempt++;
      if (attempt > SETTLE_TRIES)
        fail($sformatf("%s: %0d writes answered not ready", label, attempt));
      if (reply[1:0] != 2'd0)
        @(negedge ring_clk);
    end while (!failed && reply[1:0] != 2'd0);
    if (failed)
      return;
    commands_done++;
    if (reply[47:16] != height)
      fail($sformatf("%s: %s answered done with value %h", label, packet_text(request), reply[47:16]));
    if (ring_last_first_edge - release_edge > busy_cycles_max)
      busy_cycles_max = ring_last_first_edge - release_edge;
    if (attempt > busy_attempts_max)
      busy_attempts_max = attempt;

    // the done write ran, and ran once
    register_expect(ADDRESS_CONFIG, height, $sformatf("after %s, %0d attempts", label, attempt));
    register_write(ADDRESS_CONFIG, 32'd64);
    register_expect(ADDRESS_CONFIG, 32'd64, $sformatf("after %s and a write of 64", label));
    register_expect(ADDRESS_STATUS, 32'd0, $sformatf("after %s", label));
  endtask

  localparam logic [47:0] PASS_WRITE = 48'h00_00_00_00_C0_81;
  localparam logic [47:0] PASS_CLEAR = 48'h00_00_00_00_04_82;

  // sets STATUS bit 2 with a refused height
  task automatic set_config_error();
    register_write(ADDRESS_CONFIG, 32'd100);
    register_expect(ADDRESS_CONFIG, 32'd64, "after a refused write of 100");
    register_expect(ADDRESS_STATUS, 32'd4, "after a refused write of 100");
  endtask

  // core_clk 40 ns, ring_clk 10 ns, sixteen phases of the reset against core_clk
  task automatic test_ring_reset_pass();
    string count;
    real phase;

    for (int step = 0; step < 16 && !failed; step++) begin
      phase = 2.5 * step;
      for (int start = 3; start <= 8 && !failed; start++) begin
        for (int odd = 1; odd >= 0 && !failed; odd--) begin
          count = "even";
          if (odd)
            count = "odd";
          toggle_state(odd);
          align_core(phase);
          pass_after_ring_reset(PASS_WRITE, 2, start, 32'd0,
                                $sformatf("81 C0 from edge %0d after a ring reset at %0.1f ns of core_clk, %s count of commands before", start, phase, count));
        end
      end
    end
    set_config_error();
    for (int step = 0; step < 16 && !failed; step++) begin
      phase = 2.5 * step;
      for (int start = 3; start <= 8 && !failed; start++) begin
        toggle_state(1'b1);
        align_core(phase);
        pass_after_ring_reset(PASS_CLEAR, 2, start, 32'd4,
                              $sformatf("82 04 from edge %0d after a ring reset at %0.1f ns of core_clk", start, phase));
      end
    end
  endtask

  // core_clk 25.3 ns, so the phases slide from trial to trial. The count of commands before the
  // reset is odd or even at random, because a short ring reset may leave the toggles as they were.
  task automatic test_ring_reset_sweep();
    int edges;
    int start;

    for (int trial = 0; trial < 800 && !failed; trial++) begin
      edges = 1 + trial % 2;
      start = 3 + (trial / 2) % 2;
      toggle_state(random_below(2) == 0);
      @(negedge ring_clk);
      pass_after_ring_reset(PASS_WRITE, edges, start, 32'd0,
                            $sformatf("81 C0 trial %0d, %0d-edge ring reset, start edge %0d", trial, edges, start));
    end
    set_config_error();
    for (int trial = 0; trial < 400 && !failed; trial++) begin
      edges = 1 + trial % 2;
      start = 3 + (trial / 2) % 2;
      toggle_state(random_below(2) == 0);
      @(negedge ring_clk);
      pass_after_ring_reset(PASS_CLEAR, edges, start, 32'd4,
                            $sformatf("82 04 trial %0d, %0d-edge ring reset, start edge %0d", trial, edges, start));
    end
  endtask

  // writes retried after a ring reset, at 40 ns, 25.3 ns and 1 ns core_clk
  task automatic test_ring_reset_busy();
    real phase;

    for (int step = 0; step < 8 && !failed; step++) begin
      phase = 5.0 * step;
      for (int variant = 0; variant < 4 && !failed; variant++) begin
        toggle_state(variant % 2 == 0);
        align_core(phase);
        write_after_ring_reset(1 + variant / 2, $sformatf("write after a %0d-edge ring reset at %0.1f ns of core_clk 40 ns", 1 + variant / 2, phase));
      end
    end

    core_period = 25.3;
    wait_ring(10);
    for (int trial = 0; trial < 100 && !failed; trial++) begin
      toggle_state(random_below(2) == 0);
      @(negedge ring_clk);
      write_after_ring_reset(1 + trial % 2, $sformatf("write trial %0d after a %0d-edge ring reset, core_clk 25.3 ns", trial, 1 + trial % 2));
    end

    core_period = 1.0;
    wait_ring(10);
    for (int trial = 0; trial < 40 && !failed; trial++) begin
      toggle_state(random_below(2) == 0);
      @(negedge ring_clk);
      write_after_ring_reset(1 + trial % 2, $sformatf("write trial %0d after a %0d-edge ring reset, core_clk 1 ns", trial, 1 + trial % 2));
    end

    if (!failed) begin
      $display("writes after a ring reset: at most %0d attempts", busy_attempts_max);
      $display("FIGURE ring_reset_busy_cycles %0d", busy_cycles_max);
    end
  endtask

  // Both resets in one of three arrangements, after a write of 0xC0 that leaves its command in
  // the ring node: a short core reset inside a ring reset, a short ring reset just after a core
  // reset, and a core reset across the ring reset's release. The core reset returns CONFIG to
  // 64, so a run of the held write shows as 0xC0.
  task automatic joint_reset_trial(input int arrangement, input string label);
    int ring_low;
    int core_cycles;
    int lead;

    register_write(ADDRESS_CONFIG, 32'h80);
    register_write(ADDRESS_CONFIG, 32'hC0);
    @(negedge ring_clk);
    while (ring_script.size() != 0)
      @(negedge ring_clk);
    wait_ring(2 + int'(random_below(3)));
    core_cycles = 1 + int'(random_below(3));
    ring_low = 2 + int'(random_below(12));
    lead = int'(random_below(4));
    case (arrangement)
      0: begin
        ring_rst_n = 1'b0;
        fork
          begin
            wait_ring(ring_low + 4);
            ring_rst_n = 1'b1;
          end
          begin
            wait_ring(1 + int'(random_below(ring_low + 2)));
            #(random_below(1000) * ring_period / 1000.0);
            core_rst_n = 1'b0;
            #(core_cycles * core_period);
            core_rst_n = 1'b1;
          end
        join
      end
      1: begin
        core_rst_n = 1'b0;
        #((core_cycles + 1) * core_period);
        core_rst_n = 1'b1;
        #(random_below(1000) * lead * ring_period / 1000.0);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        wait_ring(1 + int'(random_below(2)));
        ring_rst_n = 1'b1;
      end
      default: begin
        ring_rst_n = 1'b0;
        wait_ring(ring_low);
        #(random_below(1000) * ring_period / 1000.0);
        core_rst_n = 1'b0;
        wait_ring(lead);
        ring_rst_n = 1'b1;
        #(core_cycles * core_period);
        core_rst_n = 1'b1;
      end
    endcase
    commands_done = 0;
    wait_ring(4);
    register_expect(ADDRESS_CONFIG, 32'd64, label);
  endtask

  // at core_clk 1, 21 and 50 ns, each arrangement at random lengths and phases
  task automatic test_joint_reset();
    real periods [3] = '{1.0, 21.0, 50.0};

    foreach (periods[index]) begin
      core_period = periods[index];
      wait_ring(10);
      for (int trial = 0; trial < 90 && !failed; trial++)
        joint_reset_trial(trial % 3, $sformatf("after joint reset trial %0d, arrangement %0d, core_clk %0.0f ns", trial, trial % 3, core_period));
    end
  endtask

  // sequence
  initial begin
    string test;
    real period_ns;

    if (!$value$plusargs("test=%s", test))
      test = "handover";
    if ($value$plusargs("cases=%s", case_dir))
      $display("cases from %s", case_dir);
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;

    case (test)
      "handover": begin
        core_period = period_ns;
        ring_period = 10.034;
        ring_offset = 3.71;
      end
      "write_reset": begin
        core_period = 1.0;
        watchdog_ns = 500000.0;
      end
      "write_reset_slow": begin
        core_period = 30.0;
        core_offset = 1.3;
        watchdog_ns = 500000.0;
      end
      "ring_reset_pass": begin
        core_period = 40.0;
        core_offset = 1.3;
        watchdog_ns = 500000.0;
      end
      "ring_reset_sweep": begin
        core_period = 25.3;
        core_offset = 1.3;
        watchdog_ns = 2000000.0;
      end
      "ring_reset_busy": begin
        core_period = 40.0;
        core_offset = 1.3;
        watchdog_ns = 1000000.0;
      end
      "joint_reset": begin
        core_period = 1.0;
        core_offset = 0.3;
        watchdog_ns = 5000000.0;
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
    $display("run %s, core_clk %0.3f ns, ring_clk %0.3f ns", test, core_period, ring_period);

    start_up();
    case (test)
      "handover": test_handover();
      "write_reset": test_write_reset();
      "write_reset_slow": test_write_reset_slow();
      "ring_reset_pass": test_ring_reset_pass();
      "ring_reset_sweep": test_ring_reset_sweep();
      "ring_reset_busy": test_ring_reset_busy();
      "joint_reset": test_joint_reset();
      default: ;
    endcase

    wait_ring(20);
    if (!failed && (expect_next != expect_total || frames_seen != frame_names.size()))
      fail($sformatf("stream ended at word %0d of %0d, frame %0d of %0d", expect_next, expect_total, frames_seen, frame_names.size()));
    if (!failed && ring_expected != 0)
      fail($sformatf("%0d ring packets never came out", ring_expected));
    if (!failed && reply_mismatches != 0)
      fail($sformatf("%0d done replies with a wrong value, the first: %s", reply_mismatches, reply_mismatch));
    if (!failed) begin
      $display("%s: %0d frames, %0d words, %0d ring packets in %0.0f ns", test, frames_seen, words_seen, ring_packets, $realtime);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
