// Steering table SRAM shared by the lane prefetch reads and the register port.
module ttdbf_steer_table
  import ttdbf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [READ_LANES-1:0]      lane_request,
  input  logic [READ_LANES-1:0][6:0] lane_address,
  output logic [READ_LANES-1:0]      lane_valid,

  input  logic                       table_request,
  input  logic                       table_write,
  input  logic [6:0]                 table_address,
  input  logic [47:0]                table_write_data,
  output logic                       table_done,
  output logic [47:0]                table_read_data
);

  // PENDING ACCESSES
  // Only registers of this unit feed the macro controls, because the lanes
  // are reset asynchronously and must not disturb a port write in progress.
  logic [READ_LANES-1:0] lane_pending;
  logic                  port_pending;
  logic                  port_write;
  logic [6:0]            port_address;

  logic [READ_LANES-1:0] lane_chosen;
  logic [6:0]            lane_chosen_address;
  logic                  serve_lane;
  logic                  serve_port;

  always_comb begin
    lane_chosen = '0;
    lane_chosen_address = '0;
    for (int lane = READ_LANES - 1; lane >= 0; lane--) begin
      if (lane_pending[lane]) begin
        lane_chosen = READ_LANES'(1) << lane;
        lane_chosen_address = lane_address[lane];
      end
    end
  end

  assign serve_lane = lane_pending != '0;
  assign serve_port = !serve_lane & (port_pending | table_request);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pending <= '0;
      port_pending <= 1'b0;
    end else begin
      lane_pending <= (lane_pending & ~lane_chosen) | lane_request;
      port_pending <= (port_pending | table_request) & !serve_port;
    end
  end

  // MACRO INPUTS
  logic        sram_enable;
  logic        sram_write;
  logic [6:0]  sram_address;
  logic [47:0] sram_write_data;   // loaded only by a port request, lanes never write
  logic [47:0] sram_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= serve_lane | serve_port;
      sram_write <= serve_port & (port_pending ? port_write : table_write);
    end
  end

  logic port_clock;

  ttdbf_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (table_request),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_write <= table_write;
    port_address <= table_address;
    sram_write_data <= table_write_data;
  end

  always_ff @(posedge clk) begin
    if (serve_lane)
      sram_address <= lane_chosen_address;
    else if (serve_port)
      sram_address <= port_pending ? port_address : table_address;
  end

  ttdbf_sram_1p256x48 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    ({1'b0, sram_address}),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // READ DATA
  logic [READ_LANES-1:0] lane_access [2];
  logic                  port_access [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_access[0] <= '0;
      lane_access[1] <= '0;
      port_access[0] <= 1'b0;
      port_access[1] <= 1'b0;
      lane_valid <= '0;
      table_done <= 1'b0;
    end else begin
      lane_access[0] <= lane_chosen;
      lane_access[1] <= lane_access[0];
      port_access[0] <= serve_port;
      port_access[1] <= port_access[0];
      lane_valid <= lane_access[1];
      table_done <= port_access[1];
    end
  end

  always_ff @(posedge clk) begin
    table_read_data <= sram_read_data;
  end

endmodule
