// Merge in flight and the write data built from a queue head and the read register.
module merge_unit
  import dsib_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // MERGE IN FLIGHT
  input  logic              start,
  input  logic              start_link_b,
  output logic              busy,
  output logic              due,
  output logic              link_b,

  // WRITE DATA
  input  logic              data_link_b,
  input  logic [LANES-1:0]  head_lanes,
  input  logic [DATA_W-1:0] a_head_data,
  input  logic [DATA_W-1:0] b_head_data,
  input  logic [DATA_W-1:0] read_data,
  output logic [DATA_W-1:0] write_data
);

  localparam int LANE_W = DATA_W / LANES;

  // STAGE
  // The read register holds the merge read's word two cycles after the
  // grant, so the write-back is due then, and it is either granted or
  // cancelled in that cycle.
  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    READING = 2'd1,
    DUE     = 2'd2
  } stage_t;

  stage_t stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage  <= IDLE;
      link_b <= 1'b0;
    end else begin
      case (stage)
        IDLE: begin
          if (start) begin
            stage  <= READING;
            link_b <= start_link_b;
          end
        end
        READING: begin
          stage <= DUE;
        end
        default: begin
          stage <= IDLE;
        end
      endcase
    end
  end

  assign busy = (stage != IDLE);
  assign due  = (stage == DUE);

  // LANE MERGE
  logic [DATA_W-1:0] head_data;

  assign head_data = data_link_b ? b_head_data : a_head_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign write_data[lane*LANE_W +: LANE_W] = head_lanes[lane] ? head_data[lane*LANE_W +: LANE_W]
                                                                : read_data[lane*LANE_W +: LANE_W];
  end

endmodule
