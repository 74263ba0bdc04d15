// Test sequences and the stream-frame checker of the testbench

package wfst_bench;

  import wfst_pkg::*;
  import wfst_model::*;
  import wfst_stim::*;
  import wfst_axi::*;
  import wfst_scores::*;

  // figures of the last workload phase, for the lane counters
  event workload_read;
  string workload_figure;
  longint workload_hit_arcs;
  longint workload_hit_cycles;

  class StreamPending;
    FrameResult frames[$];
  endclass

  class Bench;
    virtual wfst_clocks sys;
    virtual wfst_reg_driver regs;
    virtual wfst_tap_driver tap;
    AxiMemory axi;
    ScoreSource scores;
    int hold_cycles;
    int longest_hold;
    int hold_stream;
    bit hold_armed;
    bit trace;

    // -------------------------------------------------------------------
    // run state

    Reference model;
    Rng rng;
    string test_name;
    int seed;
    int errors;
    longint core_cycle;
    longint reset_release_cycle;
    bit bist_mode;
    realtime limit_ns;
    realtime last_progress;
    realtime record_wait_ns;

    StreamPending pending[1024];
    FrameResult other_outcome[int];
    int pending_total;
    beat_t spilled[int];
    int spilled_count[1024];
    bit reload_seen[int];
    int reload_count[1024];
    int records_seen;
    longint collisions_sum;
    bit collisions_saturated;
    longint misses_seen;
    longint tokens_total;
    longint passed_total;
    int flag_counts[5];
    longint frame_cycle_floor;
    int started_count[1024];
    bit sent[1024];
    int recorded_count[1024];
    int overlaps;
    int shared_misses;
    int lane_records[8];
    bit lane_overlap[8];
    longint first_miss_cycle;
    longint last_miss_cycle;

    function new(virtual wfst_clocks clocks, virtual wfst_reg_driver register_port,
                 virtual wfst_tap_driver test_port, string name, int seed_value);
      sys = clocks;
      trace = $test$plusargs("trace");
      regs = register_port;
      tap = test_port;
      test_name = name;
      seed = seed_value;
      rng = new(seed);
      model = new();
      axi = new(model, seed * 3 + 1);
      scores = new(seed * 5 + 2);
      for (int s = 0; s < 1024; s++) begin
        pending[s] = new();
        spilled_count[s] = 0;
        reload_count[s] = 0;
        started_count[s] = 0;
        recorded_count[s] = 0;
      end
      errors = 0;
      core_cycle = 0;
      bist_mode = 0;
      pending_total = 0;
      records_seen = 0;
      collisions_sum = 0;
      collisions_saturated = 0;
      misses_seen = 0;
      tokens_total = 0;
      passed_total = 0;
      overlaps = 0;
      shared_misses = 0;
      foreach (lane_records[l]) begin
        lane_records[l] = 0;
        lane_overlap[l] = 0;
      end
      frame_cycle_floor = 0;
      foreach (flag_counts[f])
        flag_counts[f] = 0;
      hold_stream = -1;
      hold_armed = 0;
      hold_cycles = 0;
      longest_hold = 0;
      foreach (sent[s])
        sent[s] = 0;
      limit_ns = 0;
      last_progress = 0;
      record_wait_ns = 200000.0;
      first_miss_cycle = -1;
      last_miss_cycle = -1;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 30)
        $display("ERROR %0t [%s seed %0d] %s", $realtime, test_name, seed, text);
    endfunction

    function int total_errors();
      return errors + axi.errors + regs.errors + tap.errors;
    endfunction

    task finish();
      #1;
      $display("checked %0d stream-frames in %0d core cycles: %0d empty, %0d fresh, %0d malformed blocks, %0d AXI errors, %0d bad last flags",
               records_seen, core_cycle, flag_counts[0], flag_counts[1], flag_counts[2], flag_counts[3], flag_counts[4]);
      if (total_errors() == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", total_errors());
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // -------------------------------------------------------------------
    // checks on every answered write and accepted read

    function void drop_pending();
      for (int s = 0; s < 1024; s++)
        pending[s].frames.delete();
      other_outcome.delete();
      pending_total = 0;
      spilled.delete();
      reload_seen.delete();
      foreach (spilled_count[s]) begin
        spilled_count[s] = 0;
        reload_count[s] = 0;
      end
    endfunction

    function string token_text(token_t token);
      return $sformatf("(state %0d cost %0d bp %0d)", token[23:0], token[47:24], token[63:48]);
    endfunction

    function void check_reload(Burst burst);
      int stream;
      FrameResult expected;
      stream = burst.stream();
      if (pending[stream].frames.size() == 0) begin
        fail($sformatf("reload of stream %0d, which has no block", stream));
        return;
      end
      expected = pending[stream].frames[0];
      if (expected.fresh) begin
        fail($sformatf("stream %0d frame %0d: reload while a fresh stream-frame is pending", stream, expected.frame));
        return;
      end
      if (burst.address[12] != expected.reload_half[0])
        fail($sformatf("stream %0d frame %0d: reload of half %0d", stream, expected.frame, burst.address[12]));
      for (int k = 0; k < burst.length; k++) begin
        int beat;
        beat = int'(burst.address[11:5]) + k;
        if (beat >= expected.reload_beats)
          fail($sformatf("stream %0d frame %0d: reload of beat %0d past %0d survivors", stream, expected.frame,
                         beat, (expected.reload_beats)));
        if (reload_seen.exists(stream * 128 + beat))
          fail($sformatf("stream %0d frame %0d: beat %0d reloaded twice", stream, expected.frame, beat));
        reload_seen[stream * 128 + beat] = 1;
        reload_count[stream]++;
      end
    endfunction

    function void record_spill(Burst burst);
      int stream;
      int half;
      stream = burst.stream();
      half = burst.address[12];
      if (pending[stream].frames.size() == 0) begin
        fail($sformatf("spill of stream %0d, which has no block", stream));
        return;
      end
      if (half != pending[stream].frames[0].frame % 2)
        fail($sformatf("stream %0d frame %0d: spill to half %0d", stream, pending[stream].frames[0].frame, half));
      for (int k = 0; k < burst.length; k++) begin
        int key;
        key = stream * 256 + half * 128 + int'(burst.address[11:5]) + k;
        if (spilled.exists(key))
          fail($sformatf("stream %0d: survivor beat %0d written twice", stream, key % 128));
        spilled[key] = burst.beats[k];
        spilled_count[stream]++;
      end
    endfunction

    function void check_record(Burst burst);
      beat_t seen;
      int stream;
      int frame;
      FrameResult expected;
      string where;
      seen = burst.beats[0];
      stream = int'(seen[25:16]);
      frame = int'(seen[15:0]);
      where = $sformatf("stream %0d frame %0d", stream, frame);
      if (burst.address[39:5] != model.record_address(stream, frame))
        fail($sformatf("%s: record at 0x%0h", where, burst.address));
      if (pending[stream].frames.size() == 0) begin
        fail($sformatf("%s: record without a block", where));
        return;
      end
      expected = pending[stream].frames.pop_front();
      pending_total--;
      recorded_count[stream]++;
      lane_records[stream >> 7]++;
      if (scores.outstanding[stream >> 7] > 0)
        scores.outstanding[stream >> 7]--;
      records_seen++;
      last_progress = $realtime;
      where = $sformatf("stream %0d frame %0d (lane %0d)", stream, expected.frame, stream >> 7);
      for (int f = 0; f < 5; f++)
        if (seen[26+f])
          flag_counts[f]++;
      frame_cycle_floor += 2 * expected.score_beats - 1;
      if (seen[57:48] == 10'h3FF)
        collisions_saturated = 1;
      collisions_sum += seen[57:48];

      // A stream-frame that may end either way is held to the outcome whose
      // survivor count its record shows, and to neither if it shows another.
      if (other_outcome.exists(stream)) begin
        FrameResult other;
        other = other_outcome[stream];
        other_outcome.delete(stream);
        if (int'(seen[41:32]) == other.survivors.size()) begin
          expected = other;
        end else if (int'(seen[41:32]) != expected.survivors.size()) begin
          fail($sformatf("%s: %0d survivors, expected %0d or %0d", where, seen[41:32], expected.survivors.size(),
                         other.survivors.size()));
          forget_frame(stream);
          return;
        end
      end

      // record words
      for (int w = 0; w < 8; w++)
        if (((seen[32*w +: 32] ^ expected.record[w]) & expected.record_mask[w]) != 0)
          fail($sformatf("%s: record word %0d is 0x%08h, expected 0x%08h", where, w, seen[32*w +: 32],
                         expected.record[w]));
      if (seen[63:58] != 0 || seen[47:42] != 0)
        fail($sformatf("%s: record word 1 has bits outside its fields: 0x%08h", where, seen[63:32]));
      if (int'(seen[57:48]) < expected.collisions_min || int'(seen[57:48]) > expected.collisions_max)
        fail($sformatf("%s: %0d collisions, expected %0d to %0d", where, seen[57:48], expected.collisions_min,
                       expected.collisions_max));

      // survivors
      for (int q = 0; q < expected.spill_beats(); q++) begin
        int key;
        key = stream * 256 + (expected.frame % 2) * 128 + q;
        if (!spilled.exists(key)) begin
          fail($sformatf("%s: survivor beat %0d of %0d not written", where, q, expected.spill_beats()));
        end else if (spilled[key] != expected.spill_beat(q)) begin
          for (int k = 0; k < 4; k++)
            if (spilled[key][64*k +: 64] != expected.spill_beat(q)[64*k +: 64]) begin
              fail($sformatf("%s: survivor %0d is %s, expected %s", where, 4 * q + k,
                             token_text(spilled[key][64*k +: 64]), token_text(expected.spill_beat(q)[64*k +: 64])));
              break;
            end
        end
      end
      if (spilled_count[stream] != expected.spill_beats())
        fail($sformatf("%s: %0d survivor beats written, expected %0d", where, spilled_count[stream],
                       expected.spill_beats()));
      if (reload_count[stream] != expected.reload_beats)
        fail($sformatf("%s: %0d survivor beats reloaded, expected %0d", where, reload_count[stream],
                       expected.reload_beats));
      forget_frame(stream);
    endfunction

    // the spill and reload beats of a checked stream-frame
    function void forget_frame(int stream);
      for (int key = stream * 256; key < stream * 256 + 256; key++)
        if (spilled.exists(key))
          spilled.delete(key);
      for (int key = stream * 128; key < stream * 128 + 128; key++)
        if (reload_seen.exists(key))
          reload_seen.delete(key);
      spilled_count[stream] = 0;
      reload_count[stream] = 0;
    endfunction

    function void process_log();
      while (axi.log.size() > 0) begin
        Burst burst;
        burst = axi.log.pop_front();
        if (trace)
          $display("%0t %s id %0d addr 0x%0h len %0d stream %0d%s", $realtime,
                   burst.write ? (burst.id[0] ? "record" : "spill") : (burst.id[0] ? "reload" : "miss"),
                   burst.id, burst.address, burst.length, burst.stream(),
                   burst.write && burst.id[0] ? $sformatf(" frame %0d", burst.beats[0][15:0]) : "");
        if (!burst.write && !burst.id[0]) begin
          misses_seen++;
          if (first_miss_cycle < 0)
            first_miss_cycle = core_cycle;
          last_miss_cycle = core_cycle;
          for (int id = 0; id < 16; id += 2)
            if (id != burst.id)
              foreach (axi.reads[id].items[k])
                if (axi.reads[id].items[k].address == burst.address)
                  shared_misses++;
          // A miss after the lane's next block came in whole, while an older
          // stream-frame still waits for its record, is a decode that
          // overlaps the spill.
          if (scores.finished[burst.id[3:1]] - lane_records[burst.id[3:1]] >= 2)
            lane_overlap[burst.id[3:1]] = 1;
        end else if (!burst.write)
          check_reload(burst);
        else if (!burst.id[0])
          record_spill(burst);
        else
          check_record(burst);
      end
    endfunction

    // once a cycle, from the testbench top
    function void tick(logic valid, logic ready, logic [9:0] stream);
      core_cycle++;
      if (sys.core_rst_n)
        process_log();

      // a block starting while its stream's previous stream-frame is unfinished
      while (scores.started.size() > 0) begin
        ScoreBlock block;
        block = scores.started.pop_front();
        if (trace)
          $display("%0t block of stream %0d starts", $realtime, block.stream);
        started_count[block.stream]++;
        scores.outstanding[block.lane()]++;
        if (block.stream == hold_stream)
          hold_armed = 1;
        if (started_count[block.stream] - recorded_count[block.stream] >= 2)
          overlaps++;
      end

      // Longest stall of the port once the held block's first beat is in.
      // That beat waits inside the ingress buffer, so the beat on offer may
      // belong to any lane.
      if (hold_armed && valid && ready !== 1'b1) begin
        hold_cycles++;
        if (hold_cycles > longest_hold)
          longest_hold = hold_cycles;
      end else begin
        hold_cycles = 0;
      end
    endfunction

    task watchdog();
      forever begin
        #1000;
        if (limit_ns > 0 && $realtime > limit_ns) begin
          fail($sformatf("watchdog: run exceeded %0.0f ns", limit_ns));
          finish();
        end
        if (pending_total > 0 && $realtime - last_progress > record_wait_ns) begin
          for (int s = 0; s < 1024; s++)
            if (pending[s].frames.size() > 0)
              fail($sformatf("watchdog: stream %0d frame %0d has no record after %0.0f us", s,
                             pending[s].frames[0].frame, record_wait_ns / 1000.0));
          finish();
        end
      end
    endtask

    // -------------------------------------------------------------------
    // resets

    task core_reset(int cycles);
      @(negedge sys.core_clk);
      #0.1;
      process_log();
      sys.core_rst_n = 0;
      model.core_reset();
      drop_pending();

      // A block whose first beat was taken on this edge can still wait in
      // the source's start queue, since the simulators order the source and
      // tick() differently. Counted after the reset, it would hold its lane
      // outstanding for a record that never comes.
      scores.started.delete();
      foreach (started_count[s]) begin
        started_count[s] = 0;
        recorded_count[s] = 0;
        sent[s] = 0;
      end
      foreach (scores.outstanding[l]) begin
        scores.outstanding[l] = 0;
        scores.finished[l] = 0;
        lane_records[l] = 0;
      end
      misses_seen = 0;
      collisions_sum = 0;
      collisions_saturated = 0;
      frame_cycle_floor = 0;
      #(sys.core_period * cycles);
      sys.core_rst_n = 1;
      reset_release_cycle = core_cycle;
    endtask

    task reg_reset(int cycles);
      @(negedge sys.reg_clk);
      #0.1;
      sys.reg_rst_n = 0;
      #(5.0 * cycles);
      sys.reg_rst_n = 1;
    endtask

    task tap_reset();
      #0.3;
      sys.trst_n = 0;
      #20;
      sys.trst_n = 1;
    endtask

    // all three at their minimum lengths, asserted together
    task reset_all();
      fork
        core_reset(16);
        reg_reset(8);
        tap_reset();
      join
      last_progress = $realtime;
    endtask

    task wait_core(int cycles);
      repeat (cycles)
        @(negedge sys.core_clk);
    endtask

    // -------------------------------------------------------------------
    // register access

    task reg_write(logic [9:0] word, logic [31:0] value);
      logic [31:0] ignored;
      bit ok;
      regs.access(1, word, value, ignored, ok);
      if (!ok)
        fail($sformatf("write of word 0x%0h did not complete", word));
      model.write_register(word, value);
    endtask

    task reg_read(logic [9:0] word, output logic [31:0] value);
      bit ok;
      regs.access(0, word, 0, value, ok);
      if (!ok)
        fail($sformatf("read of word 0x%0h did not complete", word));
    endtask

    task reg_expect(logic [9:0] word, string what);
      logic [31:0] value;
      logic [31:0] expected;
      logic [31:0] mask;
      reg_read(word, value);
      expected = model.read_register(word, bist_mode, mask);
      if (((value ^ expected) & mask) != 0 || $isunknown(value))
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, {word, 2'b00}, value, expected));
    endtask

    // -------------------------------------------------------------------
    // set-up and traffic

    typedef struct {
      logic [10:0] graph_base;
      logic [16:0] surv_base;
      logic [18:0] trace_base;
      logic [23:0] start_state;
      logic [15:0] beam_init;
      logic [15:0] beam_min;
      logic [15:0] beam_max;
      logic [9:0] target;
      logic [3:0] shift;
    } settings_t;

    settings_t settings;

    function settings_t random_settings();
      settings_t result;
      result.graph_base = 11'(rng.next());
      do
        result.surv_base = 17'(rng.next());
      while (result.surv_base[16:6] == result.graph_base);
      do
        result.trace_base = 19'(rng.next());
      while (result.trace_base[18:8] == result.graph_base || result.trace_base[18:2] == result.surv_base);
      result.start_state = 0;
      result.beam_init = 16'(rng.range(200, 600));
      result.beam_min = 16'(rng.range(0, 60));
      result.beam_max = 16'(rng.range(600, 1500));
      result.target = 10'(rng.range(4, 64));
      result.shift = 4'(rng.range(2, 5));
      return result;
    endfunction

    // graph into memory and the model; any older graph is dropped from the model
    function void load_graph(Graph graph);
      model.graph.delete();
      foreach (graph.lines[line]) begin
        beat_addr_t address;
        address = {settings.graph_base, 24'(line)};
        model.graph[address] = graph.lines[line];
        axi.memory[address] = graph.lines[line];
      end
    endfunction

    task setup_registers(Graph graph);
      reg_write(REG_GRAPH_BASE, {21'b0, settings.graph_base});
      reg_write(REG_SURV_BASE, {15'b0, settings.surv_base});
      reg_write(REG_TRACE_BASE, {13'b0, settings.trace_base});
      reg_write(REG_START_STATE, {8'b0, settings.start_state});
      reg_write(REG_REGION1, {8'b0, graph.region[0]});
      reg_write(REG_REGION2, {8'b0, graph.region[1]});
      reg_write(REG_REGION3, {8'b0, graph.region[2]});
      reg_write(REG_REGION4, {8'b0, graph.region[3]});
      reg_write(REG_BEAM_INIT, {16'b0, settings.beam_init});
      reg_write(REG_BEAM_LIMITS, {settings.beam_max, settings.beam_min});
      reg_write(REG_TARGET, {12'b0, settings.shift, 6'b0, settings.target});
      reg_write(REG_CONTROL, 32'h1);
    endtask

    task send(ScoreBlock block);
      FrameResult expected;
      expected = model.decode(block);
      if (expected == null) begin
        fail($sformatf("bench: %s", model.problem));
        return;
      end
      tokens_total += expected.tokens;
      passed_total += expected.passed;
      pending[block.stream].frames.push_back(expected);
      pending_total++;
      sent[block.stream] = 1;
      scores.waiting.push_back(block);
    endtask

    // frames per stream, streams mixed at random but each in order
    task random_traffic(int streams[$], int frames, int score_max);
      int left[$];
      int total;
      foreach (streams[i])
        left.push_back(frames);
      total = frames * streams.size();
      while (total > 0) begin
        int pick;
        pick = rng.below(streams.size());
        while (left[pick] == 0)
          pick = (pick + 1) % streams.size();
        send(normal_block(streams[pick], rng, score_max));
        left[pick]--;
        total--;
      end
    endtask

    function int pick_stream(int lane);
      return lane * 128 + int'(rng.below(128));
    endfunction

    // a stream with no block since the last core reset, so it starts fresh
    function int fresh_stream(int lane);
      int stream;
      do
        stream = pick_stream(lane);
      while (sent[stream]);
      return stream;
    endfunction

    // distinct streams spread over the lanes
    task choose_streams(int count, ref int streams[$]);
      streams.delete();
      while (streams.size() < count) begin
        int stream;
        bit used;
        stream = pick_stream(streams.size() % 8);
        used = 0;
        foreach (streams[i])
          if (streams[i] == stream)
            used = 1;
        if (!used)
          streams.push_back(stream);
      end
    endtask

    // Wait until every queued block has its record and the lanes are idle
    task wait_idle(realtime timeout_ns);
      realtime start;
      logic [31:0] status;
      start = $realtime;
      while (pending_total > 0 || !scores.idle() || !axi.idle()) begin
        @(negedge sys.core_clk);
        if ($realtime - start > timeout_ns) begin
          for (int s = 0; s < 1024; s++)
            if (pending[s].frames.size() > 0)
              fail($sformatf("stream %0d frame %0d: no record after %0.0f ns", s, pending[s].frames[0].frame,
                             timeout_ns));
          finish();
        end
      end
      for (int i = 0; i < 50; i++) begin
        reg_read(REG_STATUS, status);
        if (status[8:0] == 0)
          break;
        if (i == 49)
          fail($sformatf("STATUS 0x%08h stays busy after the last record", status));
      end
    endtask

    // counters and ERROR against the model, with the cluster idle
    task check_counters(string what);
      logic [31:0] hit_arcs;
      logic [31:0] hit_cycles;
      logic [31:0] arcs;
      logic [31:0] misses;
      logic [31:0] collisions;
      logic [31:0] frame_cycles;
      reg_expect(REG_CNT_FRAMES, what);
      reg_expect(REG_CNT_ARCS, what);
      reg_expect(REG_CNT_EMPTY, what);
      reg_expect(REG_ERROR, what);
      reg_expect(REG_STATUS, what);
      reg_read(REG_CNT_ARCS, arcs);
      reg_read(REG_CNT_HIT_ARCS, hit_arcs);
      reg_read(REG_CNT_HIT_CYCLES, hit_cycles);
      reg_read(REG_CNT_MISSES, misses);
      reg_read(REG_CNT_EVICTIONS, collisions);
      reg_read(REG_CNT_FRAME_CYCLES, frame_cycles);
      if (longint'(frame_cycles) < frame_cycle_floor || frame_cycles < hit_cycles)
        fail($sformatf("%s: CNT_FRAME_CYCLES %0d, below the score load (%0d) or CNT_HIT_CYCLES (%0d)", what,
                       frame_cycles, frame_cycle_floor, hit_cycles));
      if (hit_arcs > arcs)
        fail($sformatf("%s: CNT_HIT_ARCS %0d above CNT_ARCS %0d", what, hit_arcs, arcs));
      if (longint'(hit_arcs) > longint'(ARC_LANES) * longint'(hit_cycles))
        fail($sformatf("%s: %0d hit arcs in %0d cycles", what, hit_arcs, hit_cycles));
      if (misses != misses_seen[31:0])
        fail($sformatf("%s: CNT_MISSES %0d, %0d miss reads seen", what, misses, misses_seen));
      if (collisions_saturated ? collisions < collisions_sum[31:0] : collisions != collisions_sum[31:0])
        fail($sformatf("%s: CNT_COLLISIONS %0d, records sum to %0d", what, collisions, collisions_sum));
    endtask

    task clear_counters();
      reg_write(REG_CONTROL, {29'b0, 1'b1, 1'b0, model.enable});
      misses_seen = 0;
      collisions_sum = 0;
      collisions_saturated = 0;
      frame_cycle_floor = 0;
    endtask

    task flush();
      reg_write(REG_CONTROL, {30'b0, 1'b1, model.enable});
    endtask

    // -------------------------------------------------------------------
    // TAP helpers

    task tap_instruction(logic [3:0] code);
      logic [63:0] captured;
      tap.shift(1, {60'b0, code}, 4, captured);
      if (captured[3:0] !== 4'b0101)
        fail($sformatf("instruction register captured %b", captured[3:0]));
    endtask

    task tap_data(logic [63:0] value, int count, output logic [63:0] result);
      tap.shift(0, value, count, result);
    endtask

    task tap_idcode(string what);
      logic [63:0] result;
      tap_data(0, 32, result);
      if (result[31:0] !== IDCODE_VALUE)
        fail($sformatf("%s: IDCODE reads 0x%08h", what, result[31:0]));
    endtask

    task set_test_control(logic [1:0] value);
      logic [63:0] result;
      tap_instruction(IR_SCAN_SETUP);
      tap_data({62'b0, value}, 2, result);
      bist_mode = value[0];
    endtask

    // -------------------------------------------------------------------
    // common graphs

    // 256 one-line states reached from a long start state with one arc to
    // each of them, so that two frames warm a lane's whole cache
    function Graph warm_graph(bit full_lines, int weight_max);
      Graph graph;
      logic [63:0] arcs[$];
      graph = new();
      graph.layout(0, 256, 0, 0, 0, 0, 5, rng);
      graph.fill(rng, full_lines, weight_max, 2047, 0, 0);
      for (int s = 0; s < 256; s++)
        arcs.push_back(make_arc(24'(s), 0, 11'(rng.below(2048)), 0, s == 255));
      graph.states.push_back(256);
      graph.lines_of[256] = 64;
      graph.place(256, arcs, 64, rng);
      return graph;
    endfunction

    function Graph random_graph(int bad_percent);
      Graph graph;
      graph = new();
      graph.layout(rng.range(0, 4000), rng.range(30, 60), rng.range(10, 25), rng.range(6, 14),
                   rng.range(4, 10), rng.range(2, 5), 12, rng);
      graph.fill(rng, 0, 300, 2047, bad_percent, 0);
      return graph;
    endfunction

    // -------------------------------------------------------------------
    // helpers for the tests

    task wait_records(int count);
      int target;
      realtime start;
      target = records_seen + count;
      start = $realtime;
      while (records_seen < target) begin
        @(negedge sys.core_clk);
        if ($realtime - start > 100000.0) begin
          fail($sformatf("only %0d of %0d records arrived", records_seen + count - target, count));
          finish();
        end
      end
    endtask

    task setup_model(Graph graph);
      model.write_register(REG_GRAPH_BASE, {21'b0, settings.graph_base});
      model.write_register(REG_SURV_BASE, {15'b0, settings.surv_base});
      model.write_register(REG_TRACE_BASE, {13'b0, settings.trace_base});
      model.write_register(REG_START_STATE, {8'b0, settings.start_state});
      model.write_register(REG_REGION1, {8'b0, graph.region[0]});
      model.write_register(REG_REGION2, {8'b0, graph.region[1]});
      model.write_register(REG_REGION3, {8'b0, graph.region[2]});
      model.write_register(REG_REGION4, {8'b0, graph.region[3]});
      model.write_register(REG_BEAM_INIT, {16'b0, settings.beam_init});
      model.write_register(REG_BEAM_LIMITS, {settings.beam_max, settings.beam_min});
      model.write_register(REG_TARGET, {12'b0, settings.shift, 6'b0, settings.target});
      model.write_register(REG_CONTROL, 32'h1);
    endtask

    task reg_write_dut(logic [9:0] word, logic [31:0] value);
      logic [31:0] ignored;
      bit ok;
      regs.access(1, word, value, ignored, ok);
      if (!ok)
        fail($sformatf("write of word 0x%0h did not complete", word));
    endtask

    // the same writes, enable last, without touching the model
    task setup_dut(Graph graph);
      reg_write_dut(REG_GRAPH_BASE, {21'b0, settings.graph_base});
      reg_write_dut(REG_SURV_BASE, {15'b0, settings.surv_base});
      reg_write_dut(REG_TRACE_BASE, {13'b0, settings.trace_base});
      reg_write_dut(REG_START_STATE, {8'b0, settings.start_state});
      reg_write_dut(REG_REGION1, {8'b0, graph.region[0]});
      reg_write_dut(REG_REGION2, {8'b0, graph.region[1]});
      reg_write_dut(REG_REGION3, {8'b0, graph.region[2]});
      reg_write_dut(REG_REGION4, {8'b0, graph.region[3]});
      reg_write_dut(REG_BEAM_INIT, {16'b0, settings.beam_init});
      reg_write_dut(REG_BEAM_LIMITS, {settings.beam_max, settings.beam_min});
      reg_write_dut(REG_TARGET, {12'b0, settings.shift, 6'b0, settings.target});
      reg_write_dut(REG_CONTROL, 32'h1);
    endtask

    // Core reset, then traffic that starts in the first cycle after it: the
    // first beat waits at the port and the first register write is raised
    // at once. The model is programmed during the reset, because the cluster
    // takes no beat before the last write sets CONTROL.enable.
    task core_reset_and_restart(Graph graph, int streams[$], int frames, int cycles);
      ScoreBlock blocks[$];
      fork
        core_reset(cycles);
      join_none
      wait (sys.core_rst_n == 1'b0);
      setup_model(graph);
      for (int f = 0; f < frames; f++)
        foreach (streams[i]) begin
          ScoreBlock block;
          FrameResult expected;
          block = normal_block(streams[i], rng, 600);
          expected = model.decode(block);
          if (expected == null) begin
            fail($sformatf("bench: %s", model.problem));
            continue;
          end
          pending[block.stream].frames.push_back(expected);
          pending_total++;
          sent[block.stream] = 1;
          blocks.push_back(block);
        end
      wait (sys.core_rst_n == 1'b1);
      foreach (blocks[i])
        scores.waiting.push_back(blocks[i]);
      foreach (started_count[s]) begin
        started_count[s] = 0;
        recorded_count[s] = 0;
      end
      wait (sys.reg_rst_n == 1'b1);
      setup_dut(graph);
    endtask

    task check_error_clear(string what);
      reg_write(REG_ERROR, 32'h0);
      reg_expect(REG_ERROR, {what, ": ERROR after writing 0"});
      reg_write(REG_ERROR, 32'h5);
      reg_expect(REG_ERROR, {what, ": ERROR after writing 1 to bits 0 and 2"});
      reg_write(REG_ERROR, 32'hFFFF_FFFF);
      reg_expect(REG_ERROR, {what, ": ERROR after writing ones"});
    endtask

    function void slot_states(int slot, int count, ref logic [23:0] found[$]);
      found.delete();
      for (int state = 4096; found.size() < count; state++)
        if (slot_of(24'(state)) == slot)
          found.push_back(24'(state));
    endfunction

    function void set_axi(int ar, int aw, int w, int read_min, int read_max, int write_min, int write_max,
                          int interleave);
      axi.ar_ready_percent = ar;
      axi.aw_ready_percent = aw;
      axi.w_ready_percent = w;
      axi.read_latency_min = read_min;
      axi.read_latency_max = read_max;
      axi.write_latency_min = write_min;
      axi.write_latency_max = write_max;
      axi.interleave_percent = interleave;
    endfunction

    // -------------------------------------------------------------------
    // sustained workload

    task workload_phase(int streams[$], int frames, string figure, bit whole_frame);
      logic [31:0] hit_arcs;
      logic [31:0] hit_cycles;
      logic [31:0] arcs;
      logic [31:0] frame_cycles;
      longint tokens_before;
      longint passed_before;
      tokens_before = tokens_total;
      passed_before = passed_total;

      // Frame 0 takes the start state's 256 arcs at cost 0, and frame 1 reads
      // every line once, so the frames after it run on hits.
      for (int f = 0; f < frames; f++)
        foreach (streams[i])
          if (f == 0)
            send(constant_block(streams[i], 0));
          else
            send(normal_block(streams[i], rng, 255));
      wait_idle(400000.0);
      check_counters(figure);

      reg_read(REG_CNT_HIT_ARCS, hit_arcs);
      reg_read(REG_CNT_HIT_CYCLES, hit_cycles);
      reg_read(REG_CNT_ARCS, arcs);
      reg_read(REG_CNT_FRAME_CYCLES, frame_cycles);
      workload_figure = figure;
      workload_hit_arcs = hit_arcs;
      workload_hit_cycles = hit_cycles;
      -> workload_read;
      $display("%s: %0d hit arcs in %0d cycles, %0d arcs in %0d frame cycles, %0.2f of tokens within the beam",
               figure, hit_arcs, hit_cycles, arcs, frame_cycles,
               real'(passed_total - passed_before) / real'(tokens_total - tokens_before + 1));
      if (hit_cycles == 0)
        fail($sformatf("%s: no stream-frame ran without a miss", figure));
      else
        $display("FIGURE %s %0.2f", figure, real'(hit_arcs) / real'(hit_cycles));
      if (whole_frame && frame_cycles != 0)
        $display("FIGURE frame_arcs_per_cycle %0.2f", real'(arcs) / real'(frame_cycles));
    endtask

    task test_workload();
      Graph graph;
      int streams[$];
      int frames;
      int beam;
      limit_ns = 2000000;
      scores.lane_aware = 1;
      if (!$value$plusargs("frames=%d", frames))
        frames = 4;
      if (!$value$plusargs("beam=%d", beam))
        beam = 300;
      settings = random_settings();
      settings.start_state = 256;
      settings.beam_init = 16'(beam);
      settings.beam_min = 16'(beam);
      settings.beam_max = 16'(beam);
      settings.target = 10'd512;
      settings.shift = 0;
      set_axi(100, 100, 100, 2, 6, 2, 8, 30);
      scores.switch_percent = 100;

      // full four-arc lines
      graph = warm_graph(1, 255);
      load_graph(graph);
      setup_registers(graph);
      for (int lane = 0; lane < 8; lane++)
        streams.push_back(pick_stream(lane));
      workload_phase(streams, frames, "arcs_per_cycle", 1);

      // one to four arcs a state, after a flush and from fresh streams
      graph = warm_graph(0, 255);
      load_graph(graph);
      flush();
      clear_counters();
      foreach (streams[i])
        reg_write(REG_STREAM_RESET, streams[i]);
      workload_phase(streams, frames, "mixed_arcs_per_cycle", 0);
      $display("FIGURE cycles %0d", core_cycle);
    endtask

    // -------------------------------------------------------------------
    // random traffic with back-pressure, reordering and error responses

    task inject_errors(Graph graph, int streams[$]);
      int inner[$];

      // the first line of the start state, so that every lane meets a miss error
      model.read_error[model.line_address(settings.start_state)] = 1;

      // every reload of the first stream fails, so its later frames are empty
      for (int half = 0; half < 2; half++)
        for (int beat = 0; beat < 128; beat++)
          model.read_error[model.survivor_address(streams[0], half, beat)] = 1;
      graph.inner_lines(inner);
      foreach (inner[i])
        if (rng.chance(4))
          model.read_error[model.line_address(24'(inner[i]))] = 1;
      foreach (streams[i]) begin
        for (int half = 0; half < 2; half++)
          for (int beat = 0; beat < 16; beat++) begin
            if (rng.chance(3))
              model.read_error[model.survivor_address(streams[i], half, beat)] = 1;
            if (rng.chance(3))
              model.write_error[model.survivor_address(streams[i], half, beat)] = 1;
          end
        for (int frame = 0; frame < 64; frame++)
          if (rng.chance(4))
            model.write_error[model.record_address(streams[i], frame)] = 1;
      end
    endtask

    task test_traffic();
      Graph graph;
      int streams[$];
      int with_errors;
      int flushes;
      logic [23:0] unterminated;
      limit_ns = 2000000;
      if (!$value$plusargs("errors=%d", with_errors))
        with_errors = 0;
      settings = random_settings();
      graph = new();
      graph.layout(rng.range(0, 4000), rng.range(30, 60), rng.range(10, 25), rng.range(6, 14),
                   rng.range(4, 10), rng.range(2, 5), 12, rng);
      unterminated = graph.reserve_long(64);
      graph.fill(rng, 0, 300, 2047, with_errors ? 6 : 0, 0);
      if (with_errors)
        graph.unterminate(unterminated);
      do
        settings.start_state = graph.states[rng.below(graph.states.size() - 1)];
      while (with_errors && !(graph.line_count_of(settings.start_state) inside {[2:4]}));
      set_axi(60, 50, 60, 1, 30, 1, 30, 50);
      scores.idle_percent = 10;
      scores.switch_percent = 50;
      scores.max_active = 4;
      load_graph(graph);
      setup_registers(graph);
      choose_streams(8, streams);
      if (with_errors)
        inject_errors(graph, streams);

      random_traffic(streams, 2, 600);
      wait_idle(400000.0);
      check_counters("traffic");

      // Flushes while lines are being missed and filled may cost misses,
      // and nothing else.
      reg_write(REG_STREAM_RESET, streams[0]);
      reg_write(REG_STREAM_RESET, streams[5]);
      random_traffic(streams, with_errors ? 2 : 1, 600);
      flushes = 0;
      fork
        while (pending_total > 0) begin
          flush();
          flushes++;
          wait_core(150);
        end
        wait_idle(400000.0);
      join
      check_counters("traffic after STREAM_RESET");
      $display("%0d flushes during traffic", flushes);
      if (flushes == 0)
        fail("no flush was written while the lanes decoded");
      check_error_clear("traffic");
    endtask

    // -------------------------------------------------------------------
    // lines whose miss read fails

    int line_reads_expected[int];

    function logic [63:0] random_arc(logic [23:0] destination, bit last);
      return make_arc(destination, 16'(rng.range(0, 200)), 11'(rng.below(2048)), 12'(rng.next()), last);
    endfunction

    // All states from 0x1000 are long. One-line states 0x40 to 0x44, 0x100
    // to 0x111 and 0x300, a 64-line state at 0x1000, the five-line state
    // 0x2000 with 18 arcs, and right behind it the five-line state 0x2005,
    // whose 20 arcs all go to 0x300.
    function Graph error_lines_graph();
      Graph graph;
      logic [63:0] arcs[$];
      graph = new();
      for (int r = 0; r < 4; r++)
        graph.region[r] = 24'h1000;

      for (int a = 0; a < 4; a++)
        arcs.push_back(random_arc(24'h41 + 24'(a), a == 3));
      graph.add_state(24'h40, arcs, rng);
      for (int s = 'h41; s <= 'h44; s++) begin
        arcs.delete();
        arcs.push_back(random_arc(24'h40, 1));
        graph.add_state(24'(s), arcs, rng);
      end

      arcs.delete();
      for (int a = 0; a < 256; a++)
        arcs.push_back(random_arc(24'h41 + 24'(a % 4), a == 255));
      graph.add_state(24'h1000, arcs, rng);

      // padding arcs 2 and 3 of line 0x2004 carry no last flag
      arcs.delete();
      for (int a = 0; a < 18; a++)
        arcs.push_back(random_arc(24'h100 + 24'(a), a == 17));
      graph.add_state(24'h2000, arcs, rng);
      graph.lines[24'h2004][64*2+63] = 0;
      graph.lines[24'h2004][64*3+63] = 0;
      arcs.delete();
      for (int a = 0; a < 20; a++)
        arcs.push_back(random_arc(24'h300, a == 19));
      graph.add_state(24'h2005, arcs, rng);

      for (int s = 0; s < 18; s++) begin
        arcs.delete();
        for (int a = 0; a < 4; a++)
          arcs.push_back(random_arc(24'h140 + 24'((s + a) % 24), a == 3));
        graph.add_state(24'h100 + 24'(s), arcs, rng);
      end
      arcs.delete();
      arcs.push_back(random_arc(24'h301, 1));
      graph.add_state(24'h300, arcs, rng);
      return graph;
    endfunction

    // each case starts from an empty cache, zero counters and a clear ERROR
    task error_lines_start(logic [23:0] start_state);
      settings.start_state = start_state;
      reg_write(REG_START_STATE, {8'b0, start_state});
      flush();
      clear_counters();
      reg_write(REG_ERROR, 32'hF);
      axi.line_reads.delete();
    endtask

    // A block for the stream, and the model's prediction held to the
    // case's own figures
    task send_checked(string what, int stream, int arcs, int survivors, bit read_error);
      int count;
      FrameResult expected;
      count = pending[stream].frames.size();
      send(normal_block(stream, rng, 300));
      if (pending[stream].frames.size() == count)
        return;
      expected = pending[stream].frames[count];
      if (expected.arcs != arcs || expected.survivors.size() != survivors || expected.read_error != read_error ||
          expected.arc_format)
        fail($sformatf("bench: %s predicts %0d arcs, %0d survivors, error flag %0d and format flag %0d", what,
                       expected.arcs, expected.survivors.size(), expected.read_error, expected.arc_format));
      foreach (expected.survivors[i])
        if (expected.survivors[i][23:0] == 24'h300)
          fail($sformatf("bench: %s keeps state 0x300", what));
    endtask

    // miss reads of each line since the last check, against the lines expected
    function void check_line_reads(string what);
      foreach (axi.line_reads[address]) begin
        int line;
        int count;
        line = int'(address[23:0]);
        count = line_reads_expected.exists(line) ? line_reads_expected[line] : 0;
        if (axi.line_reads[address] != count)
          fail($sformatf("%s: line 0x%0h read %0d times, expected %0d", what, line, axi.line_reads[address],
                         count));
      end
      foreach (line_reads_expected[line])
        if (!axi.line_reads.exists(model.line_address(24'(line))))
          fail($sformatf("%s: line 0x%0h read 0 times, expected %0d", what, line, line_reads_expected[line]));
      axi.line_reads.delete();
      line_reads_expected.delete();
    endfunction

    task check_error_register(string what, logic [31:0] value);
      if (model.error_bits != value)
        fail($sformatf("bench: %s predicts ERROR 0x%0h, expected 0x%0h", what, model.error_bits, value));
      check_counters(what);
    endtask

    // The first read of the last line of a start state fails and every
    // later read answers OKAY. The line is read once and neither evaluated
    // nor cached, so a fresh stream-frame after it, if arcs is not 0, reads
    // the line again.
    task error_line_once(string what, int stream, logic [23:0] start_state, int lines, int failed_arcs,
                         int failed_survivors, int arcs, int survivors);
      beat_addr_t address;
      error_lines_start(start_state);
      address = model.line_address(start_state + 24'(lines - 1));
      model.read_error[address] = 1;
      send_checked(what, stream, failed_arcs, failed_survivors, 1);
      model.read_error.delete(address);
      axi.fail_once[address] = 1;
      wait_idle(400000.0);
      check_error_register(what, 32'h2);
      for (int k = 0; k < lines; k++)
        line_reads_expected[start_state + k] = 1;
      check_line_reads(what);
      if (arcs > 0) begin
        reg_write(REG_ERROR, 32'hF);
        reg_write(REG_STREAM_RESET, stream);
        send_checked({what, ", fresh again"}, stream, arcs, survivors, 0);
        wait_idle(400000.0);
        check_error_register({what, ", fresh again"}, 32'h0);
        line_reads_expected[start_state + lines - 1] = 1;
        check_line_reads({what, ", fresh again"});
      end
      axi.fail_once.delete();
    endtask

    // Every read of one line of state 0x2000 fails. The line ends the
    // state, so the lines behind it and state 0x2005 are never read, and
    // the next frame carries on from the tokens of the lines before it.
    task error_line_ends_state(string what, int stream, int failed_line, int next_arcs, int next_survivors);
      beat_addr_t address;
      error_lines_start(24'h2000);
      address = model.line_address(24'h2000 + 24'(failed_line));
      model.read_error[address] = 1;
      send_checked(what, stream, 4 * failed_line, 4 * failed_line, 1);
      if (next_arcs > 0)
        send_checked({what, ", next frame"}, stream, next_arcs, next_survivors, 0);
      wait_idle(400000.0);
      check_error_register(what, 32'h2);
      for (int k = 0; k <= failed_line; k++)
        line_reads_expected[24'h2000 + k] = 1;
      if (next_arcs > 0)
        for (int s = 0; s < 4 * failed_line; s++)
          line_reads_expected[24'h100 + s] = 1;
      check_line_reads(what);
      model.read_error.delete(address);
    endtask

    // Lanes 0, 3, 5 and 6 decode the cached 12-line state 0x3000 while
    // CONTROL.flush is written, a core cycle later in each round. Every read
    // of its lines but the first then fails, so each frame must evaluate
    // whole lines, at least the first, up to the first miss after the flush.
    // All arcs lead to state 0x41 at one cost, so the survivors and the
    // record match the model whatever the count, which the model cannot know
    // and the bench takes from the record. One-beat blocks keep the rounds
    // short. They decode with the rows of the lane's block in the cases
    // above and set the score_format flag, which the model predicts.
    task flush_against_hits(Graph graph, int rounds);
      logic [63:0] arcs[$];
      int lanes[4];
      int split_states;
      lanes = '{0, 3, 5, 6};
      for (int a = 0; a < 48; a++)
        arcs.push_back(make_arc(24'h41, 16'd20, 11'd7, 12'd0, a == 47));
      graph.add_state(24'h3000, arcs, rng);
      load_graph(graph);
      error_lines_start(24'h3000);
      split_states = 0;
      for (int round = 0; round < rounds; round++) begin
        int streams[4];
        FrameResult expected[4];

        // every line cached in the four lanes
        foreach (lanes[l])
          send(short_block(fresh_stream(lanes[l]), 1, rng, 300));
        wait_idle(400000.0);

        // flush once the four blocks are in
        foreach (streams[l]) begin
          streams[l] = fresh_stream(lanes[l]);
          send(short_block(streams[l], 1, rng, 300));
          expected[l] = pending[streams[l]].frames[$];
          expected[l].record_mask[0][29] = 0;
          expected[l].record_mask[7] = 0;
        end
        for (int k = 1; k < 12; k++)
          model.read_error[model.line_address(24'h3000 + 24'(k))] = 1;
        while (!scores.idle())
          @(negedge sys.core_clk);
        wait_core(round);
        flush();
        wait_idle(400000.0);
        model.read_error.delete();

        // whole lines, and the error flag with any line short of the last
        foreach (streams[l]) begin
          beat_t record;
          int evaluated;
          string where;
          record = axi.memory[model.record_address(streams[l], expected[l].frame)];
          evaluated = int'(record[224 +: 16]);
          where = $sformatf("flush against hits, round %0d, stream %0d", round, streams[l]);
          if (evaluated % 4 != 0)
            fail($sformatf("%s: %0d arcs of state 0x3000 evaluated, not whole lines", where, evaluated));
          if (record[29] != (evaluated < 48) || evaluated == 0)
            fail($sformatf("%s: %0d arcs evaluated with error flag %0d", where, evaluated, record[29]));
          if (record[29] && evaluated > 4)
            split_states++;
          model.count_arcs += 32'(evaluated) - 32'd48;
          if (record[29])
            model.error_bits[1] = 1;
        end
      end
      if (split_states == 0)
        fail("flush against hits: the flush never fell between hits of state 0x3000");
      check_counters("flush against hits");
      axi.line_reads.delete();
    endtask

    task test_error_lines();
      Graph graph;
      limit_ns = 1000000;
      scores.lane_aware = 1;
      settings = random_settings();
      settings.beam_init = 16'h4000;
      settings.beam_min = 16'h0;
      settings.beam_max = 16'hFFFF;
      settings.target = 10'h3FF;
      settings.shift = 0;
      set_axi(100, 100, 100, 1, 6, 2, 8, 30);
      graph = error_lines_graph();
      settings.start_state = 24'h40;
      load_graph(graph);
      setup_registers(graph);

      // a one-line state, stream 389 of lane 3 as miss ID {3, 0}
      error_line_once("one-line state 0x40", 389, 24'h40, 1, 0, 0, 4, 4);

      // the last line of a 64-line state, which ends the state anyway
      error_line_once("line 0x103F of state 0x1000", fresh_stream(5), 24'h1000, 64, 252, 4, 0, 0);

      // the line with the last flag, then a middle line
      error_line_ends_state("line 0x2004 of state 0x2000", fresh_stream(6), 4, 64, 19);
      error_line_ends_state("line 0x2002 of state 0x2000", fresh_stream(0), 2, 0, 0);

      // a flush between hits, with the reads after it failing
      flush_against_hits(graph, 8);
    endtask

    // -------------------------------------------------------------------
    // a flush in the fill of a line whose later reads fail

    longint flush_due;
    longint flush_begun;

    // State 0x40 is one line of four arcs to the one-line states 0x41 to
    // 0x44, which take slots of their own at every value of ARC_LANES.
    function Graph flush_fill_graph();
      Graph graph;
      logic [63:0] arcs[$];
      graph = new();
      for (int r = 0; r < 4; r++)
        graph.region[r] = 24'h1000;
      for (int a = 0; a < 4; a++)
        arcs.push_back(random_arc(24'h41 + 24'(a), a == 3));
      graph.add_state(24'h40, arcs, rng);
      return graph;
    endfunction

    // The model's outcome of a block whose stream is fresh if every read of
    // one line failed. The model is left as it was.
    function FrameResult outcome_without_line(ScoreBlock block, beat_addr_t address);
      FrameResult result;
      logic [31:0] frames;
      logic [31:0] arcs;
      logic [31:0] empty;
      logic [31:0] error_bits;
      frames = model.count_frames;
      arcs = model.count_arcs;
      empty = model.count_empty;
      error_bits = model.error_bits;
      model.read_error[address] = 1;
      result = model.decode(block);
      model.read_error.delete(address);
      model.stream_reset(block.stream);
      model.count_frames = frames;
      model.count_arcs = arcs;
      model.count_empty = empty;
      model.error_bits = error_bits;
      if (result == null)
        fail($sformatf("bench: %s", model.problem));
      return result;
    endfunction

    // One fresh stream-frame of state 0x40, sent just after an even edge of
    // reg_clk. With a flush, CONTROL.flush is begun lead core cycles after
    // that edge, so that it reaches the lanes at the same point of every
    // round, and the fabric holds the line's data until offset core cycles
    // after the flush was begun. Returns the core cycles from the block's
    // send to the line's data and the number of reads of the line.
    task flush_fill_round(int stream, beat_addr_t address, bit with_flush, longint lead, int offset,
                          output longint span, output int reads);
      ScoreBlock block;
      FrameResult whole;
      FrameResult none;
      longint sent_cycle;
      longint arrival;
      int count;
      beat_t record;
      beat_t survivors;
      string states;
      string where;

      // an empty cache and a fresh stream
      flush();
      reg_write(REG_STREAM_RESET, stream);
      axi.line_reads.delete();
      axi.first_answer.delete();
      axi.memory.delete(model.record_address(stream, 0));
      axi.memory.delete(model.survivor_address(stream, 0, 0));
      block = constant_block(stream, 16'h0);
      none = outcome_without_line(block, address);

      do
        @(posedge sys.reg_clk);
      while (sys.reg_edges % 2 != 0);
      @(negedge sys.core_clk);
      #0.1;
      sent_cycle = axi.cycle;
      flush_begun = -1;
      if (with_flush) begin
        flush_due = sent_cycle + lead;
        axi.hold_once[address] = flush_due + offset;
        fork
          begin
            while (axi.cycle < flush_due) begin
              @(negedge sys.core_clk);
              #0.1;
            end
            flush_begun = axi.cycle;
            flush();
          end
        join_none
      end
      send(block);
      if (none == null || pending[stream].frames.size() == 0)
        return;
      whole = pending[stream].frames[$];
      other_outcome[stream] = none;
      if (whole.survivors.size() != 4 || none.survivors.size() != 0 || whole.read_error || !none.read_error)
        fail($sformatf("bench: the model keeps %0d survivors after a good read and %0d after a failed one",
                       whole.survivors.size(), none.survivors.size()));
      wait_idle(400000.0);

      // the data's arrival against the flush
      reads = axi.line_reads.exists(address) ? axi.line_reads[address] : 0;
      arrival = axi.first_answer.exists(address) ? axi.first_answer[address] : -1;
      span = arrival - sent_cycle;
      where = with_flush ? $sformatf("flush begun %0d cycles before the data", offset) : "without a flush";
      if (arrival < 0)
        fail($sformatf("flush_fill, %s: line 0x40 was not answered", where));
      else if (with_flush && flush_begun < 0)
        fail($sformatf("flush_fill, %s: the round ended before the flush was begun", where));
      else if (with_flush && arrival - flush_begun != offset)
        fail($sformatf("flush_fill, %s: the data came %0d cycles after the flush was begun", where,
                       arrival - flush_begun));

      // the line whole from one read, or none of it after a second
      record = axi.memory.exists(model.record_address(stream, 0)) ? axi.memory[model.record_address(stream, 0)] : '0;
      survivors = axi.memory.exists(model.survivor_address(stream, 0, 0)) ?
                  axi.memory[model.survivor_address(stream, 0, 0)] : '0;
      count = int'(record[41:32]);
      states = "";
      for (int k = 0; k < count && k < 4; k++)
        states = {states, $sformatf(" 0x%0h", survivors[64*k +: 24])};
      if (reads < 1 || reads > 2 || count != (reads == 1 ? 4 : 0) || record[29] != (reads == 2))
        fail($sformatf("flush_fill, %s: line 0x40 read %0d times, %0d survivors%s, error flag %0d, expected four survivors and no flag after one read or none and the flag after two",
                       where, reads, count, states, record[29]));

      // the model takes the record's counts, which the check above judges
      model.count_arcs += 32'(record[224 +: 16]) - whole.arcs[31:0];
      if (count == 0)
        model.count_empty++;
      if (record[29])
        model.error_bits[1] = 1;
    endtask

    // Stream 389 of lane 3 decodes state 0x40 afresh in every round, and the
    // line's first read answers OKAY and every later one SLVERR. A first
    // round without a flush measures when the line's data arrives. The sweep
    // then moves the data from 10 core cycles before the start of the
    // CONTROL.flush write to 109 after it, one core cycle later in each
    // round. A second read of the line shows that the flush cleared the line
    // between its two lookups.
    task test_flush_fill();
      localparam int FIRST_OFFSET = -10;
      localparam int OFFSETS = 120;
      Graph graph;
      beat_addr_t address;
      longint span;
      longint lead;
      int reads;
      int twice[$];
      string text;
      limit_ns = 1000000;
      scores.lane_aware = 1;
      settings = random_settings();
      settings.start_state = 24'h40;
      settings.beam_init = 16'h4000;
      settings.beam_min = 16'h0;
      settings.beam_max = 16'hFFFF;
      settings.target = 10'h3FF;
      settings.shift = 0;
      set_axi(100, 100, 100, 16, 16, 2, 8, 0);
      graph = flush_fill_graph();
      load_graph(graph);
      setup_registers(graph);
      address = model.line_address(24'h40);
      axi.fail_after_first[address] = 1;
      flush_fill_round(389, address, 0, 0, 0, span, reads);

      // The flush is begun late enough that even the earliest data of the
      // sweep is held past the read's own latency, with two cycles to spare,
      // since the block's dispatch can move by a cycle between rounds.
      lead = span - FIRST_OFFSET + 2;
      for (int offset = FIRST_OFFSET; offset < FIRST_OFFSET + OFFSETS; offset++) begin
        longint ignored;
        flush_fill_round(389, address, 1, lead, offset, ignored, reads);
        if (reads == 2)
          twice.push_back(offset);
      end
      axi.fail_after_first.delete();

      text = "";
      foreach (twice[i])
        text = {text, $sformatf(" %0d", twice[i])};
      if (twice.size() == 0)
        $display("flush_fill: line 0x40 was read once at every offset");
      else
        $display("flush_fill: line 0x40 was read twice with the flush begun%s cycles before its data", text);
      $display("FIGURE flush_fill_read_twice %0d", twice.size());
      check_counters("flush_fill");
    endtask

    // -------------------------------------------------------------------
    // score port: interleaving, malformed blocks, block order, head-of-line hold

    task test_scores();
      Graph graph;
      int streams[$];
      int others[$];
      logic [23:0] long_start;
      logic [23:0] shift_states[2];
      int malformed;
      int first;
      int second;
      longint base;
      longint start_cycle;
      real rate;
      limit_ns = 2000000;
      hold_stream = -1;
      settings = random_settings();
      graph = new();
      graph.layout(rng.range(0, 4000), 40, 12, 8, 6, 2, 10, rng);
      long_start = graph.reserve_long(64);
      graph.fill(rng, 0, 300, 2047, 0, 0);
      settings.start_state = graph.states[0];

      // Two one-line states whose four arcs read score row 0 only, so that a
      // block of one beat can start from them after a core reset.
      foreach (shift_states[k]) begin
        logic [63:0] arcs[$];
        shift_states[k] = graph.states[k + 1];
        for (int a = 0; a < 4; a++)
          arcs.push_back(make_arc(graph.states[rng.below(40)], 16'(rng.range(0, 300)), 11'(rng.below(16)), 0,
                                  a == 3));
        graph.place(shift_states[k], arcs, 1, rng);
      end
      load_graph(graph);
      setup_registers(graph);
      score_pairs(graph, shift_states);

      // eight lanes, one beat each in turn
      for (int lane = 0; lane < 8; lane++)
        streams.push_back(pick_stream(lane));
      scores.rotate = 1;
      base = scores.beats;
      foreach (streams[i])
        send(normal_block(streams[i], rng, 600));
      while (scores.beats == base)
        @(negedge sys.core_clk);
      start_cycle = core_cycle;
      base = scores.beats;
      while (scores.beats < base + 1000)
        @(negedge sys.core_clk);
      rate = 1000.0 / real'(core_cycle - start_cycle);
      $display("FIGURE score_beats_per_cycle %0.2f", rate);
      if (rate < 0.9)
        fail($sformatf("score port carried %0.2f beats a cycle with eight lanes interleaved", rate));
      wait_idle(200000.0);
      scores.rotate = 0;

      // malformed blocks on lane 2, each followed by a good one
      do
        malformed = pick_stream(2);
      while (malformed == streams[2] || malformed[6:0] == 7'h7F);
      send(normal_block(malformed, rng, 600));
      send(short_block(malformed, 60, rng, 600));
      send(normal_block(malformed, rng, 600));
      send(unterminated_block(malformed, rng, 600));
      send(mixed_stream_block(malformed, 77, rng, 600));
      send(normal_block(malformed, rng, 600));

      // two streams of lane 5, in both orders
      first = pick_stream(5);
      do
        second = pick_stream(5);
      while (second == first);
      send(normal_block(first, rng, 600));
      send(normal_block(second, rng, 600));
      send(normal_block(second, rng, 600));
      send(normal_block(first, rng, 600));
      send(normal_block(first, rng, 600));
      send(normal_block(second, rng, 600));

      // the other lanes meanwhile
      foreach (streams[i])
        if (i != 2 && i != 5)
          others.push_back(streams[i]);
      random_traffic(others, 1, 600);
      wait_idle(400000.0);
      check_counters("score blocks");
      check_error_clear("score blocks");

      // Lane 3 decodes a 64-line start state from a fresh stream while the
      // first beat of its next block waits at the head of the port, and a
      // block for lane 4 waits behind it. The long state issues one line at
      // a time, so the hold lasts well over 64 cycles.
      settings.start_state = long_start;
      reg_write(REG_START_STATE, {8'b0, long_start});
      first = fresh_stream(3);
      sent[first] = 1;
      second = fresh_stream(3);
      hold_stream = second;
      hold_armed = 0;
      longest_hold = 0;
      send(normal_block(first, rng, 600));
      send(normal_block(second, rng, 600));
      send(normal_block(fresh_stream(4), rng, 600));
      wait_idle(400000.0);
      check_counters("busy lane");
      $display("head-of-line hold behind lane 3: %0d cycles", longest_hold);
      if (longest_hold < 64)
        fail($sformatf("the port was held only %0d cycles behind a block for busy lane 3", longest_hold));
      hold_stream = -1;
      hold_armed = 0;
    endtask

    // Blocks of two idle lanes, one beat of each in turn with score_valid
    // high throughout. Returns the cycles from the first beat taken to the
    // 256th, both counted.
    task score_pair(int lane_a, int lane_b, output longint cycles);
      scores.taken_cycles.delete();
      scores.log_taken = 1;
      scores.next_pick = 0;
      send(normal_block(fresh_stream(lane_a), rng, 600));
      send(normal_block(fresh_stream(lane_b), rng, 600));
      while (scores.taken_cycles.size() < 2 * BEATS_PER_BLOCK)
        @(negedge sys.core_clk);
      scores.log_taken = 0;
      cycles = scores.taken_cycles[2*BEATS_PER_BLOCK-1] - scores.taken_cycles[0] + 1;
    endtask

    // Two lanes interleaved beat by beat must carry one beat per cycle. An
    // idle lane raises its command ready for single cycles from the end of
    // its last decode, so a block's dispatch, and the phase of the lane's
    // beats, follow that cycle rather than the block's arrival. Each pair
    // therefore runs first in the phase that the core reset gives, and again
    // after its second lane has decoded two one-beat blocks whose only misses
    // answer 4 and 5 cycles late, which moves that lane by an odd number of
    // cycles.
    task score_pairs(Graph graph, logic [23:0] shift_states[2]);
      int pairs[4][2];
      longint cycles[4][2];
      longint worst;
      int stream;

      // Until a lane takes its first beat, the port runs ahead only by its
      // two-beat ingress and the lane's two credits. Filling each lane's
      // four-cycle credit loop once is the allowance over 256 cycles.
      int allowance;
      allowance = 8;

      // a column's two lanes, neighbours in each row, far columns across rows
      pairs = '{'{0, 4}, '{1, 2}, '{3, 5}, '{6, 7}};
      scores.rotate = 1;
      foreach (pairs[p])
        score_pair(pairs[p][0], pairs[p][1], cycles[p][0]);
      while (pending_total > 0)
        @(negedge sys.core_clk);

      core_reset(16);
      wait_core(4);
      setup_registers(graph);
      for (int k = 0; k < 2; k++) begin
        reg_write(REG_START_STATE, {8'b0, shift_states[k]});
        set_axi(100, 100, 100, 4 + k, 4 + k, 2, 8, 0);
        foreach (pairs[p]) begin
          stream = fresh_stream(pairs[p][1]);
          send(short_block(stream, 1, rng, 600));
          while (pending[stream].frames.size() > 0)
            @(negedge sys.core_clk);
        end
      end
      reg_write(REG_START_STATE, {8'b0, settings.start_state});
      set_axi(100, 100, 100, 4, 12, 2, 8, 0);
      foreach (pairs[p])
        score_pair(pairs[p][0], pairs[p][1], cycles[p][1]);
      scores.rotate = 0;

      worst = 0;
      foreach (pairs[p]) begin
        $display("lanes %0d and %0d interleaved: %0d and %0d cycles for 256 beats", pairs[p][0], pairs[p][1],
                 cycles[p][0], cycles[p][1]);
        for (int k = 0; k < 2; k++) begin
          if (cycles[p][k] > worst)
            worst = cycles[p][k];
          if (cycles[p][k] > 2 * BEATS_PER_BLOCK + allowance)
            fail($sformatf("lanes %0d and %0d interleaved beat by beat took %0d cycles for 256 beats %s, expected at most %0d",
                           pairs[p][0], pairs[p][1], cycles[p][k],
                           k == 0 ? "after the core reset" : $sformatf("with lane %0d moved a cycle", pairs[p][1]),
                           2 * BEATS_PER_BLOCK + allowance));
        end
      end
      $display("FIGURE pair_cycles_worst %0d", worst);
    endtask

    // -------------------------------------------------------------------
    // register port

    // one block of the sweep, its offset counted from an even edge of reg_clk
    task clear_report_start(int lane, int offset, output int stream, output FrameResult expected,
                            output longint misses_before);
      do
        @(posedge sys.reg_clk);
      while (sys.reg_edges % 2 != 0);
      @(negedge sys.core_clk);
      wait_core(offset);
      misses_before = misses_seen;
      stream = fresh_stream(lane);
      send(constant_block(stream, 16'd40));
      expected = pending[stream].frames[$];
    endtask

    // A fresh stream-frame of the start state per point, all with the same
    // scores and fixed AXI latencies, so that each takes the same cycles
    // once the start state is cached. The block starts one core cycle later
    // at each offset against reg_clk, and CONTROL.clear is written a given
    // delay after the record's write response is seen, so the clear takes
    // effect at a different core cycle around the frame's report at each
    // point. The counters must hold all of the report or none of it, and
    // the points must give both outcomes. The two simulators see a record
    // some cycles apart, so each delay suits one of them.
    task clear_against_report(int lane, logic [9:0] counters[$], int offsets, int delays[$]);
      int kept;
      int dropped;
      bit both;
      int stream;
      FrameResult expected;
      longint misses_before;
      kept = 0;
      dropped = 0;
      set_axi(100, 100, 100, 4, 4, 2, 2, 0);
      clear_report_start(lane, 0, stream, expected, misses_before);
      for (int point = 0; point < offsets * delays.size(); point++) begin
        int offset;
        int delay;
        logic [31:0] value[8];
        longint frame_misses;
        int records_before;
        int read_records;
        int collisions;
        logic [31:0] expected_arcs;
        logic [31:0] expected_empty;
        string where;

        offset = point % offsets;
        delay = delays[point / offsets];
        wait_records(1);
        frame_misses = misses_seen - misses_before;
        expected_arcs = expected.arcs[31:0];
        expected_empty = 32'(expected.empty);
        collisions = int'(axi.memory[model.record_address(stream, expected.frame)][57:48]);
        where = $sformatf("CONTROL.clear against a report, offset %0d, delay %0d", offset, delay);
        wait_core(delay);
        reg_write_dut(REG_CONTROL, {29'b0, 1'b1, 1'b0, model.enable});

        // The next block loads while the counters are read, and its record
        // must come only after the reads.
        records_before = records_seen;
        fork
          begin
            foreach (counters[i])
              reg_read(counters[i], value[i]);
            read_records = records_seen - records_before;
          end
          begin
            if (point + 1 < offsets * delays.size())
              clear_report_start(lane, (point + 1) % offsets, stream, expected, misses_before);
          end
        join
        if (read_records != 0)
          fail($sformatf("bench: %s: the next record came before the counters were read", where));

        // none of the report
        if (value[0] == 0) begin
          dropped++;
          foreach (counters[i])
            if (value[i] != 0)
              fail($sformatf("%s: counter 0x%03h reads %0d with CNT_FRAMES 0", where, {counters[i], 2'b00},
                             value[i]));
        end

        // all of it
        if (value[0] != 0) begin
          kept++;
          if (value[0] != 1)
            fail($sformatf("%s: CNT_FRAMES reads %0d", where, value[0]));
          if (value[1] != expected_arcs)
            fail($sformatf("%s: CNT_ARCS reads %0d with CNT_FRAMES 1, expected %0d", where, value[1],
                           expected_arcs));
          if (value[2] != (frame_misses == 0 ? value[1] : 0))
            fail($sformatf("%s: CNT_HIT_ARCS reads %0d with %0d misses and CNT_ARCS %0d", where, value[2],
                           frame_misses, value[1]));
          if ((value[3] != 0) != (frame_misses == 0 && expected_arcs > 0) || value[3] > value[4])
            fail($sformatf("%s: CNT_HIT_CYCLES reads %0d with %0d misses and CNT_FRAME_CYCLES %0d", where,
                           value[3], frame_misses, value[4]));
          if (value[4] < 2 * BEATS_PER_BLOCK - 1)
            fail($sformatf("%s: CNT_FRAME_CYCLES reads %0d with CNT_FRAMES 1", where, value[4]));
          if (value[5] != frame_misses[31:0])
            fail($sformatf("%s: CNT_MISSES reads %0d with CNT_FRAMES 1, %0d miss reads seen", where, value[5],
                           frame_misses));
          if (value[6] != collisions)
            fail($sformatf("%s: CNT_COLLISIONS reads %0d with CNT_FRAMES 1, the record holds %0d", where,
                           value[6], collisions));
          if (value[7] != expected_empty)
            fail($sformatf("%s: CNT_EMPTY reads %0d with CNT_FRAMES 1, expected %0d", where, value[7],
                           expected_empty));
        end
      end
      both = kept > 0 && dropped > 0;
      if (!both)
        fail($sformatf("CONTROL.clear against a report: %0d frames kept and %0d dropped, so the points missed the report",
                       kept, dropped));

      // the model and the bench's sums take what the last frame left
      clear_counters();
      set_axi(100, 100, 100, 4, 12, 2, 8, 0);
    endtask

    task test_registers();
      logic [9:0] listed[$];
      logic [9:0] writable[$];
      logic [9:0] read_only[$];
      logic [9:0] unlisted[$];
      logic [9:0] counters[$];
      Graph graph;
      int streams[$];
      logic [31:0] value;
      longint base;
      bit busy_seen;
      limit_ns = 2000000;
      scores.lane_aware = 1;
      listed = '{REG_ID, REG_CONTROL, REG_STATUS, REG_ERROR, REG_GRAPH_BASE, REG_SURV_BASE, REG_TRACE_BASE,
                 REG_START_STATE, REG_REGION1, REG_REGION2, REG_REGION3, REG_REGION4, REG_BEAM_INIT,
                 REG_BEAM_LIMITS, REG_TARGET, REG_STREAM_RESET, REG_CNT_FRAMES, REG_CNT_ARCS,
                 REG_CNT_HIT_ARCS, REG_CNT_HIT_CYCLES, REG_CNT_FRAME_CYCLES, REG_CNT_MISSES,
                 REG_CNT_EVICTIONS, REG_CNT_EMPTY};
      writable = '{REG_GRAPH_BASE, REG_SURV_BASE, REG_TRACE_BASE, REG_START_STATE, REG_REGION1, REG_REGION2,
                   REG_REGION3, REG_REGION4, REG_BEAM_INIT, REG_BEAM_LIMITS, REG_TARGET};
      counters = '{REG_CNT_FRAMES, REG_CNT_ARCS, REG_CNT_HIT_ARCS, REG_CNT_HIT_CYCLES, REG_CNT_FRAME_CYCLES,
                   REG_CNT_MISSES, REG_CNT_EVICTIONS, REG_CNT_EMPTY};
      read_only = '{REG_ID, REG_STATUS, REG_CNT_FRAMES, REG_CNT_ARCS, REG_CNT_HIT_ARCS, REG_CNT_HIT_CYCLES,
                    REG_CNT_FRAME_CYCLES, REG_CNT_MISSES, REG_CNT_EVICTIONS, REG_CNT_EMPTY};
      unlisted = '{10'h010, 10'h01F, 10'h01C, 10'h028, 10'h03F, 10'h0FF, 10'h3FF};

      // reset values; counters that the model does not predict are 0 too
      foreach (listed[i])
        reg_expect(listed[i], "reset value");
      foreach (counters[i]) begin
        reg_read(counters[i], value);
        if (value !== 0)
          fail($sformatf("counter 0x%03h resets to 0x%08h", {counters[i], 2'b00}, value));
      end

      // unlisted words read 0 and ignore writes, read-only words ignore writes
      foreach (unlisted[i]) begin
        reg_write(unlisted[i], 32'hFFFF_FFFF);
        reg_expect(unlisted[i], "unlisted word");
      end
      foreach (read_only[i]) begin
        reg_write(read_only[i], 32'hFFFF_FFFF);
        reg_expect(read_only[i], "read-only word after a write");
      end

      // fields of the read/write registers
      foreach (writable[i]) begin
        reg_write(writable[i], 32'hFFFF_FFFF);
        reg_expect(writable[i], "after writing ones");
        reg_write(writable[i], 32'(rng.next()));
        reg_expect(writable[i], "after a random write");
        reg_write(writable[i], 32'h0);
        reg_expect(writable[i], "after writing 0");
      end
      reg_write(REG_CONTROL, 32'h7);
      reg_expect(REG_CONTROL, "CONTROL after writing 7");
      reg_write(REG_CONTROL, 32'h0);
      foreach (listed[i])
        reg_expect(listed[i], "after the writes");

      // traffic with bad last flags and a short block
      settings = random_settings();
      graph = random_graph(10);
      settings.start_state = graph.states[0];
      load_graph(graph);
      setup_registers(graph);
      choose_streams(6, streams);
      random_traffic(streams, 1, 600);
      send(short_block(streams[1], 90, rng, 600));
      send(normal_block(streams[1], rng, 600));

      // STATUS while lanes decode: any busy is the OR of the lanes
      busy_seen = 0;
      while (pending_total > 0) begin
        reg_read(REG_STATUS, value);
        if (value[8] != |value[7:0] || value[31:10] != 0 || value[9] != 0)
          fail($sformatf("STATUS reads 0x%08h", value));
        if (value[8])
          busy_seen = 1;
      end
      if (!busy_seen)
        fail("STATUS never showed a busy lane");
      wait_idle(400000.0);
      check_counters("registers");
      check_error_clear("registers");

      // clearing the counters
      clear_counters();
      foreach (counters[i]) begin
        reg_read(counters[i], value);
        if (value !== 0)
          fail($sformatf("counter 0x%03h reads 0x%08h after CONTROL.clear", {counters[i], 2'b00}, value));
      end

      // CONTROL.clear at six offsets and two delays around a report
      clear_against_report(4, counters, 6, '{0, 6});

      // STREAM_RESET starts a stream afresh
      reg_write(REG_STREAM_RESET, streams[2]);
      send(normal_block(streams[2], rng, 600));
      send(normal_block(streams[3], rng, 600));
      wait_idle(400000.0);
      check_counters("STREAM_RESET");

      // No dispatch while CONTROL.enable is 0. The ingress buffer may take
      // two beats, which then wait at the head of the port.
      reg_write(REG_CONTROL, 32'h0);
      base = scores.beats;
      send(normal_block(streams[0], rng, 600));
      wait_core(1000);
      if (scores.beats > base + 2)
        fail($sformatf("%0d beats of a block were taken while CONTROL.enable was 0", scores.beats - base));
      reg_read(REG_STATUS, value);
      if (value[8:0] != 0)
        fail($sformatf("STATUS reads 0x%08h while CONTROL.enable is 0 and no lane was busy", value));
      reg_write(REG_CONTROL, 32'h1);
      wait_idle(400000.0);

      // a block already started is finished after enable is cleared
      base = scores.beats;
      send(normal_block(streams[0], rng, 600));
      while (scores.beats < base + 16)
        @(negedge sys.core_clk);
      reg_write(REG_CONTROL, 32'h0);
      while (scores.beats < base + 128)
        @(negedge sys.core_clk);
      send(normal_block(streams[1], rng, 600));
      for (int i = 0; i < 3000 && pending[streams[0]].frames.size() != 0; i++)
        @(negedge sys.core_clk);
      wait_core(500);
      if (pending[streams[0]].frames.size() != 0)
        fail("the block that had started before enable was cleared did not finish");
      if (scores.beats > base + 130)
        fail($sformatf("%0d beats of a new block were taken after enable was cleared", scores.beats - base - 128));
      reg_read(REG_STATUS, value);
      if (value[int'(streams[1]) >> 7])
        fail($sformatf("STATUS reads 0x%08h: a new block was dispatched after enable was cleared", value));
      reg_write(REG_CONTROL, 32'h1);
      wait_idle(400000.0);
      check_counters("CONTROL.enable");

      // sys.reg_rst_n keeps every register
      reg_reset(8);
      foreach (listed[i])
        reg_expect(listed[i], "after sys.reg_rst_n");

      // a new graph with the same states, then a flush
      graph.fill(rng, 0, 300, 2047, 0, 0);
      load_graph(graph);
      flush();
      random_traffic(streams, 1, 600);
      wait_idle(400000.0);
      check_counters("after a graph change and a flush");
    endtask

    // -------------------------------------------------------------------
    // test access port and memory test

    task test_tap();
      logic [63:0] result;
      logic [3:0] unlisted_codes[$];
      Graph graph;
      int streams[$];
      realtime start;
      realtime poll;
      real cycles;
      logic [31:0] status;
      limit_ns = 2000000;
      scores.lane_aware = 1;
      unlisted_codes = '{4'b0000, 4'b0111, 4'b1010, 4'b1110};

      // The instruction checks run beside traffic that fills the caches,
      // which they must not disturb. IDCODE is selected after reset.
      fork
        begin
          tap_idcode("after reset");
          tap_instruction(IR_BYPASS);
          tap_data(64'hA5, 9, result);
          if (result[8:0] !== {8'hA5, 1'b0})
            fail($sformatf("BYPASS shifts out %b", result[8:0]));
          foreach (unlisted_codes[i]) begin
            tap_instruction(unlisted_codes[i]);
            tap_data(64'hB, 5, result);
            if (result[4:0] !== 5'b10110)
              fail($sformatf("code %b shifts out %b, not one bypass bit", unlisted_codes[i], result[4:0]));
          end
          tap.shift_paused(1, {60'b0, IR_IDCODE}, 4, 4, result);
          if (result[3:0] !== 4'b0101)
            fail($sformatf("instruction register captured %b in a paused shift", result[3:0]));
          tap.shift_paused(0, 64'h0, 32, 13, result);
          if (result[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE reads 0x%08h in a paused shift", result[31:0]));
        end
        begin
          settings = random_settings();
          graph = random_graph(0);
          settings.start_state = graph.states[0];
          load_graph(graph);
          setup_registers(graph);
          choose_streams(8, streams);
          random_traffic(streams, 1, 600);
          wait_idle(400000.0);
          check_counters("before BIST");
        end
      join

      // SCAN_SETUP captures its own value
      tap_instruction(IR_SCAN_SETUP);
      tap_data(64'h2, 2, result);
      if (result[1:0] !== 2'b00)
        fail($sformatf("test-control register captured %b after reset", result[1:0]));
      tap_data(64'h0, 2, result);
      if (result[1:0] !== 2'b10)
        fail($sformatf("test-control register captured %b after loading 10", result[1:0]));

      // Test-Logic-Reset and sys.trst_n clear it
      set_test_control(2'b01);
      reg_expect(REG_STATUS, "BIST mode set");
      tap.reset_by_tms();
      bist_mode = 0;
      reg_expect(REG_STATUS, "after Test-Logic-Reset");
      set_test_control(2'b11);
      tap_reset();
      bist_mode = 0;
      reg_expect(REG_STATUS, "after sys.trst_n");
      tap.idle(1);
      tap_idcode("after sys.trst_n");

      // a start outside BIST mode does nothing
      tap_instruction(IR_BIST);
      tap_data(64'h1, 17, result);
      tap_data(64'h0, 17, result);
      if (result[0] !== 1'b0)
        fail("BIST started outside BIST mode");

      // BIST mode holds the score port
      set_test_control(2'b01);
      reg_read(REG_STATUS, status);
      if (status[9] !== 1'b1) begin
        fail($sformatf("STATUS reads 0x%08h in BIST mode; the memory test is not run", status));
      end else begin
        bist_probe();

        // all lanes' memory test, polled until every lane is done
        tap_instruction(IR_BIST);
        tap_data(64'h1, 17, result);
        if (result[16:0] !== 17'h0)
          fail($sformatf("BIST register reads 0x%05h in BIST mode before any start", result[16:0]));
        start = $realtime - 40.0;
        poll = $realtime;
        tap_data(64'h0, 17, result);
        if (result[0] !== 1'b1 || result[8:1] !== 8'h00) begin
          fail($sformatf("BIST register reads 0x%05h just after the start", result[16:0]));
        end else begin
          while ((result[0] !== 1'b0 || result[8:1] !== 8'hFF) && (poll - start) / sys.core_period < 50000.0) begin
            poll = $realtime;
            tap_data(64'h0, 17, result);
          end
          cycles = (poll + 80.0 - start) / sys.core_period;
          $display("FIGURE bist_cycles %0.0f", cycles);
          if (result[0] !== 1'b0 || result[8:1] !== 8'hFF)
            fail($sformatf("BIST register reads 0x%05h after 50,000 core cycles", result[16:0]));
          else if (result[16:9] !== 8'h00)
            fail($sformatf("BIST fail flags %b", result[16:9]));
          else if (cycles >= 12000.0)
            fail($sformatf("BIST took %0.0f core cycles, expected about 10,250", cycles));
        end
      end

      // leave BIST mode and reset the core; no flush, and a changed graph
      set_test_control(2'b00);
      reg_expect(REG_STATUS, "after BIST mode");
      graph.fill(rng, 0, 300, 2047, 0, 0);
      load_graph(graph);
      core_reset(16);
      wait_core(4);
      setup_registers(graph);
      fork
        begin
          random_traffic(streams, 1, 600);
          wait_idle(400000.0);
          check_counters("after BIST and a core reset");
        end
        begin
          tap_instruction(IR_IDCODE);
          tap_idcode("at the end");
        end
      join
    endtask

    // -------------------------------------------------------------------
    // memory test with stuck cells

    // lanes of the macros named in +stuck_macros
    function logic [7:0] stuck_lanes();
      string names;
      logic [7:0] lanes;
      lanes = '0;
      if ($value$plusargs("stuck_macros=%s", names))
        for (int i = 0; i + 8 < names.len(); i++)
          if (names.substr(i, i + 6) == "g_lane[" && names[i + 7] inside {["0":"7"]})
            lanes[names[i + 7] - "0"] = 1'b1;
      return lanes;
    endfunction

    // The macro models keep one cell stuck at 1 in each macro that the run
    // names, so exactly those lanes must report a fail.
    task test_bist_faults();
      logic [63:0] result;
      logic [7:0] expected;
      realtime start;
      limit_ns = 200000;
      expected = stuck_lanes();
      if (expected == '0)
        fail("bench: +stuck_macros names no lane");

      // A core reset stops the test. The BIST register then reads busy
      // without a done flag, also past the time that a whole test takes.
      set_test_control(2'b01);
      tap_instruction(IR_BIST);
      tap_data(64'h1, 17, result);
      wait_core(2000);
      core_reset(16);
      wait_core(10000);
      tap_data(64'h0, 17, result);
      if (result[16:0] !== 17'h1)
        fail($sformatf("BIST register reads 0x%05h after a core reset in mid-test", result[16:0]));

      // trst_n stops it too, and clears BIST mode and the flags
      tap_data(64'h1, 17, result);
      wait_core(2000);
      tap_reset();
      bist_mode = 0;
      reg_expect(REG_STATUS, "after trst_n in mid-test");
      tap.idle(1);
      set_test_control(2'b01);
      tap_instruction(IR_BIST);
      tap_data(64'h0, 17, result);
      if (result[16:0] !== 17'h0)
        fail($sformatf("BIST register reads 0x%05h after trst_n in mid-test", result[16:0]));

      // the whole test
      tap_data(64'h1, 17, result);
      start = $realtime;
      do
        tap_data(64'h0, 17, result);
      while ((result[0] !== 1'b0 || result[8:1] !== 8'hFF) && ($realtime - start) / sys.core_period < 50000.0);
      $display("BIST register 0x%05h with stuck cells in lanes %b", result[16:0], expected);
      if (result[0] !== 1'b0 || result[8:1] !== 8'hFF)
        fail($sformatf("BIST register reads 0x%05h after 50,000 core cycles", result[16:0]));
      else if (result[16:9] !== expected)
        fail($sformatf("BIST fail flags %b, expected %b", result[16:9], expected));

      // leaving BIST mode clears the flags
      set_test_control(2'b00);
      tap_instruction(IR_BIST);
      tap_data(64'h0, 17, result);
      if (result[16:0] !== 17'h0)
        fail($sformatf("BIST register reads 0x%05h after BIST mode was cleared", result[16:0]));
    endtask

    // a block offered in BIST mode must not be taken; it is then withdrawn
    task bist_probe();
      longint base;
      base = scores.beats;
      scores.waiting.push_back(normal_block(pick_stream(1), rng, 600));
      wait_core(400);
      if (scores.beats != base)
        fail("a score beat was taken in BIST mode");
      scores.clear();
    endtask

    // -------------------------------------------------------------------
    // resets

    task test_resets();
      Graph graph;
      int streams[$];
      logic [31:0] value;
      logic [63:0] result;
      logic ignored;
      bit ok;
      limit_ns = 3000000;
      scores.lane_aware = 1;
      settings = random_settings();
      graph = random_graph(0);
      settings.start_state = graph.states[0];
      set_axi(80, 80, 80, 2, 20, 2, 20, 30);
      load_graph(graph);
      setup_registers(graph);
      choose_streams(6, streams);

      // sys.core_rst_n alone in mid-traffic, meeting a register read
      random_traffic(streams, 2, 600);
      wait_records(5);
      fork
        begin
          reg_read(REG_ID, value);
          if (value !== ID_VALUE)
            fail($sformatf("ID read across a core reset returned 0x%08h", value));
        end
        begin
          wait_core(2);
          core_reset_and_restart(graph, streams, 1, 16);
        end
      join
      wait_idle(400000.0);
      check_counters("after sys.core_rst_n");

      // sys.reg_rst_n alone in mid-traffic, cutting a read; a read at once after it
      random_traffic(streams, 1, 600);
      wait_records(2);
      fork
        regs.access(0, REG_CNT_FRAMES, 0, value, ok);
        begin
          @(negedge sys.reg_clk);
          @(negedge sys.reg_clk);
          reg_reset(8);
          reg_read(REG_ID, value);
          if (value !== ID_VALUE)
            fail($sformatf("first read after sys.reg_rst_n returned 0x%08h", value));
        end
      join
      wait_idle(400000.0);
      check_counters("after sys.reg_rst_n");
      reg_expect(REG_BEAM_LIMITS, "after sys.reg_rst_n");
      reg_expect(REG_START_STATE, "after sys.reg_rst_n");

      // sys.trst_n alone, in Shift-DR, in mid-traffic
      random_traffic(streams, 1, 600);
      wait_records(2);
      tap.cycle(1, 0, ignored);
      tap.cycle(0, 0, ignored);
      tap.cycle(0, 0, ignored);
      repeat (5)
        tap.cycle(0, 1, ignored);
      tap_reset();
      tap.idle(1);
      tap_idcode("first shift after sys.trst_n");
      wait_idle(400000.0);
      check_counters("after sys.trst_n");

      // all three together at their minimum lengths, in mid-traffic
      random_traffic(streams, 2, 600);
      wait_records(6);
      fork
        core_reset_and_restart(graph, streams, 1, 16);
        reg_reset(8);
        tap_reset();
      join
      tap.idle(1);
      tap_idcode("after all resets");
      wait_idle(400000.0);
      check_counters("after all resets together");

      // sys.trst_n with TCK stopped clears BIST mode, then functional traffic
      set_test_control(2'b01);
      reg_expect(REG_STATUS, "BIST mode before sys.trst_n");
      @(negedge sys.tck_free);
      sys.tck_enable = 0;
      #100;
      tap_reset();
      #100;
      bist_mode = 0;
      reg_expect(REG_STATUS, "after sys.trst_n with TCK stopped");
      random_traffic(streams, 1, 600);
      wait_idle(400000.0);
      check_counters("after sys.trst_n with TCK stopped");
      @(negedge sys.tck_free);
      sys.tck_enable = 1;
      tap.idle(1);
      tap_idcode("after TCK restarts");
    endtask

    // -------------------------------------------------------------------
    // resets in each cycle of a register transfer, and in mid-burst

    task test_reset_transfers();
      Graph graph;
      int streams[$];
      logic [31:0] value;
      longint start;
      int core_span;
      int reg_span;
      bit ok;
      bit found;
      limit_ns = 3000000;
      scores.lane_aware = 1;

      // length of a plain read in both clocks
      start = core_cycle;
      reg_read(REG_ID, value);
      core_span = int'(core_cycle - start);
      start = regs.cycle;
      reg_read(REG_ID, value);
      reg_span = int'(regs.cycle - start);
      $display("a register read takes %0d core cycles, %0d register cycles", core_span, reg_span);

      // core reset starting in each core cycle of a read and of a write
      for (int k = 0; k <= core_span + 2; k++) begin
        fork
          begin
            reg_read(REG_ID, value);
            if (value !== ID_VALUE)
              fail($sformatf("ID read with a core reset after %0d cycles returned 0x%08h", k, value));
          end
          begin
            wait_core(k);
            core_reset(16);
          end
        join
        fork
          begin
            regs.access(1, REG_BEAM_INIT, 32'h1000 + k, value, ok);
            if (!ok)
              fail($sformatf("write with a core reset after %0d cycles did not complete", k));
          end
          begin
            wait_core(k);
            core_reset(16);
          end
        join
        reg_read(REG_BEAM_INIT, value);
        if (value !== 0 && value !== 32'h1000 + k)
          fail($sformatf("BEAM_INIT reads 0x%08h after a write met a core reset", value));
        model.write_register(REG_BEAM_INIT, value);
        if (k % 4 == 0)
          reg_expect(REG_CONTROL, "after a core reset");
      end

      // register reset starting in each register cycle of a read and of a write
      reg_write(REG_TARGET, 32'h0003_0040);
      for (int k = 0; k <= reg_span + 2; k++) begin
        fork
          regs.access(0, REG_ID, 0, value, ok);
          begin
            repeat (k)
              @(negedge sys.reg_clk);
            reg_reset(8);
            reg_read(REG_ID, value);
            if (value !== ID_VALUE)
              fail($sformatf("first read after sys.reg_rst_n at cycle %0d returned 0x%08h", k, value));
          end
        join
        fork
          regs.access(1, REG_TARGET, 32'h0002_0100 + k, value, ok);
          begin
            repeat (k)
              @(negedge sys.reg_clk);
            reg_reset(8);
          end
        join
        reg_read(REG_TARGET, value);
        if (value !== {12'b0, model.bin_shift, 6'b0, model.target_tokens} && value !== 32'h0002_0100 + k)
          fail($sformatf("TARGET reads 0x%08h after a write met sys.reg_rst_n", value));
        model.write_register(REG_TARGET, value);
      end

      // core reset in mid-burst, with the memory model reset with it
      settings = random_settings();
      settings.target = 10'd200;
      graph = random_graph(0);
      settings.start_state = graph.states[0];
      set_axi(70, 60, 15, 4, 30, 10, 40, 60);
      load_graph(graph);
      core_reset(16);
      wait_core(4);
      setup_registers(graph);
      choose_streams(8, streams);
      random_traffic(streams, 3, 600);
      found = 0;
      for (int i = 0; i < 200000 && !found; i++) begin
        @(negedge sys.core_clk);
        if (axi.writes_open.size() > 0 && axi.writes_open[0].length > 1 &&
            axi.writes_open[0].beats.size() > 0)
          found = 1;
      end
      if (!found)
        fail("no spill burst was caught in mid-burst");
      core_reset_and_restart(graph, streams, 1, 16);
      wait_idle(400000.0);
      check_counters("after a core reset in a spill burst");

      random_traffic(streams, 3, 600);
      found = 0;
      for (int i = 0; i < 200000 && !found; i++) begin
        @(negedge sys.core_clk);
        for (int id = 1; id < 16; id += 2)
          if (axi.reads[id].items.size() > 0 && axi.reads[id].items[0].length > 1 &&
              axi.reads[id].items[0].done > 0)
            found = 1;
      end
      if (!found)
        fail("no reload burst was caught in mid-burst");
      core_reset_and_restart(graph, streams, 1, 16);
      wait_idle(400000.0);
      check_counters("after a core reset in a reload burst");
    endtask

    // -------------------------------------------------------------------
    // directed cases of the design review

    // Finding 1: inserts to one slot at distances 1, 2 and 3 in each bank, in
    // both cost orders. Each entry of a pattern is a one-arc state, and the
    // frame expands them in slot order, one line a cycle.
    task hazard_same_slot(int streams[$]);
      Graph graph;
      logic [63:0] start_arcs[$];
      logic [63:0] arcs[$];
      logic [23:0] same[$];
      logic [23:0] other[$];
      logic [23:0] extra[$];
      logic [23:0] target;
      int state;
      int pattern_weights[13][4];
      int pattern_targets[13][4];
      int pattern_length[13];
      logic [23:0] winner_state[$];
      int winner_weight[$];
      int winner_index[$];
      int tie_pattern[$];
      int tie_source[$];
      FrameResult expected;

      // targets: 0 A, 1 B, 2 C (one slot), 3 D, 4 E (same bank, other rows)
      pattern_length = '{2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 3, 2, 2};
      pattern_targets = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 1, 0, 0}, '{0, 1, 0, 0}, '{0, 3, 0, 0},
                          '{0, 3, 0, 0}, '{0, 1, 2, 0}, '{0, 1, 2, 0}, '{0, 3, 4, 0}, '{0, 3, 4, 0},
                          '{0, 1, 0, 0}, '{1, 0, 0, 0}, '{0, 0, 0, 0}};
      pattern_weights = '{'{50, 80, 0, 0}, '{80, 50, 0, 0}, '{50, 60, 80, 0}, '{80, 60, 50, 0},
                          '{50, 60, 80, 0}, '{80, 60, 50, 0}, '{50, 60, 70, 80}, '{80, 60, 70, 50},
                          '{50, 60, 70, 80}, '{80, 60, 70, 50}, '{60, 50, 55, 0}, '{50, 50, 0, 0},
                          '{50, 50, 0, 0}};
      graph = new();
      for (int r = 0; r < 4; r++)
        graph.region[r] = 512;
      state = 0;
      for (int bank = 0; bank < ARC_LANES; bank++) begin
        for (int pattern = 0; pattern < 13; pattern++) begin
          int best_weight;
          logic [23:0] best_state;
          int best_index;
          best_weight = 1 << 20;
          slot_states(bank * 128 + pattern, 3, same);
          slot_states(bank * 128 + 64 + pattern, 1, other);
          slot_states(bank * 128 + 96 + pattern, 1, extra);
          other.push_back(extra[0]);
          for (int e = 0; e < pattern_length[pattern]; e++) begin
            case (pattern_targets[pattern][e])
              0: target = same[0];
              1: target = same[1];
              2: target = same[2];
              3: target = other[0];
              default: target = other[1];
            endcase
            arcs.delete();
            arcs.push_back(make_arc(target, 16'(pattern_weights[pattern][e]), 0, 0, 1));
            graph.add_state(24'(state), arcs, rng);
            start_arcs.push_back(make_arc(24'(state), 0, 0, 0, 0));
            // an equal cost on one state is decided by the backpointer
            if (pattern_targets[pattern][e] <= 2 && pattern_weights[pattern][e] == best_weight &&
                target == best_state) begin
              tie_pattern.push_back(winner_state.size());
              tie_source.push_back(state);
            end
            if (pattern_targets[pattern][e] <= 2 &&
                (pattern_weights[pattern][e] < best_weight ||
                 (pattern_weights[pattern][e] == best_weight && target < best_state))) begin
              while (tie_pattern.size() > 0 && tie_pattern[tie_pattern.size()-1] == winner_state.size()) begin
                void'(tie_pattern.pop_back());
                void'(tie_source.pop_back());
              end
              best_weight = pattern_weights[pattern][e];
              best_state = target;
              best_index = state;
            end
            state++;
          end
          winner_state.push_back(best_state);
          winner_weight.push_back(best_weight);
          winner_index.push_back(best_index);
        end

        // four inserts to one slot within a single line
        slot_states(bank * 128 + 40, 3, same);
        arcs.delete();
        arcs.push_back(make_arc(same[0], 70, 0, 0, 0));
        arcs.push_back(make_arc(same[0], 40, 0, 0, 0));
        arcs.push_back(make_arc(same[1], 45, 0, 0, 0));
        arcs.push_back(make_arc(same[0], 30, 0, 0, 1));
        graph.add_state(24'(state), arcs, rng);
        start_arcs.push_back(make_arc(24'(state), 0, 0, 0, 0));
        state++;
      end
      start_arcs[start_arcs.size()-1][63] = 1;
      graph.add_state(24'd1024, start_arcs, rng);

      settings.start_state = 1024;
      settings.beam_init = 16'hFFFF;
      settings.beam_min = 16'hFFFF;
      settings.beam_max = 16'hFFFF;
      load_graph(graph);
      setup_registers(graph);
      flush();
      foreach (streams[i]) begin
        reg_write(REG_STREAM_RESET, streams[i]);
        send(constant_block(streams[i], 0));
        send(constant_block(streams[i], 0));
      end

      // The model must keep the minimum that each pattern was built for. The
      // backpointer is the source's place in frame 0's survivors, which the
      // spill writes in slot order.
      expected = pending[streams[0]].frames[1];
      foreach (winner_state[p]) begin
        bit found;
        int source_index;
        found = 0;
        source_index = -1;
        foreach (pending[streams[0]].frames[0].survivors[i]) begin
          int source;
          source = int'(pending[streams[0]].frames[0].survivors[i][23:0]);
          if (source == winner_index[p] && source_index < 0)
            source_index = i;
          foreach (tie_pattern[k])
            if (tie_pattern[k] == p && source == tie_source[k] && source_index < 0)
              source_index = i;
        end
        foreach (expected.survivors[i])
          if (expected.survivors[i][23:0] == winner_state[p]) begin
            found = 1;
            if (int'(expected.survivors[i][63:48]) != source_index ||
                int'(expected.survivors[i][47:24]) != winner_weight[p] - 30)
              fail($sformatf("bench: pattern %0d keeps %s", p % 13, token_text(expected.survivors[i])));
          end
        if (!found)
          fail($sformatf("bench: pattern %0d lost state %0d", p % 13, winner_state[p]));
      end
      wait_idle(400000.0);
      check_counters("same-slot inserts");
    endtask

    // Finding 2: every continuation costs more than the beam
    task hazard_beam(int streams[$]);
      Graph graph;
      FrameResult expected;
      graph = new();
      graph.layout(0, 16, 0, 0, 0, 0, 5, rng);
      foreach (graph.states[i]) begin
        logic [63:0] arcs[$];
        for (int a = 0; a < 4; a++)
          arcs.push_back(make_arc(24'(rng.below(16)), 16'(rng.range(8, 12)), 11'(rng.below(2048)), 0, a == 3));
        graph.place(graph.states[i], arcs, 1, rng);
      end
      settings.start_state = 0;
      settings.beam_init = 16'd160;
      settings.beam_min = 16'd160;
      settings.beam_max = 16'd160;
      load_graph(graph);
      setup_registers(graph);
      flush();
      foreach (streams[i])
        reg_write(REG_STREAM_RESET, streams[i]);
      for (int f = 0; f < 3; f++)
        foreach (streams[i]) begin
          send(constant_block(streams[i], 176));
          expected = pending[streams[i]].frames[pending[streams[i]].frames.size()-1];
          if (expected.empty)
            fail("bench: the beam case predicts an empty frame");
        end
      wait_idle(400000.0);
      check_counters("continuations over the beam");
    endtask

    // Every arc of a group of states leads back into the group, and all the
    // group's states share one token bank, so on hits each group fills its
    // bank's queue. The survivors are spilled bank by bank, so frame 2 floods
    // the banks one after the other. Frame 0 reaches the groups from a long
    // start state and frame 1 reads their lines.
    task hazard_one_bank(int streams[$]);
      Graph graph;
      logic [63:0] start_arcs[$];
      int group[$];
      bit index_used[128];
      graph = new();

      // Below state 512 the bank fold never exceeds 3, so banks 4 and 5 find
      // their states higher up. Every state below the start state has one line.
      for (int r = 0; r < 4; r++)
        graph.region[r] = 4096;
      foreach (index_used[i])
        index_used[i] = 0;

      // Each group state takes its own index of the smallest cache (128
      // lines), so frame 2 runs on hits at every ARC_LANES.
      for (int bank = 0; bank < ARC_LANES; bank++) begin
        group.delete();
        for (int state = 0; state < 4096 && group.size() < 12; state++)
          if (slot_of(24'(state)) / 128 == bank && !index_used[state % 128]) begin
            group.push_back(state);
            index_used[state % 128] = 1;
          end
        if (group.size() < 12)
          fail($sformatf("bench: bank %0d has %0d states below 4,096 for its group, expected 12", bank,
                         group.size()));
        foreach (group[i]) begin
          logic [63:0] arcs[$];
          for (int a = 0; a < 4; a++)
            arcs.push_back(make_arc(24'(group[(i + a + 1) % group.size()]), 16'(rng.range(0, 100)),
                                    11'(rng.below(2048)), 0, a == 3));
          graph.add_state(24'(group[i]), arcs, rng);
          start_arcs.push_back(make_arc(24'(group[i]), 16'(rng.range(0, 100)), 11'(rng.below(2048)), 0, 0));
        end
      end
      start_arcs[start_arcs.size()-1][63] = 1;
      graph.add_state(24'd4096, start_arcs, rng);

      settings.start_state = 4096;
      settings.beam_init = 16'hFFFF;
      settings.beam_min = 16'hFFFF;
      settings.beam_max = 16'hFFFF;
      set_axi(100, 100, 100, 1, 4, 2, 10, 30);
      load_graph(graph);
      setup_registers(graph);
      flush();
      foreach (streams[i])
        reg_write(REG_STREAM_RESET, streams[i]);
      for (int f = 0; f < 3; f++)
        foreach (streams[i])
          send(constant_block(streams[i], 0));
      wait_idle(400000.0);
      check_counters("one bank at a time");
    endtask

    // Finding 3: all arcs pass, 512 tokens to 512 distinct slots
    task hazard_all_pass(int streams[$]);
      Graph graph;
      int used[$];
      int order[$];
      int first[$];
      bit slot_taken[int];
      logic [63:0] start_arcs[$];
      graph = new();
      graph.layout(0, 512, 0, 0, 0, 0, 5, rng);

      // States 0 to 511 take 512 distinct slots from ARC_LANES 4 up. The
      // table holds 128 x ARC_LANES slots, so at 2 and 3 only the first
      // state of each slot is used, which fills the table.
      for (int s = 0; s < 512 && used.size() < 128 * ARC_LANES; s++)
        if (!slot_taken.exists(slot_of(24'(s)))) begin
          slot_taken[slot_of(24'(s))] = 1;
          used.push_back(s);
        end
      if (used.size() != (ARC_LANES < 4 ? 128 * ARC_LANES : 512))
        fail($sformatf("bench: all-pass case finds %0d distinct slots", used.size()));

      foreach (used[i])
        order.push_back(used[i]);
      for (int i = 0; i < used.size(); i++) begin
        int swap;
        int held;
        swap = i + int'(rng.below(used.size() - i));
        held = order[i];
        order[i] = order[swap];
        order[swap] = held;
      end
      for (int i = 0; i < used.size() / 4; i++)
        first.push_back(order[4 * i]);
      foreach (used[u]) begin
        logic [63:0] arcs[$];
        int slot;
        slot = -1;
        foreach (first[i])
          if (first[i] == used[u])
            slot = i;
        for (int a = 0; a < 4; a++)
          arcs.push_back(make_arc(24'(slot >= 0 ? order[4 * slot + a] : used[rng.below(used.size())]),
                                  16'(rng.range(0, 100)), 11'(rng.below(2048)), 0, a == 3));
        graph.place(24'(used[u]), arcs, 1, rng);
      end
      foreach (first[i])
        start_arcs.push_back(make_arc(24'(first[i]), 16'(rng.range(0, 100)), 11'(rng.below(2048)), 0,
                                      i == first.size() - 1));
      graph.add_state(24'd1024, start_arcs, rng);

      // Nearly every line is a miss, so a short read latency keeps the run short.
      settings.start_state = 1024;
      settings.beam_init = 16'hFFFF;
      settings.beam_min = 16'hFFFF;
      settings.beam_max = 16'hFFFF;
      set_axi(90, 90, 90, 1, 4, 2, 10, 30);
      load_graph(graph);
      setup_registers(graph);
      flush();
      foreach (streams[i])
        reg_write(REG_STREAM_RESET, streams[i]);
      send_all_pass(streams, 0, used.size());
      foreach (streams[i])
        while (recorded_count[streams[i]] == 0)
          @(negedge sys.core_clk);

      // Frame 1's eight spill bursts wait behind stopped writes, while a
      // fresh stream of each lane decodes beside them. The fresh block is
      // malformed, and its record must keep that flag although frame 2 is
      // dispatched before the record is made. Blocks may now wait at the
      // port for a busy lane, since the fresh one must follow frame 1 at once.
      set_axi(90, 0, 0, 1, 4, 2, 10, 30);
      foreach (lane_overlap[l])
        lane_overlap[l] = 0;
      scores.lane_aware = 0;
      send_all_pass(streams, 1, used.size());
      while (!scores.idle())
        @(negedge sys.core_clk);
      foreach (streams[i])
        send(mixed_stream_block(fresh_stream(streams[i] >> 7), 77, rng, 100));
      send_all_pass(streams, 2, used.size());
      for (int i = 0; i < 20000 && !lanes_overlapped(streams); i++)
        @(negedge sys.core_clk);
      foreach (streams[i])
        if (!lane_overlap[streams[i] >> 7])
          fail($sformatf("lane %0d did not decode its next stream-frame while its spill waited", streams[i] >> 7));

      // Slow writes keep a burst of both lanes of a column waiting at every
      // choice of the column's merge, which must then alternate.
      axi.aw_order.delete();
      set_axi(90, 100, 20, 1, 4, 2, 10, 30);
      for (int i = 0; i < 20000 && !column_bursts_seen(6); i++)
        @(negedge sys.core_clk);
      set_axi(90, 90, 90, 1, 4, 2, 10, 30);
      check_column_turns(6);
      wait_idle(400000.0);
      check_counters("all arcs passing");
      scores.lane_aware = 1;
    endtask

    task send_all_pass(int streams[$], int frame, int state_count);
      FrameResult expected;
      foreach (streams[i]) begin
        send(normal_block(streams[i], rng, 100));
        expected = pending[streams[i]].frames[pending[streams[i]].frames.size()-1];
        if (frame == 1 && expected.survivors.size() != state_count)
          fail($sformatf("bench: all-pass case predicts %0d survivors, expected %0d", expected.survivors.size(),
                         state_count));
      end
    endtask

    function bit lanes_overlapped(int streams[$]);
      foreach (streams[i])
        if (!lane_overlap[streams[i] >> 7])
          return 0;
      return 1;
    endfunction

    function bit column_bursts_seen(int count);
      int seen[4];
      foreach (seen[c])
        seen[c] = 0;
      foreach (axi.aw_order[i])
        seen[axi.aw_order[i][2:1]]++;
      return seen[0] >= count && seen[2] >= count;
    endfunction

    // the first bursts of columns 0 and 2 (lanes c and c + 4) in AW order
    function void check_column_turns(int count);
      for (int column = 0; column < 4; column += 2) begin
        int lanes[$];
        foreach (axi.aw_order[i])
          if (axi.aw_order[i][2:1] == column && lanes.size() < count)
            lanes.push_back(axi.aw_order[i][3:1]);
        if (lanes.size() < count)
          fail($sformatf("column %0d wrote %0d bursts, expected %0d", column, lanes.size(), count));
        for (int i = 1; i < lanes.size(); i++)
          if (lanes[i] == lanes[i-1]) begin
            fail($sformatf("column %0d wrote two bursts of lane %0d in a row while lane %0d waited", column,
                           lanes[i], lanes[i] ^ 4));
            break;
          end
      end
    endfunction

    task test_hazards();
      int streams[$];
      limit_ns = 3000000;
      scores.lane_aware = 1;
      settings = random_settings();
      settings.target = 10'd512;
      settings.shift = 0;
      set_axi(90, 90, 90, 2, 10, 2, 10, 30);
      for (int lane = 0; lane < 8; lane++)
        streams.push_back(pick_stream(lane));
      hazard_same_slot('{streams[0], streams[5]});
      hazard_beam('{streams[1], streams[6]});
      hazard_all_pass('{streams[0], streams[4], streams[2], streams[6]});
      streams.delete();
      for (int lane = 0; lane < 8; lane++)
        streams.push_back(fresh_stream(lane));
      hazard_one_bank(streams);

      // The lanes above decode one graph from one start state, so they
      // miss on the same lines at the same time.
      $display("%0d misses of a line that another lane was reading", shared_misses);
      if (shared_misses == 0)
        fail("no two lanes read one line at the same time");

      streams.delete();
      for (int lane = 0; lane < 8; lane++)
        streams.push_back(fresh_stream(lane));
      beam_histogram(streams);
    endtask

    // A fresh stream in every lane keeps 54 survivors at a bin shift of 3,
    // four in each of bins 0 to 11 and six in bins 12 to 15, two of them past
    // bin 15. One more token lies past the beam. TARGET asks for 18 survivors,
    // which the running total reaches at the fifth bin summed. That is bin 4
    // when the bins are summed from bin 0 up, so the next beam must be 40. A
    // target met at the third bin would not do, since a scan that takes bins
    // 0, 5 and 2 first also ends at bin 2.
    task beam_histogram(int streams[$]);
      Graph graph;
      settings_t saved;
      logic [63:0] start_arcs[$];
      int costs[$];
      int used[$];
      bit slot_taken[int];
      FrameResult expected;
      graph = new();
      graph.layout(0, 128, 0, 0, 0, 0, 5, rng);
      graph.fill(rng, 1, 100, 2047, 0, 0);

      // relative costs
      for (int bin = 0; bin < 12; bin++)
        for (int k = 0; k < 4; k++)
          costs.push_back(8 * bin + 2 * k + int'(rng.below(2)));
      costs[0] = 0;
      costs.push_back(99);
      costs.push_back(106);
      costs.push_back(117);
      costs.push_back(123);
      costs.push_back(400);
      costs.push_back(1000);
      costs.push_back(2100);

      // one state a slot, so that every token is kept apart
      for (int s = 0; s < 128 && used.size() < costs.size(); s++)
        if (!slot_taken.exists(slot_of(24'(s)))) begin
          slot_taken[slot_of(24'(s))] = 1;
          used.push_back(s);
        end
      if (used.size() < costs.size())
        fail($sformatf("bench: the histogram case finds %0d distinct slots", used.size()));
      foreach (used[i])
        start_arcs.push_back(make_arc(24'(used[i]), 16'(50 + costs[i]), 11'(rng.below(2048)), 0,
                                      i == used.size() - 1));
      graph.add_state(24'd1024, start_arcs, rng);

      saved = settings;
      settings.start_state = 1024;
      settings.beam_init = 16'd2000;
      settings.beam_min = 16'd0;
      settings.beam_max = 16'hFFFF;
      settings.target = 10'd18;
      settings.shift = 4'd3;
      load_graph(graph);
      setup_registers(graph);
      flush();
      foreach (streams[i]) begin
        int counts[16];
        bit spread;
        send(constant_block(streams[i], 100));
        expected = pending[streams[i]].frames[pending[streams[i]].frames.size()-1];
        foreach (counts[j])
          counts[j] = 0;
        foreach (expected.survivors[s])
          counts[expected.survivors[s][47:27] > 15 ? 15 : expected.survivors[s][30:27]]++;
        spread = 1;
        for (int j = 0; j < 12; j++)
          if (counts[j] != 4)
            spread = 0;
        if (expected.survivors.size() != costs.size() - 1 || !spread || expected.record[6][31:16] != 16'd40)
          fail($sformatf("bench: the histogram case predicts %0d survivors and next beam %0d",
                         expected.survivors.size(), expected.record[6][31:16]));
      end
      wait_idle(400000.0);
      check_counters("beam histogram");
      settings = saved;
    endtask

    // -------------------------------------------------------------------
    // spills under write contention, and graph changes

    task test_spill();
      Graph graph;
      int streams[$];
      limit_ns = 3000000;
      settings = random_settings();
      settings.target = 10'd300;
      settings.beam_max = 16'd3000;
      graph = random_graph(0);
      settings.start_state = graph.states[0];
      set_axi(100, 50, 25, 2, 6, 20, 60, 30);
      scores.max_active = 8;
      load_graph(graph);
      setup_registers(graph);
      for (int lane = 0; lane < 8; lane++)
        streams.push_back(pick_stream(lane));

      // each stream's next block right behind its last one
      overlaps = 0;
      for (int f = 0; f < 3; f++)
        foreach (streams[i])
          send(normal_block(streams[i], rng, 600));
      wait_idle(400000.0);
      check_counters("spill contention");
      $display("%0d blocks started before the stream's previous record", overlaps);
      if (overlaps == 0)
        fail("no block started while its stream's previous spill was in flight");

      // a changed graph after a core reset needs no flush
      graph.fill(rng, 0, 300, 2047, 0, 0);
      load_graph(graph);
      core_reset(16);
      wait_core(4);
      setup_registers(graph);
      random_traffic(streams, 2, 600);
      wait_idle(400000.0);
      check_counters("changed graph after a core reset");
    endtask

    // -------------------------------------------------------------------
    // stream-frames past 65,535 arcs and 65,535 cycles

    // One block, waited for until its record. The misses of its decode lie
    // between the dispatch and the end of the decode, so their span bounds
    // the stream-frame's share of CNT_FRAME_CYCLES from below.
    task long_frame(int stream, longint arcs, int survivors, inout longint span_sum);
      FrameResult expected;
      first_miss_cycle = -1;
      last_miss_cycle = -1;
      send(constant_block(stream, 0));
      expected = pending[stream].frames[pending[stream].frames.size()-1];
      if (expected.arcs != arcs || expected.survivors.size() != survivors ||
          expected.record[7] != (arcs > 65535 ? 32'd65535 : 32'(arcs)))
        fail($sformatf("bench: frame %0d predicts %0d arcs, %0d survivors and record word 7 %0d", expected.frame,
                       expected.arcs, expected.survivors.size(), expected.record[7]));
      while (pending[stream].frames.size() > 0)
        @(negedge sys.core_clk);
      if (first_miss_cycle >= 0)
        span_sum += last_miss_cycle - first_miss_cycle;
    endtask

    task test_long_frames();
      Graph graph;
      logic [63:0] arcs[$];
      logic [23:0] long_states[$];
      bit slot_taken[int];
      longint span_sum;
      longint base;
      int stream;
      logic [31:0] arcs_count;
      logic [31:0] frame_cycles;
      logic [31:0] hit_arcs;
      logic [31:0] hit_cycles;
      limit_ns = 1000000;
      record_wait_ns = 600000.0;
      scores.lane_aware = 1;
      settings = random_settings();
      settings.start_state = 24'hE00000;
      settings.beam_init = 16'd1000;
      settings.beam_min = 16'h0000;
      settings.beam_max = 16'hFFFF;
      settings.target = 10'h3FF;
      settings.shift = 0;
      set_axi(100, 100, 100, 1, 1, 1, 1, 0);

      // State 0x20 has one arc. 256 long states of 64 full lines, 64 lines
      // apart and each in a slot of its own, lead to it, and the start state
      // has one arc to each. Frame 0 keeps all 256, so frame 1 evaluates
      // 65,536 arcs, every one within the beam.
      graph = new();
      foreach (graph.region[r])
        graph.region[r] = 24'h800000;
      arcs.push_back(make_arc(24'h20, 0, 0, 0, 1));
      graph.add_state(24'h20, arcs, rng);
      for (logic [23:0] state = 24'hA00000; long_states.size() < 256; state += 64)
        if (!slot_taken.exists(slot_of(state))) begin
          slot_taken[slot_of(state)] = 1;
          long_states.push_back(state);
          arcs.delete();
          for (int a = 0; a < 256; a++)
            arcs.push_back(make_arc(24'h20, 16'(rng.below(100)), 11'(rng.below(2048)), 0, a == 255));
          graph.add_state(state, arcs, rng);
        end
      arcs.delete();
      foreach (long_states[i])
        arcs.push_back(make_arc(long_states[i], 16'(rng.below(100)), 11'(rng.below(2048)), 0, i == 255));
      graph.add_state(settings.start_state, arcs, rng);
      load_graph(graph);
      setup_registers(graph);

      // two stream-frames of stream 137 in lane 1
      stream = 137;
      span_sum = 0;
      long_frame(stream, 256, 256, span_sum);
      long_frame(stream, 65536, 1, span_sum);
      wait_idle(400000.0);
      check_counters("long frames");
      reg_read(REG_CNT_ARCS, arcs_count);
      reg_read(REG_CNT_FRAME_CYCLES, frame_cycles);
      reg_read(REG_CNT_HIT_ARCS, hit_arcs);
      reg_read(REG_CNT_HIT_CYCLES, hit_cycles);
      $display("long frames: CNT_ARCS %0d (model %0d), CNT_FRAME_CYCLES %0d over misses spanning %0d cycles",
               arcs_count, model.count_arcs, frame_cycles, span_sum);
      $display("FIGURE long_frames_arcs %0d", arcs_count);
      if (model.count_arcs != 32'd65792)
        fail($sformatf("bench: the model predicts CNT_ARCS %0d, expected 65,792", model.count_arcs));
      if (longint'(frame_cycles) < span_sum)
        fail($sformatf("long frames: CNT_FRAME_CYCLES %0d, below the %0d cycles that the misses of the decodes span",
                       frame_cycles, span_sum));

      // Every stream-frame of this run misses, so neither hit counter moves.
      if (hit_arcs != 0 || hit_cycles != 0)
        fail($sformatf("long frames: CNT_HIT_ARCS %0d and CNT_HIT_CYCLES %0d after stream-frames that all missed",
                       hit_arcs, hit_cycles));

      // A fresh stream-frame of the one-line state 0x20 in lane 6. The fabric
      // holds axi_arready low from before the block until 70,000 cycles after
      // its third beat is taken, which follows the dispatch, because the
      // ingress buffer holds two beats. The frame's only read waits that long.
      clear_counters();
      flush();
      settings.start_state = 24'h20;
      reg_write(REG_START_STATE, {8'b0, settings.start_state});
      stream = fresh_stream(6);
      axi.ar_ready_percent = 0;
      base = scores.beats;
      send(constant_block(stream, 0));
      while (scores.beats < base + 3)
        @(negedge sys.core_clk);
      wait_core(70000);
      axi.ar_ready_percent = 100;
      wait_idle(400000.0);
      check_counters("slow read");
      reg_read(REG_CNT_FRAME_CYCLES, frame_cycles);
      reg_read(REG_CNT_HIT_ARCS, hit_arcs);
      reg_read(REG_CNT_HIT_CYCLES, hit_cycles);
      $display("FIGURE slow_read_frame_cycles %0d", frame_cycles);
      if (frame_cycles < 70000)
        fail($sformatf("slow read: CNT_FRAME_CYCLES %0d after a read held 70,000 cycles, expected at least 70,000",
                       frame_cycles));
      if (hit_arcs != 0 || hit_cycles != 0)
        fail($sformatf("slow read: CNT_HIT_ARCS %0d and CNT_HIT_CYCLES %0d after a stream-frame that missed",
                       hit_arcs, hit_cycles));
    endtask

    // -------------------------------------------------------------------
    // one run

    task run();
      fork
        watchdog();
      join_none
      reset_all();
      $display("test %s seed %0d period %0.3f ns", test_name, seed, sys.core_period);
      wait_core(4);
      tap.reset_by_tms();
      case (test_name)
        "workload": test_workload();
        "traffic": test_traffic();
        "error_lines": test_error_lines();
        "flush_fill": test_flush_fill();
        "scores": test_scores();
        "registers": test_registers();
        "tap": test_tap();
        "bist_faults": test_bist_faults();
        "resets": test_resets();
        "reset_transfers": test_reset_transfers();
        "hazards": test_hazards();
        "spill": test_spill();
        "long_frames": test_long_frames();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish();
    endtask
  endclass

endpackage
