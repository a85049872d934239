// Simulation model of the 256x128 macro with an optional stuck bit and read-disturb fault.
// Its cycle follows the platform's Verilog model of fakeram_256x128: the read is taken
// before the write, and a write replaces the word, as the sign-off simulation corrects
// that model. The disturb fault is a coupling fault in which a pure read of the
// aggressor address inverts one bit of the victim address. A write cycle drives the
// bit lines, so no write disturbs anything, the aggressor's own writes included.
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

  // Instance selection. A plusarg's PATH is matched against the end of %m, on a
  // dot boundary, because simulators differ in the root they put in front of it.
  // A path element may also carry a leading "u_" in %m, because the sign-off
  // gate simulation renames every instance that it keeps in a flattened netlist
  // (u_part0 becomes u_u_part0).
  string here;

  function automatic bit selects(string target);
    string element;
    int    start;
    int    stop;
    int    at;
    bit    found;
    if (target.len() == 0)
      return 1'b0;
    stop = here.len();
    at = target.len();
    while (at > 0) begin
      element = "";
      for (int i = at - 1; i >= 0 && target[i] != "."; i--)
        element = {target.substr(i, i), element};
      at -= element.len() + 1;
      start = stop - 1;
      while (start >= 0 && here[start] != ".")
        start--;
      if (start + 1 >= stop)
        return 1'b0;
      found = here.substr(start + 1, stop - 1) == element
              || here.substr(start + 1, stop - 1) == {"u_", element};
      if (!found)
        return 1'b0;
      stop = start;
    end
    return 1'b1;
  endfunction

  // Stuck bit: +stuck_macro=PATH +stuck_addr=N +stuck_bit=N +stuck_value=0|1
  string  stuck_target;
  bit     stuck;
  integer stuck_addr;
  integer stuck_bit;
  integer stuck_value;

  // Read disturb: +disturb_macro=PATH +disturb_aggressor=N +disturb_victim=N +disturb_bit=N
  string  disturb_target;
  bit     disturb;
  integer disturb_aggressor;
  integer disturb_victim;
  integer disturb_bit;

  initial begin
    here = $sformatf("%m");
    stuck = 1'b0;
    stuck_addr = 0;
    stuck_bit = 0;
    stuck_value = 0;
    if ($value$plusargs("stuck_macro=%s", stuck_target))
      stuck = selects(stuck_target);
    if (stuck) begin
      void'($value$plusargs("stuck_addr=%d", stuck_addr));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      $display("fakeram_256x128: %s address %0d bit %0d stuck at %0d", here, stuck_addr, stuck_bit, stuck_value);
    end

    disturb = 1'b0;
    disturb_aggressor = 0;
    disturb_victim = 0;
    disturb_bit = 0;
    if ($value$plusargs("disturb_macro=%s", disturb_target))
      disturb = selects(disturb_target);
    if (disturb) begin
      void'($value$plusargs("disturb_aggressor=%d", disturb_aggressor));
      void'($value$plusargs("disturb_victim=%d", disturb_victim));
      void'($value$plusargs("disturb_bit=%d", disturb_bit));
      $display("fakeram_256x128: %s a read of address %0d inverts address %0d bit %0d", here,
               disturb_aggressor, disturb_victim, disturb_bit);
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
      end else if (disturb && (addr_in == disturb_aggressor[ADDR_WIDTH-1:0])) begin
        mem[disturb_victim[ADDR_WIDTH-1:0]][disturb_bit] <= ~mem[disturb_victim[ADDR_WIDTH-1:0]][disturb_bit];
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
