// CRC-16 update over one or two 16-bit symbols, most significant bit first.
module lce_crc16 (
  input  logic [15:0] crc_in,
  input  logic [15:0] sym_first,
  input  logic [15:0] sym_second,
  input  logic        two,          // both symbols, else sym_first only
  output logic [15:0] crc_out
);

  function automatic logic [15:0] crc_symbol(input logic [15:0] crc, input logic [15:0] sym);
    logic [15:0] value;
    logic        feedback;
    value = crc;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      feedback = value[15] ^ sym[bit_index];
      value = {value[14:0], 1'b0};
      if (feedback) begin
        value = value ^ lce_pkg::CRC_POLY;
      end
    end
    return value;
  endfunction

  logic [15:0] after_first;
  logic [15:0] after_second;

  assign after_first = crc_symbol(crc_in, sym_first);
  assign after_second = crc_symbol(after_first, sym_second);
  assign crc_out = two ? after_second : after_first;

endmodule
