// The partition's input contract, watched at the ports of `PART: assumed
// where the partition stands alone, proved where the spine drives it.

  // Contract monitor
  logic [3:0] age = 4'd0;
  logic [3:0] since = 4'd15;
  logic       draining = 1'b0;
  logic       busy;
  logic       settled;

  always_ff @(posedge clk) begin
    age <= (age == 4'd15) ? age : age + 4'd1;
    since <= (`PART.lw_valid && `PART.rst_n) ? 4'd1 : ((since == 4'd15) ? since : since + 4'd1);
    draining <= `PART.rst_n && (busy || `PART.dr_grant);
  end

  assign busy = draining && !`PART.dr_last;
  assign settled = (age >= `SETTLE_AGE);

  // Partition mop_part, Behaviour: after dr_last the partition is empty and
  // takes the next workgroup's beats, so no beat comes during a drain.
`ifndef DROP_NO_BEAT_IN_DRAIN
  always_comb if (settled) begin
    if (busy) begin
      `CONTRACT(!`PART.lw_valid);
    end
  end
`endif

  // Partition mop_part, Behaviour: dr_grant comes only after the workgroup's
  // last beat was sampled 7 or more edges earlier. Latency and rate:
  // workgroups of one slot never overlap on the drain. A grant while rst_n is
  // low is dropped (Partition mop_part, Reset) and is left free.
`ifndef DROP_GRANT_SPACING
  always_comb if (settled) begin
    if (`PART.dr_grant && `PART.rst_n) begin
      `CONTRACT(!`PART.lw_valid && since >= 4'd7);
    end
  end
`endif
  always_comb if (settled) begin
    if (`PART.dr_grant && `PART.rst_n) begin
      `CONTRACT(!busy);
    end
  end
