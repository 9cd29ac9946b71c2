// Per-beam accumulator banks that sum the eight elements and feed the inverse transform.
module ttdbf_beam_accum
  import ttdbf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 bind_valid,
  input  logic [BANK_BITS-1:0] bind_bank,
  output logic [BANKS-1:0]     bank_free,

  input  logic                 rot_valid,
  input  logic [3:0]           rot_bin,
  input  logic [19:0]          rot_real,
  input  logic [19:0]          rot_imag,
  input  logic [BANK_BITS-1:0] rot_bank,
  input  logic [2:0]           rot_beam,
  input  logic                 rot_first,
  input  logic                 rot_last,

  output logic                 inv_valid,
  input  logic                 inv_ready,
  output logic [19:0]          inv_real,
  output logic [19:0]          inv_imag,
  output logic [2:0]           inv_beam,
  input  logic                 slot_release
);

  // BIN STORE
  logic signed [22:0] sum_real [BANKS][16];
  logic signed [22:0] sum_imag [BANKS][16];
  logic [2:0]         bank_beam [BANKS];

  // ACCUMULATE PIPELINE
  // The read of a bin and its write-back are one cycle apart. Consecutive
  // points never hit the same bin, because a transform carries each bin once
  // and the FFT output order is fixed, so the last bin of one transform is
  // never the first bin of the next.
  logic                 add_valid;
  logic [BANK_BITS-1:0] add_bank;
  logic [3:0]           add_bin;
  logic                 add_first;
  logic                 add_last;
  logic signed [19:0]   add_real;
  logic signed [19:0]   add_imag;
  logic signed [22:0]   add_old_real;
  logic signed [22:0]   add_old_imag;

  logic signed [22:0]   old_real;
  logic signed [22:0]   old_imag;
  logic signed [22:0]   new_real;
  logic signed [22:0]   new_imag;

  always_comb begin
    old_real = '0;
    old_imag = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rot_bank == BANK_BITS'(bank)) begin
        old_real = sum_real[bank][rot_bin];
        old_imag = sum_imag[bank][rot_bin];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      add_valid <= 1'b0;
    else
      add_valid <= rot_valid;
  end

  always_ff @(posedge clk) begin
    if (rot_valid) begin
      add_bank <= rot_bank;
      add_bin <= rot_bin;
      add_first <= rot_first;
      add_last <= rot_last;
      add_real <= signed'(rot_real);
      add_imag <= signed'(rot_imag);
      add_old_real <= old_real;
      add_old_imag <= old_imag;
    end
  end

  always_ff @(posedge clk) begin
    if (rot_valid && add_valid)
      assert (rot_bank != add_bank || rot_bin != add_bin);
  end

  assign new_real = add_first ? 23'(add_real) : add_old_real + 23'(add_real);
  assign new_imag = add_first ? 23'(add_imag) : add_old_imag + 23'(add_imag);

  // Every bin of a bank has its own clock gate, so a point clocks only the
  // 46 flops that it writes and the store needs no load multiplexers.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar bin = 0; bin < 16; bin++) begin : g_bin
      logic               word_write;
      logic               word_clk;
      logic signed [22:0] word_real;
      logic signed [22:0] word_imag;

      assign word_write = add_valid & (add_bank == BANK_BITS'(bank)) & (add_bin == 4'(bin));

      ttdbf_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_write),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_real <= new_real;
        word_imag <= new_imag;
      end

      assign sum_real[bank][bin] = word_real;
      assign sum_imag[bank][bin] = word_imag;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rot_valid && rot_first && rot_bank == BANK_BITS'(bank))
        bank_beam[bank] <= rot_beam;
    end
  end

  // BANK STATE
  // The binding is registered on arrival, so the dispatcher's grant register drives only its own band. A bank is
  // bound at most once between retirements, because the dispatcher turns through every other bank first.
  logic                 bind_pending;
  logic [BANK_BITS-1:0] bind_target;
  logic [3:0]           point_count;    // point within the current transform
  logic [BANKS-1:0]     bound;
  logic [BANKS-1:0]     complete;
  logic [BANK_BITS-1:0] retire_bank;
  logic                 reading;
  logic [3:0]           read_index;
  logic [1:0]           credit;         // free result slots in the synthesis bank
  logic                 inv_first;
  logic                 inv_taking;     // the FFT takes a point in the cycle after its ready

  logic advance;
  logic fetch;
  logic retire_done;
  logic transform_end;
  logic retire_complete;

  assign advance = !inv_valid | inv_taking;
  assign fetch = reading & advance;
  assign retire_done = fetch & (read_index == 4'd15);
  assign transform_end = add_valid & add_last & (point_count == 4'd15);
  assign bank_free = ~bound;

  always_comb begin
    retire_complete = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (retire_bank == BANK_BITS'(bank))
        retire_complete = complete[bank];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bind_pending <= 1'b0;
    else
      bind_pending <= bind_valid;
  end

  always_ff @(posedge clk) begin
    bind_target <= bind_bank;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bind_pending && bind_target == BANK_BITS'(bank))
        assert (!bound[bank]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      point_count <= 4'd0;
    else if (add_valid)
      point_count <= point_count + 4'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound <= '0;
      complete <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bind_pending && bind_target == BANK_BITS'(bank))
          bound[bank] <= 1'b1;
        else if (retire_done && retire_bank == BANK_BITS'(bank))
          bound[bank] <= 1'b0;
        if (transform_end && add_bank == BANK_BITS'(bank))
          complete[bank] <= 1'b1;
        else if (retire_done && retire_bank == BANK_BITS'(bank))
          complete[bank] <= 1'b0;
      end
    end
  end

  // RETIREMENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_bank <= '0;
      reading <= 1'b0;
      read_index <= 4'd0;
    end else if (retire_done) begin
      retire_bank <= (retire_bank == BANK_BITS'(BANKS - 1)) ? '0 : retire_bank + 1'b1;
      reading <= 1'b0;
      read_index <= 4'd0;
    end else if (fetch) begin
      read_index <= read_index + 4'd1;
    end else if (!reading && retire_complete && credit != 2'd0) begin
      reading <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_taking <= 1'b0;
      credit <= 2'd2;
    end else begin
      inv_taking <= inv_ready;
      credit <= credit - {1'b0, inv_valid & inv_taking & inv_first} + {1'b0, slot_release};
    end
  end

  // INVERSE BURST
  // Both stages advance together, and only point 0 can wait, because the FFT
  // takes the other 15 points in the cycles right after it.
  logic signed [22:0] retire_real;
  logic signed [22:0] retire_imag;
  logic [2:0]         retire_beam;
  logic               read_valid;
  logic               read_first;
  logic [2:0]         read_beam;
  logic signed [22:0] read_real;
  logic signed [22:0] read_imag;
  logic [19:0]        rounded_real;
  logic [19:0]        rounded_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      inv_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= fetch;
      inv_valid <= read_valid;
    end
  end

  always_comb begin
    retire_real = '0;
    retire_imag = '0;
    retire_beam = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (retire_bank == BANK_BITS'(bank)) begin
        retire_real = sum_real[bank][read_index];
        retire_imag = sum_imag[bank][read_index];
        retire_beam = bank_beam[bank];
      end
    end
  end

  logic fetch_clock;

  ttdbf_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    read_real <= retire_real;
    read_imag <= retire_imag;
    read_beam <= retire_beam;
    read_first <= read_index == 4'd0;
  end

  // Rounding and clamp to 20 bits
  assign rounded_real = round_clamp(read_real);
  assign rounded_imag = round_clamp(read_imag);

  logic output_clock;

  ttdbf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance && read_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    inv_real <= rounded_real;
    inv_imag <= rounded_imag;
    inv_beam <= read_beam;
    inv_first <= read_first;
  end

  // SAT(R(value, 1), 20). The limits are compared on the value itself, so the clamp does not wait for the increment:
  // R(value, 1) is above 2^19 - 1 exactly when value >= 2^20 - 1, and below -2^19 exactly when value <= -2^20 - 2.
  function automatic logic [19:0] round_clamp(input logic signed [22:0] value);
    logic [22:0] rounded;
    rounded = 23'(value) + 23'd1;
    if (value >= 23'sd1048575)
      return 20'h7ffff;
    else if (value <= -23'sd1048578)
      return 20'h80000;
    else
      return rounded[20:1];
  endfunction

endmodule
