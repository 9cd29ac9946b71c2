// Shared 16-point radix-2^2 FFT with its input arbiter, for lane bursts and inverse transforms.
module ttdbf_fft16
  import ttdbf_pkg::*;
  import ttdbf_tables_pkg::*;
#(
  parameter int LANES = READ_LANES
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [LANES-1:0]                 fwd_valid,
  output logic [LANES-1:0]                 fwd_ready,
  input  logic [LANES-1:0][17:0]           fwd_real,
  input  logic [LANES-1:0][17:0]           fwd_imag,
  input  logic [LANES-1:0][BANK_BITS-1:0]  fwd_bank,
  input  logic [LANES-1:0][2:0]            fwd_beam,
  input  logic [LANES-1:0][15:0]           fwd_carrier,
  input  logic [LANES-1:0][15:0]           fwd_step,
  input  logic [LANES-1:0]                 fwd_first,
  input  logic [LANES-1:0]                 fwd_last,

  input  logic                             inv_valid,
  output logic                             inv_ready,
  input  logic signed [19:0]               inv_real,
  input  logic signed [19:0]               inv_imag,
  input  logic [2:0]                       inv_beam,

  output logic                             bin_valid,
  output logic [3:0]                       bin_index,
  output logic signed [19:0]               bin_real,
  output logic signed [19:0]               bin_imag,
  output logic [BANK_BITS-1:0]             bin_bank,
  output logic [2:0]                       bin_beam,
  output logic [15:0]                      bin_carrier,
  output logic [15:0]                      bin_step,
  output logic                             bin_first,
  output logic                             bin_last,

  output logic                             ifft_valid,
  output logic [3:0]                       ifft_index,
  output logic signed [19:0]               ifft_real,
  output logic signed [19:0]               ifft_imag,
  output logic [2:0]                       ifft_beam,
  output logic                             ifft_pending   // an inverse burst is granted or inside the pipeline
);

  localparam int TAG_BITS = 1 + BANK_BITS + 3 + 16 + 16 + 1 + 1;

  // R(p + x + carry - 1, 1) on 20-bit operands, 21 bits wide
  function automatic logic signed [20:0] halve(input logic signed [19:0] p,
                                               input logic signed [19:0] x,
                                               input logic [1:0] carry);
    logic [21:0] total;
    total = 22'(p) + 22'(x) + 22'(carry);
    return total[21:1];
  endfunction

  function automatic logic signed [19:0] saturate(input logic signed [20:0] value);
    if (value[20] != value[19])
      return {value[20], {19{!value[20]}}};
    return value[19:0];
  endfunction

  function automatic logic [3:0] reverse(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  // INPUT ARBITER
  // A grant is held for exactly 16 cycles, and the points are taken in the 16 cycles that follow, one cycle behind it.
  // Each source registers its own ready, so both sides see the same transfer from registers. A source whose points
  // are being taken is left out of the choice, because its valid still belongs to that burst.
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic [LANES-1:0]     lane_grant;
  logic                 inverse_grant;
  logic [LANES-1:0]     lane_take;       // grant of the previous cycle
  logic                 inverse_take;
  logic [LANE_BITS-1:0] last_lane;
  logic [3:0]           grant_count;
  logic [3:0]           point_count;
  logic                 granted;
  logic                 transfer;
  logic                 decide;
  logic [LANES-1:0]     lane_eligible;
  logic [LANES-1:0]     lane_later;
  logic                 pick_inverse;
  logic                 pick_lane;
  logic [LANE_BITS-1:0] picked_lane;

  assign granted = inverse_grant || |lane_grant;
  assign transfer = inverse_take ? inv_valid : |(lane_take & fwd_valid);
  assign decide = !granted || grant_count == 4'd15;

  always_comb begin
    lane_eligible = fwd_valid & ~lane_take;
    for (int lane = 0; lane < LANES; lane++)
      lane_later[lane] = lane_eligible[lane] && LANE_BITS'(lane) > last_lane;
    pick_inverse = inv_valid && !inverse_take;
    pick_lane = 1'b0;
    picked_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_eligible[lane]) begin
        pick_lane = 1'b1;
        picked_lane = LANE_BITS'(lane);
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_later[lane])
        picked_lane = LANE_BITS'(lane);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_grant <= '0;
      inverse_grant <= 1'b0;
      lane_take <= '0;
      inverse_take <= 1'b0;
      last_lane <= '0;
      grant_count <= 4'd0;
      point_count <= 4'd0;
    end else begin
      lane_take <= lane_grant;
      inverse_take <= inverse_grant;
      if (decide) begin
        inverse_grant <= pick_inverse;
        for (int lane = 0; lane < LANES; lane++)
          lane_grant[lane] <= !pick_inverse && pick_lane && picked_lane == LANE_BITS'(lane);
        if (!pick_inverse && pick_lane)
          last_lane <= picked_lane;
      end
      if (granted)
        grant_count <= grant_count + 4'd1;
      if (transfer)
        point_count <= point_count + 4'd1;
    end
  end

  // A granted source keeps its valid high until its 16th point is taken.
  always_ff @(posedge clk) begin
    if (inverse_take)
      assert (inv_valid);
    if (lane_take != '0)
      assert ((lane_take & fwd_valid) != '0);
  end

  assign fwd_ready = lane_grant;
  assign inv_ready = inverse_grant;

  // INPUT SELECT
  // Forward points enter as 4 u, inverse points with real and imaginary parts swapped.
  logic signed [19:0]  select_real;
  logic signed [19:0]  select_imag;
  logic [TAG_BITS-1:0] select_tags;

  always_comb begin
    select_real = inv_imag;
    select_imag = inv_real;
    select_tags = {1'b1, {BANK_BITS{1'b0}}, inv_beam, 34'd0};
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_take[lane]) begin
        select_real = {fwd_real[lane], 2'b00};
        select_imag = {fwd_imag[lane], 2'b00};
        select_tags = {1'b0, fwd_bank[lane], fwd_beam[lane], fwd_carrier[lane], fwd_step[lane],
                       fwd_first[lane], fwd_last[lane]};
      end
    end
  end

  // BURST TAGS
  // Point 0 of a burst leaves the pipeline 24 cycles after it enters and bursts are at least
  // 16 cycles apart, so at most two bursts wait here for their output.
  logic [TAG_BITS-1:0] tag_queue [2];
  logic                tag_write;
  logic                tag_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= 1'b0;
    end else if (transfer && point_count == 4'd0) begin
      tag_write <= !tag_write;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_tag_entry
    logic                tag_clock;
    logic [TAG_BITS-1:0] tags;

    ttdbf_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (transfer && point_count == 4'd0 && tag_write == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      tags <= select_tags;
    end

    assign tag_queue[entry] = tags;
  end

  // INPUT REGISTER
  logic               input_valid;
  logic [3:0]         input_index;
  logic signed [19:0] input_real;
  logic signed [19:0] input_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= transfer;
  end

  always_ff @(posedge clk) begin
    input_index <= point_count;
    input_real <= select_real;
    input_imag <= select_imag;
  end

  // BUTTERFLY STAGES
  // Stage s pairs points 8 >> s apart in a single-path delay feedback loop. The delay line
  // shifts every cycle, so a point always meets its partner whatever the gap between bursts.
  logic               stage_in_valid [4];
  logic [3:0]         stage_in_index [4];
  logic signed [19:0] stage_in_real [4];
  logic signed [19:0] stage_in_imag [4];
  logic               stage_out_valid [4];
  logic [3:0]         stage_out_index [4];
  logic signed [19:0] stage_out_real [4];
  logic signed [19:0] stage_out_imag [4];
  logic               stage_next_valid [4];
  logic [3:0]         stage_next_index [4];

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    localparam int DELAY = 8 >> stage;
    localparam int PAIR_BIT = 3 - stage;
    localparam int ROTATE_BIT = (stage == 0) ? 3 : PAIR_BIT + 1;
    localparam bit ROTATE = (stage == 1) || (stage == 3);

    logic signed [19:0] delay_real [DELAY];
    logic signed [19:0] delay_imag [DELAY];
    logic [DELAY-1:0]   delay_pending;   // entry holds a difference still to be sent

    logic               second;
    logic               minus_j;
    logic signed [19:0] p_real;
    logic signed [19:0] p_imag;
    logic signed [19:0] q_real;
    logic signed [19:0] q_imag;
    logic signed [19:0] sum_real;
    logic signed [19:0] sum_imag;
    logic signed [19:0] difference_real;
    logic signed [19:0] difference_imag;
    logic signed [19:0] next_real;
    logic signed [19:0] next_imag;
    logic               next_valid;
    logic [3:0]         next_index;
    logic               out_valid;
    logic [3:0]         out_index;
    logic signed [19:0] out_real;
    logic signed [19:0] out_imag;

    assign second = stage_in_valid[stage] && stage_in_index[stage][PAIR_BIT];
    assign minus_j = ROTATE && stage_in_index[stage][ROTATE_BIT];
    assign p_real = delay_real[DELAY-1];
    assign p_imag = delay_imag[DELAY-1];
    assign q_real = stage_in_real[stage];
    assign q_imag = stage_in_imag[stage];

    // Sums stay inside 20 bits. Only p - q with p at the positive and q at the negative limit
    // overflows, so the differences saturate. A point turned by -j is always a rounded
    // difference, which never reaches -2^19, so -j q = (Im q, -Re q) needs no saturation.
    assign sum_real = 20'(halve(p_real, minus_j ? q_imag : q_real, 2'd1));
    assign difference_real = saturate(halve(p_real, minus_j ? ~q_imag : ~q_real, 2'd2));
    assign sum_imag = 20'(halve(p_imag, minus_j ? ~q_real : q_imag, minus_j ? 2'd2 : 2'd1));
    assign difference_imag = minus_j ? 20'(halve(p_imag, q_real, 2'd1))
                                     : saturate(halve(p_imag, ~q_imag, 2'd2));

    assign next_real = second ? sum_real : p_real;
    assign next_imag = second ? sum_imag : p_imag;
    assign next_valid = second || delay_pending[DELAY-1];
    assign next_index = out_index + 4'(next_valid);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_pending <= '0;
        out_valid <= 1'b0;
        out_index <= 4'd15;
      end else begin
        delay_pending <= DELAY'({delay_pending, second});
        out_valid <= next_valid;
        out_index <= next_index;
      end
    end

    always_ff @(posedge clk) begin
      delay_real[0] <= second ? difference_real : q_real;
      delay_imag[0] <= second ? difference_imag : q_imag;
      for (int slot = 1; slot < DELAY; slot++) begin
        delay_real[slot] <= delay_real[slot-1];
        delay_imag[slot] <= delay_imag[slot-1];
      end
      out_real <= next_real;
      out_imag <= next_imag;
    end

    assign stage_next_valid[stage] = next_valid;
    assign stage_next_index[stage] = next_index;
    assign stage_out_valid[stage] = out_valid;
    assign stage_out_index[stage] = out_index;
    assign stage_out_real[stage] = out_real;
    assign stage_out_imag[stage] = out_imag;
  end

  // TWIDDLE
  // Three products instead of four. With m1 = C (Re z + Im z), m2 = Re z (C + S) and
  // m3 = Im z (C - S), Re t = m1 - m3 and Im t = m1 - m2 are exactly those of z (C - jS).
  logic [3:0]         exponent;
  logic signed [15:0] twiddle_cosine;
  logic signed [15:0] twiddle_sum;          // C + S
  logic signed [15:0] twiddle_difference;   // C - S
  logic signed [20:0] factor_sum;
  logic signed [19:0] factor_real;
  logic signed [19:0] factor_imag;
  logic [4:0]         twiddle_valid;
  logic [3:0]         twiddle_index;
  logic signed [36:0] sum_cosine;
  logic signed [35:0] real_sum;
  logic signed [35:0] imag_difference;
  logic [39:0]        rotated_real;
  logic [39:0]        rotated_imag;
  logic signed [20:0] rounded_real;
  logic signed [20:0] rounded_imag;
  logic signed [19:0] twiddle_out_real;
  logic signed [19:0] twiddle_out_imag;

  assign exponent = stage_out_index[1][1:0] * {stage_out_index[1][2], stage_out_index[1][3]};

  always_ff @(posedge clk) begin
    twiddle_cosine <= twiddle_cos(exponent);
    twiddle_sum <= twiddle_cos(exponent) + twiddle_sin(exponent);
    twiddle_difference <= twiddle_cos(exponent) - twiddle_sin(exponent);
    factor_sum <= 21'(stage_out_real[1]) + 21'(stage_out_imag[1]);
    factor_real <= stage_out_real[1];
    factor_imag <= stage_out_imag[1];
  end

  ttdbf_mult #(.A_WIDTH(21), .B_WIDTH(16)) u_sum_cosine (
    .clk, .a(factor_sum), .b(twiddle_cosine), .product(sum_cosine)
  );
  ttdbf_mult #(.A_WIDTH(20), .B_WIDTH(16)) u_real_sum (
    .clk, .a(factor_real), .b(twiddle_sum), .product(real_sum)
  );
  ttdbf_mult #(.A_WIDTH(20), .B_WIDTH(16)) u_imag_difference (
    .clk, .a(factor_imag), .b(twiddle_difference), .product(imag_difference)
  );

  // The products are combined with the rounding term in one cycle and saturated in the next,
  // so the twiddle takes five cycles.
  assign rotated_real = 40'(sum_cosine) - 40'(imag_difference) + 40'd8192;
  assign rotated_imag = 40'(sum_cosine) - 40'(real_sum) + 40'd8192;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_valid <= 5'b00000;
      twiddle_index <= 4'd15;
    end else begin
      twiddle_valid <= {twiddle_valid[3:0], stage_out_valid[1]};
      if (twiddle_valid[3])
        twiddle_index <= twiddle_index + 4'd1;
    end
  end

  // W^e z stays below 2^20 in size, so 21 bits hold the rounded value before saturation.
  always_ff @(posedge clk) begin
    rounded_real <= rotated_real[34:14];
    rounded_imag <= rotated_imag[34:14];
    twiddle_out_real <= saturate(rounded_real);
    twiddle_out_imag <= saturate(rounded_imag);
  end

  // STAGE LINKS
  assign stage_in_valid[0] = input_valid;
  assign stage_in_index[0] = input_index;
  assign stage_in_real[0] = input_real;
  assign stage_in_imag[0] = input_imag;

  assign stage_in_valid[1] = stage_out_valid[0];
  assign stage_in_index[1] = stage_out_index[0];
  assign stage_in_real[1] = stage_out_real[0];
  assign stage_in_imag[1] = stage_out_imag[0];

  assign stage_in_valid[2] = twiddle_valid[4];
  assign stage_in_index[2] = twiddle_index;
  assign stage_in_real[2] = twiddle_out_real;
  assign stage_in_imag[2] = twiddle_out_imag;

  assign stage_in_valid[3] = stage_out_valid[2];
  assign stage_in_index[3] = stage_out_index[2];
  assign stage_in_real[3] = stage_out_real[2];
  assign stage_in_imag[3] = stage_out_imag[2];

  // OUTPUT
  // Points leave in bit-reversed order. Inverse points swap real and imaginary parts back.
  logic [TAG_BITS-1:0] output_tags;
  logic [TAG_BITS-1:0] next_tags;
  logic                output_start;
  logic                output_inverse;
  logic [1:0]          inverse_count;   // inverse bursts between input and output

  assign output_start = stage_next_valid[3] && stage_next_index[3] == 4'd0;
  assign next_tags = output_start ? tag_queue[tag_read] : output_tags;
  assign output_inverse = next_tags[TAG_BITS-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_read <= 1'b0;
      bin_valid <= 1'b0;
      ifft_valid <= 1'b0;
      inverse_count <= 2'd0;
    end else begin
      if (output_start)
        tag_read <= !tag_read;
      bin_valid <= stage_next_valid[3] && !output_inverse;
      ifft_valid <= stage_next_valid[3] && output_inverse;
      inverse_count <= inverse_count
                       + 2'(inverse_take && transfer && point_count == 4'd0)
                       - 2'(ifft_valid && stage_out_index[3] == 4'd15);
    end
  end

  logic output_clock;

  ttdbf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_start),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_tags <= tag_queue[tag_read];
  end

  assign {bin_bank, bin_beam, bin_carrier, bin_step, bin_first, bin_last} = output_tags[TAG_BITS-2:0];
  assign bin_index = reverse(stage_out_index[3]);
  assign bin_real = stage_out_real[3];
  assign bin_imag = stage_out_imag[3];

  assign ifft_beam = output_tags[TAG_BITS-2-BANK_BITS -: 3];
  assign ifft_index = reverse(stage_out_index[3]);
  assign ifft_real = stage_out_imag[3];
  assign ifft_imag = stage_out_real[3];
  assign ifft_pending = inverse_grant || inverse_count != 2'd0;

endmodule
