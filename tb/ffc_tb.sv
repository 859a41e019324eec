`timescale 1ns/1ps

module ffc_tb;
  import ffc_pkg::*;

  localparam int MAX_LINES = 64;
  localparam int LANE_ENTRIES = MAX_LINES * STRIPES * WORDS;
  localparam int COLUMN_ENTRIES = MAX_LINES * COLUMNS;
  localparam real NOMINAL_LANE_NS = 1000.0 / 54.0;
  localparam real RESET_NS = 100.0;
  localparam int FABRIC_RESET_CYCLES = 3;
  localparam real AHB_DELAY_NS = 2.0;
  localparam int BLANK_LINES = STAGES + 1;
  localparam real LATE_WORDS = 20.0;       // lane offset of a late lane, well past the skew allowed
  localparam int BUFFER_ENTRIES = 32;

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
  int errors;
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
  } line_job_t;

  line_job_t lane_jobs [STRIPES][$];

  typedef enum {FAULT_NONE, FAULT_NO_LINE_MARKER, FAULT_STOP, FAULT_VALID_GAP, FAULT_LATE} fault_t;

  // OUTPUT CHECKING
  typedef struct {
    int slot;
    bit allow_stale;
  } expect_t;

  expect_t expected [$];
  bit loose = 1'b0;
  bit in_line;
  int run;
  real line_first_time;
  real line_last_time;
  bit resync;                       // skip a line already in progress
  bit field_active;
  int active_slot;
  int line_index;
  bit compare_line;
  int field_mismatches;
  int line_mismatches [STRIPES];
  int fields_checked;               // compared to the end or given up
  real last_output_time;
  int stale_lines;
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
        edge_time += lane_period[k] / 2.0;
        #(edge_time - $realtime);
        lane_clk[k] = ~lane_clk[k];
      end
    end

    // Each line waits for the first lane edge at or after its start, so a fast lane
    // leaves an idle word now and then and the lanes keep one line timing.
    initial begin : driver
      line_job_t job;
      wait (clocks_on);
      forever begin
        @(posedge lane_clk[k]);
        if (lane_jobs[k].size() != 0 && lane_jobs[k][0].start <= $realtime && lead_passed(k, lane_jobs[k][0])) begin
          job = lane_jobs[k].pop_front();
          if (job.skip) begin
            #(lane_delay[k]);
            lane_valid[k] = 1'b0;
            lane_line[k] = 1'b0;
            lane_field[k] = 1'b0;
            continue;
          end
          for (int word = 0; word < job.words; word++) begin
            if (word != 0) @(posedge lane_clk[k]);
            if (word == 1) capture_time[job.slot][k][job.line] = $realtime;
            if (word == job.gap_word) begin
              #(lane_delay[k]);
              lane_valid[k] = 1'b0;
              @(posedge lane_clk[k]);
            end
            #(lane_delay[k]);
            lane_valid[k] = 1'b1;
            lane_line[k] = word == 0 && !job.no_line_marker;
            lane_field[k] = word == 0 && job.line == 0;
            lane_data[k] = lane_memory[job.slot * LANE_ENTRIES + (job.line * STRIPES + k) * WORDS + word];
          end
        end else begin
          #(lane_delay[k]);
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
        lane_jobs[k].push_back(job);
      end
    end
    schedule_time = start + count * line_period;
  endtask

  task automatic wait_until(input real moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  task automatic expect_field(input int slot, input bit allow_stale);
    expect_t entry;
    entry.slot = slot;
    entry.allow_stale = allow_stale;
    expected.push_back(entry);
  endtask

  task automatic wait_checked(input int count, input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (fields_checked < count && $realtime < deadline) begin
      #(200.0);
      if (field_active && $realtime - last_output_time > (BLANK_LINES + 2) * line_period) begin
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
    expect_t entry;
    in_line = 1'b1;
    run = 0;
    line_first_time = $realtime;
    last_output_time = $realtime;
    compare_line = 1'b0;
    for (int k = 0; k < STRIPES; k++) line_mismatches[k] = 0;
    if (!col_line) fail("col_valid rose without col_line");
    if (col_field) begin
      if (field_active) begin
        fail($sformatf("field %s restarted after %0d lines", slot_name[active_slot], line_index + 1));
        fields_checked++;
      end
      if (expected.size() == 0) begin
        fail("field start on col_field with no field expected");
        field_active = 1'b0;
      end else begin
        entry = expected.pop_front();
        active_slot = entry.slot;
        field_active = 1'b1;
        line_index = 0;
        field_mismatches = 0;
        compare_line = 1'b1;
      end
    end else if (field_active) begin
      line_index++;
      if (line_index >= slot_lines[active_slot]) begin
        fail($sformatf("field %s: line %0d beyond its %0d lines", slot_name[active_slot], line_index,
                       slot_lines[active_slot]));
        field_active = 1'b0;
      end else begin
        compare_line = 1'b1;
      end
    end else if (expected.size() != 0 && expected[0].allow_stale) begin
      stale_lines++;
      note("line left from a dropped field");
    end else begin
      fail("output line outside an expected field");
    end
    if (compare_line) check_latency();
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
    if (last_word == 0.0) begin
      fail($sformatf("field %s line %0d leaves before all lanes sent it", slot_name[active_slot], line_index));
    end else begin
      if (latency > worst_latency_ns) worst_latency_ns = latency;
      if (latency > latency_limit_ns)
        fail($sformatf("field %s line %0d: latency %0.1f ns over the limit of %0.1f ns", slot_name[active_slot],
                       line_index, latency, latency_limit_ns));
    end
  endtask

  task automatic take_pixel();
    logic [39:0] wanted;
    if (compare_line) begin
      wanted = column_memory[active_slot * COLUMN_ENTRIES + line_index * COLUMNS + run];
      if (col_data !== wanted) begin
        field_mismatches++;
        for (int k = 0; k < STRIPES; k++) if (pixel(col_data, k) !== pixel(wanted, k)) line_mismatches[k]++;
        if (field_mismatches <= 8)
          for (int k = 0; k < STRIPES; k++)
            if (pixel(col_data, k) !== pixel(wanted, k))
              fail($sformatf("field %s line %0d stripe %0d column %0d: expected %0d, seen %0d", slot_name[active_slot],
                             line_index, k, run, pixel(wanted, k), pixel(col_data, k)));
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
      sum_in = input_level(active_slot, line_index, b, COLUMNS - 1) + input_level(active_slot, line_index, b + 1, 0);
      sum_out = int'(edge_seen[2 * b + 1]) + int'(edge_seen[2 * (b + 1)]);
      if (sum_out - sum_in > 1 || sum_in - sum_out > 1)
        fail($sformatf("field %s line %0d boundary %0d: pair sum %0d in, %0d out", slot_name[active_slot], line_index,
                       b, sum_in, sum_out));
    end
  endtask

  task automatic finish_line();
    real rate;
    in_line = 1'b0;
    last_output_time = $realtime;
    if (run != COLUMNS) fail($sformatf("col_valid high for %0d cycles in a line", run));
    if (!compare_line) return;
    if (line_mismatches[0] + line_mismatches[1] + line_mismatches[2] + line_mismatches[3] != 0)
      fail($sformatf("field %s line %0d: columns that differ in stripes 0 to 3: %0d %0d %0d %0d", slot_name[active_slot],
                     line_index, line_mismatches[0], line_mismatches[1], line_mismatches[2], line_mismatches[3]));
    check_boundary_sums();
    rate = 4.0 * run / (line_last_time - line_first_time + core_period) * 1000.0;
    if (rate < lowest_rate) lowest_rate = rate;
    if (line_index == slot_lines[active_slot] - 1) begin
      field_active = 1'b0;
      fields_checked++;
      if (field_mismatches != 0)
        fail($sformatf("field %s: %0d columns differ from the model", slot_name[active_slot], field_mismatches));
      else
        note($sformatf("field %s matches the model, %0d lines", slot_name[active_slot], slot_lines[active_slot]));
    end
  endtask

  always @(negedge core_clk) begin
    if (!monitors_on || loose) begin
      in_line = 1'b0;
      field_active = 1'b0;
      resync = 1'b1;
    end else if (resync) begin
      resync = col_valid;
    end else begin
      if (col_valid) begin
        if (in_line && run == COLUMNS) finish_line();
        if (!in_line) start_line();
        else if (col_line || col_field) fail($sformatf("col_line or col_field in cycle %0d of a line", run));
        take_pixel();
      end else if (in_line) begin
        finish_line();
      end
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
    errors = 0;
    fields_checked = 0;
    last_output_time = 0.0;
    stale_lines = 0;
    worst_latency_ns = 0.0;
    widest_skew = 0.0;
    narrowest_skew = 1.0e9;
    lowest_rate = 1.0e9;
    schedule_time = 0.0;
    sent_lines = 0;
    loose = 1'b0;
    in_line = 1'b0;
    field_active = 1'b0;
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
      expect_field(slot, 1'b0);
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
    expect_field(0, 1'b0);
    send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
    wait_until(start + 2.5 * line_period);
    ahb_write(THRESHOLD, slot_threshold[1]);
    ahb_check(STATUS, 32'h1, "STATUS in the middle of a field");
    expect_field(1, 1'b0);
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
    #(RESET_NS);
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
    wait_checked(number, field_time(0));
    load_case(disturbed, 0);
    load_case(clean, 1);
    loose = 1'b1;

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
    loose = 1'b0;
    expect_field(1, 1'b1);
    send_field(1, BLANK_LINES, FAULT_NONE, 0, 0, start);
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
    load_case("clean_ramp", 0);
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
    wait_checked(number, field_time(0));
    load_case("errors_first", 0);
    load_case(clean, 1);
    loose = 1'b1;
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
    loose = 1'b0;
    expect_field(1, 1'b1);
    send_field(1, BLANK_LINES, FAULT_NONE, 0, 0, start);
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
    set_lanes(ppm, skew);
    start_up();
    load_case("errors_first", 0);
    configure(0);
    ahb_write(IRQ_ENABLE, 32'h0007_FFFF);
    ahb_write(CONTROL, 32'h1);
    error_episode(FAULT_NO_LINE_MARKER, 2, 1, 32'h0000_0400, "a dropped line marker on lane 2", "clean_edges", 0);
    error_episode(FAULT_STOP, 1, 1, 32'h0, "lane 1 stopped for three lines", "clean_fine", 1);
    error_episode(FAULT_VALID_GAP, 3, 2, 32'h0000_0800, "valid low inside a line of lane 3", "clean_mixed", 2);

    // field longer than FIELD_LINES
    wait_checked(3, field_time(0));
    load_case("clean_ramp", 1);
    ahb_write(FIELD_LINES, slot_lines[0] - 1);
    #(1000.0);
    loose = 1'b1;
    send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
    wait_until(start + 1.5 * line_period);
    configure(1);
    wait_until(schedule_time + (BLANK_LINES - 1) * line_period);
    clear_error(OVERRUN_BIT, "ERROR after a field longer than FIELD_LINES");
    loose = 1'b0;
    expect_field(1, 1'b1);
    send_field(1, BLANK_LINES, FAULT_NONE, 0, 0, start);
    wait_checked(4, field_time(1) + (start - $realtime));

    // field start inside the flush of the field before
    load_case("errors_first", 0);
    configure(0);
    loose = 1'b1;
    send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
    send_field(0, 1, FAULT_NONE, 0, 0, start);
    wait_until(schedule_time + (BLANK_LINES - 1) * line_period);
    clear_error(OVERRUN_BIT, "ERROR after a field that started one line after the field before");
    loose = 1'b0;
    expect_field(0, 1'b1);
    send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
    wait_checked(5, field_time(0) + (start - $realtime));
    #(3000.0);
    ahb_check(ERROR, 32'h0, "ERROR after the last field");

    // buffer depth, one lane at a time
    test_buffer_depth();

    // field start of one lane far outside the skew window
    error_episode(FAULT_LATE, 3, 0, 32'h0, "lane 3 late by twenty words", "clean_steps", 5);
  endtask

  // MAIN

  initial begin : watchdog
    wait (clocks_on);
    #(8.0e6);
    fail("watchdog: the run did not end within 8 ms of simulated time");
    finish();
  end

  initial begin : main
    clocks_on = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    $display("test %s, core period %0.3f ns", test_name, core_period);

    case (test_name)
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
      default: fail({"unknown test ", test_name});
    endcase

    if (stale_lines != 0) note($sformatf("%0d lines left from dropped fields", stale_lines));
    finish();
  end

endmodule
