`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real LANE_PERIOD = 18.513;
  localparam real AHB_PERIOD = 20.0;
  localparam real RESET_NS = 100.0;
  localparam int FABRIC_RESET_CYCLES = 3;
  localparam real STATUS_READ_NS = 5000.0;
  localparam real END_NS = 20000.0;
  localparam int REPORTED = 20;             // unknown samples printed before the count alone goes on

  localparam logic [11:0] STATUS = 12'h00C;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [3:0]  lane_clk = '0;
  logic [3:0]  lane_rst_n = '0;
  logic        ahb_hclk = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;

  wire [39:0]  col_data;
  wire         col_valid;
  wire         col_line;
  wire         col_field;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         ahb_irq;
  wire [13:0]  scan_out;

  mahogany_ffc dut (
    .lane0_clk     (lane_clk[0]),
    .lane0_rst_n   (lane_rst_n[0]),
    .lane0_data    (20'd0),
    .lane0_valid   (1'b0),
    .lane0_line    (1'b0),
    .lane0_field   (1'b0),
    .lane1_clk     (lane_clk[1]),
    .lane1_rst_n   (lane_rst_n[1]),
    .lane1_data    (20'd0),
    .lane1_valid   (1'b0),
    .lane1_line    (1'b0),
    .lane1_field   (1'b0),
    .lane2_clk     (lane_clk[2]),
    .lane2_rst_n   (lane_rst_n[2]),
    .lane2_data    (20'd0),
    .lane2_valid   (1'b0),
    .lane2_line    (1'b0),
    .lane2_field   (1'b0),
    .lane3_clk     (lane_clk[3]),
    .lane3_rst_n   (lane_rst_n[3]),
    .lane3_data    (20'd0),
    .lane3_valid   (1'b0),
    .lane3_line    (1'b0),
    .lane3_field   (1'b0),
    .col_data      (col_data),
    .col_valid     (col_valid),
    .col_line      (col_line),
    .col_field     (col_field),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (14'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // The lanes start at different phases so that no two clocks keep a common edge.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(AHB_PERIOD / 2);
    forever #(AHB_PERIOD / 2) ahb_hclk = ~ahb_hclk;
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane_clock
    initial begin
      #(1.7 + 2.9 * k);
      forever #(LANE_PERIOD / 2) lane_clk[k] = ~lane_clk[k];
    end
  end

  // RESETS
  // Every reset is asserted at time 0 for its minimum length. The fabric reset is
  // released on a clock edge, as the bus releases it.
  logic checking = 1'b0;
  int   unknowns = 0;

  initial begin
    fork
      begin
        #(RESET_NS);
        core_rst_n = 1'b1;
        lane_rst_n = '1;
      end
      begin
        #(FABRIC_RESET_CYCLES * AHB_PERIOD - 1.0);
        @(posedge ahb_hclk);
        ahb_hresetn <= 1'b1;
      end
    join
    checking = 1'b1;
  end

  // CONTROL OUTPUTS
  task automatic unknown(string name, logic [31:0] value, string clock);
    unknowns++;
    if (unknowns <= REPORTED)
      $display("UNKNOWN %s = %b at %0.3f ns on %s", name, value, $realtime, clock);
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(col_valid)) unknown("col_valid", 32'(col_valid), "core_clk");
      if ($isunknown(col_line)) unknown("col_line", 32'(col_line), "core_clk");
      if ($isunknown(col_field)) unknown("col_field", 32'(col_field), "core_clk");
      if ($isunknown(scan_out)) unknown("scan_out", 32'(scan_out), "core_clk");
    end
  end

  always @(negedge ahb_hclk) begin
    if (checking) begin
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", 32'(ahb_hreadyout), "ahb_hclk");
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", 32'(ahb_hresp), "ahb_hclk");
      if ($isunknown(ahb_irq)) unknown("ahb_irq", 32'(ahb_irq), "ahb_hclk");
    end
  end

  // STATUS READ
  // The read comes long after STATUS has had time to take a report from the core,
  // so a core register left unknown by reset shows in the read data.
  int status_reads = 0;

  initial begin
    #(STATUS_READ_NS);
    @(posedge ahb_hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= STATUS;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    @(posedge ahb_hclk);
    ahb_hsel <= 1'b0;
    ahb_haddr <= '0;
    ahb_htrans <= 2'b00;
    @(negedge ahb_hclk);
    status_reads++;
    if ($isunknown(ahb_hrdata)) unknown("ahb_hrdata (STATUS)", ahb_hrdata, "ahb_hclk");
    else $display("STATUS read 0x%08x at %0.3f ns", ahb_hrdata, $realtime);
  end

  // END
  initial begin
    #(END_NS);
    if (!checking || status_reads != 1) begin
      $display("FOURSTATE FAIL: the resets or the STATUS read did not complete");
    end else if (unknowns != 0) begin
      $display("FOURSTATE FAIL: %0d unknown samples", unknowns);
    end else begin
      $display("FOURSTATE PASS: control outputs known from %0.1f to %0.1f ns, STATUS read known",
               RESET_NS, END_NS);
    end
    $finish;
  end

endmodule
