// Element input and dispatcher with a source that never waits and one lane that reads each job in 512 cycles.
module intake_witness;
  import ttdbf_pkg::*;

  localparam int JOB_CYCLES = 512;   // eight pairs of 64 reads
  localparam int FETCH_CYCLES = 4;
  localparam int RUN_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_n;
  int   cycle = 0;

  always #5 clk = !clk;

  ttdbf_reset_sync #(
    .SYNC_ASSERT (1'b0)
  ) u_reset (
    .clk       (clk),
    .rst_in_n  (rst_dsp_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_n)
  );

  // SOURCE
  logic [31:0] s_elem_tdata;
  logic [2:0]  s_elem_tid = 3'd0;
  logic        s_elem_tvalid = 1'b0;
  logic        s_elem_tready;

  assign s_elem_tdata = {29'd0, s_elem_tid};

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= 20)
      s_elem_tvalid <= 1'b1;
    if (s_elem_tvalid && s_elem_tready)
      s_elem_tid <= s_elem_tid + 3'd1;
  end

  // DATAPATH
  logic                  start;
  logic                  frame_complete;
  logic                  frame_read_done;
  logic                  stopped;
  logic                  order_event;
  logic [7:0]            write_enable;
  logic [8:0]            write_address;
  logic [31:0]           write_data;
  logic                  page_taken;
  logic [1:0]            page_busy;
  logic                  clamp_event;
  logic                  bind_valid;
  logic [BANK_BITS-1:0]  bind_bank;
  logic [READ_LANES-1:0] job_request;
  logic [READ_LANES-1:0] job_grant;
  logic [2:0]            job_beam;
  logic [5:0]            job_frame;
  logic                  job_early;
  logic                  job_page;
  logic [BANK_BITS-1:0]  job_bank;
  logic [READ_LANES-1:0] reads_done;
  logic [READ_LANES-1:0] done_page;
  logic [READ_LANES-1:0] done_parity;

  ttdbf_elem_in u_elem_in (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .s_elem_tdata    (s_elem_tdata),
    .s_elem_tid      (s_elem_tid),
    .s_elem_tvalid   (s_elem_tvalid),
    .s_elem_tready   (s_elem_tready),
    .run             (1'b1),
    .stopped         (stopped),
    .frame_read_done (frame_read_done),
    .start           (start),
    .frame_complete  (frame_complete),
    .order_event     (order_event),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data)
  );

  ttdbf_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (1'b1),
    .page            (1'b0),
    .page_taken      (page_taken),
    .page_busy       (page_busy),
    .stopped         (stopped),
    .clamp_event     (clamp_event),
    .bank_free       ('1),
    .bind_valid      (bind_valid),
    .bind_bank       (bind_bank),
    .synthesis_idle  (1'b1),
    .output_idle     (1'b1),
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
    .lane_clamp      ('0)
  );

  // LANE
  // One job is read while the next is fetched, and the reads run back to back.
  int   held = 0;
  int   read_end = 0;
  int   next_end = 0;
  logic read_parity;
  logic next_parity;

  assign job_request[0] = rst_n && (held == 0 || (held == 1 && !job_grant[0]));
  assign reads_done[0] = held != 0 && cycle == read_end;
  assign done_page[0] = 1'b0;
  assign done_parity[0] = read_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 0;
    end else begin
      held <= held + int'(job_grant[0]) - int'(reads_done[0]);
      if (reads_done[0]) begin
        read_end <= (cycle + JOB_CYCLES > next_end) ? cycle + JOB_CYCLES : next_end;
        read_parity <= next_parity;
      end
      if (job_grant[0] && (held == 0 || (held == 1 && reads_done[0]))) begin
        read_end <= cycle + FETCH_CYCLES + JOB_CYCLES;
        read_parity <= job_frame[0];
      end else if (job_grant[0]) begin
        next_end <= read_end + JOB_CYCLES;
        next_parity <= job_frame[0];
      end
    end
  end

  // TRACE
  logic last_ready = 1'b0;

  always @(posedge clk) begin
    last_ready <= s_elem_tready;
    if (s_elem_tready != last_ready)
      $display("WITNESS %0d s_elem_tready %s", cycle, s_elem_tready ? "rises" : "falls");
  end

  initial begin
    repeat (16) @(posedge clk);
    rst_dsp_n <= 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    $finish;
  end

endmodule
