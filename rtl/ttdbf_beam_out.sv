// Beam stream master with a two-entry skid buffer.
module ttdbf_beam_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        out_valid,
  output logic        out_ready,
  input  logic [31:0] out_data,
  input  logic [2:0]  out_beam,

  output logic [31:0] m_beam_tdata,
  output logic [2:0]  m_beam_tid,
  output logic        m_beam_tvalid,
  input  logic        m_beam_tready,
  output logic        idle
);

  logic        skid_valid;
  logic [31:0] skid_data;
  logic [2:0]  skid_beam;
  logic        accept;
  logic        load;

  assign out_ready = !skid_valid;
  assign idle = !m_beam_tvalid & !skid_valid;
  assign accept = out_valid & out_ready;

  // m_beam_tready goes straight to the load enables, because a registered
  // copy would arrive one beat late.
  assign load = m_beam_tready | !m_beam_tvalid;

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      m_beam_tvalid <= 1'b0;
    else if (load)
      m_beam_tvalid <= skid_valid | accept;
  end

  always_ff @(posedge clk) begin
    if (load)
      m_beam_tdata <= skid_valid ? skid_data : out_data;
  end

  // The beam index loads only with a beat, so it stays known while the stream is idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      m_beam_tid <= 3'd0;
    else if (load && (skid_valid || accept))
      m_beam_tid <= skid_valid ? skid_beam : out_beam;
  end

  // SKID ENTRY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else if (load)
      skid_valid <= 1'b0;
    else if (accept)
      skid_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (accept && !load) begin
      skid_data <= out_data;
      skid_beam <= out_beam;
    end
  end

endmodule
