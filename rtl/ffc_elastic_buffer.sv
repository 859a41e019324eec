// Elastic buffer of 32 lane words read on the core clock.
module ffc_elastic_buffer
  import ffc_pkg::*;
(
  input  logic        lane_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        lane_rst_n,          // also sampled as data to report the reset
  /* verilator lint_on SYNCASYNCNET */
  input  logic [19:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_line,
  input  logic        lane_field,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pop,
  output logic [19:0] head_data,
  output logic        head_line,
  output logic        head_field,
  output logic        line_ready,
  output logic        line_first,
  input  logic        buffer_flush,
  output logic        err_overflow,
  output logic        err_underflow,
  output logic        err_marker,
  output logic        err_lane_reset,
  input  logic        test_mode,
  input  logic        scan_en
);

  typedef enum logic [1:0] {
    READING,
    DRAINING,
    RELEASING
  } state_t;

  logic        lane_reset_lane_n;          // lane reset, lane domain
  logic        core_reset_lane_n;          // core reset, lane domain
  logic        lane_side_rst_n;

  logic [5:0]  read_gray_lane;
  logic        flush_request_lane;
  logic [31:0] write_enable;
  logic [5:0]  write_gray;
  logic        flush_ack;
  logic        marker_toggle;
  logic        overflow_toggle;
  logic [21:0] entry [32];

  logic [5:0]  write_gray_core;
  logic        flush_ack_core;
  logic        marker_toggle_core;
  logic        overflow_toggle_core;
  logic        marker_toggle_last;
  logic        overflow_toggle_last;
  logic        lane_running;               // lane_rst_n high, seen on the core clock
  logic        lane_running_last;
  logic        lane_running_late;
  logic        lane_held;                  // the lane is in reset and its words are dropped

  state_t      state;
  state_t      state_next;
  logic        flush_pending;
  logic        flush_request;
  logic [5:0]  write_seen;                 // write pointer as the core sees it
  logic [5:0]  write_seen_next;
  logic [5:0]  read_pointer;
  logic [4:0]  read_index;
  logic [5:0]  read_pointer_next;
  logic [5:0]  read_gray;
  logic [7:0]  remaining;                  // words of the open line still to pop
  logic [7:0]  remaining_next;
  logic [5:0]  count;
  logic [5:0]  ahead;                      // visible words from the head, before this cycle's pop
  logic [4:0]  ahead_index;
  logic [4:0]  step_index;
  logic [1:0]  ahead_word;                 // field and line bits
  logic [1:0]  step_word;
  logic [21:0] head;
  logic        line_open;
  logic        line_ready_next;
  logic        line_first_next;
  logic        empty;
  logic        take;
  logic        trigger;

  // RESETS
  ffc_reset_sync u_lane_reset_lane (
    .clk       (lane_clk),
    .rst_n     (lane_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(lane_reset_lane_n)
  );

  ffc_reset_sync u_core_reset_lane (
    .clk       (lane_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_reset_lane_n)
  );

  // The core reset clears both sides at once. A lane reset clears only the capture, and
  // the core learns of it through u_lane_running, so no core register ever samples a
  // signal that the lane reset has just cleared. Neither pointer is reset by it.
  assign lane_side_rst_n = lane_reset_lane_n & core_reset_lane_n;

  // LANE SIDE CROSSINGS
  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_read_gray
    ffc_sync u_sync (
      .clk  (lane_clk),
      .rst_n(core_reset_lane_n),
      .d    (read_gray[bit_index]),
      .q    (read_gray_lane[bit_index])
    );
  end

  ffc_sync u_flush_request (
    .clk  (lane_clk),
    .rst_n(core_reset_lane_n),
    .d    (flush_request),
    .q    (flush_request_lane)
  );

  // CAPTURE
  ffc_lane_capture u_capture (
    .lane_clk       (lane_clk),
    .rst_n          (lane_side_rst_n),
    .link_rst_n     (core_reset_lane_n),
    .lane_valid     (lane_valid),
    .lane_line      (lane_line),
    .lane_field     (lane_field),
    .read_gray      (read_gray_lane),
    .flush_request  (flush_request_lane),
    .write_enable   (write_enable),
    .write_gray     (write_gray),
    .flush_ack      (flush_ack),
    .marker_toggle  (marker_toggle),
    .overflow_toggle(overflow_toggle)
  );

  // ENTRIES
  // Each entry takes the word straight from the pins on the edge that captures it.
  for (genvar index = 0; index < 32; index++) begin : g_entry
    logic        entry_clk;
    logic [21:0] word;

    ffc_clock_gate u_gate (
      .clk      (lane_clk),
      .enable   (write_enable[index]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= {lane_field, lane_line, lane_data};

    assign entry[index] = word;
  end

  // CORE SIDE CROSSINGS
  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_write_gray
    ffc_sync u_sync (
      .clk  (core_clk),
      .rst_n(core_rst_n),
      .d    (write_gray[bit_index]),
      .q    (write_gray_core[bit_index])
    );
  end

  ffc_sync u_flush_ack (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (flush_ack),
    .q    (flush_ack_core)
  );

  ffc_sync u_marker_toggle (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (marker_toggle),
    .q    (marker_toggle_core)
  );

  ffc_sync u_overflow_toggle (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (overflow_toggle),
    .q    (overflow_toggle_core)
  );

  ffc_sync u_lane_running (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (lane_rst_n),
    .q    (lane_running)
  );

  // OCCUPANCY
  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++)
      write_seen_next[bit_index] = ^(write_gray_core >> bit_index);
  end

  // The top bit of a Gray code is the top bit of its binary value, so the pointer keeps
  // only its low bits in a register of its own.
  assign read_pointer = {read_gray[5], read_index};

  assign count = write_seen - read_pointer;
  assign empty = count == 6'd0;
  assign head = entry[read_pointer[4:0]];

  assign head_data = head[19:0];
  assign head_line = head[20] & !empty;
  assign head_field = head[21] & !empty;

  // LANE RESET
  // The words already in the buffer stay readable up to the fifth core edge after the
  // reset falls, so a release that the deskew decided before it saw the reset still loads
  // its row from them. The read pointer then follows the write pointer until the reset
  // ends, which empties the buffer with no handshake, since the capture is held meanwhile.
  assign lane_held = !(lane_running | lane_running_last | lane_running_late);

  // FLUSH SEQUENCE
  // A flush raises the request and pops every visible word until the lane has
  // acknowledged and the buffer is empty. A flush that arrives while the
  // acknowledge is still high waits for it to fall, because the lane may already
  // be writing the next field.
  assign trigger = buffer_flush | err_overflow | err_underflow | err_marker;

  always_comb begin
    state_next = state;
    if (lane_held)
      state_next = RELEASING;
    else unique case (state)
      READING:   if (trigger) state_next = DRAINING;
      DRAINING:  if (flush_ack_core && empty) state_next = RELEASING;
      RELEASING: begin
        if (!flush_ack_core && (flush_pending || trigger))
          state_next = DRAINING;
        else if (!flush_ack_core)
          state_next = READING;
      end
      default:   state_next = DRAINING;
    endcase
  end

  assign take = !empty & ((state == DRAINING) | (state == READING & pop));
  assign read_pointer_next = lane_held ? write_seen : read_pointer + 6'(take);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= READING;
      flush_pending <= 1'b0;
      flush_request <= 1'b0;
      read_index <= '0;
      read_gray <= '0;
      write_seen <= '0;
    end else begin
      state <= state_next;
      flush_pending <= !lane_held & (state == RELEASING) & flush_ack_core & (flush_pending | trigger);
      flush_request <= state_next == DRAINING;
      read_index <= read_pointer_next[4:0];
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      write_seen <= write_seen_next;
    end
  end

  // LINE TRACKING
  assign line_open = remaining != 8'd0;

  always_comb begin
    if (state_next != READING)
      remaining_next = '0;
    else if (!take)
      remaining_next = remaining;
    else if (line_open)
      remaining_next = remaining - 1'b1;
    else if (head_line)
      remaining_next = 8'(WORDS - 1);
    else
      remaining_next = '0;
  end

  // NEXT LINE
  // Word 0 of the next line is found at the read pointer plus the words left in
  // the open line. Both candidate entries are addressed from registers and pop
  // only selects between them, to keep the pop off the entry multiplexers.
  assign ahead = write_seen_next - read_pointer;
  assign ahead_index = read_pointer[4:0] + remaining[4:0];
  assign step_index = read_pointer[4:0] + 5'd1;
  assign ahead_word = entry[ahead_index][21:20];
  assign step_word = entry[step_index][21:20];

  always_comb begin
    if (state_next != READING) begin
      line_ready_next = 1'b0;
      line_first_next = 1'b0;
    end else if (line_open || !take) begin
      line_ready_next = ({2'b00, ahead} > remaining) & ahead_word[0];
      line_first_next = ahead_word[1];
    end else begin
      line_ready_next = (ahead > 6'd1) & !head_line & step_word[0];
      line_first_next = step_word[1];
    end
  end

  // line_ready and line_first come from the next state so that they never lag a pop
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      remaining <= '0;
      line_ready <= 1'b0;
      line_first <= 1'b0;
    end else begin
      remaining <= remaining_next;
      line_ready <= line_ready_next;
      line_first <= line_ready_next & line_first_next;
    end
  end

  // ERROR PULSES
  // An empty read is not reported while the lane is in reset. The last words that the
  // lane could not write would have reached write_seen after lane_running falls.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      marker_toggle_last <= 1'b0;
      overflow_toggle_last <= 1'b0;
      err_marker <= 1'b0;
      err_overflow <= 1'b0;
      err_underflow <= 1'b0;
    end else begin
      marker_toggle_last <= marker_toggle_core;
      overflow_toggle_last <= overflow_toggle_core;
      err_marker <= marker_toggle_core ^ marker_toggle_last;
      err_overflow <= overflow_toggle_core ^ overflow_toggle_last;
      err_underflow <= (state == READING) & pop & empty & lane_running;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_running_last <= 1'b0;
      lane_running_late <= 1'b0;
      err_lane_reset <= 1'b0;
    end else begin
      lane_running_last <= lane_running;
      lane_running_late <= lane_running_last;
      err_lane_reset <= lane_running_last & !lane_running;
    end
  end

endmodule
