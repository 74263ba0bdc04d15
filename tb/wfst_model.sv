// Transaction-level reference model of wfst_cluster

package wfst_model;

  import wfst_pkg::*;

  typedef logic [63:0] token_t;
  typedef logic [255:0] beat_t;
  typedef logic [34:0] beat_addr_t;

  localparam logic [23:0] COST_MAX = 24'hFF_FFFF;
  localparam int SLOTS = ARC_LANES * 128;

  // Seeded xorshift64* generator, so that a run repeats from its seed on
  // any simulator and whatever $urandom was seeded with.
  class Rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit == 0)
        return 0;
      value = next();
      return int'(value[63:32] % limit);
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function beat_t beat();
      beat_t value;
      for (int i = 0; i < 4; i++)
        value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  // field packing
  function automatic token_t make_token(logic [23:0] state, logic [23:0] cost, logic [15:0] backpointer);
    return {backpointer, cost, state};
  endfunction

  function automatic logic [63:0] make_arc(logic [23:0] destination, logic [15:0] weight,
                                           logic [10:0] label, logic [11:0] output_label, bit last);
    return {last, output_label, label, weight, destination};
  endfunction

  function automatic logic [23:0] add_cost(logic [23:0] cost, logic [23:0] extra);
    logic [24:0] sum;
    sum = {1'b0, cost} + {1'b0, extra};
    return sum[24] ? COST_MAX : sum[23:0];
  endfunction

  function automatic int slot_of(logic [23:0] state);
    logic [23:0] mixed;
    logic [15:0] hash;
    logic [8:0]  bank_hash;
    mixed = state ^ (state >> 9) ^ (state >> 17);
    hash = mixed[15:0];
    bank_hash = hash[15:7] ^ {7'b0, hash[1:0] ^ hash[3:2] ^ hash[5:4]};
    return (bank_hash % ARC_LANES) * 128 + hash[6:0];
  endfunction

  function automatic bit token_less(token_t a, token_t b);
    if (a[47:24] != b[47:24])
      return a[47:24] < b[47:24];
    if (a[23:0] != b[23:0])
      return a[23:0] < b[23:0];
    return a[63:48] < b[63:48];
  endfunction

  // Score block as the source sends it: the beats of one block at the
  // port, which may be malformed on purpose.
  class ScoreBlock;
    int stream;
    beat_t data[$];
    logic [9:0] beat_stream[$];
    bit last[$];

    function new(int stream_number);
      stream = stream_number;
    endfunction

    function int lane();
      return stream >> 7;
    endfunction

    function void add(beat_t value, logic [9:0] beat_stream_value, bit last_value);
      data.push_back(value);
      beat_stream.push_back(beat_stream_value);
      last.push_back(last_value);
    endfunction

    // beats the lane keeps: up to the first last flag or the 128th beat
    function int kept();
      foreach (last[i])
        if (last[i] || i == BEATS_PER_BLOCK - 1)
          return i + 1;
      return data.size();
    endfunction

    function bit malformed();
      int count;
      count = kept();
      if (count < BEATS_PER_BLOCK || !last[count-1])
        return 1;
      for (int i = 0; i < count; i++)
        if (beat_stream[i] != stream[9:0])
          return 1;
      return 0;
    endfunction
  endclass

  // Expected outcome of one stream-frame
  class FrameResult;
    int stream;
    int frame;
    bit fresh;
    token_t survivors[$];
    logic [31:0] record[8];
    logic [31:0] record_mask[8];
    int reload_beats;
    int reload_half;
    int score_beats;
    longint arcs;
    longint tokens;
    longint passed;
    bit read_error;
    bit write_error;
    bit record_write_error;
    bit arc_format;
    bit score_format;
    bit empty;
    int collisions_min;
    int collisions_max;

    function int lane();
      return stream >> 7;
    endfunction

    function int spill_beats();
      return (survivors.size() + 3) / 4;
    endfunction

    function beat_t spill_beat(int index);
      beat_t value;
      value = '0;
      for (int k = 0; k < 4; k++)
        if (4 * index + k < survivors.size())
          value[64*k +: 64] = survivors[4*index+k];
      return value;
    endfunction

    function beat_t record_beat();
      beat_t value;
      for (int w = 0; w < 8; w++)
        value[32*w +: 32] = record[w];
      return value;
    endfunction
  endclass

  class StreamState;
    bit fresh = 1;
    int frame;
    logic [15:0] beam;
    token_t survivors[$];
  endclass

  class Reference;
    // register image
    bit enable;
    logic [31:0] error_bits;
    logic [10:0] graph_base;
    logic [16:0] surv_base;
    logic [18:0] trace_base;
    logic [23:0] start_state;
    logic [23:0] region[4];
    logic [15:0] beam_init;
    logic [15:0] beam_min;
    logic [15:0] beam_max;
    logic [9:0] target_tokens;
    logic [3:0] bin_shift;

    // counters the model predicts
    logic [31:0] count_frames;
    logic [31:0] count_arcs;
    logic [31:0] count_empty;

    // memory: graph lines, and beats that answer with an error
    beat_t graph[beat_addr_t];
    bit read_error[beat_addr_t];
    bit write_error[beat_addr_t];

    StreamState streams[1024];
    logic [15:0] replica[8][2048];
    bit row_known[8][128];
    string problem;

    function new();
      for (int s = 0; s < 1024; s++)
        streams[s] = new();
      core_reset();
    endfunction

    // core reset: registers 0x004 to 0x09C, all streams fresh, replicas unknown
    function void core_reset();
      enable = 0;
      error_bits = 0;
      graph_base = 0;
      surv_base = 0;
      trace_base = 0;
      start_state = 0;
      foreach (region[i])
        region[i] = 0;
      beam_init = 0;
      beam_min = 16'h0000;
      beam_max = 16'hFFFF;
      target_tokens = 10'h200;
      bin_shift = 0;
      count_frames = 0;
      count_arcs = 0;
      count_empty = 0;
      for (int s = 0; s < 1024; s++) begin
        streams[s].fresh = 1;
        streams[s].survivors.delete();
      end
      for (int l = 0; l < 8; l++)
        for (int r = 0; r < 128; r++)
          row_known[l][r] = 0;
    endfunction

    // addresses
    function beat_addr_t line_address(logic [23:0] line);
      return {graph_base, line};
    endfunction

    function beat_addr_t survivor_address(int stream, int half, int beat);
      logic [9:0] stream_bits;
      logic [6:0] beat_bits;
      stream_bits = stream[9:0];
      beat_bits = beat[6:0];
      return {surv_base, stream_bits, half[0], beat_bits};
    endfunction

    function beat_addr_t record_address(int stream, int frame);
      logic [9:0] stream_bits;
      logic [5:0] frame_bits;
      stream_bits = stream[9:0];
      frame_bits = frame[5:0];
      return {trace_base, stream_bits, frame_bits};
    endfunction

    function int line_count(logic [23:0] state);
      if (state < region[0])
        return 1;
      if (state < region[1])
        return 2;
      if (state < region[2])
        return 3;
      if (state < region[3])
        return 4;
      return 0;
    endfunction

    // registers as the host sees them
    function void write_register(logic [9:0] word, logic [31:0] value);
      case (word)
        REG_CONTROL: begin
          enable = value[0];
          if (value[2]) begin
            count_frames = 0;
            count_arcs = 0;
            count_empty = 0;
          end
        end
        REG_ERROR: error_bits &= ~(value & 32'hF);
        REG_GRAPH_BASE: graph_base = value[10:0];
        REG_SURV_BASE: surv_base = value[16:0];
        REG_TRACE_BASE: trace_base = value[18:0];
        REG_START_STATE: start_state = value[23:0];
        REG_REGION1: region[0] = value[23:0];
        REG_REGION2: region[1] = value[23:0];
        REG_REGION3: region[2] = value[23:0];
        REG_REGION4: region[3] = value[23:0];
        REG_BEAM_INIT: beam_init = value[15:0];
        REG_BEAM_LIMITS: begin
          beam_min = value[15:0];
          beam_max = value[31:16];
        end
        REG_TARGET: begin
          target_tokens = value[9:0];
          bin_shift = value[19:16];
        end
        REG_STREAM_RESET: stream_reset(int'(value[9:0]));
        default: ;
      endcase
    endfunction

    // Predicted read value; mask marks the bits that the model knows. STATUS
    // is predicted for an idle cluster only.
    function logic [31:0] read_register(logic [9:0] word, bit bist_mode, output logic [31:0] mask);
      mask = 32'hFFFF_FFFF;
      case (word)
        REG_ID: return ID_VALUE;
        REG_CONTROL: return {31'b0, enable};
        REG_STATUS: return {22'b0, bist_mode, 9'b0};
        REG_ERROR: return error_bits;
        REG_GRAPH_BASE: return {21'b0, graph_base};
        REG_SURV_BASE: return {15'b0, surv_base};
        REG_TRACE_BASE: return {13'b0, trace_base};
        REG_START_STATE: return {8'b0, start_state};
        REG_REGION1: return {8'b0, region[0]};
        REG_REGION2: return {8'b0, region[1]};
        REG_REGION3: return {8'b0, region[2]};
        REG_REGION4: return {8'b0, region[3]};
        REG_BEAM_INIT: return {16'b0, beam_init};
        REG_BEAM_LIMITS: return {beam_max, beam_min};
        REG_TARGET: return {12'b0, bin_shift, 6'b0, target_tokens};
        REG_CNT_FRAMES: return count_frames;
        REG_CNT_ARCS: return count_arcs;
        REG_CNT_EMPTY: return count_empty;
        REG_CNT_HIT_ARCS, REG_CNT_HIT_CYCLES, REG_CNT_FRAME_CYCLES,
        REG_CNT_MISSES, REG_CNT_EVICTIONS: begin
          mask = 0;
          return 0;
        end
        default: return 0;
      endcase
    endfunction

    function void stream_reset(int stream);
      streams[stream].fresh = 1;
      streams[stream].survivors.delete();
    endfunction

    // next beam from the kept survivors
    function logic [15:0] next_beam(logic [15:0] beam, token_t kept[$]);
      int bin_counts[16];
      int total;
      longint result;
      foreach (bin_counts[j])
        bin_counts[j] = 0;
      foreach (kept[i]) begin
        longint bin;
        bin = longint'(kept[i][47:24]) >> bin_shift;
        bin_counts[bin > 15 ? 15 : bin]++;
      end
      if (kept.size() > target_tokens) begin
        total = 0;
        result = 0;
        for (int j = 0; j < 16; j++) begin
          total += bin_counts[j];
          if (total >= target_tokens) begin
            result = longint'(j + 1) << bin_shift;
            break;
          end
        end
      end else begin
        result = longint'(beam) + (longint'(1) << bin_shift);
      end
      if (result < beam_min)
        result = beam_min;
      if (result > beam_max)
        result = beam_max;
      return result[15:0];
    endfunction

    // Bounds of the record's collision count. Any token may pass the late
    // running minimum, and every token within the exact threshold passes. A
    // slot that sees k states within the threshold counts at least k - 1
    // collisions, and one that can see n tokens of two or more states counts
    // at most n - 1, since its first insert meets an empty slot.
    function void collision_bounds(token_t generated[$], logic [23:0] threshold, FrameResult result);
      int reached[SLOTS];
      logic [23:0] first_state[SLOTS];
      bit mixed[SLOTS];
      int kept_states[SLOTS];
      bit kept_seen[longint];
      result.collisions_min = 0;
      result.collisions_max = 0;
      for (int i = 0; i < SLOTS; i++) begin
        reached[i] = 0;
        mixed[i] = 0;
        kept_states[i] = 0;
      end
      foreach (generated[g]) begin
        int slot;
        logic [23:0] state;
        longint key;
        state = generated[g][23:0];
        slot = slot_of(state);
        if (reached[slot] == 0)
          first_state[slot] = state;
        else if (state != first_state[slot])
          mixed[slot] = 1;
        reached[slot]++;
        key = longint'(slot) * 64'h100_0000 + longint'(state);
        if (generated[g][47:24] <= threshold && !kept_seen.exists(key)) begin
          kept_seen[key] = 1;
          kept_states[slot]++;
        end
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (kept_states[i] > 1)
          result.collisions_min += kept_states[i] - 1;
        if (mixed[i])
          result.collisions_max += reached[i] - 1;
      end
      if (result.collisions_min > 1023)
        result.collisions_min = 1023;
      if (result.collisions_max > 1023)
        result.collisions_max = 1023;
    endfunction

    // One stream-frame, in dispatch order. Returns null and sets problem
    // when the bench gave the model something it cannot predict.
    function FrameResult decode(ScoreBlock block);
      FrameResult result;
      StreamState history;
      token_t previous[$];
      bit skipped[$];
      token_t table_slots[SLOTS];
      bit slot_valid[SLOTS];
      logic [23:0] best;
      logic [23:0] threshold;
      logic [15:0] beam;
      int lane;
      int kept;
      int best_index;

      result = new();
      result.stream = block.stream;
      lane = block.lane();
      history = streams[block.stream];

      // step 1: fresh start or the stored survivors
      result.fresh = history.fresh;
      if (history.fresh) begin
        result.frame = 0;
        previous.push_back(make_token(start_state, 0, 0));
        beam = beam_init;
        result.reload_beats = 0;
      end else begin
        result.frame = (history.frame + 1) % 65536;
        previous = history.survivors;
        beam = history.beam;
        result.reload_beats = (previous.size() + 3) / 4;
      end
      result.reload_half = (result.frame + 1) % 2;

      // reload beats with an error give no tokens
      foreach (previous[i])
        skipped.push_back(0);
      for (int q = 0; q < result.reload_beats; q++)
        if (read_error.exists(survivor_address(block.stream, result.reload_half, q))) begin
          result.read_error = 1;
          for (int k = 4 * q; k < 4 * q + 4 && k < previous.size(); k++)
            skipped[k] = 1;
        end

      // step 2: score replicas
      kept = block.kept();
      result.score_beats = kept;
      result.score_format = block.malformed();
      for (int b = 0; b < kept; b++) begin
        for (int k = 0; k < 16; k++)
          replica[lane][16*b+k] = block.data[b][16*k +: 16];
        row_known[lane][b] = 1;
      end

      // steps 3 to 5: expand, keep the minimum per slot
      for (int i = 0; i < SLOTS; i++)
        slot_valid[i] = 0;
      best = COST_MAX;
      result.arcs = 0;
      result.tokens = 0;
      begin
        token_t generated[$];
        foreach (previous[i]) begin
          logic [23:0] state;
          logic [23:0] cost;
          int lines;
          bit long_state;
          bit finished;
          bit failed;

          if (skipped[i])
            continue;
          state = previous[i][23:0];
          cost = previous[i][47:24];
          lines = line_count(state);
          long_state = (lines == 0);
          if (long_state)
            lines = 64;
          finished = 0;
          failed = 0;
          for (int k = 0; k < lines && !finished; k++) begin
            beat_addr_t address;
            beat_t line;
            address = line_address(state + 24'(k));

            // A failed line has no arcs and no flags. Its flags are unknown,
            // so it ends a long state, and it raises no format error itself.
            failed = read_error.exists(address);
            if (failed) begin
              result.read_error = 1;
              if (long_state)
                break;
              continue;
            end
            if (!graph.exists(address)) begin
              problem = $sformatf("line 0x%0h of state %0d is not in the graph", address, state);
              return null;
            end
            line = graph[address];
            for (int a = 0; a < 4 && !finished; a++) begin
              logic [63:0] arc;
              logic [10:0] label;
              logic [23:0] token_cost;
              arc = line[64*a +: 64];
              label = arc[50:40];
              if (!row_known[lane][label >> 4]) begin
                problem = $sformatf("lane %0d score row %0d is unknown", lane, label >> 4);
                return null;
              end
              token_cost = add_cost(add_cost(cost, {8'b0, arc[39:24]}), {8'b0, replica[lane][label]});
              generated.push_back(make_token(arc[23:0], token_cost, i[15:0]));
              result.arcs++;
              if (token_cost < best)
                best = token_cost;
              if (arc[63]) begin
                finished = 1;
                if (!long_state && k != lines - 1)
                  result.arc_format = 1;
              end
            end
          end
          if (!finished && !failed)
            result.arc_format = 1;
        end

        // the exact prune stands in for the running minimum
        threshold = add_cost(best, {8'b0, beam});
        result.tokens = generated.size();
        result.passed = 0;
        foreach (generated[g]) begin
          int slot;
          if (generated[g][47:24] > threshold)
            continue;
          result.passed++;
          slot = slot_of(generated[g][23:0]);
          if (!slot_valid[slot] || token_less(generated[g], table_slots[slot])) begin
            table_slots[slot] = generated[g];
            slot_valid[slot] = 1;
          end
        end
        collision_bounds(generated, threshold, result);
      end

      // step 6: survivors in slot order, relative to the best cost
      best_index = 0;
      for (int slot = 0; slot < SLOTS && result.survivors.size() < MAX_SURVIVORS; slot++)
        if (slot_valid[slot]) begin
          token_t entry;
          entry = table_slots[slot];
          entry[47:24] = entry[47:24] - best;
          result.survivors.push_back(entry);
        end
      foreach (result.survivors[i])
        if (result.survivors[i][47:24] == 0) begin
          best_index = i;
          break;
        end
      result.empty = (result.survivors.size() == 0);

      // write errors on the spill and on the record
      for (int q = 0; q < result.spill_beats(); q++)
        if (write_error.exists(survivor_address(block.stream, result.frame % 2, q)))
          result.write_error = 1;
      result.record_write_error = write_error.exists(record_address(block.stream, result.frame));

      // step 7: record and stream history
      foreach (result.record[w]) begin
        result.record[w] = 0;
        result.record_mask[w] = 32'hFFFF_FFFF;
      end
      result.record_mask[1][25:16] = 0;
      result.record[0][15:0] = result.frame[15:0];
      result.record[0][25:16] = block.stream[9:0];
      result.record[0][26] = result.empty;
      result.record[0][27] = result.fresh;
      result.record[0][28] = result.score_format;
      result.record[0][29] = result.read_error || result.write_error;
      result.record[0][30] = result.arc_format;
      result.record[1][9:0] = result.survivors.size();
      result.record[2][23:0] = best;
      if (!result.empty) begin
        result.record[3][9:0] = best_index[9:0];
        result.record[4][23:0] = result.survivors[best_index][23:0];
        result.record[5][15:0] = result.survivors[best_index][63:48];
      end
      result.record[6][15:0] = beam;
      result.record[6][31:16] = next_beam(beam, result.survivors);
      result.record[7][15:0] = result.arcs > 65535 ? 16'hFFFF : result.arcs[15:0];

      history.fresh = 0;
      history.frame = result.frame;
      history.beam = result.record[6][31:16];
      history.survivors = result.survivors;

      // registers
      count_frames++;
      count_arcs += result.arcs[31:0];
      if (result.empty)
        count_empty++;
      if (result.score_format)
        error_bits[0] = 1;
      if (result.read_error)
        error_bits[1] = 1;
      if (result.write_error || result.record_write_error)
        error_bits[2] = 1;
      if (result.arc_format)
        error_bits[3] = 1;
      return result;
    endfunction
  endclass

endpackage
