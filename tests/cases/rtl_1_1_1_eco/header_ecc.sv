// DSI packet header check that corrects one bit and detects two.
module header_ecc (
  input  logic [31:0] header,          // DI, WC low, WC high, ECC in lane order
  output logic [23:0] corrected,
  output logic        single_error,
  output logic        multiple_error
);

  // Parity bits of the 24 header bits D23..D0 (DI bit 0 is D0), as the DSI code defines them:
  //   P0 = D0^D1^D2^D4^D5^D7^D10^D11^D13^D16^D20^D21^D22^D23
  //   P1 = D0^D1^D3^D4^D6^D8^D10^D12^D14^D17^D20^D21^D22^D23
  //   P2 = D0^D2^D3^D5^D6^D9^D11^D12^D15^D18^D20^D21^D22
  //   P3 = D1^D2^D3^D7^D8^D9^D13^D14^D15^D19^D20^D21^D23
  //   P4 = D4^D5^D6^D7^D8^D9^D16^D17^D18^D19^D20^D22^D23
  //   P5 = D10^D11^D12^D13^D14^D15^D16^D17^D18^D19^D21^D22^D23
  // Column n below lists the parity bits that Dn enters. A single flipped Dn leaves its column as
  // the syndrome, a flipped Pn leaves one bit, and two flips leave an even weight that matches neither.
  localparam logic [5:0] COLUMN [24] = '{
    6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19,
    6'h1A, 6'h1C, 6'h23, 6'h25, 6'h26, 6'h29, 6'h2A, 6'h2C,
    6'h31, 6'h32, 6'h34, 6'h38, 6'h1F, 6'h2F, 6'h37, 6'h3B
  };

  logic [23:0] data;
  logic [5:0]  parity;
  logic [5:0]  syndrome;
  logic [23:0] flip;
  logic        parity_error;

  assign data = header[23:0];

  // SYNDROME
  always_comb begin
    parity = '0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (data[bit_index]) begin
        parity = parity ^ COLUMN[bit_index];
      end
    end
  end

  // bits 7:6 of the ECC byte are not part of the code
  assign syndrome = parity ^ header[29:24];

  // CORRECTION
  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      flip[bit_index] = syndrome == COLUMN[bit_index];
    end
  end

  assign parity_error   = syndrome != 0 && (syndrome & (syndrome - 6'd1)) == 0;
  assign corrected      = data ^ flip;
  assign single_error   = parity_error || flip != 0;
  assign multiple_error = syndrome != 0 && !single_error;

endmodule
