// AXI4 slave memory with random back-pressure, latency, read reordering and error responses

package wfst_axi;

  import wfst_pkg::*;
  import wfst_model::*;

  class Burst;
    bit write;
    logic [3:0] id;
    logic [39:0] address;
    int length;
    int done;
    longint due;
    bit error;
    beat_t beats[$];

    function beat_addr_t beat_address(int index);
      return address[39:5] + 35'(index);
    endfunction

    function int stream();
      return write && id[0] ? int'(address[20:11]) : int'(address[22:13]);
    endfunction
  endclass

  class BurstQueue;
    Burst items[$];
  endclass

  // Cycle model of the slave. The module copies the pins in, calls step()
  // once a cycle between clock edges, and drives the outputs back.
  class AxiMemory;
    // memory image; the reference model holds the error sets
    beat_t memory[beat_addr_t];

    // lines whose next read answers with an error, lines whose first read
    // answers OKAY and every later one with an error, lines whose next read
    // is answered no earlier than a given cycle, and miss reads by line with
    // the cycle of each line's first answer
    bit fail_once[beat_addr_t];
    bit fail_after_first[beat_addr_t];
    longint hold_once[beat_addr_t];
    int line_reads[beat_addr_t];
    longint first_answer[beat_addr_t];
    Reference model;
    Rng rng;

    // knobs
    int ar_ready_percent = 100;
    int aw_ready_percent = 100;
    int w_ready_percent = 100;
    int read_latency_min = 4;
    int read_latency_max = 12;
    int write_latency_min = 2;
    int write_latency_max = 8;
    int interleave_percent = 0;

    // accepted reads and answered writes, in handshake order, and the IDs
    // of accepted AWs
    Burst log[$];
    logic [3:0] aw_order[$];
    int errors;
    longint cycle;
    int reads_open;
    int writes_pending;

    BurstQueue reads[16];
    BurstQueue responses[16];
    Burst writes_open[$];
    beat_t early_beats[$];
    bit early_lasts[$];
    Burst read_beat;
    Burst response;
    int last_read_id;

    // inputs
    logic [ADDR_W-1:0] araddr;
    logic [ID_W-1:0] arid;
    logic [LEN_W-1:0] arlen;
    logic [2:0] arsize;
    logic [1:0] arburst;
    logic arvalid;
    logic rready;
    logic [ADDR_W-1:0] awaddr;
    logic [ID_W-1:0] awid;
    logic [LEN_W-1:0] awlen;
    logic [2:0] awsize;
    logic [1:0] awburst;
    logic awvalid;
    logic [DATA_W-1:0] wdata;
    logic [DATA_W/8-1:0] wstrb;
    logic wlast;
    logic wvalid;
    logic bready;

    // outputs
    logic arready;
    logic [DATA_W-1:0] rdata;
    logic [ID_W-1:0] rid;
    logic [1:0] rresp;
    logic rlast;
    logic rvalid;
    logic awready;
    logic wready;
    logic [ID_W-1:0] bid;
    logic [1:0] bresp;
    logic bvalid;

    // held requests, for the stability checks
    bit ar_waiting;
    logic [ADDR_W-1:0] ar_address_held;
    logic [ID_W-1:0] ar_id_held;
    logic [LEN_W-1:0] ar_length_held;
    bit aw_waiting;
    logic [ADDR_W-1:0] aw_address_held;
    logic [ID_W-1:0] aw_id_held;
    logic [LEN_W-1:0] aw_length_held;
    bit w_waiting;
    bit aw_presented;
    logic [DATA_W-1:0] w_data_held;
    logic w_last_held;

    function new(Reference shared_model, bit [63:0] seed);
      model = shared_model;
      rng = new(seed);
      errors = 0;
      cycle = 0;
      foreach (reads[i]) begin
        reads[i] = new();
        responses[i] = new();
      end
      clear();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 20)
        $display("ERROR %0t axi: %s", $realtime, text);
    endfunction

    // the fabric side of a core reset
    function void clear();
      foreach (reads[i]) begin
        reads[i].items.delete();
        responses[i].items.delete();
      end
      writes_open.delete();
      early_beats.delete();
      early_lasts.delete();
      read_beat = null;
      response = null;
      last_read_id = 0;
      reads_open = 0;
      writes_pending = 0;
      ar_waiting = 0;
      aw_waiting = 0;
      w_waiting = 0;
      aw_presented = 0;
      arready = 0;
      awready = 0;
      wready = 0;
      rvalid = 0;
      bvalid = 0;
      rdata = '0;
      rid = '0;
      rresp = '0;
      rlast = 0;
      bid = '0;
      bresp = '0;
    endfunction

    function bit idle();
      return reads_open == 0 && writes_pending == 0 && !arvalid && !awvalid && !wvalid;
    endfunction

    function beat_t fetch(beat_addr_t address);
      if (memory.exists(address))
        return memory[address];
      return {8{address[31:0] ^ 32'hDEAD_BEEF}};
    endfunction

    // bursts to one stream's survivors (or records) that have no response yet
    function bit stream_write_open(int stream, bit records_too);
      foreach (writes_open[i])
        if ((!writes_open[i].id[0] || records_too) && writes_open[i].stream() == stream)
          return 1;
      foreach (responses[i])
        foreach (responses[i].items[k])
          if ((!responses[i].items[k].id[0] || records_too) && responses[i].items[k].stream() == stream)
            return 1;
      return 0;
    endfunction

    function void check_burst(bit write, logic [39:0] address, logic [3:0] id, logic [7:0] length,
                              logic [2:0] size, logic [1:0] burst);
      string kind;
      kind = write ? (id[0] ? "record" : "spill") : (id[0] ? "reload" : "miss");
      if (size != 3'd5 || burst != 2'b01)
        fail($sformatf("%s at 0x%0h: size %0d burst %0d", kind, address, size, burst));
      if (address[4:0] != 0 || int'(address[11:5]) + int'(length) > 127)
        fail($sformatf("%s at 0x%0h len %0d is unaligned or crosses 4 KB", kind, address, length));
      if (id[0] ? (write ? length != 0 : length > 15) : (write ? length > 15 : length != 0))
        fail($sformatf("%s at 0x%0h has len %0d", kind, address, length));
      if (!write && !id[0]) begin
        if (address[39:29] != model.graph_base)
          fail($sformatf("miss at 0x%0h is outside the graph", address));
      end else if (!write || !id[0]) begin
        if (address[39:23] != model.surv_base)
          fail($sformatf("%s at 0x%0h is outside the survivor area", kind, address));
        if (address[22:20] != id[3:1])
          fail($sformatf("%s at 0x%0h has the ID of lane %0d", kind, address, id[3:1]));
      end else begin
        if (address[39:21] != model.trace_base)
          fail($sformatf("record at 0x%0h is outside the traceback area", address));
        if (address[20:18] != id[3:1])
          fail($sformatf("record at 0x%0h has the ID of lane %0d", address, id[3:1]));
      end
    endfunction

    // next W beat of the oldest open burst
    function void take_beat(logic [DATA_W-1:0] data, bit last);
      Burst burst;
      burst = writes_open[0];
      if (last != (burst.beats.size() == burst.length - 1))
        fail($sformatf("write to 0x%0h: wlast %0d on beat %0d of %0d", burst.address, last,
                       burst.beats.size() + 1, burst.length));
      burst.beats.push_back(data);
      if (burst.beats.size() == burst.length) begin
        void'(writes_open.pop_front());
        burst.due = cycle + rng.range(write_latency_min, write_latency_max);
        for (int k = 0; k < burst.length; k++)
          if (model.write_error.exists(burst.beat_address(k)))
            burst.error = 1;
        responses[burst.id].items.push_back(burst);
      end
    endfunction

    // One cycle. Outputs set here are seen at the next rising edge, and a
    // handshake decided here happens on that edge.
    function void step();
      cycle++;

      // AR
      if (ar_waiting && (!arvalid || araddr != ar_address_held || arid != ar_id_held || arlen != ar_length_held))
        fail("AR changed before it was accepted");
      arready = rng.chance(ar_ready_percent);
      ar_waiting = arvalid && !arready;
      ar_address_held = araddr;
      ar_id_held = arid;
      ar_length_held = arlen;
      if (arvalid && arready) begin
        Burst burst;
        burst = new();
        burst.write = 0;
        burst.id = arid;
        burst.address = araddr;
        burst.length = int'(arlen) + 1;
        burst.due = cycle + rng.range(read_latency_min, read_latency_max);
        check_burst(0, araddr, arid, arlen, arsize, arburst);
        if (arid[0] && stream_write_open(burst.stream(), 1))
          fail($sformatf("reload of stream %0d while a write to it has no response", burst.stream()));
        reads[arid].items.push_back(burst);
        reads_open++;
        if (!arid[0])
          line_reads[burst.beat_address(0)]++;
        if (!arid[0] && hold_once.exists(burst.beat_address(0))) begin
          if (burst.due < hold_once[burst.beat_address(0)])
            burst.due = hold_once[burst.beat_address(0)];
          hold_once.delete(burst.beat_address(0));
        end
        log.push_back(burst);
      end

      // R: one beat held until taken, IDs interleaved at random
      if (read_beat == null) begin
        int candidates[$];
        for (int i = 0; i < 16; i++)
          if (reads[i].items.size() > 0 && reads[i].items[0].due <= cycle)
            candidates.push_back(i);
        if (candidates.size() > 0) begin
          int pick;
          pick = candidates[rng.below(candidates.size())];
          foreach (candidates[c])
            if (candidates[c] == last_read_id && !rng.chance(interleave_percent))
              pick = last_read_id;
          read_beat = reads[pick].items[0];
          last_read_id = pick;
        end
      end
      if (read_beat != null) begin
        beat_addr_t address;
        address = read_beat.beat_address(read_beat.done);
        rvalid = 1;
        rid = read_beat.id;
        rdata = fetch(address);
        rresp = model.read_error.exists(address) || fail_once.exists(address) ||
                (fail_after_first.exists(address) && first_answer.exists(address)) ? 2'b10 : 2'b00;
        rlast = (read_beat.done == read_beat.length - 1);
      end else begin
        rvalid = 0;
        rlast = 0;
      end
      if (rvalid && rready) begin
        if (fail_once.exists(read_beat.beat_address(read_beat.done)))
          fail_once.delete(read_beat.beat_address(read_beat.done));
        if (!read_beat.id[0] && !first_answer.exists(read_beat.beat_address(0)))
          first_answer[read_beat.beat_address(0)] = cycle;
        read_beat.done++;
        if (read_beat.done == read_beat.length) begin
          void'(reads[read_beat.id].items.pop_front());
          reads_open--;
        end
        read_beat = null;
      end

      // AW
      if (aw_waiting && (!awvalid || awaddr != aw_address_held || awid != aw_id_held || awlen != aw_length_held))
        fail("AW changed before it was accepted");
      awready = rng.chance(aw_ready_percent);
      aw_waiting = awvalid && !awready;
      aw_presented = aw_waiting;
      aw_address_held = awaddr;
      aw_id_held = awid;
      aw_length_held = awlen;
      if (awvalid && awready) begin
        Burst burst;
        burst = new();
        burst.write = 1;
        burst.id = awid;
        burst.address = awaddr;
        burst.length = int'(awlen) + 1;
        check_burst(1, awaddr, awid, awlen, awsize, awburst);
        if (awid[0] && stream_write_open(burst.stream(), 0))
          fail($sformatf("record of stream %0d before its spill was answered", burst.stream()));
        writes_open.push_back(burst);
        aw_order.push_back(awid);
        writes_pending++;
        while (early_beats.size() > 0 && writes_open.size() > 0)
          take_beat(early_beats.pop_front(), early_lasts.pop_front());
      end

      // W: beats follow the AW order. The slave may take a beat before its
      // AW, but the cluster must present the AW no later than the beat.
      if (w_waiting && (!wvalid || wdata != w_data_held || wlast != w_last_held))
        fail("W changed before it was accepted");
      if (wvalid && writes_open.size() == 0 && (!aw_presented || early_beats.size() > int'(awlen)))
        fail($sformatf("W beat offered before its AW was presented (AW valid %b, %0d beats taken ahead of it)",
                       aw_presented, early_beats.size()));
      wready = rng.chance(w_ready_percent);
      w_waiting = wvalid && !wready;
      w_data_held = wdata;
      w_last_held = wlast;
      if (wvalid && wready) begin
        if (wstrb != '1)
          fail($sformatf("W beat with strobes 0x%0h", wstrb));
        if (writes_open.size() == 0) begin
          early_beats.push_back(wdata);
          early_lasts.push_back(wlast);
        end else begin
          take_beat(wdata, wlast);
        end
      end

      // B: data reaches memory with its response, so that a read that
      // overtakes a write sees old data
      if (response == null) begin
        int candidates[$];
        for (int i = 0; i < 16; i++)
          if (responses[i].items.size() > 0 && responses[i].items[0].due <= cycle)
            candidates.push_back(i);
        if (candidates.size() > 0)
          response = responses[candidates[rng.below(candidates.size())]].items[0];
      end
      if (response != null) begin
        bvalid = 1;
        bid = response.id;
        bresp = response.error ? 2'b10 : 2'b00;
      end else begin
        bvalid = 0;
      end
      if (bvalid && bready) begin
        for (int k = 0; k < response.length; k++)
          memory[response.beat_address(k)] = response.beats[k];
        void'(responses[response.id].items.pop_front());
        writes_pending--;
        log.push_back(response);
        response = null;
      end
    endfunction
  endclass

endpackage

module wfst_axi_memory
  import wfst_pkg::*;
  import wfst_axi::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [ADDR_W-1:0]   araddr,
  input  logic [ID_W-1:0]     arid,
  input  logic [LEN_W-1:0]    arlen,
  input  logic [2:0]          arsize,
  input  logic [1:0]          arburst,
  input  logic                arvalid,
  output logic                arready,
  output logic [DATA_W-1:0]   rdata,
  output logic [ID_W-1:0]     rid,
  output logic [1:0]          rresp,
  output logic                rlast,
  output logic                rvalid,
  input  logic                rready,

  input  logic [ADDR_W-1:0]   awaddr,
  input  logic [ID_W-1:0]     awid,
  input  logic [LEN_W-1:0]    awlen,
  input  logic [2:0]          awsize,
  input  logic [1:0]          awburst,
  input  logic                awvalid,
  output logic                awready,
  input  logic [DATA_W-1:0]   wdata,
  input  logic [DATA_W/8-1:0] wstrb,
  input  logic                wlast,
  input  logic                wvalid,
  output logic                wready,
  output logic [ID_W-1:0]     bid,
  output logic [1:0]          bresp,
  output logic                bvalid,
  input  logic                bready
);

  // set by the bench before the first clock
  AxiMemory state;

  initial begin
    arready = 0;
    rvalid = 0;
    awready = 0;
    wready = 0;
    bvalid = 0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 0;
    bid = '0;
    bresp = '0;
  end

  // pins are sampled and driven mid-cycle, away from the rising edge
  always @(negedge clk)
    if (state != null) begin
      state.araddr = araddr;
      state.arid = arid;
      state.arlen = arlen;
      state.arsize = arsize;
      state.arburst = arburst;
      state.arvalid = arvalid;
      state.rready = rready;
      state.awaddr = awaddr;
      state.awid = awid;
      state.awlen = awlen;
      state.awsize = awsize;
      state.awburst = awburst;
      state.awvalid = awvalid;
      state.wdata = wdata;
      state.wstrb = wstrb;
      state.wlast = wlast;
      state.wvalid = wvalid;
      state.bready = bready;
      if (!rst_n)
        state.clear();
      else
        state.step();
      arready = state.arready;
      rdata = state.rdata;
      rid = state.rid;
      rresp = state.rresp;
      rlast = state.rlast;
      rvalid = state.rvalid;
      awready = state.awready;
      wready = state.wready;
      bid = state.bid;
      bresp = state.bresp;
      bvalid = state.bvalid;
    end

endmodule
