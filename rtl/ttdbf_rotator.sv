// Rotator that turns each forward bin by its pair's carrier phase and phase ramp.
module ttdbf_rotator
  import ttdbf_pkg::*;
  import ttdbf_tables_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 bin_valid,
  input  logic [3:0]           bin_index,
  input  logic signed [19:0]   bin_real,
  input  logic signed [19:0]   bin_imag,
  input  logic [BANK_BITS-1:0] bin_bank,
  input  logic [2:0]           bin_beam,
  input  logic [15:0]          bin_carrier,
  input  logic [15:0]          bin_step,
  input  logic                 bin_first,
  input  logic                 bin_last,

  output logic                 rot_valid,
  output logic [3:0]           rot_bin,
  output logic signed [19:0]   rot_real,
  output logic signed [19:0]   rot_imag,
  output logic [BANK_BITS-1:0] rot_bank,
  output logic [2:0]           rot_beam,
  output logic                 rot_first,
  output logic                 rot_last
);

  localparam int TAG_BITS = 4 + BANK_BITS + 3 + 1 + 1;

  logic [6:0]          valid_line;   // one bit per pipeline stage
  logic [TAG_BITS-1:0] tag_line [7];

  // PHASE
  // The bin index read as a 4-bit signed number is the subband index s. Adding 32 before
  // the top ten bits are taken gives i = R(theta, 6) mod 1024.
  logic signed [3:0]  subband;
  logic [15:0]        ramp;
  logic [15:0]        phase;
  logic [9:0]         phase_index;
  logic signed [19:0] phase_real;
  logic signed [19:0] phase_imag;

  assign subband = bin_index;
  assign ramp = 16'(subband * $signed({1'b0, bin_step}));
  assign phase = bin_carrier + ramp + 16'd32;

  always_ff @(posedge clk) begin
    phase_index <= 10'(phase >> 6);
    phase_real <= bin_real;
    phase_imag <= bin_imag;
  end

  // QUARTER-WAVE TABLE
  logic [1:0]         quadrant;
  logic [7:0]         offset;
  logic [8:0]         near_index;
  logic [8:0]         far_index;
  logic [15:0]        sine_size;
  logic [15:0]        cosine_size;
  logic               sine_negative;
  logic               cosine_negative;
  logic signed [19:0] table_real;
  logic signed [19:0] table_imag;
  logic signed [20:0] table_sum;

  assign quadrant = phase_index[9:8];
  assign offset = phase_index[7:0];
  assign near_index = {1'b0, offset};
  assign far_index = 9'd256 - near_index;

  always_ff @(posedge clk) begin
    sine_size <= sine_quarter(quadrant[0] ? far_index : near_index);
    cosine_size <= sine_quarter(quadrant[0] ? near_index : far_index);
    sine_negative <= quadrant[1];
    cosine_negative <= quadrant[1] ^ quadrant[0];
    table_real <= phase_real;
    table_imag <= phase_imag;
    table_sum <= 21'(phase_real) + 21'(phase_imag);
  end

  // SIGNS
  // The signs are applied as inverted operands with carries, so each factor takes one adder.
  logic [16:0]        sine_term;
  logic [16:0]        cosine_term;
  logic [16:0]        cosine_negated;
  logic signed [15:0] cosine;
  logic signed [16:0] sine_plus_cosine;
  logic signed [16:0] sine_minus_cosine;
  logic signed [20:0] factor_sum;
  logic signed [19:0] factor_real;
  logic signed [19:0] factor_imag;

  assign sine_term = sine_negative ? ~{1'b0, sine_size} : {1'b0, sine_size};
  assign cosine_term = cosine_negative ? ~{1'b0, cosine_size} : {1'b0, cosine_size};
  assign cosine_negated = ~cosine_term;

  always_ff @(posedge clk) begin
    cosine <= cosine_negative ? -cosine_size : cosine_size;
    sine_plus_cosine <= sine_term + cosine_term + 17'(sine_negative) + 17'(cosine_negative);
    sine_minus_cosine <= sine_term + cosine_negated + 17'(sine_negative) + 17'(!cosine_negative);
    factor_sum <= table_sum;
    factor_real <= table_real;
    factor_imag <= table_imag;
  end

  // COMPLEX MULTIPLY
  // Three products instead of four. With m1 = cos (Re X + Im X), m2 = Re X (sin - cos) and
  // m3 = Im X (sin + cos), Re Z = m1 - m3 and Im Z = m1 + m2 before rounding.
  logic signed [36:0] sum_cosine;
  logic signed [36:0] real_difference;
  logic signed [36:0] imag_sum;

  ttdbf_mult #(.A_WIDTH(21), .B_WIDTH(16)) u_sum_cosine (
    .clk, .a(factor_sum), .b(cosine), .product(sum_cosine)
  );
  ttdbf_mult #(.A_WIDTH(20), .B_WIDTH(17)) u_real_difference (
    .clk, .a(factor_real), .b(sine_minus_cosine), .product(real_difference)
  );
  ttdbf_mult #(.A_WIDTH(20), .B_WIDTH(17)) u_imag_sum (
    .clk, .a(factor_imag), .b(sine_plus_cosine), .product(imag_sum)
  );

  // ROUND AND SATURATE
  // The products are combined with the rounding term in one cycle and saturated in the next.
  logic [39:0]        turned_real;
  logic [39:0]        turned_imag;
  logic signed [22:0] rounded_real;
  logic signed [22:0] rounded_imag;

  assign turned_real = 40'(sum_cosine) - 40'(imag_sum) + 40'd16384;
  assign turned_imag = 40'(sum_cosine) + 40'(real_difference) + 40'd16384;

  always_ff @(posedge clk) begin
    rounded_real <= turned_real[37:15];
    rounded_imag <= turned_imag[37:15];
  end

  always_ff @(posedge clk) begin
    rot_real <= rounded_real[22:19] == {4{rounded_real[19]}} ? rounded_real[19:0]
                                                             : {rounded_real[22], {19{!rounded_real[22]}}};
    rot_imag <= rounded_imag[22:19] == {4{rounded_imag[19]}} ? rounded_imag[19:0]
                                                             : {rounded_imag[22], {19{!rounded_imag[22]}}};
  end

  // TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_line <= '0;
    else
      valid_line <= {valid_line[5:0], bin_valid};
  end

  always_ff @(posedge clk) begin
    tag_line[0] <= {bin_index, bin_bank, bin_beam, bin_first, bin_last};
    for (int stage = 1; stage < 7; stage++)
      tag_line[stage] <= tag_line[stage-1];
  end

  assign rot_valid = valid_line[6];
  assign {rot_bin, rot_bank, rot_beam, rot_first, rot_last} = tag_line[6];

endmodule
