// Simulation model of the 256x128 macro with one optional stuck bit
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // Stuck bit: +stuck_macro=PATH +stuck_addr=N +stuck_bit=N +stuck_value=0|1.
  // PATH is matched against the end of this instance's %m, on a dot boundary,
  // because simulators differ in the root they put in front of it.
  string  here;
  string  target;
  bit     stuck;
  integer stuck_addr;
  integer stuck_bit;
  integer stuck_value;

  initial begin
    here = $sformatf("%m");
    stuck = 1'b0;
    stuck_addr = 0;
    stuck_bit = 0;
    stuck_value = 0;
    if ($value$plusargs("stuck_macro=%s", target)) begin
      if (here == target) begin
        stuck = 1'b1;
      end else if (here.len() > target.len()) begin
        if (here.substr(here.len() - target.len() - 1, here.len() - 1) == {".", target}) begin
          stuck = 1'b1;
        end
      end
    end
    if (stuck) begin
      void'($value$plusargs("stuck_addr=%d", stuck_addr));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      $display("fakeram_256x128: %s address %0d bit %0d stuck at %0d", here, stuck_addr, stuck_bit, stuck_value);
    end
  end

  // Read before write, and a write replaces the word
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int j = 0; j < WORD_DEPTH; j++) begin
          mem[j] <= 'x;
        end
        $display("warning: ce_in=1, we_in is %b, addr_in = %x in %m", we_in, addr_in);
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (stuck && (addr_in == stuck_addr[ADDR_WIDTH-1:0])) begin
        rd_out[stuck_bit] <= stuck_value[0];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
