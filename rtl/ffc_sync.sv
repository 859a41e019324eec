// Multi-flop synchronizer built from kit reset flip-flops.
module ffc_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES:0] chain;

  if (STAGES < 2) begin : g_check
    $error("ffc_sync needs at least two stages");
  end

  assign chain[0] = d;

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    sg13g2_dfrbp_1 u_flop (
      .CLK    (clk),
      .D      (chain[stage]),
      .RESET_B(rst_n),
      .Q      (chain[stage+1]),
      .Q_N    ()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  assign q = chain[STAGES];

endmodule
