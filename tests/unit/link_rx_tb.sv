// Self-checking testbench of the link receiver against a byte-level model of the packet rules.
module link_rx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [7:0] byte_queue [$];

  typedef struct {
    logic [1:0]  kind;
    logic        first;
    logic        restart;
    logic [31:0] data;
  } item_t;

  typedef struct {
    logic [31:0] data;
    logic [3:0]  keep;
    logic        first;
    logic        last;
  } word_t;

  // CLOCK
  logic clk;
  logic rst_n;

  initial clk = 1'b0;
  always #5 clk = !clk;

  // DEVICE UNDER TEST
  logic [31:0] lnk_data;
  logic [3:0]  lnk_keep;
  logic        lnk_first;
  logic        lnk_last;
  logic        lnk_valid;
  logic        lnk_ready;
  logic        out_valid;
  logic [1:0]  out_kind;
  logic        out_first;
  logic        out_restart;
  logic [1:0]  out_count;
  logic [31:0] out_data;
  logic        out_ready;
  logic        ev_ecc_corrected;
  logic        ev_header_dropped;
  logic        ev_crc_error;

  link_rx dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .lnk_data         (lnk_data),
    .lnk_keep         (lnk_keep),
    .lnk_first        (lnk_first),
    .lnk_last         (lnk_last),
    .lnk_valid        (lnk_valid),
    .lnk_ready        (lnk_ready),
    .out_valid        (out_valid),
    .out_kind         (out_kind),
    .out_first        (out_first),
    .out_restart      (out_restart),
    .out_count        (out_count),
    .out_data         (out_data),
    .out_ready        (out_ready),
    .ev_ecc_corrected (ev_ecc_corrected),
    .ev_header_dropped(ev_header_dropped),
    .ev_crc_error     (ev_crc_error)
  );

  int errors = 0;

  // REFERENCE HEADER CODE
  // The parity equations as the DSI code states them, written out bit by bit.
  function automatic logic [5:0] reference_ecc(input logic [23:0] d);
    logic [5:0] p;
    p[0] = d[0]^d[1]^d[2]^d[4]^d[5]^d[7]^d[10]^d[11]^d[13]^d[16]^d[20]^d[21]^d[22]^d[23];
    p[1] = d[0]^d[1]^d[3]^d[4]^d[6]^d[8]^d[10]^d[12]^d[14]^d[17]^d[20]^d[21]^d[22]^d[23];
    p[2] = d[0]^d[2]^d[3]^d[5]^d[6]^d[9]^d[11]^d[12]^d[15]^d[18]^d[20]^d[21]^d[22];
    p[3] = d[1]^d[2]^d[3]^d[7]^d[8]^d[9]^d[13]^d[14]^d[15]^d[19]^d[20]^d[21]^d[23];
    p[4] = d[4]^d[5]^d[6]^d[7]^d[8]^d[9]^d[16]^d[17]^d[18]^d[19]^d[20]^d[22]^d[23];
    p[5] = d[10]^d[11]^d[12]^d[13]^d[14]^d[15]^d[16]^d[17]^d[18]^d[19]^d[21]^d[22]^d[23];
    return p;
  endfunction

  // Which of the 30 code bits, flipped alone, makes the word consistent: -1 for none.
  function automatic int single_flip(input logic [23:0] d, input logic [5:0] e);
    int found;
    found = -1;
    for (int position = 0; position < 30; position++) begin
      logic [29:0] code;
      code = {e, d};
      code[position] = !code[position];
      if (reference_ecc(code[23:0]) == code[29:24]) begin
        found = position;
      end
    end
    return found;
  endfunction

  // REFERENCE CHECKSUM
  // Bit-serial register, least significant bit of each byte first.
  function automatic logic [15:0] reference_crc_step(input logic [15:0] crc, input logic [7:0] value);
    logic [15:0] state;
    state = crc;
    for (int position = 0; position < 8; position++) begin
      logic feedback;
      feedback = state[0] ^ value[position];
      state = {1'b0, state[15:1]};
      if (feedback) begin
        state = state ^ 16'h8408;
      end
    end
    return state;
  endfunction

  function automatic logic [15:0] reference_crc(input byte_queue bytes);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (bytes[index]) begin
      crc = reference_crc_step(crc, bytes[index]);
    end
    return crc;
  endfunction

  function automatic bit long_type(input logic [5:0] data_type);
    logic [5:0] long_types [14] = '{6'h09, 6'h19, 6'h29, 6'h39, 6'h0C, 6'h1C, 6'h2C,
                                    6'h0D, 6'h1D, 6'h3D, 6'h0E, 6'h1E, 6'h2E, 6'h3E};
    foreach (long_types[index]) begin
      if (long_types[index] == data_type) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // PACKET BUILDERS
  // The virtual channel goes into every header built while it is set, and must change nothing.
  logic [1:0] channel = 2'd0;

  function automatic byte_queue header_bytes(input logic [7:0] identifier, input logic [15:0] word_count);
    byte_queue bytes;
    logic [23:0] d;
    d = {word_count, identifier | {channel, 6'h00}};
    bytes.push_back(d[7:0]);
    bytes.push_back(d[15:8]);
    bytes.push_back(d[23:16]);
    bytes.push_back({2'b00, reference_ecc(d)});
    return bytes;
  endfunction

  function automatic byte_queue short_packet(input logic [7:0] identifier, input logic [7:0] first_byte,
                                             input logic [7:0] second_byte);
    return header_bytes(identifier, {second_byte, first_byte});
  endfunction

  function automatic byte_queue long_packet(input logic [7:0] identifier, input byte_queue payload);
    byte_queue bytes;
    logic [15:0] crc;
    bytes = header_bytes(identifier, 16'(payload.size()));
    foreach (payload[index]) begin
      bytes.push_back(payload[index]);
    end
    crc = reference_crc(payload);
    bytes.push_back(crc[7:0]);
    bytes.push_back(crc[15:8]);
    return bytes;
  endfunction

  function automatic byte_queue window_packet(input logic [7:0] command, input logic [15:0] start_value,
                                              input logic [15:0] end_value, input int parameters);
    byte_queue payload;
    logic [7:0] values [4];
    values = '{start_value[15:8], start_value[7:0], end_value[15:8], end_value[7:0]};
    payload.push_back(command);
    for (int index = 0; index < parameters; index++) begin
      payload.push_back(index < 4 ? values[index] : 8'($urandom));
    end
    return long_packet(8'h39, payload);
  endfunction

  // A memory write with random pixels and, when asked, an odd trailing byte.
  function automatic byte_queue write_packet(input logic [7:0] command, input int pixels, input bit odd);
    byte_queue payload;
    payload.push_back(command);
    for (int index = 0; index < 2 * pixels + int'(odd); index++) begin
      payload.push_back(8'($urandom));
    end
    return long_packet(8'h39, payload);
  endfunction

  function automatic byte_queue filler_packet(input int payload_bytes);
    byte_queue payload;
    for (int index = 0; index < payload_bytes; index++) begin
      payload.push_back(8'($urandom));
    end
    return long_packet(8'h29, payload);
  endfunction

  function automatic byte_queue join_bytes(input byte_queue head, input byte_queue tail);
    byte_queue bytes;
    bytes = head;
    foreach (tail[index]) begin
      bytes.push_back(tail[index]);
    end
    return bytes;
  endfunction

  // MODEL
  item_t expected [$];
  int    expected_ecc;
  int    expected_dropped;
  int    expected_crc;
  int    seen_ecc;
  int    seen_dropped;
  int    seen_crc;

  function automatic void model_burst(input byte_queue bytes);
    int position;
    int length;
    position = 0;
    length   = bytes.size();
    while (position < length) begin
      logic [23:0] d;
      logic [5:0]  e;
      logic [5:0]  data_type;
      logic [15:0] word_count;
      int          count;
      int          after_header;
      bit          complete;
      if (length - position < 4) begin
        expected_crc++;
        return;
      end
      d = {bytes[position + 2], bytes[position + 1], bytes[position]};
      e = bytes[position + 3][5:0];
      if (reference_ecc(d) != e) begin
        int flip;
        flip = single_flip(d, e);
        if (flip < 0) begin
          expected_dropped++;
          return;
        end
        expected_ecc++;
        if (flip < 24) begin
          d[flip] = !d[flip];
        end
      end
      data_type  = d[5:0];
      word_count = d[23:8];
      count      = word_count;
      if (!long_type(data_type)) begin
        position += 4;
        continue;
      end
      after_header = length - position - 4;
      complete     = after_header >= count + 2;
      if (data_type == 6'h39 && word_count >= 1 && after_header >= 1) begin
        logic [7:0] command;
        command = bytes[position + 4];
        if (command == 8'h2C || command == 8'h3C) begin
          int present;
          present = after_header < count ? after_header : count;
          for (int pixel = 0; 2 * pixel + 2 < present; pixel++) begin
            item_t item;
            item.kind    = 2'd0;
            item.first   = pixel == 0;
            item.restart = command == 8'h2C;
            item.data    = {16'h0000, bytes[position + 5 + 2 * pixel], bytes[position + 6 + 2 * pixel]};
            expected.push_back(item);
          end
        end
        if ((command == 8'h2A || command == 8'h2B) && complete) begin
          byte_queue payload;
          logic [15:0] sent;
          for (int index = 0; index < count; index++) begin
            payload.push_back(bytes[position + 4 + index]);
          end
          sent[7:0]  = bytes[position + 4 + count];
          sent[15:8] = bytes[position + 5 + count];
          if (reference_crc(payload) == sent) begin
            item_t item;
            item.first   = 1'b0;
            item.restart = 1'b0;
            if (word_count >= 5) begin
              item.kind = command == 8'h2A ? 2'd1 : 2'd2;
              item.data = {bytes[position + 7], bytes[position + 8], bytes[position + 5], bytes[position + 6]};
            end else begin
              item.kind = 2'd3;
              item.data = '0;
            end
            expected.push_back(item);
          end
        end
      end
      if (!complete) begin
        expected_crc++;
        return;
      end
      begin
        byte_queue payload;
        logic [15:0] sent;
        for (int index = 0; index < count; index++) begin
          payload.push_back(bytes[position + 4 + index]);
        end
        sent[7:0]  = bytes[position + 4 + count];
        sent[15:8] = bytes[position + 5 + count];
        if (reference_crc(payload) != sent) begin
          expected_crc++;
        end
      end
      position += 6 + count;
    end
  endfunction

  // DRIVER
  word_t words [$];
  int    gap_percent;
  int    ready_percent;
  int    accepted_words;
  int    stalled_cycles;

  function automatic void queue_burst(input byte_queue bytes, input bit with_last = 1'b1, input bit modelled = 1'b1);
    if (modelled) begin
      model_burst(bytes);
    end
    for (int start = 0; start < bytes.size(); start += 4) begin
      word_t word;
      word.data  = '0;
      word.keep  = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (start + lane < bytes.size()) begin
          word.data[8*lane +: 8] = bytes[start + lane];
          word.keep[lane]        = 1'b1;
        end else begin
          word.data[8*lane +: 8] = 8'($urandom);
        end
      end
      word.first = start == 0;
      word.last  = with_last && start + 4 >= bytes.size();
      if (!word.last) begin
        word.keep = 4'($urandom);
      end
      words.push_back(word);
    end
  endfunction

  // Words outside any burst, which the receiver must discard.
  function automatic void queue_stray(input int count);
    for (int index = 0; index < count; index++) begin
      word_t word;
      word.data  = $urandom;
      word.keep  = 4'($urandom);
      word.first = 1'b0;
      word.last  = 1'($urandom);
      words.push_back(word);
    end
  endfunction

  initial begin
    lnk_valid = 1'b0;
    lnk_data  = '0;
    lnk_keep  = '0;
    lnk_first = 1'b0;
    lnk_last  = 1'b0;
    out_ready = 1'b0;
  end

  always @(posedge clk) begin : driver
    if (lnk_valid && lnk_ready) begin
      accepted_words++;
    end
    if (lnk_valid && !lnk_ready && rst_n) begin
      stalled_cycles++;
    end
    if (!lnk_valid || lnk_ready) begin
      if (words.size() > 0 && $urandom_range(99) >= gap_percent) begin
        word_t word;
        word = words.pop_front();
        lnk_valid <= 1'b1;
        lnk_data  <= word.data;
        lnk_keep  <= word.keep;
        lnk_first <= word.first;
        lnk_last  <= word.last;
      end else begin
        lnk_valid <= 1'b0;
        lnk_data  <= $urandom;
      end
    end
  end

  always @(posedge clk) begin : sink
    out_ready <= $urandom_range(99) < ready_percent;
  end

  // MONITOR
  int beats;
  int pixels_seen;

  function automatic void check_pixel(input logic [15:0] value, input logic first, input logic restart);
    item_t item;
    if (expected.size() == 0) begin
      $error("unexpected pixel %h", value);
      errors++;
      return;
    end
    item = expected.pop_front();
    if (item.kind != 2'd0 || item.data[15:0] != value || item.first != first || (first && item.restart != restart)) begin
      $error("pixel %h first %0d restart %0d, expected kind %0d data %h first %0d restart %0d",
             value, first, restart, item.kind, item.data, item.first, item.restart);
      errors++;
    end
    pixels_seen++;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      seen_ecc     += int'(ev_ecc_corrected);
      seen_dropped += int'(ev_header_dropped);
      seen_crc     += int'(ev_crc_error);
    end
    if (rst_n && out_valid && out_ready) begin
      beats++;
      if (out_kind == 2'd0) begin
        if (out_count == 2'd0 || out_count == 2'd3) begin
          $error("pixel beat with count %0d", out_count);
          errors++;
        end
        check_pixel(out_data[15:0], out_first, out_restart);
        if (out_count == 2'd2) begin
          check_pixel(out_data[31:16], 1'b0, out_restart);
        end
      end else begin
        item_t item;
        if (expected.size() == 0) begin
          $error("unexpected window beat kind %0d data %h", out_kind, out_data);
          errors++;
        end else begin
          item = expected.pop_front();
          if (item.kind != out_kind || (out_kind != 2'd3 && item.data != out_data)) begin
            $error("window beat kind %0d data %h, expected kind %0d data %h", out_kind, out_data, item.kind, item.data);
            errors++;
          end
        end
      end
    end
  end

  // SEQUENCING
  task automatic drain(input string name);
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < 40 && waited < 400000) begin
      @(posedge clk);
      waited++;
      if (words.size() == 0 && !lnk_valid && expected.size() == 0 && !out_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (expected.size() != 0) begin
      $error("%s: %0d expected items never came", name, expected.size());
      errors++;
      expected.delete();
    end
    if (seen_ecc != expected_ecc || seen_dropped != expected_dropped || seen_crc != expected_crc) begin
      $error("%s: events ecc %0d/%0d dropped %0d/%0d crc %0d/%0d (seen/expected)", name,
             seen_ecc, expected_ecc, seen_dropped, expected_dropped, seen_crc, expected_crc);
      errors++;
      expected_ecc     = seen_ecc;
      expected_dropped = seen_dropped;
      expected_crc     = seen_crc;
    end
    $display("%s: done, %0d errors so far", name, errors);
  endtask

  task automatic reset_for(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
      #1;
      if (lnk_ready !== 1'b0 || out_valid !== 1'b0) begin
        $error("ready or valid high during reset");
        errors++;
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    expected.delete();
    expected_ecc     = seen_ecc;
    expected_dropped = seen_dropped;
    expected_crc     = seen_crc;
  endtask

  // UNIT CHECKS OF THE CODE AND CHECKSUM
  logic [31:0] ecc_header;
  logic [23:0] ecc_corrected;
  logic        ecc_single;
  logic        ecc_multiple;
  logic [15:0] crc_in;
  logic [31:0] crc_word;
  logic [2:0]  crc_count;
  logic [15:0] crc_out;

  header_ecc u_ecc (
    .header        (ecc_header),
    .corrected     (ecc_corrected),
    .single_error  (ecc_single),
    .multiple_error(ecc_multiple)
  );

  crc16 u_crc (
    .crc_in (crc_in),
    .data   (crc_word),
    .count  (crc_count),
    .crc_out(crc_out)
  );

  // The cases are listed first and then run in one flat loop, because this simulator loses
  // updates to a task's variables when a delay sits inside nested loops.
  int error_first [$];
  int error_second [$];

  task automatic check_code();
    int checked;
    for (int first_bit = -1; first_bit < 30; first_bit++) begin
      for (int second_bit = first_bit; second_bit < 30; second_bit++) begin
        error_first.push_back(first_bit);
        error_second.push_back(second_bit);
      end
    end
    checked = 0;
    for (int index = 0; index < 200 * error_first.size(); index++) begin
      logic [23:0] d;
      logic [29:0] code;
      logic [29:0] received;
      int first_bit;
      int second_bit;
      d          = 24'($urandom);
      code       = {reference_ecc(d), d};
      first_bit  = error_first[index % error_first.size()];
      second_bit = error_second[index % error_first.size()];
      received   = code;
      if (first_bit >= 0) begin
        received[first_bit] = !received[first_bit];
      end
      if (second_bit > first_bit) begin
        received[second_bit] = !received[second_bit];
      end
      ecc_header = {2'($urandom), received};
      #1;
      if (second_bit < 0) begin
        if (ecc_single || ecc_multiple || ecc_corrected != d) begin
          $error("code: clean word %h flagged", d);
          errors++;
        end
      end else if (second_bit == first_bit || first_bit < 0) begin
        if (!ecc_single || ecc_multiple || ecc_corrected != d) begin
          $error("code: single error at bit %0d of %h not corrected", second_bit, d);
          errors++;
        end
      end else if (ecc_single || !ecc_multiple) begin
        $error("code: double error at bits %0d, %0d of %h not detected", first_bit, second_bit, d);
        errors++;
      end
      checked++;
    end
    $display("header code: %0d words checked", checked);
  endtask

  task automatic check_checksum();
    byte_queue text;
    logic [15:0] crc;
    // the published check value of this CRC over the ASCII digits 1 to 9
    text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (reference_crc(text) != 16'h6F91) begin
      $error("reference checksum gives %h for the check string", reference_crc(text));
      errors++;
    end
    crc = 16'hFFFF;
    for (int start = 0; start < 9; start += 4) begin
      crc_in    = crc;
      crc_word  = '0;
      crc_count = 3'(start + 4 <= 9 ? 4 : 9 - start);
      for (int lane = 0; lane < 4 && start + lane < 9; lane++) begin
        crc_word[8*lane +: 8] = text[start + lane];
      end
      #1;
      crc = crc_out;
    end
    if (crc != 16'h6F91) begin
      $error("checksum unit gives %h for the check string", crc);
      errors++;
    end
    for (int trial = 0; trial < 20000; trial++) begin
      logic [15:0] expected_crc_value;
      crc_in    = 16'($urandom);
      crc_word  = $urandom;
      crc_count = 3'($urandom_range(4));
      expected_crc_value = crc_in;
      for (int lane = 0; lane < int'(crc_count); lane++) begin
        expected_crc_value = reference_crc_step(expected_crc_value, crc_word[8*lane +: 8]);
      end
      #1;
      if (crc_out != expected_crc_value) begin
        $error("checksum unit: in %h word %h count %0d gives %h, expected %h",
               crc_in, crc_word, crc_count, crc_out, expected_crc_value);
        errors++;
      end
    end
    $display("checksum: check string and 20000 random updates done");
  endtask

  // LINK TESTS
  function automatic byte_queue random_packet(input int error_percent);
    byte_queue bytes;
    int choice;
    channel = 2'($urandom);
    choice  = $urandom_range(9);
    case (choice)
      0: bytes = short_packet(8'h05, 8'($urandom), 8'h00);
      1: bytes = short_packet(8'h15, 8'h35, 8'($urandom));
      2: bytes = short_packet(8'h08, 8'h0F, 8'h0F);
      3: bytes = filler_packet($urandom_range(12));
      4: bytes = window_packet($urandom_range(1) ? 8'h2A : 8'h2B, 16'($urandom), 16'($urandom), $urandom_range(7));
      5: bytes = write_packet(8'h2C, $urandom_range(40), 1'($urandom));
      6: bytes = write_packet(8'h3C, $urandom_range(40), 1'($urandom));
      7: bytes = long_packet(8'h39, '{8'h36, 8'($urandom)});
      8: begin
        byte_queue empty;
        bytes = long_packet(8'h39, empty);
      end
      default: bytes = short_packet({2'($urandom), 6'h05}, 8'h29, 8'h00);
    endcase
    if ($urandom_range(99) < error_percent) begin
      int position;
      position = $urandom_range(bytes.size() - 1);
      bytes[position] = bytes[position] ^ (8'h01 << $urandom_range(7));
    end
    channel = 2'd0;
    return bytes;
  endfunction

  function automatic byte_queue random_burst(input int packets, input int error_percent);
    byte_queue bytes;
    for (int index = 0; index < packets; index++) begin
      bytes = join_bytes(bytes, random_packet(error_percent));
    end
    return bytes;
  endfunction

  task automatic test_discard_after_reset();
    queue_stray(5);
    queue_burst(join_bytes(window_packet(8'h2A, 16'd3, 16'd200, 4), write_packet(8'h2C, 9, 1'b0)));
    queue_stray(3);
    queue_burst(write_packet(8'h3C, 4, 1'b1));
    drain("discard until first after reset");

    // reset in the middle of a burst, then the rest of that burst without first
    begin
      byte_queue bytes;
      word_t rest [$];
      bytes = join_bytes(write_packet(8'h2C, 30, 1'b0), window_packet(8'h2B, 16'd1, 16'd2, 4));
      queue_burst(bytes);
      repeat (6) @(posedge clk);
      rest = words;
      words.delete();
      reset_for(4);
      foreach (rest[index]) begin
        rest[index].first = 1'b0;
        words.push_back(rest[index]);
      end
      queue_burst(window_packet(8'h2A, 16'd0, 16'd319, 4));
      drain("reset in mid-burst");
    end
  endtask

  task automatic test_header_errors();
    // every single bit of the 30-bit code, and bits 7:6 of the ECC byte, which are ignored
    for (int position = 0; position < 32; position++) begin
      byte_queue bytes;
      bytes = join_bytes(window_packet(8'h2A, 16'(position), 16'(position + 5), 4), short_packet(8'h05, 8'h11, 8'h00));
      bytes[position / 8] = bytes[position / 8] ^ (8'h01 << (position % 8));
      bytes = join_bytes(bytes, write_packet(8'h2C, 3, 1'b0));
      queue_burst(bytes);
    end
    drain("single header errors");
    // every pair of the 30 bits drops the packet and the rest of its burst
    for (int first_bit = 0; first_bit < 30; first_bit++) begin
      for (int second_bit = first_bit + 1; second_bit < 30; second_bit++) begin
        byte_queue bytes;
        int lead;
        lead  = $urandom_range(3);
        bytes = filler_packet(lead);
        bytes = join_bytes(bytes, write_packet(8'h2C, 2, 1'b0));
        begin
          int base;
          base = bytes.size();
          bytes = join_bytes(bytes, window_packet(8'h2B, 16'd5, 16'd9, 4));
          bytes[base + first_bit / 8]  = bytes[base + first_bit / 8] ^ (8'h01 << (first_bit % 8));
          bytes[base + second_bit / 8] = bytes[base + second_bit / 8] ^ (8'h01 << (second_bit % 8));
        end
        bytes = join_bytes(bytes, write_packet(8'h3C, 5, 1'b0));
        queue_burst(bytes);
        if ($urandom_range(3) == 0) begin
          queue_stray(2);
        end
      end
    end
    queue_burst(write_packet(8'h2C, 7, 1'b1));
    drain("double header errors");
  endtask

  task automatic test_checksum_errors();
    for (int trial = 0; trial < 200; trial++) begin
      byte_queue packet;
      byte_queue bytes;
      int position;
      case (trial % 3)
        0: packet = window_packet(8'h2A, 16'($urandom_range(319)), 16'($urandom_range(319)), 4 + $urandom_range(2));
        1: packet = write_packet(8'h2C, $urandom_range(1, 20), 1'($urandom));
        default: packet = filler_packet($urandom_range(9));
      endcase
      position = 4 + $urandom_range(packet.size() - 5);
      packet[position] = packet[position] ^ (8'h01 << $urandom_range(7));
      bytes = join_bytes(filler_packet($urandom_range(3)), packet);
      bytes = join_bytes(bytes, write_packet(8'h3C, 3, 1'b0));
      queue_burst(bytes);
    end
    drain("checksum errors");
  endtask

  task automatic test_truncation();
    byte_queue bytes;
    bytes = join_bytes(window_packet(8'h2A, 16'd10, 16'd20, 4), write_packet(8'h2C, 6, 1'b1));
    bytes = join_bytes(bytes, short_packet(8'h15, 8'h35, 8'h00));
    bytes = join_bytes(bytes, window_packet(8'h2B, 16'd1, 16'd2, 5));
    for (int cut = 1; cut < bytes.size(); cut++) begin
      byte_queue part;
      for (int index = 0; index < cut; index++) begin
        part.push_back(bytes[index]);
      end
      queue_burst(part);
      queue_burst(window_packet(8'h2B, 16'(cut), 16'(cut + 1), 4));
    end
    drain("truncated bursts");
    // bursts that lose their last word run into the next first
    for (int cut = 4; cut < bytes.size(); cut += 4) begin
      byte_queue part;
      for (int index = 0; index < cut; index++) begin
        part.push_back(bytes[index]);
      end
      queue_burst(part, 1'b0);
      queue_burst(write_packet(8'h3C, 2, 1'b0));
    end
    drain("bursts without last");
  endtask

  task automatic test_short_packets();
    for (int trial = 0; trial < 100; trial++) begin
      byte_queue bytes;
      bytes = short_packet(8'h05, 8'h29, 8'h00);
      bytes = join_bytes(bytes, window_packet(8'h2A, 16'd0, 16'd100, 4));
      bytes = join_bytes(bytes, short_packet(8'h15, 8'h35, 8'h00));
      bytes = join_bytes(bytes, window_packet(8'h2B, 16'd7, 16'd8, 4));
      bytes = join_bytes(bytes, short_packet(8'h05, 8'h2C, 8'h00));
      bytes = join_bytes(bytes, write_packet(8'h2C, $urandom_range(10), 1'($urandom)));
      bytes = join_bytes(bytes, short_packet(8'h08, 8'h0F, 8'h0F));
      queue_burst(bytes);
    end
    drain("short packets between long ones");
  endtask

  task automatic test_alignments();
    logic [7:0] commands [4] = '{8'h2A, 8'h2B, 8'h2C, 8'h3C};
    for (int lead = 0; lead < 8; lead++) begin
      foreach (commands[index]) begin
        for (int size = 0; size < 9; size++) begin
          byte_queue bytes;
          bytes = lead < 4 ? filler_packet(lead) : join_bytes(short_packet(8'h05, 8'h00, 8'h00), filler_packet(lead - 4));
          if (commands[index] == 8'h2A || commands[index] == 8'h2B) begin
            bytes = join_bytes(bytes, window_packet(commands[index], 16'($urandom), 16'($urandom), size));
          end else begin
            bytes = join_bytes(bytes, write_packet(commands[index], size, 1'($urandom)));
          end
          bytes = join_bytes(bytes, filler_packet($urandom_range(3)));
          bytes = join_bytes(bytes, write_packet(8'h3C, 3, 1'b0));
          queue_burst(bytes);
        end
      end
    end
    drain("commands at every alignment");
  endtask

  task automatic test_random(input int bursts, input int gaps, input int ready);
    gap_percent   = gaps;
    ready_percent = ready;
    for (int index = 0; index < bursts; index++) begin
      byte_queue bytes;
      bytes = random_burst($urandom_range(1, 6), 4);
      if ($urandom_range(9) == 0) begin
        int cut;
        byte_queue part;
        cut = $urandom_range(1, bytes.size());
        for (int position = 0; position < cut; position++) begin
          part.push_back(bytes[position]);
        end
        bytes = part;
      end
      queue_burst(bytes);
      if ($urandom_range(9) == 0) begin
        queue_stray($urandom_range(1, 3));
      end
    end
    drain($sformatf("random traffic, gaps %0d%%, ready %0d%%", gaps, ready));
    gap_percent   = 0;
    ready_percent = 100;
  endtask

  // One long memory write at each alignment, sent without gaps, must never stall the link.
  task automatic test_full_rate();
    int start_words;
    int start_cycle;
    int cycles;
    int total_words;
    gap_percent   = 0;
    ready_percent = 100;
    @(posedge clk);
    start_words = accepted_words;
    stalled_cycles = 0;
    total_words = 0;
    for (int lead = 0; lead < 4; lead++) begin
      byte_queue bytes;
      bytes = join_bytes(filler_packet(lead), window_packet(8'h2A, 16'd0, 16'd319, 4));
      bytes = join_bytes(bytes, window_packet(8'h2B, 16'd0, 16'd239, 4));
      bytes = join_bytes(bytes, write_packet(8'h2C, 25600, 1'b0));
      bytes = join_bytes(bytes, short_packet(8'h08, 8'h0F, 8'h0F));
      queue_burst(bytes);
      total_words += (bytes.size() + 3) / 4;
    end
    cycles = 0;
    while (accepted_words - start_words < total_words) begin
      @(posedge clk);
      cycles++;
    end
    $display("full rate: %0d words in %0d cycles, %0d cycles with the link stalled", total_words, cycles, stalled_cycles);
    if (stalled_cycles != 0 || cycles > total_words + 2) begin
      $error("full rate: the link was stalled");
      errors++;
    end
    drain("full-rate memory writes of 51,201 bytes");
  endtask

  // MAIN
  initial begin
    rst_n          = 1'b0;
    gap_percent    = 0;
    ready_percent  = 100;
    accepted_words = 0;
    stalled_cycles = 0;
    expected_ecc   = 0;
    expected_dropped = 0;
    expected_crc   = 0;
    seen_ecc       = 0;
    seen_dropped   = 0;
    seen_crc       = 0;
    beats          = 0;
    pixels_seen    = 0;

    check_code();
    check_checksum();

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    test_discard_after_reset();
    test_header_errors();
    test_checksum_errors();
    test_truncation();
    test_short_packets();
    test_alignments();
    test_full_rate();
    test_random(3000, 0, 100);
    test_random(3000, 30, 60);
    test_random(2000, 5, 20);

    $display("link_rx_tb: %0d beats, %0d pixels, events ecc %0d dropped %0d crc %0d",
             beats, pixels_seen, seen_ecc, seen_dropped, seen_crc);
    if (errors != 0) begin
      $fatal(1, "link_rx_tb: FAIL with %0d errors", errors);
    end
    $display("link_rx_tb: PASS");
    $finish;
  end

endmodule
