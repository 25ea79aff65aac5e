// CRC-32 (IEEE 802.3, reflected) step over one 32-bit word, low byte first
module crc32_word
  import evb_pkg::*;
(
  input  logic [31:0] crc,
  input  logic [31:0] data,
  output logic [31:0] next
);

  localparam logic [31:0] POLY_REFLECTED = 32'hEDB88320;

  always_comb begin
    next = crc ^ data;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      next = {1'b0, next[31:1]} ^ (next[0] ? POLY_REFLECTED : 32'h0);
    end
  end

endmodule
