// Two-lane derivative of the true-time-delay subband receive beamformer, with each lane's own read-data registers.
module ttdbf
  import ttdbf_pkg::*;
(
  input  logic        clk_dsp,
  input  logic        clk_reg,
  input  logic        rst_dsp_n,
  input  logic        rst_reg_n,

  input  logic [31:0] s_elem_tdata,
  input  logic [2:0]  s_elem_tid,
  input  logic        s_elem_tvalid,
  output logic        s_elem_tready,

  output logic [31:0] m_beam_tdata,
  output logic [2:0]  m_beam_tid,
  output logic        m_beam_tvalid,
  input  logic        m_beam_tready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [8:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The chains are stitched after placement.
  assign scan_out = '0;

  // RESETS
  logic rst_dsp_sync_n;
  logic rst_reg_sync_n;
  logic rst_table_n;
  logic rst_reg_dsp_n;

  ttdbf_reset_sync #(
    .SYNC_ASSERT (1'b0)
  ) u_reset_dsp (
    .clk       (clk_dsp),
    .rst_in_n  (rst_dsp_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_dsp_sync_n)
  );

  ttdbf_reset_sync #(
    .SYNC_ASSERT (1'b0)
  ) u_reset_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  ttdbf_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_reset_table (
    .clk       (clk_dsp),
    .rst_in_n  (rst_dsp_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_table_n)
  );

  ttdbf_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_reset_bridge (
    .clk       (clk_dsp),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_reg_dsp_n)
  );

  // REGISTER PORT
  logic        run;
  logic        page;
  logic        page_taken;
  logic [1:0]  page_busy;
  logic        stopped;
  logic        clamp_event;
  logic        order_event;
  logic        port_table_request;
  logic        port_table_write;
  logic [6:0]  port_table_address;
  logic [47:0] port_table_write_data;
  logic        port_table_done;
  logic [47:0] table_read_data;

  ttdbf_reg_port u_reg_port (
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_sync_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk_dsp          (clk_dsp),
    .rst_dsp_n        (rst_table_n),
    .rst_reg_dsp_n    (rst_reg_dsp_n),
    .run              (run),
    .page             (page),
    .page_taken       (page_taken),
    .page_busy        (page_busy),
    .stopped          (stopped),
    .clamp_event      (clamp_event),
    .order_event      (order_event),
    .table_request    (port_table_request),
    .table_write      (port_table_write),
    .table_address    (port_table_address),
    .table_write_data (port_table_write_data),
    .table_done       (port_table_done),
    .table_read_data  (table_read_data)
  );

  // ELEMENT INPUT AND DELAY LINES
  logic             start;
  logic             frame_complete;
  logic             frame_read_done;
  logic [7:0]       write_enable;
  logic [8:0]       write_address;
  logic [31:0]      write_data;
  logic [7:0]       read_enable;
  logic [7:0][8:0]  read_address;
  logic [7:0][READ_LANES-1:0][31:0] read_data;
  logic [READ_LANES-1:0][7:0][31:0] lane_read_data;

  ttdbf_elem_in u_elem_in (
    .clk             (clk_dsp),
    .rst_n           (rst_dsp_sync_n),
    .scan_en         (scan_en),
    .s_elem_tdata    (s_elem_tdata),
    .s_elem_tid      (s_elem_tid),
    .s_elem_tvalid   (s_elem_tvalid),
    .s_elem_tready   (s_elem_tready),
    .run             (run),
    .stopped         (stopped),
    .frame_read_done (frame_read_done),
    .start           (start),
    .frame_complete  (frame_complete),
    .order_event     (order_event),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data)
  );

  for (genvar element = 0; element < 8; element++) begin : g_element
    ttdbf_delay_line u_delay_line (
      .clk           (clk_dsp),
      .write_enable  (write_enable[element]),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_enable[element]),
      .read_address  (read_address[element]),
      .read_data     (read_data[element])
    );

    for (genvar lane = 0; lane < READ_LANES; lane++) begin : g_copy
      assign lane_read_data[lane][element] = read_data[element][lane];
    end
  end

  // DISPATCH
  logic [BANKS-1:0]            bank_free;
  logic                        bind_valid;
  logic [BANK_BITS-1:0]        bind_bank;
  logic                        synthesis_idle;
  logic                        output_idle;
  logic [READ_LANES-1:0]       job_request;
  logic [READ_LANES-1:0]       job_grant;
  logic [2:0]                  job_beam;
  logic [5:0]                  job_frame;
  logic                        job_early;
  logic                        job_page;
  logic [BANK_BITS-1:0]        job_bank;
  logic [READ_LANES-1:0]       reads_done;
  logic [READ_LANES-1:0]       done_page;
  logic [READ_LANES-1:0]       done_parity;
  logic [READ_LANES-1:0]       lane_clamp;

  ttdbf_dispatch u_dispatch (
    .clk             (clk_dsp),
    .rst_n           (rst_dsp_sync_n),
    .run             (run),
    .page            (page),
    .page_taken      (page_taken),
    .page_busy       (page_busy),
    .stopped         (stopped),
    .clamp_event     (clamp_event),
    .bank_free       (bank_free),
    .bind_valid      (bind_valid),
    .bind_bank       (bind_bank),
    .synthesis_idle  (synthesis_idle),
    .output_idle     (output_idle),
    .start           (start),
    .frame_complete  (frame_complete),
    .frame_read_done (frame_read_done),
    .job_request     (job_request),
    .job_grant       (job_grant),
    .job_beam        (job_beam),
    .job_frame       (job_frame),
    .job_early       (job_early),
    .job_page        (job_page),
    .job_bank        (job_bank),
    .reads_done      (reads_done),
    .done_page       (done_page),
    .done_parity     (done_parity),
    .lane_clamp      (lane_clamp)
  );

  // READ LANES
  logic [READ_LANES-1:0]                lane_table_request;
  logic [READ_LANES-1:0][6:0]           lane_table_address;
  logic [READ_LANES-1:0]                lane_table_valid;
  logic [READ_LANES-1:0]                read_request;
  logic [READ_LANES-1:0][2:0]           read_element;
  logic [READ_LANES-1:0][8:0]           lane_read_address;
  logic [READ_LANES-1:0]                read_grant;
  logic [READ_LANES-1:0]                fwd_valid;
  logic [READ_LANES-1:0]                fwd_ready;
  logic [READ_LANES-1:0][17:0]          fwd_real;
  logic [READ_LANES-1:0][17:0]          fwd_imag;
  logic [READ_LANES-1:0][BANK_BITS-1:0] fwd_bank;
  logic [READ_LANES-1:0][2:0]           fwd_beam;
  logic [READ_LANES-1:0][15:0]          fwd_carrier;
  logic [READ_LANES-1:0][15:0]          fwd_step;
  logic [READ_LANES-1:0]                fwd_first;
  logic [READ_LANES-1:0]                fwd_last;

  for (genvar lane = 0; lane < READ_LANES; lane++) begin : g_lane
    ttdbf_lane #(
      .LANE (lane)
    ) u_lane (
      .clk           (clk_dsp),
      .rst_n         (rst_dsp_sync_n),
      .scan_en       (scan_en),
      .job_request   (job_request[lane]),
      .job_grant     (job_grant[lane]),
      .job_beam      (job_beam),
      .job_frame     (job_frame),
      .job_early     (job_early),
      .job_page      (job_page),
      .job_bank      (job_bank),
      .reads_done    (reads_done[lane]),
      .done_page     (done_page[lane]),
      .done_parity   (done_parity[lane]),
      .clamp         (lane_clamp[lane]),
      .table_request (lane_table_request[lane]),
      .table_address (lane_table_address[lane]),
      .table_valid   (lane_table_valid[lane]),
      .table_data    (table_read_data),
      .read_request  (read_request[lane]),
      .read_element  (read_element[lane]),
      .read_address  (lane_read_address[lane]),
      .read_grant    (read_grant[lane]),
      .read_data     (lane_read_data[lane]),
      .fwd_valid     (fwd_valid[lane]),
      .fwd_ready     (fwd_ready[lane]),
      .fwd_real      (fwd_real[lane]),
      .fwd_imag      (fwd_imag[lane]),
      .fwd_bank      (fwd_bank[lane]),
      .fwd_beam      (fwd_beam[lane]),
      .fwd_carrier   (fwd_carrier[lane]),
      .fwd_step      (fwd_step[lane]),
      .fwd_first     (fwd_first[lane]),
      .fwd_last      (fwd_last[lane])
    );
  end

  ttdbf_lane_arbiter u_lane_arbiter (
    .request         (read_request),
    .request_element (read_element),
    .request_address (lane_read_address),
    .grant           (read_grant),
    .read_enable     (read_enable),
    .read_address    (read_address)
  );

  ttdbf_steer_table u_steer_table (
    .clk              (clk_dsp),
    .rst_n            (rst_table_n),
    .scan_en          (scan_en),
    .lane_request     (lane_table_request),
    .lane_address     (lane_table_address),
    .lane_valid       (lane_table_valid),
    .table_request    (port_table_request),
    .table_write      (port_table_write),
    .table_address    (port_table_address),
    .table_write_data (port_table_write_data),
    .table_done       (port_table_done),
    .table_read_data  (table_read_data)
  );

  // FFT AND ROTATOR
  logic                 inv_valid;
  logic                 inv_ready;
  logic [19:0]          inv_real;
  logic [19:0]          inv_imag;
  logic [2:0]           inv_beam;
  logic                 bin_valid;
  logic [3:0]           bin_index;
  logic [19:0]          bin_real;
  logic [19:0]          bin_imag;
  logic [BANK_BITS-1:0] bin_bank;
  logic [2:0]           bin_beam;
  logic [15:0]          bin_carrier;
  logic [15:0]          bin_step;
  logic                 bin_first;
  logic                 bin_last;
  logic                 ifft_valid;
  logic [3:0]           ifft_index;
  logic [19:0]          ifft_real;
  logic [19:0]          ifft_imag;
  logic [2:0]           ifft_beam;
  logic                 ifft_pending;

  ttdbf_fft16 u_fft (
    .clk          (clk_dsp),
    .rst_n        (rst_dsp_sync_n),
    .scan_en      (scan_en),
    .fwd_valid    (fwd_valid),
    .fwd_ready    (fwd_ready),
    .fwd_real     (fwd_real),
    .fwd_imag     (fwd_imag),
    .fwd_bank     (fwd_bank),
    .fwd_beam     (fwd_beam),
    .fwd_carrier  (fwd_carrier),
    .fwd_step     (fwd_step),
    .fwd_first    (fwd_first),
    .fwd_last     (fwd_last),
    .inv_valid    (inv_valid),
    .inv_ready    (inv_ready),
    .inv_real     (inv_real),
    .inv_imag     (inv_imag),
    .inv_beam     (inv_beam),
    .bin_valid    (bin_valid),
    .bin_index    (bin_index),
    .bin_real     (bin_real),
    .bin_imag     (bin_imag),
    .bin_bank     (bin_bank),
    .bin_beam     (bin_beam),
    .bin_carrier  (bin_carrier),
    .bin_step     (bin_step),
    .bin_first    (bin_first),
    .bin_last     (bin_last),
    .ifft_valid   (ifft_valid),
    .ifft_index   (ifft_index),
    .ifft_real    (ifft_real),
    .ifft_imag    (ifft_imag),
    .ifft_beam    (ifft_beam),
    .ifft_pending (ifft_pending)
  );

  logic                 rot_valid;
  logic [3:0]           rot_bin;
  logic [19:0]          rot_real;
  logic [19:0]          rot_imag;
  logic [BANK_BITS-1:0] rot_bank;
  logic [2:0]           rot_beam;
  logic                 rot_first;
  logic                 rot_last;

  ttdbf_rotator u_rotator (
    .clk         (clk_dsp),
    .rst_n       (rst_dsp_sync_n),
    .bin_valid   (bin_valid),
    .bin_index   (bin_index),
    .bin_real    (bin_real),
    .bin_imag    (bin_imag),
    .bin_bank    (bin_bank),
    .bin_beam    (bin_beam),
    .bin_carrier (bin_carrier),
    .bin_step    (bin_step),
    .bin_first   (bin_first),
    .bin_last    (bin_last),
    .rot_valid   (rot_valid),
    .rot_bin     (rot_bin),
    .rot_real    (rot_real),
    .rot_imag    (rot_imag),
    .rot_bank    (rot_bank),
    .rot_beam    (rot_beam),
    .rot_first   (rot_first),
    .rot_last    (rot_last)
  );

  // ACCUMULATORS
  logic slot_release;

  ttdbf_beam_accum u_beam_accum (
    .clk          (clk_dsp),
    .rst_n        (rst_dsp_sync_n),
    .scan_en      (scan_en),
    .bind_valid   (bind_valid),
    .bind_bank    (bind_bank),
    .bank_free    (bank_free),
    .rot_valid    (rot_valid),
    .rot_bin      (rot_bin),
    .rot_real     (rot_real),
    .rot_imag     (rot_imag),
    .rot_bank     (rot_bank),
    .rot_beam     (rot_beam),
    .rot_first    (rot_first),
    .rot_last     (rot_last),
    .inv_valid    (inv_valid),
    .inv_ready    (inv_ready),
    .inv_real     (inv_real),
    .inv_imag     (inv_imag),
    .inv_beam     (inv_beam),
    .slot_release (slot_release)
  );

  // SYNTHESIS AND BEAM OUTPUT
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_data;
  logic [2:0]  out_beam;

  ttdbf_synthesis u_synthesis (
    .clk            (clk_dsp),
    .rst_n          (rst_dsp_sync_n),
    .scan_en        (scan_en),
    .stopped        (stopped),
    .ifft_valid     (ifft_valid),
    .ifft_index     (ifft_index),
    .ifft_real      (ifft_real),
    .ifft_imag      (ifft_imag),
    .ifft_beam      (ifft_beam),
    .ifft_pending   (ifft_pending),
    .slot_release   (slot_release),
    .synthesis_idle (synthesis_idle),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_beam       (out_beam)
  );

  ttdbf_beam_out u_beam_out (
    .clk           (clk_dsp),
    .rst_n         (rst_dsp_sync_n),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_beam      (out_beam),
    .m_beam_tdata  (m_beam_tdata),
    .m_beam_tid    (m_beam_tid),
    .m_beam_tvalid (m_beam_tvalid),
    .m_beam_tready (m_beam_tready),
    .idle          (output_idle)
  );

endmodule
