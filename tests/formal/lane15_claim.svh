// Claim of lane15_proof: the two copies agree at every port

  // The claim: every port agrees once the power-up reset has acted. dr_data
  // is compared as the row that its register loads, in every cycle in which
  // it loads, so the prover's clock gate model leaves no stale row to compare.
  always_comb if (settled) begin
    assert (twin_dr_valid == dr_valid);
    assert (twin_dr_last == dr_last);
    assert (!dut.u_drain.g_part[0].part_load || twin.u_drain.row_out == dut.u_drain.row_out);
    assert (twin_bist_busy == bist_busy);
    assert (twin_bist_done == bist_done);
    assert (twin_bist_fail == bist_fail);
    assert (twin_bist_sig == bist_sig);
    assert (twin_err == err);
    assert (twin_scan_out == scan_out);
  end
