// Register port through both resets, rst_dsp_n released 18 ns ahead of rst_reg_n, STATUS read back to back.
`timescale 1ns / 1ps
module status_witness;

  localparam int READS = 4;

  logic clk_dsp = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_reg_n = 1'b0;
  int   cycle = 0;

  always #4.3475 clk_dsp = !clk_dsp;
  always #20 clk_reg = !clk_reg;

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

  // REGISTER PORT
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        run;
  logic        page;
  logic        table_request;
  logic        table_write;
  logic [6:0]  table_address;
  logic [47:0] table_write_data;

  ttdbf_reg_port u_reg_port (
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_sync_n),
    .scan_en          (1'b0),
    .reg_req          (reg_req),
    .reg_write        (1'b0),
    .reg_addr         (9'h001),
    .reg_wdata        (32'd0),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk_dsp          (clk_dsp),
    .rst_dsp_n        (rst_table_n),
    .rst_reg_dsp_n    (rst_reg_dsp_n),
    .run              (run),
    .page             (page),
    .page_taken       (1'b0),
    .page_busy        (2'b00),
    .stopped          (1'b1),
    .clamp_event      (1'b0),
    .order_event      (1'b0),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (1'b0),
    .table_read_data  (48'd0)
  );

  // TRACE
  // Cycles count clk_reg edges from the one after rst_reg_n rises. Reads take 3 cycles, so the sequence runs three
  // times with the first read delayed by 0, 1 and 2 cycles.
  int delay = 0;

  always @(posedge clk_reg) begin
    cycle <= rst_reg_n ? cycle + 1 : 0;
    if (reg_ack)
      $display("WITNESS %0d %0d STATUS %03h", delay, cycle, reg_rdata[11:0]);
  end

  initial begin
    for (delay = 0; delay < 3; delay++) begin
      #7;
      rst_dsp_n = 1'b0;
      rst_reg_n = 1'b0;
      #160;
      rst_dsp_n = 1'b1;
      #18;
      rst_reg_n = 1'b1;
      repeat (delay + 1) @(posedge clk_reg);
      #1 reg_req = 1'b1;
      repeat (READS) begin
        @(posedge clk_reg);
        while (!reg_ack)
          @(posedge clk_reg);
      end
      #1 reg_req = 1'b0;
      repeat (4) @(posedge clk_reg);
    end
    $finish;
  end

endmodule
