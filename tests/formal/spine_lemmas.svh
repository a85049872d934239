// Lemmas on the spine's side of u_part2's input contract, for the induction.
// The end-of-workgroup beat closes the slot (open, lw_ready), is counted as
// pending, and ages for six edges before the slot may be granted. The slot
// opens again only after the partition's dr_last.

  always_comb if (settled) begin
    if (dut.u_input.pending[2] || dut.u_input.eow_ready[2]) begin
      assert (!dut.u_input.open[2] && !dut.u_input.lw_ready[2] && !`PART.lw_valid);
      assert (!busy);
    end
    if (dut.u_input.pending[2] && !dut.u_input.eow_ready[2]) begin
      assert (since >= {1'b0, dut.u_input.age[2]} + 4'd1);
    end
    if (dut.u_input.eow_ready[2]) begin
      assert (since >= 4'd7);
    end
    if (busy) begin
      assert (!dut.u_input.open[2] && !dut.u_input.lw_ready[2]);
      assert (!dut.u_input.pending[2] && !dut.u_input.eow_ready[2] && !dut.u_alloc.drained[2]);
    end
  end
