// Register file on clk_reg and its bridge to the steering table on clk_dsp.
module ttdbf_reg_port
  import ttdbf_pkg::*;
(
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [8:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk_dsp,
  input  logic        rst_dsp_n,       // clk_dsp reset, asserted synchronously
  input  logic        rst_reg_dsp_n,   // clk_reg reset carried into clk_dsp, asserted synchronously
  output logic        run,
  output logic        page,
  input  logic        page_taken,
  input  logic [1:0]  page_busy,
  input  logic        stopped,
  input  logic        clamp_event,
  input  logic        order_event,

  output logic        table_request,
  output logic        table_write,
  output logic [6:0]  table_address,
  output logic [47:0] table_write_data,
  input  logic        table_done,
  input  logic [47:0] table_read_data
);

  localparam int EVENT_CLAMP = 0;
  localparam int EVENT_ORDER = 1;
  localparam int EVENT_DSP_RESET = 2;

  // CONTROL REGISTERS
  logic ctrl_run;
  logic ctrl_page;

  // BRIDGE RETURN
  logic [31:0] return_data;      // loaded only when a table read completes
  logic        return_reject;    // loaded only when a table write is judged

  // INPUT REGISTERS
  logic        host_request;
  logic        host_write;
  logic [8:0]  host_address;
  logic [31:0] host_data;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n)
      host_request <= 1'b0;
    else
      host_request <= reg_req;
  end

  always_ff @(posedge clk_reg) begin
    host_write <= reg_write;
    host_address <= reg_addr;
    host_data <= reg_wdata;
  end

  // DECODE
  logic is_ctrl;
  logic is_status;
  logic is_info;
  logic is_table;
  logic needs_bridge;

  assign is_ctrl = host_address == 9'h000;
  assign is_status = host_address == 9'h001;
  assign is_info = host_address == 9'h002;
  assign is_table = host_address[8];
  assign needs_bridge = is_table & !(host_write & host_address[0]);

  // ACCESS CONTROL
  // The host holds reg_req until it has seen reg_ack, so the request
  // registered in the ack cycle and in the cycle after it is the old one.
  logic holdoff;
  logic bridge_request;
  logic bridge_acknowledge;       // synchronized from clk_dsp
  logic access_start;
  logic local_access;
  logic bridge_start;
  logic bridge_finish;

  assign access_start = host_request & !reg_ack & !holdoff & !bridge_request;
  assign local_access = access_start & !needs_bridge;
  assign bridge_start = access_start & needs_bridge & !bridge_acknowledge;
  assign bridge_finish = bridge_request & bridge_acknowledge;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_ack <= 1'b0;
      holdoff <= 1'b0;
      bridge_request <= 1'b0;
    end else begin
      reg_ack <= local_access | bridge_finish;
      holdoff <= reg_ack;
      if (bridge_start)
        bridge_request <= 1'b1;
      else if (bridge_finish)
        bridge_request <= 1'b0;
    end
  end

  // HELD ACCESS
  // Never reset and loaded only when an access starts, so the clk_dsp half
  // reads a stable access even while the clk_reg side is being reset.
  logic        hold_write;
  logic [7:0]  hold_address;     // {page, beam, element, word}
  logic [31:0] hold_data;
  logic        hold_page;        // CTRL.PAGE when the access started
  logic [15:0] table_holding;    // high word of the next table write

  logic hold_clock;
  logic holding_clock;

  ttdbf_clock_gate u_hold_gate (
    .clk         (clk_reg),
    .enable      (bridge_start),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_write <= host_write;
    hold_address <= host_address[7:0];
    hold_data <= host_data;
    hold_page <= ctrl_page;
  end

  ttdbf_clock_gate u_holding_gate (
    .clk         (clk_reg),
    .enable      (local_access && host_write && is_table),
    .test_enable (scan_en),
    .gated_clk   (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    table_holding <= host_data[15:0];
  end

  // CONTROL AND STATUS
  logic status_clamp;
  logic status_reject;
  logic status_dsp_reset;
  logic status_order;
  logic swap_pending;
  logic active;
  logic dsp_in_reset;

  logic       status_clear;
  logic [2:0] event_arrived;
  logic       reject_arrived;

  assign status_clear = local_access & host_write & is_status;
  assign reject_arrived = bridge_finish & hold_write & return_reject;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      ctrl_run <= 1'b0;
      ctrl_page <= 1'b0;
      status_clamp <= 1'b0;
      status_reject <= 1'b0;
      status_dsp_reset <= 1'b0;
      status_order <= 1'b0;
    end else begin
      if (local_access && host_write && is_ctrl) begin
        ctrl_run <= host_data[0];
        ctrl_page <= host_data[1];
      end
      status_clamp <= (status_clamp & !(status_clear & host_data[8])) | event_arrived[EVENT_CLAMP];
      status_reject <= (status_reject & !(status_clear & host_data[9])) | reject_arrived;
      status_dsp_reset <= (status_dsp_reset & !(status_clear & host_data[10])) | event_arrived[EVENT_DSP_RESET];
      status_order <= (status_order & !(status_clear & host_data[11])) | event_arrived[EVENT_ORDER];
    end
  end

  // READ DATA
  logic [31:0] local_read_data;

  always_comb begin
    local_read_data = '0;
    if (is_ctrl) begin
      local_read_data[0] = ctrl_run;
      local_read_data[1] = ctrl_page;
    end
    if (is_status) begin
      local_read_data[0] = swap_pending;
      local_read_data[1] = active;
      local_read_data[2] = dsp_in_reset;
      local_read_data[8] = status_clamp;
      local_read_data[9] = status_reject;
      local_read_data[10] = status_dsp_reset;
      local_read_data[11] = status_order;
    end
    if (is_info) begin
      local_read_data[1:0] = 2'(READ_LANES);
      local_read_data[15:8] = VERSION;
    end
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n)
      reg_rdata <= '0;
    else if (local_access && !host_write)
      reg_rdata <= local_read_data;
    else if (bridge_finish && !hold_write)
      reg_rdata <= return_data;
    else
      reg_rdata <= '0;
  end

  // LEVELS FROM CLK_DSP
  logic dsp_running;
  logic dsp_active;
  logic dsp_pending;
  logic running_seen;
  logic active_seen;
  logic pending_seen;
  logic taken_seen;
  logic taken_before;
  logic [3:0] status_stage;

  // No reset, so the levels keep crossing while the clk_reg side is held
  // in reset. A reset lasts at least 3 cycles of clk_reg, so the first
  // access after it reads the clk_dsp state as it is.
  always_ff @(posedge clk_reg) begin
    status_stage <= {dsp_running, dsp_active, dsp_pending, page_taken};
    {running_seen, active_seen, pending_seen, taken_seen} <= status_stage;
    taken_before <= taken_seen;
  end

  // The pending level and the page echo cross in separate synchronizers and
  // may land one cycle apart, so the echo must match in two cycles in a row.
  assign dsp_in_reset = !running_seen;
  assign active = active_seen & running_seen;
  assign swap_pending = running_seen & (pending_seen | (taken_seen != ctrl_page) | (taken_before != ctrl_page));

  // CLK_DSP SIDE
  logic bridge_rst_n;

  assign bridge_rst_n = rst_dsp_n & rst_reg_dsp_n;

  // RUN AND PAGE
  ttdbf_sync #(
    .WIDTH (2)
  ) u_control_sync (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_n),
    .d     ({ctrl_page, ctrl_run}),
    .q     ({page, run})
  );

  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      dsp_running <= 1'b0;
      dsp_active <= 1'b0;
      dsp_pending <= 1'b0;
    end else begin
      dsp_running <= 1'b1;
      dsp_active <= !stopped;
      dsp_pending <= (page_taken != page) | page_busy[!page];
    end
  end

  // TABLE ACCESS
  logic request_seen;
  logic checking;
  logic accessing;
  logic acknowledge;
  logic access_write;      // held access fields taken into clk_dsp at the start
  logic access_page;
  logic access_entry_page;
  logic access_word;
  logic settled;
  logic rejected;

  ttdbf_sync u_request_sync (
    .clk   (clk_dsp),
    .rst_n (bridge_rst_n),
    .d     (bridge_request),
    .q     (request_seen)
  );

  always_ff @(posedge clk_dsp) begin
    if (request_seen && !checking && !accessing && !acknowledge) begin
      access_write <= hold_write;
      access_page <= hold_page;
      access_entry_page <= hold_address[7];
      access_word <= hold_address[0];
    end
  end

  // A write waits until the dispatcher echoes the page of the access, so
  // the busy flags it is judged by belong to that page.
  assign settled = !access_write | (page_taken == access_page);
  assign rejected = access_write & ((access_entry_page == access_page) | page_busy[access_entry_page]);

  always_ff @(posedge clk_dsp or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      checking <= 1'b0;
      accessing <= 1'b0;
      acknowledge <= 1'b0;
      table_request <= 1'b0;
    end else begin
      table_request <= checking & settled & !rejected;
      if (request_seen && !checking && !accessing && !acknowledge)
        checking <= 1'b1;
      if (checking && settled) begin
        checking <= 1'b0;
        accessing <= !rejected;
        acknowledge <= rejected;
      end
      if (accessing && table_done) begin
        accessing <= 1'b0;
        acknowledge <= 1'b1;
      end
      if (acknowledge && !request_seen)
        acknowledge <= 1'b0;
    end
  end

  // The return registers are never reset, so a clk_dsp reset after the
  // access completed still returns the right data. If that reset comes
  // before the clk_reg side has taken the acknowledge, the access is
  // repeated, and a repeated write stores the same entry again. If the
  // acknowledge was taken, the request has fallen before the bridge leaves
  // reset, which the minimum reset length guarantees.
  always_ff @(posedge clk_dsp) begin
    if (checking && settled)
      return_reject <= rejected;
  end

  logic return_clock;

  ttdbf_clock_gate u_return_gate (
    .clk         (clk_dsp),
    .enable      (accessing && table_done),
    .test_enable (scan_en),
    .gated_clk   (return_clock)
  );

  always_ff @(posedge return_clock) begin
    return_data <= access_word ? {16'h0000, table_read_data[47:32]} : table_read_data[31:0];
  end

  assign table_write = hold_write;
  assign table_address = hold_address[7:1];
  assign table_write_data = {table_holding, hold_data};

  ttdbf_sync u_acknowledge_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (acknowledge),
    .q     (bridge_acknowledge)
  );

  // STATUS EVENTS
  // Each event flips a toggle once the previous flip has been echoed back,
  // and events in between merge. The toggles are cleared only by the
  // clk_reg reset, so a clk_dsp reset alone never shows as an event.
  logic [2:0] event_pulse;
  logic [2:0] event_send;
  logic [2:0] event_toggle;
  logic [2:0] event_echo;
  logic [2:0] event_seen;
  logic [2:0] event_last;
  logic [1:0] status_pending;
  logic       reset_pending;
  logic       toggles_live;     // clk_reg reset copy released

  assign event_pulse[EVENT_CLAMP] = clamp_event;
  assign event_pulse[EVENT_ORDER] = order_event;
  assign event_pulse[EVENT_DSP_RESET] = 1'b0;
  // The clk_dsp reset's report is sent only while the clk_reg reset copy
  // lets the toggle flip, because either reset may be released first.
  assign event_send = (event_pulse | {reset_pending & toggles_live, status_pending}) & ~(event_toggle ^ event_echo);

  always_ff @(posedge clk_dsp or negedge rst_reg_dsp_n) begin
    if (!rst_reg_dsp_n)
      toggles_live <= 1'b0;
    else
      toggles_live <= 1'b1;
  end

  always_ff @(posedge clk_dsp or negedge rst_reg_dsp_n) begin
    if (!rst_reg_dsp_n) begin
      event_toggle <= '0;
      status_pending <= '0;
    end else begin
      event_toggle <= event_toggle ^ event_send;
      status_pending <= (status_pending | event_pulse[1:0]) & ~event_send[1:0];
    end
  end

  // Set by the clk_dsp reset itself, to report it once.
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n)
      reset_pending <= 1'b1;
    else if (event_send[EVENT_DSP_RESET])
      reset_pending <= 1'b0;
  end

  ttdbf_sync #(
    .WIDTH (3)
  ) u_echo_sync (
    .clk   (clk_dsp),
    .rst_n (rst_reg_dsp_n),
    .d     (event_seen),
    .q     (event_echo)
  );

  ttdbf_sync #(
    .WIDTH (3)
  ) u_event_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (event_toggle),
    .q     (event_seen)
  );

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n)
      event_last <= '0;
    else
      event_last <= event_seen;
  end

  assign event_arrived = event_seen ^ event_last;

endmodule
