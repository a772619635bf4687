// Write queue of one link in one bank, oldest word at the head.
module write_queue
  import dsib_pkg::*;
#(
  parameter int DEPTH   = WRITE_QUEUE_DEPTH,
  parameter int UPPER_W = ADDR_W - 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // TAIL
  input  logic               push,
  input  logic [ROW_W-1:0]   push_row,
  input  logic [CWORD_W-1:0] push_cword,
  input  logic [UPPER_W-1:0] push_upper,
  input  logic [LANES-1:0]   push_mask,
  input  logic [DATA_W-1:0]  push_data,
  output logic               full,

  // HEAD
  input  logic               pop,
  output logic               head_valid,
  output logic [ROW_W-1:0]   head_row,
  output logic [CWORD_W-1:0] head_cword,
  output logic [UPPER_W-1:0] head_upper,
  output logic [LANES-1:0]   head_mask,
  output logic [DATA_W-1:0]  head_data
);

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   count_next;

  logic [ROW_W-1:0]     entry_row   [DEPTH];
  logic [CWORD_W-1:0]   entry_cword [DEPTH];
  logic [UPPER_W-1:0]   entry_upper [DEPTH];
  logic [LANES-1:0]     entry_mask  [DEPTH];
  logic [DATA_W-1:0]    entry_data  [DEPTH];
  logic [DEPTH-1:0]     entry_clk;

  // POINTERS AND FILL LEVEL
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end
    if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      full          <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      full  <= (count_next == COUNT_W'(DEPTH));
    end
  end

  // ENTRIES
  // Each entry runs on its own gated clock, so the data flops need neither a
  // load mux nor a reset. The gate also opens during reset to clear the other
  // fields, which reach the SRAM address and enables.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    clock_gate u_gate (
      .clk        (clk),
      .enable     ((push && write_pointer == POINTER_W'(index)) || !rst_n),
      .test_enable(scan_en),
      .gclk       (entry_clk[index])
    );

    logic [ROW_W-1:0]   row;
    logic [CWORD_W-1:0] cword;
    logic [UPPER_W-1:0] upper;
    logic [LANES-1:0]   mask;
    logic [DATA_W-1:0]  data;

    always_ff @(posedge entry_clk[index]) begin
      if (!rst_n) begin
        row   <= '0;
        cword <= '0;
        upper <= '0;
        mask  <= '0;
      end else begin
        row   <= push_row;
        cword <= push_cword;
        upper <= push_upper;
        mask  <= push_mask;
      end
    end

    always_ff @(posedge entry_clk[index]) begin
      data <= push_data;
    end

    assign entry_row[index]   = row;
    assign entry_cword[index] = cword;
    assign entry_upper[index] = upper;
    assign entry_mask[index]  = mask;
    assign entry_data[index]  = data;
  end

  // HEAD
  assign head_valid = (count != '0);
  assign head_row   = entry_row[read_pointer];
  assign head_cword = entry_cword[read_pointer];
  assign head_upper = entry_upper[read_pointer];
  assign head_mask  = entry_mask[read_pointer];
  assign head_data  = entry_data[read_pointer];

endmodule
