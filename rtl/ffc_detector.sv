// Detector: flags the held row's pairs above threshold and sends it down the stage chain.
module ffc_detector
  import ffc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        boundary_west,
  input  logic        boundary_east,
  input  logic [11:0] cfg_threshold_h,
  input  logic [11:0] cfg_threshold_v,

  // LINE CONTROL
  input  logic        start,                // column 0 arrives in the next cycle
  input  logic        arriving,
  input  logic [10:0] arriving_number,
  input  logic        arriving_first,
  output logic        start_out,
  output logic        emitting,
  output logic [10:0] emitted_number,
  output logic        emitted_first,

  // ARRIVING ROW
  input  logic [11:0] in_value,

  // EMITTED ROW
  output logic        out_valid,
  output logic        out_line,
  output logic [11:0] out_value,
  output logic [11:0] out_preview,
  output logic [11:0] out_share,
  output logic        out_preview_valid,
  output logic        out_right,
  output logic        out_down,
  output logic        out_left,

  // BOUNDARY EXCHANGE
  output logic [11:0] edge_west_value,
  output logic [11:0] edge_east_value,
  input  logic        boundary_go,
  input  logic [11:0] neighbour_west_value,
  input  logic [11:0] neighbour_east_value
);

  localparam int LAST = COLUMNS - 1;
  localparam int STORED = 2;                // leading columns held in flip-flops

  typedef logic signed [13:0] difference_t;

  typedef struct packed {
    logic [11:0] value;
    logic        right;
  } pixel_t;

  function automatic logic [11:0] distance(input logic [11:0] a, input logic [11:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // SETTINGS

  // The settings change only between fields, so each unit takes its own copy a cycle late.
  logic [11:0] threshold_h;
  logic [11:0] threshold_v;

  always_ff @(posedge clk) begin
    threshold_h <= cfg_threshold_h;
    threshold_v <= cfg_threshold_v;
  end

  // LINE TIMING

  logic [8:0]  phase;
  logic [8:0]  step_count;
  logic        held_valid;
  logic        arriving_line;
  logic [10:0] held_number;
  logic        held_first;

  assign step_count = start ? 9'd0 : phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '1;
      held_valid <= 1'b0;
      emitting <= 1'b0;
      arriving_line <= 1'b0;
      held_number <= '0;
      held_first <= 1'b0;
      emitted_number <= '0;
      emitted_first <= 1'b0;
      start_out <= 1'b0;
    end else begin
      if (step_count != '1) phase <= step_count + 9'd1;
      if (start) begin
        emitting <= held_valid;
        emitted_number <= held_number;
        emitted_first <= held_first;
        held_valid <= arriving;
        held_number <= arriving_number;
        held_first <= arriving_first;
        arriving_line <= arriving;
      end
      start_out <= start;
    end
  end

  assign out_preview_valid = arriving_line;

  // HELD ROW STORAGE

  pixel_t      stored [STORED];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_enable;
  logic [8:0]  read_address;
  logic        write_enable;
  logic [8:0]  write_address;
  pixel_t      write_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
    end else begin
      read_enable <= step_count <= 9'(LAST - STORED);
      read_address <= step_count + 9'(STORED);
    end
  end

  ffc_sram_2p u_memory (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({19'd0, write_pixel}),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word)
  );

  // EMITTED ROW, column c leaves one cycle after it arrives

  logic        live;
  logic [8:0]  column;
  pixel_t      held;
  logic        right_east;
  logic        left_west;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
      column <= '0;
    end else begin
      live <= step_count <= 9'(LAST);
      column <= step_count;
    end
  end

  assign held = (column < 9'(STORED)) ? stored[column[0]] : read_word[12:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_line <= 1'b0;
    end else begin
      out_valid <= live && emitting;
      out_line <= live && emitting && column == 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    logic [11:0] gap;
    logic [12:0] room;
    logic [11:0] reserve;
    gap = distance(held.value, in_value);
    room = {1'b0, threshold_v} - {1'b0, gap};
    reserve = room[12] ? 12'd0 : 12'(room >> 1);
    out_value <= held.value;
    out_preview <= arriving_line ? in_value : 12'd0;
    out_down <= arriving_line && gap > threshold_v;
    out_share <= threshold_v - reserve;
    out_right <= (column == 9'(LAST)) ? boundary_east && right_east : held.right;
    out_left <= column == 9'd0 && boundary_west && left_west;
  end

  // ARRIVING ROW, column c written with its right flag once column c + 1 is in

  logic [11:0] arriving_prior;
  logic [8:0]  arriving_column;
  logic        arriving_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arriving_live <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      arriving_live <= live && arriving_line;
      write_enable <= arriving_live && arriving_column >= 9'(STORED);
    end
  end

  always_ff @(posedge clk) begin
    arriving_prior <= in_value;
    arriving_column <= column;
    write_address <= arriving_column;
    write_pixel.value <= arriving_prior;
    write_pixel.right <= arriving_column != 9'(LAST) && distance(arriving_prior, in_value) > threshold_h;
    if (arriving_live && arriving_column < 9'(STORED)) begin
      stored[arriving_column[0]].value <= arriving_prior;
      stored[arriving_column[0]].right <= distance(arriving_prior, in_value) > threshold_h;
    end
    if (live && arriving_line && column == 9'd0) edge_west_value <= in_value;
    if (live && arriving_line && column == 9'(LAST)) edge_east_value <= in_value;
  end

  // BOUNDARY FLAGS OF THE HELD ROW

  always_ff @(posedge clk) begin
    if (boundary_go) begin
      right_east <= distance(edge_east_value, neighbour_east_value) > threshold_h;
      left_west <= distance(neighbour_west_value, edge_west_value) > threshold_h;
    end
  end

endmodule
