// Dispatcher behind the clk_dsp reset synchronizer, checked against the job hand-out rule that the lane proofs assume.
module dispatch_unit
  import ttdbf_pkg::*;
#(
  parameter int RESET_CYCLES = 13,
  parameter bit DONE_RULE = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_dsp_n,

  input  logic                  run,
  input  logic                  page,
  output logic                  page_taken,
  output logic [1:0]            page_busy,
  output logic                  stopped,
  output logic                  clamp_event,

  input  logic [BANKS-1:0]      bank_free,
  output logic                  bind_valid,
  output logic [BANK_BITS-1:0]  bind_bank,
  input  logic                  synthesis_idle,
  input  logic                  output_idle,

  input  logic                  start,
  input  logic                  frame_complete,
  output logic                  frame_read_done,

  input  logic [READ_LANES-1:0] job_request,
  output logic [READ_LANES-1:0] job_grant,
  output logic [2:0]            job_beam,
  output logic [5:0]            job_frame,
  output logic                  job_early,
  output logic                  job_page,
  output logic [BANK_BITS-1:0]  job_bank,
  input  logic [READ_LANES-1:0] reads_done,
  input  logic [READ_LANES-1:0] done_page,
  input  logic [READ_LANES-1:0] done_parity,
  input  logic [READ_LANES-1:0] lane_clamp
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

  ttdbf_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (run),
    .page            (page),
    .page_taken      (page_taken),
    .page_busy       (page_busy),
    .stopped         (stopped),
    .clamp_event     (clamp_event),
    .bank_free       (bank_free),
    .bind_valid      (bind_valid),
    .bind_bank       (bind_bank),
    .synthesis_idle  (synthesis_idle),
    .output_idle     (output_idle),
    .start           (start),
    .frame_complete  (frame_complete),
    .frame_read_done (frame_read_done),
    .job_request     (job_request),
    .job_grant       (job_grant),
    .job_beam        (job_beam),
    .job_frame       (job_frame),
    .job_early       (job_early),
    .job_page        (job_page),
    .job_bank        (job_bank),
    .reads_done      (reads_done),
    .done_page       (done_page),
    .done_parity     (done_parity),
    .lane_clamp      (lane_clamp)
  );

  // INPUT RULES
  reset_rule #(
    .MIN_CYCLES (RESET_CYCLES)
  ) u_reset_rule (
    .clk   (clk),
    .rst_n (rst_dsp_n)
  );

  // Lanes finish only the jobs they hold
  if (DONE_RULE) begin : g_done
    for (genvar lane = 0; lane < READ_LANES; lane++) begin : g_lane
      done_rule u_done_rule (
        .clk         (clk),
        .rst_n       (rst_n),
        .job_request (job_request[lane]),
        .job_grant   (job_grant[lane]),
        .job_page    (job_page),
        .job_parity  (job_frame[0]),
        .reads_done  (reads_done[lane]),
        .done_page   (done_page[lane]),
        .done_parity (done_parity[lane])
      );
    end
  end

  // RULE CHECKED
  for (genvar lane = 0; lane < READ_LANES; lane++) begin : g_lane
    job_rule #(
      .CHECK (1'b1)
    ) u_job_rule (
      .clk         (clk),
      .rst_n       (rst_n),
      .job_request (job_request[lane]),
      .job_grant   (job_grant[lane])
    );
  end

endmodule
