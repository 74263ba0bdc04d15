// Score stream source: sends queued blocks, interleaving blocks of different lanes beat by beat

package wfst_scores;

  import wfst_pkg::*;
  import wfst_model::*;

  // Blocks start in queue order. A block waits while an earlier block of
  // its lane is still being sent, so one lane's blocks never interleave. In
  // lane-aware mode a block may pass the blocks of other lanes, and starts
  // only when its lane has no stream-frame outstanding, so that no beat
  // waits at the head of the port.
  class ScoreSource;
    ScoreBlock waiting[$];
    ScoreBlock active[$];
    int position[$];
    int current;
    int next_pick;
    Rng rng;

    // knobs
    int max_active = 8;
    int idle_percent = 0;
    int switch_percent = 100;
    bit rotate = 0;
    bit lane_aware = 0;
    int outstanding[8];

    // blocks whose first beat was taken, and blocks sent whole, for the bench
    ScoreBlock started[$];
    int finished[8];
    longint beats;
    longint cycle;

    // source cycle of every beat taken while logging is on
    bit log_taken = 0;
    longint taken_cycles[$];

    // pins
    logic ready;
    logic valid;
    logic [DATA_W-1:0] data;
    logic [9:0] stream;
    logic last;

    function new(bit [63:0] seed);
      rng = new(seed);
      foreach (outstanding[l]) begin
        outstanding[l] = 0;
        finished[l] = 0;
      end
      beats = 0;
      cycle = 0;
      clear();
    endfunction

    function void clear();
      next_pick = 0;
      waiting.delete();
      active.delete();
      position.delete();
      current = -1;
      valid = 0;
      data = '0;
      stream = '0;
      last = 0;
    endfunction

    function bit idle();
      return waiting.size() == 0 && active.size() == 0;
    endfunction

    function bit lane_active(int lane);
      foreach (active[i])
        if (active[i].lane() == lane)
          return 1;
      return 0;
    endfunction

    function void step();
      cycle++;
      if (lane_aware) begin
        bit passed[8];
        foreach (passed[l])
          passed[l] = 0;
        for (int i = 0; i < waiting.size() && active.size() < max_active; i++) begin
          int lane;
          lane = waiting[i].lane();
          if (!passed[lane] && !lane_active(lane) && outstanding[lane] == 0) begin
            active.push_back(waiting[i]);
            position.push_back(0);
            waiting.delete(i);
            i--;
          end
          passed[lane] = 1;
        end
      end else begin
        while (waiting.size() > 0 && active.size() < max_active) begin
          if (lane_active(waiting[0].lane()))
            break;
          active.push_back(waiting.pop_front());
          position.push_back(0);
        end
      end

      // a beat on offer stays until it is taken
      if (current < 0 && active.size() > 0 && !rng.chance(idle_percent)) begin
        if (rotate) begin
          current = next_pick % active.size();
          next_pick = current + 1;
        end else if (rng.chance(switch_percent)) begin
          current = rng.below(active.size());
        end else begin
          current = 0;
        end
      end
      if (current >= 0) begin
        valid = 1;
        data = active[current].data[position[current]];
        stream = active[current].beat_stream[position[current]];
        last = active[current].last[position[current]];
      end else begin
        valid = 0;
        last = 0;
      end

      if (valid && ready) begin
        beats++;
        if (log_taken)
          taken_cycles.push_back(cycle);
        if (position[current] == 0)
          started.push_back(active[current]);
        position[current]++;
        if (position[current] == active[current].data.size()) begin
          finished[active[current].lane()]++;
          active.delete(current);
          position.delete(current);
        end
        current = -1;
      end
    endfunction
  endclass

endpackage

module wfst_score_source
  import wfst_pkg::*;
  import wfst_scores::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                valid,
  input  logic                ready,
  output logic [DATA_W-1:0]   data,
  output logic [9:0]          stream,
  output logic                last
);

  // set by the bench before the first clock
  ScoreSource state;

  initial begin
    valid = 0;
    data = '0;
    stream = '0;
    last = 0;
  end

  always @(negedge clk)
    if (state != null) begin
      state.ready = ready;
      if (!rst_n)
        state.clear();
      else
        state.step();
      valid = state.valid;
      data = state.data;
      stream = state.stream;
      last = state.last;
    end

endmodule
