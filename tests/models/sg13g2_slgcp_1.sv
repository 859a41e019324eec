// Scan clock gate of the kit, for simulators that build the other cells from Liberty.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch <= GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
