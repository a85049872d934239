// Reference model of the packer: accepted lane-write beats in, ring rows out
package mop_model_pkg;

  localparam int LANES = 16;
  localparam int WORDS = 15;
  localparam int MAX_VERTICES = 240;
  localparam int MAX_PRIMITIVES = 256;
  localparam int CREDIT_MAX = 1023;
  localparam bit [31:0] DESIGN_ID = 32'h4D4F_5001;

  typedef struct {
    bit [1:0]   slot;
    bit         prim;
    bit [3:0]   word;
    bit         eow;
    bit [15:0]  mask;
    bit [511:0] data;
  } beat_t;

  typedef beat_t beat_q[$];

  typedef struct {
    bit [511:0] data;
    bit         prim;
    bit [3:0]   word;
    bit [4:0]   count;
    bit         last;
  } row_t;

  // Random source that gives the same sequence in every simulator
  class mop_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    // Uniform in low to high, both included
    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 32'd100) < percent;
    endfunction

    function bit [511:0] wide();
      bit [511:0] value;
      for (int i = 0; i < LANES; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction

    // A mask with exactly count lanes set
    function bit [15:0] mask_of(int count, bit scatter);
      bit [15:0] mask;
      int placed;
      mask = '0;
      if (!scatter || count >= LANES) begin
        for (int i = 0; i < count; i++)
          mask[i] = 1'b1;
        return mask;
      end
      placed = 0;
      while (placed < count) begin
        int lane;
        lane = range(0, LANES - 1);
        if (!mask[lane]) begin
          mask[lane] = 1'b1;
          placed++;
        end
      end
      return mask;
    endfunction
  endclass

  // One workgroup as the packer holds it: lanes per stream, in arrival order.
  // Fixed arrays and counts, because Verilator 5.046 mishandles arrays of queues in a class.
  class mop_workgroup;
    int        slot;
    bit [31:0] lanes[WORDS][MAX_VERTICES];
    int        count[WORDS];
    bit [23:0] prims[MAX_PRIMITIVES];
    int        prim_count;

    function new(int owner);
      slot = owner;
      for (int w = 0; w < WORDS; w++)
        count[w] = 0;
      prim_count = 0;
    endfunction

    function int nv();
      return count[0];
    endfunction

    function int np();
      return prim_count;
    endfunction

    function bit mismatch();
      for (int w = 1; w < WORDS; w++)
        if (count[w] != nv())
          return 1'b1;
      return 1'b0;
    endfunction
  endclass

  class mop_model;
    mop_workgroup open[4];
    mop_workgroup finished[$];
    row_t         expected[$];
    int           next_slot;
    bit [9:0]     vbase;
    bit [11:0]    error;
    int           retired;
    int           rows_made;

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < 4; s++)
        open[s] = null;
      finished.delete();
      expected.delete();
      next_slot = 0;
      vbase = '0;
      error = '0;
      retired = 0;
      rows_made = 0;
    endfunction

    // Slot holds a workgroup that the model has not retired yet
    function bit holds(int slot);
      if (open[slot] != null)
        return 1'b1;
      foreach (finished[i])
        if (finished[i].slot == slot)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit idle();
      for (int s = 0; s < 4; s++)
        if (holds(s))
          return 1'b0;
      return expected.size() == 0;
    endfunction

    function void accept(beat_t beat);
      mop_workgroup wg;
      if (open[beat.slot] == null)
        open[beat.slot] = new(beat.slot);
      wg = open[beat.slot];

      for (int i = 0; i < LANES; i++) begin
        bit [31:0] lane;
        if (!beat.mask[i])
          continue;
        lane = beat.data[32*i +: 32];
        if (beat.prim) begin
          if (wg.prim_count < MAX_PRIMITIVES) begin
            wg.prims[wg.prim_count] = lane[23:0];
            wg.prim_count++;
          end else begin
            error[beat.slot] = 1'b1;
          end
        end else if (beat.word == 4'd15) begin
          error[4 + beat.slot] = 1'b1;
        end else begin
          if (wg.count[beat.word] < MAX_VERTICES) begin
            wg.lanes[beat.word][wg.count[beat.word]] = lane;
            wg.count[beat.word]++;
          end else begin
            error[beat.slot] = 1'b1;
          end
        end
      end

      if (beat.eow) begin
        finished.push_back(wg);
        open[beat.slot] = null;
        retire();
      end
    endfunction

    // Retire in API order every finished workgroup whose turn has come
    function void retire();
      forever begin
        mop_workgroup wg;
        int found;
        found = -1;
        foreach (finished[i])
          if (finished[i].slot == next_slot) begin
            found = i;
            break;
          end
        if (found < 0)
          break;
        wg = finished[found];
        finished.delete(found);
        if (wg.mismatch())
          error[8 + next_slot] = 1'b1;
        emit(wg);
        vbase += 10'(wg.nv());
        next_slot = (next_slot + 1) % 4;
        retired++;
      end
    endfunction

    function void emit(mop_workgroup wg);
      int nv;
      int np;
      int blocks;
      int prim_rows;
      int total;
      int made;
      nv = wg.nv();
      np = wg.np();
      blocks = (nv + 15) / 16;
      prim_rows = (np + 15) / 16;
      total = WORDS * blocks + prim_rows;
      made = 0;

      // Vertex rows, attribute-wise in blocks of 16
      for (int b = 0; b < blocks; b++) begin
        for (int w = 0; w < WORDS; w++) begin
          row_t row;
          int count;
          row = '{default: '0};
          count = (nv - 16 * b < 16) ? nv - 16 * b : 16;
          row.word = 4'(w);
          row.count = 5'(count);
          for (int i = 0; i < count; i++) begin
            int vertex;
            vertex = 16 * b + i;
            if (vertex < wg.count[w])
              row.data[32*i +: 32] = wg.lanes[w][vertex];
          end
          made++;
          row.last = (made == total);
          expected.push_back(row);
        end
      end

      // Primitive rows, indices rebased to ring vertex numbers
      for (int j = 0; j < prim_rows; j++) begin
        row_t row;
        int count;
        row = '{default: '0};
        count = (np - 16 * j < 16) ? np - 16 * j : 16;
        row.prim = 1'b1;
        row.count = 5'(count);
        for (int i = 0; i < count; i++) begin
          bit [23:0] local_index;
          bit [9:0]  v0;
          bit [9:0]  v1;
          bit [9:0]  v2;
          bit        bad;
          local_index = wg.prims[16 * j + i];
          bad = int'(local_index[7:0]) >= nv || int'(local_index[15:8]) >= nv
                || int'(local_index[23:16]) >= nv;
          v0 = vbase + 10'(local_index[7:0]);
          v1 = vbase + 10'(local_index[15:8]);
          v2 = vbase + 10'(local_index[23:16]);
          row.data[32*i +: 32] = {bad, 1'b0, v2, v1, v0};
        end
        made++;
        row.last = (made == total);
        expected.push_back(row);
      end
      rows_made += total;
    endfunction

    // Signature register step: fold 512 read bits to 32, then shift on x^32+x^22+x^2+x+1
    static function bit [31:0] misr(bit [31:0] signature, bit [511:0] data);
      bit [31:0] fold;
      fold = '0;
      for (int lane = 0; lane < LANES; lane++)
        fold ^= data[32*lane +: 32];
      return {signature[30:0], 1'b0} ^ (signature[31] ? 32'h0040_0007 : 32'h0) ^ fold;
    endfunction

    // Signature of a fault-free March C- over the given number of 512-bit words
    // An engine starts its signature at all ones
    static function bit [31:0] clean_signature(int words);
      bit [31:0] signature;
      signature = '1;
      // read elements: (r0,w1) (r1,w0) (r0,w1) (r1,w0) (r0)
      for (int element = 0; element < 5; element++)
        for (int address = 0; address < words; address++)
          signature = misr(signature, (element % 2 == 1) ? {512{1'b1}} : {512{1'b0}});
      return signature;
    endfunction

    // A running clean engine holds all ones shifted by its reads so far, or 0
    // between a request and the engines' start
    static function bit on_clean_path(int words, bit [31:0] value);
      bit [31:0] signature;
      if (value == '0)
        return 1'b1;
      signature = '1;
      for (int read = 0; read <= 5 * words; read++) begin
        if (signature == value)
          return 1'b1;
        signature = misr(signature, {512{1'b0}});
      end
      return 1'b0;
    endfunction
  endclass

endpackage
