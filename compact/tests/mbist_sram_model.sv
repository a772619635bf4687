// Behavioural model of the 2,048 x 64 single-port frame buffer macro, with one injected fault.
//
// The model is written from the macro's datasheet and keeps the kit macro's port names. It is
// not the kit's model and is only used by the self-test's unit bench.
//
// Operation. Both ports act at a rising edge of A_CLK or A_BIST_CLK (the design has the two pins
// on one net, which the model expects). A_BIST_EN at the edge selects the port: 0 the functional
// port (A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM), 1 the BIST port. With the selected MEN high,
// WEN alone writes the bits whose mask bit is 1, REN alone reads, and both write and then drive
// the stored word. A_DOUT changes only at a read or write-through and holds otherwise (unknown
// until the first read). A_DLY has no effect. The array starts with random values.
//
// Enable rule. No operation is allowed at the last edge before A_BIST_EN changes or the first
// edge after it. An operation at the first edge after a change is spoiled: a write stores X in
// the cells that it writes and a read drives X. An operation at the last edge before the change
// is spoiled when the change is seen, one edge later, in the same way (its read then drives X
// from that edge on). An unknown enable or address makes A_DOUT unknown and a possible write
// stores X (in every word for an unknown address).
//
// Organisation. Word a sits in physical row NOT a[10:2] (0 to 511). Bit d of it sits in
// topological column (0 to 255) d*4+3-x for d < 32 (left half, mirrored) and d*4+x for d >= 32,
// with x = a[1:0]. Bit 31 and bit 32 of a word with x = 0 face each other across the seam.
//
// Faults (one a model, set with the tasks below or with inject, cleared with clear_fault):
//   stuck_at(row, column, value)         the cell holds value from the injection on, whatever
//                                        is written
//   transition(row, column, rising)      a write that would take the cell from 0 to 1
//                                        (rising = 1), or from 1 to 0, leaves it unchanged
//   coupling(idempotent, aggressor row, aggressor column, rising, victim row, victim column,
//            value)
//                                        a write that takes the aggressor from 0 to 1 (rising = 1)
//                                        or from 1 to 0 inverts the victim (idempotent = 0) or sets
//                                        it to value (idempotent = 1). The victim changes after
//                                        every cell of the operation has been written, so a victim
//                                        in the aggressor's own word loses the value just written.
//   decoder_alias(from, to)              address from reaches word to, in place of its own word
//   decoder_open(address)                address reaches no word: writes are lost, reads give 0
// Faults act on both ports. Every fault acts on the cells and addresses named, with no
// check that a coupled pair are neighbours.

package mbist_sram_faults;

  typedef enum {
    NO_FAULT, STUCK_AT, TRANSITION, INVERSION, IDEMPOTENT, DECODER_ALIAS, DECODER_OPEN
  } fault_kind_t;

  typedef struct {
    fault_kind_t kind;
    int          victim_row;
    int          victim_column;
    int          aggressor_row;
    int          aggressor_column;
    bit          rising;
    bit          value;
    logic [10:0] from;
    logic [10:0] to;
  } fault_t;

  function automatic int row_of(logic [10:0] address);
    return 511 - int'(address[10:2]);
  endfunction

  function automatic int column_of(logic [10:0] address, int bit_index);
    int x = int'(address[1:0]);
    return bit_index < 32 ? bit_index * 4 + 3 - x : bit_index * 4 + x;
  endfunction

endpackage

module mbist_sram_model
  import mbist_sram_faults::*;
