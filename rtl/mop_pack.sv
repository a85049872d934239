// Pack network: every valid lane moves down by its count of empty lanes below, so the
// valid lanes land on lanes 0 to count-1 in their order. Stage t moves a lane by 2^t
// lanes when bit t of its count is set. Taking the low bit first means two lanes never
// meet on one position, so each stage is a plain 2:1 select per lane.
module mop_pack
  import mop_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [3:0]            in_stream,
  input  logic [LANES-1:0]      in_mask,
  input  logic [LANES-1:0][3:0] in_gap,
  input  logic [4:0]            in_count,
  input  logic [ROW_BITS-1:0]   in_data,
  output logic                  out_valid,
  output logic [3:0]            out_stream,
  output logic [4:0]            out_count,
  output logic [ROW_BITS-1:0]   out_data
);

  localparam int STAGES = 4;

  logic                                       stage_clk;
  logic [STAGES:0][LANES-1:0][LANE_BITS-1:0] lane;
  logic [STAGES-1:0][LANES-1:0]              live;
  logic [STAGES-1:0][LANES-1:0][3:0]         gap;

  // Compaction stages
  assign lane[0] = in_data;
  assign live[0] = in_mask;
  assign gap[0] = in_gap;

  for (genvar t = 0; t < STAGES; t++) begin : g_stage
    logic [LANES-1:0][LANE_BITS-1:0] above_lane;
    logic [LANES-1:0]                above_live;
    logic [LANES-1:0][3:0]           above_gap;
    logic [LANES-1:0]                move;

    // Lane j looks at lane j + 2^t
    assign above_lane = lane[t] >> ((2 ** t) * LANE_BITS);
    assign above_live = live[t] >> (2 ** t);
    assign above_gap = gap[t] >> ((2 ** t) * 4);

    for (genvar j = 0; j < LANES; j++) begin : g_lane
      assign move[j] = above_live[j] && above_gap[j][t];
      assign lane[t+1][j] = move[j] ? above_lane[j] : lane[t][j];

      // The last stage moves data only
      if (t < STAGES - 1) begin : g_next
        assign live[t+1][j] = move[j] || (live[t][j] && !gap[t][j][t]);
        assign gap[t+1][j] = move[j] ? above_gap[j] : gap[t][j];
      end
    end
  end

  // Stage register
  mop_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_stream <= in_stream;
    out_count <= in_count;
    out_data <= lane[STAGES];
  end

endmodule
