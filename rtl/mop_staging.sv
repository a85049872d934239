// Staging buffer: four 256x128 macros side by side as one 256 x 512 single-port buffer.
// Completed rows and drain reads share the one register level in front of the macros.
// The capture flop behind them takes the read data, or, for a stream's last row, the
// partial row that the drain parked in the write-data register; BIST reads it too.
module mop_staging
  import mop_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic                fill_write,
  input  logic [7:0]          fill_addr,
  input  logic [ROW_BITS-1:0] row,
  input  logic                drain_read,
  input  logic [7:0]          drain_addr,
  input  logic                drain_park,
  input  logic                capture_row,
  input  logic                capture_partial,
  input  logic                bist_sel,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic                bist_wbit,
  output logic [7:0]          addr,
  output logic [ROW_BITS-1:0] rdata
);

  localparam int MACROS = ROW_BITS / MACRO_BITS;

  logic                ce;
  logic                we;
  logic                write_clk;
  logic [ROW_BITS-1:0] wdata;
  logic [ROW_BITS-1:0] macro_rdata;
  logic                bist_read;
  logic                capture_clk;

  // Address and control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce <= 1'b0;
      we <= 1'b0;
    end else begin
      ce <= fill_write || drain_read;
      we <= fill_write;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_write || drain_read) begin
      addr <= fill_write ? fill_addr : drain_addr;
    end
  end

  // Write data
  mop_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (fill_write || drain_park),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wdata <= row;
  end

  // Macros
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    mop_sram u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .ce        (ce),
      .we        (we),
      .addr      (addr),
      .wdata     (wdata[MACRO_BITS*m +: MACRO_BITS]),
      .rdata     (macro_rdata[MACRO_BITS*m +: MACRO_BITS]),
      .bist_sel  (bist_sel),
      .bist_ce   (bist_ce),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_wbit (bist_wbit)
    );
  end

  // Capture flop: a BIST read is taken like a drain read, the cycle after the macro samples it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_read <= 1'b0;
    end else begin
      bist_read <= bist_sel && bist_ce && !bist_we;
    end
  end

  mop_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_row || bist_read),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= capture_partial ? wdata : macro_rdata;
  end

endmodule
