`timescale 1ns/1ps

module buffer_occupancy_tb;
  import ffc_pkg::*;

  localparam int ENTRIES = 32;
  localparam int WRITER_LIMIT = 29;          // peak of the writer's view with 8 words of skew

  ffc_tb u_bench ();

  // POINTERS
  logic [STRIPES-1:0][5:0] write_pointer;    // lane side
  logic [STRIPES-1:0][5:0] read_seen;        // read pointer as the lane side decodes it
  logic [STRIPES-1:0][5:0] write_seen;       // write pointer as the core side decodes it
  logic [STRIPES-1:0][5:0] read_pointer;     // core side

  assign write_pointer[0] = u_bench.dut.u_stripe0.u_buffer.u_capture.write_pointer;
  assign write_pointer[1] = u_bench.dut.u_stripe1.u_buffer.u_capture.write_pointer;
  assign write_pointer[2] = u_bench.dut.u_stripe2.u_buffer.u_capture.write_pointer;
  assign write_pointer[3] = u_bench.dut.u_stripe3.u_buffer.u_capture.write_pointer;
  assign read_seen[0] = u_bench.dut.u_stripe0.u_buffer.u_capture.read_pointer;
  assign read_seen[1] = u_bench.dut.u_stripe1.u_buffer.u_capture.read_pointer;
  assign read_seen[2] = u_bench.dut.u_stripe2.u_buffer.u_capture.read_pointer;
  assign read_seen[3] = u_bench.dut.u_stripe3.u_buffer.u_capture.read_pointer;
  assign write_seen[0] = u_bench.dut.u_stripe0.u_buffer.write_seen;
  assign write_seen[1] = u_bench.dut.u_stripe1.u_buffer.write_seen;
  assign write_seen[2] = u_bench.dut.u_stripe2.u_buffer.write_seen;
  assign write_seen[3] = u_bench.dut.u_stripe3.u_buffer.write_seen;
  assign read_pointer[0] = u_bench.dut.u_stripe0.u_buffer.read_pointer;
  assign read_pointer[1] = u_bench.dut.u_stripe1.u_buffer.read_pointer;
  assign read_pointer[2] = u_bench.dut.u_stripe2.u_buffer.read_pointer;
  assign read_pointer[3] = u_bench.dut.u_stripe3.u_buffer.read_pointer;

  // PEAKS
  // Unread words are sampled on the core clock, the writer's view on the lane clock.
  int writer_peak [STRIPES];
  int held_peak [STRIPES];
  int reader_peak [STRIPES];

  for (genvar k = 0; k < STRIPES; k++) begin : g_lane
    always @(posedge u_bench.lane_clk[k]) begin
      if (u_bench.monitors_on && int'(6'(write_pointer[k] - read_seen[k])) > writer_peak[k])
        writer_peak[k] = int'(6'(write_pointer[k] - read_seen[k]));
    end

    always @(posedge u_bench.core_clk) begin
      if (u_bench.monitors_on) begin
        if (int'(6'(write_pointer[k] - read_pointer[k])) > held_peak[k])
          held_peak[k] = int'(6'(write_pointer[k] - read_pointer[k]));
        if (int'(6'(write_seen[k] - read_pointer[k])) > reader_peak[k])
          reader_peak[k] = int'(6'(write_seen[k] - read_pointer[k]));
      end
    end
  end

  // REPORT
  // ffc_tb ends the run, and its verdict is printed before this one.
  final begin
    int worst;
    worst = 0;
    for (int k = 0; k < STRIPES; k++) begin
      $display("lane %0d buffer: writer's view %0d, unread %0d, core's view %0d of %0d words", k, writer_peak[k],
               held_peak[k], reader_peak[k], ENTRIES);
      $display("FIGURE buffer%0d_peak_words %0d", k, writer_peak[k]);
      if (writer_peak[k] > worst) worst = writer_peak[k];
    end
    $display("FIGURE buffer_margin_words %0d", ENTRIES - worst);
    if (worst == 0) $display("OCCUPANCY FAIL: no word was written");
    else if (worst > WRITER_LIMIT) $display("OCCUPANCY FAIL: %0d words seen by a writer, limit %0d", worst, WRITER_LIMIT);
    else $display("OCCUPANCY PASS: %0d words seen by a writer, limit %0d, margin %0d", worst, WRITER_LIMIT,
                  ENTRIES - worst);
  end

endmodule
