// Two-stage signed multiplier, a carry-save tree first and the final adder second.
module ttdbf_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int ROWS = B_WIDTH + 1;

  // Rows left after a number of 3:2 passes
  function automatic int rows_after(input int passes);
    int count;
    count = ROWS;
    for (int pass = 0; pass < passes; pass++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int pass_count();
    int passes;
    passes = 0;
    while (rows_after(passes) > 2)
      passes++;
    return passes;
  endfunction

  localparam int PASSES = pass_count();

  // PARTIAL PRODUCTS
  // The row of the sign bit of b is subtracted as its complement plus one, and the one is
  // a row of its own. Every row is full width, so the tree works modulo 2^WIDTH.
  logic [WIDTH-1:0] a_extended;
  logic [WIDTH-1:0] tree [PASSES+1][ROWS] /* verilator split_var */;

  assign a_extended = WIDTH'(a);

  for (genvar row = 0; row < B_WIDTH - 1; row++) begin : g_row
    assign tree[0][row] = b[row] ? a_extended << row : '0;
  end
  assign tree[0][B_WIDTH-1] = b[B_WIDTH-1] ? ~(a_extended << (B_WIDTH - 1)) : '0;
  assign tree[0][B_WIDTH] = WIDTH'(b[B_WIDTH-1]);

  // CARRY-SAVE TREE
  for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass
    localparam int IN_ROWS = rows_after(pass);
    localparam int TRIPLES = IN_ROWS / 3;

    for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = tree[pass][3*triple];
      assign y = tree[pass][3*triple+1];
      assign z = tree[pass][3*triple+2];
      assign tree[pass+1][2*triple] = x ^ y ^ z;
      assign tree[pass+1][2*triple+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar rest = 3 * TRIPLES; rest < IN_ROWS; rest++) begin : g_rest
      assign tree[pass+1][rest-TRIPLES] = tree[pass][rest];
    end

    for (genvar unused = IN_ROWS - TRIPLES; unused < ROWS; unused++) begin : g_unused
      assign tree[pass+1][unused] = '0;
    end
  end

  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row <= tree[PASSES][0];
    carry_row <= tree[PASSES][1];
  end

  // FINAL ADDER
  always_ff @(posedge clk) begin
    product <= sum_row + carry_row;
  end

endmodule
