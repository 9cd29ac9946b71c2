// Element stream slave and delay-line write pipeline.
module ttdbf_elem_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] s_elem_tdata,
  input  logic [2:0]  s_elem_tid,
  input  logic        s_elem_tvalid,
  output logic        s_elem_tready,

  input  logic        run,
  input  logic        stopped,
  input  logic        frame_read_done,
  output logic        start,
  output logic        frame_complete,
  output logic        order_event,

  output logic [7:0]  write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data
);

  // INPUT REGISTERS
  logic [31:0] beat_data;
  logic [2:0]  beat_element;
  logic        beat_valid;

  always_ff @(posedge clk) begin
    if (s_elem_tvalid) begin
      beat_data <= s_elem_tdata;
      beat_element <= s_elem_tid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= s_elem_tvalid & s_elem_tready;
  end

  // ORDER CHECK
  logic       writing;        // samples are being written since the start beat
  logic [2:0] expected_element;
  logic [8:0] sample_time;    // sample time of the expected beat, modulo 512
  logic [1:0] frames_ahead;   // frame being written minus oldest frame still read

  logic begin_run;
  logic in_order;
  logic out_of_order;
  logic store;
  logic frame_end;

  assign begin_run = beat_valid & !writing & stopped & run & (beat_element == 3'd0);
  assign in_order = beat_valid & writing & run & (beat_element == expected_element);
  assign out_of_order = beat_valid & writing & run & (beat_element != expected_element);
  assign store = begin_run | in_order;
  assign frame_end = in_order & (expected_element == 3'd7) & (sample_time[2:0] == 3'd7);

  // SAMPLE-TIME COUNT
  logic       writing_next;
  logic [2:0] expected_element_next;
  logic [8:0] sample_time_next;
  logic [1:0] frames_ahead_next;

  always_comb begin
    writing_next = writing & run;
    expected_element_next = expected_element;
    sample_time_next = sample_time;
    frames_ahead_next = frames_ahead + {1'b0, frame_end} - {1'b0, frame_read_done};
    if (begin_run) begin
      writing_next = 1'b1;
      expected_element_next = 3'd1;
      sample_time_next = 9'd0;
      frames_ahead_next = 2'd0;
    end else if (in_order) begin
      expected_element_next = expected_element + 3'd1;
      if (expected_element == 3'd7)
        sample_time_next = sample_time + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      expected_element <= 3'd0;
      sample_time <= 9'd0;
      frames_ahead <= 2'd0;
    end else begin
      writing <= writing_next;
      expected_element <= expected_element_next;
      sample_time <= sample_time_next;
      frames_ahead <= frames_ahead_next;
    end
  end

  // WRITE LIMIT
  // Ready is a register, so the beat taken in the cycle it falls must still
  // be writable. A beat that may arrive next cycle is placed after the one
  // that may already be in the input register, and ready stays high only if
  // that place is inside frame f_o + 2.
  logic [6:0] beat_place;
  logic       room_next;

  assign beat_place = {1'b0, sample_time_next[2:0], expected_element_next} + {6'd0, s_elem_tready};
  assign room_next = !writing_next | (frames_ahead_next < 2'd2) | ((frames_ahead_next == 2'd2) & (beat_place < 7'd64));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s_elem_tready <= 1'b0;
    else
      s_elem_tready <= room_next;
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      frame_complete <= 1'b0;
      order_event <= 1'b0;
    end else begin
      start <= begin_run;
      frame_complete <= frame_end;
      order_event <= out_of_order;
    end
  end

  // DELAY-LINE WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_enable <= '0;
    else if (store)
      write_enable <= 8'(1) << beat_element;
    else
      write_enable <= '0;
  end

  logic store_clock;

  ttdbf_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (store_clock)
  );

  always_ff @(posedge store_clock) begin
    write_address <= begin_run ? 9'd0 : sample_time;
    write_data <= beat_data;
  end

endmodule
