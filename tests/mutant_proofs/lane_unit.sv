// Read lane behind the clk_dsp reset synchronizer, in functional mode, with the rules of its neighbours.
module lane_unit
  import ttdbf_pkg::*;
#(
  parameter int LANE = 1,
  parameter int RESET_CYCLES = 13,
  parameter bit POWER_UP_RESET = 1'b1,
  parameter bit LAST_TAG = 1'b0,
  parameter bit SUM_WRITE = 1'b0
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

  output logic                 table_request,
  output logic [6:0]           table_address,
  input  logic                 table_valid,
  input  logic [47:0]          table_data,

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
  output logic                 fwd_last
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

  ttdbf_lane #(
    .LANE (LANE)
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
    .table_request (table_request),
    .table_address (table_address),
    .table_valid   (table_valid),
    .table_data    (table_data),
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

  // INPUT RULES
  reset_rule #(
    .MIN_CYCLES  (RESET_CYCLES),
    .AT_POWER_UP (POWER_UP_RESET)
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

  // LAST TAG INVARIANTS
  // A job has exactly eight pairs and the pair half starts at 1, so the last pair always fills half 1. Half 0's tags
  // may hold any power-up value until the first pair after a reset loads them.
  if (LAST_TAG) begin : g_last_tag
    logic busy;

    assign busy = u_lane.read_request || u_lane.macro_valid || u_lane.select_valid || u_lane.product_valid != 3'd0
                  || u_lane.sum_write || u_lane.half_full != 2'd0 || u_lane.write_half || !u_lane.pair_half
                  || u_lane.fwd_valid;

    always_comb begin
      assert (u_lane.fetch_state != 2'd3);
      if (u_lane.fetch_state != 2'd0)
        assert (u_lane.fetch_job_valid && !u_lane.next_valid);
      if (!u_lane.fetch_job_valid)
        assert (u_lane.fetch_pair == 3'd0);
      assert (u_lane.pair_half == (1'b1 ^ u_lane.fetch_pair[0] ^ u_lane.next_valid));
      if (u_lane.next_valid && u_lane.next_tags.last)
        assert (u_lane.fetch_pair == 3'd0);
      if (busy)
        assert (!u_lane.g_half[0].tags.last);
    end
  end

  // BRANCH 2 OF HALF 1
  // The mutant also writes entry 2 of half 1 whenever the branch count shows 2 while half 1 is being written. Such
  // an extra write must never land while the entry holds a sum that the FFT has still to read, and every read must
  // find such a sum. A reset of the lane drops the sums.
  if (SUM_WRITE) begin : g_sum_write
    logic real_write;
    logic extra_write;
    logic entry_read;
    logic branch_pending;
    logic tail_pending;
    logic unread = 1'b0;

    assign real_write = u_lane.sum_write && u_lane.write_half && u_lane.sum_branch == 4'd2;
    assign extra_write = !u_lane.sum_write && u_lane.write_half && u_lane.sum_branch == 4'd2;
    assign entry_read = (u_lane.transfer || u_lane.burst_begin) && u_lane.source_half && u_lane.source_index == 4'd2;

    // The last product of branch 2, or of branch 15, is on its way to its write
    assign branch_pending = (u_lane.macro_valid && u_lane.macro_index == 6'd11)
                            || (u_lane.select_valid && u_lane.select_index == 6'd11)
                            || (u_lane.product_valid[0] && u_lane.product_index[0] == 6'd11)
                            || (u_lane.product_valid[1] && u_lane.product_index[1] == 6'd11)
                            || (u_lane.product_valid[2] && u_lane.product_index[2] == 6'd11)
                            || real_write;
    assign tail_pending = (u_lane.macro_valid && u_lane.macro_index == 6'd63)
                          || (u_lane.select_valid && u_lane.select_index == 6'd63)
                          || (u_lane.product_valid[0] && u_lane.product_index[0] == 6'd63)
                          || (u_lane.product_valid[1] && u_lane.product_index[1] == 6'd63)
                          || (u_lane.product_valid[2] && u_lane.product_index[2] == 6'd63)
                          || (u_lane.sum_write && u_lane.sum_branch == 4'd15);

    always_ff @(posedge clk) begin
      if (!rst_n)
        unread <= 1'b0;
      else if (real_write)
        unread <= 1'b1;
      else if (entry_read)
        unread <= 1'b0;
    end

    always_comb begin
      if (extra_write)
        assert (!unread);
      if (entry_read)
        assert (unread);

      // Bursts run without a gap, in step with the FFT's grant, and a waiting burst keeps its half full
      if (u_lane.fwd_valid && u_lane.out_index == 4'd0)
        assert (u_lane.half_full[u_lane.out_half]);
      if (u_lane.fwd_valid && u_lane.out_index != 4'd0)
        assert (u_lane.taking);
      if (u_lane.taking)
        assert (u_lane.fwd_valid && 5'(u_lane.out_index) == u_ready_rule.high_cycles - 5'd1);
      if (rst_n && u_ready_rule.last_rst_n)
        assert (u_lane.taking == u_ready_rule.last_ready[0]);

      // A full half 1 holds its unread entry until the burst reads it
      if (u_lane.half_full[1] || (u_lane.fwd_valid && u_lane.out_half && u_lane.out_index <= 4'd1))
        assert (unread);

      // A pair writes the half it reads for, once the previous pair's writes are out
      if (u_lane.read_request && u_lane.write_half != u_lane.pair_half)
        assert (tail_pending && u_lane.read_index <= 6'd5);
      if (!u_lane.read_request)
        assert ((u_lane.write_half == u_lane.pair_half) == tail_pending);
      if (u_lane.read_request && u_lane.pair_half && u_lane.read_index <= 6'd11)
        assert (!unread);
      if (u_lane.read_request && u_lane.pair_half && u_lane.read_index >= 6'd12)
        assert (unread || branch_pending);
      if (!u_lane.read_request && u_lane.write_half)
        assert (u_lane.read_index == 6'd63);

      // An unread entry belongs to a full half 1, its burst or a fill of half 1 past branch 2
      if (u_lane.read_request)
        assert (!u_lane.half_full[u_lane.pair_half]);
      if (rst_n && unread)
        assert (u_lane.half_full[1] || (u_lane.fwd_valid && u_lane.out_half && u_lane.out_index <= 4'd1)
                || (u_lane.write_half && ((u_lane.read_request && u_lane.pair_half && u_lane.read_index >= 6'd12)
                                          || tail_pending)));
    end
  end

endmodule
