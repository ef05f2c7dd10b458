`timescale 1ns / 1ps

// Scan flush of the stitched netlist: a pattern through all 16 chains at once, on the tester's pin timing.
module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int PATTERN_CYCLES = 512;
  localparam int RESET_PERIODS = 8;
  localparam int SEARCH_PERIODS = 16;
  localparam real SCAN_PERIOD = 10.0;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real PORT_BUDGET = 16.0;
  localparam real SEARCH_STROBE = 9.0;

  // PORTS
  logic clk_pix = 1'b0;
  logic rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [47:0] m_axis_tdata;
  logic [1:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_phase;

  piave_pec dut (
    .clk_pix(clk_pix),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_phase(scan_phase)
  );

`ifdef SDF_FILE
  initial $sdf_annotate(`SDF_FILE, dut);
`endif

  // TESTER TIMING
  // Times after each shift_clk0 edge, taken at the mean arrival of shift_clk0 at the
  // registers, latency_ns after the scan_clk edge that its gate passes (0 without
  // delays). Every scan_in changes at input_ns and every scan_out is strobed at
  // strobe_ns. The defaults are the ends of the 16 ns pin budgets: inputs change as
  // late and outputs are strobed as early as the budgets allow.
  real input_ns = PORT_BUDGET;
  real strobe_ns = SHIFT_PERIOD - PORT_BUDGET;
  real latency_ns = 0.0;

  initial begin
    void'($value$plusargs("input_ns=%f", input_ns));
    void'($value$plusargs("strobe_ns=%f", strobe_ns));
    void'($value$plusargs("latency_ns=%f", latency_ns));
    if (input_ns < 0.0 || input_ns > PORT_BUDGET) begin
      $display("FAIL: input_ns %0.3f is outside the 0 to %0.1f ns that the input budget allows", input_ns, PORT_BUDGET);
      $fatal(1);
    end
    if (strobe_ns < SHIFT_PERIOD - PORT_BUDGET || strobe_ns > SHIFT_PERIOD) begin
      $display("FAIL: strobe_ns %0.3f is outside the %0.1f to %0.1f ns that the output budget allows", strobe_ns,
               SHIFT_PERIOD - PORT_BUDGET, SHIFT_PERIOD);
      $fatal(1);
    end
    if (latency_ns < 0.0 || latency_ns >= SCAN_PERIOD) begin
      $display("FAIL: latency_ns %0.3f is outside one scan_clk period", latency_ns);
      $fatal(1);
    end
    $display("scan_flush_tb: scan_in at %0.3f ns, scan_out strobed at %0.3f ns after shift_clk0, taken %0.3f ns after scan_clk",
             input_ns, strobe_ns, latency_ns);
  end

  // SCAN CLOCK
  // 100 MHz from the tester, rising at the start of each period
  initial begin
    #(SCAN_PERIOD);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
  end

  // CHAIN TABLE
  // A chain of group 0 holds its flops and both boundary flops on shift_clk0, one shift
  // cycle each. In groups 1 to 3 the input boundary flop hands over within the same
  // cycle, because shift_clk(k) rises 10k ns after shift_clk0, so the chain is one cycle shorter.
  int latency [CHAINS];
  int longest = 0;

  initial begin : read_table
    string path;
    int file;
    int chain;
    int group;
    int flops;
    int rows;
    rows = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL: no +chains=FILE");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot read %s", path);
      $fatal(1);
    end
    while ($fscanf(file, "%d %d %d", chain, group, flops) == 3) begin
      if (chain < 0 || chain >= CHAINS || group != chain / 4 || flops < 1) begin
        $display("FAIL: bad chain table row %0d %0d %0d", chain, group, flops);
        $fatal(1);
      end
      latency[chain] = flops + (group == 0 ? 2 : 1);
      if (latency[chain] > longest) longest = latency[chain];
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $display("FAIL: %0d chains in %s, expected %0d", rows, path, CHAINS);
      $fatal(1);
    end
  end

  // PATTERN
  // A 31-bit LFSR per chain, each from its own seed
  logic [PATTERN_CYCLES-1:0] pattern [CHAINS];

  initial begin : make_pattern
    logic [30:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h1234_5678 ^ (chain * 31'h0101_0101) | 31'h1;
      for (int bit_index = 0; bit_index < PATTERN_CYCLES; bit_index++) begin
        pattern[chain][bit_index] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  end

  // SCAN_PHASE CHANGES
  // Seen by the bench, not the tester: the search below assumes that scan_phase
  // settles within the scan_clk period of its edge.
  realtime phase_change = 0.0;

  initial forever begin
    @(scan_phase);
    phase_change = $realtime;
  end

  // SCAN_OUT CHANGES
  // Earliest and latest change after the shift_clk0 reference, from the flush's first cycle
  realtime first_edge = 0.0;
  logic flushing = 1'b0;
  realtime earliest_change = 1.0e9;
  realtime latest_change = -1.0e9;

  initial forever begin : measure
    realtime offset;
    @(scan_out);
    if (flushing) begin
      offset = $realtime - first_edge - latency_ns;
      while (offset >= SHIFT_PERIOD - PORT_BUDGET / 2.0) offset = offset - SHIFT_PERIOD;
      if (offset < earliest_change) earliest_change = offset;
      if (offset > latest_change) latest_change = offset;
    end
  end

  // RESET AND PHASE SEARCH
  // The tester strobes scan_phase 9 ns into every scan_clk period after reset. The
  // period in which it changes starts with a shift_clk0 edge, and so does every
  // fourth period after it.
  event flush_start;
  int search_errors = 0;
  realtime phase_delay = 0.0;

  initial begin : search
    realtime rise [SEARCH_PERIODS];
    logic strobed [SEARCH_PERIODS];
    int found;
    int changes;
    found = -1;
    changes = 0;
    // The cell models clear on a falling reset edge, so rst_n starts high
    @(negedge scan_clk);
    rst_n = 1'b0;
    repeat (RESET_PERIODS) @(negedge scan_clk);
    rst_n = 1'b1;

    for (int period = 0; period < SEARCH_PERIODS; period++) begin
      @(posedge scan_clk);
      rise[period] = $realtime;
      #(SEARCH_STROBE);
      strobed[period] = scan_phase;
      if (strobed[period] !== 1'b0 && strobed[period] !== 1'b1) begin
        $display("scan_flush_tb: scan_phase is %b in period %0d after reset", strobed[period], period);
        search_errors++;
      end else if (period == 0 ? strobed[period] !== 1'b0 : strobed[period] !== strobed[period - 1]) begin
        changes++;
        if (found < 0) found = period % 4;
        if (period % 4 != found) begin
          $display("scan_flush_tb: scan_phase changed in period %0d, off the phase of period %0d", period, found);
          search_errors++;
        end
        if (phase_change < rise[period] || phase_change > rise[period] + SEARCH_STROBE) begin
          $display("scan_flush_tb: scan_phase changed %0.3f ns after the scan_clk edge of period %0d", phase_change - rise[period],
                   period);
          search_errors++;
        end
        if (phase_change - rise[period] > phase_delay) phase_delay = phase_change - rise[period];
      end else if (found >= 0 && period % 4 == found) begin
        $display("scan_flush_tb: scan_phase did not change in period %0d", period);
        search_errors++;
      end
    end
    if (changes < SEARCH_PERIODS / 4 - 1) begin
      $display("scan_flush_tb: scan_phase changed %0d times in %0d scan_clk periods after reset", changes, SEARCH_PERIODS);
      search_errors++;
    end
    if (search_errors != 0) begin
      $display("FAIL: no shift_clk0 phase found from scan_phase");
      $fatal(1);
    end
    first_edge = rise[SEARCH_PERIODS - 4 + found] + SHIFT_PERIOD;
    $display("scan_flush_tb: shift_clk0 rises in scan_clk period %0d of 4 after reset, scan_phase %0.3f ns after the edge",
             found + 1, phase_delay);
    flushing = 1'b1;
    ->flush_start;
  end

  // DRIVE
  // Bit c of each pattern goes on scan_in in shift cycle c, for the next shift_clk0 edge.
  int cycles;

  always @(flush_start) begin
    cycles = longest + PATTERN_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: the flush takes %0d shift cycles, more than %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(first_edge + cycle * SHIFT_PERIOD + latency_ns + input_ns - $realtime);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = cycle < PATTERN_CYCLES ? pattern[chain][cycle] : 1'b0;
    end
  end

  // STROBE
  // In shift cycle c, scan_out of a chain shows the bit sent in cycle c less its latency,
  // and scan_phase has changed since the last strobe.
  int errors [CHAINS];
  int checked [CHAINS];
  int phase_errors = 0;

  always @(flush_start) begin : strobe
    logic last_phase;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end
    for (int cycle = 0; cycle < longest + PATTERN_CYCLES; cycle++) begin
      #(first_edge + cycle * SHIFT_PERIOD + latency_ns + strobe_ns - $realtime);
      if (cycle > 0 && scan_phase !== ~last_phase) begin
        if (phase_errors < 4) $display("scan_flush_tb: cycle %0d: scan_phase %b after %b", cycle, scan_phase, last_phase);
        phase_errors++;
      end
      last_phase = scan_phase;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= latency[chain] && cycle - latency[chain] < PATTERN_CYCLES) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][cycle - latency[chain]]) begin
            if (errors[chain] < 4)
              $display("scan_flush_tb: chain %0d cycle %0d: scan_out %b, sent %b in cycle %0d", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - latency[chain]], cycle - latency[chain]);
            errors[chain]++;
          end
        end
      end
    end
    report();
  end

  // RESULT
  task automatic report();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_flush_tb: chain %2d on shift_clk%0d: %0d cycles, %0d bits checked, %0d wrong", chain, chain / 4,
               latency[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != PATTERN_CYCLES) failed++;
    end
    $display("FIGURE scan_phase_delay_ns %0.3f", phase_delay);
    $display("FIGURE scan_out_change_ns %0.3f %0.3f", earliest_change, latest_change);
    if (phase_errors != 0) begin
      $display("FAIL: scan_phase did not toggle at %0d of the strobes", phase_errors);
      $fatal(1);
    end
    if (failed != 0) begin
      $display("FAIL: %0d of %0d chains did not return their pattern", failed, CHAINS);
      $fatal(1);
    end
    $display("PASS: %0d chains returned %0d-bit patterns after their lengths", CHAINS, PATTERN_CYCLES);
    $finish;
  endtask

  // A stuck flush ends on time
  initial begin
    #1ms;
    $display("FAIL: time-out");
    $fatal(1);
  end

endmodule
