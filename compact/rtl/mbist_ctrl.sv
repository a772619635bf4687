// Memory self-test sequencer: March C- over every word of the ten banks at once.
module mbist_ctrl
  import dsib_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // REGISTER FILE
  input  logic                 start,           // one axi_clk cycle long
  input  logic [NUM_BANKS-1:0] flip,
  output logic                 busy,
  output logic                 done,

  // CORE
  input  logic                 quiet,           // no word on its way to a macro
  output logic                 hold,            // links held, scan-out stopped, until done

  // BROADCAST TO THE BANKS
  output logic                 bc_run,
  output logic                 bc_take,
  output logic                 bc_bist_en,
  output logic                 bc_men,
  output logic                 bc_wen,
  output logic                 bc_ren,
  output logic [ADDR_W-1:0]    bc_addr,
  output logic                 bc_lo,
  output logic                 bc_hi,
  output logic [NUM_BANKS-1:0] bc_flip
);

  localparam int QUIET_CYCLES = 16;
  localparam int GAP_CYCLES   = 2;              // no access either side of an A_BIST_EN change
  localparam int TAIL_CYCLES  = 4;              // the banks' last compares and counts

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    DRAIN   = 3'd1,
    TAKE    = 3'd2,
    ENABLE  = 3'd3,
    MARCH   = 3'd4,
    DISABLE = 3'd5,
    RELEASE = 3'd6,
    TAIL    = 3'd7
  } state_t;

  // START EDGE
  logic start_seen;
  logic start_edge;

  always_ff @(posedge clk) begin
    start_seen <= start;
  end

  assign start_edge = start && !start_seen;

  // GATED CLOCK
  state_t state;
  logic   run_clk;

  clock_gate u_run_gate (
    .clk        (clk),
    .enable     (state != IDLE || bc_run || start_edge || !rst_n),
    .test_enable(scan_en),
    .gclk       (run_clk)
  );

  // MARCH POSITION
  // Element 0 writes, 1 to 4 read then write each word, 5 reads. Pass 0 runs
  // on the checkerboard, pass 1 on solid data.
  logic              pass;
  logic [2:0]        element;
  logic              phase;                     // the write of a read-then-write
  logic [ADDR_W-1:0] count;
  logic [4:0]        wait_count;

  logic              pair_element;
  logic              down;
  logic              op_read;
  logic              op_data;
  logic [ADDR_W-1:0] op_addr;
  logic              op_last_word;
  logic              op_last;
  logic              board;

  assign pair_element = element != 3'd0 && element != 3'd5;
  assign down         = element == 3'd3 || element == 3'd4;
  assign op_read      = element == 3'd5 || (pair_element && !phase);
  assign op_addr      = down ? ~count : count;
  assign op_last_word = count == '1 && (!pair_element || phase);
  assign op_last      = op_last_word && element == 3'd5 && pass;

  always_comb begin
    case (element)
      3'd1, 3'd3: op_data = phase;
      3'd2, 3'd4: op_data = !phase;
      default:    op_data = 1'b0;
    endcase
  end

  // physical row and column parity, the left half mirrored
  assign board = !pass && (op_addr[2] ^ op_addr[0]);

  // SEQUENCE
  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      busy       <= 1'b0;
      done       <= 1'b0;
      hold       <= 1'b0;
      bc_flip    <= '0;
      pass       <= 1'b0;
      element    <= '0;
      phase      <= 1'b0;
      count      <= '0;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_edge) begin
            state      <= DRAIN;
            busy       <= 1'b1;
            done       <= 1'b0;
            hold       <= 1'b1;
            bc_flip    <= flip;
            wait_count <= '0;
          end
        end
        DRAIN: begin
          if (!quiet) begin
            wait_count <= '0;
          end else if (wait_count == 5'(QUIET_CYCLES - 1)) begin
            state      <= TAKE;
            wait_count <= '0;
          end else begin
            wait_count <= wait_count + 1'b1;
          end
        end
        TAKE, DISABLE, RELEASE: begin
          if (wait_count == 5'(GAP_CYCLES - 1)) begin
            state      <= state == TAKE ? ENABLE : (state == DISABLE ? RELEASE : TAIL);
            wait_count <= '0;
          end else begin
            wait_count <= wait_count + 1'b1;
          end
        end
        ENABLE: begin
          if (wait_count == 5'(GAP_CYCLES - 1)) begin
            state      <= MARCH;
            wait_count <= '0;
          end else begin
            wait_count <= wait_count + 1'b1;
          end
        end
        MARCH: begin
          if (op_last) begin
            state   <= DISABLE;
            pass    <= 1'b0;
            element <= '0;
            phase   <= 1'b0;
            count   <= '0;
          end else begin
            phase <= pair_element && !phase;
            if (!pair_element || phase) begin
              count <= count + 1'b1;
            end
            if (op_last_word) begin
              element <= element == 3'd5 ? 3'd0 : element + 1'b1;
              pass    <= pass || element == 3'd5;
            end
          end
        end
        default: begin
          if (wait_count == 5'(TAIL_CYCLES - 1)) begin
            state      <= IDLE;
            busy       <= 1'b0;
            done       <= 1'b1;
            hold       <= 1'b0;
            bc_flip    <= '0;
            wait_count <= '0;
          end else begin
            wait_count <= wait_count + 1'b1;
          end
        end
      endcase
    end
  end

  // BROADCAST REGISTERS
  logic marching;

  assign marching = state == MARCH;

  always_ff @(posedge run_clk) begin
    if (!rst_n) begin
      bc_run     <= 1'b0;
      bc_take    <= 1'b0;
      bc_bist_en <= 1'b0;
      bc_men     <= 1'b0;
      bc_wen     <= 1'b0;
      bc_ren     <= 1'b0;
      bc_addr    <= '0;
      bc_lo      <= 1'b0;
      bc_hi      <= 1'b0;
    end else begin
      // bc_run falls with DONE, so a start at the next edge rises again and clears the banks
      bc_run     <= (state != IDLE && !(state == TAIL && wait_count == 5'(TAIL_CYCLES - 1))) || start_edge;
      bc_take    <= state == TAKE || state == ENABLE || state == MARCH || state == DISABLE || state == RELEASE;
      bc_bist_en <= state == ENABLE || state == MARCH || state == DISABLE;
      bc_men     <= marching;
      bc_wen     <= marching && !op_read;
      bc_ren     <= marching && op_read;
      bc_addr    <= marching ? op_addr : '0;
      bc_lo      <= marching && (op_data ^ board);
      bc_hi      <= marching && (op_data ^ board ^ !pass);
    end
  end

endmodule
