// Lemmas for the induction of lane15_proof. Each is proved together with the claim.

  // The paths by which lane 15 of a partial row could leave: a row written to
  // staging, a drained row and a BIST read. A fill never meets a drain, a
  // captured partial row keeps at most 15 lanes, and no BIST read takes it.
  always_comb if (settled) begin
    if (dut.u_staging.fill_write) begin
      assert (dut.row[ROW_BITS-1 -: LANE_BITS] == dut.turned_data[ROW_BITS-1 -: LANE_BITS]);
    end
    if (dut.capture_partial) begin
      assert (dut.u_drain.read_lanes <= 5'd15);
      assert (!dut.u_staging.bist_read);
    end
  end

  // Same state in both copies, but for lane 15 of the row registers
`define SAME(name) assert (twin.name == dut.name);
`define LOW_LANES(name) assert (twin.name[ROW_BITS-LANE_BITS-1:0] == dut.name[ROW_BITS-LANE_BITS-1:0]);
  always_comb if (settled) begin
`include "lane15_state.svh"
  end
`undef SAME
`undef LOW_LANES

  // Where lane 15 may differ
  always_comb if (settled) begin
    if (twin.u_staging.wdata[ROW_BITS-1 -: LANE_BITS] != dut.u_staging.wdata[ROW_BITS-1 -: LANE_BITS]) begin
      assert (!dut.u_staging.we);
    end
    if (twin.u_staging.rdata[ROW_BITS-1 -: LANE_BITS] != dut.u_staging.rdata[ROW_BITS-1 -: LANE_BITS]) begin
      assert (dut.u_drain.data_lanes <= 5'd15 && !dut.u_bist.read2);
    end
    if (dut.u_bist.check) begin
      assert (twin.u_bist.check_fold == dut.u_bist.check_fold);
      assert (twin.u_bist.check_miss == dut.u_bist.check_miss);
    end
  end

  // The capture takes a BIST read exactly when the engine's read pipeline
  // holds one, and the engine reads only while it runs
  always_comb if (settled) begin
    assert (dut.u_staging.bist_read == dut.u_bist.read1);
    if (dut.u_bist.mem_ce) begin
      assert (dut.u_bist.busy);
    end
  end

  // BIST and drains apart
  always_comb if (settled) begin
    if (dut.reset_n && (dut.u_bist.busy || dut.start)) begin
      assert (!busy);
    end
    if (dut.reset_n && dut.u_bist.busy) begin
      assert (!dut.u_drain.row_valid && !dut.u_drain.read_valid && !dut.u_drain.data_valid);
    end
  end
