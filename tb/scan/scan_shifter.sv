// Scan chain shifter and checker

`timescale 1ns / 1ps

module scan_shifter #(
  parameter int PORTS = 8
) (
  output logic             scan_clk,
  output logic [PORTS-1:0] scan_in,
  input  logic [PORTS-1:0] scan_out
);

  localparam int HALF_SCAN = 5;
  localparam int EXTRA_CYCLES = 256;
  localparam int REPORT_EVERY = 1000;
  localparam int ERRORS_SHOWN = 4;

  logic [31:0] chain_length [PORTS];
  bit          pattern [PORTS][];
  int          checked [PORTS];
  int          mismatches [PORTS];
  int          first_mismatch [PORTS];
  int          errors;
  int          cycles;
  int          longest;
  string       chain_file;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    automatic logic [31:0] state;
    automatic int          seed = 1;
    automatic bit          expected;

    errors = 0;
    scan_clk = 1'b0;
    scan_in = '0;

    // Read the chain lengths by scan port
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "BENCH FAIL: no +chains=FILE given");
    end
    void'($value$plusargs("seed=%d", seed));
    foreach (chain_length[port]) begin
      chain_length[port] = 'x;
    end
    $readmemh(chain_file, chain_length);

    longest = 0;
    foreach (chain_length[port]) begin
      if ($isunknown(chain_length[port]) || chain_length[port] == 0) begin
        $display("ERROR: scan port %0d has no chain in %s", port, chain_file);
        errors++;
      end else begin
        $display("scan_shifter: chain %0d, %0d flops", port, chain_length[port]);
        if (chain_length[port] > longest) begin
          longest = chain_length[port];
        end
      end
    end
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d scan ports without a chain", errors);
    end

    // Draw a pattern of its own for each chain
    cycles = 2 * longest + EXTRA_CYCLES;
    foreach (pattern[port]) begin
      pattern[port] = new[cycles];
      state = 32'h9E37_79B9 * (port + 1) ^ seed;
      if (state == 0) begin
        state = 32'h1;
      end
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = xorshift(state);
        pattern[port][cycle] = state[31];
      end
      checked[port] = 0;
      mismatches[port] = 0;
      first_mismatch[port] = -1;
    end
    $display("scan_shifter: shifting %0d cycles through %0d chains, longest chain %0d", cycles, PORTS, longest);

    // Shift, and compare each scan output with its input a chain length
    // earlier. Every scan flop drives the next one from QN, so a chain of
    // odd length returns its input inverted.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (pattern[port]) begin
        scan_in[port] = pattern[port][cycle];
      end
      #(HALF_SCAN) scan_clk = 1'b1;
      #(HALF_SCAN) scan_clk = 1'b0;

      foreach (pattern[port]) begin
        if (cycle + 1 >= chain_length[port]) begin
          expected = pattern[port][cycle + 1 - chain_length[port]] ^ chain_length[port][0];
          checked[port]++;
          if (scan_out[port] !== expected) begin
            mismatches[port]++;
            if (first_mismatch[port] < 0) begin
              first_mismatch[port] = cycle;
            end
            if (mismatches[port] <= ERRORS_SHOWN) begin
              $display("ERROR cycle %0d: scan_out[%0d] is %b, expected %b", cycle, port,
                       scan_out[port], expected);
            end
          end
        end
      end

      if ((cycle + 1) % REPORT_EVERY == 0) begin
        $display("scan_shifter: cycle %0d", cycle + 1);
      end
    end

    // Summarize each chain
    foreach (pattern[port]) begin
      $display("scan_shifter: chain %0d length %0d: %0d bits checked, %0d mismatches%s",
               port, chain_length[port], checked[port], mismatches[port],
               mismatches[port] == 0 ? "" : $sformatf(", first at cycle %0d", first_mismatch[port]));
      if (mismatches[port] != 0 || checked[port] == 0) begin
        errors++;
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL: %0d chains wrong", errors);
    end
  end

endmodule
