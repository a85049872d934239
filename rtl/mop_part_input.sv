// Partition input register: every input port lands in a flip-flop first. The
// beat's payload (primitive flag, word, mask and data) is read only by the
// prefix stage, whose register loads on a valid beat alone, so its input
// register loads only when lw_valid is high, through a clock gate.
module mop_part_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lw_valid,
  input  logic         lw_prim,
  input  logic [3:0]   lw_word,
  input  logic [15:0]  lw_mask,
  input  logic [511:0] lw_data,
  input  logic         dr_grant,
  input  logic [9:0]   dr_vbase,
  input  logic         bist_start,
  output logic         reset_n,
  output logic         beat_valid,
  output logic         beat_prim,
  output logic [3:0]   beat_word,
  output logic [15:0]  beat_mask,
  output logic [511:0] beat_data,
  output logic         grant,
  output logic [9:0]   vbase,
  output logic         start
);

  logic beat_clk;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    beat_valid <= lw_valid;
    grant <= dr_grant;
    vbase <= dr_vbase;
    start <= bist_start;
  end

  mop_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (lw_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_prim <= lw_prim;
    beat_word <= lw_word;
    beat_mask <= lw_mask;
    beat_data <= lw_data;
  end

endmodule
