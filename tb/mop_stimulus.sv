// Workgroup generator for the producer model
package mop_stimulus_pkg;
  import mop_model_pkg::*;

  class mop_stimulus;
    mop_random rng;
    int lane_max;         // valid lanes per beat at most
    bit full_beats;       // every beat but a stream's last has lane_max lanes
    bit scatter;          // valid lanes at random positions in the beat
    bit interleave;       // beats of the streams mixed at random
    int bad_index_pct;    // primitives with an index at or above nv
    int lone_eow_pct;     // an extra empty beat carries the end of the workgroup

    function new(mop_random source);
      rng = source;
      lane_max = 16;
      full_beats = 1'b1;
      scatter = 1'b0;
      interleave = 1'b0;
      bad_index_pct = 0;
      lone_eow_pct = 0;
    endfunction

    // One beat with count valid lanes and random data everywhere
    function beat_t beat(bit prim, int word, int count);
      beat_t result;
      result.slot = '0;
      result.prim = prim;
      result.word = 4'(word);
      result.eow = 1'b0;
      result.mask = rng.mask_of(count, scatter);
      result.data = rng.wide();
      return result;
    endfunction

    function bit [23:0] indices(int nv);
      bit [7:0] index[3];
      for (int k = 0; k < 3; k++)
        index[k] = (nv > 0) ? 8'(rng.range(0, nv - 1)) : 8'(rng.range(0, 255));
      if (nv > 0 && nv < 256 && rng.chance(bad_index_pct))
        index[rng.range(0, 2)] = 8'(rng.range(nv, 255));
      return {index[2], index[1], index[0]};
    endfunction

    function beat_t prim_beat(int count, int nv);
      beat_t result;
      result = beat(1'b1, rng.range(0, 15), count);
      for (int i = 0; i < LANES; i++)
        if (result.mask[i])
          result.data[32*i +: 24] = indices(nv);
      return result;
    endfunction

    // Lane counts of the beats of one stream
    function void split(int total, ref int counts[$]);
      counts.delete();
      while (total > 0) begin
        int count;
        count = (lane_max < total) ? lane_max : total;
        if (!full_beats)
          count = rng.range(1, count);
        counts.push_back(count);
        total -= count;
      end
    endfunction

    function void finish(ref beat_q beats);
      if (beats.size() == 0 || rng.chance(lone_eow_pct)) begin
        beat_t last;
        last = beat(rng.range(0, 1), 0, 0);
        last.word = last.prim ? 4'(rng.range(0, 15)) : 4'(rng.range(0, 14));
        beats.push_back(last);
      end
      beats[beats.size() - 1].eow = 1'b1;
    endfunction

    // A legal workgroup: every word written with word 0's lane counts
    function beat_q workgroup(int nv, int np);
      beat_q beats;
      int vertex_counts[$];
      int prim_counts[$];
      int taken[WORDS + 1];
      int left;

      split(nv, vertex_counts);
      split(np, prim_counts);
      for (int s = 0; s <= WORDS; s++)
        taken[s] = 0;

      if (interleave) begin
        // stream s < 15 is attribute word s, stream 15 the primitives
        left = WORDS * vertex_counts.size() + prim_counts.size();
        while (left > 0) begin
          int pick;
          pick = rng.range(0, WORDS);
          if (pick == WORDS && taken[pick] < prim_counts.size()) begin
            beats.push_back(prim_beat(prim_counts[taken[pick]], nv));
            taken[pick]++;
            left--;
          end else if (pick < WORDS && taken[pick] < vertex_counts.size()) begin
            beats.push_back(beat(1'b0, pick, vertex_counts[taken[pick]]));
            taken[pick]++;
            left--;
          end
        end
      end else begin
        // block order: every word of a chunk of vertices, then the primitives
        foreach (vertex_counts[k])
          for (int w = 0; w < WORDS; w++)
            beats.push_back(beat(1'b0, w, vertex_counts[k]));
        foreach (prim_counts[k])
          beats.push_back(prim_beat(prim_counts[k], nv));
      end

      finish(beats);
      return beats;
    endfunction

    // 240 vertices of 15 words and 256 primitives in 241 full beats
    function beat_q full();
      int keep_max;
      bit keep_scatter;
      bit keep_interleave;
      bit keep_full;
      beat_q beats;
      keep_max = lane_max;
      keep_scatter = scatter;
      keep_interleave = interleave;
      keep_full = full_beats;
      lane_max = 16;
      full_beats = 1'b1;
      scatter = 1'b0;
      interleave = 1'b0;
      beats = workgroup(MAX_VERTICES, MAX_PRIMITIVES);
      lane_max = keep_max;
      full_beats = keep_full;
      scatter = keep_scatter;
      interleave = keep_interleave;
      return beats;
    endfunction

    function beat_q empty();
      beat_q beats;
      finish(beats);
      return beats;
    endfunction

    // Sizes drawn for the random runs
    function beat_q any();
      int kind;
      int nv;
      int np;
      kind = rng.range(0, 99);
      if (kind < 12) begin
        nv = 0;
        np = 0;
      end else if (kind < 45) begin
        nv = rng.range(0, 40);
        np = rng.range(0, 48);
      end else if (kind < 80) begin
        nv = rng.range(0, 240);
        np = rng.range(0, 256);
      end else begin
        nv = rng.range(200, 240);
        np = rng.range(200, 256);
      end
      // keep long workgroups to a sensible number of beats
      lane_max = rng.chance(50) ? 16 : rng.range((nv > 64) ? 6 : 1, 16);
      full_beats = rng.chance(50);
      scatter = rng.chance(60);
      interleave = rng.chance(50);
      return workgroup(nv, np);
    endfunction
  endclass

endpackage