(
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [10:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic [63:0] A_BM,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [10:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam int ROWS    = 512;
  localparam int COLUMNS = 256;

  logic [COLUMNS-1:0] cells [ROWS];
  fault_t             fault;

  // enable rule state
  logic        last_select;
  bit          last_write;
  bit          last_read;
  logic [10:0] last_address;
  logic [63:0] last_mask;

  initial begin
    fault.kind = NO_FAULT;
    last_select = 1'b0;
    last_write = 0;
    last_read = 0;
    for (int row = 0; row < ROWS; row++) begin
      for (int part = 0; part < COLUMNS / 32; part++) begin
        cells[row][part*32 +: 32] = $urandom;
      end
    end
  end

  // FAULT SETTING
  task automatic clear_fault();
    fault.kind = NO_FAULT;
  endtask

  task automatic stuck_at(int row, int column, bit value);
    clear_fault();
    fault.victim_row = row;
    fault.victim_column = column;
    fault.value = value;
    fault.kind = STUCK_AT;
    cells[row][column] = value;
  endtask

  task automatic transition(int row, int column, bit rising);
    clear_fault();
    fault.victim_row = row;
    fault.victim_column = column;
    fault.rising = rising;
    fault.kind = TRANSITION;
  endtask

  task automatic coupling(bit idempotent, int aggressor_row, int aggressor_column, bit rising,
                          int victim_row, int victim_column, bit value);
    clear_fault();
    fault.aggressor_row = aggressor_row;
    fault.aggressor_column = aggressor_column;
    fault.rising = rising;
    fault.victim_row = victim_row;
    fault.victim_column = victim_column;
    fault.value = value;
    fault.kind = idempotent ? IDEMPOTENT : INVERSION;
  endtask

  task automatic decoder_alias(logic [10:0] from, logic [10:0] to);
    clear_fault();
    fault.from = from;
    fault.to = to;
    fault.kind = DECODER_ALIAS;
  endtask

  task automatic decoder_open(logic [10:0] address);
    clear_fault();
    fault.from = address;
    fault.kind = DECODER_OPEN;
  endtask

  task automatic inject(fault_t setting);
    case (setting.kind)
      NO_FAULT:      clear_fault();
      STUCK_AT:      stuck_at(setting.victim_row, setting.victim_column, setting.value);
      TRANSITION:    transition(setting.victim_row, setting.victim_column, setting.rising);
      INVERSION,
      IDEMPOTENT:    coupling(setting.kind == IDEMPOTENT, setting.aggressor_row,
                              setting.aggressor_column, setting.rising, setting.victim_row,
                              setting.victim_column, setting.value);
      DECODER_ALIAS: decoder_alias(setting.from, setting.to);
      DECODER_OPEN:  decoder_open(setting.from);
      default:       clear_fault();
    endcase
  endtask

  // ARRAY VIEWS FOR THE BENCH
  // A word as stored in its own cells, past the decoder.
  function automatic logic [63:0] peek(logic [10:0] address);
    logic [63:0] word;
    for (int d = 0; d < 64; d++) begin
      word[d] = cells[row_of(address)][column_of(address, d)];
    end
    return word;
  endfunction

  // Every vertical and horizontal pair of cells differs.
  function automatic bit checkerboard();
    for (int row = 0; row < ROWS; row++) begin
      if ($isunknown(cells[row])) return 0;
      if (((cells[row] ^ (cells[row] >> 1)) & {1'b0, {(COLUMNS-1){1'b1}}}) !== {1'b0, {(COLUMNS-1){1'b1}}}) return 0;
      if (row > 0 && (cells[row] ^ cells[row-1]) !== {COLUMNS{1'b1}}) return 0;
    end
    return 1;
  endfunction

  function automatic bit all_zero();
    for (int row = 0; row < ROWS; row++) begin
      if (cells[row] !== '0) return 0;
    end
    return 1;
  endfunction

  // ACCESS
  function automatic bit reaches_no_word(logic [10:0] address);
    return fault.kind == DECODER_OPEN && address == fault.from;
  endfunction

  function automatic logic [10:0] decoded(logic [10:0] address);
    return (fault.kind == DECODER_ALIAS && address == fault.from) ? fault.to : address;
  endfunction

  function automatic logic [63:0] read_word(logic [10:0] address);
    if (reaches_no_word(address)) return '0;
    return peek(decoded(address));
  endfunction

  task automatic write_word(logic [10:0] address, logic [63:0] data, logic [63:0] mask);
    int  row;
    int  column;
    logic old_value;
    logic new_value;
    bit  aggressor_moved = 0;

    if (reaches_no_word(address)) return;
    address = decoded(address);
    row = row_of(address);
    for (int d = 0; d < 64; d++) begin
      column = column_of(address, d);
      old_value = cells[row][column];
      case (mask[d])
        1'b1:    new_value = data[d];
        1'b0:    new_value = old_value;
        default: new_value = 1'bx;
      endcase
      if (fault.kind == TRANSITION && row == fault.victim_row && column == fault.victim_column) begin
        if (fault.rising && old_value === 1'b0 && new_value === 1'b1) new_value = 1'b0;
        if (!fault.rising && old_value === 1'b1 && new_value === 1'b0) new_value = 1'b1;
      end
      cells[row][column] = new_value;
      if (row == fault.aggressor_row && column == fault.aggressor_column &&
          old_value !== new_value && new_value === fault.rising) begin
        aggressor_moved = 1;
      end
    end

    case (fault.kind)
      STUCK_AT:
        cells[fault.victim_row][fault.victim_column] = fault.value;
      INVERSION:
        if (aggressor_moved) begin
          cells[fault.victim_row][fault.victim_column] = ~cells[fault.victim_row][fault.victim_column];
        end
      IDEMPOTENT:
        if (aggressor_moved) cells[fault.victim_row][fault.victim_column] = fault.value;
      default: ;
    endcase
  endtask

  task automatic spoil(logic [10:0] address, logic [63:0] mask);
    if ($isunknown(address)) begin
      for (int row = 0; row < ROWS; row++) cells[row] = 'x;
    end else begin
      write_word(address, 'x, mask);
    end
  endtask

  always @(posedge A_CLK or posedge A_BIST_CLK) begin
    logic        select;
    logic        enable;
    logic        write;
    logic        read;
    logic [10:0] address;
    logic [63:0] data;
    logic [63:0] mask;
    bit          next_to_change;

    select  = A_BIST_EN;
    enable  = select ? A_BIST_MEN : A_MEN;
    write   = select ? A_BIST_WEN : A_WEN;
    read    = select ? A_BIST_REN : A_REN;
    address = select ? A_BIST_ADDR : A_ADDR;
    data    = select ? A_BIST_DIN : A_DIN;
    mask    = select ? A_BIST_BM : A_BM;

    // the operation before a change of A_BIST_EN is spoiled once the change is seen
    next_to_change = select !== last_select;
    if (next_to_change) begin
      if (last_write) spoil(last_address, last_mask);
      if (last_read) A_DOUT <= 'x;
    end

    if ($isunknown(select) || $isunknown({enable, write, read}) && enable !== 1'b0) begin
      if (enable !== 1'b0 && write !== 1'b0) spoil(address, '1);
      A_DOUT <= 'x;
      last_write = 0;
      last_read = 0;
    end else if (enable && (write || read)) begin
      if ($isunknown(address) || next_to_change) begin
        if (write) spoil(address, mask);
        A_DOUT <= 'x;
      end else begin
        if (write) write_word(address, data, mask);
        if (read) A_DOUT <= read_word(address);
      end
      last_write = write;
      last_read = read;
    end else begin
      last_write = 0;
      last_read = 0;
    end
    last_select = select;
    last_address = address;
    last_mask = mask;
  end

endmodule
