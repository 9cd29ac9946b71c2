// Lane 1 and the steering table behind the reset synchronizers of the top, with lane 0 and the register port free.
module lane_table_unit
  import ttdbf_pkg::*;
#(
  parameter int RESET_CYCLES = 13
) (
  input  logic                 clk,
  input  logic                 rst_dsp_n,

  output logic                 job_request,
  input  logic                 job_grant,
  input  logic [2:0]           job_beam,
  input  logic [5:0]           job_frame,
  input  logic                 job_early,
  input  logic                 job_page,
  input  logic [BANK_BITS-1:0] job_bank,
  output logic                 reads_done,
  output logic                 done_page,
  output logic                 done_parity,
  output logic                 clamp,

  output logic                 read_request,
  output logic [2:0]           read_element,
  output logic [8:0]           read_address,
  input  logic                 read_grant,
  input  logic [7:0][31:0]     read_data,

  output logic                 fwd_valid,
  input  logic                 fwd_ready,
  output logic [17:0]          fwd_real,
  output logic [17:0]          fwd_imag,
  output logic [BANK_BITS-1:0] fwd_bank,
  output logic [2:0]           fwd_beam,
  output logic [15:0]          fwd_carrier,
  output logic [15:0]          fwd_step,
  output logic                 fwd_first,
  output logic                 fwd_last,

  input  logic                 other_table_request,
  input  logic [6:0]           other_table_address,
  output logic                 other_table_valid,

  input  logic                 port_table_request,
  input  logic                 port_table_write,
  input  logic [6:0]           port_table_address,
  input  logic [47:0]          port_table_write_data,
  output logic                 port_table_done,
  output logic [47:0]          table_read_data
);

  // RESETS
  logic rst_n;
  logic rst_table_n;

  ttdbf_reset_sync #(
    .SYNC_ASSERT (1'b0)
  ) u_reset_dsp (
    .clk       (clk),
    .rst_in_n  (rst_dsp_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_n)
  );

  ttdbf_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_reset_table (
    .clk       (clk),
    .rst_in_n  (rst_dsp_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_table_n)
  );

  // LANE 1 AND THE TABLE
  logic [1:0]      lane_table_request;
  logic [1:0][6:0] lane_table_address;
  logic [1:0]      lane_table_valid;

  assign lane_table_request[0] = other_table_request;
  assign lane_table_address[0] = other_table_address;
  assign other_table_valid = lane_table_valid[0];

  ttdbf_lane #(
    .LANE (1)
  ) u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .job_request   (job_request),
    .job_grant     (job_grant),
    .job_beam      (job_beam),
    .job_frame     (job_frame),
    .job_early     (job_early),
    .job_page      (job_page),
    .job_bank      (job_bank),
    .reads_done    (reads_done),
    .done_page     (done_page),
    .done_parity   (done_parity),
    .clamp         (clamp),
    .table_request (lane_table_request[1]),
    .table_address (lane_table_address[1]),
    .table_valid   (lane_table_valid[1]),
    .table_data    (table_read_data),
    .read_request  (read_request),
    .read_element  (read_element),
    .read_address  (read_address),
    .read_grant    (read_grant),
    .read_data     (read_data),
    .fwd_valid     (fwd_valid),
    .fwd_ready     (fwd_ready),
    .fwd_real      (fwd_real),
    .fwd_imag      (fwd_imag),
    .fwd_bank      (fwd_bank),
    .fwd_beam      (fwd_beam),
    .fwd_carrier   (fwd_carrier),
    .fwd_step      (fwd_step),
    .fwd_first     (fwd_first),
    .fwd_last      (fwd_last)
  );

  ttdbf_steer_table u_steer_table (
    .clk              (clk),
    .rst_n            (rst_table_n),
    .scan_en          (1'b0),
    .lane_request     (lane_table_request),
    .lane_address     (lane_table_address),
    .lane_valid       (lane_table_valid),
    .table_request    (port_table_request),
    .table_write      (port_table_write),
    .table_address    (port_table_address),
    .table_write_data (port_table_write_data),
    .table_done       (port_table_done),
    .table_read_data  (table_read_data)
  );

  // INPUT RULES
  reset_rule #(
    .MIN_CYCLES (RESET_CYCLES)
  ) u_reset_rule (
    .clk   (clk),
    .rst_n (rst_dsp_n)
  );

  job_rule u_job_rule (
    .clk         (clk),
    .rst_n       (rst_n),
    .job_request (job_request),
    .job_grant   (job_grant)
  );

  ready_rule u_ready_rule (
    .clk       (clk),
    .rst_n     (rst_n),
    .fwd_valid (fwd_valid),
    .fwd_ready (fwd_ready)
  );

  // ADDRESS IN USE
  // The table reads lane 1's address only while the lane's request is pending there.
  logic address_used;

  assign address_used = u_steer_table.lane_pending[1];

endmodule
