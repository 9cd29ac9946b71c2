// Read lane that turns one beam-element window at a time into 16 branch sums.
module ttdbf_lane
  import ttdbf_pkg::*;
  import ttdbf_tables_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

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

  localparam logic [2:0] START_ELEMENT = 3'((8 * LANE) / READ_LANES);
  localparam logic [8:0] DELAY_LIMIT = 9'(MAX_DELAY);
  localparam logic [17:0] ROUNDING = 18'd16384;

  typedef struct packed {
    logic [BANK_BITS-1:0] bank;
    logic [2:0]           beam;
    logic [15:0]          carrier;
    logic [15:0]          step;
    logic                 first;
    logic                 last;
  } burst_tags_t;

  // JOB INTAKE
  logic                 fetch_job_valid;   // pairs of the held job remain to be fetched
  logic [2:0]           fetch_pair;
  logic [2:0]           fetch_beam;
  logic                 fetch_page;
  logic                 fetch_parity;
  logic [BANK_BITS-1:0] fetch_bank;
  logic signed [7:0]    fetch_window;      // (T - 63) / 8, T raised by 512 once past frame 63

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_WAIT,
    FETCH_SETUP
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [2:0]   fetch_element;

  logic [8:0]  entry_delay;
  logic [15:0] entry_carrier;
  logic [15:0] entry_step;
  logic [8:0]  used_delay;

  // PAIR STATE
  logic               next_valid;
  logic signed [10:0] next_start;
  logic [2:0]         next_element;
  logic               next_page;
  logic               next_parity;
  burst_tags_t        next_tags;

  logic               pair_half;           // half of the double buffer the current pair fills
  logic signed [10:0] pair_start;          // time of window tap 0, negative before the start
  logic               pair_last;
  logic               pair_page;
  logic               pair_parity;

  logic [1:0] half_full;

  logic               fire;
  logic               advance;
  logic               within_pair;
  logic               pair_begin;
  logic [5:0]         index_next;
  logic signed [10:0] tap_time;
  logic [5:0]         read_index;          // branch order: tap r + 16 m at index 4 r + m
  logic               read_zero;           // tap lies before sample time 0

  assign fetch_element = START_ELEMENT + fetch_pair;
  assign used_delay = (entry_delay > DELAY_LIMIT) ? DELAY_LIMIT : entry_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_job_valid <= 1'b0;
      fetch_pair <= 3'd0;
      fetch_state <= FETCH_IDLE;
      table_request <= 1'b0;
      next_valid <= 1'b0;
      clamp <= 1'b0;
    end else begin
      table_request <= 1'b0;
      clamp <= 1'b0;
      if (pair_begin)
        next_valid <= 1'b0;
      if (job_grant) begin
        fetch_job_valid <= 1'b1;
        fetch_pair <= 3'd0;
      end
      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_job_valid && !next_valid) begin
            table_request <= 1'b1;
            fetch_state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          if (table_valid)
            fetch_state <= FETCH_SETUP;
        end
        FETCH_SETUP: begin
          next_valid <= 1'b1;
          clamp <= entry_delay > DELAY_LIMIT;
          fetch_pair <= fetch_pair + 3'd1;
          if (fetch_pair == 3'd7)
            fetch_job_valid <= 1'b0;
          fetch_state <= FETCH_IDLE;
        end
        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_IDLE && fetch_job_valid && !next_valid)
      table_address <= {fetch_page, fetch_beam, fetch_element};
  end

  // Job, table entry and next pair, each on its own clock gate
  logic job_clock;
  logic table_clock;
  logic next_clock;

  ttdbf_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_grant),
    .test_enable (scan_en),
    .gated_clk   (job_clock)
  );

  always_ff @(posedge job_clock) begin
    fetch_beam <= job_beam;
    fetch_page <= job_page;
    fetch_parity <= job_frame[0];
    fetch_bank <= job_bank;
    fetch_window <= $signed({1'b0, !job_early, job_frame}) - 8'sd7;
  end

  ttdbf_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (fetch_state == FETCH_WAIT && table_valid),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge table_clock) begin
    entry_delay <= table_data[8:0];
    entry_carrier <= table_data[31:16];
    entry_step <= table_data[47:32];
  end

  ttdbf_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (fetch_state == FETCH_SETUP),
    .test_enable (scan_en),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_start <= $signed({fetch_window, 3'b000}) - $signed({2'b00, used_delay});
    next_element <= fetch_element;
    next_page <= fetch_page;
    next_parity <= fetch_parity;
    next_tags.bank <= fetch_bank;
    next_tags.beam <= fetch_beam;
    next_tags.carrier <= entry_carrier;
    next_tags.step <= entry_step;
    next_tags.first <= fetch_pair == 3'd0;
    next_tags.last <= fetch_pair == 3'd7;
  end

  assign job_request = !fetch_job_valid & !next_valid & (!read_request | pair_last);

  // REQUEST REGISTER
  assign fire = read_request & read_grant;
  assign advance = fire | !read_request;
  assign within_pair = read_request & (read_index != 6'd63);
  assign pair_begin = advance & !within_pair & next_valid & !half_full[!pair_half];
  assign index_next = read_index + 6'd1;
  assign tap_time = pair_start + $signed({5'b00000, index_next[1:0], index_next[5:2]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      pair_half <= 1'b1;
      reads_done <= 1'b0;
    end else begin
      reads_done <= fire & (read_index == 6'd63) & pair_last;
      if (advance)
        read_request <= within_pair | pair_begin;
      if (pair_begin)
        pair_half <= !pair_half;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && within_pair) begin
      read_index <= index_next;
      read_address <= tap_time[8:0];
      read_zero <= tap_time[10];
    end else if (pair_begin) begin
      read_index <= 6'd0;
      read_address <= next_start[8:0];
      read_zero <= next_start[10];
      read_element <= next_element;
    end
    if (fire && read_index == 6'd63 && pair_last) begin
      done_page <= pair_page;
      done_parity <= pair_parity;
    end
  end

  // read_element stays on the free clock, because it starts the request path to the delay lines.
  logic pair_clock;

  ttdbf_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_begin),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_start <= next_start;
    pair_last <= next_tags.last;
    pair_page <= next_page;
    pair_parity <= next_parity;
  end

  // READ PIPELINE
  logic       macro_valid;         // read sampled by the macro
  logic [2:0] macro_element;
  logic       macro_zero;
  logic [5:0] macro_index;

  logic       select_valid;        // read data in the read-data registers
  logic [7:0] select_onehot;
  logic [5:0] select_index;

  logic [2:0] product_valid;
  logic [5:0] product_index [3];

  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic signed [15:0] coefficient;
  logic [31:0]        selected_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      select_valid <= 1'b0;
      product_valid <= 3'b000;
    end else begin
      macro_valid <= fire;
      select_valid <= macro_valid;
      product_valid <= {product_valid[1:0], select_valid};
    end
  end

  always_ff @(posedge clk) begin
    macro_element <= read_element;
    macro_zero <= read_zero;
    macro_index <= read_index;
    select_onehot <= (macro_valid && !macro_zero) ? 8'(1) << macro_element : 8'd0;
    select_index <= macro_index;
    product_index[0] <= select_index;
    product_index[1] <= product_index[0];
    product_index[2] <= product_index[1];
  end

  // LANE SELECT
  always_comb begin
    selected_sample = '0;
    for (int element = 0; element < 8; element++) begin
      selected_sample = selected_sample | (read_data[element] & {32{select_onehot[element]}});
    end
  end

  always_ff @(posedge clk) begin
    sample_real <= selected_sample[15:0];
    sample_imag <= selected_sample[31:16];
    coefficient <= prototype_coefficient({select_index[1:0], select_index[5:2]});
  end

  // MULTIPLIERS
  logic signed [31:0] product_real;
  logic signed [31:0] product_imag;

  ttdbf_mult #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_mult_real (
    .clk     (clk),
    .a       (sample_real),
    .b       (coefficient),
    .product (product_real)
  );

  ttdbf_mult #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_mult_imag (
    .clk     (clk),
    .a       (sample_imag),
    .b       (coefficient),
    .product (product_imag)
  );

  // BRANCH ACCUMULATION
  // Product bits 14:0 and 31:15 are summed apart, so no loop adder is wider
  // than 19 bits. The low sum carries the rounding term, and its bits 17:15
  // (at most 4) are added to the high sum when the branch is written.
  logic [17:0]        low_real;
  logic [17:0]        low_imag;
  logic signed [18:0] high_real;
  logic signed [18:0] high_imag;
  logic               sum_write;
  logic [3:0]         sum_branch;
  logic               branch_open;

  assign branch_open = product_index[2][1:0] == 2'd0;

  always_ff @(posedge clk) begin
    if (product_valid[2]) begin
      low_real <= {3'd0, product_real[14:0]} + (branch_open ? ROUNDING : low_real);
      low_imag <= {3'd0, product_imag[14:0]} + (branch_open ? ROUNDING : low_imag);
      high_real <= 19'($signed(product_real[31:15])) + (branch_open ? 19'sd0 : high_real);
      high_imag <= 19'($signed(product_imag[31:15])) + (branch_open ? 19'sd0 : high_imag);
    end
    sum_branch <= product_index[2][5:2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sum_write <= 1'b0;
    else
      sum_write <= product_valid[2] & (product_index[2][1:0] == 2'd3);
  end

  function automatic logic [17:0] branch_value(input logic signed [18:0] high, input logic [17:0] low);
    logic signed [18:0] value;
    value = high + $signed({16'd0, low[17:15]});
    if (value[18] != value[17])
      return value[18] ? 18'h20000 : 18'h1ffff;
    return value[17:0];
  endfunction

  // BRANCH-SUM BUFFER
  logic [35:0]               write_value;
  logic                      write_half;
  logic [31:0][35:0]         branch_sum;         // entry 16 h + r holds branch r of half h
  burst_tags_t [1:0]         half_tags;

  assign write_value = {branch_value(high_imag, low_imag), branch_value(high_real, low_real)};

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic        tags_clock;
    burst_tags_t tags;

    ttdbf_clock_gate u_tags_gate (
      .clk         (clk),
      .enable      (pair_begin && pair_half != 1'(half)),
      .test_enable (scan_en),
      .gated_clk   (tags_clock)
    );

    always_ff @(posedge tags_clock) begin
      tags <= next_tags;
    end

    assign half_tags[half] = tags;

    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
      logic        entry_clock;
      logic [35:0] value;

      ttdbf_clock_gate u_gate (
        .clk         (clk),
        .enable      (sum_write && write_half == 1'(half) && sum_branch == 4'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        value <= write_value;
      end

      assign branch_sum[16 * half + entry] = value;
    end
  end

  // FORWARD BURST
  // The FFT takes each point in the cycle after its ready, so ready is registered here before any use.
  logic       out_half;
  logic [3:0] out_index;
  logic       taking;
  logic       transfer;
  logic       source_half;
  logic [3:0] source_index;
  logic       burst_begin;

  assign transfer = fwd_valid & taking;
  assign source_half = out_half ^ (fwd_valid & (out_index == 4'd15));
  assign source_index = fwd_valid ? out_index + 4'd1 : 4'd0;
  assign burst_begin = (!fwd_valid | (transfer & (out_index == 4'd15))) & half_full[source_half];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_full <= 2'b00;
      write_half <= 1'b0;
      taking <= 1'b0;
      fwd_valid <= 1'b0;
      out_half <= 1'b0;
      out_index <= 4'd0;
    end else begin
      taking <= fwd_ready;
      if (sum_write && sum_branch == 4'd15) begin
        half_full[write_half] <= 1'b1;
        write_half <= !write_half;
      end
      if (transfer && out_index == 4'd0)
        half_full[out_half] <= 1'b0;
      if (!fwd_valid || (transfer && out_index == 4'd15)) begin
        fwd_valid <= burst_begin;
        out_half <= source_half;
      end
      if (burst_begin)
        out_index <= 4'd0;
      else if (transfer)
        out_index <= out_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer || burst_begin)
      {fwd_imag, fwd_real} <= branch_sum[{source_half, source_index}];
  end

  logic burst_clock;

  ttdbf_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (burst_begin),
    .test_enable (scan_en),
    .gated_clk   (burst_clock)
  );

  always_ff @(posedge burst_clock) begin
    fwd_bank <= half_tags[source_half].bank;
    fwd_beam <= half_tags[source_half].beam;
    fwd_carrier <= half_tags[source_half].carrier;
    fwd_step <= half_tags[source_half].step;
    fwd_first <= half_tags[source_half].first;
    fwd_last <= half_tags[source_half].last;
  end

endmodule
