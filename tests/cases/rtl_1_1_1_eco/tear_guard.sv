// Tear guard compare of the two queue heads' rows against the scan row.
module tear_guard
  import dsib_pkg::*;
(
  input  logic             scan_active,
  input  logic [ROW_W-1:0] scan_row,
  input  logic [1:0]       guard,
  input  logic [ROW_W-1:0] a_row,
  input  logic [ROW_W-1:0] b_row,
  output logic             a_write_hold,
  output logic             a_read_hold,
  output logic             b_write_hold,
  output logic             b_read_hold
);

  // DISTANCE AHEAD OF THE SCAN
  // A row behind the scan borrows, so the guard never wraps from row 239 to
  // row 0.
  logic [ROW_W:0] a_ahead;
  logic [ROW_W:0] b_ahead;

  assign a_ahead = {1'b0, a_row} - {1'b0, scan_row};
  assign b_ahead = {1'b0, b_row} - {1'b0, scan_row};

  // WRITES: ROWS S TO S + GUARD + 1
  assign a_write_hold = scan_active && (a_ahead <= (ROW_W + 1)'(guard) + (ROW_W + 1)'(1));
  assign b_write_hold = scan_active && (b_ahead <= (ROW_W + 1)'(guard) + (ROW_W + 1)'(1));

  // MERGE READS: ROWS S TO S + GUARD + 2
  assign a_read_hold = scan_active && (a_ahead <= (ROW_W + 1)'(guard) + (ROW_W + 1)'(2));
  assign b_read_hold = scan_active && (b_ahead <= (ROW_W + 1)'(guard) + (ROW_W + 1)'(2));

endmodule
