// Packet boundaries of one link and the role of every byte in each word.
module packet_parser
  import dsib_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  // WORD AND THE NEXT WORD'S FIRST BYTES
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_mask,
  input  logic        in_end,
  input  logic [23:0] look_data,
  input  logic [2:0]  look_mask,

  // BYTE ROLES, ONE WORD LATER
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [31:0] crc_data,
  output logic [2:0]  crc_count,
  output logic        crc_start,
  output logic        packet_end,
  output logic        window_end,
  output logic [1:0]  window_kind,
  output logic [3:0]  param_lanes,
  output logic [1:0]  param_rotate,
  output logic [3:0]  pixel_lanes,
  output logic        pairs_aligned,
  output logic        write_start,
  output logic        write_restart,
  output logic        truncated,

  // EVENTS
  output logic        ev_ecc_corrected,
  output logic        ev_header_dropped
);

  localparam logic [1:0] COMMAND_OTHER  = 2'd0;
  localparam logic [1:0] COMMAND_COLUMN = 2'd1;
  localparam logic [1:0] COMMAND_PAGE   = 2'd2;
  localparam logic [1:0] COMMAND_WRITE  = 2'd3;

  localparam logic [1:0] KIND_COLUMN = 2'd1;
  localparam logic [1:0] KIND_PAGE   = 2'd2;
  localparam logic [1:0] KIND_SHORT  = 2'd3;

  function automatic logic long_type(input logic [5:0] data_type);
    case (data_type)
      6'h09, 6'h19, 6'h29, 6'h39,
      6'h0C, 6'h1C, 6'h2C,
      6'h0D, 6'h1D, 6'h3D,
      6'h0E, 6'h1E, 6'h2E, 6'h3E: return 1'b1;
      default:                    return 1'b0;
    endcase
  endfunction

  // HEADER CANDIDATES
  // A packet can start at any of the four lanes, so a header is decoded for each of them from
  // this word and the next one. The parser then only selects, which keeps the ECC out of its loop.
  logic [55:0]  stream_data;
  logic [6:0]   stream_mask;
  logic [3:0]   found_complete;
  logic [3:0]   found_single;
  logic [3:0]   found_multiple;
  logic [3:0]   found_long;
  logic [3:0]   found_dcs;
  logic [3:0]   found_full;
  logic [16:0]  found_next [4];

  assign stream_data = {look_data, in_data};
  assign stream_mask = {look_mask, in_mask};

  for (genvar lane = 0; lane < 4; lane++) begin : g_candidate
    logic [23:0] header;
    logic [15:0] word_count;

    header_ecc u_ecc (
      .header        (stream_data[8*lane +: 32]),
      .corrected     (header),
      .single_error  (found_single[lane]),
      .multiple_error(found_multiple[lane])
    );

    assign word_count             = header[23:8];
    assign found_complete[lane]   = &stream_mask[lane +: 4];
    assign found_long[lane]       = long_type(header[5:0]);
    assign found_dcs[lane]        = header[5:0] == DT_DCS_LONG_WRITE;
    assign found_full[lane]       = word_count >= 16'd5;
    // bytes from the start of the next word to the following packet
    assign found_next[lane]       = found_long[lane] ? 17'(lane) + 17'd2 + 17'(word_count) : 17'(lane);
  end

  // CANDIDATE REGISTERS
  logic         q_valid;
  logic [31:0]  q_data;
  logic [3:0]   q_mask;
  logic         q_end;
  logic [3:0]   cand_complete;
  logic [3:0]   cand_single;
  logic [3:0]   cand_multiple;
  logic [3:0]   cand_long;
  logic [3:0]   cand_dcs;
  logic [3:0]   cand_full;
  logic [16:0]  cand_next [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
    end else if (advance) begin
      q_valid <= in_valid;
    end
  end

  logic candidate_clk;

  clock_gate u_candidate_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gclk       (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    q_data        <= in_data;
    q_mask        <= in_mask;
    q_end         <= in_end;
    cand_complete <= found_complete;
    cand_single   <= found_single;
    cand_multiple <= found_multiple;
    cand_long     <= found_long;
    cand_dcs      <= found_dcs;
    cand_full     <= found_full;
    cand_next     <= found_next;
  end

  // PARSER STATE
  logic [16:0] remaining;          // bytes from this word's lane 0 to the next packet
  logic [1:0]  header_tail;        // header bytes of the current packet at the start of this word
  logic        body_start;         // first word after a long packet's header
  logic        body_second;        // second word after it, which holds the last parameters
  logic        packet_long;
  logic        packet_dcs;
  logic        packet_full;        // command and at least four parameter bytes
  logic [1:0]  packet_lane;        // lane of the current packet's first header byte
  logic [1:0]  command_kind;
  logic        command_restart;
  logic        dropping;           // rest of the burst is discarded
  logic        header_cut;         // burst ends inside the header seen last word

  // BOUNDARY IN THIS WORD
  logic        high_zero;
  logic        near;
  logic [1:0]  start_lane;
  logic        live;
  logic [3:0]  in_packet;
  logic [3:0]  body;
  logic [3:0]  payload;
  logic        new_start;
  logic        chosen_complete;
  logic        chosen_single;
  logic        chosen_multiple;
  logic        chosen_long;
  logic        header_good;
  logic        header_bad;
  logic        header_short;

  assign high_zero  = remaining[16:3] == '0;
  assign near       = high_zero && !remaining[2];
  assign start_lane = remaining[1:0];
  assign live       = q_valid && !dropping && !header_cut;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      in_packet[lane] = live && q_mask[lane] && (!near || 2'(lane) < start_lane);
      body[lane]      = in_packet[lane] && packet_long && 2'(lane) >= header_tail;
      payload[lane]   = body[lane] && (!high_zero || remaining[2:0] >= 3'(lane + 3));
    end
  end

  assign new_start       = live && near && q_mask[start_lane];
  assign chosen_complete = cand_complete[start_lane];
  assign chosen_single   = cand_single[start_lane];
  assign chosen_multiple = cand_multiple[start_lane];
  assign chosen_long     = cand_long[start_lane];
  assign header_good     = new_start && chosen_complete && !chosen_multiple;
  assign header_bad      = new_start && chosen_complete && chosen_multiple;
  assign header_short    = new_start && !chosen_complete;

  // DCS COMMAND
  logic [7:0] command_byte;
  logic       command_present;
  logic [1:0] kind_now;
  logic       restart_now;

  assign command_byte    = q_data[8*header_tail +: 8];
  assign command_present = body_start && packet_dcs && payload[header_tail];

  always_comb begin
    kind_now    = command_kind;
    restart_now = command_restart;
    if (body_start) begin
      restart_now = command_byte == DCS_WRITE_START;
      case (command_byte)
        DCS_CASET:       kind_now = COMMAND_COLUMN;
        DCS_PASET:       kind_now = COMMAND_PAGE;
        DCS_WRITE_START: kind_now = COMMAND_WRITE;
        DCS_WRITE_CONT:  kind_now = COMMAND_WRITE;
        default:         kind_now = COMMAND_OTHER;
      endcase
      if (!command_present) begin
        kind_now = COMMAND_OTHER;
      end
    end
  end

  // PIXEL AND PARAMETER BYTES
  logic [3:0] pixel;
  logic [3:0] param;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pixel[lane] = payload[lane] && kind_now == COMMAND_WRITE && !(body_start && 2'(lane) == header_tail);
      param[lane] = payload[lane]
                    && ((body_start && 2'(lane) > header_tail) || (body_second && 2'(lane) <= packet_lane));
    end
  end

  // PACKET END AND TRUNCATION
  logic       ends_here;
  logic       ends_at_last_byte;
  logic       short_fills_word;
  logic       truncated_now;

  assign ends_here         = live && packet_long && high_zero && remaining[2:0] != 3'd0 && remaining[2:0] <= 3'd4
                             && q_mask[remaining[1:0] - 2'd1];
  assign ends_at_last_byte = high_zero && remaining[2:0] != 3'd0 && remaining[2:0] <= 3'd4
                             && q_mask[remaining[1:0] - 2'd1] && (remaining[2] || !q_mask[remaining[1:0]]);
  assign short_fills_word  = header_good && !chosen_long && start_lane == 2'd0 && q_mask[3];
  assign truncated_now     = q_valid && q_end && !dropping
                             && (header_cut || (!header_bad && !ends_at_last_byte && !short_fills_word));

  // STATE UPDATE
  // The state returns to the burst start after the last word, so a word with first needs no
  // case of its own. The packet and command fields load under narrower conditions and keep
  // their own hold on the state clock.
  logic state_clk;

  clock_gate u_state_gate (
    .clk        (clk),
    .enable     (!rst_n || (advance && q_valid)),
    .test_enable(scan_en),
    .gclk       (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      remaining       <= '0;
      header_tail     <= '0;
      body_start      <= 1'b0;
      body_second     <= 1'b0;
      packet_long     <= 1'b0;
      packet_dcs      <= 1'b0;
      packet_full     <= 1'b0;
      packet_lane     <= '0;
      command_kind    <= COMMAND_OTHER;
      command_restart <= 1'b0;
      dropping        <= 1'b0;
      header_cut      <= 1'b0;
    end else if (q_end) begin
      remaining   <= '0;
      header_tail <= '0;
      body_start  <= 1'b0;
      body_second <= 1'b0;
      packet_long <= 1'b0;
      dropping    <= 1'b0;
      header_cut  <= 1'b0;
    end else begin
      if (header_good) begin
        remaining   <= cand_next[start_lane];
        header_tail <= start_lane;
        body_start  <= chosen_long;
        packet_long <= chosen_long;
        packet_dcs  <= cand_dcs[start_lane];
        packet_full <= cand_full[start_lane];
        packet_lane <= start_lane;
      end else begin
        remaining   <= remaining - 17'd4;
        header_tail <= '0;
        body_start  <= 1'b0;
      end
      body_second <= body_start && !header_good;
      if (body_start) begin
        command_kind    <= kind_now;
        command_restart <= restart_now;
      end
      dropping   <= dropping || header_bad;
      header_cut <= header_cut || header_short;
    end
  end

  // ROLE REGISTERS
  // Only a packet's first body word can begin above lane 0, so its bytes are shifted down here
  // and the checksum stage always updates over a prefix, with no shifter in its loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (advance) begin
      word_valid <= q_valid;
    end
  end

  logic role_clk;

  clock_gate u_role_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gclk       (role_clk)
  );

  always_ff @(posedge role_clk) begin
    word_data     <= q_data;
    crc_count     <= 3'(body[0]) + 3'(body[1]) + 3'(body[2]) + 3'(body[3]);
    crc_data      <= q_data >> {body_start ? header_tail : 2'd0, 3'b000};
    crc_start     <= live && body_start;
    packet_end    <= ends_here;
    window_end    <= ends_here && (kind_now == COMMAND_COLUMN || kind_now == COMMAND_PAGE);
    window_kind   <= !packet_full ? KIND_SHORT : kind_now == COMMAND_COLUMN ? KIND_COLUMN : KIND_PAGE;
    param_lanes   <= param;
    param_rotate  <= packet_lane + 2'd1;
    pixel_lanes   <= pixel;
    pairs_aligned <= packet_lane[0];
    write_start   <= live && body_start && kind_now == COMMAND_WRITE;
    write_restart <= restart_now;
    truncated     <= truncated_now;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_ecc_corrected  <= 1'b0;
      ev_header_dropped <= 1'b0;
    end else begin
      ev_ecc_corrected  <= advance && header_good && chosen_single;
      ev_header_dropped <= advance && header_bad;
    end
  end

endmodule
