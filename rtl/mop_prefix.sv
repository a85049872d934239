// Prefix count: the empty lanes below each lane, and the lane count of the beat
module mop_prefix
  import mop_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic                  in_prim,
  input  logic [3:0]            in_word,
  input  logic [LANES-1:0]      in_mask,
  input  logic [ROW_BITS-1:0]   in_data,
  output logic                  out_valid,
  output logic [3:0]            out_stream,
  output logic [LANES-1:0]      out_mask,
  output logic [LANES-1:0][3:0] out_gap,
  output logic [4:0]            out_count,
  output logic [ROW_BITS-1:0]   out_data
);

  logic                  stage_clk;
  logic                  dropped;
  logic [LANES-1:0]      mask;
  logic [LANES-1:0][3:0] gap;
  logic [4:0]            count;

  // A vertex beat of word 15 has no row to go to, so its lanes are dropped
  assign dropped = !in_prim && (in_word == 4'd15);
  assign mask = dropped ? '0 : in_mask;

  // Empty lanes below each lane
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      gap[i] = '0;
      for (int j = 0; j < i; j++) begin
        gap[i] = gap[i] + {3'd0, !mask[j]};
      end
    end
  end

  // Lanes of the beat
  always_comb begin
    count = '0;
    for (int i = 0; i < LANES; i++) begin
      count = count + {4'd0, mask[i]};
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
    out_stream <= in_prim ? 4'd15 : in_word;
    out_mask <= mask;
    out_gap <= gap;
    out_count <= count;
    out_data <= in_data;
  end

endmodule
