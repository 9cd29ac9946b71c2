// Register port with the reset synchronizers of the top and the host and reset rules of the interface specification.
module reg_port_unit #(
  parameter int RESET_CYCLES = 3,
  parameter bit HOST_RULE = 1'b1
) (
  input  logic        clk_reg,
  input  logic        clk_dsp,
  input  logic        rst_reg_n,
  input  logic        rst_dsp_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [8:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        run,
  output logic        page,
  input  logic        page_taken,
  input  logic [1:0]  page_busy,
  input  logic        stopped,
  input  logic        clamp_event,
  input  logic        order_event,

  output logic        table_request,
  output logic        table_write,
  output logic [6:0]  table_address,
  output logic [47:0] table_write_data,
  input  logic        table_done,
  input  logic [47:0] table_read_data
);

  // RESETS
  logic rst_reg_sync_n;
  logic rst_table_n;
  logic rst_reg_dsp_n;

  ttdbf_reset_sync #(
    .SYNC_ASSERT (1'b0)
  ) u_reset_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_reg_sync_n)
  );

  ttdbf_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_reset_table (
    .clk       (clk_dsp),
    .rst_in_n  (rst_dsp_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_table_n)
  );

  ttdbf_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_reset_bridge (
    .clk       (clk_dsp),
    .rst_in_n  (rst_reg_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_reg_dsp_n)
  );

  ttdbf_reg_port u_reg_port (
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_sync_n),
    .scan_en          (1'b0),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk_dsp          (clk_dsp),
    .rst_dsp_n        (rst_table_n),
    .rst_reg_dsp_n    (rst_reg_dsp_n),
    .run              (run),
    .page             (page),
    .page_taken       (page_taken),
    .page_busy        (page_busy),
    .stopped          (stopped),
    .clamp_event      (clamp_event),
    .order_event      (order_event),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data)
  );

  // INPUT RULES
  // Both reset lengths are counted in clk_reg edges (3 cycles, 120 ns); clk_dsp may run at any rate.
  reset_rule #(
    .MIN_CYCLES (RESET_CYCLES)
  ) u_reg_reset_rule (
    .clk   (clk_reg),
    .rst_n (rst_reg_n)
  );

  reset_rule #(
    .MIN_CYCLES (RESET_CYCLES)
  ) u_dsp_reset_rule (
    .clk   (clk_reg),
    .rst_n (rst_dsp_n)
  );

  if (HOST_RULE) begin : g_host
    host_rule u_host_rule (
      .clk_reg   (clk_reg),
      .reg_req   (reg_req),
      .reg_write (reg_write),
      .reg_addr  (reg_addr),
      .reg_wdata (reg_wdata),
      .reg_ack   (reg_ack)
    );
  end

endmodule
