`timescale 1ns / 1ps

// Four-state check that no control output is unknown after reset, in one mode.
module xprop_tb;

  localparam int OUTPUTS = 8;
  localparam int UNKNOWN_CYCLES = 4;
  localparam int RESET_CYCLES = 4;
  localparam int READY_EDGES = 4;
  localparam real SAMPLE_DELAY = 1.0;

  // PORTS
  // Every input is held at a known value, the clocks aside.
  logic clock = 1'b0;
  logic functional;
  logic clk_pix;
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
  logic m_axis_tready = 1'b1;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;
  logic scan_clk;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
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

  // MODE
  // func: clk_pix at 8.695 ns; capture: scan_clk at 40 ns; shift: scan_clk at
  // 10 ns. The clock that a mode does not use is held low. The shift window,
  // 384 shift_clk0 periods, is longer than a chain flush (at most 343 periods
  // in run r21), so scan_out shows every scanned register's value after reset.
  string mode = "func";
  real period = 8.695;
  int window = 256;

  assign clk_pix = functional ? clock : 1'b0;
  assign scan_clk = functional ? 1'b0 : clock;

  initial begin
    void'($value$plusargs("mode=%s", mode));
    functional = 1'b1;
    if (mode == "capture") begin
      functional = 1'b0;
      test_mode = 1'b1;
      period = 40.0;
    end else if (mode == "shift") begin
      functional = 1'b0;
      test_mode = 1'b1;
      scan_en = 1'b1;
      period = 10.0;
      window = 1536;
    end else if (mode != "func") begin
      $display("FAIL: unknown mode '%s'", mode);
      $finish;
    end
    void'($value$plusargs("window=%d", window));

    forever begin
      #(period / 2.0);
      clock = ~clock;
    end
  end

  // OUTPUT CHECK
  // Cycles count the rising edges since the reset release.
  int cycle = 0;
  int first_cycle [OUTPUTS];
  int unknown_samples [OUTPUTS];
  string first_value [OUTPUTS];
  string output_name [OUTPUTS];
  string unknown_names;

  function automatic string bits(logic [15:0] value, int width);
    string text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      text = {text, $sformatf("%b", value[bit_index])};
    end
    return text;
  endfunction

  task automatic inspect(int index, string name, int width, logic [15:0] value);
    output_name[index] = name;
    if ((^(value & 16'((1 << width) - 1))) === 1'bx) begin
      unknown_names = {unknown_names, " ", name};
      if (unknown_samples[index] == 0) begin
        first_cycle[index] = cycle;
        first_value[index] = bits(value, width);
      end
      unknown_samples[index]++;
    end
  endtask

  task automatic sample_outputs();
    unknown_names = "";
    inspect(0, "s_axis_tready", 1, 16'(s_axis_tready));
    inspect(1, "m_axis_tvalid", 1, 16'(m_axis_tvalid));
    inspect(2, "m_axis_tlast", 1, 16'(m_axis_tlast));
    inspect(3, "m_axis_tuser", 2, 16'(m_axis_tuser));
    inspect(4, "mbist_done", 1, 16'(mbist_done));
    inspect(5, "mbist_fail", 1, 16'(mbist_fail));
    inspect(6, "scan_phase", 1, 16'(scan_phase));
    inspect(7, "scan_out", 16, scan_out);
  endtask

  // SEQUENCE
  // Registers start unknown, with the clock running; reset is held for the
  // minimum length and released at a falling edge. Every output is then
  // sampled 1 ns after each clock edge of the window.
  int errors = 0;
  int ready_cycle = -1;
  int phase_changes = 0;
  logic last_phase;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_samples[index] = 0;
    end
    #1;
    repeat (UNKNOWN_CYCLES) @(negedge clock);
    #(SAMPLE_DELAY);
    sample_outputs();
    if (unknown_names == "") begin
      unknown_names = " none";
    end
    $display("xprop: unknown before reset:%s", unknown_names);
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_samples[index] = 0;
    end

    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clock);
    rst_n = 1'b1;
    repeat (2 * window) begin
      #(SAMPLE_DELAY);
      sample_outputs();
      if (ready_cycle < 0 && s_axis_tready === 1'b1) begin
        ready_cycle = cycle;
      end
      if (cycle > 0 && (^{scan_phase, last_phase}) !== 1'bx && scan_phase != last_phase) begin
        phase_changes++;
      end
      last_phase = scan_phase;
      @(clock);
      if (clock) begin
        cycle++;
      end
    end

    // UNKNOWN OUTPUTS
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] > 0) begin
        $display("xprop: %s unknown (%s) from cycle %0d after release, %0d of %0d samples",
                 output_name[index], first_value[index], first_cycle[index], unknown_samples[index], 2 * window);
        errors++;
      end
    end
    // SIGNS OF LIFE
    // The check proves nothing unless the clock reaches the registers, so
    // s_axis_tready must rise within four edges of the reset release in func
    // and capture, and scan_phase must toggle in shift.
    if (mode == "shift") begin
      $display("xprop: scan_phase changed %0d times", phase_changes);
      if (phase_changes == 0) begin
        errors++;
      end
    end else begin
      if (ready_cycle >= 0) begin
        $display("xprop: s_axis_tready high from cycle %0d", ready_cycle);
      end
      if (ready_cycle < 0 || ready_cycle > READY_EDGES) begin
        $display("xprop: s_axis_tready did not rise within %0d edges of the reset release", READY_EDGES);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS: mode %s, all %0d control outputs known for %0d cycles after reset", mode, OUTPUTS, window);
    end else begin
      $display("FAIL: mode %s, %0d faults after reset", mode, errors);
    end
    $finish;
  end

endmodule
