// Function of the kit's integrated clock gate: a latch open while CLK is low, then an AND with CLK.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic open_gate;

  always_latch begin
    if (!CLK)
      open_gate = GATE | SCE;
  end

  assign GCLK = CLK & open_gate;

endmodule
