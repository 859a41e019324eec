// One register stage each way for the edge-column words between two neighboring stripes.
module ffc_boundary_exchange (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // WEST STRIPE TO EAST STRIPE
  input  logic [11:0] eastward_data_in,      // west stripe's xchg_east_out
  input  logic        eastward_valid_in,
  output logic [11:0] eastward_data_out,     // east stripe's xchg_west_in
  output logic        eastward_valid_out,

  // EAST STRIPE TO WEST STRIPE
  input  logic [11:0] westward_data_in,      // east stripe's xchg_west_out
  input  logic        westward_valid_in,
  output logic [11:0] westward_data_out,     // west stripe's xchg_east_in
  output logic        westward_valid_out
);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      eastward_data_out <= '0;
      eastward_valid_out <= 1'b0;
      westward_data_out <= '0;
      westward_valid_out <= 1'b0;
    end else begin
      eastward_data_out <= eastward_data_in;
      eastward_valid_out <= eastward_valid_in;
      westward_data_out <= westward_data_in;
      westward_valid_out <= westward_valid_in;
    end
  end

endmodule
