// Partition against a drain mutant, under the partition's input contract.
// The mutant drain (mop_drain_mutant, from a patch of rtl/mop_drain.sv) sits
// beside the partition's own u_drain and takes exactly the same inputs. Every
// output of the two drains must agree, so the rest of a mutated partition would
// see the same drain outputs and hold the same state: the mutant then changes
// no port of the partition. MUTATED names the one register that the mutant
// loads differently; it is only required to agree while a drain walks rows.
module drain_mutant_proof
  import mop_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         lw_valid,
  input logic         lw_prim,
  input logic [3:0]   lw_word,
  input logic [15:0]  lw_mask,
  input logic [511:0] lw_data,
  input logic         dr_grant,
  input logic [9:0]   dr_vbase,
  input logic         bist_start,
  input logic         test_mode,
  input logic         scan_en,
  input logic [47:0]  scan_in
);

  logic                dr_valid;
  logic                dr_last;
  logic [ROW_BITS-1:0] dr_data;
  logic                bist_busy;
  logic                bist_done;
  logic [3:0]          bist_fail;
  logic [31:0]         bist_sig;
  logic                err;
  logic [47:0]         scan_out;

  mop_part dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lw_valid   (lw_valid),
    .lw_prim    (lw_prim),
    .lw_word    (lw_word),
    .lw_mask    (lw_mask),
    .lw_data    (lw_data),
    .dr_grant   (dr_grant),
    .dr_vbase   (dr_vbase),
    .dr_valid   (dr_valid),
    .dr_last    (dr_last),
    .dr_data    (dr_data),
    .bist_start (bist_start),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .bist_sig   (bist_sig),
    .err        (err),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

`define PART dut
`define CONTRACT(condition) assume (condition)
`define SETTLE_AGE 4'd2
`include "drain_contract.svh"
`include "drain_compare.svh"

  // Interface specification, Reset: both resets are low at power-up for at
  // least 8 clk cycles. The partition's rst_n is the spine's registered copy
  // of the core reset (Partition mop_part, Ports). Later resets may have any
  // length here, which is more than the specification allows.
  always_comb begin
    if (age < 4'd8) begin
      assume (!rst_n);
    end
  end

  // A probe's trace reads more easily with no reset after power-up.
`ifdef PROBE
  always_comb begin
    if (age >= 4'd8) begin
      assume (rst_n);
    end
  end
`endif

`ifndef PROBE
`include "drain_lemmas.svh"
`endif

endmodule
