// Ring storage: 512 x 512 bits in eight 256x128 macros, even rows in half 0 and odd rows
// in half 1. A free-running phase gives each half a write cycle and a read cycle in turn:
// the write and read registers loaded with write_half = p access half p and half !p
// respectively at the next edge.
module mop_ring
  import mop_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  output logic                write_half,

  // Write and read registers
  input  logic                write_valid,
  input  logic [8:0]          write_row,
  input  logic [ROW_BITS-1:0] write_data,
  input  logic                read_valid,
  input  logic [8:0]          read_row,
  input  logic                read_select,
  output logic [ROW_BITS-1:0] read_data,

  // BIST engine
  input  logic                bist_sel,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [8:0]          bist_addr,
  input  logic                bist_wbit
);

  localparam int SLICES = ROW_BITS / MACRO_BITS;

  logic [1:0][ROW_BITS-1:0] half_data;

  // Phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_half <= 1'b0;
    end else begin
      write_half <= ~write_half;
    end
  end

  // Macros: half h, slice k holds bits 128k+127:128k of the rows of parity h
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       write;
    logic       enable;
    logic [7:0] addr;
    logic       bist_enable;

    assign write = write_valid & (write_row[0] == 1'(h));
    assign enable = write | (read_valid & (read_row[0] == 1'(h)));
    assign addr = write ? write_row[8:1] : read_row[8:1];
    assign bist_enable = bist_ce & (bist_addr[0] == 1'(h));

    for (genvar k = 0; k < SLICES; k++) begin : g_slice
      mop_sram u_sram (
        .clk       (clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .ce        (enable),
        .we        (write),
        .addr      (addr),
        .wdata     (write_data[MACRO_BITS*k +: MACRO_BITS]),
        .rdata     (half_data[h][MACRO_BITS*k +: MACRO_BITS]),
        .bist_sel  (bist_sel),
        .bist_ce   (bist_enable),
        .bist_we   (bist_we),
        .bist_addr (bist_addr[8:1]),
        .bist_wbit (bist_wbit)
      );
    end
  end

  // Even/odd read select
  assign read_data = read_select ? half_data[1] : half_data[0];

endmodule
