// APB slave on the pclk side of the register bridge. An access raises a request
// that crosses to the core clock and completes once the acknowledge comes back,
// a four-phase handshake through a synchronizer each way.
module mop_apb (
  input  logic        clk,
  input  logic        rst_n,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // To the core side
  output logic        request,
  output logic [11:0] request_addr,
  output logic        request_write,
  output logic [12:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic acknowledge_sync;
  logic launch;
  logic complete;

  // The synchronizer is not reset, so after an APB reset alone no new request
  // starts until the core has dropped the acknowledge of the abandoned one.
  mop_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign launch = apb_psel & ~request & ~acknowledge_sync & ~apb_pready;
  assign complete = request & acknowledge_sync & apb_penable;

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end
      apb_pready <= complete;
      apb_pslverr <= complete & response_error;
      if (complete) begin
        apb_prdata <= response_data;
      end
    end
  end

  // Access held for the core side. These registers have no reset, so an APB
  // reset cannot change them under a request that the core may already see.
  // No register has writable bits above 12, so only those cross.
  always_ff @(posedge clk) begin
    if (launch) begin
      request_addr <= apb_paddr;
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata[12:0];
    end
  end

endmodule
