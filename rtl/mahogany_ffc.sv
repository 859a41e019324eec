// Top level of the fringing-field compensator: four stripe partitions and their shared control.
module mahogany_ffc (
  // LANES
  input  logic        lane0_clk,
  input  logic        lane0_rst_n,
  input  logic [19:0] lane0_data,
  input  logic        lane0_valid,
  input  logic        lane0_line,
  input  logic        lane0_field,

  input  logic        lane1_clk,
  input  logic        lane1_rst_n,
  input  logic [19:0] lane1_data,
  input  logic        lane1_valid,
  input  logic        lane1_line,
  input  logic        lane1_field,

  input  logic        lane2_clk,
  input  logic        lane2_rst_n,
  input  logic [19:0] lane2_data,
  input  logic        lane2_valid,
  input  logic        lane2_line,
  input  logic        lane2_field,

  input  logic        lane3_clk,
  input  logic        lane3_rst_n,
  input  logic [19:0] lane3_data,
  input  logic        lane3_valid,
  input  logic        lane3_line,
  input  logic        lane3_field,
  // COLUMN DRIVERS
  output logic [39:0] col_data,
  output logic        col_valid,
  output logic        col_line,
  output logic        col_field,

  // CORE
  input  logic        core_clk,
  input  logic        core_rst_n,

  // AHB-LITE
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] scan_in,               // chains 12 and 13 are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [13:0] scan_out
);

  logic             core_rst_sync_n;
  logic             core_rst_top_n;
  logic [3:0]       partition_rst_n;
  logic             fabric_rst_core_n;       // ahb_hresetn synchronized to core_clk
  logic             core_rst_fabric_n;       // core_rst_n synchronized to ahb_hclk

  logic [3:0]       line_ready;
  logic [3:0]       line_first;
  logic [3:0]       line_release;
  logic [3:0]       line_flush;
  logic [3:0]       buffer_flush;
  logic [3:0]       err_overflow;
  logic [3:0]       err_underflow;
  logic [3:0]       err_marker;
  logic [3:0]       err_lane_reset;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][11:0] xchg_west_out;           // stripe 0 has no west neighbor
  logic [3:0]       xchg_west_out_valid;
  logic [3:0][11:0] xchg_east_out;           // stripe 3 has no east neighbor
  logic [3:0]       xchg_east_out_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][11:0] xchg_west_in;
  logic [3:0]       xchg_west_in_valid;
  logic [3:0][11:0] xchg_east_in;
  logic [3:0]       xchg_east_in_valid;

  logic [3:0][11:0] out_pixel;
  logic [3:0]       out_valid;
  logic [3:0]       out_line;
  logic [3:0]       out_field;
  logic [3:0][10:0] out_row;
  logic [3:0][2:0]  partition_scan_out;

  logic [11:0]      cfg_threshold_h;
  logic [11:0]      cfg_threshold_v;
  logic             field_seen;
  logic             field_accept;
  logic             field_wanted;
  logic             field_open;
  logic             flush_wanted;
  logic             field_busy;
  logic [3:0]       lanes_ready;
  logic [3:0]       lanes_first;
  logic             data_released;
  logic             flush_released;
  logic             spacing_clear;
  logic             abort;
  logic             field_cut;
  logic             overrun;
  logic             mismatch;
  logic [15:0]      partition_errors;

  logic             control_enable;
  logic [11:0]      threshold_h;
  logic [11:0]      threshold_v;
  logic [10:0]      field_lines;
  logic             settings_written;
  logic             copy_enable;
  logic [11:0]      copy_threshold_h;
  logic [11:0]      copy_threshold_v;
  logic [10:0]      copy_field_lines;
  logic             copy_update;
  logic [35:0]      core_report;
  logic             core_report_taken;
  logic [35:0]      fabric_report;
  logic             fabric_report_update;

  // CORE RESET
  ffc_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // One register per partition and one for the top, all fed from the same
  // synchronizer, so every partition leaves reset on the same cycle. keep
  // stops synthesis from merging the copies.
  logic [3:0] partition_reset_fanout;
  logic       top_reset_fanout;

  for (genvar k = 0; k < 4; k++) begin : g_reset_fanout
    (* keep *)
    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n)
        partition_reset_fanout[k] <= 1'b0;
      else
        partition_reset_fanout[k] <= 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n)
      top_reset_fanout <= 1'b0;
    else
      top_reset_fanout <= 1'b1;
  end

  // The fan-out registers sit in the top's scan chain. In test mode the resets
  // come from the pin after them, so shifting never resets a partition.
  assign partition_rst_n = test_mode ? {4{core_rst_n}} : partition_reset_fanout;
  assign core_rst_top_n = test_mode ? core_rst_n : top_reset_fanout;

  // RESETS ACROSS THE HANDSHAKES
  // Each side sees the other side's reset through a plain synchronizer, asserted and
  // released on its own clock, so no register of one domain samples a link that the
  // other domain's reset is clearing. The flops have no reset of their own, because a
  // fabric reset must not read as a core reset, nor a core reset as a fabric reset.
  logic fabric_running_core;
  logic core_running_fabric;

  ffc_sync u_fabric_reset_core_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ahb_hresetn),
    .q     (fabric_running_core)
  );

  ffc_sync u_core_reset_fabric_sync (
    .clk   (ahb_hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running_fabric)
  );

  assign fabric_rst_core_n = test_mode ? ahb_hresetn : fabric_running_core;
  assign core_rst_fabric_n = test_mode ? core_rst_n : core_running_fabric;

  // PARTITIONS, WEST TO EAST
  ffc_stripe u_stripe0 (
    .core_clk            (core_clk),
    .core_rst_n          (partition_rst_n[0]),
    .lane_clk            (lane0_clk),
    .lane_rst_n          (lane0_rst_n),
    .lane_data           (lane0_data),
    .lane_valid          (lane0_valid),
    .lane_line           (lane0_line),
    .lane_field          (lane0_field),
    .boundary_west       (1'b0),
    .boundary_east       (1'b1),
    .cfg_threshold_h     (cfg_threshold_h),
    .cfg_threshold_v     (cfg_threshold_v),
    .line_ready          (line_ready[0]),
    .line_first          (line_first[0]),
    .line_release        (line_release[0]),
    .line_flush          (line_flush[0]),
    .buffer_flush        (buffer_flush[0]),
    .err_overflow        (err_overflow[0]),
    .err_underflow       (err_underflow[0]),
    .err_marker          (err_marker[0]),
    .err_lane_reset      (err_lane_reset[0]),
    .xchg_west_out       (xchg_west_out[0]),
    .xchg_west_out_valid (xchg_west_out_valid[0]),
    .xchg_west_in        (xchg_west_in[0]),
    .xchg_west_in_valid  (xchg_west_in_valid[0]),
    .xchg_east_out       (xchg_east_out[0]),
    .xchg_east_out_valid (xchg_east_out_valid[0]),
    .xchg_east_in        (xchg_east_in[0]),
    .xchg_east_in_valid  (xchg_east_in_valid[0]),
    .out_pixel           (out_pixel[0]),
    .out_valid           (out_valid[0]),
    .out_line            (out_line[0]),
    .out_field           (out_field[0]),
    .out_row             (out_row[0]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[2:0]),
    .scan_out            (partition_scan_out[0])
  );

  ffc_stripe u_stripe1 (
    .core_clk            (core_clk),
    .core_rst_n          (partition_rst_n[1]),
    .lane_clk            (lane1_clk),
    .lane_rst_n          (lane1_rst_n),
    .lane_data           (lane1_data),
    .lane_valid          (lane1_valid),
    .lane_line           (lane1_line),
    .lane_field          (lane1_field),
    .boundary_west       (1'b1),
    .boundary_east       (1'b1),
    .cfg_threshold_h     (cfg_threshold_h),
    .cfg_threshold_v     (cfg_threshold_v),
    .line_ready          (line_ready[1]),
    .line_first          (line_first[1]),
    .line_release        (line_release[1]),
    .line_flush          (line_flush[1]),
    .buffer_flush        (buffer_flush[1]),
    .err_overflow        (err_overflow[1]),
    .err_underflow       (err_underflow[1]),
    .err_marker          (err_marker[1]),
    .err_lane_reset      (err_lane_reset[1]),
    .xchg_west_out       (xchg_west_out[1]),
    .xchg_west_out_valid (xchg_west_out_valid[1]),
    .xchg_west_in        (xchg_west_in[1]),
    .xchg_west_in_valid  (xchg_west_in_valid[1]),
    .xchg_east_out       (xchg_east_out[1]),
    .xchg_east_out_valid (xchg_east_out_valid[1]),
    .xchg_east_in        (xchg_east_in[1]),
    .xchg_east_in_valid  (xchg_east_in_valid[1]),
    .out_pixel           (out_pixel[1]),
    .out_valid           (out_valid[1]),
    .out_line            (out_line[1]),
    .out_field           (out_field[1]),
    .out_row             (out_row[1]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[5:3]),
    .scan_out            (partition_scan_out[1])
  );

  ffc_stripe u_stripe2 (
    .core_clk            (core_clk),
    .core_rst_n          (partition_rst_n[2]),
    .lane_clk            (lane2_clk),
    .lane_rst_n          (lane2_rst_n),
    .lane_data           (lane2_data),
    .lane_valid          (lane2_valid),
    .lane_line           (lane2_line),
    .lane_field          (lane2_field),
    .boundary_west       (1'b1),
    .boundary_east       (1'b1),
    .cfg_threshold_h     (cfg_threshold_h),
    .cfg_threshold_v     (cfg_threshold_v),
    .line_ready          (line_ready[2]),
    .line_first          (line_first[2]),
    .line_release        (line_release[2]),
    .line_flush          (line_flush[2]),
    .buffer_flush        (buffer_flush[2]),
    .err_overflow        (err_overflow[2]),
    .err_underflow       (err_underflow[2]),
    .err_marker          (err_marker[2]),
    .err_lane_reset      (err_lane_reset[2]),
    .xchg_west_out       (xchg_west_out[2]),
    .xchg_west_out_valid (xchg_west_out_valid[2]),
    .xchg_west_in        (xchg_west_in[2]),
    .xchg_west_in_valid  (xchg_west_in_valid[2]),
    .xchg_east_out       (xchg_east_out[2]),
    .xchg_east_out_valid (xchg_east_out_valid[2]),
    .xchg_east_in        (xchg_east_in[2]),
    .xchg_east_in_valid  (xchg_east_in_valid[2]),
    .out_pixel           (out_pixel[2]),
    .out_valid           (out_valid[2]),
    .out_line            (out_line[2]),
    .out_field           (out_field[2]),
    .out_row             (out_row[2]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[8:6]),
    .scan_out            (partition_scan_out[2])
  );

  ffc_stripe u_stripe3 (
    .core_clk            (core_clk),
    .core_rst_n          (partition_rst_n[3]),
    .lane_clk            (lane3_clk),
    .lane_rst_n          (lane3_rst_n),
    .lane_data           (lane3_data),
    .lane_valid          (lane3_valid),
    .lane_line           (lane3_line),
    .lane_field          (lane3_field),
    .boundary_west       (1'b1),
    .boundary_east       (1'b0),
    .cfg_threshold_h     (cfg_threshold_h),
    .cfg_threshold_v     (cfg_threshold_v),
    .line_ready          (line_ready[3]),
    .line_first          (line_first[3]),
    .line_release        (line_release[3]),
    .line_flush          (line_flush[3]),
    .buffer_flush        (buffer_flush[3]),
    .err_overflow        (err_overflow[3]),
    .err_underflow       (err_underflow[3]),
    .err_marker          (err_marker[3]),
    .err_lane_reset      (err_lane_reset[3]),
    .xchg_west_out       (xchg_west_out[3]),
    .xchg_west_out_valid (xchg_west_out_valid[3]),
    .xchg_west_in        (xchg_west_in[3]),
    .xchg_west_in_valid  (xchg_west_in_valid[3]),
    .xchg_east_out       (xchg_east_out[3]),
    .xchg_east_out_valid (xchg_east_out_valid[3]),
    .xchg_east_in        (xchg_east_in[3]),
    .xchg_east_in_valid  (xchg_east_in_valid[3]),
    .out_pixel           (out_pixel[3]),
    .out_valid           (out_valid[3]),
    .out_line            (out_line[3]),
    .out_field           (out_field[3]),
    .out_row             (out_row[3]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:9]),
    .scan_out            (partition_scan_out[3])
  );

  assign scan_out = {2'b00, partition_scan_out[3], partition_scan_out[2], partition_scan_out[1], partition_scan_out[0]};

  // BOUNDARY EXCHANGE
  assign xchg_west_in[0] = '0;
  assign xchg_west_in_valid[0] = 1'b0;
  assign xchg_east_in[3] = '0;
  assign xchg_east_in_valid[3] = 1'b0;

  ffc_boundary_exchange u_exchange0 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_top_n),
    .eastward_data_in   (xchg_east_out[0]),
    .eastward_valid_in  (xchg_east_out_valid[0]),
    .eastward_data_out  (xchg_west_in[1]),
    .eastward_valid_out (xchg_west_in_valid[1]),
    .westward_data_in   (xchg_west_out[1]),
    .westward_valid_in  (xchg_west_out_valid[1]),
    .westward_data_out  (xchg_east_in[0]),
    .westward_valid_out (xchg_east_in_valid[0])
  );

  ffc_boundary_exchange u_exchange1 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_top_n),
    .eastward_data_in   (xchg_east_out[1]),
    .eastward_valid_in  (xchg_east_out_valid[1]),
    .eastward_data_out  (xchg_west_in[2]),
    .eastward_valid_out (xchg_west_in_valid[2]),
    .westward_data_in   (xchg_west_out[2]),
    .westward_valid_in  (xchg_west_out_valid[2]),
    .westward_data_out  (xchg_east_in[1]),
    .westward_valid_out (xchg_east_in_valid[1])
  );

  ffc_boundary_exchange u_exchange2 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_top_n),
    .eastward_data_in   (xchg_east_out[2]),
    .eastward_valid_in  (xchg_east_out_valid[2]),
    .eastward_data_out  (xchg_west_in[3]),
    .eastward_valid_out (xchg_west_in_valid[3]),
    .westward_data_in   (xchg_west_out[3]),
    .westward_valid_in  (xchg_west_out_valid[3]),
    .westward_data_out  (xchg_east_in[2]),
    .westward_valid_out (xchg_east_in_valid[2])
  );

  // LINE RELEASE
  ffc_deskew u_deskew (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_top_n),
    .line_ready       (line_ready),
    .line_first       (line_first),
    .err_overflow     (err_overflow),
    .err_underflow    (err_underflow),
    .err_marker       (err_marker),
    .err_lane_reset   (err_lane_reset),
    .mismatch         (mismatch),
    .overrun          (overrun),
    .field_open       (field_open),
    .flush_wanted     (flush_wanted),
    .field_busy       (field_busy),
    .field_accept     (field_accept),
    .field_wanted     (field_wanted),
    .field_seen       (field_seen),
    .lanes_ready      (lanes_ready),
    .lanes_first      (lanes_first),
    .data_released    (data_released),
    .flush_released   (flush_released),
    .spacing_clear    (spacing_clear),
    .abort            (abort),
    .partition_errors (partition_errors),
    .field_cut        (field_cut),
    .line_release     (line_release),
    .line_flush       (line_flush),
    .buffer_flush     (buffer_flush)
  );

  // FIELD TIMING
  ffc_field_timing u_field_timing (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_top_n),
    .copy_enable      (copy_enable),
    .copy_threshold_h (copy_threshold_h),
    .copy_threshold_v (copy_threshold_v),
    .copy_field_lines (copy_field_lines),
    .copy_update      (copy_update),
    .cfg_threshold_h  (cfg_threshold_h),
    .cfg_threshold_v  (cfg_threshold_v),
    .field_seen       (field_seen),
    .lanes_ready      (lanes_ready),
    .lanes_first      (lanes_first),
    .data_released    (data_released),
    .flush_released   (flush_released),
    .spacing_clear    (spacing_clear),
    .abort            (abort),
    .field_accept     (field_accept),
    .field_wanted     (field_wanted),
    .field_open       (field_open),
    .flush_wanted     (flush_wanted),
    .field_busy       (field_busy),
    .overrun          (overrun),
    .partition_errors (partition_errors),
    .mismatch         (mismatch),
    .report_taken     (core_report_taken),
    .report           (core_report)
  );

  // OUTPUT FORMATTER
  ffc_formatter u_formatter (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_top_n),
    .stripe_pixel (out_pixel),
    .stripe_valid (out_valid),
    .stripe_line  (out_line),
    .stripe_field (out_field),
    .stripe_row   (out_row),
    .field_cut    (field_cut),
    .field_accept (field_accept),
    .col_data     (col_data),
    .col_valid    (col_valid),
    .col_line     (col_line),
    .col_field    (col_field),
    .mismatch     (mismatch)
  );

  // REGISTERS
  ffc_ahb_regs u_ahb_regs (
    .ahb_hclk         (ahb_hclk),
    .ahb_hresetn      (ahb_hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq),
    .control_enable   (control_enable),
    .threshold_h      (threshold_h),
    .threshold_v      (threshold_v),
    .field_lines      (field_lines),
    .settings_written (settings_written),
    .report           (fabric_report),
    .report_update    (fabric_report_update),
    .core_in_reset    (~core_rst_fabric_n)
  );

  // SETTINGS TO THE CORE
  // The core copy is cleared only by the core reset, so the core keeps its
  // settings through a fabric reset until the reset values arrive.
  ffc_handshake #(
    .WIDTH (36)
  ) u_settings_handshake (
    .source_clk        (ahb_hclk),
    .source_rst_n      (ahb_hresetn),
    .source_peer_rst_n (core_rst_fabric_n),
    .source_send       (settings_written),
    .source_data       ({control_enable, threshold_v, threshold_h, field_lines}),
    /* verilator lint_off PINCONNECTEMPTY */
    .source_taken      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .target_clk        (core_clk),
    .target_rst_n      (core_rst_top_n),
    .target_peer_rst_n (fabric_rst_core_n),
    .target_data       ({copy_enable, copy_threshold_v, copy_threshold_h, copy_field_lines}),
    .target_update     (copy_update)
  );

  // REPORT TO THE FABRIC
  // A report is sent whenever the link is free. The fabric copy is cleared by
  // either reset, so STATUS and FIELD_COUNT read zero while the core is in reset.
  ffc_handshake #(
    .WIDTH (36)
  ) u_report_handshake (
    .source_clk        (core_clk),
    .source_rst_n      (core_rst_top_n),
    .source_peer_rst_n (fabric_rst_core_n),
    .source_send       (1'b1),
    .source_data       (core_report),
    .source_taken      (core_report_taken),
    .target_clk        (ahb_hclk),
    .target_rst_n      (ahb_hresetn & core_rst_fabric_n),
    .target_peer_rst_n (core_rst_fabric_n),
    .target_data       (fabric_report),
    .target_update     (fabric_report_update)
  );

endmodule
