// Core side of the register bridge and the register file. A synchronized request
// captures the held address and data, the access is done in the next cycle, and the
// acknowledge stays high until the request falls. Reads have no side effects.
module mop_regs
  import mop_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // From the pclk side
  input  logic            request,
  input  logic [11:0]     request_addr,
  input  logic            request_write,
  input  logic [12:0]     request_wdata,
  output logic            acknowledge,
  output logic [31:0]     response_data,
  output logic            response_error,

  // Status
  input  logic [3:0]      holds,
  input  logic            ring_empty,
  input  logic            credit_ready,
  input  logic [9:0]      free_rows,
  input  logic [9:0]      credits,

  // Error sources, one-cycle pulses
  input  logic [3:0]      capacity_error,
  input  logic [3:0]      word15_error,
  input  logic [3:0]      drain_error,
  input  logic            credit_overflow,

  // BIST
  output logic            bist_request,
  input  logic            bist_busy,
  input  logic            bist_done,
  input  logic            bist_refused,
  input  logic            bist_pass,
  input  logic [23:0]     bist_fail,
  input  logic [4:0][31:0] bist_sig
);

  localparam logic [31:0] DESIGN_ID = 32'h4D4F_5001;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_ERROR = 10'h002;
  localparam logic [9:0] ADDR_CREDITS = 10'h003;
  localparam logic [9:0] ADDR_BIST_CTRL = 10'h004;
  localparam logic [9:0] ADDR_BIST_STATUS = 10'h005;
  localparam logic [9:0] ADDR_BIST_FAIL = 10'h006;
  localparam logic [9:0] ADDR_BIST_SIG0 = 10'h008;
  localparam logic [9:0] ADDR_BIST_SIG1 = 10'h009;
  localparam logic [9:0] ADDR_BIST_SIG2 = 10'h00A;
  localparam logic [9:0] ADDR_BIST_SIG3 = 10'h00B;
  localparam logic [9:0] ADDR_BIST_SIG4 = 10'h00C;

  logic        request_sync;
  logic        pending;
  logic [11:0] addr;
  logic        write;
  logic [12:0] wdata;
  logic [9:0]  word_addr;
  logic        mapped;
  logic [31:0] read_value;
  logic [9:0]  reserved;
  logic [12:0] error;
  logic [12:0] error_set;
  logic        error_write;

  mop_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // Handshake. A core reset keeps an acknowledge while its request is still
  // high: the APB side may already have taken it, and the access must not be
  // done a second time, or its response change, once the reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      acknowledge <= acknowledge & request_sync;
    end else begin
      pending <= request_sync & ~acknowledge & ~pending;
      if (pending) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The pclk side holds these while the request is high
  always_ff @(posedge clk) begin
    if (request_sync && !acknowledge && !pending) begin
      addr <= request_addr;
      write <= request_write;
      wdata <= request_wdata;
    end
  end

  // Status taken one cycle late, off the read path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= 10'(RING_ROWS) - free_rows;
    end
  end

  // Decode
  assign word_addr = addr[11:2];

  always_comb begin
    mapped = (addr[1:0] == 2'b00);
    read_value = '0;
    case (word_addr)
      ADDR_ID: read_value = DESIGN_ID;
      ADDR_STATUS: read_value = {6'd0, reserved, 10'd0, credit_ready, ring_empty, holds};
      ADDR_ERROR: read_value = {19'd0, error};
      ADDR_CREDITS: read_value = {22'd0, credits};
      ADDR_BIST_CTRL: read_value = '0;
      ADDR_BIST_STATUS: read_value = {28'd0, bist_pass, bist_refused, bist_done, bist_busy};
      ADDR_BIST_FAIL: read_value = {8'd0, bist_fail};
      ADDR_BIST_SIG0: read_value = bist_sig[0];
      ADDR_BIST_SIG1: read_value = bist_sig[1];
      ADDR_BIST_SIG2: read_value = bist_sig[2];
      ADDR_BIST_SIG3: read_value = bist_sig[3];
      ADDR_BIST_SIG4: read_value = bist_sig[4];
      default: mapped = 1'b0;
    endcase
    if (!mapped) begin
      read_value = '0;
    end
  end

  // Response, held with the acknowledge. It has no reset: a core reset can
  // fall after the acknowledge has left for the APB side, which then still
  // reads the response of the access that was done.
  always_ff @(posedge clk) begin
    if (pending && rst_n) begin
      response_data <= write ? 32'd0 : read_value;
      response_error <= ~mapped;
    end
  end

  // Error register: write 1 to clear, a new error wins over the clear
  assign error_set = {credit_overflow, drain_error, word15_error, capacity_error};
  assign error_write = pending & write & mapped & (word_addr == ADDR_ERROR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else if (error_write) begin
      error <= (error & ~wdata) | error_set;
    end else begin
      error <= error | error_set;
    end
  end

  // BIST request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
    end else begin
      bist_request <= pending & write & mapped & (word_addr == ADDR_BIST_CTRL) & wdata[0];
    end
  end

endmodule
