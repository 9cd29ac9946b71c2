// Shared FFT behind the clk_dsp reset synchronizer, with the reset rule of the interface specification.
module fft_unit
  import ttdbf_pkg::*;
#(
  parameter int RESET_CYCLES = 13,
  parameter bit CHECK_READY = 1'b0
) (
  input  logic                                 clk,
  input  logic                                 rst_dsp_n,

  input  logic [READ_LANES-1:0]                fwd_valid,
  output logic [READ_LANES-1:0]                fwd_ready,
  input  logic [READ_LANES-1:0][17:0]          fwd_real,
  input  logic [READ_LANES-1:0][17:0]          fwd_imag,
  input  logic [READ_LANES-1:0][BANK_BITS-1:0] fwd_bank,
  input  logic [READ_LANES-1:0][2:0]           fwd_beam,
  input  logic [READ_LANES-1:0][15:0]          fwd_carrier,
  input  logic [READ_LANES-1:0][15:0]          fwd_step,
  input  logic [READ_LANES-1:0]                fwd_first,
  input  logic [READ_LANES-1:0]                fwd_last,

  input  logic                                 inv_valid,
  output logic                                 inv_ready,
  input  logic signed [19:0]                   inv_real,
  input  logic signed [19:0]                   inv_imag,
  input  logic [2:0]                           inv_beam,

  output logic                                 bin_valid,
  output logic [3:0]                           bin_index,
  output logic signed [19:0]                   bin_real,
  output logic signed [19:0]                   bin_imag,
  output logic [BANK_BITS-1:0]                 bin_bank,
  output logic [2:0]                           bin_beam,
  output logic [15:0]                          bin_carrier,
  output logic [15:0]                          bin_step,
  output logic                                 bin_first,
  output logic                                 bin_last,

  output logic                                 ifft_valid,
  output logic [3:0]                           ifft_index,
  output logic signed [19:0]                   ifft_real,
  output logic signed [19:0]                   ifft_imag,
  output logic [2:0]                           ifft_beam,
  output logic                                 ifft_pending
);

  logic rst_n;

  ttdbf_reset_sync #(
    .SYNC_ASSERT (1'b0)
  ) u_reset (
    .clk       (clk),
    .rst_in_n  (rst_dsp_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_n)
  );

  ttdbf_fft16 u_fft (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .fwd_valid    (fwd_valid),
    .fwd_ready    (fwd_ready),
    .fwd_real     (fwd_real),
    .fwd_imag     (fwd_imag),
    .fwd_bank     (fwd_bank),
    .fwd_beam     (fwd_beam),
    .fwd_carrier  (fwd_carrier),
    .fwd_step     (fwd_step),
    .fwd_first    (fwd_first),
    .fwd_last     (fwd_last),
    .inv_valid    (inv_valid),
    .inv_ready    (inv_ready),
    .inv_real     (inv_real),
    .inv_imag     (inv_imag),
    .inv_beam     (inv_beam),
    .bin_valid    (bin_valid),
    .bin_index    (bin_index),
    .bin_real     (bin_real),
    .bin_imag     (bin_imag),
    .bin_bank     (bin_bank),
    .bin_beam     (bin_beam),
    .bin_carrier  (bin_carrier),
    .bin_step     (bin_step),
    .bin_first    (bin_first),
    .bin_last     (bin_last),
    .ifft_valid   (ifft_valid),
    .ifft_index   (ifft_index),
    .ifft_real    (ifft_real),
    .ifft_imag    (ifft_imag),
    .ifft_beam    (ifft_beam),
    .ifft_pending (ifft_pending)
  );

  // INPUT RULES
  reset_rule #(
    .MIN_CYCLES (RESET_CYCLES)
  ) u_reset_rule (
    .clk   (clk),
    .rst_n (rst_dsp_n)
  );

  // The ready rule that the lane proofs assume, checked here for every lane
  if (CHECK_READY) begin : g_ready
    for (genvar lane = 0; lane < READ_LANES; lane++) begin : g_lane
      ready_rule #(
        .CHECK (1'b1)
      ) u_ready_rule (
        .clk       (clk),
        .rst_n     (rst_n),
        .fwd_valid (fwd_valid[lane]),
        .fwd_ready (fwd_ready[lane])
      );
    end
  end

endmodule
