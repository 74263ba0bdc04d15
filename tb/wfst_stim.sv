// Random and directed graphs and score blocks for the testbench

package wfst_stim;

  import wfst_pkg::*;
  import wfst_model::*;

  // A graph by line number. The bench copies it into the memory model and
  // into the reference model at GRAPH_BASE.
  class Graph;
    logic [23:0] region[4];
    logic [23:0] states[$];
    int lines_of[int];
    beat_t lines[int];
    int end_line;

    function int line_count_of(logic [23:0] state);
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

    // States packed by region from line first_line: one, two, three and
    // four-line states, then long states of 5 to long_max_lines lines.
    function void layout(int first_line, int one, int two, int three, int four,
                         int long_count, int long_max_lines, Rng rng);
      int line;
      line = first_line;
      states.delete();
      lines_of.delete();
      lines.delete();
      for (int i = 0; i < one; i++) begin
        states.push_back(line);
        lines_of[line] = 1;
        line += 1;
      end
      region[0] = line;
      for (int i = 0; i < two; i++) begin
        states.push_back(line);
        lines_of[line] = 2;
        line += 2;
      end
      region[1] = line;
      for (int i = 0; i < three; i++) begin
        states.push_back(line);
        lines_of[line] = 3;
        line += 3;
      end
      region[2] = line;
      for (int i = 0; i < four; i++) begin
        states.push_back(line);
        lines_of[line] = 4;
        line += 4;
      end
      region[3] = line;
      for (int i = 0; i < long_count; i++) begin
        int count;
        count = rng.range(5, long_max_lines);
        states.push_back(line);
        lines_of[line] = count;
        line += count;
      end
      end_line = line;
    endfunction

    // a long state of count lines after the layout
    function logic [23:0] reserve_long(int count);
      logic [23:0] state;
      state = end_line;
      states.push_back(state);
      lines_of[state] = count;
      end_line += count;
      return state;
    endfunction

    // clear every last flag of a state, so that it runs to the line limit
    function void unterminate(logic [23:0] state);
      for (int k = 0; k < lines_of[state]; k++)
        for (int a = 0; a < 4; a++)
          lines[state+k][64*a+63] = 0;
    endfunction

    // a state with the given arcs, the last one flagged by the caller
    function void add_state(logic [23:0] state, logic [63:0] arcs[$], Rng rng);
      int count;
      count = (arcs.size() + 3) / 4;
      states.push_back(state);
      lines_of[state] = count;
      place(state, arcs, count, rng);
    endfunction

    // Write a state's arcs into its lines. Arcs past the last one are
    // random padding, with random last flags, which must never be evaluated.
    function void place(logic [23:0] state, logic [63:0] arcs[$], int count, Rng rng);
      for (int k = 0; k < count; k++) begin
        beat_t line;
        line = rng.beat();
        for (int a = 0; a < 4; a++)
          if (4 * k + a < arcs.size())
            line[64*a +: 64] = arcs[4*k+a];
        lines[state + k] = line;
      end
    endfunction

    // Random arcs for every state. bad_percent of the region states get a
    // last flag that disagrees with their region (early, or missing).
    function void fill(Rng rng, bit full_lines, int weight_max, int label_max,
                       int bad_percent, int targets);
      if (targets == 0 || targets > states.size())
        targets = states.size();
      foreach (states[i]) begin
        logic [63:0] arcs[$];
        int count;
        int arc_count;
        bit long_state;
        count = lines_of[states[i]];
        long_state = (line_count_of(states[i]) == 0);
        arc_count = full_lines ? 4 * count : rng.range(4 * (count - 1) + 1, 4 * count);
        for (int a = 0; a < arc_count; a++)
          arcs.push_back(make_arc(states[rng.below(targets)], 16'(rng.range(0, weight_max)),
                                  11'(rng.range(0, label_max)), 12'(rng.next()), a == arc_count - 1));
        if (!long_state && rng.chance(bad_percent)) begin
          if (count > 1 && rng.chance(50)) begin
            arcs[rng.below(4 * (count - 1))][63] = 1;
          end else begin
            arc_count = 4 * count;
            while (arcs.size() < arc_count)
              arcs.push_back(make_arc(states[rng.below(targets)], 16'(rng.range(0, weight_max)),
                                      11'(rng.range(0, label_max)), 12'(rng.next()), 0));
            foreach (arcs[a])
              arcs[a][63] = 0;
          end
        end
        place(states[i], arcs, count, rng);
      end
    endfunction

    // lines of multi-line states other than their final line
    function void inner_lines(ref int result[$]);
      result.delete();
      foreach (states[i]) begin
        int count;
        count = line_count_of(states[i]);
        for (int k = 0; k < count - 1; k++)
          result.push_back(states[i] + k);
      end
    endfunction
  endclass

  // score blocks
  function automatic ScoreBlock normal_block(int stream, Rng rng, int score_max);
    ScoreBlock block;
    block = new(stream);
    for (int b = 0; b < BEATS_PER_BLOCK; b++) begin
      beat_t value;
      for (int k = 0; k < 16; k++)
        value[16*k +: 16] = 16'(rng.range(0, score_max));
      block.add(value, stream[9:0], b == BEATS_PER_BLOCK - 1);
    end
    return block;
  endfunction

  function automatic ScoreBlock constant_block(int stream, logic [15:0] score);
    ScoreBlock block;
    block = new(stream);
    for (int b = 0; b < BEATS_PER_BLOCK; b++)
      block.add({16{score}}, stream[9:0], b == BEATS_PER_BLOCK - 1);
    return block;
  endfunction

  // last flag on beat count - 1
  function automatic ScoreBlock short_block(int stream, int count, Rng rng, int score_max);
    ScoreBlock block;
    block = normal_block(stream, rng, score_max);
    while (block.data.size() > count) begin
      void'(block.data.pop_back());
      void'(block.beat_stream.pop_back());
      void'(block.last.pop_back());
    end
    block.last[count-1] = 1;
    return block;
  endfunction

  function automatic ScoreBlock unterminated_block(int stream, Rng rng, int score_max);
    ScoreBlock block;
    block = normal_block(stream, rng, score_max);
    block.last[BEATS_PER_BLOCK-1] = 0;
    return block;
  endfunction

  // one beat names another stream of the same lane
  function automatic ScoreBlock mixed_stream_block(int stream, int beat, Rng rng, int score_max);
    ScoreBlock block;
    block = normal_block(stream, rng, score_max);
    block.beat_stream[beat] = {stream[9:7], 7'(stream[6:0] + 1)};
    return block;
  endfunction

endpackage
