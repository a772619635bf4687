`timescale 1ns/1ps

package dsib_tb_pkg;

  typedef byte unsigned byte_q[$];
  typedef logic [15:0] pixel_q[$];

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  keep;
    logic        first;
    logic        last;
  } link_word_t;

  typedef link_word_t word_q[$];

  localparam int COLS   = 320;
  localparam int ROWS   = 240;
  localparam int PIXELS = COLS * ROWS;

  // DSI DATA TYPES AND DCS COMMANDS
  localparam byte unsigned DT_DCS_LONG    = 8'h39;
  localparam byte unsigned DT_DCS_SHORT_1 = 8'h15;
  localparam byte unsigned DT_DCS_SHORT_0 = 8'h05;
  localparam byte unsigned DT_GENERIC_LONG = 8'h29;
  localparam byte unsigned DT_EOTP        = 8'h08;
  localparam byte unsigned CMD_CASET      = 8'h2A;
  localparam byte unsigned CMD_PASET      = 8'h2B;
  localparam byte unsigned CMD_WRITE      = 8'h2C;
  localparam byte unsigned CMD_CONTINUE   = 8'h3C;

  // HEADER ECC
  function automatic logic [5:0] header_ecc(input logic [23:0] d);
    /*verilator no_inline_task*/
    logic [5:0] e;
    e[0] = d[0]^d[1]^d[2]^d[4]^d[5]^d[7]^d[10]^d[11]^d[13]^d[16]^d[20]^d[21]^d[22]^d[23];
    e[1] = d[0]^d[1]^d[3]^d[4]^d[6]^d[8]^d[10]^d[12]^d[14]^d[17]^d[20]^d[21]^d[22]^d[23];
    e[2] = d[0]^d[2]^d[3]^d[5]^d[6]^d[9]^d[11]^d[12]^d[15]^d[18]^d[20]^d[21]^d[22];
    e[3] = d[1]^d[2]^d[3]^d[7]^d[8]^d[9]^d[13]^d[14]^d[15]^d[19]^d[20]^d[21]^d[23];
    e[4] = d[4]^d[5]^d[6]^d[7]^d[8]^d[9]^d[16]^d[17]^d[18]^d[19]^d[20]^d[22]^d[23];
    e[5] = d[10]^d[11]^d[12]^d[13]^d[14]^d[15]^d[16]^d[17]^d[18]^d[19]^d[21]^d[22]^d[23];
    return e;
  endfunction

  // PAYLOAD CHECKSUM
  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input byte unsigned b);
    /*verilator no_inline_task*/
    logic [15:0] c;
    c = crc ^ {8'h00, b};
    for (int i = 0; i < 8; i++)
      c = c[0] ? ((c >> 1) ^ 16'h8408) : (c >> 1);
    return c;
  endfunction

  function automatic logic [15:0] payload_crc(input byte_q payload);
    /*verilator no_inline_task*/
    logic [15:0] c;
    c = 16'hFFFF;
    foreach (payload[i])
      c = crc_byte(c, payload[i]);
    return c;
  endfunction

  function automatic bit long_type(input logic [5:0] dt);
    /*verilator no_inline_task*/
    case (dt)
      6'h09, 6'h19, 6'h29, 6'h39, 6'h0C, 6'h1C, 6'h2C,
      6'h0D, 6'h1D, 6'h3D, 6'h0E, 6'h1E, 6'h2E, 6'h3E: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // PACKETS
  function automatic byte_q header(input byte unsigned di, input logic [15:0] wc);
    /*verilator no_inline_task*/
    byte_q q;
    logic [23:0] d;
    d = {wc[15:8], wc[7:0], di};
    q.push_back(di);
    q.push_back(wc[7:0]);
    q.push_back(wc[15:8]);
    q.push_back({2'b00, header_ecc(d)});
    return q;
  endfunction

  function automatic byte_q short_packet(input byte unsigned di, input byte unsigned d0, input byte unsigned d1);
    /*verilator no_inline_task*/
    return header(di, {d1, d0});
  endfunction

  function automatic byte_q long_packet(input byte unsigned di, input byte_q payload, input bit bad_crc = 1'b0);
    /*verilator no_inline_task*/
    byte_q q;
    logic [15:0] crc;
    crc = payload_crc(payload);
    if (bad_crc)
      crc = crc ^ 16'h0100;
    q = header(di, 16'(payload.size()));
    foreach (payload[i])
      q.push_back(payload[i]);
    q.push_back(crc[7:0]);
    q.push_back(crc[15:8]);
    return q;
  endfunction

  function automatic byte_q window_command(input byte unsigned cmd, input int start, input int stop,
                                           input bit bad_crc = 1'b0);
    /*verilator no_inline_task*/
    byte_q p;
    p.push_back(cmd);
    p.push_back(start[15:8]);
    p.push_back(start[7:0]);
    p.push_back(stop[15:8]);
    p.push_back(stop[7:0]);
    return long_packet(DT_DCS_LONG, p, bad_crc);
  endfunction

  function automatic byte_q memory_write(input byte unsigned cmd, input pixel_q pixels,
                                         input bit bad_crc = 1'b0, input bit odd_byte = 1'b0);
    /*verilator no_inline_task*/
    byte_q p;
    p.push_back(cmd);
    foreach (pixels[i]) begin
      p.push_back(pixels[i][15:8]);
      p.push_back(pixels[i][7:0]);
    end
    if (odd_byte)
      p.push_back(8'hA5);
    return long_packet(DT_DCS_LONG, p, bad_crc);
  endfunction

  // flip header bit n (0 to 23 data, 24 to 31 ECC byte) of the packet at offset
  function automatic byte_q flip_header_bit(input byte_q q, input int offset, input int n);
    /*verilator no_inline_task*/
    byte_q r;
    r = q;
    r[offset + n / 8] = r[offset + n / 8] ^ (8'h01 << (n % 8));
    return r;
  endfunction

  function automatic byte_q join_bytes(input byte_q a, input byte_q b);
    /*verilator no_inline_task*/
    byte_q r;
    r = a;
    foreach (b[i])
      r.push_back(b[i]);
    return r;
  endfunction

  // one burst: words in lane order, first and last marked, keep on the last
  function automatic word_q burst_words(input byte_q bytes);
    /*verilator no_inline_task*/
    word_q w;
    link_word_t x;
    int n;
    n = bytes.size();
    for (int i = 0; i < n; i += 4) begin
      x = '0;
      for (int k = 0; k < 4; k++)
        if (i + k < n) begin
          x.data[8*k +: 8] = bytes[i + k];
          x.keep[k] = 1'b1;
        end
      x.first = (i == 0);
      x.last  = (i + 4 >= n);
      if (!x.last)
        x.keep = 4'hF;
      w.push_back(x);
    end
    return w;
  endfunction

  // RGB565 to RGB888, top bits repeated
  function automatic logic [23:0] expand(input logic [15:0] p);
    /*verilator no_inline_task*/
    return {p[15:11], p[15:13], p[10:5], p[10:9], p[4:0], p[4:2]};
  endfunction

  function automatic logic [15:0] pattern(input int tag, input int c, input int r);
    /*verilator no_inline_task*/
    logic [31:0] h;
    h = 32'(c) * 32'h9E3779B1 ^ 32'(r) * 32'h85EBCA77 ^ 32'(tag) * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h[15:0];
  endfunction

endpackage
