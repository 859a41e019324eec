`timescale 1ns/1ps

module ffc_tb;
  import ffc_pkg::*;

  localparam int MAX_LINES = 64;
  localparam int LANE_ENTRIES = MAX_LINES * STRIPES * WORDS;
  localparam int COLUMN_ENTRIES = MAX_LINES * COLUMNS;
  localparam real NOMINAL_LANE_NS = 1000.0 / 54.0;
  localparam real RESET_NS = 100.0;
  localparam real LANE_RESET_NS = 400.0;
  localparam int FABRIC_RESET_CYCLES = 3;
  localparam real AHB_DELAY_NS = 2.0;
  localparam int BLANK_LINES = STAGES + 1;
  localparam real LATE_WORDS = 20.0;       // lane offset of a late lane, well past the skew allowed
  localparam int BUFFER_ENTRIES = 32;
  localparam real FAST_LANE_NS = NOMINAL_LANE_NS / 8.0;
  localparam real FAST_DELAY_NS = 0.3;
  localparam int CUT_LINE = 2;             // bus line of a disturbed field that placed faults aim at
  localparam int CUT_INPUT = CUT_LINE + STAGES + 1;
  localparam int EXCUSED_COLUMNS = 16;     // before the aimed column, for the crossing of a lane fault

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] THRESHOLD = 12'h004;
  localparam logic [11:0] FIELD_LINES = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] ERROR = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] FIELD_COUNT = 12'h018;

  localparam logic [31:0] CORE_RESET_BIT = 32'h0004_0000;
  localparam logic [31:0] OVERRUN_BIT = 32'h0002_0000;

  // PORTS
  logic core_clk;
  logic core_rst_n;
  logic ahb_hclk;
  logic ahb_hresetn;
  logic lane_clk [STRIPES];
  logic lane_rst_n [STRIPES];
  logic [19:0] lane_data [STRIPES];
  logic lane_valid [STRIPES];
  logic lane_line [STRIPES];
  logic lane_field [STRIPES];

  wire [39:0] col_data;
  wire col_valid;
  wire col_line;
  wire col_field;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire ahb_irq;

  logic test_mode;
  logic scan_en;
  logic [13:0] scan_in;
  wire [13:0] scan_out;

  mahogany_ffc dut (
    .lane0_clk(lane_clk[0]), .lane0_rst_n(lane_rst_n[0]), .lane0_data(lane_data[0]),
    .lane0_valid(lane_valid[0]), .lane0_line(lane_line[0]), .lane0_field(lane_field[0]),
    .lane1_clk(lane_clk[1]), .lane1_rst_n(lane_rst_n[1]), .lane1_data(lane_data[1]),
    .lane1_valid(lane_valid[1]), .lane1_line(lane_line[1]), .lane1_field(lane_field[1]),
    .lane2_clk(lane_clk[2]), .lane2_rst_n(lane_rst_n[2]), .lane2_data(lane_data[2]),
    .lane2_valid(lane_valid[2]), .lane2_line(lane_line[2]), .lane2_field(lane_field[2]),
    .lane3_clk(lane_clk[3]), .lane3_rst_n(lane_rst_n[3]), .lane3_data(lane_data[3]),
    .lane3_valid(lane_valid[3]), .lane3_line(lane_line[3]), .lane3_field(lane_field[3]),
    .col_data(col_data), .col_valid(col_valid), .col_line(col_line), .col_field(col_field),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .ahb_hclk(ahb_hclk), .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_irq(ahb_irq),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  int phases;
  int errors = 0;
  bit clocks_on = 1'b0;
  bit monitors_on = 1'b0;

  real core_period;
  real ahb_period;
  real lane_period [STRIPES];
  real lane_phase [STRIPES];
  real lane_delay [STRIPES];
  real lane_skew [STRIPES];         // line start offset in nominal words
  int lead_lane;                    // lane whose line starts set the others', or -1
  real lane_first_rise [STRIPES];
  real lead_capture [2][MAX_LINES]; // capture edge of the lead lane's word 0
  real line_period;
  real schedule_time;               // next free line slot of the source
  int sent_lines;                   // lines sent of the next field, 0 for all

  // CASE DATA, TWO SLOTS
  logic [19:0] lane_memory [2 * LANE_ENTRIES];
  logic [39:0] column_memory [2 * COLUMN_ENTRIES];
  logic [11:0] settings_memory [3];
  string slot_name [2];
  int slot_lines [2];
  logic [31:0] slot_threshold [2];
  real capture_time [2][STRIPES][MAX_LINES];

  // SOURCE LINES
  typedef struct {
    int slot;
    int line;
    real start;
    bit skip;
    bit no_line_marker;
    int gap_word;                   // word preceded by a cycle with valid low, or -1
    int words;                      // words sent, fewer than WORDS for a cut line
    int stop_word;                  // first word of a stop, or -1
    bit stop_clock;                 // the lane clock stalls there, else the rest of the field is dropped
  } line_job_t;

  line_job_t lane_jobs [STRIPES][$];

  typedef enum {FAULT_NONE, FAULT_NO_LINE_MARKER, FAULT_STOP, FAULT_VALID_GAP, FAULT_LATE, FAULT_SKEW_STEP,
                FAULT_STOP_WORD, FAULT_CLOCK_STOP} fault_t;

  // PLACED FAULTS
  real step_words;                  // extra offset of the faulty lane's lines
  int stop_word;
  int late_line = -1;               // lines from here on start one line period late
  real lane_hold [STRIPES];         // lane clock stopped until then
  real hold_until [STRIPES];
  real fast_from [STRIPES];         // lane clock at FAST_LANE_NS from then on
  real gap_time [STRIPES];          // one cycle of valid low before the first word after then
  real fault_seen [STRIPES];        // lane edge that takes the fault

  // OUTPUT CHECKING
  typedef struct {
    int slot;
    bit disturbed;                  // may end early at a line boundary
    logic [STRIPES-1:0] lanes;      // stripes that may differ in the last line of an early end
    int from_column;                // first column in which they may differ
  } expect_t;

  expect_t expected [$];
  expect_t active;
  bit in_line;
  int run;
  real line_first_time;
  real line_last_time;
  bit field_active;
  int active_slot;
  int line_index;
  bit compare_line;
  bit pending;                      // a line of a disturbed field not yet judged
  bit core_reset_fell;
  int field_mismatches;
  int line_mismatches [STRIPES];
  int early_mismatches [STRIPES];
  int first_column [STRIPES];
  logic [9:0] first_wanted [STRIPES];
  logic [9:0] first_seen [STRIPES];
  string sum_faults [STRIPES-1];
  string latency_fault;
  real line_start [MAX_LINES];
  int fields_checked;               // clean fields compared to the end or given up
  int disturbed_lines;              // lines sent of the last disturbed field
  int disturbed_declared;
  int disturbed_ended;
  real last_output_time;
  logic [9:0] edge_seen [2 * STRIPES];
  real worst_latency_ns;
  real widest_skew;                 // line start spread of the compared lines, nominal words
  real narrowest_skew;
  real latency_limit_ns;
  real lowest_rate;

  // REPORTING

  // The run stops at 100 errors to keep failing runs short.
  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns %s", $realtime, message);
    if (errors >= 100) begin
      $display("%0d errors, stopped", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns %s", $realtime, message);
  endfunction

  task automatic finish();
    $display("%0d errors, %0d fields checked, worst latency %0.1f core cycles", errors, fields_checked,
             worst_latency_ns / core_period);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // CLOCKS

  initial begin : core_clock
    real edge_time;
    core_clk = 1'b0;
    wait (clocks_on);
    edge_time = $realtime;
    forever begin
      edge_time += core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : fabric_clock
    real edge_time;
    ahb_hclk = 1'b0;
    wait (clocks_on);
    edge_time = $realtime + 3.3;
    forever begin
      edge_time += ahb_period / 2.0;
      #(edge_time - $realtime);
      ahb_hclk = ~ahb_hclk;
    end
  end

  // With a lead lane, each other lane captures word 0 on its own edge nearest to its offset from
  // the lead lane's capture, on the side away from the lead, so no line has less skew than asked.
  function automatic bit lead_passed(input int k, input line_job_t job);
    real target;
    if (lead_lane < 0 || k == lead_lane) return 1'b1;
    target = lead_capture[job.slot][job.line] + (lane_skew[k] - lane_skew[lead_lane]) * NOMINAL_LANE_NS;
    if (lane_skew[k] < lane_skew[lead_lane]) return $realtime + 2.0 * lane_period[k] > target + 0.001;
    return $realtime + lane_period[k] >= target - 0.001;
  endfunction

  function automatic bit lane_fast(input int k);
    return fast_from[k] != 0.0 && $realtime >= fast_from[k];
  endfunction

  // A fast lane drives just after its edge, since its period is shorter than the usual delay.
  function automatic real drive_delay(input int k);
    return lane_fast(k) ? FAST_DELAY_NS : lane_delay[k];
  endfunction

  function automatic real next_rise(input int k, input real moment);
    return lane_first_rise[k] + $ceil((moment - lane_first_rise[k] - 0.001) / lane_period[k]) * lane_period[k];
  endfunction

  for (genvar k = 0; k < STRIPES; k++) begin : lane_unit
    initial begin : clock
      real edge_time;
      lane_clk[k] = 1'b0;
      wait (clocks_on);
      edge_time = $realtime + lane_phase[k];
      lane_first_rise[k] = edge_time + lane_period[k] / 2.0;
      forever begin
        edge_time += lane_fast(k) ? FAST_LANE_NS / 2.0 : lane_period[k] / 2.0;
        if (edge_time < lane_hold[k]) edge_time = lane_hold[k];
        #(edge_time - $realtime);
        lane_clk[k] = ~lane_clk[k];
      end
    end

    // Each line waits for the first lane edge at or after its start, so a fast lane
    // leaves an idle word now and then and the lanes keep one line timing.
    initial begin : driver
      line_job_t job;
      line_job_t dropped;
      wait (clocks_on);
      forever begin
        @(posedge lane_clk[k]);
        if (lane_jobs[k].size() != 0 && (lane_jobs[k][0].start <= $realtime || lane_fast(k))
            && lead_passed(k, lane_jobs[k][0])) begin
          job = lane_jobs[k].pop_front();
          if (job.skip) begin
            #(drive_delay(k));
            lane_valid[k] = 1'b0;
            lane_line[k] = 1'b0;
            lane_field[k] = 1'b0;
            continue;
          end
          for (int word = 0; word < job.words; word++) begin
            if (word != 0) @(posedge lane_clk[k]);
            if (word == 1) capture_time[job.slot][k][job.line] = $realtime;

            // clock stalled, and the line goes on when it runs again
            if (word == job.stop_word && job.stop_clock) begin
              lane_hold[k] = hold_until[k];
              fault_seen[k] = $realtime;
            end

            // source stopped
            if (word == job.stop_word && !job.stop_clock) begin
              fault_seen[k] = $realtime;
              while (lane_jobs[k].size() != 0 && lane_jobs[k][0].slot == job.slot) dropped = lane_jobs[k].pop_front();
              #(drive_delay(k));
              lane_valid[k] = 1'b0;
              lane_line[k] = 1'b0;
              lane_field[k] = 1'b0;
              break;
            end

            if (word == job.gap_word || (word != 0 && gap_time[k] != 0.0 && $realtime >= gap_time[k])) begin
              gap_time[k] = 0.0;
              #(drive_delay(k));
              lane_valid[k] = 1'b0;
              @(posedge lane_clk[k]);
              fault_seen[k] = $realtime;
            end
            #(drive_delay(k));
            lane_valid[k] = 1'b1;
            lane_line[k] = word == 0 && !job.no_line_marker;
            lane_field[k] = word == 0 && job.line == 0;
            lane_data[k] = lane_memory[job.slot * LANE_ENTRIES + (job.line * STRIPES + k) * WORDS + word];
          end
        end else begin
          #(drive_delay(k));
          lane_valid[k] = 1'b0;
          lane_line[k] = 1'b0;
          lane_field[k] = 1'b0;
          lane_data[k] = 20'h5A5A5 ^ 20'(k);
        end
      end
    end
  end

  // CASES

  task automatic load_case(input string name, input int slot);
    string base;
    base = {"tests/cases/", name};
    for (int i = 0; i < 3; i++) settings_memory[i] = 12'hFFF;
    $readmemh({base, ".cfg.hex"}, settings_memory);
    $readmemh({base, ".lane.hex"}, lane_memory, slot * LANE_ENTRIES);
    $readmemh({base, ".col.hex"}, column_memory, slot * COLUMN_ENTRIES);
    slot_name[slot] = name;
    slot_lines[slot] = int'(settings_memory[0]);
    slot_threshold[slot] = {4'h0, settings_memory[2], 4'h0, settings_memory[1]};
    if (slot_lines[slot] < 2 || slot_lines[slot] > MAX_LINES) begin
      fail($sformatf("case %s: %0d lines cannot be run", name, slot_lines[slot]));
      finish();
    end
    for (int line = 0; line < slot_lines[slot]; line++)
      for (int k = 0; k < STRIPES; k++) capture_time[slot][k][line] = 0.0;
  endtask

  function automatic logic [9:0] pixel(input logic [39:0] word, input int stripe);
    logic [9:0] value;
    for (int b = 0; b < 10; b++) value[b] = word[4 * b + stripe];
    return value;
  endfunction

  function automatic int input_level(input int slot, input int line, input int stripe, input int column);
    logic [19:0] word;
    word = lane_memory[slot * LANE_ENTRIES + (line * STRIPES + stripe) * WORDS + column / 2];
    return column % 2 == 1 ? int'(word[19:10]) : int'(word[9:0]);
  endfunction

  // LANE TIMING

  task automatic set_lanes(input real ppm [STRIPES], input real skew [STRIPES]);
    real slowest;
    slowest = 0.0;
    lead_lane = -1;
    for (int k = 0; k < STRIPES; k++) begin
      lane_period[k] = NOMINAL_LANE_NS / (1.0 + ppm[k] * 1.0e-6);
      lane_skew[k] = skew[k];
      lane_phase[k] = 1.1 + 4.7 * k;
      lane_delay[k] = 2.4 + 2.2 * k;
      if (lane_period[k] > slowest) slowest = lane_period[k];
    end
    // One picosecond under the slowest lane's line time keeps that lane back to back.
    line_period = WORDS * slowest - 0.001;
    latency_limit_ns = (STAGES + 1) * WORDS * slowest + 48.0 * core_period;
  endtask

  // Returns the start of line 0. Lines follow the previous field after the blank lines.
  task automatic send_field(input int slot, input int blank_lines, input fault_t fault, input int fault_lane,
                            input int fault_line, output real start);
    line_job_t job;
    int count;
    real lead_edge;
    count = sent_lines > 0 ? sent_lines : slot_lines[slot];
    if (schedule_time == 0.0) start = $realtime + 500.0;
    else start = schedule_time + blank_lines * line_period + 2.0 * NOMINAL_LANE_NS;
    if (start < $realtime + 500.0) start = $realtime + 500.0;
    for (int line = 0; line < count; line++) begin
      // The lead lane is the slowest and sends back to back, so its line starts are known ahead.
      if (lead_lane >= 0) begin
        lead_edge = next_rise(lead_lane, start + line * line_period + (lane_skew[lead_lane] + 4.0) * NOMINAL_LANE_NS);
        if (line > 0 && lead_edge < lead_capture[slot][line - 1] + (WORDS - 1) * lane_period[lead_lane])
          lead_edge = lead_capture[slot][line - 1] + (WORDS - 1) * lane_period[lead_lane];
        lead_capture[slot][line] = lead_edge + lane_period[lead_lane];
      end
      for (int k = 0; k < STRIPES; k++) begin
        job.slot = slot;
        job.line = line;
        job.start = start + line * line_period + (lane_skew[k] + 4.0) * NOMINAL_LANE_NS;
        if (lead_lane >= 0 && k != lead_lane) job.start = 0.0;
        if (fault == FAULT_LATE && k == fault_lane) job.start += LATE_WORDS * NOMINAL_LANE_NS;
        job.skip = fault == FAULT_STOP && k == fault_lane && line >= fault_line && line < fault_line + 3;
        job.no_line_marker = fault == FAULT_NO_LINE_MARKER && k == fault_lane && line == fault_line;
        job.gap_word = fault == FAULT_VALID_GAP && k == fault_lane && line == fault_line ? 100 : -1;
        job.words = WORDS;
        job.stop_word = (fault == FAULT_STOP_WORD || fault == FAULT_CLOCK_STOP) && k == fault_lane && line == fault_line
                        ? stop_word : -1;
        job.stop_clock = fault == FAULT_CLOCK_STOP;
        if (fault == FAULT_SKEW_STEP && k == fault_lane && line >= fault_line) job.start += step_words * NOMINAL_LANE_NS;
        if (late_line >= 0 && line >= late_line) job.start += line_period;
        lane_jobs[k].push_back(job);
      end
    end
    schedule_time = start + count * line_period;
    if (late_line >= 0 && late_line < count) schedule_time += line_period;
    if (fault == FAULT_CLOCK_STOP) hold_until[fault_lane] = schedule_time;
  endtask

  task automatic wait_until(input real moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  task automatic expect_field(input int slot);
    expect_t entry;
    entry.slot = slot;
    entry.disturbed = 1'b0;
    entry.lanes = '0;
    entry.from_column = 0;
    expected.push_back(entry);
  endtask

  // A disturbed field sends a prefix of the slot's model output. Its last line may differ in
  // the given stripes from the given column on, unless the field is sent whole.
  task automatic expect_disturbed(input int slot, input logic [STRIPES-1:0] lanes, input int from_column);
    expect_t entry;
    entry.slot = slot;
    entry.disturbed = 1'b1;
    entry.lanes = lanes;
    entry.from_column = from_column < 0 ? 0 : from_column;
    expected.push_back(entry);
    disturbed_declared++;
  endtask

  // Call once the disturbed field can send no more lines and before the next field can
  // reach the bus. A field that sent no line is taken off the queue here.
  task automatic end_disturbed(output int lines);
    wait (!in_line);
    if (field_active && active.disturbed) begin
      close_field("");
    end else if (expected.size() != 0 && expected[0].disturbed) begin
      active = expected.pop_front();
      disturbed_lines = 0;
      disturbed_ended++;
      note($sformatf("disturbed field %s: no line sent", slot_name[active.slot]));
    end else if (disturbed_ended != disturbed_declared) begin
      fail("no disturbed field to end");
      disturbed_lines = -1;
    end
    lines = disturbed_lines;
  endtask

  task automatic wait_checked(input int count, input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (fields_checked < count && $realtime < deadline) begin
      #(200.0);
      if (field_active && !active.disturbed && $realtime - last_output_time > (BLANK_LINES + 2) * line_period) begin
        fail($sformatf("field %s: no output after line %0d", slot_name[active_slot], line_index));
        field_active = 1'b0;
        fields_checked++;
      end
    end
    if (fields_checked < count)
      fail($sformatf("%0d of %0d fields checked after %0.0f ns", fields_checked, count, timeout_ns));
  endtask

  function automatic real field_time(input int slot);
    return (slot_lines[slot] + BLANK_LINES + 2) * line_period + 20000.0;
  endfunction

  // OUTPUT MONITOR

  task automatic start_line();
    in_line = 1'b1;
    run = 0;
    line_first_time = $realtime;
    last_output_time = $realtime;
    compare_line = 1'b0;
    for (int k = 0; k < STRIPES; k++) begin
      line_mismatches[k] = 0;
      early_mismatches[k] = 0;
    end
    if (!col_line) fail("col_valid rose without col_line");
    if (col_field) begin
      if (field_active) begin
        if (!active.disturbed) fail($sformatf("field %s restarted after %0d lines", slot_name[active_slot], line_index + 1));
        close_field(" by the next field start");
      end
      if (expected.size() == 0) begin
        fail("field start on col_field with no field expected");
      end else begin
        active = expected.pop_front();
        active_slot = active.slot;
        field_active = 1'b1;
        line_index = 0;
        field_mismatches = 0;
        compare_line = 1'b1;
      end
    end else if (field_active) begin
      if (pending) judge_line(1'b0);
      line_index++;
      if (line_index >= slot_lines[active_slot]) begin
        fail($sformatf("field %s: line %0d beyond its %0d lines", slot_name[active_slot], line_index,
                       slot_lines[active_slot]));
        field_active = 1'b0;
      end else begin
        compare_line = 1'b1;
      end
    end else begin
      fail("output line outside an expected field");
    end
    if (compare_line) begin
      line_start[line_index] = line_first_time;
      check_latency();
    end
  endtask

  task automatic check_latency();
    real first_word;
    real last_word;
    real latency;
    real skew;
    first_word = 1.0e12;
    last_word = 0.0;
    for (int k = 0; k < STRIPES; k++) begin
      if (capture_time[active_slot][k][line_index] > last_word) last_word = capture_time[active_slot][k][line_index];
      if (capture_time[active_slot][k][line_index] < first_word) first_word = capture_time[active_slot][k][line_index];
    end
    if (first_word > 0.0) begin
      skew = (last_word - first_word) / NOMINAL_LANE_NS;
      if (skew > widest_skew) widest_skew = skew;
      if (skew < narrowest_skew) narrowest_skew = skew;
    end
    latency = line_first_time - core_period / 2.0 - last_word;
    latency_fault = "";
    if (first_word == 0.0) begin
      fail($sformatf("field %s line %0d leaves before all lanes sent it", slot_name[active_slot], line_index));
    end else begin
      if (latency > worst_latency_ns && !active.disturbed) worst_latency_ns = latency;
      if (latency > latency_limit_ns)
        latency_fault = $sformatf("field %s line %0d: latency %0.1f ns over the limit of %0.1f ns", slot_name[active_slot],
                                  line_index, latency, latency_limit_ns);
    end
  endtask

  task automatic take_pixel();
    logic [39:0] wanted;
    logic [9:0] seen;
    if (compare_line) begin
      wanted = column_memory[active_slot * COLUMN_ENTRIES + line_index * COLUMNS + run];
      for (int k = 0; k < STRIPES; k++) begin
        seen = pixel(col_data, k);
        if (seen !== pixel(wanted, k)) begin
          if (line_mismatches[k] == 0) begin
            first_column[k] = run;
            first_wanted[k] = pixel(wanted, k);
            first_seen[k] = seen;
          end
          line_mismatches[k]++;
          if (run < active.from_column) early_mismatches[k]++;
        end
      end
      if (run == 0) for (int k = 0; k < STRIPES; k++) edge_seen[2 * k] = pixel(col_data, k);
      if (run == COLUMNS - 1) for (int k = 0; k < STRIPES; k++) edge_seen[2 * k + 1] = pixel(col_data, k);
    end
    line_last_time = $realtime;
    run++;
  endtask

  // The pair sum is kept in 12 bits, so the two rounded pixels may differ from it by one level.
  task automatic check_boundary_sums();
    int sum_in;
    int sum_out;
    for (int b = 0; b < STRIPES - 1; b++) begin
      sum_faults[b] = "";
      sum_in = input_level(active_slot, line_index, b, COLUMNS - 1) + input_level(active_slot, line_index, b + 1, 0);
      sum_out = int'(edge_seen[2 * b + 1]) + int'(edge_seen[2 * (b + 1)]);
      if (sum_out - sum_in > 1 || sum_in - sum_out > 1)
        sum_faults[b] = $sformatf("field %s line %0d boundary %0d: pair sum %0d in, %0d out", slot_name[active_slot],
                                  line_index, b, sum_in, sum_out);
    end
  endtask

  // Every line but the last of an early end must match the model. In that last line the
  // declared stripes may differ from the declared column on, with their boundary pairs, and
  // the line may be late, because its release can wait for the faulty lane.
  task automatic judge_line(input bit last);
    bit excused;
    pending = 1'b0;
    if (latency_fault != "" && !last) fail(latency_fault);
    for (int k = 0; k < STRIPES; k++) begin
      if (line_mismatches[k] == 0) continue;
      if (last && active.lanes[k]) begin
        if (early_mismatches[k] == 0) begin
          note($sformatf("field %s last line %0d stripe %0d: %0d columns differ from column %0d on, after a fault of lane %0d",
                         slot_name[active_slot], line_index, k, line_mismatches[k], first_column[k], k));
          continue;
        end
        fail($sformatf("field %s last line %0d stripe %0d: %0d columns differ before column %0d, first column %0d (expected %0d, seen %0d)",
                       slot_name[active_slot], line_index, k, early_mismatches[k], active.from_column, first_column[k],
                       first_wanted[k], first_seen[k]));
      end else begin
        fail($sformatf("field %s line %0d stripe %0d: %0d columns differ from the model, first column %0d (expected %0d, seen %0d)",
                       slot_name[active_slot], line_index, k, line_mismatches[k], first_column[k], first_wanted[k],
                       first_seen[k]));
      end
      field_mismatches += line_mismatches[k];
    end
    for (int b = 0; b < STRIPES - 1; b++) begin
      excused = last && (active.lanes[b] || active.lanes[b + 1]);
      if (sum_faults[b] != "" && !excused) fail(sum_faults[b]);
    end
  endtask

  // A disturbed field closes at the next field start, at its last line, at a core reset or
  // through end_disturbed. Its pending line is then its last.
  task automatic close_field(input string reason);
    int sent;
    if (!field_active) return;
    field_active = 1'b0;
    sent = line_index + 1;
    if (active.disturbed) begin
      if (pending) judge_line(sent < slot_lines[active_slot]);
      disturbed_lines = sent;
      disturbed_ended++;
      if (sent < slot_lines[active_slot]) reason = {", ended early", reason};
      note($sformatf("disturbed field %s: %0d of %0d lines sent%s", slot_name[active_slot], sent, slot_lines[active_slot],
                     reason));
    end else begin
      fields_checked++;
      if (sent < slot_lines[active_slot])
        fail($sformatf("field %s ended after %0d of %0d lines%s", slot_name[active_slot], sent, slot_lines[active_slot],
                       reason));
      else if (field_mismatches != 0)
        fail($sformatf("field %s: %0d columns differ from the model", slot_name[active_slot], field_mismatches));
      else
        note($sformatf("field %s matches the model, %0d lines", slot_name[active_slot], slot_lines[active_slot]));
    end
  endtask

  task automatic finish_line(input bit cut);
    real rate;
    in_line = 1'b0;
    last_output_time = $realtime;
    if (run != COLUMNS && !cut) fail($sformatf("col_valid high for %0d cycles in a line", run));
    if (!compare_line) return;
    // A line cut by a core reset has no column 479, so its boundary pairs are not summed.
    if (cut) for (int b = 0; b < STRIPES - 1; b++) sum_faults[b] = "";
    else check_boundary_sums();
    if (!cut) begin
      rate = 4.0 * run / (line_last_time - line_first_time + core_period) * 1000.0;
      if (rate < lowest_rate) lowest_rate = rate;
    end
    pending = 1'b1;
    if (cut) begin
      note($sformatf("field %s line %0d cut after %0d columns by a core reset", slot_name[active_slot], line_index, run));
      close_field(" (core reset)");
    end else if (!active.disturbed || line_index == slot_lines[active_slot] - 1) begin
      judge_line(1'b0);
      if (line_index == slot_lines[active_slot] - 1) close_field("");
    end
  endtask

  // BUS RULES
  // Checked in every cycle of every run. A core reset clears the bus at once and may cut a line.

  always @(negedge core_rst_n) core_reset_fell = 1'b1;

  always @(negedge core_clk) begin
    if (core_reset_fell) begin
      core_reset_fell = 1'b0;
      if (in_line) finish_line(1'b1);
      if (field_active) close_field(" (core reset)");
    end
    if (core_rst_n !== 1'b1) begin
      // Judged from the first clock edge on, once the reset has acted on a netlist's random state.
      if ($realtime > 0.0 && (col_valid !== 1'b0 || col_line !== 1'b0 || col_field !== 1'b0 || col_data !== '0))
        fail($sformatf("col_valid %b, col_line %b, col_field %b, col_data %h while core_rst_n is low", col_valid, col_line,
                       col_field, col_data));
    end else if (col_valid) begin
      if (in_line && run == COLUMNS) finish_line(1'b0);
      if (!in_line) start_line();
      else if (col_line || col_field) fail($sformatf("col_line or col_field in cycle %0d of a line", run));
      if (col_field && !col_line) fail("col_field without col_line");
      take_pixel();
    end else begin
      if (col_line || col_field) fail("col_line or col_field with col_valid low");
      if (in_line) finish_line(1'b0);
    end
  end

  always @(negedge ahb_hclk) begin
    if (monitors_on && ahb_hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp));
  end

  // AHB-LITE

  task automatic ahb_address(input logic [11:0] address, input bit write, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  task automatic ahb_write_sized(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_address(address, 1'b1, size);
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_idle();
    ahb_hwdata = data;
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_write_sized(address, data, 3'd2);
  endtask

  // Bytes outside the addressed lanes carry 0xEE, which the register must ignore.
  task automatic ahb_write_byte(input logic [11:0] address, input logic [7:0] data);
    logic [31:0] word;
    word = 32'hEEEE_EEEE;
    word[8 * address[1:0] +: 8] = data;
    ahb_write_sized(address, word, 3'd0);
  endtask

  task automatic ahb_write_half(input logic [11:0] address, input logic [15:0] data);
    logic [31:0] word;
    word = 32'hEEEE_EEEE;
    word[16 * address[1] +: 16] = data;
    ahb_write_sized(address, word, 3'd1);
  endtask

  // Another slave holds ahb_hready low for the given cycles and drives its write data of
  // all ones, which must not reach the register.
  task automatic ahb_write_waited(input logic [11:0] address, input logic [31:0] data, input int waits);
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_hready = 1'b0;
    ahb_hwdata = 32'hFFFF_FFFF;
    ahb_address(address, 1'b1, 3'd2);
    repeat (waits) @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_hready = 1'b1;
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_idle();
    ahb_hwdata = data;
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_address(address, 1'b0, 3'd2);
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_idle();
    @(negedge ahb_hclk);
    data = ahb_hrdata;
  endtask

  task automatic ahb_check(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== wanted) fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h", what, data, address, wanted));
  endtask

  // A write with the read of the same address in the next address phase. The caller
  // stands just after a rising edge of ahb_hclk.
  task automatic ahb_write_read_now(input logic [11:0] address, input logic [31:0] data, input logic [31:0] wanted,
                                    input string what);
    logic [31:0] seen;
    ahb_address(address, 1'b1, 3'd2);
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_hwdata = data;
    ahb_address(address, 1'b0, 3'd2);
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_idle();
    @(negedge ahb_hclk);
    seen = ahb_hrdata;
    if (seen !== wanted) fail($sformatf("%s: write then read of 0x%03h gave 0x%08h, expected 0x%08h", what, address,
                                        seen, wanted));
  endtask

  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] data, input logic [31:0] wanted,
                                input string what);
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_write_read_now(address, data, wanted, what);
  endtask

  task automatic check_irq(input logic wanted, input string what);
    repeat (3) @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    if (ahb_irq !== wanted) fail($sformatf("%s: ahb_irq %b, expected %b", what, ahb_irq, wanted));
  endtask

  task automatic configure(input int slot);
    ahb_write(THRESHOLD, slot_threshold[slot]);
    ahb_write(FIELD_LINES, slot_lines[slot]);
  endtask

  task automatic clear_error(input logic [31:0] wanted, input string what);
    ahb_check(ERROR, wanted, what);
    ahb_write(ERROR, 32'hFFFF_FFFF);
    ahb_check(ERROR, 32'h0, {what, ", after clearing"});
  endtask

  // START-UP

  task automatic start_up();
    logic [31:0] data;
    fields_checked = 0;
    last_output_time = 0.0;
    worst_latency_ns = 0.0;
    widest_skew = 0.0;
    narrowest_skew = 1.0e9;
    lowest_rate = 1.0e9;
    schedule_time = 0.0;
    sent_lines = 0;
    in_line = 1'b0;
    field_active = 1'b0;
    pending = 1'b0;
    disturbed_declared = 0;
    disturbed_ended = 0;
    monitors_on = 1'b0;
    ahb_period = 20.0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    ahb_hready = 1'b1;
    ahb_haddr = '0;
    ahb_hwdata = '0;
    ahb_idle();
    for (int k = 0; k < STRIPES; k++) begin
      lane_rst_n[k] = 1'b0;
      lane_valid[k] = 1'b0;
      lane_line[k] = 1'b0;
      lane_field[k] = 1'b0;
      lane_data[k] = '0;
    end
    clocks_on = 1'b1;

    #(2.0 * RESET_NS);
    core_rst_n = 1'b1;
    for (int k = 0; k < STRIPES; k++) lane_rst_n[k] = 1'b1;
    repeat (15) @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_hresetn = 1'b1;
    #(1000.0);
    monitors_on = 1'b1;

    ahb_read(ERROR, data);
    note($sformatf("ERROR after power-up 0x%05h", data));
    ahb_write(ERROR, 32'hFFFF_FFFF);
    ahb_check(ERROR, 32'h0, "ERROR cleared after power-up");
  endtask

  // FIELD SEQUENCES

  // Each field's settings are written in the middle of the field before it, and must
  // not reach the core before that field has started.
  task automatic run_fields(input string names [$]);
    real start;
    real previous_start;
    int slot;
    logic [31:0] status;
    previous_start = 0.0;
    for (int i = 0; i < names.size(); i++) begin
      slot = i % 2;
      if (i >= 2) wait_checked(i - 1, field_time(slot));
      load_case(names[i], slot);
      if (i == 0) begin
        configure(slot);
        ahb_write(CONTROL, 32'h1);
        #(1000.0);
      end else begin
        wait_until(previous_start + 1.5 * line_period);
        configure(slot);
        ahb_check(STATUS, 32'h1, $sformatf("STATUS inside field %s", names[i - 1]));
        ahb_check(FIELD_COUNT, i - 1, $sformatf("FIELD_COUNT inside field %s", names[i - 1]));
      end
      expect_field(slot);
      send_field(slot, BLANK_LINES, FAULT_NONE, 0, 0, start);
      previous_start = start;
    end

    // status while the last rows drain
    wait_until(schedule_time + 1.5 * line_period);
    ahb_read(STATUS, status);
    if (status[1] !== 1'b1) fail($sformatf("STATUS 0x%08h while the rows of %s drain, FLUSHING expected", status,
                                           names[names.size() - 1]));
    wait_checked(names.size(), field_time(slot) + (schedule_time - $realtime));
  endtask

  // WORKLOAD

  task automatic test_workload();
    real ppm [STRIPES] = '{-120.0, 80.0, -40.0, 210.0};
    real skew [STRIPES] = '{0.0, 1.5, -2.0, 3.0};
    string names [$] = '{"workload"};
    set_lanes(ppm, skew);
    start_up();
    run_fields(names);
    clear_error(32'h0, "ERROR after the workload");
    ahb_check(FIELD_COUNT, 32'd1, "FIELD_COUNT after the workload");
    if (lowest_rate > 1.0e8) fail("no line measured for the throughput");
    else $display("FIGURE mpixel_per_s %0.1f", lowest_rate);
  endtask

  // LANE OFFSETS AND SKEW
  // Lanes 0 and 1 run at the two ends of the lane tolerance, 8 words apart, with the slow lane
  // last or, mirrored, first. Lane 0 leads the others' line starts. +skew=N sets another spread.
  task automatic test_skew(input bit mirrored);
    real ppm [STRIPES] = '{-300.0, 300.0, -150.0, 110.0};
    real skew [STRIPES] = '{4.0, -4.0, 0.0, 1.5};
    real spread;
    string names [$] = '{"skew64"};
    spread = 8.0;
    if ($value$plusargs("skew=%f", spread)) begin
      skew[0] = spread / 2.0;
      skew[1] = -spread / 2.0;
    end
    if (mirrored) begin
      skew[0] = -skew[0];
      skew[1] = -skew[1];
      names = '{"skew64_mirrored"};
    end
    set_lanes(ppm, skew);
    lead_lane = 0;
    start_up();
    run_fields(names);
    clear_error(32'h0, "ERROR after the 64-line field");
    ahb_check(FIELD_COUNT, 32'd1, "FIELD_COUNT after the 64-line field");

    if (narrowest_skew > widest_skew) fail("no line measured for the skew");
    else if (narrowest_skew < spread - 0.005)
      fail($sformatf("a line started with %0.2f words of skew, %0.1f wanted", narrowest_skew, spread));
    $display("FIGURE skew_words %0.2f", narrowest_skew);
    $display("FIGURE widest_skew_words %0.2f", widest_skew);
  endtask

  // LATENCY

  task automatic test_latency();
    real ppm [STRIPES] = '{300.0, 250.0, 280.0, 290.0};
    real skew [STRIPES] = '{0.0, 3.5, -3.5, -1.0};
    string names [$] = '{"latency", "latency_short"};
    set_lanes(ppm, skew);
    start_up();
    run_fields(names);
    clear_error(32'h0, "ERROR after the latency fields");
    $display("latency limit %0.1f core cycles", latency_limit_ns / core_period);
    $display("FIGURE latency_cycles %0.1f", worst_latency_ns / core_period);
  endtask

  // BOUNDARY PAIRS

  task automatic test_boundary();
    real ppm [STRIPES] = '{50.0, -260.0, 170.0, -20.0};
    real skew [STRIPES] = '{-1.0, 2.0, 0.5, -3.0};
    string names [$] = '{"rows_alike", "held_boundary", "held_all_boundaries", "steps_beside_boundary",
                         "boundary_pairs", "near_threshold", "far_small", "far_large", "far_fine",
                         "every_boundary"};
    set_lanes(ppm, skew);
    start_up();
    run_fields(names);
    #(2000.0);
    ahb_check(STATUS, 32'h0, "STATUS after the boundary fields");
    ahb_check(FIELD_COUNT, names.size(), "FIELD_COUNT after the boundary fields");
    clear_error(32'h0, "ERROR after the boundary fields");
  endtask

  // REGISTERS

  task automatic test_ahb();
    real ppm [STRIPES] = '{-60.0, 140.0, 290.0, -300.0};
    real skew [STRIPES] = '{0.0, -2.5, 2.5, 1.0};
    logic [11:0] unused [$] = '{12'h01C, 12'h020, 12'h040, 12'h100, 12'h104, 12'h7FC, 12'h800, 12'hFFC};
    real start;
    logic [31:0] status;
    set_lanes(ppm, skew);
    start_up();

    // reset values
    ahb_check(CONTROL, 32'h0, "CONTROL reset value");
    ahb_check(THRESHOLD, 32'h0190_0190, "THRESHOLD reset value");
    ahb_check(FIELD_LINES, 32'd1080, "FIELD_LINES reset value");
    ahb_check(STATUS, 32'h0, "STATUS reset value");
    ahb_check(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    ahb_check(FIELD_COUNT, 32'h0, "FIELD_COUNT reset value");
    check_irq(1'b0, "ahb_irq after reset");

    // writable bits
    ahb_write(THRESHOLD, 32'hFFFF_FFFF);
    ahb_check(THRESHOLD, 32'h0FFF_0FFF, "THRESHOLD all ones");
    ahb_write(THRESHOLD, 32'h5A5A_A5A5);
    ahb_check(THRESHOLD, 32'h0A5A_05A5, "THRESHOLD pattern");
    ahb_write(FIELD_LINES, 32'hFFFF_FFFF);
    ahb_check(FIELD_LINES, 32'h0000_07FF, "FIELD_LINES all ones");
    ahb_write(FIELD_LINES, 32'hA5A5_A2AA);
    ahb_check(FIELD_LINES, 32'h0000_02AA, "FIELD_LINES pattern");
    ahb_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    ahb_check(IRQ_ENABLE, 32'h0007_FFFF, "IRQ_ENABLE all ones");
    ahb_write(IRQ_ENABLE, 32'h0002_A5A5);
    ahb_check(IRQ_ENABLE, 32'h0002_A5A5, "IRQ_ENABLE pattern");
    ahb_write(IRQ_ENABLE, 32'h0);
    ahb_write(CONTROL, 32'hFFFF_FFFE);
    ahb_check(CONTROL, 32'h0, "CONTROL upper bits");
    ahb_write(CONTROL, 32'hFFFF_FFFF);
    ahb_check(CONTROL, 32'h1, "CONTROL all ones");
    ahb_write(CONTROL, 32'h0);
    ahb_check(CONTROL, 32'h0, "CONTROL cleared");

    // read-only registers
    ahb_write(STATUS, 32'hFFFF_FFFF);
    ahb_check(STATUS, 32'h0, "STATUS after a write");
    ahb_write(FIELD_COUNT, 32'hFFFF_FFFF);
    ahb_check(FIELD_COUNT, 32'h0, "FIELD_COUNT after a write");

    // unused addresses
    ahb_write(THRESHOLD, 32'h0123_0456);
    ahb_write(FIELD_LINES, 32'h0000_0321);
    foreach (unused[i]) begin
      ahb_write(unused[i], 32'hFFFF_FFFF);
      ahb_check(unused[i], 32'h0, "unused address");
    end
    ahb_check(CONTROL, 32'h0, "CONTROL after writes to unused addresses");
    ahb_check(THRESHOLD, 32'h0123_0456, "THRESHOLD after writes to unused addresses");
    ahb_check(FIELD_LINES, 32'h0000_0321, "FIELD_LINES after writes to unused addresses");
    ahb_check(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writes to unused addresses");
    ahb_check(ERROR, 32'h0, "ERROR after writes to unused addresses");

    // transfers that must be ignored
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_address(THRESHOLD, 1'b1, 3'd2);
    ahb_hsel = 1'b0;
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_address(THRESHOLD, 1'b1, 3'd2);
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0FFF_0FFF;
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_address(THRESHOLD, 1'b1, 3'd2);
    ahb_htrans = 2'b01;
    ahb_hwdata = 32'h0FFF_0FFF;
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_idle();
    ahb_hwdata = 32'h0FFF_0FFF;
    ahb_check(THRESHOLD, 32'h0123_0456, "THRESHOLD after unselected, idle and busy transfers");

    // byte and halfword writes
    ahb_write(THRESHOLD, 32'h0);
    ahb_write_byte(THRESHOLD, 8'h34);
    ahb_check(THRESHOLD, 32'h0000_0034, "THRESHOLD after a write of byte 0");
    ahb_write_byte(THRESHOLD + 12'd1, 8'hFC);
    ahb_check(THRESHOLD, 32'h0000_0C34, "THRESHOLD after a write of byte 1");
    ahb_write_byte(THRESHOLD + 12'd2, 8'h56);
    ahb_check(THRESHOLD, 32'h0056_0C34, "THRESHOLD after a write of byte 2");
    ahb_write_byte(THRESHOLD + 12'd3, 8'hF7);
    ahb_check(THRESHOLD, 32'h0756_0C34, "THRESHOLD after a write of byte 3");
    ahb_write_half(THRESHOLD + 12'd2, 16'h0123);
    ahb_check(THRESHOLD, 32'h0123_0C34, "THRESHOLD after a write of the upper half");
    ahb_write_half(THRESHOLD, 16'h0ABC);
    ahb_check(THRESHOLD, 32'h0123_0ABC, "THRESHOLD after a write of the lower half");
    ahb_write_byte(FIELD_LINES, 8'h9F);
    ahb_check(FIELD_LINES, 32'h0000_039F, "FIELD_LINES after a write of byte 0");
    ahb_write_byte(FIELD_LINES + 12'd1, 8'hFA);
    ahb_check(FIELD_LINES, 32'h0000_029F, "FIELD_LINES after a write of byte 1");
    for (int b = 0; b < 11; b++) begin
      ahb_write(FIELD_LINES, 32'h1 << b);
      ahb_check(FIELD_LINES, 32'h1 << b, $sformatf("FIELD_LINES with bit %0d alone", b));
      ahb_write(FIELD_LINES, ~(32'h1 << b));
      ahb_check(FIELD_LINES, 32'h7FF & ~(32'h1 << b), $sformatf("FIELD_LINES with bit %0d clear", b));
    end
    ahb_write(FIELD_LINES, 32'h0);
    ahb_write_byte(FIELD_LINES + 12'd1, 8'h05);
    ahb_check(FIELD_LINES, 32'h0000_0500, "FIELD_LINES after a write of byte 1 over zero");
    ahb_write_byte(FIELD_LINES, 8'h11);
    ahb_check(FIELD_LINES, 32'h0000_0511, "FIELD_LINES after a write of byte 0 over 0x500");
    ahb_write_half(FIELD_LINES + 12'd2, 16'hFFFF);
    ahb_write_byte(FIELD_LINES + 12'd3, 8'hFF);
    ahb_write_byte(FIELD_LINES + 12'd2, 8'hFF);
    ahb_check(FIELD_LINES, 32'h0000_0511, "FIELD_LINES after writes of bytes 2 and 3");
    ahb_write_half(FIELD_LINES, 16'h0280);
    ahb_check(FIELD_LINES, 32'h0000_0280, "FIELD_LINES after a write of the lower half");
    ahb_write_half(FIELD_LINES, 16'h057F);
    ahb_check(FIELD_LINES, 32'h0000_057F, "FIELD_LINES after a second write of the lower half");
    ahb_write_byte(IRQ_ENABLE + 12'd2, 8'hFF);
    ahb_check(IRQ_ENABLE, 32'h0007_0000, "IRQ_ENABLE after a write of byte 2");
    ahb_write_byte(CONTROL + 12'd1, 8'hFF);
    ahb_check(CONTROL, 32'h0, "CONTROL after a write of byte 1");
    ahb_write_byte(CONTROL, 8'h01);
    ahb_check(CONTROL, 32'h1, "CONTROL after a write of byte 0");
    ahb_write(CONTROL, 32'h0);
    ahb_write(IRQ_ENABLE, 32'h0);

    // write-one-to-clear and the interrupt
    pulse_lane_reset(2);
    #(2000.0);
    ahb_check(ERROR, 32'h0000_4000, "ERROR after a lane 2 reset");
    check_irq(1'b0, "ahb_irq with IRQ_ENABLE clear");
    ahb_write(IRQ_ENABLE, 32'h0000_4000);
    check_irq(1'b1, "ahb_irq with LANE_RESET[2] enabled");
    ahb_write(IRQ_ENABLE, 32'h0007_BFFF);
    check_irq(1'b0, "ahb_irq with every other bit enabled");
    ahb_write(IRQ_ENABLE, 32'h0000_4000);
    pulse_lane_reset(0);
    #(2000.0);
    ahb_check(ERROR, 32'h0000_5000, "ERROR after a lane 0 reset");
    ahb_write(ERROR, 32'h0000_1000);
    ahb_check(ERROR, 32'h0000_4000, "ERROR after clearing LANE_RESET[0]");
    check_irq(1'b1, "ahb_irq with LANE_RESET[2] still set");
    ahb_write_waited(ERROR, 32'h0, 2);
    ahb_check(ERROR, 32'h0000_4000, "ERROR after writing zero through wait states");
    ahb_write_byte(ERROR + 12'd1, 8'h40);
    ahb_check(ERROR, 32'h0, "ERROR after a byte write to clear LANE_RESET[2]");
    check_irq(1'b0, "ahb_irq after clearing");
    pulse_core_reset();
    #(2000.0);
    ahb_check(ERROR, CORE_RESET_BIT, "ERROR after a core reset");
    ahb_write(IRQ_ENABLE, CORE_RESET_BIT);
    check_irq(1'b1, "ahb_irq with CORE_RESET enabled");
    ahb_write_byte(ERROR + 12'd2, 8'h04);
    ahb_check(ERROR, 32'h0, "ERROR after a byte write to clear CORE_RESET");
    check_irq(1'b0, "ahb_irq after clearing CORE_RESET");
    clear_core_reset_at(2, CORE_RESET_BIT);
    clear_core_reset_at(3, 32'h0);
    ahb_write(IRQ_ENABLE, 32'h0007_FFFF);

    // thresholds written in the middle of a field
    load_case("settings_first", 0);
    load_case("settings_second", 1);
    configure(0);

    // enable set while the lanes are inside a field
    send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
    wait_until(start + 1.5 * line_period);
    ahb_write(CONTROL, 32'h1);
    wait_until(schedule_time + line_period);
    ahb_check(STATUS, 32'h0, "STATUS after a field that started before ENABLE");
    ahb_check(FIELD_COUNT, 32'h0, "FIELD_COUNT after a field that started before ENABLE");
    expect_field(0);
    send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
    wait_until(start + 2.5 * line_period);
    ahb_write(THRESHOLD, slot_threshold[1]);
    ahb_check(STATUS, 32'h1, "STATUS in the middle of a field");
    expect_field(1);
    send_field(1, BLANK_LINES, FAULT_NONE, 0, 0, start);
    wait_until(start + (slot_lines[1] + 1.5) * line_period);
    ahb_read(STATUS, status);
    if (status[1] !== 1'b1) fail($sformatf("STATUS 0x%08h while the rows drain, FLUSHING expected", status));
    wait_checked(2, field_time(1));
    #(2000.0);
    ahb_check(STATUS, 32'h0, "STATUS after the fields");
    ahb_check(FIELD_COUNT, 32'd2, "FIELD_COUNT after two fields");
    ahb_check(ERROR, 32'h0, "ERROR after two fields");
    check_irq(1'b0, "ahb_irq after two fields");
  endtask

  // RESETS

  task automatic wait_lane_edge(input int k);
    case (k)
      0: @(posedge lane_clk[0]);
      1: @(posedge lane_clk[1]);
      2: @(posedge lane_clk[2]);
      default: @(posedge lane_clk[3]);
    endcase
  endtask

  task automatic pulse_lane_reset(input int k);
    lane_rst_n[k] = 1'b0;
    #(LANE_RESET_NS);
    lane_rst_n[k] = 1'b1;
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
  endtask

  typedef enum {RESET_LANE, RESET_CORE, RESET_FABRIC, RESET_ALL} reset_t;

  // The write that must reach the core after the reset, in the first fabric cycle after it ends
  task automatic restore_after_reset(input int slot, input string what);
    ahb_write_read(THRESHOLD, slot_threshold[slot], slot_threshold[slot], {"THRESHOLD just after ", what});
  endtask

  // STATUS is read in the second cycle after the fabric reset, before a copy from the core
  // can have crossed, so it must still show its reset value even while a field runs.
  task automatic restore_after_fabric_reset(input int slot);
    logic [31:0] status;
    logic [31:0] control;
    ahb_address(CONTROL, 1'b1, 3'd2);
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_hwdata = 32'h1;
    ahb_address(STATUS, 1'b0, 3'd2);
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_address(CONTROL, 1'b0, 3'd2);
    @(negedge ahb_hclk);
    status = ahb_hrdata;
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_idle();
    @(negedge ahb_hclk);
    control = ahb_hrdata;
    if (status !== 32'h0) fail($sformatf("STATUS 0x%08h in the second cycle after the fabric reset", status));
    if (control !== 32'h1) fail($sformatf("CONTROL 0x%08h after a write in the first cycle after the fabric reset",
                                          control));
    ahb_write(FIELD_LINES, slot_lines[slot]);
    ahb_write(THRESHOLD, slot_threshold[slot]);
    ahb_write(IRQ_ENABLE, 32'h0007_FFFF);
  endtask

  // The core reset is released just after a rising edge of ahb_hclk, and a write clears
  // CORE_RESET on the given edge after it. The fabric still sees the core in reset on the
  // second edge, whose event wins over the clear, and no longer on the third.
  task automatic clear_core_reset_at(input int clear_edge, input logic [31:0] wanted);
    core_rst_n = 1'b0;
    #(RESET_NS);
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    core_rst_n = 1'b1;
    repeat (clear_edge - 2) begin
      @(posedge ahb_hclk);
      #(AHB_DELAY_NS);
    end
    ahb_address(ERROR, 1'b1, 3'd2);
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_idle();
    ahb_hwdata = CORE_RESET_BIT;
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_check(ERROR, wanted, $sformatf("ERROR after a clear on fabric edge %0d after the core reset", clear_edge));
    ahb_write(ERROR, CORE_RESET_BIT);
    ahb_check(ERROR, 32'h0, "ERROR after clearing CORE_RESET again");
  endtask

  // Assert the fabric reset right after a rising edge and release it on the third edge after.
  task automatic fabric_reset_now();
    ahb_hresetn = 1'b0;
    ahb_idle();
    repeat (FABRIC_RESET_CYCLES) @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_hresetn = 1'b1;
  endtask

  // One disturbed field with a reset inside line 1, then a clean field checked against the model.
  // The phase steps the assertion across the cycles that follow a lane write or a settings write.
  task automatic reset_episode(input reset_t kind, input int lane, input int phase, input string disturbed,
                               input string clean, input int number);
    real start;
    logic [31:0] wanted;
    string what;
    int lines;
    wait_checked(number, field_time(0));
    load_case(disturbed, 0);
    load_case(clean, 1);
    expect_disturbed(0, kind == RESET_LANE ? 4'b1 << lane : 4'b0, 0);

    // The lanes discard the rest of a field after a lane or core reset, so only two lines are sent.
    if (kind != RESET_FABRIC) sent_lines = 2;
    send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
    sent_lines = 0;
    wait_until(start + line_period + 100.0 * NOMINAL_LANE_NS);

    case (kind)
      RESET_LANE: begin
        what = $sformatf("the lane %0d reset", lane);
        wanted = 32'h1 << (12 + lane);
        wait_lane_edge(lane);
        #(phase * 3.0 * core_period / phases);
        pulse_lane_reset(lane);
        restore_after_reset(1, what);
      end
      RESET_CORE: begin
        what = "the core reset";
        wanted = CORE_RESET_BIT;
        @(posedge core_clk);
        #(phase * 3.0 * lane_period[0] / phases);
        pulse_core_reset();
        restore_after_reset(1, what);
      end
      RESET_FABRIC: begin
        what = "the fabric reset";
        wanted = 32'h0;
        ahb_write(THRESHOLD, slot_threshold[0]);
        repeat (phase) @(posedge ahb_hclk);
        #(AHB_DELAY_NS);
        fabric_reset_now();
        restore_after_fabric_reset(1);
      end
      // The fabric reset starts two cycles after the others, so all of them end on one edge.
      default: begin
        what = "all resets";
        // The lane resets lie inside the core reset, so only CORE_RESET is reported.
        wanted = CORE_RESET_BIT;
        ahb_write(THRESHOLD, slot_threshold[0]);
        repeat (phase) @(posedge ahb_hclk);
        #(AHB_DELAY_NS);
        core_rst_n = 1'b0;
        for (int k = 0; k < STRIPES; k++) lane_rst_n[k] = 1'b0;
        repeat (2) @(posedge ahb_hclk);
        #(AHB_DELAY_NS);
        ahb_hresetn = 1'b0;
        ahb_idle();
        repeat (FABRIC_RESET_CYCLES) @(posedge ahb_hclk);
        #(AHB_DELAY_NS);
        core_rst_n = 1'b1;
        for (int k = 0; k < STRIPES; k++) lane_rst_n[k] = 1'b1;
        ahb_hresetn = 1'b1;
        restore_after_fabric_reset(1);
      end
    endcase

    wait_until(schedule_time + (BLANK_LINES - 1) * line_period);
    clear_error(wanted, {"ERROR after ", what});
    if (kind == RESET_CORE || kind == RESET_ALL) ahb_check(FIELD_COUNT, 32'h0, {"FIELD_COUNT after ", what});
    expect_field(1);
    send_field(1, BLANK_LINES, FAULT_NONE, 0, 0, start);
    wait_until(start + line_period);
    end_disturbed(lines);
    wait_checked(number + 1, field_time(1) + (start - $realtime));
    #(3000.0);
    ahb_check(ERROR, 32'h0, {"ERROR after the field that followed ", what});
    if (kind == RESET_CORE || kind == RESET_ALL) ahb_check(FIELD_COUNT, 32'h1, {"FIELD_COUNT after ", what});
  endtask

  task automatic reset_setup();
    real ppm [STRIPES] = '{-300.0, 120.0, 300.0, -90.0};
    real skew [STRIPES] = '{2.0, -3.0, 0.0, 4.0};
    set_lanes(ppm, skew);
    start_up();
    load_case("clean_steps", 0);
    configure(0);
    ahb_write(IRQ_ENABLE, 32'h0007_FFFF);
    ahb_write(CONTROL, 32'h1);
  endtask

  task automatic test_resets(input reset_t kind, input int steps);
    string clean [4] = '{"clean_ramp", "clean_edges", "clean_mixed", "clean_steps"};
    int number;
    phases = steps;
    reset_setup();
    number = 0;
    if (kind == RESET_LANE) begin
      for (int lane = 0; lane < STRIPES; lane++) begin
        reset_episode(kind, lane, lane % phases, clean[(number + 3) % 4], clean[number % 4], number);
        number++;
      end
    end else begin
      for (int phase = 0; phase < phases; phase++) begin
        reset_episode(kind, 0, phase, clean[(number + 3) % 4], clean[number % 4], number);
        number++;
      end
    end
  endtask

  // LANE ERRORS

  task automatic error_episode(input fault_t fault, input int lane, input int line, input logic [31:0] wanted,
                               input string what, input string clean, input int number);
    real start;
    logic [31:0] seen;
    logic [31:0] others;
    int lines;
    wait_checked(number, field_time(0));
    load_case("errors_first", 0);
    load_case(clean, 1);
    configure(0);
    if (fault == FAULT_STOP || fault == FAULT_LATE) expect_disturbed(0, 4'hF & ~(4'b1 << lane), 0);
    else expect_disturbed(0, 4'b1 << lane, 0);
    send_field(0, BLANK_LINES, fault, lane, line, start);
    wait_until(start + 1.5 * line_period);
    configure(1);
    wait_until(schedule_time + (BLANK_LINES - 1) * line_period);
    if (fault == FAULT_STOP || fault == FAULT_LATE) begin
      // Which of the running lanes overflows first is free, and the others may follow.
      ahb_read(ERROR, seen);
      others = 32'hF & ~(32'h1 << lane);
      if ((seen & ~others) != 0 || (seen & others) == 0)
        fail($sformatf("ERROR 0x%05h after %s, an overflow of another lane alone expected", seen, what));
      ahb_write(ERROR, 32'hFFFF_FFFF);
      ahb_check(ERROR, 32'h0, {"ERROR after ", what, ", after clearing"});
    end else begin
      clear_error(wanted, {"ERROR after ", what});
    end
    expect_field(1);
    send_field(1, BLANK_LINES, FAULT_NONE, 0, 0, start);
    wait_until(start + line_period);
    end_disturbed(lines);
    wait_checked(number + 1, field_time(1) + (start - $realtime));
    #(3000.0);
    ahb_check(ERROR, 32'h0, {"ERROR after the field that followed ", what});
  endtask

  // A field start on one lane alone is held until the other lanes present it, so nothing
  // is read behind it. A cut line that fits ends in a marker error, one word more overflows.
  task automatic fill_buffer(input int lane, input int words);
    line_job_t job;
    logic [31:0] wanted;
    job.slot = 0;
    job.line = 0;
    job.start = $realtime;
    job.skip = 1'b0;
    job.no_line_marker = 1'b0;
    job.gap_word = -1;
    job.words = words;
    job.stop_word = -1;
    job.stop_clock = 1'b0;
    lane_jobs[lane].push_back(job);
    wanted = words > BUFFER_ENTRIES ? 32'h1 << lane : 32'h100 << lane;
    wait_until(job.start + (words + 2) * lane_period[lane] + 1500.0);
    clear_error(wanted, $sformatf("ERROR after %0d words on lane %0d alone", words, lane));
  endtask

  // The lane side judges a full buffer from the read pointer after its crossing, so the
  // fills are repeated with a 31-word fill between them to start from other pointer values.
  task automatic test_buffer_depth();
    int words [8] = '{32, 33, 31, 32, 33, 31, 32, 33};
    for (int lane = 0; lane < STRIPES; lane++)
      foreach (words[i]) fill_buffer(lane, words[i]);
  endtask

  task automatic test_lane_errors();
    real ppm [STRIPES] = '{200.0, -300.0, 40.0, 300.0};
    real skew [STRIPES] = '{-2.0, 1.0, 3.5, -3.5};
    real start;
    int lines;
    set_lanes(ppm, skew);
    start_up();
    load_case("errors_first", 0);
    configure(0);
    ahb_write(IRQ_ENABLE, 32'h0007_FFFF);
    ahb_write(CONTROL, 32'h1);
    error_episode(FAULT_NO_LINE_MARKER, 2, 1, 32'h0000_0400, "a dropped line marker on lane 2", "clean_edges", 0);
    error_episode(FAULT_STOP, 1, 1, 32'h0, "lane 1 stopped for three lines", "clean_fine", 1);
    error_episode(FAULT_VALID_GAP, 3, 2, 32'h0000_0800, "valid low inside a line of lane 3", "clean_mixed", 2);

    // field longer than FIELD_LINES, one row more on the lanes than in the field
    wait_checked(3, field_time(0));
    load_case("errors_long", 0);
    load_case("clean_ramp", 1);
    configure(0);
    #(1000.0);
    expect_disturbed(0, 4'b0, 0);
    sent_lines = slot_lines[0] + 1;
    send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
    sent_lines = 0;
    wait_until(start + 1.5 * line_period);
    configure(1);
    wait_until(schedule_time + (BLANK_LINES - 1) * line_period);
    clear_error(OVERRUN_BIT, "ERROR after a field longer than FIELD_LINES");
    expect_field(1);
    send_field(1, BLANK_LINES, FAULT_NONE, 0, 0, start);
    wait_until(start + line_period);
    end_disturbed(lines);
    wait_checked(4, field_time(1) + (start - $realtime));

    // field start inside the flush of the field before
    load_case("errors_first", 0);
    configure(0);
    expect_disturbed(0, 4'b0, 0);
    send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
    send_field(0, 1, FAULT_NONE, 0, 0, start);
    wait_until(schedule_time + (BLANK_LINES - 1) * line_period);
    clear_error(OVERRUN_BIT, "ERROR after a field that started one line after the field before");
    expect_field(0);
    send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
    wait_until(start + line_period);
    end_disturbed(lines);
    wait_checked(5, field_time(0) + (start - $realtime));
    #(3000.0);
    ahb_check(ERROR, 32'h0, "ERROR after the last field");

    // buffer depth, one lane at a time
    test_buffer_depth();

    // field start of one lane far outside the skew window
    error_episode(FAULT_LATE, 3, 0, 32'h0, "lane 3 late by twenty words", "clean_steps", 5);
  endtask

  // CUT FIELDS
  // Each episode sends a 7-line disturbed field with a fault inside it, checks ERROR, and then
  // checks a clean field. The bus monitor judges the disturbed field against its model.

  task automatic cut_setup();
    real ppm [STRIPES] = '{-100.0, 150.0, -250.0, 60.0};
    real skew [STRIPES] = '{0.0, 2.0, -1.5, 1.0};
    set_lanes(ppm, skew);
    start_up();
    ahb_write(CONTROL, 32'h1);
  endtask

  task automatic open_episode(input string disturbed, input string clean, input int number);
    wait_checked(number, field_time(0));
    load_case(disturbed, 0);
    load_case(clean, 1);
    configure(0);
    for (int k = 0; k < STRIPES; k++) fault_seen[k] = 0.0;
  endtask

  // ERROR must hold every required bit, no bit outside the allowed ones, and at least one bit.
  task automatic close_episode(input string what, input logic [31:0] required, input logic [31:0] allowed,
                               input int lines_wanted, input int number);
    real start;
    logic [31:0] seen;
    int lines;
    string ending;
    wait_until(schedule_time + (BLANK_LINES - 1) * line_period);
    ahb_read(ERROR, seen);
    if ((seen & ~allowed) != 0 || (seen & required) != required || seen == 0)
      fail($sformatf("ERROR 0x%05h after %s, 0x%05h required within 0x%05h", seen, what, required, allowed));
    ahb_write(ERROR, 32'hFFFF_FFFF);
    ahb_check(ERROR, 32'h0, {"ERROR after ", what, ", after clearing"});
    for (int k = 0; k < STRIPES; k++) begin
      fast_from[k] = 0.0;
      gap_time[k] = 0.0;
    end

    expect_field(1);
    send_field(1, BLANK_LINES, FAULT_NONE, 0, 0, start);
    wait_until(start + line_period);
    end_disturbed(lines);
    if (lines < slot_lines[0]) ending = "field ended early";
    else ending = "field whole";
    $display("EPISODE %s %0d: %s; bus: %0d of %0d lines, %s; ERROR 0x%05h", test_name, number, what, lines,
             slot_lines[0], ending, seen);
    if (lines_wanted >= 0 && lines != lines_wanted)
      fail($sformatf("%s: %0d lines sent, %0d expected", what, lines, lines_wanted));
    wait_checked(number + 1, field_time(1) + (start - $realtime));
    #(1000.0);
    ahb_check(ERROR, 32'h0, {"ERROR after the field that followed ", what});
  endtask

  function automatic real last_capture(input int slot, input int line);
    real latest;
    latest = 0.0;
    for (int k = 0; k < STRIPES; k++) begin
      if (capture_time[slot][k][line] == 0.0) return 0.0;
      if (capture_time[slot][k][line] > latest) latest = capture_time[slot][k][line];
    end
    return latest;
  endfunction

  // Bus line index starts as many core cycles after the last lane's word 0 of its input line
  // as the line before did, give or take the cycle that the line_ready synchronizer adds.
  task automatic predict_line(input int slot, input int index, output real moment);
    real deadline;
    moment = 0.0;
    deadline = $realtime + 4.0 * line_period;
    while (!(field_active && active.disturbed && line_index >= index - 1)
           || last_capture(slot, index + STAGES + 1) == 0.0) begin
      if ($realtime > deadline) begin
        fail($sformatf("field %s: bus line %0d never came, no fault placed", slot_name[slot], index - 1));
        return;
      end
      #(1.0);
    end
    moment = last_capture(slot, index + STAGES + 1) + line_start[index - 1] - last_capture(slot, index + STAGES);
  endtask

  typedef enum {PLACE_RESET, PLACE_MARKER, PLACE_OVERFLOW, PLACE_UNDERFLOW} place_t;

  // A fault on one lane, aimed to be found just before column 0 of bus line CUT_LINE (spot 0),
  // in its middle (1) or at its last column (2). Found means reaching the deskew. Leads from the
  // placed event to that cycle:
  //   lane reset   4.5 cycles, the fourth core edge after the fall and one more
  //   marker       7 cycles, the wait for a lane edge, the edge that takes valid low and the crossing
  //   overflow     9 cycles, the lane clock at eight times its rate fills the buffer within 7
  //   underflow    by word, the lane clock stalls after word n - 1 and the read of word n fails
  //                2n - 5 cycles after column 0 would leave, so the last column is out of reach.
  //                The placed column is that of the stall.
  task automatic placed_episode(input place_t kind, input int lane, input int spot, input string disturbed,
                                input string clean, input int number);
    string spots [3] = '{"just before column 0", "in the middle", "at the last column"};
    string what;
    int target;
    real start;
    real moment;
    real placed;
    logic [31:0] wanted;
    target = spot == 0 ? -12 : spot == 1 ? COLUMNS / 2 : COLUMNS - 1;
    case (kind)
      PLACE_RESET: begin
        if (spot == 0) target = -4;
        wanted = 32'h1000 << lane;
        what = $sformatf("lane %0d reset", lane);
      end
      PLACE_MARKER: begin
        wanted = 32'h100 << lane;
        what = $sformatf("lane %0d valid low for one word", lane);
      end
      PLACE_OVERFLOW: begin
        wanted = 32'h1 << lane;
        what = $sformatf("lane %0d clock at eight times its rate", lane);
      end
      default: begin
        stop_word = spot == 0 ? 1 : spot == 1 ? 122 : WORDS - 1;
        target = 2 * stop_word - 5;
        wanted = 32'h10 << lane;
        what = $sformatf("lane %0d clock stalled after word %0d of input line %0d", lane, stop_word - 1, CUT_INPUT);
      end
    endcase

    open_episode(disturbed, clean, number);
    expect_disturbed(0, spot == 0 ? 4'b0 : 4'b1 << lane, target - EXCUSED_COLUMNS);
    send_field(0, BLANK_LINES, kind == PLACE_UNDERFLOW ? FAULT_CLOCK_STOP : FAULT_NONE, lane, CUT_INPUT, start);
    wait_until(start + 1.5 * line_period);
    configure(1);

    predict_line(0, CUT_LINE, moment);
    placed = 0.0;
    if (moment != 0.0) begin
      case (kind)
        PLACE_RESET: begin
          wait_until(moment + (target - 4.5) * core_period);
          placed = $realtime;
          pulse_lane_reset(lane);
        end
        PLACE_MARKER: begin
          gap_time[lane] = moment + (target - 7.0) * core_period;
          wait_until(moment + (target + 8.0) * core_period);
          placed = fault_seen[lane];
        end
        PLACE_OVERFLOW: begin
          fast_from[lane] = moment + (target - 9.0) * core_period;
          placed = fast_from[lane];
        end
        default: begin
          wait_until(moment + (target + 8.0) * core_period);
          placed = fault_seen[lane];
        end
      endcase
    end
    what = $sformatf("%s, aimed %s of bus line %0d (column %0d), placed at column %0.1f", what, spots[spot], CUT_LINE,
                     target, (placed - moment) / core_period);
    close_episode(what, wanted, wanted, spot == 0 ? CUT_LINE : CUT_LINE + 1, number);
  endtask

  // cut_last ends with input line CUT_INPUT, so a lane reset found at the last column of bus line
  // CUT_LINE falls in the read of the field's last line. The read has ended when the reset is found,
  // but the cut window runs to the release of the first flush line, so the field still ends there.
  task automatic test_cut_last_read();
    cut_setup();
    placed_episode(PLACE_RESET, 0, 2, "cut_last", "clean_ramp", 0);
    placed_episode(PLACE_RESET, 2, 2, "cut_last", "clean_edges", 1);
  endtask

  task automatic test_placed(input place_t kind, input int other);
    string disturbed [3] = '{"cut_mixed", "cut_checker", "cut_far"};
    string clean [5] = '{"clean_ramp", "clean_edges", "clean_mixed", "clean_steps", "clean_fine"};
    int lanes [2];
    int number;
    lanes[0] = 0;
    lanes[1] = other;
    cut_setup();
    number = 0;
    foreach (lanes[i]) begin
      for (int spot = 0; spot < 3; spot++) begin
        placed_episode(kind, lanes[i], spot, disturbed[number % 3], clean[number % 5], number);
        number++;
      end
    end
  endtask

  // The late lane holds back a line start, so the other lanes' buffers fill while they wait.
  task automatic skew_episode(input real words, input int late, input string disturbed, input string clean,
                              input int number);
    logic [STRIPES-1:0] early;
    real start;
    real lowest;
    real first;
    real last;
    early = ~(4'b1 << late);
    open_episode(disturbed, clean, number);
    expect_disturbed(0, early, 0);

    // Line starts wait for a lane edge, so one word more than asked keeps the spread at or above it.
    lowest = lane_skew[0];
    for (int k = 1; k < STRIPES; k++) if (lane_skew[k] < lowest) lowest = lane_skew[k];
    step_words = words + 1.0 - (lane_skew[late] - lowest);
    send_field(0, BLANK_LINES, FAULT_SKEW_STEP, late, CUT_INPUT, start);
    wait_until(start + 1.5 * line_period);
    configure(1);

    wait_until(schedule_time);
    first = 1.0e12;
    last = 0.0;
    for (int k = 0; k < STRIPES; k++) begin
      if (capture_time[0][k][CUT_INPUT] < first) first = capture_time[0][k][CUT_INPUT];
      if (capture_time[0][k][CUT_INPUT] > last) last = capture_time[0][k][CUT_INPUT];
    end
    if ((last - first) / NOMINAL_LANE_NS < words)
      fail($sformatf("input line %0d started with %0.2f words of skew, %0.1f wanted", CUT_INPUT,
                     (last - first) / NOMINAL_LANE_NS, words));
    close_episode($sformatf("lane %0d late from input line %0d on, %0.2f words of skew", late, CUT_INPUT,
                            (last - first) / NOMINAL_LANE_NS), 32'h0, {28'h0, early}, -1, number);
  endtask

  task automatic stop_episode(input int lane, input string disturbed, input string clean, input int number);
    real start;
    open_episode(disturbed, clean, number);
    expect_disturbed(0, 4'b1 << lane, 0);
    stop_word = WORDS / 2;
    send_field(0, BLANK_LINES, FAULT_STOP_WORD, lane, CUT_INPUT, start);
    wait_until(start + 1.5 * line_period);
    configure(1);
    close_episode($sformatf("lane %0d stopped after word %0d of input line %0d, valid low to the end of the field", lane,
                            stop_word - 1, CUT_INPUT), 32'h100 << lane, 32'h100 << lane, -1, number);
  endtask

  task automatic test_cut_skew();
    cut_setup();
    skew_episode(12.0, 3, "cut_mixed", "clean_ramp", 0);
    skew_episode(16.0, 1, "cut_checker", "clean_edges", 1);
    skew_episode(24.0, 0, "cut_far", "clean_mixed", 2);
    stop_episode(2, "cut_mixed", "clean_steps", 3);
  endtask

  task automatic test_cut_overrun();
    real start;
    real second;
    cut_setup();

    // a row after the last, one line period late, so that it comes during the flush lines
    open_episode("cut_long", "clean_fine", 0);
    expect_disturbed(0, 4'b0, 0);
    late_line = slot_lines[0];
    sent_lines = slot_lines[0] + 1;
    send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
    late_line = -1;
    sent_lines = 0;
    wait_until(start + 1.5 * line_period);
    configure(1);
    close_episode($sformatf("row %0d of a %0d-line field sent one line period late", slot_lines[0], slot_lines[0]),
                  OVERRUN_BIT, OVERRUN_BIT, slot_lines[0], 0);

    // the next field starts in place of input line CUT_INPUT
    open_episode("cut_mixed", "clean_edges", 1);
    expect_disturbed(0, 4'b0, 0);
    sent_lines = CUT_INPUT;
    send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
    sent_lines = 2;
    send_field(0, 0, FAULT_NONE, 0, 0, second);
    sent_lines = 0;
    wait_until(start + 1.5 * line_period);
    configure(1);
    close_episode($sformatf("field start in place of input line %0d of a %0d-line field", CUT_INPUT, slot_lines[0]),
                  OVERRUN_BIT, OVERRUN_BIT, -1, 1);
  endtask

  // RESETS AT MINIMUM LENGTH

  localparam int HANDSHAKE_FABRIC_STEPS = 27;   // 40 core and 8 fabric cycles, rounded up
  localparam int HANDSHAKE_CORE_STEPS = 64;
  localparam logic [31:0] DECOY_THRESHOLD = 32'h02BC_0064;
  localparam logic [31:0] ALL_ERRORS = 32'h0007_FFFF;
  localparam logic [31:0] LANE_RESET_BITS = 32'h0000_F000;

  int run_seed;
  int completed;                    // fields completed since the last core reset
  int clean_turn;
  bit disturbed_open;               // a disturbed field waits for end_disturbed
  real fabric_rise;
  bit rest_check = 1'b0;            // the runs of this section only
  bit bus_rest;                     // col_* must rest until the first line of a field
  real core_reset_time;
  real last_line_start;
  int lines_seen;                   // output lines since the last col_field

  // Every clean case has thresholds of its own, so a copy of the settings that is lost or
  // stale changes the field.
  string clean_names [4] = '{"clean_edges", "clean_mixed", "clean_steps", "clean_fine"};

  function automatic real copy_lag();
    return 40.0 * core_period + 8.0 * ahb_period;
  endfunction

  always @(posedge ahb_hclk) fabric_rise = $realtime;

  always @(negedge core_clk)
    if (col_valid === 1'b1 && col_line === 1'b1) begin
      if (col_field === 1'b1) lines_seen = 0;
      lines_seen++;
      last_line_start = $realtime;
    end

  // Core reset on the bus
  always @(negedge core_rst_n) begin
    if (monitors_on && rest_check) begin
      bus_rest = 1'b1;
      core_reset_time = $realtime;
      #(0.1);
      if ({col_valid, col_line, col_field, col_data} !== '0) begin
        fail($sformatf("col_* not cleared as core_rst_n falls: valid %b line %b field %b data 0x%010h", col_valid,
                       col_line, col_field, col_data));
        bus_rest = 1'b0;
      end
    end
  end

  always @(negedge core_clk) begin
    if (monitors_on && bus_rest) begin
      if (core_rst_n === 1'b1 && col_valid === 1'b1 && col_line === 1'b1 && col_field === 1'b1) begin
        bus_rest = 1'b0;
      end else if ({col_valid, col_line, col_field} !== '0 || (core_rst_n !== 1'b1 && col_data !== '0)) begin
        fail($sformatf("col_* not at rest %0.1f ns after a core reset fell: valid %b line %b field %b data 0x%010h",
                       $realtime - core_reset_time, col_valid, col_line, col_field, col_data));
        bus_rest = 1'b0;
      end
    end
  end

  // Start-up

  // Every clock runs through the minimum reset lengths from Verilator's random initial state.
  // Lane rates, skews and phases come from the run's seed.
  task automatic minimum_start_up();
    real ppm [STRIPES];
    real skew [STRIPES];
    logic [31:0] data;
    if (!$value$plusargs("verilator+seed+%d", run_seed)) run_seed = 1;
    data = $urandom(run_seed);
    for (int k = 0; k < STRIPES; k++) begin
      ppm[k] = real'($urandom_range(600)) - 300.0;
      skew[k] = (real'($urandom_range(70)) - 35.0) / 10.0;
    end
    set_lanes(ppm, skew);
    for (int k = 0; k < STRIPES; k++) lane_phase[k] = real'($urandom_range(999)) / 1000.0 * lane_period[k];
    note($sformatf("seed %0d, lanes at %0.0f %0.0f %0.0f %0.0f ppm, skew %0.1f %0.1f %0.1f %0.1f words", run_seed,
                   ppm[0], ppm[1], ppm[2], ppm[3], skew[0], skew[1], skew[2], skew[3]));

    fields_checked = 0;
    last_output_time = 0.0;
    worst_latency_ns = 0.0;
    widest_skew = 0.0;
    narrowest_skew = 1.0e9;
    lowest_rate = 1.0e9;
    schedule_time = 0.0;
    sent_lines = 0;
    in_line = 1'b0;
    field_active = 1'b0;
    pending = 1'b0;
    disturbed_declared = 0;
    disturbed_ended = 0;
    disturbed_open = 1'b0;
    monitors_on = 1'b0;
    bus_rest = 1'b0;
    rest_check = 1'b1;
    completed = 0;
    clean_turn = 0;
    ahb_period = 20.0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    ahb_hready = 1'b1;
    ahb_haddr = '0;
    ahb_hwdata = '0;
    ahb_idle();
    for (int k = 0; k < STRIPES; k++) begin
      lane_rst_n[k] = 1'b0;
      lane_valid[k] = 1'b0;
      lane_line[k] = 1'b0;
      lane_field[k] = 1'b0;
      lane_data[k] = '0;
    end
    clocks_on = 1'b1;

    // The fabric reset ends first, so the core's release sets CORE_RESET.
    fork
      begin
        #(RESET_NS);
        core_rst_n = 1'b1;
        for (int k = 0; k < STRIPES; k++) lane_rst_n[k] = 1'b1;
      end
      begin
        @(posedge ahb_hclk);
        repeat (FABRIC_RESET_CYCLES) @(posedge ahb_hclk);
        #(AHB_DELAY_NS);
        ahb_hresetn = 1'b1;
      end
    join
    monitors_on = 1'b1;
    #(copy_lag() + 200.0);

    ahb_check(CONTROL, 32'h0, "CONTROL after the power-up");
    ahb_check(THRESHOLD, 32'h0190_0190, "THRESHOLD after the power-up");
    ahb_check(FIELD_LINES, 32'd1080, "FIELD_LINES after the power-up");
    ahb_check(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the power-up");
    ahb_check(STATUS, 32'h0, "STATUS after the power-up");
    ahb_check(FIELD_COUNT, 32'h0, "FIELD_COUNT after the power-up");
    check_irq(1'b0, "ahb_irq after the power-up");
    clear_error(CORE_RESET_BIT, "ERROR after the power-up");
  endtask

  // Reset pulses

  task automatic minimum_core_reset();
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic minimum_lane_reset(input int k);
    lane_rst_n[k] = 1'b0;
    #(LANE_RESET_NS);
    lane_rst_n[k] = 1'b1;
  endtask

  // The bus asserts and releases the fabric reset just after a rising edge of ahb_hclk.
  task automatic minimum_fabric_reset();
    ahb_hresetn = 1'b0;
    ahb_idle();
    repeat (FABRIC_RESET_CYCLES) @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_hresetn = 1'b1;
  endtask

  // Core and lane resets fall together. The fabric reset starts with them or two cycles later, so
  // that it ends before the core's or with it. Called just after a rising edge of ahb_hclk.
  task automatic minimum_all_resets(input bit fabric_late);
    core_rst_n = 1'b0;
    for (int k = 0; k < STRIPES; k++) lane_rst_n[k] = 1'b0;
    if (fabric_late) begin
      repeat (2) @(posedge ahb_hclk);
      #(AHB_DELAY_NS);
    end
    fork
      minimum_fabric_reset();
      begin
        #(RESET_NS - (fabric_late ? 2.0 * ahb_period : 0.0));
        core_rst_n = 1'b1;
        for (int k = 0; k < STRIPES; k++) lane_rst_n[k] = 1'b1;
      end
    join
  endtask

  // Fabric access after a reset

  // Moves to the first fabric cycle after now. Returns 0 when the next edge is too close for a
  // release to meet recovery, since the edge counts may then start one edge later.
  task automatic first_fabric_cycle(output bit clear_edges);
    clear_edges = fabric_rise + ahb_period - $realtime > 2.0;
    if (fabric_rise + ahb_period - $realtime < 1.0) begin
      @(posedge ahb_hclk);
      #(AHB_DELAY_NS);
    end
  endtask

  // A clear of CORE_RESET presented in the first fabric cycle after the core reset lands on the
  // second edge, where the reset event still wins.
  task automatic clear_core_reset_now();
    ahb_address(ERROR, 1'b1, 3'd2);
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_idle();
    ahb_hwdata = CORE_RESET_BIT;
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
  endtask

  // Reads ERROR, allowing the bits of the mask either way, then clears it.
  task automatic check_error(input logic [31:0] wanted, input logic [31:0] either, input string what);
    logic [31:0] data;
    ahb_read(ERROR, data);
    if ((data & ~either) !== wanted)
      fail($sformatf("ERROR after %s: read 0x%05h, expected 0x%05h (bits 0x%05h free)", what, data, wanted, either));
    check_irq(data != 0, {"ahb_irq after ", what});
    ahb_write(ERROR, 32'hFFFF_FFFF);
    ahb_check(ERROR, 32'h0, {"ERROR after ", what, ", after clearing"});
    check_irq(1'b0, {"ahb_irq after ", what, ", after clearing"});
  endtask

  task automatic check_count(input string what, input logic [31:0] status = 32'h0);
    ahb_check(FIELD_COUNT, completed, {"FIELD_COUNT after ", what});
    ahb_check(STATUS, status, {"STATUS after ", what});
  endtask

  task automatic check_reset_values(input logic [31:0] threshold, input string what);
    ahb_check(THRESHOLD, threshold, {"THRESHOLD after ", what});
    ahb_check(CONTROL, 32'h0, {"CONTROL after ", what});
    ahb_check(FIELD_LINES, 32'd1080, {"FIELD_LINES after ", what});
    ahb_check(IRQ_ENABLE, 32'h0, {"IRQ_ENABLE after ", what});
    check_irq(1'b0, {"ahb_irq after ", what});
  endtask

  // Writes what the fabric reset cleared. The thresholds were written already.
  task automatic restore_settings(input int slot);
    ahb_write(FIELD_LINES, slot_lines[slot]);
    ahb_write(IRQ_ENABLE, ALL_ERRORS);
    ahb_write(CONTROL, 32'h1);
  endtask

  // Clean fields

  task automatic next_clean(output int slot);
    clean_turn++;
    slot = clean_turn % 2;
    load_case(clean_names[clean_turn % 4], slot);
  endtask

  // Sends a clean field after the others and waits until it has been checked.
  task automatic clean_field(input int slot, input string what);
    real start;
    int target;
    int lines;
    target = fields_checked + 1;
    expect_field(slot);
    send_field(slot, BLANK_LINES, FAULT_NONE, 0, 0, start);
    if (disturbed_open) begin
      wait_until(start + line_period);
      end_disturbed(lines);
      disturbed_open = 1'b0;
    end
    wait_checked(target, field_time(slot) + (start - $realtime));
    completed++;
    #(copy_lag() + 200.0);
    check_count({"the clean field after ", what});
    ahb_check(ERROR, 32'h0, {"ERROR after the clean field after ", what});
  endtask

  task automatic reset_minimum_setup();
    int slot;
    minimum_start_up();
    next_clean(slot);
    ahb_write(THRESHOLD, slot_threshold[slot]);
    restore_settings(slot);
    clean_field(slot, "the power-up");
  endtask

  // Settings handshake

  // The core reset steps over the core cycles after a settings write. On even steps the write
  // carries the next field's thresholds and the first access after the reset clears CORE_RESET,
  // on odd steps it carries a decoy and the first access writes the thresholds.
  task automatic settings_core_step(input int step);
    int slot;
    bit clear_edges;
    string what;
    what = $sformatf("a core reset %0d core cycles after a settings write", step);
    next_clean(slot);
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_write(THRESHOLD, step % 2 == 0 ? slot_threshold[slot] : DECOY_THRESHOLD);
    #((step + real'($urandom_range(98) + 1) / 100.0) * core_period - AHB_DELAY_NS);
    minimum_core_reset();
    first_fabric_cycle(clear_edges);
    if (step % 2 == 0 && clear_edges) begin
      clear_core_reset_now();
    end else begin
      ahb_write_read_now(THRESHOLD, slot_threshold[slot], slot_threshold[slot], {"THRESHOLD just after ", what});
    end
    completed = 0;
    #(copy_lag() + 200.0);
    ahb_check(THRESHOLD, slot_threshold[slot], {"THRESHOLD after ", what});
    check_count(what);
    check_error(CORE_RESET_BIT, 32'h0, what);
    clean_field(slot, what);
  endtask

  // All resets together after a settings write, in fabric cycles
  task automatic settings_all_step(input int step);
    int slot;
    string what;
    what = $sformatf("all resets %0d fabric cycles after a settings write", step);
    next_clean(slot);
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    ahb_write(THRESHOLD, DECOY_THRESHOLD);
    repeat (step) @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    fork
      minimum_all_resets(step % 2 == 1);
      begin
        @(posedge ahb_hresetn);
        ahb_write_read_now(THRESHOLD, slot_threshold[slot], slot_threshold[slot], {"THRESHOLD just after ", what});
      end
    join
    completed = 0;
    #(copy_lag() + 200.0);
    check_reset_values(slot_threshold[slot], what);
    check_count(what);
    restore_settings(slot);
    check_error(CORE_RESET_BIT, 32'h0, what);
    clean_field(slot, what);
  endtask

  // The fabric reset steps over the fabric cycles after a decoy write in the middle of a
  // checked field. That field must end as it began, and the next one takes the thresholds
  // written in the first cycle after the reset.
  task automatic settings_fabric_steps();
    int slot;
    int next_slot;
    int target;
    real start;
    string what;
    next_clean(slot);
    ahb_write(THRESHOLD, slot_threshold[slot]);
    #(copy_lag());
    expect_field(slot);
    target = fields_checked + 1;
    send_field(slot, BLANK_LINES, FAULT_NONE, 0, 0, start);
    for (int step = 0; step < HANDSHAKE_FABRIC_STEPS; step++) begin
      what = $sformatf("a fabric reset %0d fabric cycles after a settings write", step);
      wait_until(start + 1.5 * line_period);
      next_clean(next_slot);
      @(posedge ahb_hclk);
      #(AHB_DELAY_NS);
      ahb_write(THRESHOLD, DECOY_THRESHOLD);
      repeat (step) @(posedge ahb_hclk);
      #(AHB_DELAY_NS);
      minimum_fabric_reset();
      ahb_write_read_now(THRESHOLD, slot_threshold[next_slot], slot_threshold[next_slot],
                         {"THRESHOLD just after ", what});
      ahb_check(ERROR, 32'h0, {"ERROR after ", what});
      check_reset_values(slot_threshold[next_slot], what);
      #(copy_lag());
      check_count(what, 32'h1);
      restore_settings(next_slot);
      wait_checked(target, field_time(slot) + (start - $realtime));
      completed++;
      #(copy_lag() + 200.0);
      check_count({"the field across ", what});
      ahb_check(ERROR, 32'h0, {"ERROR after the field across ", what});
      slot = next_slot;
      expect_field(slot);
      target = fields_checked + 1;
      send_field(slot, BLANK_LINES, FAULT_NONE, 0, 0, start);
    end
    wait_checked(target, field_time(slot) + (start - $realtime));
    completed++;
  endtask

  task automatic test_reset_cycles_settings();
    reset_minimum_setup();
    settings_fabric_steps();
    for (int step = 0; step < HANDSHAKE_CORE_STEPS; step++) settings_core_step(step);
    for (int step = 0; step < HANDSHAKE_FABRIC_STEPS; step++) settings_all_step(step);
  endtask

  // Report handshake

  // Decoy or thresholds before the reset, then the thresholds or a clear of CORE_RESET in the
  // first fabric cycle after it.
  task automatic access_after_core_reset(input int slot, input bit clear, input string what);
    bit clear_edges;
    first_fabric_cycle(clear_edges);
    if (clear && clear_edges) clear_core_reset_now();
    else ahb_write_read_now(THRESHOLD, slot_threshold[slot], slot_threshold[slot], {"THRESHOLD just after ", what});
  endtask

  // A lane reset between fields raises LANE_RESET, and the core reset follows it by the step in
  // core cycles. The core reset clears an event still on its way to ERROR, which takes at most
  // the copy lag, so LANE_RESET is free up to then and must be reported after it. The steps that
  // lost it are counted for the record.
  int report_steps_lost = 0;
  int report_first_lost = -1;
  int report_last_lost = -1;

  task automatic report_core_step(input int step);
    int slot;
    int lane;
    logic [31:0] lane_bit;
    logic [31:0] lag_free;
    logic [31:0] data;
    string what;
    lane = step % STRIPES;
    lane_bit = 32'h1000 << lane;
    what = $sformatf("a core reset %0d core cycles after a lane %0d reset", step, lane);
    next_clean(slot);
    ahb_write(THRESHOLD, step % 2 == 0 ? slot_threshold[slot] : DECOY_THRESHOLD);
    #(real'($urandom_range(999)) / 1000.0 * core_period);
    fork
      minimum_lane_reset(lane);
      begin
        #((step + real'($urandom_range(98) + 1) / 100.0) * core_period);
        minimum_core_reset();
        access_after_core_reset(slot, step % 2 == 0, what);
      end
    join
    completed = 0;
    #(copy_lag() + 200.0);
    ahb_check(THRESHOLD, slot_threshold[slot], {"THRESHOLD after ", what});
    check_count(what);
    lag_free = step * core_period < copy_lag() ? lane_bit : 32'h0;
    ahb_read(ERROR, data);
    if ((data & lane_bit) == 0) begin
      report_steps_lost++;
      if (report_first_lost < 0) report_first_lost = step;
      report_last_lost = step;
    end
    check_error(CORE_RESET_BIT | (lane_bit & ~lag_free), lag_free, what);
    clean_field(slot, what);
  endtask

  // The fabric reset follows a lane reset by the step in fabric cycles, so LANE_RESET may be
  // cleared by it or arrive after it. A second lane's reset must then be reported.
  task automatic report_fabric_step(input int step);
    int slot;
    int lane;
    int second;
    string what;
    lane = step % STRIPES;
    second = (lane + 1) % STRIPES;
    what = $sformatf("a fabric reset %0d fabric cycles after a lane %0d reset", step, lane);
    next_clean(slot);
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    fork
      minimum_lane_reset(lane);
      begin
        repeat (step) @(posedge ahb_hclk);
        #(AHB_DELAY_NS);
        minimum_fabric_reset();
        ahb_write_read_now(THRESHOLD, slot_threshold[slot], slot_threshold[slot], {"THRESHOLD just after ", what});
      end
    join
    #(copy_lag() + 200.0);
    check_reset_values(slot_threshold[slot], what);
    check_count(what);
    restore_settings(slot);
    check_error(32'h0, 32'h1000 << lane, what);
    minimum_lane_reset(second);
    #(copy_lag() + 200.0);
    check_error(32'h1000 << second, 32'h0, $sformatf("a lane %0d reset that followed %s", second, what));
    clean_field(slot, what);
  endtask

  task automatic test_reset_cycles_report();
    reset_minimum_setup();
    for (int step = 0; step < HANDSHAKE_CORE_STEPS; step++) report_core_step(step);
    $display("core reset after a lane reset: LANE_RESET lost at %0d of %0d steps (first %0d, last %0d)",
             report_steps_lost, HANDSHAKE_CORE_STEPS, report_first_lost, report_last_lost);
    for (int step = 0; step < HANDSHAKE_FABRIC_STEPS; step++) report_fabric_step(step);
  endtask

  // Field end

  task automatic wait_lines(input int count);
    while (lines_seen < count) @(negedge core_clk);
  endtask

  // FIELD_COUNT and STATUS change at about the start of a field's last line on the bus. The
  // output lines of a field are evenly spaced, so the last line's start is known from the first
  // two, and the steps run over the 64 core cycles that end 80 ns after it.
  task automatic field_end_step(input reset_t kind, input int step, input int slot, output int next_slot);
    real start;
    real first_line;
    real last_line;
    real moment;
    int target;
    string what;
    if (kind == RESET_CORE) what = $sformatf("a core reset %0d core cycles into the field end window", step);
    else what = $sformatf("a fabric reset %0d fabric cycles into the field end window", step);
    if (kind == RESET_CORE) begin
      expect_disturbed(slot, '0, 0);
      disturbed_open = 1'b1;
    end else begin
      expect_field(slot);
    end
    target = fields_checked + 1;
    send_field(slot, BLANK_LINES, FAULT_NONE, 0, 0, start);
    lines_seen = 0;
    wait_lines(1);
    first_line = last_line_start;
    wait_lines(2);
    last_line = last_line_start + (slot_lines[slot] - 2) * (last_line_start - first_line);
    next_clean(next_slot);

    if (kind == RESET_CORE) begin
      ahb_write(THRESHOLD, step % 2 == 0 ? slot_threshold[next_slot] : DECOY_THRESHOLD);
      moment = last_line + 80.0 - HANDSHAKE_CORE_STEPS * core_period + (step + real'($urandom_range(98) + 1) / 100.0) *
               core_period;
      wait_until(moment);
      minimum_core_reset();
      access_after_core_reset(next_slot, step % 2 == 0, what);
      if (lines_seen == slot_lines[slot] && (last_line_start - last_line > 1.0 || last_line - last_line_start > 1.0))
        fail($sformatf("bench: last line started at %0.3f ns, %0.3f ns expected", last_line_start, last_line));
      completed = 0;
      #(copy_lag() + 200.0);
      ahb_check(THRESHOLD, slot_threshold[next_slot], {"THRESHOLD after ", what});
      check_count(what);
      check_error(CORE_RESET_BIT, 32'h0, what);
      clean_field(next_slot, what);
    end else begin
      moment = last_line + 80.0 - HANDSHAKE_FABRIC_STEPS * ahb_period + (step - 1) * ahb_period;
      wait_until(moment);
      @(posedge ahb_hclk);
      #(AHB_DELAY_NS);
      minimum_fabric_reset();
      ahb_write_read_now(THRESHOLD, slot_threshold[next_slot], slot_threshold[next_slot],
                         {"THRESHOLD just after ", what});
      wait_checked(target, field_time(slot) + (start - $realtime));
      completed++;
      if (last_line_start - last_line > 1.0 || last_line - last_line_start > 1.0)
        fail($sformatf("bench: last line started at %0.3f ns, %0.3f ns expected", last_line_start, last_line));
      #(copy_lag() + 200.0);
      check_reset_values(slot_threshold[next_slot], what);
      check_count(what);
      restore_settings(next_slot);
      ahb_check(ERROR, 32'h0, {"ERROR after ", what});
    end
  endtask

  task automatic test_reset_cycles_field_end();
    int slot;
    reset_minimum_setup();
    next_clean(slot);
    ahb_write(THRESHOLD, slot_threshold[slot]);
    for (int step = 0; step < HANDSHAKE_FABRIC_STEPS; step++) field_end_step(RESET_FABRIC, step, slot, slot);
    for (int step = 0; step < HANDSHAKE_CORE_STEPS; step++) begin
      ahb_write(THRESHOLD, slot_threshold[slot]);
      #(copy_lag());
      field_end_step(RESET_CORE, step, slot, slot);
      next_clean(slot);
    end
  endtask

  // A lane reset may leave the rest of the line on the bus and S+1 flush lines to run, and STATUS
  // must be clear once they have ended. A failure tells how long FLUSHING lasted.
  task automatic check_drained(input real since, input string what);
    logic [31:0] status;
    ahb_read(STATUS, status);
    if (status != 32'h0) begin
      while (status != 32'h0 && $realtime < since + 20.0 * line_period) ahb_read(STATUS, status);
      fail($sformatf("STATUS not clear %0.0f ns after %s, clear at %0.0f ns", (STAGES + 2.5) * line_period, what,
                     $realtime - since));
    end
  endtask

  // Lane pointers

  // Lane edge that writes word 0 of line 0 or 1, from send_field's schedule. A lane that sends
  // back to back starts line 1 on the edge after the last word of line 0.
  function automatic real word_zero_edge(input int k, input real start, input int line);
    real first_edge;
    real line_edge;
    first_edge = next_rise(k, start + (lane_skew[k] + 4.0) * NOMINAL_LANE_NS);
    line_edge = next_rise(k, start + line * line_period + (lane_skew[k] + 4.0) * NOMINAL_LANE_NS);
    if (line > 0 && line_edge < first_edge + WORDS * lane_period[k] - 0.001) line_edge = first_edge + WORDS * lane_period[k];
    return line_edge + lane_period[k];
  endfunction

  // One reset near the write of word 0 of line 1 on the given lane, which is also about where the
  // read of line 0 ends and the read of line 1 begins. The offset is in lane cycles for lane and
  // all resets and in core cycles for the core reset.
  task automatic lane_step(input reset_t kind, input int lane, input real offset, input string what);
    int slot;
    int disturbed;
    real start;
    real moment;
    logic [31:0] wanted;
    next_clean(slot);
    disturbed = 1 - slot;
    load_case(clean_names[(clean_turn + 2) % 4], disturbed);
    ahb_write(THRESHOLD, slot_threshold[disturbed]);
    #(copy_lag());
    expect_disturbed(disturbed, kind == RESET_LANE ? 4'b1 << lane : 4'b0, 0);
    disturbed_open = 1'b1;
    sent_lines = 2;
    send_field(disturbed, BLANK_LINES, FAULT_NONE, 0, 0, start);
    sent_lines = 0;
    moment = word_zero_edge(lane, start, 1) + offset * (kind == RESET_CORE ? core_period : lane_period[lane]);
    wait_until(start + 0.5 * line_period);
    ahb_write(THRESHOLD, DECOY_THRESHOLD);
    wait_until(moment);

    case (kind)
      RESET_LANE: begin
        wanted = 32'h1000 << lane;
        minimum_lane_reset(lane);
        access_after_core_reset(slot, 1'b0, what);
      end
      RESET_CORE: begin
        wanted = CORE_RESET_BIT;
        completed = 0;
        minimum_core_reset();
        access_after_core_reset(slot, 1'b0, what);
      end
      default: begin
        wanted = CORE_RESET_BIT;
        completed = 0;
        fork
          begin
            core_rst_n = 1'b0;
            for (int k = 0; k < STRIPES; k++) lane_rst_n[k] = 1'b0;
            #(RESET_NS);
            core_rst_n = 1'b1;
            for (int k = 0; k < STRIPES; k++) lane_rst_n[k] = 1'b1;
          end
          begin
            @(posedge ahb_hclk);
            #(AHB_DELAY_NS);
            minimum_fabric_reset();
            ahb_write_read_now(THRESHOLD, slot_threshold[slot], slot_threshold[slot], {"THRESHOLD just after ", what});
          end
        join
      end
    endcase

    moment -= offset * (kind == RESET_CORE ? core_period : lane_period[lane]);
    if (capture_time[disturbed][lane][1] - moment > 0.01 || moment - capture_time[disturbed][lane][1] > 0.01)
      fail($sformatf("bench: word 0 of line 1 on lane %0d written at %0.3f ns, not at the step's edge", lane,
                     capture_time[disturbed][lane][1]));
    wait_until(schedule_time + (BLANK_LINES - 1) * line_period);
    if (kind == RESET_LANE) begin
      wait_until(moment + offset * lane_period[lane] + (STAGES + 2.5) * line_period);
      check_drained(moment + offset * lane_period[lane], what);
    end
    if (kind == RESET_ALL) begin
      check_reset_values(slot_threshold[slot], what);
      restore_settings(slot);
    end
    ahb_check(THRESHOLD, slot_threshold[slot], {"THRESHOLD after ", what});
    check_count(what);
    check_error(wanted, 32'h0, what);
    clean_field(slot, what);
  endtask

  task automatic test_reset_cycles_lane();
    real fraction;
    reset_minimum_setup();
    for (int step = -2; step < 22; step++) begin
      fraction = real'($urandom_range(98) + 1) / 100.0;
      lane_step(RESET_LANE, (step + 4) % STRIPES, step + fraction,
                $sformatf("a lane %0d reset %0d lane cycles after word 0", (step + 4) % STRIPES, step));
    end
    for (int step = -4; step < 40; step++) begin
      fraction = real'($urandom_range(98) + 1) / 100.0;
      lane_step(RESET_CORE, (step + 4) % STRIPES, step + fraction,
                $sformatf("a core reset %0d core cycles after word 0 on lane %0d", step, (step + 4) % STRIPES));
    end
    for (int step = -2; step < 6; step++) begin
      fraction = real'($urandom_range(98) + 1) / 100.0;
      lane_step(RESET_ALL, (step + 4) % STRIPES, step + fraction,
                $sformatf("all resets %0d lane cycles after word 0 on lane %0d", step, (step + 4) % STRIPES));
    end
  endtask

  // Minimum lengths from random points

  // A field runs under check, and the reset falls at a random point from its first word to the end
  // of its last line on the bus. A fabric reset leaves the field to end as it began.
  task automatic random_step(input reset_t kind, input int lane, input real into = -1.0);
    int slot;
    int next_slot;
    int target;
    real start;
    real moment;
    logic [31:0] wanted;
    logic [31:0] either;
    logic [31:0] count;
    string what;
    bit within_lines;
    next_clean(slot);
    ahb_write(THRESHOLD, slot_threshold[slot]);
    #(copy_lag());
    if (kind == RESET_FABRIC) begin
      expect_field(slot);
    end else begin
      expect_disturbed(slot, kind == RESET_LANE ? 4'b1 << lane : 4'b0, 0);
      disturbed_open = 1'b1;
    end
    target = fields_checked + 1;
    send_field(slot, BLANK_LINES, FAULT_NONE, 0, 0, start);
    next_clean(next_slot);
    moment = start + 0.05 * line_period + real'($urandom_range(1000)) / 1000.0 *
             (slot_lines[slot] + STAGES + 0.9) * line_period;
    // The fabric reset waits until the core has taken the field, since reset values that
    // arrive before the field start would stop it.
    if (kind == RESET_FABRIC && moment < start + 0.3 * line_period) moment += 0.3 * line_period;
    if (into >= 0.0) moment = start + into;
    within_lines = moment < start + (slot_lines[slot] - 1) * line_period;
    either = 32'h0;
    case (kind)
      RESET_LANE: what = $sformatf("a lane %0d reset %0.0f ns into a field", lane, moment - start);
      RESET_CORE: what = $sformatf("a core reset %0.0f ns into a field", moment - start);
      RESET_FABRIC: what = $sformatf("a fabric reset %0.0f ns into a field", moment - start);
      default: what = $sformatf("all resets %0.0f ns into a field", moment - start);
    endcase
    note(what);
    wait_until(moment);

    case (kind)
      RESET_LANE: begin
        wanted = 32'h1000 << lane;
        minimum_lane_reset(lane);
        access_after_core_reset(next_slot, 1'b0, what);
      end
      RESET_CORE: begin
        wanted = CORE_RESET_BIT;
        completed = 0;
        minimum_core_reset();
        access_after_core_reset(next_slot, 1'b1, what);
        ahb_write(THRESHOLD, slot_threshold[next_slot]);
      end
      RESET_FABRIC: begin
        wanted = 32'h0;
        @(posedge ahb_hclk);
        #(AHB_DELAY_NS);
        minimum_fabric_reset();
        ahb_write_read_now(THRESHOLD, slot_threshold[next_slot], slot_threshold[next_slot],
                           {"THRESHOLD just after ", what});
        check_reset_values(slot_threshold[next_slot], what);
        restore_settings(next_slot);
      end
      default: begin
        wanted = CORE_RESET_BIT;
        completed = 0;
        fork
          begin
            core_rst_n = 1'b0;
            for (int k = 0; k < STRIPES; k++) lane_rst_n[k] = 1'b0;
            #(RESET_NS);
            core_rst_n = 1'b1;
            for (int k = 0; k < STRIPES; k++) lane_rst_n[k] = 1'b1;
          end
          begin
            @(posedge ahb_hclk);
            #(AHB_DELAY_NS);
            minimum_fabric_reset();
            ahb_write_read_now(THRESHOLD, slot_threshold[next_slot], slot_threshold[next_slot],
                               {"THRESHOLD just after ", what});
          end
        join
        check_reset_values(slot_threshold[next_slot], what);
        restore_settings(next_slot);
      end
    endcase

    if (kind == RESET_FABRIC) begin
      wait_checked(target, field_time(slot) + (start - $realtime));
      completed++;
    end else if (kind == RESET_LANE) begin
      wait_until(start + (slot_lines[slot] + STAGES + 1.5) * line_period);
      wait_until(moment + (STAGES + 2.5) * line_period);
      check_drained(moment, what);
    end else begin
      wait_until(schedule_time + (BLANK_LINES - 1) * line_period);
    end
    // A lane reset after the read of the last line leaves the field's flush lines to run.
    if (kind == RESET_LANE && !within_lines) begin
      ahb_read(FIELD_COUNT, count);
      if (count == completed + 1) completed++;
    end
    #(copy_lag());
    check_count(what);
    ahb_check(THRESHOLD, slot_threshold[next_slot], {"THRESHOLD after ", what});
    if (wanted != 0) check_error(wanted, either, what);
    else ahb_check(ERROR, 32'h0, {"ERROR after ", what});
    clean_field(next_slot, what);
  endtask

  // The core reset ends shortly before a field's first word, when the copy of the settings may
  // not have arrived. The field is then either taken with the thresholds written before the reset
  // or dropped whole.
  task automatic early_field_step(input real lead);
    int slot;
    int lines;
    real start;
    real first_word;
    string what;
    what = $sformatf("a core reset that ends %0.0f ns before a field", lead);
    next_clean(slot);
    ahb_write(THRESHOLD, slot_threshold[slot]);
    #(copy_lag());
    expect_disturbed(slot, '0, 0);
    schedule_time = $realtime;
    send_field(slot, BLANK_LINES, FAULT_NONE, 0, 0, start);
    first_word = word_zero_edge(0, start, 0);
    for (int k = 1; k < STRIPES; k++) if (word_zero_edge(k, start, 0) < first_word) first_word = word_zero_edge(k, start, 0);
    wait_until(first_word - lead - RESET_NS);
    completed = 0;
    minimum_core_reset();
    wait_until(start + (slot_lines[slot] + STAGES + 3) * line_period);
    end_disturbed(lines);
    if (lines == slot_lines[slot]) completed = 1;
    else if (lines != 0) fail($sformatf("%0d of %0d lines sent after %s", lines, slot_lines[slot], what));
    check_count(what);
    check_error(CORE_RESET_BIT, 32'h0, what);
    clean_field(slot, what);
  endtask

  // After a fabric reset the core takes no field until ENABLE is set again.
  task automatic disabled_step();
    int slot;
    int lines;
    real start;
    string what;
    what = "a fabric reset with ENABLE left clear";
    next_clean(slot);
    @(posedge ahb_hclk);
    #(AHB_DELAY_NS);
    minimum_fabric_reset();
    ahb_write(THRESHOLD, slot_threshold[slot]);
    ahb_write(FIELD_LINES, slot_lines[slot]);
    ahb_write(IRQ_ENABLE, ALL_ERRORS);
    #(copy_lag());
    lines = lines_seen;
    send_field(slot, BLANK_LINES, FAULT_NONE, 0, 0, start);
    wait_until(schedule_time + (STAGES + 1) * line_period);
    if (lines_seen != lines) fail($sformatf("%0d lines on the bus after %s", lines_seen - lines, what));
    check_count(what);
    ahb_check(ERROR, 32'h0, {"ERROR after ", what});
    ahb_write(CONTROL, 32'h1);
    clean_field(slot, what);
  endtask

  // A lane reset that starts inside a core reset and ends after it does not lie inside it, but
  // it was not asserted while the core was out of reset either, so LANE_RESET is left free. It
  // starts no buffer flush, so the core reset's minimum applies to it.
  task automatic overlap_step(input int lane);
    int slot;
    string what;
    what = $sformatf("a lane %0d reset that outlasts a core reset by 50 ns", lane);
    next_clean(slot);
    ahb_write(THRESHOLD, slot_threshold[slot]);
    #(copy_lag());
    completed = 0;
    fork
      minimum_core_reset();
      begin
        #(RESET_NS / 2.0);
        lane_rst_n[lane] = 1'b0;
        #(RESET_NS);
        lane_rst_n[lane] = 1'b1;
      end
    join
    #(copy_lag() + 200.0);
    check_count(what);
    check_error(CORE_RESET_BIT, 32'h1000 << lane, what);
    clean_field(slot, what);
  endtask

  task automatic test_reset_minimum();
    reset_t kinds [4] = '{RESET_CORE, RESET_LANE, RESET_FABRIC, RESET_ALL};
    real fabric_points [6] = '{700.0, 1100.0, 1640.0, 2200.0, 3000.0, 4500.0};
    reset_minimum_setup();
    for (int round = 0; round < 3; round++) begin
      foreach (kinds[i]) begin
        if (kinds[i] == RESET_LANE) for (int lane = 0; lane < STRIPES; lane++) random_step(RESET_LANE, lane);
        else random_step(kinds[i], 0);
      end
    end
    foreach (fabric_points[i]) random_step(RESET_FABRIC, 0, fabric_points[i]);
    for (int i = 1; i <= 5; i++) early_field_step(100.0 * i);
    disabled_step();
    for (int lane = 0; lane < STRIPES; lane++) overlap_step(lane);
  endtask

  // FIELD START AFTER A LANE RESET

  real core_rise_time = 0.0;

  always @(posedge core_clk) core_rise_time = $realtime;

  // First rising edge of core_clk at or after a moment to come
  function automatic real next_core_edge(input real moment);
    return core_rise_time + $ceil((moment - core_rise_time) / core_period - 1.0e-6) * core_period;
  endfunction

  // Lane edges are counted from the last one seen, because a run of several tests changes the
  // lane periods after lane_first_rise was taken.
  real lane_rise_time [STRIPES];

  for (genvar k = 0; k < STRIPES; k++) begin : lane_edge
    always @(posedge lane_clk[k]) lane_rise_time[k] = $realtime;
  end

  function automatic real next_lane_edge(input int k, input real moment);
    return lane_rise_time[k] + $ceil((moment - lane_rise_time[k]) / lane_period[k] - 1.0e-6) * lane_period[k];
  endfunction

  // Capture edge of word 0 of a field's line 0, as word_zero_edge gives it
  function automatic real first_capture(input int k, input real start);
    return next_lane_edge(k, start + (lane_skew[k] + 4.0) * NOMINAL_LANE_NS) + lane_period[k];
  endfunction

  // Lane K's edge nearest a moment on the side of a reference edge, so that a capture placed
  // eight words from the reference stays within eight words of it
  function automatic real edge_toward(input int k, input real moment, input real reference);
    real nearest;
    nearest = next_lane_edge(k, moment);
    if (moment > reference && nearest > moment + 1.0e-6) nearest -= lane_period[k];
    return nearest;
  endfunction

  // Word offsets of the other lanes' word 0 from lane K's, used while placed_start is set
  bit placed_start = 1'b0;
  real placed_words [STRIPES];

  // Lane K's reset rises 0.45 lane cycles after an edge, clear of the synchronizer's recovery,
  // and the lane captures word 0 on the given edge after the rise. The other lanes capture it
  // more than 25 core cycles after the fall, once the buffer flush that the reset starts is over,
  // and within eight words of lane K, or at placed_words from lane K's capture. Every lane then
  // sends its lines back to back.
  task automatic start_after_lane_reset(input int lane, input real low_ns, input int capture_edge, input string name,
                                        input int number);
    line_job_t job;
    int slot;
    int target;
    real rise;
    real fall;
    real capture;
    real earliest;
    real moment;
    real planned [STRIPES];
    logic [31:0] count;
    logic [31:0] seen;
    string what;
    what = $sformatf("lane %0d reset of %0.0f ns, word 0 on lane edge %0d after the rise", lane, low_ns, capture_edge);
    if (placed_start)
      what = {what, $sformatf(", lanes %0d %0d %0d at %0.0f %0.0f %0.0f words from it", (lane + 1) % STRIPES,
                              (lane + 2) % STRIPES, (lane + 3) % STRIPES, placed_words[(lane + 1) % STRIPES],
                              placed_words[(lane + 2) % STRIPES], placed_words[(lane + 3) % STRIPES])};
    slot = number % 2;
    target = fields_checked + 1;
    wait_until(schedule_time + (BLANK_LINES + 1) * line_period);
    load_case(name, slot);
    configure(slot);
    ahb_read(FIELD_COUNT, count);
    #(copy_lag());

    rise = next_lane_edge(lane, $realtime + 200.0 + low_ns) + 0.45 * lane_period[lane];
    fall = rise - low_ns;
    capture = next_lane_edge(lane, rise) + (capture_edge - 1) * lane_period[lane];
    earliest = fall + 26.0 * core_period;
    if (earliest < capture - 3.0 * NOMINAL_LANE_NS) earliest = capture - 3.0 * NOMINAL_LANE_NS;
    for (int k = 0; k < STRIPES; k++)
      planned[k] = k == lane ? capture : edge_toward(k, capture + placed_words[k] * NOMINAL_LANE_NS, capture);

    expect_field(slot);
    for (int line = 0; line < slot_lines[slot]; line++) begin
      for (int k = 0; k < STRIPES; k++) begin
        job.slot = slot;
        job.line = line;
        job.start = 0.0;
        job.skip = 1'b0;
        job.no_line_marker = 1'b0;
        job.gap_word = -1;
        job.words = WORDS;
        job.stop_word = -1;
        job.stop_clock = 1'b0;
        // word 0 leaves on the edge before its capture
        if (line == 0 && (k == lane || placed_start)) job.start = planned[k] - lane_period[k] - 0.01;
        else if (line == 0) job.start = earliest + 0.6 * ((k - lane + STRIPES) % STRIPES - 1) * NOMINAL_LANE_NS - lane_period[k];
        lane_jobs[k].push_back(job);
      end
    end
    schedule_time = capture + (slot_lines[slot] * WORDS + 8) * NOMINAL_LANE_NS;

    wait_until(fall);
    lane_rst_n[lane] = 1'b0;
    wait_until(rise);
    lane_rst_n[lane] = 1'b1;

    // every row has left S+1 line periods after the last line
    wait_until(schedule_time + (STAGES + 2) * line_period);
    wait (!in_line);
    if (capture_time[slot][lane][0] - capture > 0.01 || capture - capture_time[slot][lane][0] > 0.01)
      fail($sformatf("bench: %s captured at %0.3f ns, %0.3f ns planned", what, capture_time[slot][lane][0], capture));
    for (int k = 0; k < STRIPES; k++) begin
      if (k != lane && placed_start && (capture_time[slot][k][0] - planned[k] > 0.01 || planned[k] - capture_time[slot][k][0] > 0.01))
        fail($sformatf("bench: %s, lane %0d captured word 0 at %0.3f ns, %0.3f ns planned", what, k,
                       capture_time[slot][k][0], planned[k]));
      if (k != lane && !placed_start && capture_time[slot][k][0] - fall < 25.0 * core_period)
        fail($sformatf("bench: %s, lane %0d captured word 0 %0.1f core cycles after the fall", what, k,
                       (capture_time[slot][k][0] - fall) / core_period));
      if (capture_time[slot][k][0] - capture > 8.0 * NOMINAL_LANE_NS || capture - capture_time[slot][k][0] > 8.0 * NOMINAL_LANE_NS)
        fail($sformatf("bench: %s, lane %0d captured word 0 %0.1f words from lane %0d", what, k,
                       (capture_time[slot][k][0] - capture) / NOMINAL_LANE_NS, lane));
      for (int j = 0; j < STRIPES; j++)
        if (capture_time[slot][k][0] - capture_time[slot][j][0] > 8.0 * NOMINAL_LANE_NS)
          fail($sformatf("bench: %s, lanes %0d and %0d captured word 0 %0.1f words apart", what, j, k,
                         (capture_time[slot][k][0] - capture_time[slot][j][0]) / NOMINAL_LANE_NS));
    end
    if (field_active) close_field(" at the end of the episode");
    if (fields_checked < target) begin
      fail($sformatf("%s: field %s not taken, no line on the bus", what, name));
      expected.delete();
      fields_checked = target;
    end

    #(copy_lag() + 200.0);
    ahb_read(ERROR, seen);
    if (seen !== 32'h1000 << lane)
      fail($sformatf("%s: ERROR 0x%05h, 0x%05h expected", what, seen, 32'h1000 << lane));
    ahb_write(ERROR, 32'hFFFF_FFFF);
    ahb_check(ERROR, 32'h0, {"ERROR after ", what, ", after clearing"});
    ahb_check(FIELD_COUNT, count + 1, {"FIELD_COUNT after ", what});
  endtask

  task automatic test_reset_lane_field_start();
    real ppm [STRIPES] = '{250.0, -300.0, 90.0, -160.0};
    real skew [STRIPES] = '{0.0, 0.0, 0.0, 0.0};
    string names [2] = '{"errors_first", "latency_short"};
    real start;
    int number;
    set_lanes(ppm, skew);
    start_up();
    load_case("errors_first", 0);
    configure(0);
    ahb_write(CONTROL, 32'h1);
    #(1000.0);
    expect_field(0);
    send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
    wait_checked(1, field_time(0) + (start - $realtime));

    number = 1;
    for (int lane = 0; lane < STRIPES; lane++) begin
      start_after_lane_reset(lane, 392.0, 3, names[number % 2], number);
      number++;
      start_after_lane_reset(lane, RESET_NS, 3, names[number % 2], number);
      number++;
    end
    start_after_lane_reset(1, 392.0, 4, names[number % 2], number);
    number++;
    start_after_lane_reset(2, RESET_NS, 6, names[number % 2], number);
    number++;
    start_after_lane_reset(3, 392.0, 11, names[number % 2], number);
  endtask

  // FIELD START AFTER A LANE RESET OF THE MINIMUM LENGTH
  // Each lane in turn is reset for the minimum time and captures word 0 on its first accepting
  // edge. The other lanes capture word 0 as early as eight words allow, as late, or spread over
  // the window with all four lanes within eight words. The reset lane is the fast one in some
  // episodes and the slow one in others.
  task automatic test_reset_lane_minimum_start();
    real ppm [STRIPES] = '{300.0, -300.0, -280.0, 150.0};
    real skew [STRIPES] = '{0.0, 0.0, 0.0, 0.0};
    real spread [5][STRIPES - 1] = '{'{-8.0, -8.0, -8.0}, '{8.0, 8.0, 8.0}, '{-4.0, 0.0, 4.0}, '{-8.0, -5.0, -2.0},
                                      '{2.0, 5.0, 8.0}};
    string names [2] = '{"errors_first", "latency_short"};
    real start;
    int number;
    set_lanes(ppm, skew);
    start_up();
    load_case("errors_first", 0);
    configure(0);
    ahb_write(CONTROL, 32'h1);
    #(1000.0);
    expect_field(0);
    send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
    wait_checked(1, field_time(0) + (start - $realtime));

    number = 1;
    placed_start = 1'b1;
    for (int lane = 0; lane < STRIPES; lane++) begin
      for (int pattern = 0; pattern < 5; pattern++) begin
        for (int other = 1; other < STRIPES; other++)
          placed_words[(lane + other) % STRIPES] = spread[pattern][other - 1];
        start_after_lane_reset(lane, LANE_RESET_NS, 3, names[number % 2], number);
        number++;
      end
    end
    placed_start = 1'b0;
  endtask

  // FIELD COUNT AFTER A CUT
  // FIELD_LINES 6, lanes at one rate with no skew and lines back to back. Data lines are released
  // at the source's line rate and flush lines at the 504-cycle spacing, and col_line of a row
  // follows its release by 7 core cycles. The first flush line is thus released 497 core cycles
  // after col_line of bus line 2, which leaves with line 5. The offset places the error that
  // many core cycles from that release.
  localparam int RELEASE_TO_BUS = 7;
  localparam int FLUSH_AFTER_LINE = 504 - RELEASE_TO_BUS;

  typedef enum {COUNT_LANE_RESET, COUNT_OVERRUN} count_fault_t;

  task automatic count_episode(input count_fault_t fault, input int lane, input int offset);
    real start;
    real bus_line;
    real fall;
    real deadline;
    int lines;
    int lines_wanted;
    bit counted;
    logic [31:0] count;
    logic [31:0] seen;
    logic [31:0] wanted;
    string what;
    counted = offset > 0;
    lines_wanted = counted ? 6 : 3;
    if (fault == COUNT_OVERRUN) begin
      what = "a seventh line right after the sixth";
      wanted = OVERRUN_BIT;
    end else begin
      what = $sformatf("a lane %0d reset found %0d core cycles from the first flush release", lane, offset);
      wanted = 32'h1000 << lane;
    end
    ahb_read(FIELD_COUNT, count);

    // The reset comes after the read of line 5, while bus line 2 may still run.
    if (fault == COUNT_LANE_RESET && !counted)
      expect_disturbed(0, 4'b1 << lane, FLUSH_AFTER_LINE + offset - 4 - EXCUSED_COLUMNS);
    else
      expect_disturbed(0, 4'b0, 0);
    if (fault == COUNT_OVERRUN) sent_lines = 7;
    send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
    sent_lines = 0;

    if (fault == COUNT_LANE_RESET) begin
      deadline = start + 6.0 * line_period;
      while (!(field_active && active.disturbed && line_index >= 2) && $realtime < deadline) #(1.0);
      if ($realtime >= deadline) begin
        fail($sformatf("%s: bus line 2 never came, no reset placed", what));
      end else begin
        // found in the cycle after the fourth core edge that follows the fall
        bus_line = line_start[2] - core_period / 2.0;
        fall = bus_line + (FLUSH_AFTER_LINE + offset - 3.5) * core_period;
        wait_until(fall);
        lane_rst_n[lane] = 1'b0;
        #(120.0);
        lane_rst_n[lane] = 1'b1;
      end
    end

    wait_until(schedule_time + (STAGES + 1.5) * line_period);
    end_disturbed(lines);
    if (lines != lines_wanted) fail($sformatf("%s: %0d lines sent, %0d expected", what, lines, lines_wanted));
    #(copy_lag());
    ahb_read(ERROR, seen);
    if (seen !== wanted) fail($sformatf("%s: ERROR 0x%05h, 0x%05h expected", what, seen, wanted));
    ahb_write(ERROR, 32'hFFFF_FFFF);
    ahb_check(ERROR, 32'h0, {"ERROR after ", what, ", after clearing"});
    ahb_check(FIELD_COUNT, counted ? count + 1 : count, {"FIELD_COUNT after ", what});
  endtask

  task automatic test_cut_field_count();
    real ppm [STRIPES] = '{0.0, 0.0, 0.0, 0.0};
    real skew [STRIPES] = '{0.0, 0.0, 0.0, 0.0};
    real start;
    logic [31:0] count;
    set_lanes(ppm, skew);
    start_up();
    load_case("cut_last", 0);
    configure(0);
    ahb_write(CONTROL, 32'h1);
    #(1000.0);
    expect_field(0);
    send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
    wait_checked(1, field_time(0) + (start - $realtime));

    count_episode(COUNT_LANE_RESET, 0, -13);
    count_episode(COUNT_LANE_RESET, 1, -19);
    count_episode(COUNT_LANE_RESET, 2, -16);
    count_episode(COUNT_LANE_RESET, 3, -10);
    count_episode(COUNT_LANE_RESET, 0, -7);
    count_episode(COUNT_OVERRUN, 0, -1);
    count_episode(COUNT_LANE_RESET, 2, 20);

    // the next clean field is counted
    load_case("clean_ramp", 1);
    configure(1);
    ahb_read(FIELD_COUNT, count);
    #(copy_lag());
    expect_field(1);
    send_field(1, BLANK_LINES, FAULT_NONE, 0, 0, start);
    wait_checked(2, field_time(1) + (start - $realtime));
    #(copy_lag());
    ahb_check(FIELD_COUNT, count + 1, "FIELD_COUNT after the clean field that follows the cut fields");
    ahb_check(ERROR, 32'h0, "ERROR after the clean field that follows the cut fields");
  endtask

  // LANE RESET AT THE FIRST RELEASE
  // Line 0's release reaches the partitions about 35 core cycles after the last lane's word 0.
  // The bench cannot see it, so each step sends one line of a field and drops a lane reset on
  // a core cycle from 30 to 42 after that word, 6 ns before a core edge or half a cycle later.
  // The reset is found before the first flush line, so the field is always dropped whole.
  task automatic first_release_step(input int lane, input int cycles, input int phase, input int field_lines);
    real start;
    real last;
    real edge_time;
    real fall;
    int lines;
    logic [31:0] seen;
    string what;
    ahb_write(FIELD_LINES, field_lines);
    #(copy_lag());
    expect_disturbed(1, 4'b1 << lane, 0);
    sent_lines = 1;
    send_field(1, BLANK_LINES, FAULT_NONE, 0, 0, start);
    sent_lines = 0;
    last = 0.0;
    for (int k = 0; k < STRIPES; k++) if (first_capture(k, start) > last) last = first_capture(k, start);
    edge_time = next_core_edge(last + cycles * core_period);
    fall = edge_time - 6.0 + phase * core_period / 2.0;
    what = $sformatf("lane %0d reset %0.2f core cycles after the last lane's word 0 (%0.2f ns from core edge %0d), FIELD_LINES %0d",
                     lane, (fall - last) / core_period, fall - edge_time, cycles, field_lines);
    wait_until(fall);
    lane_rst_n[lane] = 1'b0;
    #(200.0);
    lane_rst_n[lane] = 1'b1;

    for (int k = 0; k < STRIPES; k++)
      if (capture_time[1][k][0] - first_capture(k, start) > 0.01 || first_capture(k, start) - capture_time[1][k][0] > 0.01)
        fail($sformatf("bench: %s, lane %0d captured word 0 at %0.3f ns, %0.3f ns planned", what, k, capture_time[1][k][0],
                       first_capture(k, start)));
    wait_until(schedule_time + (BLANK_LINES - 1) * line_period);
    ahb_read(ERROR, seen);
    if (seen !== 32'h1000 << lane) fail($sformatf("%s: ERROR 0x%05h, 0x%05h expected", what, seen, 32'h1000 << lane));
    ahb_write(ERROR, 32'hFFFF_FFFF);
    ahb_check(ERROR, 32'h0, {"ERROR after ", what, ", after clearing"});
    wait_until(schedule_time + (BLANK_LINES + 0.2) * line_period);
    end_disturbed(lines);
    if (lines != 0) fail($sformatf("%s: %0d lines sent, the field must be dropped", what, lines));
  endtask

  task automatic first_release_clean(input string name);
    real start;
    load_case(name, 0);
    configure(0);
    #(copy_lag());
    expect_field(0);
    send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
    wait_checked(fields_checked + 1, field_time(0) + (start - $realtime));
    ahb_check(ERROR, 32'h0, {"ERROR after field ", name});
  endtask

  task automatic test_cut_first_release();
    real ppm [STRIPES] = '{-300.0, 300.0, 150.0, -100.0};
    real skew [STRIPES] = '{3.0, -3.5, 0.5, 1.5};
    int lengths [3] = '{12, 4, 1};
    int step;
    set_lanes(ppm, skew);
    start_up();
    ahb_write(CONTROL, 32'h1);
    first_release_clean("cut_mixed");
    load_case("cut_mixed", 1);
    step = 0;
    for (int cycles = 30; cycles <= 42; cycles++) begin
      for (int phase = 0; phase < 2; phase++) begin
        first_release_step((cycles + 3 * phase) % STRIPES, cycles, phase, lengths[step % 3]);
        step++;
      end
      if (cycles % 4 == 1) first_release_clean(clean_names[(cycles / 4) % 4]);
    end
    first_release_clean("clean_ramp");
  endtask

  // MAIN

  // Each test of a run has 8 ms of simulated time.
  real test_start = 0.0;

  initial begin : watchdog
    wait (clocks_on);
    forever begin
      #(100000.0);
      if ($realtime - test_start > 8.0e6) begin
        fail("watchdog: a test did not end within 8 ms of simulated time");
        finish();
      end
    end
  end

  // A run takes one test, or several separated by commas, which then run one after the other.
  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "skew": test_skew(1'b0);
      "skew_mirrored": test_skew(1'b1);
      "latency": test_latency();
      "boundary": test_boundary();
      "ahb": test_ahb();
      "reset_lane": test_resets(RESET_LANE, 4);
      "reset_core": test_resets(RESET_CORE, 3);
      "reset_fabric": test_resets(RESET_FABRIC, 3);
      "reset_all": test_resets(RESET_ALL, 3);
      "lane_errors": test_lane_errors();
      "cut_skew": test_cut_skew();
      "cut_overrun": test_cut_overrun();
      "cut_lane_reset": test_placed(PLACE_RESET, 2);
      "cut_marker": test_placed(PLACE_MARKER, 3);
      "cut_overflow": test_placed(PLACE_OVERFLOW, 1);
      "cut_underflow": test_placed(PLACE_UNDERFLOW, 2);
      "cut_last_read": test_cut_last_read();
      "reset_cycles_settings": test_reset_cycles_settings();
      "reset_cycles_report": test_reset_cycles_report();
      "reset_cycles_field_end": test_reset_cycles_field_end();
      "reset_cycles_lane": test_reset_cycles_lane();
      "reset_minimum": test_reset_minimum();
      "reset_lane_field_start": test_reset_lane_field_start();
      "reset_lane_minimum_start": test_reset_lane_minimum_start();
      "cut_field_count": test_cut_field_count();
      "cut_first_release": test_cut_first_release();
      default: fail({"unknown test ", name});
    endcase
  endtask

  initial begin : main
    string names [$];
    int first;
    clocks_on = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    $display("test %s, core period %0.3f ns", test_name, core_period);

    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    foreach (names[i]) begin
      test_start = $realtime;
      $display("test %s", names[i]);
      run_test(names[i]);
    end

    finish();
  end

endmodule
