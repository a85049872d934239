// Partition lemmas for the induction, on `PART. Each is proved together with the claim.

  // Beats in flight: a beat sampled at step t is in the input register at
  // t+1, the prefix stage at t+2 and the pack stage at t+3, and moves the
  // counts at t+4.
  always_comb if (settled) begin
    if (since >= 4'd2) begin
      assert (!(`PART.beat_valid && `PART.reset_n));
    end
    if (since >= 4'd3) begin
      assert (!`PART.count_valid);
    end
    if (since >= 4'd4) begin
      assert (!`PART.packed_valid);
    end
  end

  // The internal grant is the sampled dr_grant, and a drain belongs to the
  // monitor's drain until dr_last.
  always_comb if (settled) begin
    if (`PART.grant && `PART.reset_n) begin
      assert (busy && since >= 4'd8);
    end
    if (`PART.reset_n && (`PART.u_drain.row_valid || `PART.u_drain.empty || `PART.u_drain.read_valid ||
                        `PART.u_drain.read_last || `PART.u_drain.data_valid || `PART.u_drain.data_last)) begin
      assert (busy);
    end
    if (`PART.reset_n && busy) begin
      assert (!`PART.beat_valid && !`PART.count_valid && !`PART.packed_valid);
    end
  end

  // One drain at a time, in pipeline order
  always_comb if (settled) begin
    if (`PART.u_drain.row_valid) begin
      assert (!`PART.u_drain.empty && !`PART.u_drain.read_last && !`PART.u_drain.data_last && !`PART.u_drain.dr_last);
    end
    if (`PART.u_drain.read_last) begin
      assert (!`PART.u_drain.data_last && !`PART.u_drain.dr_last && !`PART.u_drain.empty);
    end
    if (`PART.u_drain.data_last) begin
      assert (!`PART.u_drain.dr_last && !`PART.u_drain.empty);
    end
    if (`PART.u_drain.empty) begin
      assert (!`PART.u_drain.dr_last);
    end
  end

  // While rows are walked, the held figures match the live counts
  always_comb if (settled) begin
    if (`PART.u_drain.row_valid) begin
      assert (`PART.u_drain.last_word_block ==
              `PART.word_fill[0][7:4] - {3'd0, `PART.word_fill[0][3:0] == 4'd0});
      assert (`PART.u_drain.last_prim_block ==
              4'(`PART.prim_fill[8:4] - {4'd0, `PART.prim_fill[3:0] == 4'd0}));
    end
  end

  // The drain hold of rtl/mop_drain.sv (a_fill_holds), which the prover
  // cannot read in its concurrent form: the counts hold while rows are walked.
  logic [ATTR_WORDS-1:0][7:0] past_word_fill;
  logic [8:0]                 past_prim_fill;

  always_ff @(posedge clk) begin
    past_word_fill <= `PART.word_fill;
    past_prim_fill <= `PART.prim_fill;
  end

  always_comb if (settled) begin
    if (`PART.reset_n && `PART.u_drain.row_valid) begin
      assert (`PART.word_fill == past_word_fill && `PART.prim_fill == past_prim_fill);
    end
  end
