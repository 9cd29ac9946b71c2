// Element delay line with its read-data register at the macro pins.
module ttdbf_delay_line (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_read_data;

  ttdbf_sram_2p512x32 u_sram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_read_data)
  );

  // The macro holds its output between reads, so the register needs no enable.
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
