// Synthesis bank that windows each inverse result and overlaps it into the beam history.
module ttdbf_synthesis
  import ttdbf_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               stopped,

  input  logic               ifft_valid,
  input  logic [3:0]         ifft_index,
  input  logic signed [19:0] ifft_real,
  input  logic signed [19:0] ifft_imag,
  input  logic [2:0]         ifft_beam,
  input  logic               ifft_pending,
  output logic               slot_release,

  output logic               out_valid,
  input  logic               out_ready,
  output logic [31:0]        out_data,
  output logic [2:0]         out_beam,

  output logic               synthesis_idle
);

  localparam int QUEUE_DEPTH = 3;   // covers the six-cycle credit loop at one output every other cycle

  // RESULT SLOTS
  // Every point register has its own clock gate, so a point is written without a load mux.
  logic        write_slot;
  logic [1:0]  slot_full;
  logic [2:0]  slot_beam [2];
  logic [39:0] slot_point [2][16];   // {imag, real}
  logic        slot_done;

  assign slot_done = ifft_valid && ifft_index == 4'd15;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar point = 0; point < 16; point++) begin : g_point
      logic        point_clk;
      logic [39:0] point_value;

      ttdbf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (ifft_valid && write_slot == 1'(slot) && ifft_index == 4'(point)),
        .test_enable (scan_en),
        .gated_clk   (point_clk)
      );

      always_ff @(posedge point_clk) begin
        point_value <= {ifft_imag, ifft_real};
      end

      assign slot_point[slot][point] = point_value;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_done)
      slot_beam[write_slot] <= ifft_beam;
  end

  // STEP SEQUENCER
  // The history SRAM has a single port, so reads issue only on even cycles and each
  // write-back lands five cycles after its read, on the other parity. A step reads and
  // writes one word that no other step of the frame touches, and a beam comes back only
  // after the seven other beams, so a read never meets a write still in flight.
  logic       even_cycle;
  logic       read_slot;
  logic [5:0] step;
  logic [1:0] credits;          // free output queue entries not yet promised
  logic       issue;
  logic       frame_end;
  logic [2:0] frame_beam;
  logic [2:0] frame_base;
  logic [2:0] history_base [8];
  logic [7:0] history_written;
  logic [8:0] read_address;

  assign frame_beam = slot_beam[read_slot];
  assign frame_base = history_base[frame_beam];
  assign read_address = {frame_beam, frame_base + step[5:3], step[2:0]};
  assign issue = even_cycle && slot_full[read_slot] && (step[5:3] != 3'd0 || credits != 2'd0);
  assign frame_end = issue && step == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      slot_full <= 2'b00;
      even_cycle <= 1'b0;
      read_slot <= 1'b0;
      step <= 6'd0;
      slot_release <= 1'b0;
      history_written <= 8'd0;
    end else begin
      even_cycle <= !even_cycle;
      slot_release <= frame_end;
      if (slot_done) begin
        slot_full[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
      if (issue)
        step <= step + 6'd1;
      if (frame_end) begin
        slot_full[read_slot] <= 1'b0;
        read_slot <= !read_slot;
        history_written[frame_beam] <= 1'b1;
      end
      if (stopped)
        history_written <= 8'd0;
    end
  end

  logic base_clock;

  ttdbf_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (frame_end),
    .test_enable (scan_en),
    .gated_clk   (base_clock)
  );

  always_ff @(posedge base_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int beam = 0; beam < 8; beam++)
        history_base[beam] <= 3'd0;
    end else begin
      history_base[frame_beam] <= frame_base + 3'd1;
    end
  end

  // WINDOW AND HISTORY READ
  logic signed [15:0] window;
  logic signed [19:0] point_real;
  logic signed [19:0] point_imag;
  logic [4:0]         step_valid;
  logic [4:0]         step_output;   // n < 8, so the result leaves and zero is stored
  logic [2:0]         step_written;  // the beam's history holds data
  logic [8:0]         sram_address;
  logic [8:0]         step_address [1:4];   // sram_address holds it in the first cycle

  always_ff @(posedge clk) begin
    window <= synthesis_coefficient(step);
    {point_imag, point_real} <= slot_point[read_slot][step[3:0]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step_valid <= 5'b00000;
    else
      step_valid <= {step_valid[3:0], issue};
  end

  always_ff @(posedge clk) begin
    step_output <= {step_output[3:0], step[5:3] == 3'd0};
    step_written <= {step_written[1:0], history_written[frame_beam]};
    step_address[1] <= sram_address;
    for (int stage = 2; stage <= 4; stage++)
      step_address[stage] <= step_address[stage-1];
  end

  logic signed [35:0] product_real;
  logic signed [35:0] product_imag;

  ttdbf_mult #(.A_WIDTH(20), .B_WIDTH(16)) u_window_real (
    .clk, .a(point_real), .b(window), .product(product_real)
  );
  ttdbf_mult #(.A_WIDTH(20), .B_WIDTH(16)) u_window_imag (
    .clk, .a(point_imag), .b(window), .product(product_imag)
  );

  // HISTORY SRAM
  logic        sram_enable;
  logic        sram_write;
  logic [31:0] sram_write_data;
  logic [31:0] sram_read_data;
  logic [31:0] history_word;     // capture register at the macro pins
  logic [31:0] result_word;

  ttdbf_sram_1p512x32 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= issue || step_valid[4];
      sram_write <= step_valid[4];
    end
  end

  // result_word is loaded at most every other cycle, so it still holds this step's sum.
  always_ff @(posedge clk) begin
    history_word <= sram_read_data;
    if (step_valid[4])
      sram_address <= step_address[4];
    else
      sram_address <= read_address;
    sram_write_data <= step_output[4] ? 32'd0 : result_word;
  end

  // OVERLAP-ADD
  // H + R(g v, 15) is taken as one sum, H + (g v >>> 15) with bit 14 of g v as carry.
  // The saturated sum is registered before it goes to the queue and the write-back.
  logic signed [15:0] stored_real;
  logic signed [15:0] stored_imag;
  logic signed [21:0] sum_real;
  logic signed [21:0] sum_imag;

  function automatic logic signed [15:0] saturate(input logic signed [21:0] value);
    if (value[21:15] != {7{value[15]}})
      return {value[21], {15{!value[21]}}};
    return value[15:0];
  endfunction

  assign stored_real = step_written[2] ? history_word[15:0] : 16'sd0;
  assign stored_imag = step_written[2] ? history_word[31:16] : 16'sd0;
  assign sum_real = 22'(product_real >>> 15) + 22'(stored_real) + 22'(product_real[14]);
  assign sum_imag = 22'(product_imag >>> 15) + 22'(stored_imag) + 22'(product_imag[14]);

  logic result_clock;

  ttdbf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (step_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_word <= {saturate(sum_imag), saturate(sum_real)};
  end

  // OUTPUT QUEUE
  // An output step issues only against a free entry, so the queue never overflows and
  // back pressure only holds the sequencer.
  logic [31:0] queue_data [QUEUE_DEPTH];
  logic [2:0]  queue_beam [QUEUE_DEPTH];
  logic [1:0]  queue_count;
  logic        push;
  logic        pop;
  logic [1:0]  push_position;

  assign push = step_valid[3] && step_output[3];
  assign pop = out_valid && out_ready;
  assign push_position = queue_count - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      out_valid <= 1'b0;
      credits <= 2'(QUEUE_DEPTH);
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
      out_valid <= queue_count + 2'(push) - 2'(pop) != 2'd0;
      credits <= credits - 2'(issue && step[5:3] == 3'd0) + 2'(pop);
    end
  end

  // Each entry has its own clock gate
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    localparam bit SHIFTS = entry < QUEUE_DEPTH - 1;   // the last entry takes only pushes
    localparam int ABOVE = SHIFTS ? entry + 1 : entry;

    logic        take;
    logic        entry_clock;
    logic [31:0] data;
    logic [2:0]  beam;

    assign take = push && push_position == 2'(entry);

    ttdbf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (take || (pop && SHIFTS)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (take) begin
        data <= result_word;
        beam <= step_address[3][8:6];
      end else begin
        data <= queue_data[ABOVE];
        beam <= queue_beam[ABOVE];
      end
    end

    assign queue_data[entry] = data;
    assign queue_beam[entry] = beam;
  end

  assign out_data = queue_data[0];
  assign out_beam = queue_beam[0];

  // IDLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      synthesis_idle <= 1'b1;
    else
      synthesis_idle <= !ifft_pending && slot_full == 2'b00 && step_valid == 5'b00000 && queue_count == 2'd0;
  end

endmodule
