// Grants delay-line read ports to the lanes, lowest lane first.
module ttdbf_lane_arbiter
  import ttdbf_pkg::*;
(
  input  logic [READ_LANES-1:0]      request,
  input  logic [READ_LANES-1:0][2:0] request_element,
  input  logic [READ_LANES-1:0][8:0] request_address,
  output logic [READ_LANES-1:0]      grant,
  output logic [7:0]                 read_enable,
  output logic [7:0][8:0]            read_address
);

  // CONFLICT CHECK
  always_comb begin
    for (int lane = 0; lane < READ_LANES; lane++) begin
      grant[lane] = request[lane];
      for (int lower = 0; lower < READ_LANES; lower++) begin
        if (lower < lane && request[lower] && request_element[lower] == request_element[lane])
          grant[lane] = 1'b0;
      end
    end
  end

  // ADDRESS SELECT
  always_comb begin
    read_enable = '0;
    read_address = '0;
    for (int element = 0; element < 8; element++) begin
      for (int lane = 0; lane < READ_LANES; lane++) begin
        if (grant[lane] && request_element[lane] == 3'(element)) begin
          read_enable[element] = 1'b1;
          read_address[element] = read_address[element] | request_address[lane];
        end
      end
    end
  end

endmodule
