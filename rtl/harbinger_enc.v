module harbinger_enc #(
  parameter LANES = 6
) (
  input core_clk,
  input core_rst_n,

  input [35:0] pix_data,
  input pix_eol,
  input pix_eof,
  input pix_valid,
  output pix_ready,

  output [127:0] cod_tdata,
  output [15:0] cod_tkeep,
  output cod_tlast,
  output cod_tvalid,
  input cod_tready,

  input ring_clk,
  input ring_rst_n,
  input [7:0] ring_in_data,
  input ring_in_valid,
  output [7:0] ring_out_data,
  output ring_out_valid,

  // scan chains are stitched by the flow, so the scan inputs are unread here
  /* verilator lint_off UNUSEDSIGNAL */
  input ring_scan_in,
  output ring_scan_out,
  input scan_en,
  input test_mode,
  input [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [15:0] scan_out
);

  localparam REVISION = 0;

  genvar lane;

  // resets and crossings
  wire core_reset;
  wire ring_reset;
  wire core_in_reset_sync;
  wire command_toggle;
  wire command_toggle_sync;
  wire clear_request;
  wire clear_request_sync;
  wire clear_ack;
  wire clear_ack_sync;
  wire [39:0] command_data;
  wire response_toggle;
  wire response_toggle_sync;
  wire [33:0] response_data;

  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_n_in(core_rst_n),
    .reset(core_reset)
  );

  reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_n_in(ring_rst_n),
    .reset(ring_reset)
  );

  sync_bit u_core_level_sync (
    .clk(ring_clk),
    .data_in(core_reset),
    .data_out(core_in_reset_sync)
  );

  sync_bit u_command_sync (
    .clk(core_clk),
    .data_in(command_toggle),
    .data_out(command_toggle_sync)
  );

  sync_bit u_clear_request_sync (
    .clk(core_clk),
    .data_in(clear_request),
    .data_out(clear_request_sync)
  );

  // The acknowledge is a second copy of the request whose synchronizer is
  // cleared in the core's reset, so it never answers with a sample from
  // before a reset.
  sync_bit_clear u_clear_ack (
    .clk(core_clk),
    .reset(core_reset),
    .data_in(clear_request),
    .data_out(clear_ack)
  );

  sync_bit u_clear_ack_sync (
    .clk(ring_clk),
    .data_in(clear_ack),
    .data_out(clear_ack_sync)
  );

  sync_bit u_response_sync (
    .clk(ring_clk),
    .data_in(response_toggle),
    .data_out(response_toggle_sync)
  );

  // register ring
  wire [11:0] stripe_rows;
  wire line_error_pulse;
  wire frame_error_pulse;
  wire frame_busy;
  wire frame_done_pulse;

  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .core_in_reset_sync(core_in_reset_sync),
    .command_toggle(command_toggle),
    .clear_request(clear_request),
    .clear_ack_sync(clear_ack_sync),
    .command_data(command_data),
    .response_toggle_sync(response_toggle_sync),
    .response_data(response_data)
  );

  regs #(
    .LANES(LANES),
    .REVISION(REVISION)
  ) u_regs (
    .clk(core_clk),
    .reset(core_reset),
    .command_toggle_sync(command_toggle_sync),
    .clear_request_sync(clear_request_sync),
    .command_data(command_data),
    .response_toggle(response_toggle),
    .response_data(response_data),
    .stripe_rows(stripe_rows),
    .line_error_pulse(line_error_pulse),
    .frame_error_pulse(frame_error_pulse),
    .busy(frame_busy),
    .frame_done_pulse(frame_done_pulse)
  );

  // pixel input
  wire flush_done;
  wire sample_valid;
  wire sample_ready;
  wire [11:0] sample_red;
  wire [11:0] sample_green;
  wire [11:0] sample_blue;
  wire [9:0] sample_column;
  wire [11:0] sample_row;
  wire [11:0] sample_rows;
  wire sample_first_stripe;
  wire sample_virtual;
  wire sample_frame_end;
  wire [19:0] frame_rows;
  wire frame_line_error;
  wire frame_frame_error;

  pix_if u_pix_if (
    .clk(core_clk),
    .reset(core_reset),
    .pix_data(pix_data),
    .pix_eol(pix_eol),
    .pix_eof(pix_eof),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .stripe_rows(stripe_rows),
    .flush_done(flush_done),
    .sample_valid(sample_valid),
    .sample_ready(sample_ready),
    .sample_red(sample_red),
    .sample_green(sample_green),
    .sample_blue(sample_blue),
    .sample_column(sample_column),
    .sample_row(sample_row),
    .sample_rows(sample_rows),
    .sample_first_stripe(sample_first_stripe),
    .sample_virtual(sample_virtual),
    .sample_frame_end(sample_frame_end),
    .frame_rows(frame_rows),
    .frame_line_error(frame_line_error),
    .frame_frame_error(frame_frame_error),
    .line_error_pulse(line_error_pulse),
    .frame_error_pulse(frame_error_pulse),
    .busy(frame_busy)
  );

  // color transform
  wire color_valid;
  wire color_ready;
  wire signed [12:0] color_luma;
  wire signed [12:0] color_blue_diff;
  wire signed [12:0] color_red_diff;
  wire [9:0] color_column;
  wire [11:0] color_row;
  wire [11:0] color_rows;
  wire color_first_stripe;
  wire color_virtual;
  wire color_frame_end;

  rct u_rct (
    .clk(core_clk),
    .reset(core_reset),
    .in_valid(sample_valid),
    .in_ready(sample_ready),
    .in_red(sample_red),
    .in_green(sample_green),
    .in_blue(sample_blue),
    .in_column(sample_column),
    .in_row(sample_row),
    .in_rows(sample_rows),
    .in_first_stripe(sample_first_stripe),
    .in_virtual(sample_virtual),
    .in_frame_end(sample_frame_end),
    .out_valid(color_valid),
    .out_ready(color_ready),
    .out_luma(color_luma),
    .out_blue_diff(color_blue_diff),
    .out_red_diff(color_red_diff),
    .out_column(color_column),
    .out_row(color_row),
    .out_rows(color_rows),
    .out_first_stripe(color_first_stripe),
    .out_virtual(color_virtual),
    .out_frame_end(color_frame_end)
  );

  // component fork
  // each component takes the sample once; the color sample leaves when all
  // three have it, so a component that is ahead never sees it twice
  reg [2:0] component_taken;
  wire [2:0] component_valid;
  wire [2:0] component_ready;
  wire [2:0] component_done = component_taken | (component_valid & component_ready);

  assign component_valid = {3{color_valid}} & ~component_taken;
  assign color_ready = &component_done;

  always @(posedge core_clk) begin
    if (core_reset | color_ready)
      component_taken <= 3'b000;
    else
      component_taken <= component_done;
  end

  // level 1 wavelet, one per component
  wire [38:0] component_sample = {color_red_diff, color_blue_diff, color_luma};

  wire [2:0] l1_valid;
  wire [2:0] l1_ready;
  wire [2:0] l1_high_row;
  wire [2:0] l1_row_odd;
  wire [26:0] l1_column;
  wire [47:0] l1_coef0;
  wire [47:0] l1_coef1;
  wire [2:0] l1_cascade;
  wire [2:0] l1_frame_end;

  wire [2:0] low_valid;
  wire [2:0] low_ready;
  wire [47:0] low_sample;
  wire [26:0] low_column;
  wire [35:0] low_row;
  wire [35:0] low_rows;
  wire [2:0] low_first_stripe;
  wire [2:0] low_frame_end;

  lift_l1 u_lift_l1_y (
    .clk(core_clk),
    .test_mode(test_mode),
    .reset(core_reset),
    .in_valid(component_valid[0]),
    .in_ready(component_ready[0]),
    .in_sample(component_sample[12:0]),
    .in_column(color_column),
    .in_row(color_row),
    .in_rows(color_rows),
    .in_first_stripe(color_first_stripe),
    .in_virtual(color_virtual),
    .in_frame_end(color_frame_end),
    .event_valid(l1_valid[0]),
    .event_ready(l1_ready[0]),
    .event_high_row(l1_high_row[0]),
    .event_row_odd(l1_row_odd[0]),
    .event_column(l1_column[8:0]),
    .event_coef0(l1_coef0[15:0]),
    .event_coef1(l1_coef1[15:0]),
    .event_cascade(l1_cascade[0]),
    .event_frame_end(l1_frame_end[0]),
    .low_valid(low_valid[0]),
    .low_ready(low_ready[0]),
    .low_sample(low_sample[15:0]),
    .low_column(low_column[8:0]),
    .low_row(low_row[11:0]),
    .low_rows(low_rows[11:0]),
    .low_first_stripe(low_first_stripe[0]),
    .low_frame_end(low_frame_end[0])
  );

  lift_l1 u_lift_l1_cb (
    .clk(core_clk),
    .test_mode(test_mode),
    .reset(core_reset),
    .in_valid(component_valid[1]),
    .in_ready(component_ready[1]),
    .in_sample(component_sample[25:13]),
    .in_column(color_column),
    .in_row(color_row),
    .in_rows(color_rows),
    .in_first_stripe(color_first_stripe),
    .in_virtual(color_virtual),
    .in_frame_end(color_frame_end),
    .event_valid(l1_valid[1]),
    .event_ready(l1_ready[1]),
    .event_high_row(l1_high_row[1]),
    .event_row_odd(l1_row_odd[1]),
    .event_column(l1_column[17:9]),
    .event_coef0(l1_coef0[31:16]),
    .event_coef1(l1_coef1[31:16]),
    .event_cascade(l1_cascade[1]),
    .event_frame_end(l1_frame_end[1]),
    .low_valid(low_valid[1]),
    .low_ready(low_ready[1]),
    .low_sample(low_sample[31:16]),
    .low_column(low_column[17:9]),
    .low_row(low_row[23:12]),
    .low_rows(low_rows[23:12]),
    .low_first_stripe(low_first_stripe[1]),
    .low_frame_end(low_frame_end[1])
  );

  lift_l1 u_lift_l1_cr (
    .clk(core_clk),
    .test_mode(test_mode),
    .reset(core_reset),
    .in_valid(component_valid[2]),
    .in_ready(component_ready[2]),
    .in_sample(component_sample[38:26]),
    .in_column(color_column),
    .in_row(color_row),
    .in_rows(color_rows),
    .in_first_stripe(color_first_stripe),
    .in_virtual(color_virtual),
    .in_frame_end(color_frame_end),
    .event_valid(l1_valid[2]),
    .event_ready(l1_ready[2]),
    .event_high_row(l1_high_row[2]),
    .event_row_odd(l1_row_odd[2]),
    .event_column(l1_column[26:18]),
    .event_coef0(l1_coef0[47:32]),
    .event_coef1(l1_coef1[47:32]),
    .event_cascade(l1_cascade[2]),
    .event_frame_end(l1_frame_end[2]),
    .low_valid(low_valid[2]),
    .low_ready(low_ready[2]),
    .low_sample(low_sample[47:32]),
    .low_column(low_column[26:18]),
    .low_row(low_row[35:24]),
    .low_rows(low_rows[35:24]),
    .low_first_stripe(low_first_stripe[2]),
    .low_frame_end(low_frame_end[2])
  );

  // levels 2 to 5, one gated engine per component
  wire [2:0] l25_clock_enable;
  wire [2:0] l25_clock;

  wire [2:0] l25_valid;
  wire [2:0] l25_ready;
  wire [2:0] l25_empty;
  wire [8:0] l25_level;
  wire [2:0] l25_high_row;
  wire [2:0] l25_row_odd;
  wire [26:0] l25_column;
  wire [47:0] l25_coef0;
  wire [47:0] l25_coef1;
  wire [2:0] l25_cascade_end;
  wire [2:0] l25_flush_end;

  clock_gate u_gate_l25_y (
    .clk(core_clk),
    .enable(l25_clock_enable[0]),
    .reset(core_reset),
    .test_enable(test_mode),
    .gated_clk(l25_clock[0])
  );

  clock_gate u_gate_l25_cb (
    .clk(core_clk),
    .enable(l25_clock_enable[1]),
    .reset(core_reset),
    .test_enable(test_mode),
    .gated_clk(l25_clock[1])
  );

  clock_gate u_gate_l25_cr (
    .clk(core_clk),
    .enable(l25_clock_enable[2]),
    .reset(core_reset),
    .test_enable(test_mode),
    .gated_clk(l25_clock[2])
  );

  lift_l25 u_lift_l25_y (
    .clk(l25_clock[0]),
    .test_mode(test_mode),
    .reset(core_reset),
    .clock_enable(l25_clock_enable[0]),
    .in_valid(low_valid[0]),
    .in_ready(low_ready[0]),
    .in_sample(low_sample[15:0]),
    .in_column(low_column[8:0]),
    .in_row(low_row[11:0]),
    .in_rows(low_rows[11:0]),
    .in_first_stripe(low_first_stripe[0]),
    .in_frame_end(low_frame_end[0]),
    .item_valid(l25_valid[0]),
    .item_ready(l25_ready[0]),
    .item_empty(l25_empty[0]),
    .item_level(l25_level[2:0]),
    .item_high_row(l25_high_row[0]),
    .item_row_odd(l25_row_odd[0]),
    .item_column(l25_column[8:0]),
    .item_coef0(l25_coef0[15:0]),
    .item_coef1(l25_coef1[15:0]),
    .item_cascade_end(l25_cascade_end[0]),
    .item_flush_end(l25_flush_end[0])
  );

  lift_l25 u_lift_l25_cb (
    .clk(l25_clock[1]),
    .test_mode(test_mode),
    .reset(core_reset),
    .clock_enable(l25_clock_enable[1]),
    .in_valid(low_valid[1]),
    .in_ready(low_ready[1]),
    .in_sample(low_sample[31:16]),
    .in_column(low_column[17:9]),
    .in_row(low_row[23:12]),
    .in_rows(low_rows[23:12]),
    .in_first_stripe(low_first_stripe[1]),
    .in_frame_end(low_frame_end[1]),
    .item_valid(l25_valid[1]),
    .item_ready(l25_ready[1]),
    .item_empty(l25_empty[1]),
    .item_level(l25_level[5:3]),
    .item_high_row(l25_high_row[1]),
    .item_row_odd(l25_row_odd[1]),
    .item_column(l25_column[17:9]),
    .item_coef0(l25_coef0[31:16]),
    .item_coef1(l25_coef1[31:16]),
    .item_cascade_end(l25_cascade_end[1]),
    .item_flush_end(l25_flush_end[1])
  );

  lift_l25 u_lift_l25_cr (
    .clk(l25_clock[2]),
    .test_mode(test_mode),
    .reset(core_reset),
    .clock_enable(l25_clock_enable[2]),
    .in_valid(low_valid[2]),
    .in_ready(low_ready[2]),
    .in_sample(low_sample[47:32]),
    .in_column(low_column[26:18]),
    .in_row(low_row[35:24]),
    .in_rows(low_rows[35:24]),
    .in_first_stripe(low_first_stripe[2]),
    .in_frame_end(low_frame_end[2]),
    .item_valid(l25_valid[2]),
    .item_ready(l25_ready[2]),
    .item_empty(l25_empty[2]),
    .item_level(l25_level[8:6]),
    .item_high_row(l25_high_row[2]),
    .item_row_odd(l25_row_odd[2]),
    .item_column(l25_column[26:18]),
    .item_coef0(l25_coef0[47:32]),
    .item_coef1(l25_coef1[47:32]),
    .item_cascade_end(l25_cascade_end[2]),
    .item_flush_end(l25_flush_end[2])
  );

  // frame-end flush done
  // the pixel port reopens once every component has handed over its
  // level 2 to 5 flush end, whichever order they come in
  reg [2:0] flush_seen;
  reg flush_done_q;
  wire [2:0] flush_taken = l25_valid & l25_ready & l25_flush_end;
  wire [2:0] flush_seen_next = flush_seen | flush_taken;

  always @(posedge core_clk) begin
    if (core_reset) begin
      flush_seen <= 3'b000;
      flush_done_q <= 1'b0;
    end else begin
      flush_done_q <= &flush_seen_next;
      if (&flush_seen_next)
        flush_seen <= 3'b000;
      else
        flush_seen <= flush_seen_next;
    end
  end

  assign flush_done = flush_done_q;

  // tree coding and reversal buffer
  wire buffer_write;
  wire [7:0] buffer_write_address;
  wire [63:0] buffer_write_data;
  wire buffer_fill_select;
  wire buffer_read;
  wire [7:0] buffer_read_address;
  wire [63:0] buffer_read_data;

  wire close_valid;
  wire close_ready;
  wire [6:0] close_count;
  wire close_frame_end;
  wire [19:0] close_rows;
  wire close_line_error;
  wire close_frame_error;
  wire [11:0] close_stripe_rows;

  tree_coder u_tree_coder (
    .clk(core_clk),
    .test_mode(test_mode),
    .reset(core_reset),
    .l1_valid(l1_valid),
    .l1_ready(l1_ready),
    .l1_high_row(l1_high_row),
    .l1_row_odd(l1_row_odd),
    .l1_column(l1_column),
    .l1_coef0(l1_coef0),
    .l1_coef1(l1_coef1),
    .l1_cascade(l1_cascade),
    .l1_frame_end(l1_frame_end),
    .l25_valid(l25_valid),
    .l25_ready(l25_ready),
    .l25_empty(l25_empty),
    .l25_level(l25_level),
    .l25_high_row(l25_high_row),
    .l25_row_odd(l25_row_odd),
    .l25_column(l25_column),
    .l25_coef0(l25_coef0),
    .l25_coef1(l25_coef1),
    .l25_cascade_end(l25_cascade_end),
    .l25_flush_end(l25_flush_end),
    .frame_rows(frame_rows),
    .frame_line_error(frame_line_error),
    .frame_frame_error(frame_frame_error),
    .frame_stripe_rows(sample_rows),
    .buffer_write(buffer_write),
    .buffer_address(buffer_write_address),
    .buffer_data(buffer_write_data),
    .buffer_fill_select(buffer_fill_select),
    .close_valid(close_valid),
    .close_ready(close_ready),
    .close_count(close_count),
    .close_frame_end(close_frame_end),
    .close_rows(close_rows),
    .close_line_error(close_line_error),
    .close_frame_error(close_frame_error),
    .close_stripe_rows(close_stripe_rows)
  );

  rev_buffer u_rev_buffer (
    .clk(core_clk),
    .test_mode(test_mode),
    .fill_select(buffer_fill_select),
    .write(buffer_write),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .read(buffer_read),
    .read_address(buffer_read_address),
    .read_data(buffer_read_data)
  );

  // binarization
  wire [LANES-1:0] bins_valid;
  wire [LANES-1:0] bins_ready;
  wire [LANES*4-1:0] bins_count;
  wire [LANES*10-1:0] bins_value;
  wire [LANES*50-1:0] bins_context;
  wire [LANES-1:0] bins_segment_end;

  wire raw_valid;
  wire raw_ready;
  wire [79:0] raw_bits;
  wire [6:0] raw_count;
  wire raw_segment_end;

  wire descriptor_valid;
  wire descriptor_ready;
  wire descriptor_frame_end;
  wire [19:0] descriptor_rows;
  wire descriptor_line_error;
  wire descriptor_frame_error;
  wire [11:0] descriptor_stripe_rows;

  binarizer #(
    .LANES(LANES)
  ) u_binarizer (
    .clk(core_clk),
    .reset(core_reset),
    .close_valid(close_valid),
    .close_ready(close_ready),
    .close_count(close_count),
    .close_frame_end(close_frame_end),
    .close_rows(close_rows),
    .close_line_error(close_line_error),
    .close_frame_error(close_frame_error),
    .close_stripe_rows(close_stripe_rows),
    .buffer_read(buffer_read),
    .buffer_address(buffer_read_address),
    .buffer_data(buffer_read_data),
    .bins_valid(bins_valid),
    .bins_ready(bins_ready),
    .bins_count(bins_count),
    .bins_value(bins_value),
    .bins_context(bins_context),
    .bins_segment_end(bins_segment_end),
    .raw_valid(raw_valid),
    .raw_ready(raw_ready),
    .raw_bits(raw_bits),
    .raw_count(raw_count),
    .raw_segment_end(raw_segment_end),
    .descriptor_valid(descriptor_valid),
    .descriptor_ready(descriptor_ready),
    .descriptor_frame_end(descriptor_frame_end),
    .descriptor_rows(descriptor_rows),
    .descriptor_line_error(descriptor_line_error),
    .descriptor_frame_error(descriptor_frame_error),
    .descriptor_stripe_rows(descriptor_stripe_rows)
  );

  // arithmetic coder lanes, each behind its own clock gate
  wire [LANES-1:0] lane_clock_enable;
  wire [LANES-1:0] lane_clock;
  wire [LANES-1:0] chunk_valid;
  wire [LANES-1:0] chunk_ready;
  wire [LANES*60-1:0] chunk_data;
  wire [LANES-1:0] chunk_last;
  wire [LANES*6-1:0] chunk_bits;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : u_lane
      clock_gate u_gate (
        .clk(core_clk),
        .enable(lane_clock_enable[lane]),
        .reset(core_reset),
        .test_enable(test_mode),
        .gated_clk(lane_clock[lane])
      );

      coder_lane u_coder_lane (
        .clk(lane_clock[lane]),
        .reset(core_reset),
        .clock_enable(lane_clock_enable[lane]),
        .bins_valid(bins_valid[lane]),
        .bins_ready(bins_ready[lane]),
        .bins_count(bins_count[lane*4 +: 4]),
        .bins_value(bins_value[lane*10 +: 10]),
        .bins_context(bins_context[lane*50 +: 50]),
        .bins_segment_end(bins_segment_end[lane]),
        .chunk_valid(chunk_valid[lane]),
        .chunk_ready(chunk_ready[lane]),
        .chunk_data(chunk_data[lane*60 +: 60]),
        .chunk_last(chunk_last[lane]),
        .chunk_bits(chunk_bits[lane*6 +: 6])
      );
    end
  endgenerate

  // packer and coded stream
  wire packer_clock_enable;
  wire packer_clock;

  clock_gate u_gate_packer (
    .clk(core_clk),
    .enable(packer_clock_enable),
    .reset(core_reset),
    .test_enable(test_mode),
    .gated_clk(packer_clock)
  );

  packer #(
    .LANES(LANES),
    .REVISION(REVISION)
  ) u_packer (
    .clk(packer_clock),
    .reset(core_reset),
    .clock_enable(packer_clock_enable),
    .chunk_valid(chunk_valid),
    .chunk_ready(chunk_ready),
    .chunk_data(chunk_data),
    .chunk_last(chunk_last),
    .chunk_bits(chunk_bits),
    .raw_valid(raw_valid),
    .raw_ready(raw_ready),
    .raw_bits(raw_bits),
    .raw_count(raw_count),
    .raw_segment_end(raw_segment_end),
    .descriptor_valid(descriptor_valid),
    .descriptor_ready(descriptor_ready),
    .descriptor_frame_end(descriptor_frame_end),
    .descriptor_rows(descriptor_rows),
    .descriptor_line_error(descriptor_line_error),
    .descriptor_frame_error(descriptor_frame_error),
    .descriptor_stripe_rows(descriptor_stripe_rows),
    .cod_tdata(cod_tdata),
    .cod_tkeep(cod_tkeep),
    .cod_tlast(cod_tlast),
    .cod_tvalid(cod_tvalid),
    .cod_tready(cod_tready),
    .frame_done_pulse(frame_done_pulse)
  );

  // scan outputs are driven by the inserted chains
  assign scan_out = 16'd0;
  assign ring_scan_out = 1'b0;

endmodule
