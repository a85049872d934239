// Lemmas for the induction. Each is proved together with the claim.

`include "part_lemmas.svh"

  // Both drains hold the same state, the mutated register while rows are walked
  always_comb if (settled) begin
    assert (mutant.row_valid == `PART.u_drain.row_valid);
    assert (mutant.row_half == `PART.u_drain.row_half);
    assert (mutant.empty == `PART.u_drain.empty);
    assert (mutant.vertices == `PART.u_drain.vertices);
    assert (mutant.base == `PART.u_drain.base);
    assert (mutant.has_prims == `PART.u_drain.has_prims);
`ifdef MUTATED_LAST_WORD_BLOCK
    if (`PART.u_drain.row_valid) begin
      assert (mutant.last_word_block == `PART.u_drain.last_word_block);
    end
`else
    assert (mutant.last_word_block == `PART.u_drain.last_word_block);
`endif
`ifdef MUTATED_LAST_PRIM_BLOCK
    if (`PART.u_drain.row_valid) begin
      assert (mutant.last_prim_block == `PART.u_drain.last_prim_block);
    end
`else
    assert (mutant.last_prim_block == `PART.u_drain.last_prim_block);
`endif
    assert (mutant.row_stream == `PART.u_drain.row_stream);
    assert (mutant.row_block == `PART.u_drain.row_block);
    assert (mutant.read_valid == `PART.u_drain.read_valid);
    assert (mutant.read_last == `PART.u_drain.read_last);
    assert (mutant.read_partial == `PART.u_drain.read_partial);
    assert (mutant.read_prim == `PART.u_drain.read_prim);
    assert (mutant.read_half == `PART.u_drain.read_half);
    assert (mutant.read_lanes == `PART.u_drain.read_lanes);
    assert (mutant.data_valid == `PART.u_drain.data_valid);
    assert (mutant.data_last == `PART.u_drain.data_last);
    assert (mutant.data_prim == `PART.u_drain.data_prim);
    assert (mutant.data_half == `PART.u_drain.data_half);
    assert (mutant.data_lanes == `PART.u_drain.data_lanes);
  end
