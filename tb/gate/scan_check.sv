// Shift check of every scan chain of a netlist

`timescale 1ns / 1ps

module scan_check #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // walking one, walking zero, then random bits
  localparam int WALK = 17;
  localparam int RANDOM_BITS = 256;

  int expected_length [CHAINS];
  int expected_inversion [CHAINS];
  int measured_length [CHAINS];
  int measured_inversion [CHAINS];
  int errors;

  // Nothing known enters a chain before the stream, so that its first bit is
  // also the first known bit at scan_out.
  initial begin
    scan_in = 'x;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = -1;
      expected_inversion[chain] = -1;
      measured_length[chain] = -1;
      measured_inversion[chain] = -1;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t scan: %s", $realtime, text);
  endfunction

  // Lines of the chain list: "chain <k> length <n> inversions <m> ...".
  // Anything else in the file is skipped, and a chain it leaves out fails.
  task automatic read_expected(input string path);
    int file;
    int chain;
    int length;
    int inversions;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open the chain list %s", path));
      return;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d length %d inversions %d", chain, length, inversions) == 3) begin
        if (chain < 0 || chain >= CHAINS)
          fail($sformatf("chain list names chain %0d", chain));
        else begin
          expected_length[chain] = length;
          expected_inversion[chain] = inversions % 2;
        end
      end
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++)
      if (expected_length[chain] < 0)
        fail($sformatf("chain list has no chain %0d", chain));
  endtask

  // The chains start unknown, so the first known bit at a scan_out is the
  // first bit shifted in, and its cycle gives the chain's length. Every later
  // bit must follow the sent stream with one polarity.
  task automatic run(input int max_length, input int seed);
    int cycles;
    int random_state;
    logic [CHAINS-1:0] sent [];
    logic [CHAINS-1:0] seen;
    int first [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++)
      if (expected_length[chain] > max_length)
        max_length = expected_length[chain];
    cycles = max_length + 2 * WALK + RANDOM_BITS;
    sent = new[cycles];
    random_state = seed;
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t < WALK)
          sent[t][chain] = (t == 0);
        else if (t < 2 * WALK)
          sent[t][chain] = (t != WALK);
        else
          sent[t][chain] = $random(random_state);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      first[chain] = -1;

    @(negedge clk);
    for (int t = 0; t < cycles; t++) begin
      scan_in = sent[t];
      @(negedge clk);
      seen = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first[chain] < 0) begin
          if (!$isunknown(seen[chain])) begin
            first[chain] = t;
            measured_length[chain] = t + 1;
            measured_inversion[chain] = seen[chain] ^ sent[0][chain];
          end
        end else if (seen[chain] !== (sent[t - first[chain]][chain] ^ measured_inversion[chain][0])) begin
          fail($sformatf("chain %0d: bit %0d of the stream came out as %b after %0d cycles",
                         chain, t - first[chain], seen[chain], measured_length[chain]));
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first[chain] < 0) begin
        fail($sformatf("chain %0d: scan_out stayed unknown for %0d cycles", chain, cycles));
        continue;
      end
      $display("chain %0d length %0d output %s", chain, measured_length[chain],
               measured_inversion[chain] ? "inverted" : "true");
      if (expected_length[chain] >= 0 && measured_length[chain] != expected_length[chain])
        fail($sformatf("chain %0d: length %0d, the netlist gives %0d", chain,
                       measured_length[chain], expected_length[chain]));
      if (expected_inversion[chain] >= 0 && measured_inversion[chain] != expected_inversion[chain])
        fail($sformatf("chain %0d: output %s, the netlist gives the other polarity", chain,
                       measured_inversion[chain] ? "inverted" : "true"));
    end
  endtask

  task automatic report();
    int shortest;
    int longest;
    shortest = measured_length[0];
    longest = measured_length[0];
    for (int chain = 1; chain < CHAINS; chain++) begin
      shortest = measured_length[chain] < shortest ? measured_length[chain] : shortest;
      longest = measured_length[chain] > longest ? measured_length[chain] : longest;
    end
    $display("chains %0d shortest %0d longest %0d", CHAINS, shortest, longest);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d errors", errors);
  endtask

endmodule
