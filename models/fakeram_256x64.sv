// Simulation model of the fakeram_256x64 macro, one port of 256 words by 64 bits

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  // Stuck cell for the testbench's memory test runs. +stuck_macros holds
  // comma-separated names, each a lane's instance and a macro's path inside
  // it (g_lane[0].u_lane.u_mem.u_tag). An instance whose path holds the
  // lane's part, and the macro's path anywhere after it, keeps bit 0 of word
  // 0 at 1. A final netlist may give the instances below the lane names of
  // its own around that path (u_u_mem.u_tag.u_macro), and a name without a
  // lane's part must stand in the path as it is.
  bit stuck;

  function automatic int find(string text, string part, int from);
    for (int at = from; at + part.len() <= text.len(); at++)
      if (text.substr(at, at + part.len() - 1) == part)
        return at;
    return -1;
  endfunction

  initial begin
    string names;
    string here;
    string path;
    string name;
    int first;
    int split;
    int lane;
    stuck = 0;
    here = $sformatf("%m");
    path = "";
    for (int i = 0; i < here.len(); i++)
      if (here[i] != "\\" && here[i] != " ")
        path = {path, here.substr(i, i)};
    if ($value$plusargs("stuck_macros=%s", names)) begin
      first = 0;
      for (int i = 0; i <= names.len(); i++)
        if (i == names.len() || names[i] == ",") begin
          if (i > first) begin
            name = names.substr(first, i - 1);
            split = find(name, ".u_lane.", 0);
            if (split < 0) begin
              if (find(path, name, 0) >= 0)
                stuck = 1;
            end else begin
              lane = find(path, name.substr(0, split + 7), 0);
              if (lane >= 0 && find(path, name.substr(split + 8, name.len() - 1), lane + split + 8) >= 0)
                stuck = 1;
            end
          end
          first = i + 1;
        end
    end
  end

  // A write also reads the old word. With the enable low the output is
  // unknown, and an unknown enable or write address loses the whole array.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end
    if (stuck) begin
      mem[0][0] <= 1'b1;
    end
  end

endmodule
