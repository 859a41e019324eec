// Two-port 512x32 SRAM with a registered read port.
module ffc_sram_2p (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data             // one cycle after the macro output
);

  logic [31:0] macro_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_port_read;           // port A is write only
  /* verilator lint_on UNUSEDSIGNAL */
  logic        write_select;
  logic        read_select;

  // Both memory enables are held low in test mode so that scan shift never touches the array.
  assign write_select = write_enable & ~test_mode;
  assign read_select  = read_enable & ~test_mode;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK        (clk),
    .A_MEN        (write_select),
    .A_WEN        (write_select),
    .A_REN        (1'b0),
    .A_ADDR       (write_address),
    .A_DIN        (write_data),
    .A_DLY        (1'b1),
    .A_DOUT       (write_port_read),
    .A_BM         ({32{1'b1}}),
    .A_BIST_CLK   (1'b0),
    .A_BIST_EN    (1'b0),
    .A_BIST_MEN   (1'b0),
    .A_BIST_WEN   (1'b0),
    .A_BIST_REN   (1'b0),
    .A_BIST_ADDR  (9'd0),
    .A_BIST_DIN   (32'd0),
    .A_BIST_BM    (32'd0),
    .B_CLK        (clk),
    .B_MEN        (read_select),
    .B_WEN        (1'b0),
    .B_REN        (read_select),
    .B_ADDR       (read_address),
    .B_DIN        (32'd0),
    .B_DLY        (1'b1),
    .B_DOUT       (macro_read),
    .B_BM         ({32{1'b1}}),
    .B_BIST_CLK   (1'b0),
    .B_BIST_EN    (1'b0),
    .B_BIST_MEN   (1'b0),
    .B_BIST_WEN   (1'b0),
    .B_BIST_REN   (1'b0),
    .B_BIST_ADDR  (9'd0),
    .B_BIST_DIN   (32'd0),
    .B_BIST_BM    (32'd0)
  );

  // Clock to output is 6.6 ns at the slow corner, so the output is captured before any logic.
  always_ff @(posedge clk) begin
    read_data <= macro_read;
  end

endmodule
