// Frame start, job hand-out and stop detection for the read lanes.
module ttdbf_dispatch
  import ttdbf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         run,
  input  logic                         page,
  output logic                         page_taken,
  output logic [1:0]                   page_busy,
  output logic                         stopped,
  output logic                         clamp_event,

  input  logic [BANKS-1:0]             bank_free,
  output logic                         bind_valid,
  output logic [BANK_BITS-1:0]         bind_bank,
  input  logic                         synthesis_idle,
  input  logic                         output_idle,      // beam output stage holds no beat

  input  logic                         start,
  input  logic                         frame_complete,
  output logic                         frame_read_done,

  input  logic [READ_LANES-1:0]        job_request,
  output logic [READ_LANES-1:0]        job_grant,
  output logic [2:0]                   job_beam,
  output logic [5:0]                   job_frame,
  output logic                         job_early,
  output logic                         job_page,
  output logic [BANK_BITS-1:0]         job_bank,
  input  logic [READ_LANES-1:0]        reads_done,
  input  logic [READ_LANES-1:0]        done_page,
  input  logic [READ_LANES-1:0]        done_parity,
  input  logic [READ_LANES-1:0]        lane_clamp
);

  // RUN STATE
  logic draining;      // run fell, frames in flight still finishing
  logic quiet;
  logic quiet_held;

  // FRAME AND JOB STATE
  logic [1:0]           frames_waiting;   // complete frames not yet started
  logic [5:0]           frame_number;
  logic                 frame_early;      // frame number below 64
  logic [2:0]           next_beam;
  logic                 frame_page;
  logic [BANK_BITS-1:0] next_bank;

  logic [BANKS-1:0]      bank_free_seen;
  logic [1:0]            bind_flight;      // grants on their way to the accumulator's bank state
  logic                  frame_starting;
  logic                  frame_available;
  logic [READ_LANES-1:0] candidates;
  logic [READ_LANES-1:0] chosen;
  logic                  next_bank_free;
  logic                  hand_out;
  logic                  hand_page;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      page_taken <= 1'b0;
    else
      page_taken <= page;
  end

  // HAND-OUT
  assign frame_starting = next_beam == 3'd0;
  assign frame_available = frame_starting ? (!stopped & !draining & run & (frames_waiting != 2'd0)) : 1'b1;
  assign candidates = job_request & ~job_grant;
  assign hand_out = (candidates != '0) & frame_available & next_bank_free;
  assign hand_page = frame_starting ? page_taken : frame_page;

  // The accumulator's bank state is registered here before use, so the hand-out sees a bank freed two cycles late.
  // That costs nothing in steady state, because a bank is free long before its turn comes round.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bank_free_seen <= '1;
    else
      bank_free_seen <= bank_free;
  end

  always_comb begin
    next_bank_free = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (next_bank == BANK_BITS'(bank))
        next_bank_free = bank_free_seen[bank];
    end
  end

  always_comb begin
    chosen = '0;
    for (int lane = READ_LANES - 1; lane >= 0; lane--) begin
      if (candidates[lane])
        chosen = READ_LANES'(1) << lane;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      job_grant <= '0;
    else
      job_grant <= hand_out ? chosen : '0;
  end

  always_ff @(posedge clk) begin
    if (hand_out) begin
      job_beam <= next_beam;
      job_frame <= frame_number;
      job_early <= frame_early;
      job_page <= hand_page;
      job_bank <= next_bank;
    end
  end

  assign bind_valid = job_grant != '0;
  assign bind_bank = job_bank;

  // The bank turn is kept across a stop, because the accumulator retires
  // banks in the same turn and is not cleared by a stop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      next_bank <= '0;
    else if (hand_out)
      next_bank <= (next_bank == BANK_BITS'(BANKS - 1)) ? '0 : next_bank + 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_waiting <= 2'd0;
      frame_number <= 6'd0;
      frame_early <= 1'b1;
      next_beam <= 3'd0;
      frame_page <= 1'b0;
    end else if (stopped) begin
      frames_waiting <= 2'd0;
      frame_number <= 6'd0;
      frame_early <= 1'b1;
      next_beam <= 3'd0;
    end else begin
      frames_waiting <= frames_waiting + {1'b0, frame_complete} - {1'b0, hand_out & frame_starting};
      if (hand_out) begin
        next_beam <= next_beam + 3'd1;
        if (frame_starting)
          frame_page <= page_taken;
        if (next_beam == 3'd7) begin
          frame_number <= frame_number + 6'd1;
          if (frame_number == 6'd63)
            frame_early <= 1'b0;
        end
      end
    end
  end

  // OLDEST FRAME STILL READ
  logic       oldest_parity;
  logic       oldest_done;
  logic [3:0] jobs_read [2];       // jobs of the frame with this parity whose reads are done
  logic [3:0] jobs_read_next [2];
  logic [2:0] page_jobs [2];
  logic [2:0] page_jobs_next [2];

  assign oldest_done = jobs_read[oldest_parity] == 4'd8;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      jobs_read_next[parity] = (oldest_done && oldest_parity == 1'(parity)) ? 4'd0 : jobs_read[parity];
      for (int lane = 0; lane < READ_LANES; lane++) begin
        if (reads_done[lane] && done_parity[lane] == 1'(parity))
          jobs_read_next[parity] = jobs_read_next[parity] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_parity <= 1'b0;
      jobs_read[0] <= 4'd0;
      jobs_read[1] <= 4'd0;
      frame_read_done <= 1'b0;
    end else if (stopped) begin
      oldest_parity <= 1'b0;
      jobs_read[0] <= 4'd0;
      jobs_read[1] <= 4'd0;
      frame_read_done <= 1'b0;
    end else begin
      frame_read_done <= oldest_done;
      if (oldest_done)
        oldest_parity <= !oldest_parity;
      jobs_read[0] <= jobs_read_next[0];
      jobs_read[1] <= jobs_read_next[1];
    end
  end

  // JOBS PER PAGE
  always_comb begin
    for (int page_index = 0; page_index < 2; page_index++) begin
      page_jobs_next[page_index] = page_jobs[page_index];
      if (hand_out && hand_page == 1'(page_index))
        page_jobs_next[page_index] = page_jobs_next[page_index] + 3'd1;
      for (int lane = 0; lane < READ_LANES; lane++) begin
        if (reads_done[lane] && done_page[lane] == 1'(page_index))
          page_jobs_next[page_index] = page_jobs_next[page_index] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_jobs[0] <= 3'd0;
      page_jobs[1] <= 3'd0;
    end else begin
      page_jobs[0] <= page_jobs_next[0];
      page_jobs[1] <= page_jobs_next[1];
    end
  end

  // A frame whose later beams wait for a bank still reads its page, so a
  // partly handed-out frame keeps its page busy as well.
  assign page_busy[0] = page_jobs[0] != 3'd0 || (next_beam != 3'd0 && !frame_page);
  assign page_busy[1] = page_jobs[1] != 3'd0 || (next_beam != 3'd0 && frame_page);

  // STOP DETECTION
  // The quiet condition must hold in two cycles in a row, to cover the one
  // cycle between a bank being freed and the synthesis bank reporting its
  // inverse transform. A grant counts until the seen bank state shows it.
  assign quiet = frame_starting & (bank_free_seen == '1) & synthesis_idle & output_idle & (job_grant == '0) &
                 (bind_flight == 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b1;
      draining <= 1'b0;
      quiet_held <= 1'b0;
      bind_flight <= 2'b00;
    end else begin
      quiet_held <= quiet;
      bind_flight <= {bind_flight[0], job_grant != '0};
      if (stopped) begin
        if (start)
          stopped <= 1'b0;
      end else if (!draining) begin
        if (!run)
          draining <= 1'b1;
      end else if (quiet && quiet_held) begin
        draining <= 1'b0;
        stopped <= 1'b1;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clamp_event <= 1'b0;
    else
      clamp_event <= lane_clamp != '0;
  end

endmodule
