// Shift test of every scan chain on the gate-level netlist.
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int RANDOM_EXTRA = 64;   // random word runs this far past the longest chain

  logic               clk_dsp = 1'b0;
  logic               clk_reg = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;

  int                 length [CHAINS];
  bit                 stream [CHAINS][$];
  bit                 captured [CHAINS][$];

  // DESIGN
  ttdbf dut (
    .clk_dsp       (clk_dsp),
    .clk_reg       (clk_reg),
    .rst_dsp_n     (1'b1),
    .rst_reg_n     (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_elem_tdata  (32'd0),
    .s_elem_tid    (3'd0),
    .s_elem_tvalid (1'b0),
    .s_elem_tready (),
    .m_beam_tdata  (),
    .m_beam_tid    (),
    .m_beam_tvalid (),
    .m_beam_tready (1'b0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (9'd0),
    .reg_wdata     (32'd0),
    .reg_rdata     (),
    .reg_ack       ()
  );

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int longest;
    int one_at;
    int random_at;
    int random_end;
    int total;
    int failures;

    // CHAIN LENGTHS
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN_SHIFT no +length%0d argument", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // PATTERNS
    // Zeros fill every chain first, then a single one walks through, then a random word longer than the longest
    // chain, then zeros push the word out.
    one_at = longest;
    random_at = 2 * longest + 1;
    random_end = random_at + longest + RANDOM_EXTRA;
    total = random_end + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state;
      state = 32'h9e3779b9 ^ (chain + 1);
      for (int shift = 0; shift < total; shift++) begin
        state = xorshift(state);
        stream[chain].push_back(shift == one_at || (shift >= random_at && shift < random_end && state[0]));
      end
    end

    // SHIFT
    // Both clocks run together, 40 ns a cycle. Each output is sampled before the edge that shifts the next bit in.
    for (int shift = 0; shift < total; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain].push_back(scan_out[chain]);
        scan_in[chain] = stream[chain][shift];
      end
      #20ns;
      clk_dsp = 1'b1;
      clk_reg = 1'b1;
      #20ns;
      clk_dsp = 1'b0;
      clk_reg = 1'b0;
    end
    $display("SCAN_SHIFT shifts %0d", total);

    // CHECK
    // After as many shifts as the chain has flops, every output bit is the input bit that many shifts earlier.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first_mismatch;
      int one_after;
      mismatches = 0;
      first_mismatch = -1;
      one_after = -1;
      for (int shift = one_at; shift < random_at; shift++) begin
        if (captured[chain][shift] && one_after < 0) begin
          one_after = shift - one_at;
        end
      end
      for (int shift = length[chain]; shift < total; shift++) begin
        if (captured[chain][shift] != stream[chain][shift - length[chain]]) begin
          if (first_mismatch < 0) begin
            first_mismatch = shift;
          end
          mismatches++;
        end
      end
      if (length[chain] == 0 || mismatches != 0) begin
        failures++;
      end
      $display("SCAN_SHIFT chain %0d length %0d one_after %0d mismatches %0d first_mismatch %0d %s", chain,
               length[chain], one_after, mismatches, first_mismatch,
               (length[chain] == 0 || mismatches != 0) ? "FAIL" : "PASS");
    end

    if (failures != 0) begin
      $display("SCAN_SHIFT chains FAIL");
      $fatal(1, "%0d scan chains failed", failures);
    end
    $display("SCAN_SHIFT chains PASS");
    $finish;
  end

endmodule
