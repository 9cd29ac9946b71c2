// Testbench of the resets, the stop and the restart, judged at the ports.
`timescale 1ns/1ps

module ttdbf_reset_stop_tb;

  // REGISTER MAP
  localparam logic [8:0] ADDR_CTRL = 9'h000;
  localparam logic [8:0] ADDR_STATUS = 9'h001;
  localparam logic [8:0] ADDR_INFO = 9'h002;

  localparam int ACTIVE = 1;
  localparam int DSP_IN_RESET = 2;
  localparam int REJECT = 9;
  localparam int DSP_RESET = 10;
  localparam logic [31:0] STICKY = 32'h0000_0F00;

  // INTERFACE FIGURES
  localparam real REG_PERIOD_NS = 40.0;
  localparam real RESET_MIN_NS = 120.0;
  localparam int RUN_SETTLE_CYCLES = 8;     // clk_reg cycles for CTRL to reach the datapath
  localparam int FRAME_BEATS = 64;
  localparam logic [31:0] MARKER = 32'h7FFF_7FFF;

  // CLOCKS AND RESETS
  real dsp_period_ns;
  real dsp_period;                          // as applied, after rounding to the time precision
  logic clk_dsp;
  logic clk_reg;
  logic rst_dsp_n;
  logic rst_reg_n;
  longint dsp_cycle;
  realtime dsp_rise;
  realtime reg_rise;

  // PORTS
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // VERDICT
  string test_name;
  int seed;
  int failures;
  longint watchdog_cycles;
  int lanes;
  longint frame_cycles;                     // clk_dsp cycles of one frame at the stated rate

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s: %s (at %0.1f ns)", test_name, reason, $realtime);
    if (failures >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  function automatic string beat_place(longint index);
    return $sformatf("beat %0d (frame %0d, beam %0d, sample %0d)", index, index / FRAME_BEATS, (index / 8) % 8, index % 8);
  endfunction

  initial begin
    clk_dsp = 1'b0;
    clk_reg = 1'b0;
    if (!$value$plusargs("period_ns=%f", dsp_period_ns)) dsp_period_ns = 8.695;
    fork
      begin
        #1.7;
        forever #(dsp_period_ns / 2.0) clk_dsp = ~clk_dsp;
      end
      begin
        #5.3;
        forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
      end
    join_none
  end

  // EDGE AVOIDANCE
  // Resets and register inputs change at least 0.5 ns away from every rising
  // edge, because Verilator gives no order between a process woken at an edge
  // and the flops that sample on it.
  function automatic real edge_distance(real ahead, realtime rise, real period);
    real phase;
    phase = $realtime + ahead - rise;
    phase = phase - period * $floor(phase / period);
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  function automatic bit clear_of_edges(real ahead);
    return edge_distance(ahead, dsp_rise, dsp_period) >= 0.5 && edge_distance(ahead, reg_rise, REG_PERIOD_NS) >= 0.5;
  endfunction

  task automatic settle(real first, real second);
    while (!clear_of_edges(0.0) || !clear_of_edges(first) || !clear_of_edges(second)) #0.3;
  endtask

  // DATAPATH SIDE
  typedef enum int {FEED_OFF, FEED_NOISE, FEED_ZERO, FEED_MARKER} feed_t;
  typedef enum int {READY_ON, READY_RANDOM} ready_t;

  bit watching;                             // judging starts once the power-up reset has acted
  feed_t feed_mode;
  int zero_left;                            // beats still to present in FEED_ZERO
  logic [2:0] next_tid;
  ready_t ready_mode;
  int ready_permille;
  bit hold_tails;
  int hold_least;
  int hold_most;
  int hold_left;
  longint run_beats;                        // beats of the current run taken
  longint run_length;                       // beats of the run once known, else -1
  bit run_over;                             // the last beat of a run of known length was taken
  bit marker_late;                          // a marker beat was taken after that
  bit zero_check;
  bit zero_reported;
  bit order_reported;
  bit quiet;                                // a STATUS read returned ACTIVE = 0
  int late_beats;
  longint late_first;
  realtime last_beat_time;
  logic held_valid;
  logic [31:0] held_data;
  logic [2:0] held_tid;

  always @(posedge clk_dsp) begin
    bit beam_taken;
    bit over_before;
    over_before = run_over;
    if (dsp_cycle > 0) dsp_period = $realtime - dsp_rise;
    dsp_rise = $realtime;
    dsp_cycle++;
    if (dsp_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d clk_dsp cycles", dsp_cycle));
      $finish;
    end

    // Beam stream
    beam_taken = watching && rst_dsp_n && m_beam_tvalid && m_beam_tready;
    if (watching && !rst_dsp_n && (m_beam_tvalid || s_elem_tready))
      fail("m_beam_tvalid or s_elem_tready high while rst_dsp_n is asserted");
    if (watching && rst_dsp_n && held_valid && (!m_beam_tvalid || m_beam_tdata != held_data || m_beam_tid != held_tid))
      fail($sformatf("beam stream: beat %h on beam %0d changed or withdrawn before it was taken", held_data, held_tid));
    held_valid = watching && rst_dsp_n && m_beam_tvalid && !m_beam_tready;
    held_data = m_beam_tdata;
    held_tid = m_beam_tid;

    if (beam_taken) begin
      if (quiet) begin
        if (late_beats == 0) late_first = run_beats;
        late_beats++;
      end
      if (m_beam_tid != 3'((run_beats / 8) % 8) && !order_reported) begin
        fail($sformatf("beam stream: %s is on beam %0d", beat_place(run_beats), m_beam_tid));
        order_reported = 1'b1;
      end
      if (zero_check && m_beam_tdata != 0 && !zero_reported) begin
        fail($sformatf("beam stream: %s is %h in a run fed only zeros, so its sample time 0 was a marker beat taken before the previous run's last beat",
                       beat_place(run_beats), m_beam_tdata));
        zero_reported = 1'b1;
      end
      run_beats++;
      last_beat_time = $realtime;

      if (run_length > 0 && run_beats == run_length) begin
        run_over = 1'b1;
        run_beats = 0;
        run_length = -1;
        if (feed_mode == FEED_MARKER) feed_mode = FEED_OFF;
      end
      if (hold_tails && (run_length > 0 ? run_beats >= run_length - 2 : run_beats % FRAME_BEATS >= FRAME_BEATS - 2))
        hold_left = $urandom_range(hold_most, hold_least);
    end

    // Element stream, where a marker beat taken on the edge of the run's last beat is not late
    if (s_elem_tvalid && s_elem_tready && over_before && s_elem_tdata == MARKER) marker_late = 1'b1;
    if (!s_elem_tvalid || s_elem_tready) begin
      if (feed_mode == FEED_NOISE || feed_mode == FEED_MARKER || (feed_mode == FEED_ZERO && zero_left > 0)) begin
        s_elem_tvalid <= 1'b1;
        s_elem_tid <= next_tid;
        case (feed_mode)
          FEED_NOISE: s_elem_tdata <= $urandom;
          FEED_MARKER: s_elem_tdata <= MARKER;
          default: s_elem_tdata <= '0;
        endcase
        next_tid = next_tid + 3'd1;
        if (feed_mode == FEED_ZERO) zero_left--;
      end else begin
        s_elem_tvalid <= 1'b0;
      end
    end

    // Beam ready
    if (hold_left > 0) begin
      hold_left--;
      m_beam_tready <= 1'b0;
    end else if (ready_mode == READY_RANDOM) begin
      m_beam_tready <= $urandom_range(999) < ready_permille;
    end else begin
      m_beam_tready <= 1'b1;
    end
  end

  // REGISTER PORT HOST
  realtime host_aligned;                    // 1 ns after a clk_reg edge, inputs may change
  realtime ack_time;

  always @(posedge clk_reg) begin
    reg_rise = $realtime;
    if (watching && !rst_reg_n && reg_ack) fail("register port: reg_ack high while rst_reg_n is asserted");
  end

  task automatic idle_reg(int cycles);
    repeat (cycles) @(posedge clk_reg);
    #1.0;
    host_aligned = $realtime;
  endtask

  // With now set, the request goes out at once; the caller has kept clear of edges
  task automatic access(input bit write, input logic [8:0] addr, input logic [31:0] data, input bit now,
                        output logic [31:0] rdata);
    int waited;
    if (!now && $realtime != host_aligned) idle_reg(1);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    @(posedge clk_reg);
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (!reg_ack && waited < 40);
    if (!reg_ack) fail($sformatf("register port: no reg_ack for the %s of %h", write ? "write" : "read", addr));
    rdata = reg_rdata;
    ack_time = $realtime;
    #1.0;
    reg_req = 1'b0;
    host_aligned = $realtime;
  endtask

  task automatic write_word(logic [8:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, addr, data, 1'b0, ignored);
  endtask

  task automatic read_word(input logic [8:0] addr, output logic [31:0] data);
    access(1'b0, addr, 32'h0, 1'b0, data);
  endtask

  // STEERING PAGE
  function automatic logic [47:0] entry_value(int beam, int element);
    logic [8:0] delay;
    logic [15:0] carrier;
    logic [15:0] step;
    delay = 9'((3 * beam + 5 * element) % 21);
    carrier = 16'(beam * 'h1234 + element * 'h0777);
    step = 16'(element * 'h0400);
    return {step, carrier, 7'h00, delay};
  endfunction

  // Page 1, written while page 0 is requested
  task automatic load_page();
    logic [47:0] value;
    logic [8:0] address;
    logic [31:0] status;
    for (int beam = 0; beam < 8; beam++)
      for (int element = 0; element < 8; element++) begin
        value = entry_value(beam, element);
        address = {2'b11, 3'(beam), 3'(element), 1'b0};
        write_word(address | 9'h001, {16'h0, value[47:32]});
        write_word(address, value[31:0]);
      end
    read_word(ADDR_STATUS, status);
    if (status[REJECT]) fail("table: a write to page 1 was rejected while page 0 is requested");
  endtask

  // COMMON STEPS
  task automatic power_up();
    logic [31:0] info;
    rst_dsp_n = 1'b0;
    rst_reg_n = 1'b0;
    #200.0;
    settle(0.0, 0.0);
    rst_dsp_n = 1'b1;
    rst_reg_n = 1'b1;
    idle_reg(6);
    watching = 1'b1;

    read_word(ADDR_INFO, info);
    lanes = info[1:0];
    if (lanes == 0) begin
      fail($sformatf("INFO reads %h, no read lanes", info));
      lanes = 1;
    end
    frame_cycles = 4096 / lanes;
    write_word(ADDR_STATUS, STICKY);
  endtask

  // Sets RUN on page 1 with the previous run's output over
  task automatic start_run();
    run_beats = 0;
    run_length = -1;
    quiet = 1'b0;
    late_beats = 0;
    order_reported = 1'b0;
    write_word(ADDR_CTRL, 32'h3);
    idle_reg(RUN_SETTLE_CYCLES);
  endtask

  task automatic wait_beats(longint beats, longint limit, string what);
    longint start;
    start = dsp_cycle;
    while (run_beats < beats && dsp_cycle - start < limit) @(posedge clk_dsp);
    if (run_beats < beats) fail($sformatf("%s: %0d of %0d beats after %0d cycles", what, run_beats, beats, limit));
  endtask

  // A STATUS read that returned ACTIVE = 0; every beat after it is late
  task automatic note_stopped();
    if (quiet) return;
    quiet = 1'b1;
    if (last_beat_time > ack_time) begin
      late_first = run_beats - 1;
      late_beats = 1;
    end
  endtask

  // After ACTIVE read 0: beats of the run must be over, and on a frame boundary
  task automatic check_drained(string what);
    ready_mode = READY_ON;
    hold_tails = 1'b0;
    hold_left = 0;
    repeat (frame_cycles / 2) @(posedge clk_dsp);
    if (late_beats > 0)
      fail($sformatf("%s: %0d beats taken after a STATUS read returned ACTIVE = 0, the first %s", what, late_beats,
                     beat_place(late_first)));
    else if (run_beats % FRAME_BEATS != 0)
      fail($sformatf("%s: the output ended inside a frame, at %s", what, beat_place(run_beats)));
  endtask

  // TEST: RESET_ORDER
  // Both resets asserted together and released in either order with a gap.
  task automatic test_reset_order();
    real gaps [8];
    real gap;
    bit dsp_first;
    string when;
    logic [31:0] word;
    gaps = '{0.0, 4.3, 9.1, 18.0, 27.4, 40.0, 63.0, 100.0};
    power_up();
    watchdog_cycles = 200000;

    for (int pass = 0; pass < 2; pass++)
      for (int order = 0; order < 2; order++)
        foreach (gaps[index]) begin
          dsp_first = order == 0;
          gap = gaps[index];
          when = $sformatf("after both resets, %s released first, the other %0.1f ns later", dsp_first ? "rst_dsp_n" : "rst_reg_n", gap);
          write_word(ADDR_CTRL, 32'h3);
          write_word(ADDR_STATUS, STICKY);
          read_word(ADDR_STATUS, word);
          if (word[DSP_RESET]) fail("STATUS.DSP_RESET does not clear on a write of 1");

          #($urandom_range(39000) / 1000.0);
          settle(160.0, 160.0 + gap);
          rst_dsp_n = 1'b0;
          rst_reg_n = 1'b0;
          #160.0;
          if (dsp_first) rst_dsp_n = 1'b1;
          else rst_reg_n = 1'b1;
          #(gap);
          rst_dsp_n = 1'b1;
          rst_reg_n = 1'b1;

          idle_reg(10);
          read_word(ADDR_STATUS, word);
          if (word != (32'h1 << DSP_RESET)) fail($sformatf("STATUS reads %h %s, expected %h", word, when, 32'h1 << DSP_RESET));
          read_word(ADDR_CTRL, word);
          if (word != 0) fail($sformatf("CTRL reads %h %s, expected 0", word, when));
        end
  endtask

  // TEST: RESET_REG_FLIGHT
  // rst_reg_n alone with the datapath stopped, then with frames in flight. A
  // STATUS read goes out in the first clk_reg cycle after the release and is
  // followed by one every 3 or 4 cycles.
  task automatic reset_reg_and_poll(bit traffic, string what);
    logic [31:0] status;
    int reads;
    bit stopped;
    bit [3:0] reported;                     // each check reports once a trial
    longint start;
    settle(RESET_MIN_NS, RESET_MIN_NS);
    rst_reg_n = 1'b0;
    #(RESET_MIN_NS);
    rst_reg_n = 1'b1;

    reads = 0;
    stopped = 1'b0;
    reported = '0;
    start = dsp_cycle;
    access(1'b0, ADDR_STATUS, 32'h0, 1'b1, status);
    forever begin
      reads++;
      if (status[DSP_IN_RESET] && !reported[0]) begin
        fail($sformatf("%s: STATUS read %0d after rst_reg_n alone gives %h, DSP_IN_RESET set", what, reads, status));
        reported[0] = 1'b1;
      end
      if ((status & STICKY) != 0 && !reported[1]) begin
        fail($sformatf("%s: STATUS read %0d after rst_reg_n gives %h, sticky bits set", what, reads, status));
        reported[1] = 1'b1;
      end
      if (!traffic && status[ACTIVE] && !reported[3]) begin
        fail($sformatf("%s: STATUS read %0d after rst_reg_n gives %h, ACTIVE set with the datapath stopped", what, reads, status));
        reported[3] = 1'b1;
      end
      if (!status[ACTIVE]) begin
        if (traffic && !stopped && run_beats % FRAME_BEATS != 0)
          fail($sformatf("%s: STATUS read %0d after rst_reg_n gives %h, ACTIVE clear with frame %0d partly sent (%0d of %0d beats)",
                         what, reads, status, run_beats / FRAME_BEATS, run_beats % FRAME_BEATS, FRAME_BEATS));
        note_stopped();
        stopped = 1'b1;
      end else if (stopped && !reported[2]) begin
        fail($sformatf("%s: STATUS read %0d after rst_reg_n gives %h, ACTIVE set again after it read 0 with CTRL.RUN clear", what, reads, status));
        reported[2] = 1'b1;
      end
      if (reads >= 6 && !status[ACTIVE]) break;
      if (dsp_cycle - start > 5 * frame_cycles) begin
        fail($sformatf("%s: ACTIVE still set %0d cycles after rst_reg_n", what, dsp_cycle - start));
        break;
      end
      if ($urandom_range(1)) idle_reg(1);
      read_word(ADDR_STATUS, status);
    end
    check_drained(what);
  endtask

  task automatic test_reset_reg_flight();
    logic [31:0] word;
    longint target;
    power_up();
    load_page();
    watchdog_cycles = 40 * frame_cycles + 100000;
    ready_mode = READY_ON;

    // Datapath stopped
    for (int trial = 0; trial < 3; trial++) begin
      run_beats = 0;
      write_word(ADDR_CTRL, trial == 0 ? 32'h0 : 32'(trial + 1));
      idle_reg(RUN_SETTLE_CYCLES);
      reset_reg_and_poll(1'b0, $sformatf("idle, CTRL %0d", trial == 0 ? 0 : trial + 1));
      read_word(ADDR_CTRL, word);
      if (word != 0) fail($sformatf("CTRL reads %h after rst_reg_n", word));
    end

    // Frames in flight
    feed_mode = FEED_NOISE;
    for (int trial = 0; trial < 4; trial++) begin
      start_run();
      target = 2 * FRAME_BEATS + $urandom_range(3 * FRAME_BEATS);
      wait_beats(target, 6 * frame_cycles, "traffic before rst_reg_n");
      reset_reg_and_poll(1'b1, $sformatf("traffic, reset at %s", beat_place(run_beats)));
    end
  endtask

  // TEST: STOP_DRAIN
  // CTRL.RUN cleared while beats wait at the output under back pressure.
  // Even stops poll STATUS every 300 clk_dsp cycles or so; odd stops poll
  // back to back and hold m_beam_tready low before each frame's last two
  // beats, so a stop declared early is seen every time.
  task automatic test_stop_drain();
    logic [31:0] status;
    longint start;
    string what;
    power_up();
    load_page();
    watchdog_cycles = 60 * frame_cycles + 100000;
    feed_mode = FEED_NOISE;
    ready_mode = READY_ON;

    for (int stop = 0; stop < 6; stop++) begin
      start_run();
      wait_beats(2 * FRAME_BEATS, 5 * frame_cycles, "traffic before the stop");
      ready_permille = 20;
      ready_mode = READY_RANDOM;
      repeat ($urandom_range(900, 200)) @(posedge clk_dsp);
      what = $sformatf("stop %0d at %s", stop, beat_place(run_beats));
      write_word(ADDR_CTRL, 32'h2);
      hold_least = 100;
      hold_most = 400;
      hold_tails = stop % 2 == 1;

      start = dsp_cycle;
      do begin
        if (stop % 2 == 0) repeat ($urandom_range(340, 260)) @(posedge clk_dsp);
        else if ($urandom_range(1)) idle_reg(1);
        read_word(ADDR_STATUS, status);
        if (dsp_cycle - start > 12 * frame_cycles) begin
          fail($sformatf("%s: ACTIVE still set %0d cycles after CTRL.RUN was cleared", what, dsp_cycle - start));
          break;
        end
      end while (status[ACTIVE]);
      if (!status[ACTIVE]) note_stopped();
      check_drained(what);
      $display("%s: stopped after %0d frames", what, run_beats / FRAME_BEATS);
    end
  endtask

  // TEST: RUN_PULSE
  // Runs of three frames fed with zeros, each ended by a RUN pulse (CTRL
  // written 0x002, then at once 0x003) during its last frame's output. Until
  // that run's last beat is taken the element stream carries marker beats,
  // which must all be dropped, and after it none, so every beam beat of the
  // test must be zero. STATUS must then show the datapath stopped before the
  // next run is fed.
  localparam int RUN_FRAMES = 3;
  localparam int STOP_CYCLES = 120;        // from the later of the last beat and the fall of CTRL.RUN
  localparam int STATUS_LAG_CYCLES = 24;   // STATUS synchronizer and access, about 210 ns

  task automatic feed_run();
    run_over = 1'b0;
    zero_left = (8 - next_tid) % 8 + RUN_FRAMES * FRAME_BEATS;
    feed_mode = FEED_ZERO;
  endtask

  task automatic test_run_pulse();
    logic [31:0] status;
    longint start;
    longint read_start;
    int reads;
    power_up();
    load_page();
    watchdog_cycles = 60 * frame_cycles + 100000;
    ready_permille = 50;
    ready_mode = READY_RANDOM;
    zero_check = 1'b1;
    start_run();
    feed_run();

    for (int pulse = 0; pulse < 10; pulse++) begin
      wait_beats((RUN_FRAMES - 1) * FRAME_BEATS + $urandom_range(48, 1), 5 * frame_cycles, $sformatf("run before pulse %0d", pulse));
      if (failures > 0) break;

      // The pulse, with marker beats until the run's last beat
      run_length = RUN_FRAMES * FRAME_BEATS;
      hold_least = pulse % 2 ? 30 : 0;
      hold_most = pulse % 2 ? 300 : 0;
      hold_tails = 1'b1;
      write_word(ADDR_CTRL, 32'h2);
      write_word(ADDR_CTRL, 32'h3);
      feed_mode = FEED_MARKER;
      start = dsp_cycle;
      while (!run_over && dsp_cycle - start < 3 * frame_cycles) @(posedge clk_dsp);
      hold_tails = 1'b0;
      if (!run_over) begin
        fail($sformatf("pulse %0d: the run's last beat not taken after %0d cycles, %s next", pulse, 3 * frame_cycles, beat_place(run_beats)));
        break;
      end

      // Stopped, with no element beat since the last beat. A read presented
      // more than the stop time and the STATUS lag after the last beat must
      // find ACTIVE clear.
      reads = 0;
      start = dsp_cycle;
      do begin
        read_start = dsp_cycle;
        read_word(ADDR_STATUS, status);
        reads++;
      end while (status[ACTIVE] && read_start - start < STOP_CYCLES + STATUS_LAG_CYCLES);
      if (status[ACTIVE])
        fail($sformatf("pulse %0d: ACTIVE still set in a read presented %0d cycles after the run's last beat with no element beat taken since", pulse, read_start - start));
      else
        $display("pulse %0d: ACTIVE clear at read %0d after the run's last beat", pulse, reads);
      if (marker_late && zero_check) begin
        $display("pulse %0d: a marker beat was taken after the run's last beat, zero check left out from here", pulse);
        zero_check = 1'b0;
      end
      feed_run();
    end
    if (failures == 0) wait_beats(RUN_FRAMES * FRAME_BEATS, 5 * frame_cycles, "last run");
  endtask

  // SEQUENCE
  initial begin
    rst_dsp_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    s_elem_tvalid = 1'b0;
    s_elem_tdata = '0;
    s_elem_tid = '0;
    m_beam_tready = 1'b0;
    failures = 0;
    watchdog_cycles = 100000;
    dsp_cycle = 0;
    dsp_rise = 0.0;
    reg_rise = 0.0;
    dsp_period = 8.695;
    lanes = 1;
    frame_cycles = 4096;
    watching = 1'b0;
    feed_mode = FEED_OFF;
    zero_left = 0;
    next_tid = '0;
    ready_mode = READY_ON;
    ready_permille = 1000;
    hold_tails = 1'b0;
    hold_least = 0;
    hold_most = 0;
    hold_left = 0;
    run_beats = 0;
    run_length = -1;
    run_over = 1'b0;
    marker_late = 1'b0;
    zero_check = 1'b0;
    zero_reported = 1'b0;
    order_reported = 1'b0;
    quiet = 1'b0;
    late_beats = 0;
    late_first = 0;
    last_beat_time = 0.0;
    held_valid = 1'b0;
    held_data = '0;
    held_tid = '0;
    host_aligned = -1.0;
    ack_time = 0.0;
    if (!$value$plusargs("period_ns=%f", dsp_period)) dsp_period = 8.695;
    if (!$value$plusargs("test=%s", test_name)) test_name = "reset_order";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    case (test_name)
      "reset_order": test_reset_order();
      "reset_reg_flight": test_reset_reg_flight();
      "stop_drain": test_stop_drain();
      "run_pulse": test_run_pulse();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    $finish;
  end

endmodule
