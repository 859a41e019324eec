// Counts the rows of a field, drains the pixel path with flush lines and applies the settings.
module ffc_field_timing
  import ffc_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  // SETTINGS COPY FROM THE FABRIC
  input  logic        copy_enable,
  input  logic [11:0] copy_threshold_h,
  input  logic [11:0] copy_threshold_v,
  input  logic [10:0] copy_field_lines,
  input  logic        copy_update,

  // SETTINGS IN USE
  output logic [11:0] cfg_threshold_h,
  output logic [11:0] cfg_threshold_v,

  // DESKEW
  input  logic        field_seen,
  input  logic [3:0]  lanes_ready,
  input  logic [3:0]  lanes_first,
  input  logic        data_released,
  input  logic        flush_released,
  input  logic        spacing_clear,
  input  logic        abort,
  output logic        field_accept,
  output logic        field_wanted,          // a field start seen now would be taken
  output logic        field_open,
  output logic        flush_wanted,
  output logic        field_busy,
  output logic        overrun,

  // STATUS REPORT
  input  logic [15:0] partition_errors,
  input  logic        mismatch,
  input  logic        report_taken,
  output logic [35:0] report                 // {field count, flushing, running, events}
);

  localparam int FLUSH_LINES = STAGES + 1;
  localparam int FLUSH_BITS = $clog2(FLUSH_LINES + 1);

  logic                  copy_arrived;
  logic                  active_enable;
  logic [10:0]           active_field_lines;
  logic                  running;
  logic                  flushing;
  logic                  error_flush;
  logic [10:0]           rows_released;
  logic [FLUSH_BITS-1:0] flush_left;
  logic [15:0]           field_count;
  logic [17:0]           events;
  logic [17:0]           pending_events;
  logic                  idle;
  logic                  enable_next;
  logic                  apply;
  logic                  last_row;
  logic [11:0]           rows_next;

  // FIELD STATE
  assign idle = ~running & ~flushing;
  assign field_open = running;
  assign flush_wanted = flushing & (flush_left != '0);
  assign field_busy = running | (flushing & ~error_flush);

  // A field start that arrives with a new copy is decided by the new CONTROL.ENABLE.
  assign enable_next = copy_arrived ? copy_enable : active_enable;
  assign apply = field_seen & idle & copy_arrived;
  assign field_wanted = idle & enable_next;
  assign field_accept = field_seen & field_wanted & ~abort;

  assign rows_next = {1'b0, rows_released} + 12'd1;
  assign last_row = rows_next >= {1'b0, active_field_lines};

  // OVERRUN
  // Inside a field any further field start is early. During the field's own
  // flush any line at all is early or beyond FIELD_LINES. The flush is held
  // open after its last line until a new line could be released on time, so
  // a field start that would have to wait for the spacing is also an overrun.
  assign overrun = (running & (rows_released != '0) & (|(lanes_ready & lanes_first)))
                 | (flushing & ~error_flush & (|lanes_ready));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      flushing <= 1'b0;
      error_flush <= 1'b0;
      rows_released <= '0;
      flush_left <= '0;
      field_count <= '0;
    end else if (abort) begin
      running <= 1'b0;
      if (running && rows_released != '0) begin
        flushing <= 1'b1;
        error_flush <= 1'b1;
        flush_left <= FLUSH_BITS'(FLUSH_LINES);
      end else if (flushing) begin
        error_flush <= 1'b1;
      end
    end else if (field_accept) begin
      running <= 1'b1;
      rows_released <= '0;
    end else if (data_released) begin
      rows_released <= rows_next[10:0];
      if (last_row) begin
        running <= 1'b0;
        flushing <= 1'b1;
        error_flush <= 1'b0;
        flush_left <= FLUSH_BITS'(FLUSH_LINES);
      end
    end else if (flush_released) begin
      flush_left <= flush_left - 1'b1;
      // An error before the first flush line drops the field's last rows, so the field
      // is counted only once that line is released.
      if (!error_flush && flush_left == FLUSH_BITS'(FLUSH_LINES))
        field_count <= field_count + 1'b1;
    end else if (flushing && flush_left == '0 && spacing_clear) begin
      flushing <= 1'b0;
      error_flush <= 1'b0;
    end
  end

  // SETTINGS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      copy_arrived <= 1'b0;
      active_enable <= 1'b0;
      active_field_lines <= 11'd1080;
      cfg_threshold_h <= 12'h190;
      cfg_threshold_v <= 12'h190;
    end else begin
      copy_arrived <= copy_update | (copy_arrived & ~apply);
      if (apply) begin
        active_enable <= copy_enable;
        active_field_lines <= copy_field_lines;
        cfg_threshold_h <= copy_threshold_h;
        cfg_threshold_v <= copy_threshold_v;
      end
    end
  end

  // STATUS REPORT
  // Events are held until the handshake takes a report, so none is lost while
  // a transfer is in flight.
  assign events = {overrun, mismatch, partition_errors};
  assign report = {field_count, flushing, running, pending_events | events};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      pending_events <= '0;
    else if (report_taken)
      pending_events <= '0;
    else
      pending_events <= pending_events | events;
  end

endmodule
