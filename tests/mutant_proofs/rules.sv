// Input rules of the proof units, as assumptions, or as assertions when a neighbour is shown to keep them.

// RESET LENGTH
// The reset is asserted at power-up and every pulse lasts at least MIN_CYCLES rising edges of clk.
module reset_rule #(
  parameter int MIN_CYCLES = 3,
  parameter bit AT_POWER_UP = 1'b1
) (
  input logic clk,
  input logic rst_n
);

  logic       started = 1'b0;
  logic [7:0] low_cycles = 8'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst_n)
      low_cycles <= 8'd0;
    else if (low_cycles != 8'hff)
      low_cycles <= low_cycles + 8'd1;
  end

  always_comb begin
    if (!started && AT_POWER_UP)
      assume (!rst_n);
    if (started && rst_n && low_cycles != 8'd0)
      assume (low_cycles >= 8'(MIN_CYCLES));
  end

endmodule

// REGISTER PORT HOST
// An access starts when reg_req is 1 on a clk_reg edge, and the host holds reg_req, reg_write, reg_addr and
// reg_wdata until the edge at which it sees reg_ack at 1.
module host_rule (
  input logic        clk_reg,
  input logic        reg_req,
  input logic        reg_write,
  input logic [8:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic        reg_ack
);

  logic        busy = 1'b0;
  logic        held_write;
  logic [8:0]  held_addr;
  logic [31:0] held_wdata;

  always_ff @(posedge clk_reg) begin
    if (busy) begin
      if (reg_ack)
        busy <= 1'b0;
    end else if (reg_req) begin
      busy <= 1'b1;
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_comb begin
    if (busy)
      assume (reg_req && reg_write == held_write && reg_addr == held_addr && reg_wdata == held_wdata);
  end

endmodule

// JOB HAND-OUT
// The dispatcher grants a lane only in the cycle after one in which the lane requested and was not granted, and
// never while its reset is asserted.
module job_rule #(
  parameter bit CHECK = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic job_request,
  input logic job_grant
);

  logic started = 1'b0;
  logic last_request;
  logic last_grant;
  logic last_rst_n;
  logic allowed;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_request <= job_request;
    last_grant <= job_grant;
    last_rst_n <= rst_n;
  end

  assign allowed = !job_grant || (started && rst_n && last_rst_n && last_request && !last_grant);

  if (CHECK) begin : g_check
    always_comb assert (allowed);
  end else begin : g_assume
    always_comb assume (allowed);
  end

endmodule

// FORWARD BURST GRANT
// The FFT raises a lane's ready only after two cycles without it and with the lane's valid high in the cycle before,
// and then holds it for exactly 16 cycles.
module ready_rule #(
  parameter bit CHECK = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic fwd_valid,
  input logic fwd_ready
);

  logic       started = 1'b0;
  logic [1:0] last_ready;
  logic       last_valid;
  logic       last_rst_n;
  logic [4:0] high_cycles;
  logic       allowed;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_ready <= {last_ready[0], fwd_ready};
    last_valid <= fwd_valid;
    last_rst_n <= rst_n;
    if (!fwd_ready)
      high_cycles <= 5'd0;
    else if (high_cycles != 5'd31)
      high_cycles <= high_cycles + 5'd1;
  end

  always_comb begin
    allowed = 1'b1;
    if (!started || !rst_n)
      allowed = !fwd_ready;
    else if (fwd_ready && !last_ready[0])
      allowed = last_rst_n && last_valid && !last_ready[1];
    else if (last_ready[0])
      allowed = fwd_ready == (high_cycles < 5'd16);
  end

  if (CHECK) begin : g_check
    always_comb assert (allowed);
  end else begin : g_assume
    always_comb assume (allowed);
  end

endmodule

// JOB COMPLETION
// A lane holds at most two jobs, one being read and one being fetched, and reports their reads done once each, in
// the order of their grants, with the page and frame parity that the grant gave.
module done_rule (
  input logic clk,
  input logic rst_n,
  input logic job_request,
  input logic job_grant,
  input logic job_page,
  input logic job_parity,
  input logic reads_done,
  input logic done_page,
  input logic done_parity
);

  logic [1:0] held = 2'd0;
  logic [1:0] held_page;
  logic [1:0] held_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
    end else begin
      held <= held + 2'(job_grant) - 2'(reads_done);
      if (reads_done) begin
        held_page <= {1'b0, held_page[1]};
        held_parity <= {1'b0, held_parity[1]};
      end
      if (job_grant) begin
        held_page[held - 2'(reads_done)] <= job_page;
        held_parity[held - 2'(reads_done)] <= job_parity;
      end
    end
  end

  always_comb begin
    if (reads_done)
      assume (rst_n && held != 2'd0 && done_page == held_page[0] && done_parity == held_parity[0]);
    if (job_request)
      assume (held == 2'd0 || (held == 2'd1 && !job_grant));
  end

endmodule
