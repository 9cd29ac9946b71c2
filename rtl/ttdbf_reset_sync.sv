// Reset synchronizer with synchronous release and a scan bypass.
module ttdbf_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  if (SYNC_ASSERT) begin : g_sync_assert
    // No asynchronous path, so the output changes only just after a clock edge.
    always_ff @(posedge clk) begin
      stage <= {stage[0], rst_in_n};
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage <= 2'b00;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end
  end

  assign rst_out_n = scan_mode ? rst_in_n : stage[1];

endmodule
