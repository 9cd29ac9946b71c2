// Synthesis bank and beam stream master behind the clk_dsp reset synchronizer, with beam data seen only in a beat.
module synthesis_unit #(
  parameter int RESET_CYCLES = 13,
  parameter bit DATA_ALWAYS = 1'b0
) (
  input  logic               clk,
  input  logic               rst_dsp_n,

  input  logic               stopped,
  input  logic               ifft_valid,
  input  logic [3:0]         ifft_index,
  input  logic signed [19:0] ifft_real,
  input  logic signed [19:0] ifft_imag,
  input  logic [2:0]         ifft_beam,
  input  logic               ifft_pending,
  output logic               slot_release,
  output logic               synthesis_idle,

  output logic [31:0]        beam_data,   // m_beam_tdata while m_beam_tvalid is 1
  output logic [2:0]         m_beam_tid,
  output logic               m_beam_tvalid,
  input  logic               m_beam_tready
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

  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_data;
  logic [2:0]  out_beam;
  logic [31:0] m_beam_tdata;

  ttdbf_synthesis u_synthesis (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .stopped        (stopped),
    .ifft_valid     (ifft_valid),
    .ifft_index     (ifft_index),
    .ifft_real      (ifft_real),
    .ifft_imag      (ifft_imag),
    .ifft_beam      (ifft_beam),
    .ifft_pending   (ifft_pending),
    .slot_release   (slot_release),
    .synthesis_idle (synthesis_idle),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_beam       (out_beam)
  );

  ttdbf_beam_out u_beam_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_beam      (out_beam),
    .m_beam_tdata  (m_beam_tdata),
    .m_beam_tid    (m_beam_tid),
    .m_beam_tvalid (m_beam_tvalid),
    .m_beam_tready (m_beam_tready),
    .idle          ()
  );

  // The beam stream carries data only in a beat, so the data lines are compared only while a beat is offered.
  assign beam_data = (DATA_ALWAYS || m_beam_tvalid) ? m_beam_tdata : 32'd0;

  // INPUT RULES
  reset_rule #(
    .MIN_CYCLES (RESET_CYCLES)
  ) u_reset_rule (
    .clk   (clk),
    .rst_n (rst_dsp_n)
  );

  // GUARDS
  // Queue entries below the count and the offered beat must match the original's
  (* keep *) logic head_held;
  (* keep *) logic second_held;
  (* keep *) logic beat_offered;

  assign head_held = u_synthesis.queue_count >= 2'd1;
  assign second_held = u_synthesis.queue_count >= 2'd2;
  assign beat_offered = m_beam_tvalid;

endmodule
