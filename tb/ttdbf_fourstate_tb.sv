// Four-state simulation of the RTL that fails on any unknown control output after reset.
`timescale 1ns/1ps

module ttdbf_fourstate_tb;

  localparam real DSP_PERIOD_NS = 8.695;
  localparam real REG_PERIOD_NS = 40.0;
  localparam int FRAME_CYCLES = 4096;   // a frame at one lane, the longest

  logic clk_dsp;
  logic clk_reg;
  logic rst_dsp_n;
  logic rst_reg_n;

  logic [31:0] s_elem_tdata;
  logic [2:0] s_elem_tid;
  logic s_elem_tvalid;
  wire s_elem_tready;
  wire [31:0] m_beam_tdata;
  wire [2:0] m_beam_tid;
  wire m_beam_tvalid;
  logic m_beam_tready;
  logic reg_req;
  logic reg_write;
  logic [8:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  ttdbf dut (
    .clk_dsp(clk_dsp),
    .clk_reg(clk_reg),
    .rst_dsp_n(rst_dsp_n),
    .rst_reg_n(rst_reg_n),
    .s_elem_tdata(s_elem_tdata),
    .s_elem_tid(s_elem_tid),
    .s_elem_tvalid(s_elem_tvalid),
    .s_elem_tready(s_elem_tready),
    .m_beam_tdata(m_beam_tdata),
    .m_beam_tid(m_beam_tid),
    .m_beam_tvalid(m_beam_tvalid),
    .m_beam_tready(m_beam_tready),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  initial begin
    clk_dsp = 1'b0;
    #1.3;
    forever #(DSP_PERIOD_NS / 2.0) clk_dsp = ~clk_dsp;
  end

  initial begin
    clk_reg = 1'b0;
    #7.9;
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  // CHECKS
  // Outputs are sampled on falling edges, where every register has settled.
  // The outputs that a reset clears are checked from its assertion, the
  // others from the release of both resets.
  localparam int SIGNALS = 7;
  string signal_name [SIGNALS] = '{"s_elem_tready", "m_beam_tvalid", "m_beam_tid", "scan_out",
                                    "m_beam_tdata while m_beam_tvalid is high", "reg_ack",
                                    "reg_rdata while reg_ack is high"};
  integer unknown_count [SIGNALS];
  integer failures;
  integer missing_acks;
  integer beats;
  integer acks;
  bit in_reset;
  bit released;

  task automatic sample(input int index, input bit is_unknown);
    if (is_unknown) begin
      if (unknown_count[index] == 0)
        $display("FOURSTATE FAIL %s is unknown at %0.3f ns", signal_name[index], $realtime);
      unknown_count[index] = unknown_count[index] + 1;
    end
  endtask

  always @(negedge clk_dsp) begin
    if (in_reset || released) begin
      sample(0, $isunknown(s_elem_tready));
      sample(1, $isunknown(m_beam_tvalid));
      sample(3, $isunknown(scan_out));
    end
    if (in_reset && (s_elem_tready !== 1'b0 || m_beam_tvalid !== 1'b0)) begin
      $display("FOURSTATE FAIL s_elem_tready or m_beam_tvalid not low during rst_dsp_n at %0.3f ns", $realtime);
      failures = failures + 1;
    end
    if (released) begin
      sample(2, $isunknown(m_beam_tid));
      sample(4, m_beam_tvalid === 1'b1 && $isunknown(m_beam_tdata));
    end
  end

  always @(negedge clk_reg) begin
    if (in_reset || released) sample(5, $isunknown(reg_ack));
    if (released) sample(6, reg_ack === 1'b1 && $isunknown(reg_rdata));
  end

  always @(posedge clk_dsp)
    if (m_beam_tvalid === 1'b1 && m_beam_tready === 1'b1) beats = beats + 1;

  always @(posedge clk_reg)
    if (reg_ack === 1'b1) acks = acks + 1;

  // ELEMENT STREAM
  // A ramp on every element, held until taken.
  integer sample_count;
  bit stream_on;

  always @(posedge clk_dsp) begin
    if (!stream_on) begin
      s_elem_tvalid <= 1'b0;
    end else if (!s_elem_tvalid || s_elem_tready === 1'b1) begin
      s_elem_tvalid <= 1'b1;
      s_elem_tid <= 3'(sample_count % 8);
      s_elem_tdata <= {16'(3 * sample_count), 16'(1000 - 7 * sample_count)};
      sample_count = sample_count + 1;
    end
  end

  // Back pressure on every fifth cycle
  integer ready_count;

  always @(posedge clk_dsp) begin
    ready_count = ready_count + 1;
    m_beam_tready <= rst_dsp_n && (ready_count % 5 != 0);
  end

  // REGISTER HOST
  task automatic access(input bit write, input logic [8:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    integer waited;
    @(posedge clk_reg);
    #1.0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited = waited + 1;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1) begin
      if (missing_acks == 0) $display("FOURSTATE FAIL no reg_ack for the access to %h", address);
      missing_acks = missing_acks + 1;
    end
    read_data = reg_rdata;
    #1.0;
    reg_req = 1'b0;
  endtask

  task automatic write_word(input logic [8:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_word(input logic [8:0] address, output logic [31:0] data);
    access(1'b0, address, 32'h0, data);
  endtask

  // SEQUENCE
  logic [31:0] word;
  logic [47:0] entry;

  initial begin
    failures = 0;
    missing_acks = 0;
    beats = 0;
    acks = 0;
    in_reset = 1'b0;
    released = 1'b0;
    for (int index = 0; index < SIGNALS; index++) unknown_count[index] = 0;
    sample_count = 0;
    ready_count = 0;
    stream_on = 1'b0;
    s_elem_tvalid = 1'b0;
    s_elem_tdata = '0;
    s_elem_tid = '0;
    m_beam_tready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_dsp_n = 1'b1;
    rst_reg_n = 1'b1;

    // Both resets, asserted after the clocks have started
    #30.0;
    rst_dsp_n = 1'b0;
    rst_reg_n = 1'b0;
    #1.0;
    in_reset = 1'b1;
    #200.0;
    rst_dsp_n = 1'b1;
    rst_reg_n = 1'b1;
    in_reset = 1'b0;
    released = 1'b1;
    repeat (4) @(posedge clk_reg);

    // Page 0 of the table, written while page 1 is requested
    read_word(9'h002, word);
    write_word(9'h000, 32'h2);
    repeat (10) @(posedge clk_reg);
    for (int index = 0; index < 64; index++) begin
      entry = {16'(index * 97), 16'(index * 1031), 7'd0, 9'(index * 5)};
      write_word({2'b10, 6'(index), 1'b1}, {16'h0, entry[47:32]});
      write_word({2'b10, 6'(index), 1'b0}, entry[31:0]);
    end
    read_word({2'b10, 6'd9, 1'b0}, word);
    read_word(9'h001, word);

    // Two frames of traffic on page 0
    write_word(9'h000, 32'h1);
    repeat (8) @(posedge clk_reg);
    @(negedge clk_dsp);
    stream_on = 1'b1;
    repeat (2 * FRAME_CYCLES + 1000) @(posedge clk_dsp);

    // The clk_dsp reset alone in mid-traffic, then one more frame
    @(negedge clk_dsp);
    stream_on = 1'b0;
    rst_dsp_n = 1'b0;
    #1.0;
    in_reset = 1'b1;
    #120.0;
    rst_dsp_n = 1'b1;
    in_reset = 1'b0;
    @(negedge clk_dsp);
    sample_count = 0;
    stream_on = 1'b1;
    repeat (FRAME_CYCLES + 1000) @(posedge clk_dsp);
    read_word(9'h001, word);

    if (missing_acks != 0) begin
      $display("FOURSTATE FAIL %0d register accesses not acknowledged", missing_acks);
      failures = failures + 1;
    end
    if (beats < 64) begin
      $display("FOURSTATE FAIL only %0d beam beats were taken", beats);
      failures = failures + 1;
    end
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("FOURSTATE FAIL %s unknown in %0d samples", signal_name[index], unknown_count[index]);
        failures = failures + 1;
      end
    end
    $display("FOURSTATE %0d beam beats, %0d register acknowledges", beats, acks);
    if (failures == 0) $display("FOURSTATE PASS");
    $finish;
  end

  initial begin
    #5.0e6;
    $display("FOURSTATE FAIL watchdog");
    $finish;
  end

endmodule
