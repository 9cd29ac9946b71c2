// A flop behind ttdbf_clock_gate against a flop with the same enable on the free clock.
module clock_gate_unit (
  input  logic       clk,
  input  logic       enable_next,
  input  logic       test_next,
  input  logic [3:0] data_next
);

  // SOURCES
  // Enable, test enable and data come from flops on clk, as they do in the lane.
  logic       enable;
  logic       test_enable;
  logic [3:0] data;

  always_ff @(posedge clk) begin
    enable <= enable_next;
    test_enable <= test_next;
    data <= data_next;
  end

  // GATED AND ENABLED FLOPS
  logic       gated_clk;
  logic [3:0] gated_value = 4'd0;
  logic [3:0] enabled_value = 4'd0;

  ttdbf_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    gated_value <= data;
  end

  always_ff @(posedge clk) begin
    if (enable || test_enable)
      enabled_value <= data;
  end

  always_comb assert (gated_value == enabled_value);

endmodule
