// Stripe partition: lane buffer, detector, correction stages and boundary exchange.
module ffc_stripe
  import ffc_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_clk,
  input  logic        lane_rst_n,

  // LANE
  input  logic [19:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_line,
  input  logic        lane_field,

  // PLACEMENT IN THE PICTURE
  input  logic        boundary_west,
  input  logic        boundary_east,

  // SETTINGS
  input  logic [11:0] cfg_threshold_h,
  input  logic [11:0] cfg_threshold_v,

  // LINE CONTROL
  output logic        line_ready,
  output logic        line_first,
  input  logic        line_release,
  input  logic        line_flush,
  input  logic        buffer_flush,

  // STATUS
  output logic        err_overflow,
  output logic        err_underflow,
  output logic        err_marker,
  output logic        err_lane_reset,

  // BOUNDARY EXCHANGE
  output logic [11:0] xchg_west_out,
  output logic        xchg_west_out_valid,
  input  logic [11:0] xchg_west_in,
  input  logic        xchg_west_in_valid,
  output logic [11:0] xchg_east_out,
  output logic        xchg_east_out_valid,
  input  logic [11:0] xchg_east_in,
  input  logic        xchg_east_in_valid,

  // PIXEL OUTPUT
  output logic [11:0] out_pixel,
  output logic        out_valid,
  output logic        out_line,
  output logic        out_field,
  output logic [10:0] out_row,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]  scan_out
);

  // The burst leaves in line cycles 492 to 501, after the last stage has its edge rooms.
  localparam int XCHG_START = 491;

  // LANE BUFFER

  logic        pop;
  logic [19:0] head_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        head_line;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        head_field;

  ffc_elastic_buffer u_buffer (
    .lane_clk       (lane_clk),
    .lane_rst_n     (lane_rst_n),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid),
    .lane_line      (lane_line),
    .lane_field     (lane_field),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pop            (pop),
    .head_data      (head_data),
    .head_line      (head_line),
    .head_field     (head_field),
    .line_ready     (line_ready),
    .line_first     (line_first),
    .buffer_flush   (buffer_flush),
    .err_overflow   (err_overflow),
    .err_underflow  (err_underflow),
    .err_marker     (err_marker),
    .err_lane_reset (err_lane_reset),
    .test_mode      (test_mode),
    .scan_en        (scan_en)
  );

  // LINE TIMING AND BUFFER READ

  logic [8:0]  line_cycle;
  logic [8:0]  cycle_now;
  logic        reading;
  logic        reading_now;
  logic        read_stop;
  logic [19:0] word;
  logic [10:0] row_count;
  logic [10:0] row_next;
  logic [11:0] column_value;

  assign cycle_now = line_release ? 9'd0 : line_cycle;

  // A flush or an error of this buffer ends the read of the current line, because the
  // buffer is emptied behind it and further pops would report underflow.
  assign read_stop = buffer_flush || err_overflow || err_underflow || err_marker || err_lane_reset;
  assign reading_now = line_release ? !line_flush : reading && !read_stop;
  assign pop = reading_now && !cycle_now[0] && cycle_now < 9'(COLUMNS);
  assign row_next = head_field ? 11'd0 : row_count + 11'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_cycle <= '1;
      reading <= 1'b0;
      row_count <= '0;
    end else begin
      if (cycle_now != '1) line_cycle <= cycle_now + 9'd1;
      reading <= reading_now;
      if (line_release && !line_flush) row_count <= row_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) word <= head_data;
  end

  // Column c reaches the detector in line cycle c + 1, two columns to a word.
  assign column_value = line_cycle[0] ? {word[9:0], 2'b00} : {word[19:10], 2'b00};

  // DETECTOR AND STAGES

  // The last stage's start, preview and flags have no reader.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STAGES:0]        unit_start;
  logic [STAGES:0]        unit_emitting;
  logic [STAGES:0][10:0]  unit_number;
  logic [STAGES:0]        unit_first;
  logic [STAGES:0]        unit_valid;
  logic [STAGES:0]        unit_line;
  logic [STAGES:0][11:0]  unit_value;
  logic [STAGES:0][11:0]  unit_preview;
  logic [STAGES:0][11:0]  unit_share;
  logic [STAGES:0]        unit_preview_valid;
  logic [STAGES:0]        unit_right;
  logic [STAGES:0]        unit_down;
  logic [STAGES:0]        unit_left;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [XCHG_WORDS-1:0][11:0] west_words;
  logic [XCHG_WORDS-1:0][11:0] east_words;
  logic [XCHG_WORDS-1:0][11:0] west_received;
  logic [XCHG_WORDS-1:0][11:0] east_received;
  logic [STAGES:0]             unit_ready;

  ffc_detector u_detector (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .boundary_west        (boundary_west),
    .boundary_east        (boundary_east),
    .cfg_threshold_h      (cfg_threshold_h),
    .cfg_threshold_v      (cfg_threshold_v),
    .start                (line_release),
    .arriving             (!line_flush),
    .arriving_number      (row_next),
    .arriving_first       (head_field),
    .start_out            (unit_start[0]),
    .emitting             (unit_emitting[0]),
    .emitted_number       (unit_number[0]),
    .emitted_first        (unit_first[0]),
    .in_value             (column_value),
    .out_valid            (unit_valid[0]),
    .out_line             (unit_line[0]),
    .out_value            (unit_value[0]),
    .out_preview          (unit_preview[0]),
    .out_share            (unit_share[0]),
    .out_preview_valid    (unit_preview_valid[0]),
    .out_right            (unit_right[0]),
    .out_down             (unit_down[0]),
    .out_left             (unit_left[0]),
    .edge_west_value      (west_words[0]),
    .edge_east_value      (east_words[0]),
    .boundary_go          (unit_ready[0]),
    .neighbour_west_value (west_received[0]),
    .neighbour_east_value (east_received[0])
  );

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int BASE = 3 * stage - 2;    // first exchange word of this stage

    ffc_stage u_stage (
      .clk                  (core_clk),
      .rst_n                (core_rst_n),
      .test_mode            (test_mode),
      .boundary_west        (boundary_west),
      .boundary_east        (boundary_east),
      .cfg_threshold_h      (cfg_threshold_h),
      .cfg_threshold_v      (cfg_threshold_v),
      .start                (unit_start[stage-1]),
      .arriving             (unit_emitting[stage-1]),
      .arriving_number      (unit_number[stage-1]),
      .arriving_first       (unit_first[stage-1]),
      .start_out            (unit_start[stage]),
      .emitting             (unit_emitting[stage]),
      .emitted_number       (unit_number[stage]),
      .emitted_first        (unit_first[stage]),
      .in_value             (unit_value[stage-1]),
      .in_preview           (unit_preview[stage-1]),
      .in_share             (unit_share[stage-1]),
      .in_preview_valid     (unit_preview_valid[stage-1]),
      .in_right             (unit_right[stage-1]),
      .in_down              (unit_down[stage-1]),
      .in_left              (unit_left[stage-1]),
      .out_valid            (unit_valid[stage]),
      .out_line             (unit_line[stage]),
      .out_value            (unit_value[stage]),
      .out_preview          (unit_preview[stage]),
      .out_share            (unit_share[stage]),
      .out_preview_valid    (unit_preview_valid[stage]),
      .out_right            (unit_right[stage]),
      .out_down             (unit_down[stage]),
      .out_left             (unit_left[stage]),
      .edge_west_value      (west_words[BASE]),
      .edge_west_up         (west_words[BASE+1]),
      .edge_west_down       (west_words[BASE+2]),
      .edge_east_value      (east_words[BASE]),
      .edge_east_up         (east_words[BASE+1]),
      .edge_east_down       (east_words[BASE+2]),
      .boundary_go          (unit_ready[stage]),
      .neighbour_west_value (west_received[BASE]),
      .neighbour_west_up    (west_received[BASE+1]),
      .neighbour_west_down  (west_received[BASE+2]),
      .neighbour_east_value (east_received[BASE]),
      .neighbour_east_up    (east_received[BASE+1]),
      .neighbour_east_down  (east_received[BASE+2])
    );
  end

  // BOUNDARY EXCHANGE

  ffc_exchange u_exchange (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .boundary_west       (boundary_west),
    .boundary_east       (boundary_east),
    .burst_start         (line_cycle == 9'(XCHG_START)),
    .west_words          (west_words),
    .east_words          (east_words),
    .xchg_west_out       (xchg_west_out),
    .xchg_west_out_valid (xchg_west_out_valid),
    .xchg_west_in        (xchg_west_in),
    .xchg_west_in_valid  (xchg_west_in_valid),
    .xchg_east_out       (xchg_east_out),
    .xchg_east_out_valid (xchg_east_out_valid),
    .xchg_east_in        (xchg_east_in),
    .xchg_east_in_valid  (xchg_east_in_valid),
    .west_received       (west_received),
    .east_received       (east_received),
    .unit_ready          (unit_ready)
  );

  // PIXEL OUTPUT

  assign out_pixel = unit_value[STAGES];
  assign out_valid = unit_valid[STAGES];
  assign out_line = unit_line[STAGES];
  assign out_field = unit_line[STAGES] && unit_first[STAGES];
  assign out_row = unit_number[STAGES];

  // Chains are stitched in the flow.
  assign scan_out = 3'b000;

endmodule
