// March C- engine for the staging buffer or the ring.
// It walks every address with the macros as one wide word: up w0; up (r0, w1);
// up (r1, w0); down (r0, w1); down (r1, w0); up r0, a read and a write taking
// consecutive cycles. Each read is taken after the functional capture flop, three
// edges after it was issued, then compared per 128-bit slice and folded into a
// 32-bit MISR one edge later, so the compare and the signature are separate stages.
module mop_bist #(
  parameter int ADDR_BITS = 8,
  parameter int WIDTH = 512,
  parameter int HALVES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   busy,
  output logic                   done,
  output logic [4*HALVES-1:0]    fail,
  output logic [31:0]            sig,
  output logic                   mem_sel,
  output logic                   mem_ce,
  output logic                   mem_we,
  output logic [ADDR_BITS-1:0]   mem_addr,
  output logic                   mem_wbit,
  input  logic [WIDTH-1:0]       rdata
);

  localparam int SLICES = WIDTH / 128;
  localparam int GROUPS = WIDTH / 32;
  localparam int GROUPS_PER_SLICE = GROUPS / SLICES;
  localparam logic [31:0] POLY = 32'h0040_0007;

  // A clean read folds to zero, so the signature starts at all ones: a stuck
  // or unclocked register then reads differently from a clean run.
  localparam logic [31:0] SIG_SEED = 32'hFFFF_FFFF;
  localparam logic [ADDR_BITS-1:0] LAST_ADDR = '1;

  logic [2:0] element;
  logic       up;
  logic       advance;
  logic       at_end;
  logic       half;
  logic       final_read;

  logic read1;
  logic read2;
  logic expect1;
  logic expect2;
  logic half1;
  logic half2;
  logic last1;
  logic last2;

  logic              check;
  logic              check_half;
  logic              check_last;
  logic [31:0]       fold;
  logic [31:0]       check_fold;
  logic [GROUPS-1:0] miss;
  logic [GROUPS-1:0] check_miss;

  // Sweep decode
  assign up = (element != 3'd3) && (element != 3'd4);
  assign advance = mem_we || (element == 3'd5);
  assign at_end = up ? (mem_addr == LAST_ADDR) : (mem_addr == '0);
  assign final_read = (element == 3'd5) && at_end;

  if (HALVES > 1) begin : g_halves
    assign half = mem_addr[0];
  end else begin : g_single
    assign half = 1'b0;
  end

  // Sweep. mem_we marks the write half of an element, and on a read mem_wbit
  // holds the expected value. A start while busy is ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mem_wbit <= 1'b0;
      mem_addr <= '0;
      element <= 3'd0;
    end else if (start && !busy) begin
      mem_ce <= 1'b1;
      mem_we <= 1'b1;
      mem_wbit <= 1'b0;
      mem_addr <= '0;
      element <= 3'd0;
    end else if (mem_ce) begin
      if (!advance) begin
        // write after read
        mem_we <= 1'b1;
        mem_wbit <= element[0];
      end else if (!at_end) begin
        // next address
        mem_addr <= up ? mem_addr + 1'b1 : mem_addr - 1'b1;
        mem_we <= (element == 3'd0);
        mem_wbit <= (element == 3'd0) ? 1'b0 : ~element[0];
      end else if (element == 3'd5) begin
        // last read issued
        mem_ce <= 1'b0;
        mem_we <= 1'b0;
        mem_addr <= '0;
      end else begin
        // next element
        element <= element + 3'd1;
        mem_we <= 1'b0;
        mem_wbit <= element[0];
        mem_addr <= (element == 3'd2 || element == 3'd3) ? LAST_ADDR : '0;
      end
    end
  end

  assign mem_sel = busy;

  // Read pipeline, aligned with the capture flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1 <= 1'b0;
      read2 <= 1'b0;
      check <= 1'b0;
    end else begin
      read1 <= mem_ce && !mem_we;
      read2 <= read1;
      check <= read2;
    end
  end

  always_ff @(posedge clk) begin
    expect1 <= mem_wbit;
    half1 <= half;
    last1 <= final_read;
    expect2 <= expect1;
    half2 <= half1;
    last2 <= last1;
    check_half <= half2;
    check_last <= last2;
  end

  // Compare and fold
  always_comb begin
    fold = '0;
    for (int g = 0; g < GROUPS; g++) begin
      miss[g] = |(rdata[32*g +: 32] ^ {32{expect2}});
      fold = fold ^ rdata[32*g +: 32];
    end
  end

  always_ff @(posedge clk) begin
    check_miss <= miss;
    check_fold <= fold;
  end

  // Flags and signature
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
      sig <= '0;
    end else if (start && !busy) begin
      fail <= '0;
      sig <= SIG_SEED;
    end else if (check) begin
      for (int h = 0; h < HALVES; h++) begin
        for (int k = 0; k < SLICES; k++) begin
          if ((check_half == h[0]) && |check_miss[GROUPS_PER_SLICE*k +: GROUPS_PER_SLICE]) begin
            fail[SLICES*h + k] <= 1'b1;
          end
        end
      end
      sig <= {sig[30:0], 1'b0} ^ (sig[31] ? POLY : 32'h0) ^ check_fold;
    end
  end

  // Busy until the last read has been folded in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (check && check_last) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

endmodule
