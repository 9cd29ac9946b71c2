// Self-checking top-level testbench of the Orrville-TTDBF beamformer.
`timescale 1ns/1ps

module ttdbf_tb;

  // REGISTER MAP
  localparam logic [8:0] ADDR_CTRL = 9'h000;
  localparam logic [8:0] ADDR_STATUS = 9'h001;
  localparam logic [8:0] ADDR_INFO = 9'h002;

  localparam int SWAP_PENDING = 0;
  localparam int ACTIVE = 1;
  localparam int DSP_IN_RESET = 2;
  localparam int CLAMP = 8;
  localparam int REJECT = 9;
  localparam int DSP_RESET = 10;
  localparam int ORDER = 11;
  localparam logic [31:0] STICKY = 32'h0000_0F00;

  // INTERFACE FIGURES
  localparam real REG_PERIOD_NS = 40.0;
  localparam real RESET_MIN_NS = 120.0;
  localparam int LOCAL_ACK_CYCLES = 2;
  localparam int BRIDGE_ACK_CYCLES = 12;
  localparam int SYNC_CYCLES = 2;
  localparam int SWAP_IDLE_CYCLES = 8;
  localparam int FRAME_BEATS = 64;

  // VECTOR MEMORIES
  localparam int IN_SLOT = 8192;
  localparam int EXP_SLOT = 16384;

  logic [31:0] in_mem [0:2*IN_SLOT-1];
  logic [35:0] exp_mem [0:2*EXP_SLOT-1];
  logic [31:0] count_mem [0:15];
  logic [47:0] table_mem [0:255];
  logic [47:0] mirror [0:127];              // table contents the block must hold

  // CLOCKS AND RESETS
  real dsp_period_ns;
  real dsp_half_ns;
  logic clk_dsp;
  logic clk_reg;
  logic rst_dsp_n;
  logic rst_reg_n;
  longint dsp_cycle;
  longint reg_cycle;
  realtime dsp_rise;
  realtime reg_rise;
  realtime dsp_release;                     // when the bench last released rst_dsp_n
  realtime reg_release;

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

  // TEST STATE
  string test_name;
  int seed;
  int failures;
  int most_failures;
  int lanes;
  longint frame_cycles;                     // clk_dsp cycles per frame at the stated rate
  longint watchdog_cycles;

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s: %s (at %0.1f ns)", test_name, reason, $realtime);
    if (failures >= most_failures) $finish;
  endfunction

  initial begin
    clk_dsp = 1'b0;
    clk_reg = 1'b0;
    if (!$value$plusargs("period_ns=%f", dsp_period_ns)) dsp_period_ns = 8.695;
    dsp_half_ns = dsp_period_ns / 2.0;
    fork
      begin
        #1.3;
        forever #(dsp_half_ns) clk_dsp = ~clk_dsp;
      end
      begin
        #7.9;
        forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
      end
    join_none
  end

  always @(posedge clk_dsp) begin
    dsp_cycle <= dsp_cycle + 1;
    dsp_rise = $realtime;
  end

  always @(posedge clk_reg) begin
    reg_cycle <= reg_cycle + 1;
    reg_rise = $realtime;
  end

  task automatic release_resets(bit dsp, bit regs);
    if (dsp) begin
      rst_dsp_n = 1'b1;
      dsp_release = $realtime;
    end
    if (regs) begin
      rst_reg_n = 1'b1;
      reg_release = $realtime;
    end
  endtask

  initial begin
    watchdog_cycles = 400000;
    @(posedge clk_dsp);
    while (dsp_cycle < watchdog_cycles) @(posedge clk_dsp);
    fail($sformatf("watchdog: no verdict after %0d clk_dsp cycles", watchdog_cycles));
    $finish;
  end

  // Distance from time t to the nearest rising edge of a clock
  function automatic real edge_distance(realtime t, realtime rise, real period);
    real phase;
    phase = t - rise;
    phase = phase - period * $floor(phase / period);
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  // Moves on until neither now nor now + span lies within 0.4 ns of a rising edge
  task automatic clear_of_edges(real span);
    real dsp_period;
    dsp_period = 2.0 * dsp_half_ns;
    while (edge_distance($realtime, dsp_rise, dsp_period) < 0.4 || edge_distance($realtime, reg_rise, REG_PERIOD_NS) < 0.4
           || edge_distance($realtime + span, dsp_rise, dsp_period) < 0.4
           || edge_distance($realtime + span, reg_rise, REG_PERIOD_NS) < 0.4)
      #0.37;
  endtask

  // ELEMENT STREAM DRIVER
  bit drive_on;
  int drive_base;                           // first beat of the segment in in_mem
  int drive_count;
  int drive_next;                           // index of the beat presented or next to present
  int drive_limit;                          // beats from this index on wait until it is raised
  int drive_tid_offset;
  bit drive_junk;                           // random data instead of in_mem
  int gap_permille;
  int gap_longest;
  int gap_left;
  int inject_beat [0:7];                    // segment indices that get a wrong beat ahead of them
  logic [2:0] inject_tid [0:7];
  int inject_count;
  int inject_done;
  bit inject_presented;
  int accepted;                             // beats of the segment taken, wrong beats aside
  int wrong_taken;
  longint mark_beat [0:1];                  // segment indices whose acceptance cycle is kept
  longint mark_cycle [0:1];
  longint elem_blocked;                     // current run of cycles with tvalid high and tready low
  longint elem_blocked_longest;
  logic hold_elem_valid;
  logic [31:0] hold_elem_data;
  logic [2:0] hold_elem_tid;

  function automatic logic [2:0] beat_tid(int index);
    return 3'((index + drive_tid_offset) % 8);
  endfunction

  function automatic void next_beat(output logic valid, output logic [31:0] data, output logic [2:0] tid);
    valid = 1'b0;
    data = '0;
    tid = '0;
    if (drive_on && drive_next < drive_count && drive_next < drive_limit) begin
      valid = 1'b1;
      if (inject_done < inject_count && inject_beat[inject_done] == drive_next) begin
        data = $urandom;
        tid = inject_tid[inject_done];
        inject_presented = 1'b1;
      end else begin
        data = drive_junk ? $urandom : in_mem[drive_base + drive_next];
        tid = beat_tid(drive_next);
      end
    end
  endfunction

  always @(posedge clk_dsp) begin
    logic taken;
    logic valid;
    logic [31:0] data;
    logic [2:0] tid;
    taken = s_elem_tvalid && s_elem_tready;

    if (rst_dsp_n && hold_elem_valid && (!s_elem_tvalid || s_elem_tdata != hold_elem_data || s_elem_tid != hold_elem_tid))
      fail("element stream: the bench changed a beat before it was taken");
    hold_elem_valid = s_elem_tvalid && !s_elem_tready;
    hold_elem_data = s_elem_tdata;
    hold_elem_tid = s_elem_tid;

    if (s_elem_tvalid && !s_elem_tready) begin
      elem_blocked++;
      if (elem_blocked > elem_blocked_longest) elem_blocked_longest = elem_blocked;
    end else begin
      elem_blocked = 0;
    end

    if (taken && drive_on) begin
      if (inject_presented) begin
        inject_presented = 1'b0;
        inject_done++;
        wrong_taken++;
      end else begin
        for (int mark = 0; mark < 2; mark++)
          if (mark_beat[mark] == drive_next) mark_cycle[mark] = dsp_cycle;
        drive_next++;
        accepted++;
      end
    end

    if (drive_on && !(s_elem_tvalid && !taken)) begin
      if (gap_left > 0) begin
        gap_left--;
        s_elem_tvalid <= 1'b0;
      end else if (gap_permille > 0 && $urandom_range(999) < gap_permille) begin
        gap_left = $urandom_range(gap_longest - 1);
        s_elem_tvalid <= 1'b0;
      end else begin
        next_beat(valid, data, tid);
        s_elem_tvalid <= valid;
        s_elem_tdata <= data;
        s_elem_tid <= tid;
      end
    end
  end

  // Starts a segment at once, so a call between edges presents its first beat in that cycle
  task automatic stream_start(int slot, int first, int count, int tid_offset, bit junk);
    drive_base = slot * IN_SLOT + first;
    drive_count = count;
    drive_next = 0;
    drive_limit = count;
    drive_tid_offset = tid_offset;
    drive_junk = junk;
    accepted = 0;
    wrong_taken = 0;
    inject_count = 0;
    inject_done = 0;
    inject_presented = 1'b0;
    gap_left = 0;
    mark_beat[0] = -1;
    mark_beat[1] = -1;
    drive_on = 1'b1;
    next_beat(s_elem_tvalid, s_elem_tdata, s_elem_tid);
  endtask

  task automatic stream_stop();
    drive_on = 1'b0;
    inject_presented = 1'b0;
    s_elem_tvalid = 1'b0;
  endtask

  task automatic stream_wait_sent(longint limit);
    longint start;
    start = dsp_cycle;
    while (drive_next < drive_count) begin
      @(posedge clk_dsp);
      if (dsp_cycle - start > limit) begin
        fail($sformatf("element stream: %0d of %0d beats taken after %0d cycles", drive_next, drive_count, limit));
        return;
      end
    end
  endtask

  // BEAM STREAM MONITOR
  typedef enum int {READY_ON, READY_OFF, READY_RANDOM, READY_BUDGET} ready_mode_t;
  ready_mode_t ready_mode;
  int ready_permille;
  int ready_budget;
  int stall_at;                             // the monitor turns to READY_OFF once this many beats are taken
  bit mon_on;
  int mon_base;
  int mon_stride;
  int mon_count;
  int mon_index;
  logic [31:0] mon_mask;
  int mon_variants;
  logic hold_beam_valid;
  logic [31:0] hold_beam_data;
  logic [2:0] hold_beam_tid;
  int released_edges;                       // clk_dsp edges since rst_dsp_n last rose

  // A two-flop synchronizer releases on the second edge, so a registered
  // output can first change on the third and be seen on the fourth.

  function automatic string beat_place(int index);
    return $sformatf("beat %0d (frame %0d, beam %0d, sample %0d)", index, index / FRAME_BEATS, (index / 8) % 8, index % 8);
  endfunction

  function automatic void check_beat(logic [2:0] tid, logic [31:0] data);
    logic [35:0] got;
    logic [31:0] matched;
    int first;
    got = {1'b0, tid, data};
    if (!mon_on) begin
      fail($sformatf("beam stream: beat %h on beam %0d where no output is due", data, tid));
      return;
    end
    if (mon_index >= mon_count) begin
      fail($sformatf("beam stream: beat %h on beam %0d after all %0d expected beats", data, tid, mon_count));
      return;
    end
    matched = '0;
    first = -1;
    for (int variant = 0; variant < mon_variants; variant++) begin
      if (mon_mask[variant]) begin
        if (first < 0) first = variant;
        if (exp_mem[mon_base + variant * mon_stride + mon_index] == got) matched[variant] = 1'b1;
      end
    end
    if (matched == '0) begin
      fail($sformatf("beam stream: %s is beam %0d %h, model gives beam %0d %h", beat_place(mon_index), tid, data,
                     exp_mem[mon_base + first * mon_stride + mon_index][35:32], exp_mem[mon_base + first * mon_stride + mon_index][31:0]));
      mon_index++;
      return;
    end
    mon_mask = matched;
    mon_index++;
  endfunction

  always @(posedge clk_dsp) begin
    if (!rst_dsp_n) begin
      released_edges = 0;
      if (m_beam_tvalid) fail("beam stream: m_beam_tvalid high while rst_dsp_n is asserted");
      if (s_elem_tready) fail("element stream: s_elem_tready high while rst_dsp_n is asserted");
    end else begin
      if (released_edges <= SYNC_CYCLES && s_elem_tready)
        fail("element stream: s_elem_tready high before the reset synchronizer released");
      if (released_edges < 1000) released_edges++;
    end

    if (rst_dsp_n && hold_beam_valid && (!m_beam_tvalid || m_beam_tdata != hold_beam_data || m_beam_tid != hold_beam_tid))
      fail($sformatf("beam stream: beat %h on beam %0d changed or withdrawn before it was taken", hold_beam_data, hold_beam_tid));
    hold_beam_valid = m_beam_tvalid && !m_beam_tready && rst_dsp_n;
    hold_beam_data = m_beam_tdata;
    hold_beam_tid = m_beam_tid;

    if (rst_dsp_n && m_beam_tvalid && m_beam_tready) check_beat(m_beam_tid, m_beam_tdata);
    if (mon_on && mon_index == stall_at) ready_mode = READY_OFF;

    case (ready_mode)
      READY_ON: m_beam_tready <= 1'b1;
      READY_OFF: m_beam_tready <= 1'b0;
      READY_RANDOM: m_beam_tready <= !(m_beam_tready && $urandom_range(999) < ready_permille);
      READY_BUDGET: begin
        if (m_beam_tvalid && m_beam_tready && ready_budget > 0) ready_budget--;
        m_beam_tready <= ready_budget > 0;
      end
      default: m_beam_tready <= 1'b1;
    endcase
  end

  task automatic expect_segment(int slot, int variant, int variants, int beats);
    mon_stride = count_mem[slot * 8 + 1];
    mon_base = slot * EXP_SLOT + variant * mon_stride;
    mon_variants = variants;
    mon_mask = (variants >= 32) ? '1 : ((32'd1 << variants) - 1);
    mon_count = beats;
    mon_index = 0;
    mon_on = 1'b1;
  endtask

  task automatic expect_nothing();
    mon_on = 1'b0;
  endtask

  task automatic wait_output(longint limit);
    longint start;
    start = dsp_cycle;
    while (mon_on && mon_index < mon_count) begin
      @(posedge clk_dsp);
      if (dsp_cycle - start > limit) begin
        fail($sformatf("beam stream: %0d of %0d beats after %0d cycles", mon_index, mon_count, limit));
        return;
      end
    end
  endtask

  function automatic int only_variant();
    for (int variant = 0; variant < mon_variants; variant++)
      if (mon_mask == (32'd1 << variant)) return variant;
    return -1;
  endfunction

  // REGISTER PORT HOST
  // Tasks drive the ports 1 ns after a clock edge or at a falling edge,
  // never on a rising edge, since Verilator lets a process resumed by an
  // edge change an input that the design samples on that same edge.
  bit host_busy;
  realtime host_ack_time;
  realtime host_free_time;                  // when the last access ended with reg_req still high
  int ack_longest;                          // longest bridge acknowledge since last cleared
  logic ack_before;

  function automatic bit is_bridge(bit write, logic [8:0] addr);
    return addr[8] && (!write || !addr[0]);
  endfunction

  // An access is timed from the first clk_reg edge that sees reg_req to the
  // edge that sees reg_ack. With no reset near, a clk_reg file access takes
  // exactly LOCAL_ACK_CYCLES and a bridge access at most BRIDGE_ACK_CYCLES.
  task automatic reg_access(input bit write, input logic [8:0] addr, input logic [31:0] wdata, input bit now,
                            output logic [31:0] rdata, output bit done);
    int waited;
    int bound;
    bit dsp_reset_met;
    bit near_release;
    done = 1'b0;
    rdata = '0;
    if (!now && $realtime != host_free_time) begin
      @(posedge clk_reg);
      #1.0;
    end
    host_busy = 1'b1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    near_release = ($realtime - reg_release < 3 * REG_PERIOD_NS) || ($realtime - dsp_release < 3 * REG_PERIOD_NS);
    dsp_reset_met = !rst_dsp_n;
    @(posedge clk_reg);
    if (reg_ack) fail($sformatf("register port: reg_ack high when the access to %h is first seen", addr));
    waited = 0;
    while (1) begin
      @(posedge clk_reg);
      waited++;
      if (!rst_dsp_n) dsp_reset_met = 1'b1;
      if (!rst_reg_n) begin
        #1.0;
        reg_req = 1'b0;
        host_busy = 1'b0;
        return;
      end
      if (reg_ack) break;
      if (waited > 4000) begin
        fail($sformatf("register port: no reg_ack for the access to %h", addr));
        #1.0;
        reg_req = 1'b0;
        host_busy = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    done = 1'b1;
    host_ack_time = $realtime;
    host_busy = 1'b0;
    #1.0;
    host_free_time = $realtime;

    if (write && rdata != 0) fail($sformatf("register port: reg_rdata is %h after a write to %h", rdata, addr));
    if (is_bridge(write, addr)) begin
      bound = BRIDGE_ACK_CYCLES + (near_release ? SYNC_CYCLES : 0);
      if (!dsp_reset_met && waited > bound)
        fail($sformatf("register port: %s of %h acknowledged after %0d cycles, bound %0d", write ? "write" : "read", addr, waited, bound));
      if (!dsp_reset_met && waited > ack_longest) ack_longest = waited;
    end else begin
      bound = LOCAL_ACK_CYCLES + (near_release ? SYNC_CYCLES : 0);
      if (near_release ? waited > bound : waited != bound)
        fail($sformatf("register port: access to %h acknowledged after %0d cycles, expected %0d", addr, waited, LOCAL_ACK_CYCLES));
    end
  endtask

  // A host with no next access drops reg_req in the cycle after the acknowledge
  always @(negedge clk_reg)
    if (!host_busy) reg_req = 1'b0;

  always @(posedge clk_reg) begin
    if (reg_ack) begin
      if (ack_before) fail("register port: reg_ack high for two cycles");
      if (!host_busy && host_ack_time != $realtime) fail("register port: reg_ack with no access");
      if (!rst_reg_n || $realtime - reg_release < (SYNC_CYCLES + 1) * REG_PERIOD_NS)
        fail("register port: reg_ack while rst_reg_n is asserted or being released");
    end
    ack_before = reg_ack;
  end

  task automatic reg_write_word(logic [8:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    reg_access(1'b1, addr, data, 1'b0, ignored, done);
    if (!done) fail($sformatf("register port: write to %h not acknowledged", addr));
  endtask

  task automatic reg_read_word(input logic [8:0] addr, output logic [31:0] data);
    bit done;
    reg_access(1'b0, addr, 32'h0, 1'b0, data, done);
    if (!done) fail($sformatf("register port: read of %h not acknowledged", addr));
  endtask

  function automatic logic [8:0] table_address(int entry, bit high);
    return {1'b1, 7'(entry), high};
  endfunction

  task automatic write_entry(int entry, logic [47:0] value);
    reg_write_word(table_address(entry, 1'b1), {16'h0, value[47:32]});
    reg_write_word(table_address(entry, 1'b0), value[31:0]);
  endtask

  task automatic read_entry(input int entry, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read_word(table_address(entry, 1'b0), low);
    reg_read_word(table_address(entry, 1'b1), high);
    if (high[31:16] != 0) fail($sformatf("register port: high table word of entry %0d reads %h", entry, high));
    value = {high[15:0], low};
  endtask

  task automatic check_entry(int entry);
    logic [47:0] value;
    read_entry(entry, value);
    if (value != mirror[entry]) fail($sformatf("table: entry %0d reads %h, expected %h", entry, value, mirror[entry]));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read_word(ADDR_STATUS, status);
  endtask

  task automatic clear_status(logic [31:0] bits);
    reg_write_word(ADDR_STATUS, bits);
  endtask

  task automatic write_ctrl(bit run, bit page);
    reg_write_word(ADDR_CTRL, {30'h0, page, run});
  endtask

  task automatic check_ctrl(bit run, bit page);
    logic [31:0] ctrl;
    reg_read_word(ADDR_CTRL, ctrl);
    if (ctrl != {30'h0, page, run}) fail($sformatf("CTRL reads %h, expected RUN %0d PAGE %0d", ctrl, run, page));
  endtask

  // Polls STATUS until the bits under mask equal value, for at most limit clk_reg cycles
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, longint limit, string what);
    logic [31:0] status;
    longint start;
    start = reg_cycle;
    do begin
      read_status(status);
      if ((status & mask) == value) return;
    end while (reg_cycle - start < limit);
    fail($sformatf("STATUS reads %h after %0d cycles: %s", status, limit, what));
  endtask

  task automatic wait_swap_done(longint limit);
    wait_status(32'h1 << SWAP_PENDING, 32'h0, limit, "SWAP_PENDING stays high");
  endtask

  // Writes the table, each page while the other is requested
  task automatic load_table(int slot);
    logic [31:0] status;
    for (int entry = 0; entry < 128; entry++) mirror[entry] = table_mem[slot * 128 + entry];
    for (int page = 0; page < 2; page++) begin
      write_ctrl(1'b0, !page[0]);
      wait_swap_done(20);
      for (int entry = page * 64; entry < page * 64 + 64; entry++) write_entry(entry, mirror[entry]);
    end
    read_status(status);
    if (status[REJECT]) fail("table: a write to the page not in use was rejected");
  endtask

  // CASES
  task automatic load_case(int slot, string name, bit own_table = 1'b0);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int index = 0; index < 8; index++) count_mem[slot * 8 + index] = '0;
    $readmemh({folder, "counts.hex"}, count_mem, slot * 8);
    $readmemh({folder, "table.hex"}, table_mem, slot * 128);
    $readmemh({folder, "input.hex"}, in_mem, slot * IN_SLOT);
    $readmemh({folder, "expected.hex"}, exp_mem, slot * EXP_SLOT);
    if (count_mem[slot * 8] == 0 || count_mem[slot * 8 + 1] == 0 || count_mem[slot * 8 + 2] == 0)
      fail($sformatf("vectors: %scounts.hex is missing or empty", folder));
    if (count_mem[slot * 8] > IN_SLOT || count_mem[slot * 8 + 1] * count_mem[slot * 8 + 2] > EXP_SLOT)
      fail($sformatf("vectors: %s does not fit the bench's memories", folder));
    if (slot > 0 && !own_table)
      for (int entry = 0; entry < 128; entry++)
        if (table_mem[entry] != table_mem[slot * 128 + entry]) begin
          fail($sformatf("vectors: %s was made with another table", folder));
          break;
        end
  endtask

  function automatic int case_beats(int slot);
    return count_mem[slot * 8];
  endfunction

  function automatic int case_variants(int slot);
    return count_mem[slot * 8 + 2];
  endfunction

  // RESETS
  task automatic power_up();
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
    #200.0;
    clear_of_edges(0.0);
    release_resets(1'b1, 1'b1);
    repeat (6) @(posedge clk_reg);
  endtask

  // Asserts the chosen resets between clock edges and releases them after length ns
  task automatic pulse_reset(bit dsp, bit regs, real length);
    clear_of_edges(length);
    if (dsp) begin
      rst_dsp_n = 1'b0;
      stream_stop();
      expect_nothing();
      hold_beam_valid = 1'b0;
    end
    if (regs) rst_reg_n = 1'b0;
    #1.0;
    if (dsp && (s_elem_tready || m_beam_tvalid)) fail("rst_dsp_n did not clear s_elem_tready and m_beam_tvalid at once");
    if (regs && reg_ack) fail("rst_reg_n did not clear reg_ack at once");
    #(length - 1.0);
    release_resets(dsp, regs);
  endtask

  // COMMON STEPS
  int frames_before;                        // output frames begun when a request was made
  int frames_complete;                      // input frames complete at a later point

  function automatic int frames_out_begun();
    return (mon_index + FRAME_BEATS - 1) / FRAME_BEATS;
  endfunction

  task automatic read_info();
    logic [31:0] info;
    reg_read_word(ADDR_INFO, info);
    lanes = info[1:0];
    if (lanes < 1 || lanes > 3) fail($sformatf("INFO reads %h: READ_LANES must be 1 to 3", info));
    if (info[15:8] != 8'h01) fail($sformatf("INFO reads %h: version must be 01", info));
    if (info[31:16] != 0 || info[7:2] != 0) fail($sformatf("INFO reads %h: unused bits set", info));
    if (lanes < 1) lanes = 2;
    frame_cycles = 4096 / lanes;
  endtask

  // Power-up state, INFO, and the table loaded from slot 0
  task automatic prologue();
    logic [31:0] status;
    power_up();
    read_info();
    read_status(status);
    if (status != (32'h1 << DSP_RESET)) fail($sformatf("STATUS reads %h after power-up, expected only DSP_RESET", status));
    check_ctrl(1'b0, 1'b0);
    clear_status(STICKY);
    read_status(status);
    if (status != 0) fail($sformatf("STATUS reads %h after clearing every sticky bit", status));
    load_table(0);
  endtask

  // Sets RUN and gives the new value time to reach clk_dsp before the first beat
  task automatic start_run(bit page);
    write_ctrl(1'b1, page);
    repeat (SWAP_IDLE_CYCLES) @(posedge clk_reg);
  endtask

  task automatic traffic(int slot, int variant, int frames);
    expect_segment(slot, variant, 1, frames * FRAME_BEATS);
    @(negedge clk_dsp);
    stream_start(slot, 0, frames * FRAME_BEATS, 0, 1'b0);
  endtask

  task automatic check_sticky(logic [31:0] expected, string when);
    logic [31:0] status;
    read_status(status);
    if ((status & STICKY) != expected)
      fail($sformatf("STATUS reads %h %s, sticky bits expected %h", status, when, expected));
  endtask

  task automatic finish_traffic(int frames);
    stream_wait_sent(frames * frame_cycles * 4 + 20000);
    wait_output(frames * frame_cycles * 4 + 20000);
    repeat (frame_cycles) @(posedge clk_dsp);
  endtask

  // Lets the output run out after RUN fell and checks it ends on a whole frame within the bounds
  task automatic check_stop(int lowest, int highest, string cause);
    wait_status(32'h1 << ACTIVE, 32'h0, 5 * frame_cycles / 4 + 200, {"ACTIVE stays high after ", cause});
    if (mon_index % FRAME_BEATS != 0)
      fail($sformatf("%s: output stopped inside a frame, at %s", cause, beat_place(mon_index)));
    if (mon_index / FRAME_BEATS < lowest || mon_index / FRAME_BEATS > highest)
      fail($sformatf("%s: %0d frames finished, expected %0d to %0d", cause, mon_index / FRAME_BEATS, lowest, highest));
    expect_nothing();
    repeat (frame_cycles) @(posedge clk_dsp);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int frames;
    longint cycles;
    longint samples;
    real interval;
    load_case(0, "steady");
    prologue();
    frames = case_beats(0) / FRAME_BEATS;
    watchdog_cycles = frames * frame_cycles * 2 + 100000;
    ready_mode = READY_ON;
    start_run(1'b0);
    traffic(0, 0, frames);
    mark_beat[0] = 12 * FRAME_BEATS;
    mark_beat[1] = 36 * FRAME_BEATS;
    wait_status(32'h1 << ACTIVE, 32'h1 << ACTIVE, 40, "ACTIVE low during traffic");
    finish_traffic(frames);

    cycles = mark_cycle[1] - mark_cycle[0];
    samples = (mark_beat[1] - mark_beat[0]) / 8;
    if (mark_cycle[0] == 0 || mark_cycle[1] <= mark_cycle[0]) fail("workload: the rate marks were not passed");
    if (cycles * lanes != 512 * samples)
      fail($sformatf("workload: %0d cycles for %0d samples of one element, expected %0d", cycles, samples, 512 * samples / lanes));
    interval = $floor(1.0e6 * real'(cycles) / real'(samples)) / 1.0e6;
    $display("FIGURE sample_interval_cycles %0.6f", interval);
    $display("FIGURE read_lanes %0d", lanes);
    check_sticky(32'h1 << CLAMP, "after traffic on page 0");
  endtask

  // TEST: STALLS
  // Random one-cycle drops of m_beam_tready, random gaps in s_elem_tvalid,
  // a stall after the last sample of each beam in turn and, once the delay
  // lines have wrapped, a stall of three frames that starts and ends on a
  // frame boundary of the beam stream.
  task automatic test_stalls();
    int frames;
    int stall_frame;
    load_case(0, "steady");
    prologue();
    frames = case_beats(0) / FRAME_BEATS;
    watchdog_cycles = frames * frame_cycles * 3 + 200000;
    ready_mode = READY_RANDOM;
    ready_permille = 150;
    gap_permille = 30;
    gap_longest = 6;
    start_run(1'b0);
    traffic(0, 0, frames);

    // Stalls at beam boundaries
    // Each stall holds sample 7 of a beam in the output register and lasts
    // two beam times, so the first sample of the next beam waits behind it in
    // the skid entry and leaves with its own beam index.
    for (int beam = 0; beam < 8; beam++) begin
      stall_at = (2 + beam) * FRAME_BEATS + beam * 8 + 7;
      while (mon_index < stall_at) @(posedge clk_dsp);
      repeat (frame_cycles / 4) @(posedge clk_dsp);
      if (mon_index != stall_at) fail($sformatf("stalls: a beat was taken during the stall at the end of beam %0d", beam));
      @(negedge clk_dsp);
      stall_at = -1;
      ready_mode = READY_RANDOM;
    end

    stall_frame = frames - 8;
    stall_at = stall_frame * FRAME_BEATS;
    while (mon_index < stall_at) @(posedge clk_dsp);
    @(negedge clk_dsp);
    elem_blocked_longest = 0;
    repeat (3 * frame_cycles) @(posedge clk_dsp);
    if (mon_index != stall_at) fail("stalls: a beat was taken during the stall");
    if (elem_blocked_longest < frame_cycles)
      fail($sformatf("stalls: the element stream waited only %0d cycles during the stall", elem_blocked_longest));
    @(negedge clk_dsp);
    stall_at = -1;
    ready_mode = READY_RANDOM;

    finish_traffic(frames);
    check_sticky(32'h1 << CLAMP, "after traffic on page 0");
  endtask

  // TEST: PRESSURE
  // Heavy random back pressure and gaps, with stalls of random length.
  task automatic test_pressure();
    int frames;
    load_case(0, "steady");
    prologue();
    frames = 16;
    watchdog_cycles = frames * frame_cycles * 6 + 200000;
    ready_mode = READY_RANDOM;
    ready_permille = 400;
    gap_permille = 80;
    gap_longest = 40;
    start_run(1'b0);
    traffic(0, 0, frames);
    while (mon_index < (frames - 3) * FRAME_BEATS) begin
      repeat ($urandom_range(3000, 300)) @(posedge clk_dsp);
      ready_mode = READY_OFF;
      repeat ($urandom_range(2500, 20)) @(posedge clk_dsp);
      ready_mode = READY_RANDOM;
    end
    finish_traffic(frames);
  endtask

  // TEST: ORDER
  task automatic test_order();
    int frames;
    logic [31:0] status;
    int wrong [0:5];
    logic [2:0] tids [0:5];
    load_case(0, "steady");
    prologue();
    frames = 12;
    watchdog_cycles = frames * frame_cycles * 3 + 100000;
    ready_mode = READY_ON;
    start_run(1'b0);
    traffic(0, 0, frames);
    wrong = '{2 * 64 + 5, 4 * 64, 6 * 64 + 3, 8 * 64 + 7, 10 * 64 + 2, 10 * 64 + 2};
    tids = '{3'd2, 3'd7, 3'd0, 3'd6, 3'd5, 3'd1};
    for (int index = 0; index < 6; index++) begin
      inject_beat[index] = wrong[index];
      inject_tid[index] = tids[index];
    end
    inject_count = 6;

    read_status(status);
    if (status[ORDER]) fail("STATUS.ORDER set before any beat out of order");
    // The last two wrong beats come back to back and are checked together
    for (int index = 0; index < 6; index++) begin
      while (inject_done <= index) @(posedge clk_dsp);
      if (index == 4) continue;
      wait_status(32'h1 << ORDER, 32'h1 << ORDER, 40, "ORDER not set by a beat out of order");
      clear_status(32'h1 << ORDER);
      read_status(status);
      if (status[ORDER]) fail("STATUS.ORDER does not clear on a write of 1");
    end
    finish_traffic(frames);
    if (wrong_taken != 6) fail($sformatf("order: %0d of 6 beats out of order were taken", wrong_taken));
    check_sticky(32'h1 << CLAMP, "after traffic on page 0");
  endtask

  // TEST: SWAP
  // The swap is requested as input frame swap_frame completes, and writes
  // follow at once: to the new page (rejected), then to the entries of the
  // old page that its last beams read (rejected while the swap is pending,
  // taken after). The monitor keeps every variant of the first frame on page 1
  // that still matches.
  task automatic test_swap();
    int frames;
    int swap_frame;
    int first_variant;
    int variant;
    int lowest;
    int highest;
    int effective;
    int rejected;
    bit pending_seen;
    bit pending_over;
    logic [31:0] status;
    logic [47:0] value;
    int entry;
    longint swap_cycle;
    load_case(0, "swap");
    prologue();
    frames = case_beats(0) / FRAME_BEATS;
    swap_frame = count_mem[4];
    first_variant = count_mem[3];
    watchdog_cycles = frames * frame_cycles * 3 + 100000;
    ready_mode = READY_ON;
    start_run(1'b0);
    expect_segment(0, 0, case_variants(0), frames * FRAME_BEATS);
    @(negedge clk_dsp);
    stream_start(0, 0, frames * FRAME_BEATS, 0, 1'b0);

    while (accepted < (swap_frame + 1) * FRAME_BEATS) @(posedge clk_dsp);
    frames_before = frames_out_begun();
    write_ctrl(1'b1, 1'b1);
    swap_cycle = dsp_cycle;
    fork
      begin
        repeat (SWAP_IDLE_CYCLES) @(posedge clk_reg);
        frames_complete = accepted / FRAME_BEATS;
      end
    join_none

    value = mirror[64 + 7 * 8 + 2] ^ 48'h0001_0040_0015;
    write_entry(64 + 7 * 8 + 2, value);
    read_status(status);
    if (!status[REJECT]) fail("swap: a write to the page in use was not rejected");
    if (!status[SWAP_PENDING]) fail("swap: SWAP_PENDING low while frames on the old page are in flight");
    clear_status(32'h1 << REJECT);

    effective = 0;
    rejected = 0;
    pending_seen = status[SWAP_PENDING];
    pending_over = 1'b0;
    for (int write = 0; effective < 4 && dsp_cycle - swap_cycle < 4 * frame_cycles; write++) begin
      entry = 6 * 8 + write % 16;
      value = mirror[entry] ^ {16'h0100 + 16'(write), 16'h2000, 16'h0007};
      write_entry(entry, value);
      read_status(status);
      if (status[REJECT]) begin
        if (pending_over) fail("swap: a write to the old page was rejected after SWAP_PENDING fell");
        rejected++;
        clear_status(32'h1 << REJECT);
      end else begin
        if (status[SWAP_PENDING]) fail("swap: a write to the old page was taken while SWAP_PENDING is high");
        mirror[entry] = value;
        effective++;
      end
      if (status[SWAP_PENDING]) pending_seen = 1'b1;
      else pending_over = 1'b1;
    end
    if (effective == 0) fail("swap: writes to the old page stay rejected");
    if (!pending_seen) fail("swap: SWAP_PENDING never seen high");

    // After the swap, page 0 stays free and no swap is pending at every
    // point of a frame's hand-out on page 1
    wait_swap_done(40);
    swap_cycle = dsp_cycle;
    for (int write = 0; dsp_cycle - swap_cycle < 3 * frame_cycles / 2; write++) begin
      entry = write % 48;
      value = mirror[entry] ^ {16'h0200 + 16'(write), 16'h1000, 16'h0003};
      write_entry(entry, value);
      read_status(status);
      if (status[REJECT] || status[SWAP_PENDING]) begin
        fail($sformatf("swap: STATUS reads %h after a write to page 0 with frames on page 1 and no swap requested", status));
        break;
      end
      mirror[entry] = value;
    end
    if (accepted >= frames * FRAME_BEATS) fail("swap: the element stream ended before the writes to page 0 did");
    for (int index = 0; index < 16; index++) check_entry(6 * 8 + index);
    for (int index = 0; index < 48; index += 5) check_entry(index);
    check_entry(64 + 7 * 8 + 2);

    finish_traffic(frames);
    variant = only_variant();
    lowest = frames_before > swap_frame - 2 ? frames_before : swap_frame - 2;
    highest = frames_complete;
    if (variant < 0) fail("swap: the output fits more than one first frame on page 1");
    else if (first_variant + variant < lowest || first_variant + variant > highest)
      fail($sformatf("swap: frame %0d is the first on page 1, expected %0d to %0d", first_variant + variant, lowest, highest));
    $display("swap: first frame on page 1 is %0d; %0d writes rejected, %0d taken", first_variant + variant, rejected, effective);
    check_sticky(32'h1 << CLAMP, "after traffic on both pages");
    swap_race();
  endtask

  // Swaps that meet a frame start with nothing in flight. Each frame waits
  // for its last beat, which is released at a swept offset from a request
  // that flips CTRL.PAGE, and a write to the old page follows at once. The
  // pages hold the same entries, so the frame may take either, but the write
  // must not reach it.
  task automatic swap_race();
    int frames;
    int entry;
    int rejected;
    bit page;
    logic [31:0] status;
    logic [47:0] value;
    write_ctrl(1'b0, 1'b1);
    check_stop(0, count_mem[0] / FRAME_BEATS, "RUN cleared");
    load_case(1, "race", 1'b1);
    load_table(1);
    frames = case_beats(1) / FRAME_BEATS;
    watchdog_cycles = dsp_cycle + frames * frame_cycles * 3 + 100000;
    page = 1'b0;
    start_run(page);
    expect_segment(1, 0, 1, frames * FRAME_BEATS);
    @(negedge clk_dsp);
    stream_start(1, 0, frames * FRAME_BEATS, 0, 1'b0);
    drive_limit = FRAME_BEATS - 1;
    clear_status(STICKY);
    rejected = 0;

    for (int frame = 0; frame < frames; frame++) begin
      while (mon_index < frame * FRAME_BEATS || drive_next < drive_limit) @(posedge clk_dsp);
      repeat (200) @(posedge clk_dsp);
      fork
        begin
          repeat (6 * frame) @(negedge clk_dsp);
          drive_limit = (frame + 2) * FRAME_BEATS - 1;
        end
      join_none
      repeat (20) @(negedge clk_dsp);
      entry = (page ? 64 : 0) + 7 * 8 + frame % 8;
      page = !page;
      write_ctrl(1'b1, page);
      value = mirror[entry] ^ 48'h0000_0000_0005;
      write_entry(entry, value);
      read_status(status);
      if (status[REJECT]) begin
        rejected++;
        clear_status(32'h1 << REJECT);
      end
      while (mon_index < (frame + 1) * FRAME_BEATS) @(posedge clk_dsp);
      if (!status[REJECT]) begin
        write_entry(entry, mirror[entry]);
        read_status(status);
        if (status[REJECT]) fail("swap: a write to the page not in use was rejected with nothing in flight");
      end
    end
    finish_traffic(1);
    $display("swap: %0d of %0d writes at frame starts rejected", rejected, frames);
    check_sticky(32'h0, "after the swaps at frame starts");
  endtask

  // TEST: REGMAP
  task automatic test_regmap();
    logic [31:0] word;
    logic [31:0] status;
    logic [47:0] value;
    int unused [0:5];
    realtime acknowledged;
    load_case(0, "steady");
    prologue();
    watchdog_cycles = 600000;

    // CTRL
    reg_write_word(ADDR_CTRL, 32'hFFFF_FFFC);
    check_ctrl(1'b0, 1'b0);
    reg_write_word(ADDR_CTRL, 32'hFFFF_FFFE);
    check_ctrl(1'b0, 1'b1);
    wait_swap_done(20);
    write_ctrl(1'b0, 1'b0);
    wait_swap_done(20);

    // Read-only fields ignore writes
    reg_write_word(ADDR_INFO, 32'hFFFF_FFFF);
    read_info();
    reg_write_word(ADDR_STATUS, 32'h0000_00FF);
    read_status(status);
    if (status != 0) fail($sformatf("STATUS reads %h after a write to its read-only bits", status));

    // Unused addresses
    unused = '{9'h003, 9'h004, 9'h010, 9'h07F, 9'h080, 9'h0FF};
    foreach (unused[index]) begin
      reg_write_word(9'(unused[index]), 32'hFFFF_FFFF);
      reg_read_word(9'(unused[index]), word);
      if (word != 0) fail($sformatf("unused address %h reads %h", unused[index], word));
    end
    check_ctrl(1'b0, 1'b0);
    read_status(status);
    if (status != 0) fail($sformatf("STATUS reads %h after writes to unused addresses", status));

    // Every entry of both pages
    for (int entry = 0; entry < 128; entry++) check_entry(entry);

    // The holding register is written alone, and the low word writes the whole entry
    reg_write_word(table_address(64 + 9, 1'b1), 32'hFFFF_A5C3);
    check_entry(64 + 9);
    reg_write_word(table_address(64 + 10, 1'b0), 32'h1234_FE01);
    mirror[64 + 10] = 48'hA5C3_1234_FE01;
    check_entry(64 + 10);
    check_entry(64 + 9);

    // A write to the page in use
    value = mirror[3] ^ 48'hFFFF_FFFF_FFFF;
    write_entry(3, value);
    read_status(status);
    if (status != (32'h1 << REJECT)) fail($sformatf("STATUS reads %h after a write to the page in use", status));
    check_entry(3);
    clear_status(32'h0);
    read_status(status);
    if (!status[REJECT]) fail("STATUS.REJECT cleared by a write of 0");
    clear_status(32'h1 << REJECT);
    read_status(status);
    if (status != 0) fail($sformatf("STATUS reads %h after clearing REJECT", status));

    // Swaps with the element stream idle
    start_run(1'b0);
    ack_longest = 0;
    for (int swap = 0; swap < 4; swap++) begin
      write_ctrl(1'b1, !swap[0]);
      acknowledged = reg_rise;
      do begin
        read_status(status);
        if (status[SWAP_PENDING] && reg_rise - acknowledged > (SWAP_IDLE_CYCLES + LOCAL_ACK_CYCLES + 1) * REG_PERIOD_NS)
          fail("swap with nothing in flight: SWAP_PENDING still high after 8 cycles");
      end while (status[SWAP_PENDING] && reg_rise - acknowledged < 40 * REG_PERIOD_NS);
      for (int index = 0; index < 8; index++) begin
        int entry;
        entry = (swap[0] ? 64 : 0) + (swap * 8 + index * 5) % 64;
        value = mirror[entry] ^ {16'(index + 1), 16'(swap * 16 + 3), 16'h8001};
        write_entry(entry, value);
        mirror[entry] = value;
        check_entry(entry);
        check_entry(entry ^ 64);
      end
      read_status(status);
      if (status[REJECT]) fail("swap with nothing in flight: a write to the page no longer in use was rejected");
    end
    $display("FIGURE reg_ack_wait_cycles %0d", ack_longest);
  endtask

  // TEST: LANES
  // Stalls that end one beam at a time, so lanes restart out of step and meet
  // on one delay line, then a stop in mid-traffic and a restart.
  task automatic test_lanes();
    int frames;
    int stop_frame;
    int spacing;
    load_case(0, "steady");
    load_case(1, "restart");
    prologue();
    frames = 28;
    watchdog_cycles = frames * frame_cycles * 4 + 16 * frame_cycles * 3 + 300000;
    ready_mode = READY_ON;
    start_run(1'b0);
    traffic(0, 0, frames);

    // One lane never meets another
    for (int trial = 0; trial < (lanes > 1 ? 8 : 0); trial++) begin
      while (mon_index < (4 + 2 * trial) * FRAME_BEATS) @(posedge clk_dsp);
      ready_mode = READY_OFF;
      repeat (2 * frame_cycles) @(posedge clk_dsp);
      spacing = 64 * (trial % 8) + 16 * (trial % 3) + 8;
      @(negedge clk_dsp);
      ready_budget = 8;
      ready_mode = READY_BUDGET;
      repeat (spacing) @(negedge clk_dsp);
      ready_budget = ready_budget + 8;
      repeat (spacing) @(negedge clk_dsp);
      ready_mode = READY_ON;
    end

    // Stop with frames in flight
    stop_frame = frames - 4;
    while (accepted < stop_frame * FRAME_BEATS) @(posedge clk_dsp);
    frames_before = frames_out_begun();
    write_ctrl(1'b0, 1'b0);
    repeat (SWAP_IDLE_CYCLES) @(posedge clk_reg);
    frames_complete = accepted / FRAME_BEATS;
    mon_count = frames_complete * FRAME_BEATS;
    stream_wait_sent(4 * frame_cycles);
    check_stop(frames_before, frames_complete, "RUN cleared");

    // Restart behind beats that are dropped without ORDER
    check_sticky(32'h1 << CLAMP, "after the stop");
    clear_status(STICKY);
    start_run(1'b0);
    @(negedge clk_dsp);
    stream_start(1, 0, 3, 5, 1'b1);
    stream_wait_sent(1000);
    frames = 8;
    traffic(1, 0, frames);
    finish_traffic(frames);
    check_sticky(32'h1 << CLAMP, "after the restart");
  endtask

  // TEST: RESET_DSP
  task automatic test_reset_dsp();
    int frames;
    int reset_frame;
    logic [31:0] status;
    logic [31:0] word;
    bit done;
    load_case(0, "steady");
    load_case(1, "restart");
    prologue();
    watchdog_cycles = 80 * frame_cycles * 3 + 200000;
    write_ctrl(1'b0, 1'b1);
    wait_swap_done(20);
    start_run(1'b1);

    // A long reset with the stream idle and a table read waiting on it
    pulse_reset_long_dsp();

    // A reset of minimum length in mid-traffic, on page 1
    clear_status(STICKY);
    ready_mode = READY_RANDOM;
    ready_permille = 100;
    gap_permille = 20;
    gap_longest = 8;
    frames = case_beats(0) / FRAME_BEATS;
    traffic(0, 1, frames);
    reset_frame = $urandom_range(28, 20);
    while (mon_index < reset_frame * FRAME_BEATS) @(posedge clk_dsp);
    repeat ($urandom_range(int'(frame_cycles), 1)) @(posedge clk_dsp);
    @(negedge clk_reg);
    #($urandom_range(19000, 1000) / 1000.0);
    $display("reset_dsp: rst_dsp_n asserted at %s", beat_place(mon_index));
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);

    // A beat and a table read in the first cycle after the reset
    frames = case_beats(1) / FRAME_BEATS;
    expect_segment(1, 1, 1, frames * FRAME_BEATS);
    stream_start(1, 0, frames * FRAME_BEATS, 0, 1'b0);
    reg_access(1'b0, table_address(77, 1'b0), 32'h0, 1'b1, word, done);
    if (!done || word != mirror[77][31:0]) fail($sformatf("table read in the first cycle after rst_dsp_n gives %h", word));
    finish_traffic(frames);

    check_ctrl(1'b1, 1'b1);
    read_status(status);
    if ((status & STICKY) != (32'h1 << DSP_RESET))
      fail($sformatf("STATUS reads %h after rst_dsp_n alone, sticky bits expected DSP_RESET only", status));
    for (int index = 0; index < 16; index++) check_entry($urandom_range(127));
  endtask

  task automatic pulse_reset_long_dsp();
    logic [31:0] status;
    logic [31:0] word;
    bit done;
    @(negedge clk_reg);
    #3.1;
    clear_of_edges(0.0);
    rst_dsp_n = 1'b0;
    stream_stop();
    hold_beam_valid = 1'b0;
    wait_status(32'h1 << DSP_IN_RESET | 32'h1 << SWAP_PENDING, 32'h1 << DSP_IN_RESET, 10,
                "DSP_IN_RESET low or SWAP_PENDING high during rst_dsp_n");
    fork
      begin
        #(30 * REG_PERIOD_NS);
        clear_of_edges(0.0);
        release_resets(1'b1, 1'b0);
      end
    join_none
    reg_access(1'b0, table_address(70, 1'b0), 32'h0, 1'b0, word, done);
    if (!rst_dsp_n || $realtime - dsp_release < REG_PERIOD_NS)
      fail("register port: a table read was acknowledged while clk_dsp was in reset");
    if (word != mirror[70][31:0]) fail($sformatf("table read across rst_dsp_n gives %h, expected %h", word, mirror[70][31:0]));
    wait_status(32'h1 << DSP_IN_RESET, 32'h0, 20, "DSP_IN_RESET stays high after rst_dsp_n");
    read_status(status);
    if (status[DSP_RESET] != 1'b1) fail("STATUS.DSP_RESET not set by rst_dsp_n");
    check_ctrl(1'b1, 1'b1);
  endtask

  // TEST: RESET_REG
  task automatic test_reset_reg();
    int frames;
    int reset_frame;
    logic [31:0] status;
    logic [31:0] word;
    bit done;
    load_case(0, "steady");
    load_case(1, "restart");
    prologue();
    watchdog_cycles = 60 * frame_cycles * 3 + 400000;
    write_ctrl(1'b0, 1'b1);
    wait_swap_done(20);
    start_run(1'b1);
    clear_status(STICKY);

    ready_mode = READY_RANDOM;
    ready_permille = 100;
    gap_permille = 20;
    gap_longest = 8;
    frames = 30;
    traffic(0, 1, frames);
    reset_frame = $urandom_range(16, 8);
    while (mon_index < reset_frame * FRAME_BEATS) @(posedge clk_dsp);
    repeat ($urandom_range(int'(frame_cycles), 1)) @(posedge clk_dsp);
    @(negedge clk_reg);
    #($urandom_range(19000, 1000) / 1000.0);
    frames_before = frames_out_begun();
    $display("reset_reg: rst_reg_n asserted at %s", beat_place(mon_index));
    pulse_reset(1'b0, 1'b1, RESET_MIN_NS);

    // A register read in the first cycle after the reset
    reg_access(1'b0, ADDR_CTRL, 32'h0, 1'b1, word, done);
    if (!done || word != 0) fail($sformatf("CTRL read in the first cycle after rst_reg_n gives %h", word));
    repeat (SWAP_IDLE_CYCLES) @(posedge clk_reg);
    frames_complete = accepted / FRAME_BEATS;
    mon_count = frames_complete * FRAME_BEATS;
    read_status(status);
    if ((status & ~(32'h1 << ACTIVE | 32'h1 << SWAP_PENDING)) != 0)
      fail($sformatf("STATUS reads %h after rst_reg_n", status));
    check_stop(frames_before, frames_complete, "rst_reg_n");
    stream_wait_sent(frames * frame_cycles);

    for (int entry = 0; entry < 128; entry++) check_entry(entry);
    check_sticky(32'h0, "after rst_reg_n and the stop");

    start_run(1'b0);
    frames = 8;
    traffic(1, 0, frames);
    finish_traffic(frames);
    check_sticky(32'h1 << CLAMP, "after the restart on page 0");
  endtask

  // TEST: RESET_BOTH
  // Random traffic and register reads, then both resets of minimum length at
  // once, a beat and a register read in the first cycle after, and a restart.
  bit background_on;
  bit background_idle;

  task automatic background_reads();
    logic [31:0] word;
    bit done;
    background_idle = 1'b0;
    while (background_on && rst_reg_n) begin
      if ($urandom_range(1)) reg_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, word, done);
      else begin
        int entry;
        entry = $urandom_range(127);
        reg_access(1'b0, table_address(entry, 1'b0), 32'h0, 1'b0, word, done);
        if (done && word != mirror[entry][31:0]) fail($sformatf("table read of entry %0d gives %h during traffic", entry, word));
      end
      for (int pause = $urandom_range(6); pause > 0 && background_on; pause--) @(posedge clk_reg);
    end
    background_idle = 1'b1;
  endtask

  task automatic test_reset_both();
    int frames;
    logic [31:0] status;
    logic [31:0] word;
    bit done;
    load_case(0, "steady");
    load_case(1, "restart");
    prologue();
    watchdog_cycles = 40 * frame_cycles * 4 + 300000;
    start_run(1'b0);

    ready_mode = READY_RANDOM;
    ready_permille = 200;
    gap_permille = 40;
    gap_longest = 12;
    traffic(0, 0, 24);
    background_on = 1'b1;
    fork
      background_reads();
    join_none
    repeat ($urandom_range(12 * int'(frame_cycles), 2 * int'(frame_cycles))) @(posedge clk_dsp);
    if ($urandom_range(1)) ready_mode = READY_OFF;
    repeat ($urandom_range(int'(frame_cycles), 1)) @(posedge clk_dsp);
    background_on = 1'b0;
    @(negedge clk_dsp);
    #($urandom_range(3000, 500) / 1000.0);
    $display("reset_both: both resets asserted at %s", beat_place(mon_index));
    pulse_reset(1'b1, 1'b1, RESET_MIN_NS);
    ready_mode = READY_RANDOM;

    // A beat and a STATUS read in the first cycle after the resets; RUN is 0, so the beat is dropped
    stream_start(1, 0, 8, 0, 1'b1);
    wait (background_idle);
    reg_access(1'b0, ADDR_STATUS, 32'h0, 1'b1, status, done);
    if (!done || (status & ~(32'h1 << DSP_IN_RESET | 32'h1 << DSP_RESET)) != 0)
      fail($sformatf("STATUS read in the first cycle after both resets gives %h", status));
    stream_wait_sent(1000);
    check_ctrl(1'b0, 1'b0);
    wait_status('1, 32'h1 << DSP_RESET, 20, "STATUS is not DSP_RESET alone after both resets");
    for (int index = 0; index < 32; index++) check_entry($urandom_range(127));

    start_run(1'b0);
    frames = 8;
    traffic(1, 0, frames);
    finish_traffic(frames);
  endtask

  // TEST: BRIDGE
  // A reset of minimum length started at every point of one table access,
  // in steps shorter than a clk_dsp cycle. After it the entry holds the old
  // or the new value whole, and the next read, in the first cycle after the
  // reset, returns its own entry.
  task automatic test_bridge();
    logic [47:0] old_value;
    logic [47:0] new_value;
    logic [47:0] value;
    logic [31:0] word;
    int entry;
    int other;
    int events;
    bit done;
    bit acknowledged;
    bit access_over;
    bit dsp;
    bit regs;
    real offset;
    realtime seen;
    load_case(0, "steady");
    prologue();
    watchdog_cycles = 2000000;
    events = 0;

    for (int kind = 0; kind < 3; kind++) begin
      dsp = kind != 0;
      regs = kind != 1;
      for (int write = 0; write < 2; write++) begin
        for (offset = -20.0; offset < 500.0; offset += 7.3) begin
          entry = 64 + (events * 7) % 64;
          other = 64 + (events * 7 + 29) % 64;
          old_value = mirror[entry];
          new_value = old_value ^ {16'h5A5A ^ 16'(events), 16'hA5A5, 16'h5A5A};
          if (write) reg_write_word(table_address(entry, 1'b1), {16'h0, new_value[47:32]});

          // The access, and the reset at an offset from the edge that first sees it
          @(negedge clk_reg);
          seen = $realtime + REG_PERIOD_NS / 2.0;
          acknowledged = 1'b0;
          access_over = 1'b0;
          fork
            begin
              reg_access(write[0], table_address(entry, 1'b0), new_value[31:0], 1'b1, word, done);
              acknowledged = done;
              access_over = 1'b1;
            end
          join_none
          #(seen + offset - $realtime);
          clear_of_edges(RESET_MIN_NS);
          if (dsp) rst_dsp_n = 1'b0;
          if (regs) rst_reg_n = 1'b0;
          #(RESET_MIN_NS);
          release_resets(dsp, regs);
          wait (access_over);

          if (!regs && !acknowledged) fail($sformatf("bridge: access %0d lost across rst_dsp_n", events));
          if (acknowledged && !write && word != old_value[31:0])
            fail($sformatf("bridge: read %0d across a reset gives %h, expected %h", events, word, old_value[31:0]));

          // The next read, in the first cycle after the reset if it is still near
          if ($realtime - (regs ? reg_release : dsp_release) < REG_PERIOD_NS) begin
            reg_access(1'b0, table_address(other, 1'b0), 32'h0, 1'b1, word, done);
          end else begin
            reg_access(1'b0, table_address(other, 1'b0), 32'h0, 1'b0, word, done);
          end
          if (!done || word != mirror[other][31:0])
            fail($sformatf("bridge: read after reset %0d gives %h, expected %h", events, word, mirror[other][31:0]));

          read_entry(entry, value);
          if (write && (acknowledged || !regs)) begin
            if (value != new_value) fail($sformatf("bridge: write %0d acknowledged, entry reads %h, expected %h", events, value, new_value));
          end else if (write) begin
            if (value != new_value && value != old_value)
              fail($sformatf("bridge: write %0d cut by reset leaves %h, neither %h nor %h", events, value, old_value, new_value));
          end else if (value != old_value) begin
            fail($sformatf("bridge: read %0d changed the entry to %h", events, value));
          end
          mirror[entry] = value;
          events++;
        end
      end
    end
    $display("bridge: %0d resets across table accesses", events);
    for (int index = 0; index < 128; index++) check_entry(index);
  endtask

  // SEQUENCE
  initial begin
    failures = 0;
    most_failures = 1;
    dsp_cycle = 0;
    reg_cycle = 0;
    dsp_rise = 0.0;
    reg_rise = 0.0;
    dsp_release = -1.0e9;
    reg_release = -1.0e9;
    drive_on = 1'b0;
    gap_permille = 0;
    gap_longest = 1;
    gap_left = 0;
    inject_count = 0;
    inject_done = 0;
    inject_presented = 1'b0;
    accepted = 0;
    wrong_taken = 0;
    mark_beat[0] = -1;
    mark_beat[1] = -1;
    mark_cycle[0] = 0;
    mark_cycle[1] = 0;
    elem_blocked = 0;
    elem_blocked_longest = 0;
    hold_elem_valid = 1'b0;
    ready_mode = READY_OFF;
    ready_permille = 0;
    ready_budget = 0;
    stall_at = -1;
    host_free_time = -1.0;
    mon_on = 1'b0;
    mon_index = 0;
    mon_count = 0;
    hold_beam_valid = 1'b0;
    released_edges = 0;
    host_busy = 1'b0;
    host_ack_time = -1.0;
    ack_longest = 0;
    ack_before = 1'b0;
    background_on = 1'b0;
    background_idle = 1'b1;
    lanes = 2;
    frame_cycles = 2048;
    frames_before = 0;
    frames_complete = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_failures=%d", most_failures)) most_failures = 1;
    void'($urandom(seed));

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "pressure": test_pressure();
      "order": test_order();
      "swap": test_swap();
      "regmap": test_regmap();
      "lanes": test_lanes();
      "reset_dsp": test_reset_dsp();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "bridge": test_bridge();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
