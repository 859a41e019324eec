// Lane word checks and the write side of the elastic buffer.
module ffc_lane_capture
  import ffc_pkg::*;
(
  input  logic        lane_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,               // lane or core reset, also gating the writes
  /* verilator lint_on SYNCASYNCNET */
  input  logic        link_rst_n,          // core reset only
  input  logic        lane_valid,
  input  logic        lane_line,
  input  logic        lane_field,
  input  logic [5:0]  read_gray,           // synchronized
  input  logic        flush_request,       // synchronized
  output logic [31:0] write_enable,
  output logic [5:0]  write_gray,
  output logic        flush_ack,
  output logic        marker_toggle,
  output logic        overflow_toggle
);

  // The reset state has the all-zero code. The kit has no set flip-flop, so a bit that resets
  // to 1 becomes an inverted flop that the netlist cannot pair with the RTL register.
  typedef enum logic [1:0] {
    SEEKING,
    STOPPED,
    WRITING
  } state_t;

  state_t     state;
  logic       in_line;
  logic [7:0] word_index;                  // next word of the open line
  logic [5:0] write_pointer;
  logic [5:0] write_next;
  logic [5:0] write_gray_next;
  logic [5:0] read_pointer;
  logic [1:0] ack_delay;
  logic       protocol_error;
  logic       marker_error;
  logic       field_start;
  logic       accept;
  logic       full;
  logic       write;
  logic       overflow;

  // MARKER CHECKS
  always_comb begin
    if (!lane_valid || lane_line)
      protocol_error = in_line;                   // gap or early line marker
    else
      protocol_error = !in_line | lane_field;     // word past the line end, or stray field marker
  end

  assign field_start = lane_valid & lane_line & lane_field;
  assign marker_error = (state == WRITING) & protocol_error;

  // LINE POSITION
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line <= 1'b0;
      word_index <= '0;
    end else if (!lane_valid) begin
      in_line <= 1'b0;
    end else if (lane_line) begin
      in_line <= 1'b1;
      word_index <= 8'd1;
    end else if (in_line) begin
      in_line <= word_index != 8'(WORDS - 1);
      word_index <= word_index + 1'b1;
    end
  end

  // WRITE DECISION
  // The enables are decoded from the pins of the word that the next edge captures.
  // They must settle at the clock gates before that edge, which leaves about 9 ns
  // after the latest lane input.
  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      read_pointer[bit_index] = ^(read_gray >> bit_index);
      write_pointer[bit_index] = ^(write_gray >> bit_index);
    end
  end

  // A lane reset leaves the write pointer where it was, so the core never sees it jump. The
  // reset therefore stops the writes through the logic, in the cycle it is asserted.
  assign full = (write_pointer ^ read_pointer) == 6'b100000;
  assign accept = rst_n & !flush_request
                & ((state == WRITING & lane_valid & !protocol_error) | (state == SEEKING & field_start));
  assign write = accept & !full;
  assign overflow = accept & full;

  for (genvar index = 0; index < 32; index++) begin : g_enable
    assign write_enable[index] = write & (write_pointer[4:0] == 5'(index));
  end

  // WRITE POINTER
  // Only the Gray register holds the pointer. A write cut short by a lane reset can then
  // leave just the one changing bit in doubt, and either value is a valid pointer.
  assign write_next = write_pointer + 1'b1;
  assign write_gray_next = write_next ^ (write_next >> 1);

  always_ff @(posedge lane_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      write_gray <= '0;
    else if (write)
      write_gray <= write_gray_next;
  end

  // STATE
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEEKING;
    end else if (flush_request) begin
      state <= STOPPED;
    end else begin
      unique case (state)
        STOPPED: if (flush_ack) state <= SEEKING;
        SEEKING: begin
          if (overflow)
            state <= STOPPED;
          else if (write)
            state <= WRITING;
        end
        WRITING: if (overflow || marker_error) state <= STOPPED;
        default: state <= STOPPED;
      endcase
    end
  end

  // FLUSH ACKNOWLEDGE
  // The acknowledge leaves two lane cycles after the last possible write, so the
  // core sees the final write pointer before it sees the acknowledge.
  always_ff @(posedge lane_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      ack_delay <= '0;
    else
      ack_delay <= {ack_delay[0], flush_request};
  end

  assign flush_ack = ack_delay[1];

  // ERROR EVENTS
  always_ff @(posedge lane_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      marker_toggle <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      marker_toggle <= marker_toggle ^ marker_error;
      overflow_toggle <= overflow_toggle ^ overflow;
    end
  end

endmodule
