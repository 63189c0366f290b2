// Clock generator testbench

module clock_gen_tb;

  localparam int HALF_DFI = 500;
  localparam int HALF_SCAN = 5000;
  localparam int PERIOD_DFI = 2 * HALF_DFI;

  logic clk_dfi;
  logic scan_clk;
  logic scan_mode;
  logic dfi_sync;
  logic clk_dfi_tree;
  logic clk_par;
  logic clk_reg;

  int errors;
  int cycle;
  bit checking;

  clock_gen u_dut (
    .clk_dfi      (clk_dfi),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .dfi_sync     (dfi_sync),
    .clk_dfi_tree (clk_dfi_tree),
    .clk_par      (clk_par),
    .clk_reg      (clk_reg)
  );

  // Generate the clocks
  initial begin
    clk_dfi = 1'b0;
    forever #(HALF_DFI) clk_dfi = ~clk_dfi;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(HALF_SCAN) scan_clk = ~scan_clk;
  end

  // Number the clk_dfi edges
  initial cycle = 0;

  always @(posedge clk_dfi) begin
    cycle = cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Check each cycle against the dfi_sync rules
  // Levels are sampled in the middle of each clk_dfi cycle. A rising edge of
  // a divided clock at edge k shows as low in cycle k-1 and high in cycle k.
  // A pulse sampled at edge E realigns the dividers at edge E+1, so the next
  // rising edges follow from the levels seen in cycle E.
  logic par_previous;
  logic reg_previous;
  logic sync_previous;
  logic sync_before;
  int   known_from;
  int   par_expected_rise;
  int   reg_expected_rise;
  int   reg_rise_count;
  int   pulses_reg_low;
  int   pulses_reg_high;

  initial begin
    known_from = -1;
    par_expected_rise = -1;
    reg_expected_rise = -1;
    reg_rise_count = 0;
    pulses_reg_low = 0;
    pulses_reg_high = 0;
  end

  always @(negedge clk_dfi) begin
    automatic bit par_rose;
    automatic bit reg_rose;

    par_rose = (clk_par === 1'b1) && (par_previous === 1'b0);
    reg_rose = (clk_reg === 1'b1) && (reg_previous === 1'b0);
    if (reg_rose) begin
      reg_rise_count++;
    end

    if (checking) begin
      if (known_from >= 0 && cycle >= known_from && $isunknown({clk_par, clk_reg, clk_dfi_tree})) begin
        fail("unknown clock output after the first dfi_sync");
      end

      // Forbid a rise at the realigning edge
      if (sync_before === 1'b1) begin
        if (par_rose) begin
          fail("clk_par rose at the edge after the one that sampled dfi_sync");
        end
        if (reg_rose) begin
          fail("clk_reg rose at the edge after the one that sampled dfi_sync");
        end
      end

      // Compare with the expected rising edges
      if (par_expected_rise >= 0) begin
        if (cycle == par_expected_rise) begin
          if (!par_rose) begin
            fail("clk_par did not rise when expected");
          end
          par_expected_rise = cycle + 2;
        end else if (par_rose) begin
          fail($sformatf("clk_par rose early, expected at %0d", par_expected_rise));
        end
      end
      if (reg_expected_rise >= 0) begin
        if (cycle == reg_expected_rise) begin
          if (!reg_rose) begin
            fail("clk_reg did not rise when expected");
          end
          reg_expected_rise = cycle + 4;
        end else if (reg_rose) begin
          fail($sformatf("clk_reg rose early, expected at %0d", reg_expected_rise));
        end
      end

      // Expect new edges after a pulse sampled at this edge
      // An unknown clk_reg counts as low, as before the first pulse.
      if (sync_previous === 1'b1) begin
        if (known_from < 0) begin
          known_from = cycle + 1;
        end
        par_expected_rise = cycle + 2;
        if (clk_reg === 1'b1) begin
          reg_expected_rise = cycle + 6;
          pulses_reg_high++;
        end else begin
          reg_expected_rise = cycle + 2;
          pulses_reg_low++;
        end
      end
    end

    par_previous = clk_par;
    reg_previous = clk_reg;
    sync_before = sync_previous;
    sync_previous = dfi_sync;
  end

  // Assert the shortest periods and phases of the divided clocks
  // A transition from an unknown level is not a clock edge, because the
  // dividers are unknown until the first dfi_sync pulse in four-state runs.
  logic    par_last;
  logic    reg_last;
  realtime par_rise_time;
  realtime par_fall_time;
  realtime reg_rise_time;
  realtime reg_fall_time;
  int      par_shortest;
  int      reg_shortest;

  initial begin
    par_shortest = 1000;
    reg_shortest = 1000;
  end

  task automatic check_edge(input logic level, ref logic last, ref realtime rise_time,
                            ref realtime fall_time, input int high_cycles, ref int shortest,
                            input string name);
    if (checking && !scan_mode && last === 1'b0 && level === 1'b1 && rise_time > 0) begin
      assert ($realtime - rise_time >= 2 * high_cycles * PERIOD_DFI)
        else fail($sformatf("%s period shorter than %0d ns", name, 2 * high_cycles));
      assert (fall_time == 0 || $realtime - fall_time >= high_cycles * PERIOD_DFI)
        else fail($sformatf("%s low phase shorter than %0d ns", name, high_cycles));
      if (int'(($realtime - rise_time) / PERIOD_DFI) < shortest) begin
        shortest = int'(($realtime - rise_time) / PERIOD_DFI);
      end
    end
    if (checking && !scan_mode && last === 1'b1 && level === 1'b0 && rise_time > 0) begin
      assert ($realtime - rise_time >= high_cycles * PERIOD_DFI)
        else fail($sformatf("%s high phase shorter than %0d ns", name, high_cycles));
    end

    // Restart the measurement after an unknown level
    if (last === 1'b0 && level === 1'b1) begin
      rise_time = $realtime;
    end else if (last === 1'b1 && level === 1'b0) begin
      fall_time = $realtime;
    end else begin
      rise_time = 0;
      fall_time = 0;
    end
    last = level;
  endtask

  always @(clk_par) begin
    check_edge(clk_par, par_last, par_rise_time, par_fall_time, 1, par_shortest, "clk_par");
  end

  always @(clk_reg) begin
    check_edge(clk_reg, reg_last, reg_rise_time, reg_fall_time, 2, reg_shortest, "clk_reg");
  end

  // Drive dfi_sync for a number of cycles from the next edge
  task automatic pulse(input int length);
    @(posedge clk_dfi);
    #(HALF_DFI / 4);
    dfi_sync = 1'b1;
    repeat (length) @(posedge clk_dfi);
    #(HALF_DFI / 4);
    dfi_sync = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_dfi);
  endtask

  // Wait until a pulse started now is sampled at the given clk_reg count
  // The count is that of the sampling cycle, two cycles on (2 and 3 high).
  task automatic align_reg(input int phase);
    int rise_cycle;
    @(posedge clk_reg);
    #(HALF_DFI / 4);
    rise_cycle = cycle;
    while ((cycle + 2 - rise_cycle + 2) % 4 != phase) begin
      @(posedge clk_dfi);
      #(HALF_DFI / 4);
    end
  endtask

  initial begin
    errors = 0;
    checking = 1'b0;
    scan_mode = 1'b0;
    dfi_sync = 1'b0;

    // Start without dfi_sync
    $display("clock_gen_tb: start, dividers before the first dfi_sync");
    wait_cycles(6);
    #(HALF_DFI / 2);
    if ($isunknown({clk_par, clk_reg})) begin
      $display("clock_gen_tb: divided clocks unknown before the first pulse (four-state run)");
    end else begin
      $display("clock_gen_tb: divided clocks known before the first pulse (two-state run)");
    end

    // Resolve the dividers with the first pulse
    pulse(1);
    checking = 1'b1;
    wait_cycles(18);
    $display("clock_gen_tb: first pulse resolved the dividers, errors %0d", errors);

    // Pulse at every clk_reg count, one to three cycles long
    for (int length = 1; length <= 3; length++) begin
      for (int phase = 0; phase < 4; phase++) begin
        align_reg(phase);
        pulse(length);
        wait_cycles(10);
      end
    end
    $display("clock_gen_tb: pulses at every phase done, %0d with clk_reg low, %0d high, errors %0d",
             pulses_reg_low, pulses_reg_high, errors);

    // Pulse in phase every 8 cycles and count clk_reg edges
    // Each pulse is sampled at count 0, whose clk_reg edge is due two cycles
    // later anyway, so the 64 cycles must hold exactly 16 rising edges.
    align_reg(0);
    reg_rise_count = 0;
    for (int index = 0; index < 8; index++) begin
      pulse(1);
      wait_cycles(6);
    end
    if (reg_rise_count != 16) begin
      fail($sformatf("in-phase pulses changed clk_reg: %0d rising edges in 64 cycles", reg_rise_count));
    end
    $display("clock_gen_tb: in-phase pulses done, errors %0d", errors);

    // Pulse at random
    for (int index = 0; index < 300; index++) begin
      @(posedge clk_dfi);
      #(HALF_DFI / 4);
      dfi_sync = ($urandom_range(4) == 0);
    end
    @(posedge clk_dfi);
    #(HALF_DFI / 4);
    dfi_sync = 1'b0;
    wait_cycles(10);
    $display("clock_gen_tb: random pulses done, shortest periods clk_par %0d ns, clk_reg %0d ns, errors %0d",
             par_shortest, reg_shortest, errors);

    // Switch to the scan clock
    checking = 1'b0;
    scan_mode = 1'b1;
    for (int index = 0; index < 40; index++) begin
      #(HALF_SCAN / 4 + index * 97);
      if (clk_dfi_tree !== scan_clk || clk_par !== scan_clk || clk_reg !== scan_clk) begin
        fail("scan_clk not on every tree in scan mode");
      end
    end
    $display("clock_gen_tb: scan mode done, errors %0d", errors);

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL, %0d errors", errors);
    end
  end

  // Stop a hung run
  initial begin
    #(2000 * PERIOD_DFI);
    $fatal(1, "BENCH FAIL, timeout");
  end

endmodule
