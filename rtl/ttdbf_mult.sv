// Two-stage signed multiplier, a carry-save tree first and a carry-select final adder second.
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
  localparam int SEGMENT = 8;
  localparam int SEGMENTS = (WIDTH + SEGMENT - 1) / SEGMENT;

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
  // Each byte is added for both carries in and the carry selects between them, so no
  // ripple chain is longer than one segment.
  logic [SEGMENTS*SEGMENT-1:0] sum_padded;
  logic [SEGMENTS*SEGMENT-1:0] carry_padded;
  logic [SEGMENTS*SEGMENT-1:0] total;
  logic [SEGMENTS:0]           segment_carry;

  assign sum_padded = (SEGMENTS * SEGMENT)'(sum_row);
  assign carry_padded = (SEGMENTS * SEGMENT)'(carry_row);
  assign segment_carry[0] = 1'b0;

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    logic [SEGMENT:0] without_carry;
    logic [SEGMENT:0] with_carry;

    assign without_carry = {1'b0, sum_padded[segment*SEGMENT +: SEGMENT]}
                           + {1'b0, carry_padded[segment*SEGMENT +: SEGMENT]};
    assign with_carry = {1'b0, sum_padded[segment*SEGMENT +: SEGMENT]}
                        + {1'b0, carry_padded[segment*SEGMENT +: SEGMENT]} + (SEGMENT + 1)'(1);
    assign total[segment*SEGMENT +: SEGMENT] = segment_carry[segment] ? with_carry[SEGMENT-1:0]
                                                                      : without_carry[SEGMENT-1:0];
    assign segment_carry[segment+1] = segment_carry[segment] ? with_carry[SEGMENT]
                                                             : without_carry[SEGMENT];
  end

  always_ff @(posedge clk) begin
    product <= total[WIDTH-1:0];
  end

endmodule
