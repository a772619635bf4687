// DSI checksum update over the first bytes of one word, lane 0 first.
module crc16 (
  input  logic [15:0] crc_in,
  input  logic [31:0] data,
  input  logic [2:0]  count,
  output logic [15:0] crc_out
);

  // CRC-16 with x^16 + x^12 + x^5 + 1, each byte least significant bit first, so the register
  // shifts right and the reflected polynomial 0x8408 is added when the bit leaving it differs
  // from the data bit. The packet starts from 0xFFFF and sends the register low byte first,
  // with no final inversion, so running the two checksum bytes through as well leaves zero.
  localparam logic [15:0] POLYNOMIAL = 16'h8408;

  function automatic logic [15:0] byte_step(input logic [15:0] crc, input logic [7:0] value);
    logic [15:0] state;
    logic        feedback;
    state = crc;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      feedback = state[0] ^ value[bit_index];
      state    = state >> 1;
      if (feedback) begin
        state = state ^ POLYNOMIAL;
      end
    end
    return state;
  endfunction

  // Each prefix is a plain XOR network of the register and the bytes, and the count only picks
  // one at the end, so no select sits between the byte steps.
  logic [15:0] prefix [5];

  always_comb begin
    prefix[0] = crc_in;
    for (int lane = 0; lane < 4; lane++) begin
      prefix[lane + 1] = byte_step(prefix[lane], data[8*lane +: 8]);
    end
  end

  always_comb begin
    case (count)
      3'd0:    crc_out = prefix[0];
      3'd1:    crc_out = prefix[1];
      3'd2:    crc_out = prefix[2];
      3'd3:    crc_out = prefix[3];
      default: crc_out = prefix[4];
    endcase
  end

endmodule
