// Reset synchronizer with asynchronous assertion and release on the clock.
module ffc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first;
  logic second;

  /* verilator lint_off PINCONNECTEMPTY */
  sg13g2_dfrbp_1 u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESET_B(rst_n),
    .Q      (first),
    .Q_N    ()
  );

  sg13g2_dfrbp_1 u_second (
    .CLK    (clk),
    .D      (first),
    .RESET_B(rst_n),
    .Q      (second),
    .Q_N    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The synchronizer flops sit in a scan chain, so in test mode the reset is taken
  // from the pin to keep shifting from resetting the domain.
  assign rst_sync_n = test_mode ? rst_n : second;

endmodule
