// Two-stage signed multiplier, partial products first and the final adder second.
module ttdbf_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int LOW_PRODUCT_WIDTH = A_WIDTH + LOW_WIDTH;
  localparam int HIGH_PRODUCT_WIDTH = A_WIDTH + HIGH_WIDTH;

  // PARTIAL PRODUCTS
  logic signed [LOW_WIDTH:0]              b_low;   // unsigned low half, zero extended
  logic signed [HIGH_WIDTH-1:0]           b_high;
  logic signed [LOW_PRODUCT_WIDTH-1:0]    low_full;
  logic signed [LOW_PRODUCT_WIDTH-1:0]    low_product;
  logic signed [HIGH_PRODUCT_WIDTH-1:0]   high_product;

  assign b_low = {1'b0, b[LOW_WIDTH-1:0]};
  assign b_high = b[B_WIDTH-1:LOW_WIDTH];
  assign low_full = a * b_low;

  always_ff @(posedge clk) begin
    low_product <= low_full;
    high_product <= a * b_high;
  end

  // FINAL ADDER
  logic signed [A_WIDTH+B_WIDTH-1:0] high_shifted;
  logic signed [A_WIDTH+B_WIDTH-1:0] low_extended;

  assign high_shifted = {high_product, {LOW_WIDTH{1'b0}}};
  assign low_extended = (A_WIDTH + B_WIDTH)'(low_product);

  always_ff @(posedge clk) begin
    product <= high_shifted + low_extended;
  end

endmodule
