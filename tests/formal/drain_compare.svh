// The mutant drain beside `PART.u_drain, on the same inputs, and the claim.

  // Mutant drain on the same inputs
  logic                m_park;
  logic [3:0]          m_stream;
  logic                m_read;
  logic [7:0]          m_read_addr;
  logic                m_capture_row;
  logic                m_capture_partial;
  logic                m_clear;
  logic                m_dr_valid;
  logic                m_dr_last;
  logic [ROW_BITS-1:0] m_dr_data;
  logic                m_err;

  mop_drain_mutant mutant (
    .clk             (clk),
    .rst_n           (`PART.u_drain.rst_n),
    .scan_en         (`PART.u_drain.scan_en),
    .grant           (`PART.u_drain.grant),
    .vbase           (`PART.u_drain.vbase),
    .word_fill       (`PART.u_drain.word_fill),
    .prim_fill       (`PART.u_drain.prim_fill),
    .addr            (`PART.u_drain.addr),
    .rdata           (`PART.u_drain.rdata),
    .park            (m_park),
    .stream          (m_stream),
    .read            (m_read),
    .read_addr       (m_read_addr),
    .capture_row     (m_capture_row),
    .capture_partial (m_capture_partial),
    .clear           (m_clear),
    .dr_valid        (m_dr_valid),
    .dr_last         (m_dr_last),
    .dr_data         (m_dr_data),
    .err             (m_err)
  );

  // Same state once the power-up reset has acted on the drain.
  // Before that both drains run from unknown state, and what a register that
  // no reset clears holds afterwards is as unknown in one as in the other.
  always_comb begin
    if (age == `SETTLE_AGE) begin
      assume (mutant.row_valid == `PART.u_drain.row_valid);
      assume (mutant.row_half == `PART.u_drain.row_half);
      assume (mutant.empty == `PART.u_drain.empty);
      assume (mutant.vertices == `PART.u_drain.vertices);
      assume (mutant.base == `PART.u_drain.base);
      assume (mutant.has_prims == `PART.u_drain.has_prims);
      assume (mutant.last_word_block == `PART.u_drain.last_word_block);
      assume (mutant.last_prim_block == `PART.u_drain.last_prim_block);
      assume (mutant.row_stream == `PART.u_drain.row_stream);
      assume (mutant.row_block == `PART.u_drain.row_block);
      assume (mutant.read_valid == `PART.u_drain.read_valid);
      assume (mutant.read_last == `PART.u_drain.read_last);
      assume (mutant.read_partial == `PART.u_drain.read_partial);
      assume (mutant.read_prim == `PART.u_drain.read_prim);
      assume (mutant.read_half == `PART.u_drain.read_half);
      assume (mutant.read_lanes == `PART.u_drain.read_lanes);
      assume (mutant.data_valid == `PART.u_drain.data_valid);
      assume (mutant.data_last == `PART.u_drain.data_last);
      assume (mutant.data_prim == `PART.u_drain.data_prim);
      assume (mutant.data_half == `PART.u_drain.data_half);
      assume (mutant.data_lanes == `PART.u_drain.data_lanes);
      assume (mutant.dr_valid == `PART.u_drain.dr_valid);
      assume (mutant.dr_last == `PART.u_drain.dr_last);
      assume (mutant.err == `PART.u_drain.err);
      assume (mutant.g_part[0].part == `PART.u_drain.g_part[0].part);
    end
  end

  // The claim: every drain output agrees once the power-up reset has acted.
  // The staging macros take read_addr only with read (mop_staging loads its
  // address on fill_write or drain_read).
  always_comb if (settled) begin
    assert (m_park == `PART.u_drain.park);
    assert (m_stream == `PART.u_drain.stream);
    assert (m_read == `PART.u_drain.read);
    assert (!`PART.u_drain.read || m_read_addr == `PART.u_drain.read_addr);
    assert (m_capture_row == `PART.u_drain.capture_row);
    assert (m_capture_partial == `PART.u_drain.capture_partial);
    assert (m_clear == `PART.u_drain.clear);
    assert (m_dr_valid == `PART.u_drain.dr_valid);
    assert (m_dr_last == `PART.u_drain.dr_last);
    assert (m_dr_data == `PART.u_drain.dr_data);
    assert (m_err == `PART.u_drain.err);
  end

  // Reachability under the contract: a vertex drain ends on its last word
  // row, a primitive drain ends, and an empty workgroup's dr_last appears.
  always_comb if (settled) begin
    cover (`PART.u_drain.row_valid && `PART.u_drain.last_word_row && `PART.u_drain.has_prims);
    cover (`PART.u_drain.row_valid && `PART.u_drain.row_prim && `PART.u_drain.row_last && `PART.u_drain.vertices == 8'd0);
    cover (`PART.dr_last && !`PART.dr_valid);
  end
