`timescale 1ns/1ps

module ffc_stripe_tb;
  import ffc_pkg::*;

  localparam real NOMINAL_LANE_NS = 1000.0 / 54.0;
  localparam real LANE_DELAY = 2.4;
  localparam real RESET_NS = 100.0;
  localparam real WATCHDOG_NS = 2.0e6;
  localparam int BLANK_LINES = STAGES + 1;
  localparam int SETTLE_CYCLES = 16;         // line_ready is not read this soon after a release or flush
  localparam logic [11:0] THRESHOLD = 12'h190;
  localparam int BUFFER_ENTRIES = 32;
  localparam int RELEASE_TO_PIXEL = 6;       // line cycle of the first out_pixel
  localparam int BURST_CYCLE = 492;          // line cycle of the first exchange word out
  localparam int READY_CYCLES = 4;           // core cycles from the capture of word 0 to line_ready

  localparam int MAX_LINES = 24;
  localparam int LANE_ENTRIES = MAX_LINES * STRIPES * WORDS;
  localparam int LINE_WORDS = 4 * XCHG_WORDS;  // west in, east in, west out, east out
  localparam int XCHG_ENTRIES = (MAX_LINES + STAGES + 1) * LINE_WORDS;
  localparam int STRIPE_ENTRIES = XCHG_ENTRIES + MAX_LINES * COLUMNS;
  localparam logic [15:0] USED = 16'h1000;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        lane_clk = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic [19:0] lane_data = '0;
  logic        lane_valid = 1'b0;
  logic        lane_line = 1'b0;
  logic        lane_field = 1'b0;
  logic        boundary_west = 1'b0;
  logic        boundary_east = 1'b1;
  logic [11:0] cfg_threshold_h = THRESHOLD;
  logic [11:0] cfg_threshold_v = THRESHOLD;
  logic        line_release = 1'b0;
  logic        line_flush = 1'b0;
  logic        buffer_flush = 1'b0;
  logic [11:0] xchg_west_in = '0;
  logic        xchg_west_in_valid = 1'b0;
  logic [11:0] xchg_east_in = '0;
  logic        xchg_east_in_valid = 1'b0;

  wire         line_ready;
  wire         line_first;
  wire         err_overflow;
  wire         err_underflow;
  wire         err_marker;
  wire         err_lane_reset;
  wire [11:0]  xchg_west_out;
  wire         xchg_west_out_valid;
  wire [11:0]  xchg_east_out;
  wire         xchg_east_out_valid;
  wire [11:0]  out_pixel;
  wire         out_valid;
  wire         out_line;
  wire         out_field;
  wire [10:0]  out_row;
  wire [2:0]   scan_out;

  ffc_stripe dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .lane_clk            (lane_clk),
    .lane_rst_n          (lane_rst_n),
    .lane_data           (lane_data),
    .lane_valid          (lane_valid),
    .lane_line           (lane_line),
    .lane_field          (lane_field),
    .boundary_west       (boundary_west),
    .boundary_east       (boundary_east),
    .cfg_threshold_h     (cfg_threshold_h),
    .cfg_threshold_v     (cfg_threshold_v),
    .line_ready          (line_ready),
    .line_first          (line_first),
    .line_release        (line_release),
    .line_flush          (line_flush),
    .buffer_flush        (buffer_flush),
    .err_overflow        (err_overflow),
    .err_underflow       (err_underflow),
    .err_marker          (err_marker),
    .err_lane_reset      (err_lane_reset),
    .xchg_west_out       (xchg_west_out),
    .xchg_west_out_valid (xchg_west_out_valid),
    .xchg_west_in        (xchg_west_in),
    .xchg_west_in_valid  (xchg_west_in_valid),
    .xchg_east_out       (xchg_east_out),
    .xchg_east_out_valid (xchg_east_out_valid),
    .xchg_east_in        (xchg_east_in),
    .xchg_east_in_valid  (xchg_east_in_valid),
    .out_pixel           (out_pixel),
    .out_valid           (out_valid),
    .out_line            (out_line),
    .out_field           (out_field),
    .out_row             (out_row),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (3'b000),
    .scan_out            (scan_out)
  );

  // In test=rows the east neighbour is a loop through one register, as in the top, so the
  // neighbour's column 0 equals column 479 and the boundary pair is never flagged.
  bit loopback = 1'b0;

  always_ff @(posedge core_clk) begin
    if (loopback) begin
      xchg_east_in <= xchg_east_out;
      xchg_east_in_valid <= xchg_east_out_valid;
    end
  end

  // RUN STATE
  string test_name;
  real core_period;
  real lane_period = NOMINAL_LANE_NS;
  int errors = 0;
  bit monitors_on = 1'b0;
  int field_lines [2] = '{5, 3};

  typedef struct {
    int field;
    int row;
  } row_t;

  row_t sent [$];
  int lines_seen = 0;
  int lines_checked = 0;
  bit source_done = 1'b0;
  bit control_done = 1'b0;

  // REPORTING

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns %s", $realtime, message);
    if (errors >= 50) begin
      $display("%0d errors, stopped", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns %s", $realtime, message);
  endfunction

  task automatic finish();
    $display("%0d errors, %0d lines checked", errors, loopback ? lines_seen : lines_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // PICTURE OF TEST=ROWS
  // Neighbours differ by at most two levels, far under the threshold, so no pair is
  // flagged and every pixel must leave as it came in.
  function automatic logic [9:0] level(input int field, input int row, input int column);
    return 10'(300 + 40 * field + 2 * row + column / 8);
  endfunction

  // CLOCKS

  initial begin : core_clock
    wait (core_period > 0.0);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin : lane_clock
    #(3.1);
    forever #(lane_period / 2.0) lane_clk = ~lane_clk;
  end

  // CASE DATA, TWO SLOTS
  int stripe = 0;
  logic [19:0] lane_memory [2 * LANE_ENTRIES];
  logic [15:0] stripe_memory [2 * STRIPE_ENTRIES];
  logic [11:0] settings_memory [3];
  string slot_name [2];
  int slot_lines [2];
  logic [11:0] slot_threshold_h [2];
  logic [11:0] slot_threshold_v [2];

  // A field without a partition file is sent, never compared.
  task automatic load_case(input string name, input int slot, input bit compared);
    string base;
    base = {"tests/cases/", name};
    for (int i = 0; i < 3; i++) settings_memory[i] = 12'hFFF;
    $readmemh({base, ".cfg.hex"}, settings_memory);
    $readmemh({base, ".lane.hex"}, lane_memory, slot * LANE_ENTRIES);
    if (compared) $readmemh($sformatf("%s.stripe%0d.hex", base, stripe), stripe_memory, slot * STRIPE_ENTRIES);
    slot_name[slot] = name;
    slot_lines[slot] = int'(settings_memory[0]);
    slot_threshold_h[slot] = settings_memory[1];
    slot_threshold_v[slot] = settings_memory[2];
    if (slot_lines[slot] < 2 || slot_lines[slot] > MAX_LINES) begin
      fail($sformatf("case %s: %0d lines cannot be run", name, slot_lines[slot]));
      finish();
    end
  endtask

  function automatic logic [19:0] lane_word(input int slot, input int line, input int word);
    return lane_memory[slot * LANE_ENTRIES + (line * STRIPES + stripe) * WORDS + word];
  endfunction

  function automatic logic [15:0] exchange_entry(input int slot, input int line, input int index);
    return stripe_memory[slot * STRIPE_ENTRIES + line * LINE_WORDS + index];
  endfunction

  function automatic logic [11:0] expected_pixel(input int slot, input int row, input int column);
    return stripe_memory[slot * STRIPE_ENTRIES + (slot_lines[slot] + STAGES + 1) * LINE_WORDS + row * COLUMNS + column][11:0];
  endfunction

  // Exchange words that no unit may use are replaced by noise.
  logic [31:0] noise_state = 32'h1D87_2B41;

  function automatic logic [11:0] noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state[11:0];
  endfunction

  // LANE SOURCE OF TEST=ROWS

  task automatic send_line(input int field, input int row);
    row_t entry;
    entry.field = field;
    entry.row = row;
    sent.push_back(entry);
    for (int word = 0; word < WORDS; word++) begin
      @(posedge lane_clk);
      #(LANE_DELAY);
      lane_valid = 1'b1;
      lane_line = word == 0;
      lane_field = word == 0 && row == 0;
      lane_data = {level(field, row, 2 * word + 1), level(field, row, 2 * word)};
    end
  endtask

  task automatic send_blank(input int words);
    repeat (words) begin
      @(posedge lane_clk);
      #(LANE_DELAY);
      lane_valid = 1'b0;
      lane_line = 1'b0;
      lane_field = 1'b0;
      lane_data = 20'h5A5A5;
    end
  endtask

  task automatic rows_source();
    foreach (field_lines[field]) begin
      for (int row = 0; row < field_lines[field]; row++) send_line(field, row);
      send_blank(BLANK_LINES * WORDS);
    end
    source_done = 1'b1;
  endtask

  // LANE SOURCE OF THE CASES
  // A job is one line of a case, possibly broken, or a run of idle words.
  typedef struct {
    int slot;
    int line;
    int words;                      // words sent; more than WORDS runs past the line end
    int idle;                       // idle words instead of a line
    bit no_line_marker;
    int gap_word;                   // word preceded by a cycle with valid low, or -1
    int field_word;                 // word that carries lane_field without lane_line, or -1
    bit timed;                      // line_ready must follow word 0 within READY_CYCLES
  } lane_job_t;

  lane_job_t lane_jobs [$];
  bit lane_busy = 1'b0;
  bit quiet_lanes = 1'b0;           // no line may be ready until the next field start is sent
  real field_start_sent;

  function automatic lane_job_t line_job(input int slot, input int line);
    lane_job_t job;
    job.slot = slot;
    job.line = line;
    job.words = WORDS;
    job.idle = 0;
    job.no_line_marker = 1'b0;
    job.gap_word = -1;
    job.field_word = -1;
    job.timed = 1'b0;
    return job;
  endfunction

  task automatic queue_idle(input int words);
    lane_job_t job;
    job = line_job(0, 0);
    job.idle = words;
    lane_jobs.push_back(job);
  endtask

  task automatic queue_field(input int slot, input bit timed);
    lane_job_t job;
    for (int line = 0; line < slot_lines[slot]; line++) begin
      job = line_job(slot, line);
      job.timed = timed;
      lane_jobs.push_back(job);
    end
    queue_idle(BLANK_LINES * WORDS);
  endtask

  // The next line is ready as soon as its word 0 is visible, even while a line is being read.
  int rows_released = 0;

  task automatic check_ready(input int slot, input int line);
    @(posedge lane_clk);
    #(READY_CYCLES * core_period);
    if (rows_released <= line && !line_ready)
      fail($sformatf("field %s line %0d: line_ready low %0d core cycles after word 0", slot_name[slot], line,
                     READY_CYCLES));
  endtask

  task automatic lane_idle_word();
    lane_valid = 1'b0;
    lane_line = 1'b0;
    lane_field = 1'b0;
    lane_data = 20'h5A5A5;
  endtask

  task automatic send_job(input lane_job_t job);
    if (job.idle > 0) begin
      repeat (job.idle) begin
        @(posedge lane_clk);
        #(LANE_DELAY);
        lane_idle_word();
      end
      return;
    end
    for (int word = 0; word < job.words; word++) begin
      @(posedge lane_clk);
      #(LANE_DELAY);
      if (word == job.gap_word) begin
        lane_idle_word();
        @(posedge lane_clk);
        #(LANE_DELAY);
      end
      lane_valid = 1'b1;
      lane_line = word == 0 && !job.no_line_marker;
      lane_field = (word == 0 && job.line == 0 && !job.no_line_marker) || word == job.field_word;
      lane_data = lane_word(job.slot, job.line, word % WORDS);
      if (word == 0 && job.line == 0) begin
        quiet_lanes = 1'b0;
        field_start_sent = $realtime;
      end
      if (word == 0 && job.timed) begin
        fork
          check_ready(job.slot, job.line);
        join_none
      end
    end
  endtask

  task automatic lane_source();
    forever begin
      if (lane_jobs.size() == 0) begin
        lane_busy = 1'b0;
        @(posedge lane_clk);
        #(LANE_DELAY);
        lane_idle_word();
      end else begin
        lane_busy = 1'b1;
        send_job(lane_jobs.pop_front());
      end
    end
  endtask

  task automatic wait_lanes_idle();
    while (lane_busy || lane_jobs.size() != 0) @(posedge lane_clk);
  endtask

  // LINE CONTROL
  // Stands in for the top: a line is released once line_ready has been high for the
  // prefill and the spacing since the last release has passed. Each field closes with
  // S+1 flush lines.

  int since_release = MIN_LINE_CYCLES;
  int since_flush = SETTLE_CYCLES;

  always @(posedge core_clk) begin
    since_release = line_release ? 0 : since_release + 1;
    since_flush = buffer_flush ? 0 : since_flush + 1;
  end

  // Line control changes on the falling edge, away from the edge that samples it.
  task automatic release_line(input bit flush);
    @(negedge core_clk);
    line_release = 1'b1;
    line_flush = flush;
    @(negedge core_clk);
    line_release = 1'b0;
    line_flush = 1'b0;
  endtask

  task automatic wait_ready(input bit first);
    int ready_cycles;
    ready_cycles = 0;
    while (ready_cycles <= PREFILL_CYCLES || since_release < MIN_LINE_CYCLES - 1) begin
      @(negedge core_clk);
      if (since_release >= SETTLE_CYCLES && line_ready && (line_first || !first)) ready_cycles++;
      else ready_cycles = 0;
    end
  endtask

  task automatic wait_spacing();
    while (since_release < MIN_LINE_CYCLES - 1) @(negedge core_clk);
  endtask

  task automatic rows_control();
    foreach (field_lines[field]) begin
      for (int row = 0; row < field_lines[field]; row++) begin
        wait_ready(row == 0);
        release_line(1'b0);
      end
      repeat (STAGES + 1) begin
        wait_spacing();
        release_line(1'b1);
      end
    end
    control_done = 1'b1;
  endtask

  // ERROR FLAGS
  // Outside an episode that provokes them, every flag must stay low.
  bit errors_allowed = 1'b0;
  logic [3:0] flags_seen = '0;      // {lane_reset, marker, underflow, overflow}
  real first_flag_time;

  always @(negedge core_clk) begin
    logic [3:0] flags;
    flags = {err_lane_reset, err_marker, err_underflow, err_overflow};
    if (monitors_on && !loopback && flags != 4'b0000) begin
      if (flags_seen == 4'b0000) first_flag_time = $realtime;
      flags_seen |= flags;
      if (!errors_allowed) fail($sformatf("error flags %b (lane_reset, marker, underflow, overflow) on clean lane traffic",
                                          flags));
    end
  end

  // The top answers an error with one cycle of buffer_flush.
  task automatic flush_buffers();
    @(negedge core_clk);
    buffer_flush = 1'b1;
    @(negedge core_clk);
    buffer_flush = 1'b0;
  endtask

  // Releases the lines of one field. hold adds core cycles of line_ready ahead of every
  // release, and -PREFILL_CYCLES takes the prefill away. The field is given up on any error
  // flag, and the rows already released are drained with flush lines.
  task automatic control_field(input int slot, input int hold, input bit checked, output bit aborted);
    int ready_cycles;
    int released;
    aborted = 1'b0;
    released = 0;
    rows_released = 0;
    for (int row = 0; row < slot_lines[slot] && !aborted; row++) begin
      ready_cycles = 0;
      while (!aborted && (ready_cycles <= PREFILL_CYCLES + hold || since_release < MIN_LINE_CYCLES - 1)) begin
        @(negedge core_clk);
        if (core_rest) return;
        if (flags_seen != 4'b0000) begin
          aborted = 1'b1;
        end else if (since_release >= SETTLE_CYCLES && since_flush >= SETTLE_CYCLES && line_ready) begin
          if (line_first != (row == 0))
            fail($sformatf("field %s row %0d: line_ready with line_first %b", slot_name[slot], row, line_first));
          ready_cycles++;
        end else begin
          ready_cycles = 0;
        end
      end
      if (!aborted) begin
        release_exchange(slot, row, checked);
        release_line(1'b0);
        released++;
        rows_released++;
      end
    end
    if (aborted) begin
      flush_buffers();
      quiet_lanes = 1'b1;
    end
    if (released == 0) return;
    for (int line = slot_lines[slot]; line <= slot_lines[slot] + STAGES; line++) begin
      wait_spacing();
      if (core_rest) return;
      release_exchange(slot, line, checked && !aborted);
      release_line(1'b1);
    end
  endtask

  // BOUNDARY EXCHANGE
  // Every release sends a burst of words toward each neighbour in line cycles 492 to 498, and
  // the top's register delivers the neighbours' bursts a cycle later. Each call starts in line
  // cycle -1, one falling edge ahead of the release.
  bit burst_window = 1'b0;

  function automatic logic [11:0] neighbour_word(input logic [15:0] entry);
    return (entry & USED) != 0 ? entry[11:0] : noise();
  endfunction

  int core_resets = 0;

  task automatic exchange_burst(input int slot, input int line, input bit checked);
    logic [15:0] wanted;
    int resets;
    resets = core_resets;
    repeat (BURST_CYCLE) begin
      @(negedge core_clk);
      if (core_resets != resets) return;
    end
    burst_window = 1'b1;
    for (int cycle = BURST_CYCLE; cycle <= BURST_CYCLE + XCHG_WORDS + 1; cycle++) begin
      @(negedge core_clk);
      if (core_resets != resets) break;
      if (cycle < BURST_CYCLE + XCHG_WORDS) begin
        if (xchg_west_out_valid !== boundary_west || xchg_east_out_valid !== boundary_east)
          fail($sformatf("line cycle %0d: exchange valid %b west, %b east", cycle, xchg_west_out_valid,
                         xchg_east_out_valid));
        if (checked && boundary_west) begin
          wanted = exchange_entry(slot, line, 2 * XCHG_WORDS + cycle - BURST_CYCLE);
          if ((wanted & USED) != 0 && xchg_west_out !== wanted[11:0])
            fail($sformatf("field %s line %0d: west exchange word %0d is 0x%03h, expected 0x%03h", slot_name[slot],
                           line, cycle - BURST_CYCLE, xchg_west_out, wanted[11:0]));
        end
        if (checked && boundary_east) begin
          wanted = exchange_entry(slot, line, 3 * XCHG_WORDS + cycle - BURST_CYCLE);
          if ((wanted & USED) != 0 && xchg_east_out !== wanted[11:0])
            fail($sformatf("field %s line %0d: east exchange word %0d is 0x%03h, expected 0x%03h", slot_name[slot],
                           line, cycle - BURST_CYCLE, xchg_east_out, wanted[11:0]));
        end
      end else if (xchg_west_out_valid || xchg_east_out_valid) begin
        fail($sformatf("line cycle %0d: exchange valid after the burst", cycle));
      end
      if (cycle > BURST_CYCLE && cycle <= BURST_CYCLE + XCHG_WORDS) begin
        xchg_west_in_valid = boundary_west;
        xchg_west_in = boundary_west ? neighbour_word(exchange_entry(slot, line, cycle - BURST_CYCLE - 1)) : 12'd0;
        xchg_east_in_valid = boundary_east;
        xchg_east_in = boundary_east ? neighbour_word(exchange_entry(slot, line, XCHG_WORDS + cycle - BURST_CYCLE - 1))
                                     : 12'd0;
        if (!checked) begin
          xchg_west_in = boundary_west ? noise() : 12'd0;
          xchg_east_in = boundary_east ? noise() : 12'd0;
        end
      end else begin
        xchg_west_in_valid = 1'b0;
        xchg_east_in_valid = 1'b0;
        xchg_west_in = 12'd0;
        xchg_east_in = 12'd0;
      end
    end
    xchg_west_in_valid = 1'b0;
    xchg_east_in_valid = 1'b0;
    burst_window = 1'b0;
  endtask

  // A burst outside its window, or any word toward an outer edge, is an error.
  always @(negedge core_clk) begin
    if (monitors_on && !loopback) begin
      if (!burst_window && (xchg_west_out_valid || xchg_east_out_valid))
        fail($sformatf("exchange valid %b west, %b east outside a burst", xchg_west_out_valid, xchg_east_out_valid));
      if ((!boundary_west && (xchg_west_out_valid || xchg_west_out != 12'd0))
          || (!boundary_east && (xchg_east_out_valid || xchg_east_out != 12'd0)))
        fail("exchange word toward an outer edge");
    end
  end

  // Called on the falling edge ahead of the release.
  task automatic release_exchange(input int slot, input int line, input bit checked);
    fork
      exchange_burst(slot, line, checked);
    join_none
  endtask

  // OUTPUT MONITOR OF TEST=ROWS

  int column = 0;
  bit in_line = 1'b0;
  row_t current;
  int row_errors;                           // only the first of each kind in a line is printed
  int pixel_errors;

  task automatic start_line();
    in_line = 1'b1;
    column = 0;
    if (sent.size() == 0) begin
      fail("output line with no line sent");
      current.field = -1;
      current.row = -1;
      return;
    end
    current = sent.pop_front();
    lines_seen++;
    row_errors = 0;
    pixel_errors = 0;
    if (!out_line) fail($sformatf("field %0d row %0d: out_valid rose without out_line", current.field, current.row));
    if (out_field !== (current.row == 0))
      fail($sformatf("field %0d row %0d: out_field %b in column 0", current.field, current.row, out_field));
  endtask

  task automatic take_pixel();
    logic [11:0] wanted;
    if (column != 0 && (out_line || out_field))
      fail($sformatf("field %0d row %0d: out_line or out_field in column %0d", current.field, current.row, column));
    wanted = {level(current.field, current.row, column), 2'b00};
    if (current.row >= 0 && out_row !== 11'(current.row)) begin
      if (row_errors == 0)
        fail($sformatf("field %0d row %0d column %0d: out_row %0d", current.field, current.row, column, out_row));
      row_errors++;
    end
    if (current.row >= 0 && out_pixel !== wanted) begin
      if (pixel_errors == 0)
        fail($sformatf("field %0d row %0d column %0d: pixel 0x%03h, expected 0x%03h", current.field, current.row,
                       column, out_pixel, wanted));
      pixel_errors++;
    end
    column++;
  endtask

  always @(negedge core_clk) begin
    if (monitors_on && loopback) begin
      if (out_valid) begin
        if (!in_line || column == COLUMNS) start_line();
        take_pixel();
      end else begin
        if (out_line || out_field) fail("out_line or out_field without out_valid");
        if (in_line && column != COLUMNS)
          fail($sformatf("field %0d row %0d: out_valid high for %0d cycles", current.field, current.row, column));
        in_line = 1'b0;
      end
      if (err_overflow || err_underflow || err_marker || err_lane_reset)
        fail($sformatf("error flags %b%b%b%b on clean lane traffic", err_overflow, err_underflow, err_marker,
                       err_lane_reset));
      if (xchg_west_out_valid || xchg_west_out != 12'd0) fail("exchange word toward the outer west edge");
    end
  end

  // OUTPUT MONITOR OF THE CASES
  // Every field that the control starts is expected on the pixel port in order. A field given
  // up after an error leaves only the rows released before it, and its pixels are not compared.
  typedef struct {
    int slot;
    bit checked;
  } expect_t;

  expect_t expected [$];
  expect_t active;
  bit field_open = 1'b0;
  int out_column = 0;
  int out_index = 0;
  bit out_in_line = 1'b0;
  int line_mismatches;
  int fields_checked = 0;
  int output_lines = 0;

  task automatic case_line_start();
    out_in_line = 1'b1;
    out_column = 0;
    line_mismatches = 0;
    output_lines++;
    if (!out_line) fail("out_valid rose without out_line");
    if (since_release + 1 != RELEASE_TO_PIXEL)
      fail($sformatf("first pixel of a line in line cycle %0d, expected %0d", since_release + 1, RELEASE_TO_PIXEL));
    if (out_field) begin
      if (field_open) fail($sformatf("field %s restarted after %0d rows", slot_name[active.slot], out_index));
      if (expected.size() == 0) begin
        fail("out_field with no field expected");
        field_open = 1'b0;
        return;
      end
      active = expected.pop_front();
      field_open = 1'b1;
      out_index = 0;
    end else if (!field_open) begin
      fail("output line outside a field");
      return;
    end else begin
      out_index++;
    end
    if (out_index >= slot_lines[active.slot]) begin
      fail($sformatf("field %s: row %0d beyond its %0d lines", slot_name[active.slot], out_index,
                     slot_lines[active.slot]));
      field_open = 1'b0;
    end
  endtask

  task automatic case_line_end();
    out_in_line = 1'b0;
    if (out_column != COLUMNS) fail($sformatf("out_valid high for %0d cycles in a line", out_column));
    if (!field_open) return;
    if (line_mismatches != 0)
      fail($sformatf("field %s row %0d: %0d columns differ from the model", slot_name[active.slot], out_index,
                     line_mismatches));
    if (active.checked) lines_checked++;
    if (out_index == slot_lines[active.slot] - 1) begin
      field_open = 1'b0;
      if (active.checked) begin
        fields_checked++;
        note($sformatf("field %s compared, %0d rows", slot_name[active.slot], slot_lines[active.slot]));
      end
    end
  endtask

  task automatic case_pixel();
    logic [11:0] wanted;
    if (out_column != 0 && (out_line || out_field)) fail($sformatf("out_line or out_field in column %0d", out_column));
    if (field_open) begin
      if (out_row !== 11'(out_index) && (out_column == 0 || out_column == COLUMNS - 1))
        fail($sformatf("field %s row %0d column %0d: out_row %0d", slot_name[active.slot], out_index, out_column,
                       out_row));
      if (active.checked) begin
        wanted = expected_pixel(active.slot, out_index, out_column);
        if (out_pixel !== wanted) begin
          if (line_mismatches < 4)
            fail($sformatf("field %s row %0d column %0d: pixel 0x%03h, expected 0x%03h", slot_name[active.slot],
                           out_index, out_column, out_pixel, wanted));
          line_mismatches++;
        end
      end
    end
    out_column++;
  endtask

  always @(negedge core_clk) begin
    if (core_rest) begin
      out_in_line = 1'b0;
      field_open = 1'b0;
    end else if (monitors_on && !loopback) begin
      if (out_valid) begin
        if (out_in_line && out_column == COLUMNS) case_line_end();
        if (!out_in_line) case_line_start();
        case_pixel();
      end else begin
        if (out_line || out_field) fail("out_line or out_field without out_valid");
        if (out_in_line) case_line_end();
      end
      if (quiet_lanes && line_ready && since_flush > 4)
        fail("line_ready for a line of a dropped field, before the next field start");
    end
  end

  // A field whose rows have left before the given time is complete.
  task automatic wait_output(input int count);
    int waited;
    waited = 0;
    while ((field_open || expected.size() != 0) && waited < 4 * MIN_LINE_CYCLES) begin
      @(negedge core_clk);
      waited = (out_valid || out_in_line) ? 0 : waited + 1;
    end
    if (field_open || expected.size() != 0)
      fail($sformatf("%0d fields still expected on the pixel port", expected.size() + int'(field_open)));
    if (fields_checked != count) fail($sformatf("%0d fields compared, %0d expected", fields_checked, count));
  endtask

  // Rows of a field given up after an error leave within a few lines.
  task automatic settle_output();
    int idle;
    idle = 0;
    while (idle < MIN_LINE_CYCLES + 100) begin
      @(negedge core_clk);
      idle = out_valid ? 0 : idle + 1;
    end
    if (field_open && !active.checked) field_open = 1'b0;
    while (expected.size() != 0 && !expected[0].checked) void'(expected.pop_front());
  endtask

  // FIELD SEQUENCES

  task automatic apply_settings(input int slot);
    cfg_threshold_h = slot_threshold_h[slot];
    cfg_threshold_v = slot_threshold_v[slot];
  endtask

  // One field compared with the model. The settings change only while the pixel path is empty.
  task automatic clean_field(input int slot, input int hold);
    expect_t entry;
    bit aborted;
    apply_settings(slot);
    entry.slot = slot;
    entry.checked = 1'b1;
    expected.push_back(entry);
    queue_field(slot, 1'b1);
    control_field(slot, hold, 1'b1, aborted);
    if (aborted) fail($sformatf("field %s: error flags %b", slot_name[slot], flags_seen));
    wait_output(fields_checked + 1);
  endtask

  task automatic start_up(input int position, input real ppm);
    stripe = position;
    boundary_west = position > 0;
    boundary_east = position < STRIPES - 1;
    lane_period = NOMINAL_LANE_NS / (1.0 + ppm * 1.0e-6);
    fork
      lane_source();
    join_none
    #(2.0 * RESET_NS);
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    #(2000.0);
    monitors_on = 1'b1;
  endtask

  task automatic run_cases(input int position, input real ppm, input int hold, input string names [$]);
    start_up(position, ppm);
    foreach (names[i]) begin
      load_case(names[i], i % 2, 1'b1);
      clean_field(i % 2, hold);
    end
  endtask

  // LANE ERRORS
  typedef enum {FAULT_NO_LINE_MARKER, FAULT_VALID_GAP, FAULT_LONG_LINE, FAULT_SHORT_LINE, FAULT_FIELD_MARKER,
                FAULT_OVERFLOW, FAULT_UNDERFLOW} fault_t;

  task automatic expect_flags(input logic [3:0] wanted, input string what);
    note($sformatf("%s: error flags %b", what, flags_seen));
    if (flags_seen != wanted)
      fail($sformatf("%s: error flags %b (lane_reset, marker, underflow, overflow), expected %b", what, flags_seen,
                     wanted));
  endtask

  // A broken field, then a clean one that must match the model.
  task automatic error_episode(input fault_t fault, input logic [3:0] wanted, input string what, input string clean);
    lane_job_t job;
    expect_t entry;
    bit aborted;
    int hold;
    load_case("errors_first", 0, 1'b0);
    load_case(clean, 1, 1'b1);
    apply_settings(0);
    flags_seen = '0;
    errors_allowed = 1'b1;
    for (int line = 0; line < slot_lines[0]; line++) begin
      job = line_job(0, line);
      if (line == 1) begin
        case (fault)
          FAULT_NO_LINE_MARKER: job.no_line_marker = 1'b1;
          FAULT_VALID_GAP: job.gap_word = 100;
          FAULT_LONG_LINE: job.words = WORDS + 1;
          FAULT_SHORT_LINE: job.words = 200;
          FAULT_FIELD_MARKER: job.field_word = 50;
          default: ;
        endcase
      end
      lane_jobs.push_back(job);
    end
    queue_idle(BLANK_LINES * WORDS);
    hold = fault == FAULT_OVERFLOW ? 1000000 : fault == FAULT_UNDERFLOW ? -PREFILL_CYCLES : 0;
    entry.slot = 0;
    entry.checked = 1'b0;
    if (fault != FAULT_OVERFLOW) expected.push_back(entry);
    control_field(0, hold, 1'b0, aborted);
    if (!aborted) fail({what, ": no error flag"});
    repeat (8) @(negedge core_clk);
    expect_flags(wanted, what);
    wait_lanes_idle();
    settle_output();
    errors_allowed = 1'b0;
    flags_seen = '0;
    clean_field(1, 0);
  endtask

  // A field start line cut short with no release. Up to 32 words fit and end in a marker
  // error, one word more overflows. The fills move the pointers between the checks.
  task automatic fill_buffer(input int words);
    lane_job_t job;
    bit aborted;
    string what;
    what = $sformatf("%0d words with no release", words);
    flags_seen = '0;
    errors_allowed = 1'b1;
    job = line_job(0, 0);
    job.words = words;
    lane_jobs.push_back(job);
    queue_idle(4);
    control_field(0, 1000000, 1'b0, aborted);
    if (!aborted) fail({what, ": no error flag"});
    repeat (8) @(negedge core_clk);
    expect_flags(words > BUFFER_ENTRIES ? 4'b0001 : 4'b0100, what);
    wait_lanes_idle();
    repeat (100) @(negedge core_clk);
    errors_allowed = 1'b0;
    flags_seen = '0;
  endtask

  task automatic test_lane_errors();
    int words [8] = '{32, 33, 31, 32, 33, 31, 32, 33};
    start_up(2, -300.0);
    load_case("clean_ramp", 1, 1'b1);
    clean_field(1, 0);
    error_episode(FAULT_NO_LINE_MARKER, 4'b0100, "line 1 without its line marker", "clean_edges");
    error_episode(FAULT_VALID_GAP, 4'b0100, "valid low inside line 1", "clean_mixed");
    error_episode(FAULT_LONG_LINE, 4'b0100, "line 1 one word too long", "clean_steps");
    error_episode(FAULT_SHORT_LINE, 4'b0100, "line 1 cut at 200 words", "clean_fine");
    error_episode(FAULT_FIELD_MARKER, 4'b0100, "lane_field without lane_line", "clean_ramp");
    error_episode(FAULT_UNDERFLOW, 4'b0010, "release with no prefill on a -300 ppm lane", "clean_edges");
    error_episode(FAULT_OVERFLOW, 4'b0001, "a field start held back", "clean_mixed");
    load_case("errors_first", 0, 1'b0);
    foreach (words[i]) fill_buffer(words[i]);
    load_case("clean_steps", 1, 1'b1);
    clean_field(1, 0);
  endtask

  // RESETS
  // Every control output rests while its reset is low and in the first cycle after.
  bit core_rest = 1'b0;
  bit lane_rest = 1'b0;

  always @(negedge core_clk) begin
    if (monitors_on && (core_rest || lane_rest)) begin
      if (line_ready || line_first || err_overflow || err_underflow || err_marker)
        fail($sformatf("line_ready %b, line_first %b, errors %b%b%b in or just after a reset", line_ready, line_first,
                       err_overflow, err_underflow, err_marker));
    end
    if (monitors_on && core_rest) begin
      if (out_valid || out_line || out_field || err_lane_reset || xchg_west_out_valid || xchg_east_out_valid
          || xchg_west_out != 12'd0 || xchg_east_out != 12'd0)
        fail("pixel, exchange or lane reset output active in or just after a core reset");
    end
  end

  typedef enum {RESET_LANE, RESET_CORE, RESET_BOTH} reset_t;

  // The reset is pulsed inside line 1 of a field, and the core must drop the rest of the field.
  task automatic pulse_reset(input reset_t kind, input real offset);
    wait (field_start_sent > 0.0);
    #(NOMINAL_LANE_NS * (WORDS + 100) + offset - ($realtime - field_start_sent));
    case (kind)
      RESET_LANE: begin
        lane_rest = 1'b1;
        lane_rst_n = 1'b0;
        #(RESET_NS);
        lane_rst_n = 1'b1;
      end
      RESET_CORE: begin
        core_rest = 1'b1;
        core_resets++;
        core_rst_n = 1'b0;
        #(RESET_NS);
        core_rst_n = 1'b1;
      end
      default: begin
        core_rest = 1'b1;
        core_resets++;
        core_rst_n = 1'b0;
        #(RESET_NS / 4.0);
        lane_rst_n = 1'b0;
        #(RESET_NS);
        lane_rst_n = 1'b1;
        #(RESET_NS / 4.0);
        core_rst_n = 1'b1;
      end
    endcase
    @(negedge core_clk);
    @(negedge core_clk);
    core_rest = 1'b0;
    lane_rest = 1'b0;
  endtask

  task automatic reset_episode(input reset_t kind, input real offset, input string disturbed, input string clean);
    expect_t entry;
    bit aborted;
    string what;
    what = kind == RESET_LANE ? "lane reset" : kind == RESET_CORE ? "core reset" : "lane reset inside a core reset";
    load_case(disturbed, 0, 1'b0);
    load_case(clean, 1, 1'b1);
    apply_settings(0);
    flags_seen = '0;
    errors_allowed = 1'b1;
    field_start_sent = 0.0;
    queue_field(0, 1'b0);
    entry.slot = 0;
    entry.checked = 1'b0;
    expected.push_back(entry);
    fork
      pulse_reset(kind, offset);
    join_none
    if (kind == RESET_LANE) begin
      control_field(0, 0, 1'b0, aborted);
      if (!aborted) fail({what, ": no error flag"});
    end else begin
      // The top's line control is reset with the core and sends no flush lines, so the
      // rows inside the pixel path are lost.
      control_field(0, 0, 1'b0, aborted);
      if (!core_rest) fail({what, ": the field ended before the reset"});
      wait (!core_rest);
      expected.delete();
      field_open = 1'b0;
      quiet_lanes = 1'b1;
    end
    repeat (8) @(negedge core_clk);
    expect_flags(kind == RESET_LANE ? 4'b1000 : 4'b0000, what);
    wait_lanes_idle();
    settle_output();
    errors_allowed = 1'b0;
    flags_seen = '0;
    clean_field(1, 0);
  endtask

  task automatic test_resets(input reset_t kind);
    string clean [4] = '{"clean_ramp", "clean_edges", "clean_mixed", "clean_steps"};
    start_up(1, 120.0);
    for (int episode = 0; episode < 4; episode++)
      reset_episode(kind, 3.7 * episode, clean[(episode + 3) % 4], clean[episode]);
    if (kind == RESET_CORE) reset_episode(RESET_BOTH, 0.0, "clean_fine", "clean_ramp");
  endtask

  // LANE RESET AND FIELD START
  // The lane reset rises 0.4 lane cycles after an edge, so the release meets recovery. The write
  // side leaves reset on the second lane edge after the rise, and a field start captured on any
  // later edge must be written. The bench answers err_lane_reset with a buffer flush, as the top does.
  task automatic start_after_reset(input real low_ns, input int capture_edge, input int slot, input string clean);
    expect_t entry;
    bit aborted;
    bit ready;
    real rise;
    real sent_before;
    int edge_index;
    string what;
    what = $sformatf("field start on lane edge %0d after a %0.0f ns lane reset", capture_edge, low_ns);
    load_case(clean, slot, 1'b1);
    apply_settings(slot);
    wait_lanes_idle();
    flags_seen = '0;
    errors_allowed = 1'b1;
    sent_before = field_start_sent;

    @(posedge lane_clk);
    rise = $realtime + ($ceil(low_ns / lane_period) + 0.4) * lane_period;
    #(rise - low_ns - $realtime);
    lane_rst_n = 1'b0;
    fork
      begin
        #(low_ns);
        lane_rst_n = 1'b1;
        repeat (capture_edge - 2) @(posedge lane_clk);
        queue_field(slot, 1'b1);
      end
      begin
        repeat (4) @(negedge core_clk);
        flush_buffers();
      end
    join
    expect_flags(4'b1000, {what, ", before the field"});
    flags_seen = '0;

    // capture edge of word 0, counted from the rise
    wait (field_start_sent != sent_before);
    @(posedge lane_clk);
    edge_index = int'($ceil(($realtime - rise) / lane_period - 0.01));
    if (edge_index != capture_edge) fail($sformatf("bench: %s captured on lane edge %0d", what, edge_index));
    ready = 1'b0;
    repeat (2 * READY_CYCLES) begin
      @(negedge core_clk);
      if (line_ready && line_first) ready = 1'b1;
    end
    if (!ready) begin
      fail($sformatf("%s: no line_ready with line_first within %0d core cycles, the field start was not written", what,
                     2 * READY_CYCLES));
      wait_lanes_idle();
      flush_buffers();
      repeat (SETTLE_CYCLES) @(negedge core_clk);
      expect_flags(4'b0000, {what, ", after the lost field"});
      errors_allowed = 1'b0;
      flags_seen = '0;
      return;
    end

    entry.slot = slot;
    entry.checked = 1'b1;
    expected.push_back(entry);
    control_field(slot, 0, 1'b1, aborted);
    if (aborted) fail($sformatf("%s: error flags %b", what, flags_seen));
    wait_output(fields_checked + 1);
    errors_allowed = 1'b0;
    flags_seen = '0;
  endtask

  task automatic test_reset_lane_start();
    start_up(2, -180.0);
    load_case("clean_fine", 1, 1'b1);
    clean_field(1, 0);
    start_after_reset(392.0, 3, 0, "clean_ramp");
    start_after_reset(100.0, 3, 1, "clean_edges");
    start_after_reset(392.0, 4, 0, "clean_mixed");
    start_after_reset(100.0, 5, 1, "clean_steps");
    start_after_reset(392.0, 7, 0, "clean_fine");
    start_after_reset(100.0, 10, 1, "clean_ramp");
    start_after_reset(392.0, 11, 0, "clean_edges");
  endtask

  // LANE RESET AT A RELEASE
  // Line 0 of a field is ready and prefilled, and lane_rst_n falls 6 ns before a core edge. The
  // release is taken on the edge before that one (offset -1), on it (0) or up to four edges later.
  // The buffer keeps its words and line status up to the fifth edge, so row 0 leaves as the head
  // of a field. The top answers err_lane_reset with a buffer flush and S+1 flush lines.
  bit row_watch = 1'b0;
  bit row_seen;
  logic row_field;
  logic [10:0] row_number;

  always @(negedge core_clk) begin
    if (row_watch && out_valid && out_line) begin
      row_watch = 1'b0;
      row_seen = 1'b1;
      row_field = out_field;
      row_number = out_row;
    end
  end

  task automatic release_near_reset(input int offset, input string disturbed, input string clean);
    expect_t entry;
    int ready_cycles;
    string what;
    what = $sformatf("line_release %0d core edges after the first edge of a lane reset", offset);
    load_case(disturbed, 0, 1'b0);
    load_case(clean, 1, 1'b1);
    apply_settings(0);
    wait_lanes_idle();
    flags_seen = '0;
    errors_allowed = 1'b1;
    queue_field(0, 1'b0);
    entry.slot = 0;
    entry.checked = 1'b0;
    expected.push_back(entry);

    ready_cycles = 0;
    while (ready_cycles <= PREFILL_CYCLES || since_release < MIN_LINE_CYCLES - 1) begin
      @(negedge core_clk);
      if (since_release >= SETTLE_CYCLES && since_flush >= SETTLE_CYCLES && line_ready && line_first) ready_cycles++;
      else ready_cycles = 0;
    end

    // release set on the fifth falling edge from here, fall 6 ns before edge 1
    fork
      begin
        repeat (4) @(negedge core_clk);
        release_exchange(0, 0, 1'b0);
        release_line(1'b0);
      end
      begin
        #((5.5 - offset) * core_period - 6.0);
        lane_rst_n = 1'b0;
        fork
          begin
            #(200.0);
            lane_rst_n = 1'b1;
          end
        join_none
        for (int edge_index = 1; edge_index <= 4; edge_index++) begin
          @(posedge core_clk);
          @(negedge core_clk);
          if (edge_index <= offset && !(line_ready && line_first))
            fail($sformatf("%s: line_ready %b, line_first %b after core edge %0d of the reset, before the release", what,
                           line_ready, line_first, edge_index));
          if (edge_index < 3 && err_lane_reset)
            fail($sformatf("%s: err_lane_reset after core edge %0d of the reset", what, edge_index));
          if (edge_index == 3 && !err_lane_reset)
            fail($sformatf("%s: err_lane_reset low after core edge 3 of the reset", what));
        end
        flush_buffers();
        quiet_lanes = 1'b1;
      end
    join

    // S+1 flush lines, the last of which carries row 0
    row_seen = 1'b0;
    row_watch = 1'b1;
    for (int line = 1; line <= STAGES + 1; line++) begin
      wait_spacing();
      release_exchange(0, line, 1'b0);
      release_line(1'b1);
    end
    repeat (RELEASE_TO_PIXEL + 4) @(negedge core_clk);
    row_watch = 1'b0;
    if (!row_seen) fail($sformatf("%s: no row left the partition", what));
    else if (row_field !== 1'b1 || row_number !== 11'd0)
      fail($sformatf("%s: the row that left had out_field %b and out_row %0d, out_field 1 and row 0 expected", what,
                     row_field, row_number));
    else note($sformatf("%s: row 0 left with out_field", what));
    expect_flags(4'b1000, what);
    wait_lanes_idle();
    settle_output();
    errors_allowed = 1'b0;
    flags_seen = '0;
    clean_field(1, 0);
  endtask

  task automatic test_reset_lane_release();
    string clean [4] = '{"clean_ramp", "clean_edges", "clean_mixed", "clean_steps"};
    start_up(1, 220.0);
    load_case("clean_fine", 1, 1'b1);
    clean_field(1, 0);
    for (int offset = -1; offset <= 4; offset++)
      release_near_reset(offset, clean[(offset + 2) % 4], clean[(offset + 1) % 4]);
  endtask

  // MAIN

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end in time");
    finish();
  end

  initial begin : main
    string names [$];
    if (!$value$plusargs("test=%s", test_name)) test_name = "rows";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    $display("test %s, core period %0.3f ns", test_name, core_period);

    case (test_name)
      "rows": begin
        loopback = 1'b1;
        #(2.0 * RESET_NS);
        core_rst_n = 1'b1;
        lane_rst_n = 1'b1;
        #(2000.0);
        monitors_on = 1'b1;
        fork
          rows_source();
          rows_control();
        join
        repeat (2 * MIN_LINE_CYCLES) @(negedge core_clk);
        if (sent.size() != 0) fail($sformatf("%0d lines sent never left", sent.size()));
      end
      "workload": begin
        names = '{"workload"};
        run_cases(1, -120.0, 0, names);
      end
      "edge_east": begin
        names = '{"latency", "checker_starts", "boundary_pairs", "far_large", "near_threshold", "held_boundary"};
        run_cases(0, -300.0, 0, names);
      end
      "edge_west": begin
        names = '{"latency", "every_boundary", "held_all_boundaries", "far_small"};
        run_cases(3, 300.0, 0, names);
      end
      "inner": begin
        names = '{"latency", "checker_starts", "steps_beside_boundary", "far_fine", "rows_alike"};
        run_cases(2, 250.0, 0, names);
      end
      "lane_errors": test_lane_errors();
      "reset_lane": test_resets(RESET_LANE);
      "reset_core": test_resets(RESET_CORE);
      "reset_lane_start": test_reset_lane_start();
      "reset_lane_release": test_reset_lane_release();
      default: fail({"unknown test ", test_name});
    endcase

    if (test_name != "rows") note($sformatf("%0d fields and %0d rows compared with the model", fields_checked,
                                            lines_checked));
    finish();
  end

endmodule
