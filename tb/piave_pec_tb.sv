`timescale 1ns / 1ps

// Self-checking top-level testbench of piave_pec, driven by the reference model's vectors.
module piave_pec_tb;

  // RECORD OPCODES
  localparam logic [3:0] OP_BEAT = 4'd0;
  localparam logic [3:0] OP_PIXELS = 4'd1;
  localparam logic [3:0] OP_TABLE = 4'd2;
  localparam logic [3:0] OP_RESET = 4'd3;
  localparam logic [3:0] OP_BIST = 4'd4;
  localparam logic [3:0] OP_BLANKER = 4'd5;
  localparam logic [3:0] OP_SOURCE = 4'd6;
  localparam logic [3:0] OP_SHIFT = 4'd8;
  localparam logic [3:0] OP_DRAIN = 4'd9;
  localparam logic [3:0] OP_WINDOW = 4'd10;
  localparam logic [3:0] OP_END = 4'd15;

  localparam int STRIPE_BEATS = 8192;
  localparam int ROW_BEATS = 256;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_OUTPUTS = 65536;
  localparam int BIST_OPERATIONS = 11264;
  localparam int BIST_SLACK = 1024;
  localparam int PROGRESS_LIMIT = 4000;
  localparam int CYCLE_LIMIT = 200000;
  localparam logic [11:0] ADDRESS_GEOMETRY = 12'h80F;
  localparam real SHIFT_HALF_NS = 5.0;
  localparam real CAPTURE_HALF_NS = 20.0;
  localparam int CAPTURE_RESPONSE_LIMIT = 64;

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

  // CLOCKS
  real clk_half_ns = 4.3475;
  real scan_half_ns = SHIFT_HALF_NS;
  bit clk_pix_enable = 1'b0;
  bit scan_clk_enable = 1'b0;

  // A stopped clock finishes its high phase and stays low
  initial begin
    forever begin
      #(clk_half_ns);
      if (clk_pix_enable || clk_pix) clk_pix = ~clk_pix;
    end
  end

  initial begin
    forever begin
      #(scan_half_ns);
      if (scan_clk_enable || scan_clk) scan_clk = ~scan_clk;
    end
  end

  // VECTORS
  logic [63:0] records [MAX_RECORDS];
  logic [50:0] expected [MAX_OUTPUTS];
  logic [31:0] rows [64 * ROW_BEATS];
  logic [7:0] stripes [256 * 32];
  logic [15:0] tables [16 * 1024];

  string test_name = "workload";
  int seed = 1;
  logic [31:0] random_state = 32'h1234_5678;

  // RUN STATE
  int cycle = 0;
  int record_index = 0;
  int segment = 0;
  int progress = 0;

  // source
  bit beat_loaded = 1'b0;
  bit beat_presented = 1'b0;
  bit beat_output = 1'b0;
  bit beat_stripe_start = 1'b0;
  logic [31:0] beat_data = '0;
  logic [1:0] beat_user = '0;
  logic beat_last = 1'b0;
  int run_kind = 0;
  int run_source = 0;
  int run_index = 0;
  int run_remaining = 0;
  bit run_output = 1'b0;
  bit run_frame_start = 1'b0;
  int gap_probability = 0;

  // blanker
  int drop_probability = 0;
  int stall_cycles = 0;

  // output check
  int accepted_beats = 0;
  int outputs_accepted = 0;
  int output_index = 0;
  int dose_position = 0;
  bit held_valid = 1'b0;
  logic [50:0] held_beat = '0;

  // figures
  int last_stripe_start = -1;
  int stripe_cycles_max = 0;
  int last_dose_tlast = -1;
  int turnaround_cycles_max = 0;
  int grid_columns = -1;

  // RANDOM
  function automatic logic [31:0] random_next();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic bit random_chance(int probability);
    return int'(random_next() & 32'hFF) < probability;
  endfunction

  // REPORTING
  task automatic fail(string message);
    $display("piave_pec_tb %s: %s (cycle %0d, record %0d, segment %0d)", test_name, message, cycle,
             record_index, segment);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string describe(logic [50:0] beat);
    if (beat[48])
      return $sformatf("read response address 0x%03h data 0x%04h (tdata 0x%012h)", beat[27:16], beat[15:0],
                       beat[47:0]);
    return $sformatf("doses %0d %0d %0d %0d tuser %b tlast %b", beat[11:0], beat[23:12], beat[35:24],
                     beat[47:36], beat[49:48], beat[50]);
  endfunction

  // SOURCE
  function automatic logic [31:0] stripe_pixel(int stripe, int beat);
    return rows[int'(stripes[stripe * 32 + beat / ROW_BEATS]) * ROW_BEATS + beat % ROW_BEATS];
  endfunction

  // Loads the next beat of the current run; returns 0 when the run is empty
  function automatic bit load_from_run();
    if (run_remaining == 0) return 1'b0;
    beat_output = run_output;
    beat_stripe_start = 1'b0;
    if (run_kind == int'(OP_PIXELS)) begin
      beat_data = stripe_pixel(run_source, run_index);
      beat_user = {run_frame_start && run_index == 0, 1'b0};
      beat_last = run_index == STRIPE_BEATS - 1;
      beat_stripe_start = run_index == 0;
      run_frame_start = 1'b0;
    end else begin
      beat_data = {1'b1, 3'b000, 2'b00, 10'(run_index), tables[run_source * 1024 + run_index]};
      beat_user = 2'b01;
      beat_last = 1'b0;
    end
    run_index = run_index + 1;
    run_remaining = run_remaining - 1;
    beat_loaded = 1'b1;
    return 1'b1;
  endfunction

  // Reads records until a beat is loaded or a control record needs the main loop
  function automatic logic [3:0] load_beat();
    logic [63:0] record;
    logic [3:0] opcode;
    forever begin
      if (load_from_run()) return OP_BEAT;
      if (record_index >= MAX_RECORDS) return OP_END;
      record = records[record_index];
      opcode = record[63:60];
      record_index = record_index + 1;
      case (opcode)
        OP_BEAT: begin
          beat_data = record[31:0];
          beat_user = record[33:32];
          beat_last = record[34];
          beat_output = record[40];
          beat_stripe_start = 1'b0;
          beat_loaded = 1'b1;
          return OP_BEAT;
        end
        OP_PIXELS: begin
          run_kind = int'(OP_PIXELS);
          run_source = int'(record[39:32]);
          run_index = int'(record[12:0]);
          run_remaining = int'(record[29:16]);
          run_output = record[40];
          run_frame_start = record[41];
        end
        OP_TABLE: begin
          run_kind = int'(OP_TABLE);
          run_source = int'(record[39:32]);
          run_index = int'(record[9:0]);
          run_remaining = int'(record[29:16]);
          run_output = 1'b0;
        end
        OP_BLANKER: begin
          drop_probability = int'(record[39:32]);
          stall_cycles = int'(record[31:0]);
        end
        OP_SOURCE: gap_probability = int'(record[39:32]);
        default: return opcode;
      endcase
    end
  endfunction

  // OUTPUT CHECK
  task automatic check_output();
    logic [50:0] got;
    logic [50:0] want;
    got = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (output_index >= outputs_accepted)
      fail($sformatf("output beat %0d without a matching input beat: %s", output_index, describe(got)));
    want = expected[output_index];
    if (got !== want) begin
      if (want[48] && want[27:16] == ADDRESS_GEOMETRY && got[48] && got[27:16] == ADDRESS_GEOMETRY)
        fail($sformatf("GEOMETRY reads %0d columns, the vectors were made for %0d", got[7:0], want[7:0]));
      if (!want[48])
        $display("piave_pec_tb: mismatch at output beat %0d, dose beat %0d of its stripe (row %0d, beat %0d of the row)",
                 output_index, dose_position, dose_position / ROW_BEATS, dose_position % ROW_BEATS);
      $display("piave_pec_tb:   expected %s", describe(want));
      $display("piave_pec_tb:   got      %s", describe(got));
      fail($sformatf("output beat %0d differs from the model", output_index));
    end
    if (got[48] && got[27:16] == ADDRESS_GEOMETRY) grid_columns = int'(got[7:0]);
    if (!got[48]) begin
      if (last_dose_tlast >= 0 && cycle + 1 - last_dose_tlast > turnaround_cycles_max)
        turnaround_cycles_max = cycle + 1 - last_dose_tlast;
      last_dose_tlast = got[50] ? cycle + 1 : -1;
      dose_position = got[50] ? 0 : dose_position + 1;
    end
    output_index = output_index + 1;
  endtask

  // Called once per clk_pix falling edge, after the drives for the next rising edge are set
  task automatic book_transfers(bit in_reset);
    bit output_fire;
    output_fire = m_axis_tvalid && m_axis_tready;
    if (in_reset) begin
      held_valid = 1'b0;
      return;
    end

    // a beat not taken must stay, unchanged
    if (held_valid) begin
      if (!m_axis_tvalid)
        fail($sformatf("m_axis_tvalid fell before output beat %0d was taken", output_index));
      if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== held_beat)
        fail($sformatf("output beat %0d changed while m_axis_tready was low", output_index));
    end
    held_valid = m_axis_tvalid && !m_axis_tready;
    held_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    if (output_fire) begin
      check_output();
      progress = 0;
    end
    if (s_axis_tvalid && s_axis_tready) begin
      accepted_beats = accepted_beats + 1;
      if (beat_output) outputs_accepted = outputs_accepted + 1;
      if (beat_stripe_start) begin
        if (last_stripe_start >= 0 && cycle + 1 - last_stripe_start > stripe_cycles_max)
          stripe_cycles_max = cycle + 1 - last_stripe_start;
        last_stripe_start = cycle + 1;
      end
      beat_loaded = 1'b0;
      beat_presented = 1'b0;
      progress = 0;
    end
  endtask

  // CYCLE
  task automatic drive_blanker();
    if (stall_cycles > 0) begin
      m_axis_tready = 1'b0;
      stall_cycles = stall_cycles - 1;
    end else begin
      m_axis_tready = !random_chance(drop_probability);
    end
  endtask

  task automatic check_quiet_bist();
    if (mbist_done || mbist_fail)
      fail($sformatf("mbist_done %b mbist_fail %b outside memory BIST", mbist_done, mbist_fail));
  endtask

  task automatic next_cycle();
    @(negedge clk_pix);
    cycle = cycle + 1;
    progress = progress + 1;
    if (cycle > CYCLE_LIMIT) fail("watchdog: cycle limit reached");
    if (progress > PROGRESS_LIMIT) fail("watchdog: no transfer for too long");
  endtask

  // Source presents its beat, or a gap before a new beat, for the next edge
  task automatic drive_source(bit allow);
    if (!beat_loaded || !allow) begin
      s_axis_tvalid = 1'b0;
      return;
    end
    if (!beat_presented && random_chance(gap_probability)) begin
      s_axis_tvalid = 1'b0;
      return;
    end
    beat_presented = 1'b1;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = beat_data;
    s_axis_tuser = beat_user;
    s_axis_tlast = beat_last;
  endtask

  // One clk_pix period with the source idle
  task automatic quiet_cycle();
    next_cycle();
    drive_blanker();
    s_axis_tvalid = 1'b0;
    book_transfers(1'b0);
  endtask

  // RESET
  task automatic forget_in_flight();
    if (output_index > outputs_accepted)
      fail("more output beats than accepted input beats");
    output_index = outputs_accepted;
    dose_position = 0;
    held_valid = 1'b0;
    last_stripe_start = -1;
    last_dose_tlast = -1;
    segment = segment + 1;
  endtask

  task automatic check_reset_quiet(string when);
    if (s_axis_tready || m_axis_tvalid)
      fail($sformatf("s_axis_tready %b m_axis_tvalid %b %s", s_axis_tready, m_axis_tvalid, when));
    if (mbist_done || mbist_fail)
      fail($sformatf("mbist_done %b mbist_fail %b %s", mbist_done, mbist_fail, when));
  endtask

  task automatic hold_reset(int hold, bit present_beat);
    for (int count = 0; count < hold; count++) begin
      next_cycle();
      check_reset_quiet("while rst_n is low");
      drive_blanker();
      drive_source(present_beat);
      book_transfers(1'b1);
    end
  endtask

  // Release at a falling edge; the block leaves reset at the second rising edge after it
  task automatic release_reset(bit present_beat);
    bit ready_seen;
    rst_n = 1'b1;
    ready_seen = 1'b0;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      next_cycle();
      if (edge_count <= 2) check_reset_quiet("before the block leaves reset");
      ready_seen = ready_seen || s_axis_tready;
      drive_blanker();
      drive_source(present_beat);
      book_transfers(1'b0);
    end
    if (!ready_seen) fail("s_axis_tready not high within four clock edges after reset release");
  endtask

  // Control tasks start at a falling edge whose drives are not yet booked
  task automatic apply_reset(int delay, int hold, bit present_next);
    logic [3:0] opcode;
    for (int count = 0; count < delay; count++) begin
      book_transfers(1'b0);
      next_cycle();
      drive_blanker();
    end
    rst_n = 1'b0;
    forget_in_flight();

    // the assertion is asynchronous, so the outputs fall before the next edge
    #(clk_half_ns / 2.0);
    check_reset_quiet("a quarter period after rst_n fell");
    if (present_next) begin
      opcode = load_beat();
      if (opcode != OP_BEAT) fail("a reset that presents the next beat must be followed by a beat");
    end
    hold_reset(hold, present_next);
    release_reset(present_next);
  endtask

  // MEMORY BIST
  task automatic run_bist(int delay, int hold);
    int start;
    for (int count = 0; count < delay; count++) begin
      book_transfers(1'b0);
      next_cycle();
      drive_blanker();
    end
    mbist_en = 1'b1;
    start = cycle;
    book_transfers(1'b0);
    while (!mbist_done) begin
      quiet_cycle();
      progress = 0;
      if (cycle - start > 2 && s_axis_tready) fail("s_axis_tready high during memory BIST");
      if (cycle - start > BIST_OPERATIONS + BIST_SLACK) fail("mbist_done did not rise");
      if (mbist_fail && !mbist_done) fail("mbist_fail high before mbist_done");
    end
    if (cycle - start < BIST_OPERATIONS)
      fail($sformatf("mbist_done rose %0d cycles after mbist_en, a run needs %0d operations", cycle - start,
                     BIST_OPERATIONS));
    $display("piave_pec_tb: memory BIST done %0d cycles after mbist_en rose", cycle - start);
    for (int count = 0; count < hold; count++) begin
      if (!mbist_done) fail("mbist_done fell while mbist_en was high");
      if (mbist_fail) fail("mbist_fail high with fault-free macros");
      if (s_axis_tready) fail("s_axis_tready high during memory BIST");
      quiet_cycle();
      progress = 0;
    end
    mbist_en = 1'b0;
    for (int count = 0; count < 8 && mbist_done; count++) begin
      quiet_cycle();
      progress = 0;
    end
    if (mbist_done) fail("mbist_done still high eight cycles after mbist_en fell");
    if (output_index > outputs_accepted) fail("more output beats than accepted input beats");
    dose_position = 0;
    last_stripe_start = -1;
    last_dose_tlast = -1;
    segment = segment + 1;
  endtask

  // SCAN SHIFT AND CAPTURE
  task automatic run_shift(int periods, int hold, int window_from);
    logic phase_before;
    bit toggled;
    int toggle_slot;
    logic [31:0] value;

    // enter test mode with the core in reset and clk_pix stopped
    rst_n = 1'b0;
    clk_pix_enable = 1'b0;
    forget_in_flight();
    #20.0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_clk_enable = 1'b1;
    repeat (4) @(negedge scan_clk);
    if (scan_phase !== 1'b0) fail($sformatf("scan_phase %b in reset", scan_phase));
    rst_n = 1'b1;

    // shift with random chain inputs; scan_phase toggles in one period of four
    phase_before = scan_phase;
    toggle_slot = -1;
    for (int count = 0; count < periods; count++) begin
      @(negedge scan_clk);
      if (count == window_from) $display("FIGURE power_from_ns %0d", $rtoi($realtime));
      if (s_axis_tready || m_axis_tvalid || mbist_done || mbist_fail)
        fail($sformatf("in shift s_axis_tready %b m_axis_tvalid %b mbist_done %b mbist_fail %b", s_axis_tready,
                       m_axis_tvalid, mbist_done, mbist_fail));
      if (scan_phase !== 1'b0 && scan_phase !== 1'b1) fail($sformatf("scan_phase %b in shift", scan_phase));
      toggled = scan_phase !== phase_before;
      phase_before = scan_phase;
      if (count < 4) begin
        if (toggled) begin
          if (toggle_slot >= 0) fail("scan_phase toggles twice in four shift periods");
          toggle_slot = count;
        end
        if (count == 3 && toggle_slot < 0) fail("scan_phase does not toggle in four shift periods");
      end else if (toggled != (count % 4 == toggle_slot)) begin
        fail($sformatf("scan_phase %b in shift period %0d breaks the one-in-four pattern", scan_phase, count));
      end
      value = random_next();
      scan_in = value[15:0];
      s_axis_tuser = value[17:16];
      s_axis_tlast = value[18];
      s_axis_tvalid = value[19];
      m_axis_tready = value[20];
      s_axis_tdata = random_next();
    end

    // capture at 25 MHz, entered with rst_n low
    @(negedge scan_clk);
    $display("FIGURE power_to_ns %0d", $rtoi($realtime));
    rst_n = 1'b0;
    @(negedge scan_clk);
    scan_en = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    scan_in = '0;
    scan_half_ns = CAPTURE_HALF_NS;
    run_capture();

    // leave test mode in the order of the interface note, rst_n being low
    scan_clk_enable = 1'b0;
    #(4.0 * scan_half_ns);
    scan_half_ns = SHIFT_HALF_NS;
    test_mode = 1'b0;
    clk_pix_enable = 1'b1;
    hold_reset(hold, 1'b0);
    release_reset(1'b0);
  endtask

  // In test mode rst_n acts on the registers directly, so it clears the
  // block between two scan_clk edges. A read is left in the output buffer
  // first, so that both stream outputs are high when rst_n falls.
  task automatic run_capture();
    logic [50:0] response;
    repeat (2) begin
      @(negedge scan_clk);
      check_reset_quiet("in capture while rst_n is low");
    end
    rst_n = 1'b1;
    for (int edge_count = 0; edge_count < 4 && !s_axis_tready; edge_count++) @(negedge scan_clk);
    if (!s_axis_tready) fail("s_axis_tready not high within four scan_clk edges after rst_n rose in capture");

    // a GEOMETRY read, its response held on the port
    if (grid_columns < 0) fail("the shift run needs a GEOMETRY read before it");
    s_axis_tdata = {1'b0, 3'b000, ADDRESS_GEOMETRY, 16'h0000};
    s_axis_tuser = 2'b01;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b1;
    @(negedge scan_clk);
    s_axis_tvalid = 1'b0;
    for (int count = 0; count < CAPTURE_RESPONSE_LIMIT && !m_axis_tvalid; count++) @(negedge scan_clk);
    response = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (!m_axis_tvalid) fail("no response to a read in capture");
    if (response !== {1'b0, 2'b01, 20'h00000, ADDRESS_GEOMETRY, 16'(grid_columns)})
      fail($sformatf("read in capture returned %s", describe(response)));
    @(negedge scan_clk);
    if (!m_axis_tvalid || !s_axis_tready)
      fail($sformatf("m_axis_tvalid %b s_axis_tready %b with one response held in capture", m_axis_tvalid,
                     s_axis_tready));

    // reset early in the low phase, checked a quarter period later
    #(scan_half_ns / 4.0);
    rst_n = 1'b0;
    #(scan_half_ns / 2.0);
    if (scan_clk) fail("capture reset check came after a scan_clk edge");
    check_reset_quiet("a quarter scan_clk period after rst_n fell in capture");
    @(negedge scan_clk);
    check_reset_quiet("in capture while rst_n is low");
  endtask

  // END OF TEST
  task automatic finish_test(int total);
    book_transfers(1'b0);
    while (output_index < outputs_accepted) begin
      quiet_cycle();
      check_quiet_bist();
    end
    if (outputs_accepted != total)
      fail($sformatf("%0d output beats expected from accepted beats, the vectors hold %0d", outputs_accepted,
                     total));
    for (int count = 0; count < 64; count++) begin
      next_cycle();
      m_axis_tready = 1'b1;
      if (m_axis_tvalid) fail($sformatf("extra output beat after the last expected one: %s",
                                        describe({m_axis_tlast, m_axis_tuser, m_axis_tdata})));
      check_quiet_bist();
    end
    $display("piave_pec_tb: %0d input beats, %0d output beats checked in %0d cycles", accepted_beats, output_index,
             cycle);
    if (test_name == "workload") begin
      $display("FIGURE stripe_cycles %0d", stripe_cycles_max);
      $display("FIGURE turnaround_cycles %0d", turnaround_cycles_max);
      $display("FIGURE grid_columns %0d", grid_columns);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // CONCURRENCY RUN
  // Requests that meet on one register, table entry, port or resource. ALPHA
  // stays 0, so every grid value is 0 and lane n always reads entry 0 of its
  // table; the bench then knows every dose from the stream order alone.
  localparam logic [11:0] ADDRESS_ALPHA = 12'h800;
  localparam logic [11:0] ADDRESS_BETA = 12'h801;
  localparam logic [11:0] ADDRESS_DENSITY_GAIN = 12'h802;
  localparam logic [11:0] ADDRESS_RESIDUAL_GAIN = 12'h803;
  localparam logic [11:0] ADDRESS_DOSE_SHIFT = 12'h804;
  localparam logic [11:0] ADDRESS_STATUS = 12'h808;
  localparam logic [11:0] ADDRESS_BIST_FAIL = 12'h809;
  localparam logic [11:0] ADDRESS_BIST_ADDRESS = 12'h810;
  localparam int BIST_ENTRY_EDGES = 3;
  localparam int BOUNDARY_STALL = 40;
  localparam int FRAME_STRIPE = 1;
  // Edges from mbist_en's rise to mbist_done's with the pipeline empty
  // (Interface note, Memory BIST)
  localparam int BIST_RUN_EDGES = 11274;

  string check_name = "setup";
  logic [50:0] owed [$];
  string owed_check [$];              // the check that took each owed beat

  // shadow of the block's state, in stream order
  logic [15:0] shadow_table [4][256];
  bit shadow_known [4][256];
  logic [7:0] shadow_weight [4];
  logic [3:0] shadow_shift = '0;
  bit shadow_waiting = 1'b1;
  bit shadow_valid = 1'b0;
  bit shadow_sync_error = 1'b0;
  bit shadow_entering_first = 1'b0;
  bit shadow_buffered_first = 1'b0;
  int shadow_position = 0;
  logic [31:0] shadow_buffer [STRIPE_BEATS];

  // blanker
  int hold_cycles = 0;
  bit stall_on_last = 1'b0;
  bit drop_after_last = 1'b0;

  task automatic check_fail(string message);
    fail($sformatf("%s: %s", check_name, message));
  endtask

  function automatic logic [31:0] config_beat(bit write, logic [11:0] address, logic [15:0] data);
    return {write, 3'b000, address, data};
  endfunction

  function automatic logic [31:0] pixel_data(int stripe, int beat);
    logic [31:0] value;
    value = 32'(stripe * STRIPE_BEATS + beat) * 32'h9E37_79B1;
    return value ^ (value >> 15);
  endfunction

  // SHADOW
  task automatic shadow_forget_tables();
    for (int lane = 0; lane < 4; lane++)
      for (int entry = 0; entry < 256; entry++) shadow_known[lane][entry] = 1'b0;
  endtask

  task automatic shadow_reset();
    shadow_forget_tables();
    for (int index = 0; index < 4; index++) shadow_weight[index] = '0;
    shadow_shift = '0;
    shadow_waiting = 1'b1;
    shadow_valid = 1'b0;
    shadow_sync_error = 1'b0;
    shadow_position = 0;
    owed.delete();
    owed_check.delete();
  endtask

  // BIST keeps the registers and SYNC_ERROR
  task automatic shadow_bist();
    shadow_forget_tables();
    shadow_waiting = 1'b1;
    shadow_valid = 1'b0;
    shadow_position = 0;
  endtask

  task automatic shadow_read(logic [11:0] address, output logic [15:0] data);
    data = '0;
    if (address[11:10] == 2'b00) begin
      if (!shadow_known[address[9:8]][address[7:0]])
        check_fail($sformatf("bench error: table address 0x%03h read before it was written", address));
      data = shadow_table[address[9:8]][address[7:0]];
    end else if (address == ADDRESS_ALPHA || address == ADDRESS_BETA || address == ADDRESS_DENSITY_GAIN
                 || address == ADDRESS_RESIDUAL_GAIN) begin
      data = 16'(shadow_weight[address[1:0]]);
    end else if (address == ADDRESS_DOSE_SHIFT) begin
      data = 16'(shadow_shift);
    end else if (address == ADDRESS_STATUS) begin
      data = 16'({shadow_sync_error, shadow_waiting, shadow_valid});
    end
  endtask

  task automatic shadow_write(logic [11:0] address, logic [15:0] data);
    if (address[11:10] == 2'b00) begin
      shadow_table[address[9:8]][address[7:0]] = data;
      shadow_known[address[9:8]][address[7:0]] = 1'b1;
    end else if (address == ADDRESS_ALPHA || address == ADDRESS_BETA || address == ADDRESS_DENSITY_GAIN
                 || address == ADDRESS_RESIDUAL_GAIN) begin
      shadow_weight[address[1:0]] = data[7:0];
    end else if (address == ADDRESS_DOSE_SHIFT) begin
      shadow_shift = data[3:0];
    end else if (address == ADDRESS_STATUS) begin
      shadow_sync_error = 1'b0;
    end
  endtask

  function automatic logic [47:0] shadow_doses(logic [31:0] pixels);
    logic [47:0] doses;
    logic [23:0] full;
    for (int lane = 0; lane < 4; lane++) begin
      full = (24'(shadow_table[lane][0]) * 24'(pixels[8*lane +: 8])) >> shadow_shift;
      doses[12*lane +: 12] = (full > 24'd4095) ? 12'd4095 : full[11:0];
    end
    return doses;
  endfunction

  // An accepted input beat, applied in stream order
  task automatic shadow_accept(logic [31:0] data, logic [1:0] user, logic last);
    int position;
    bit frame_start;
    logic [15:0] read_data;
    logic [31:0] leaving;
    if (user[0]) begin
      if (data[31]) begin
        shadow_write(data[27:16], data[15:0]);
      end else begin
        shadow_read(data[27:16], read_data);
        owed.push_back({1'b0, 2'b01, 20'h00000, data[27:16], read_data});
        owed_check.push_back(check_name);
      end
      return;
    end
    frame_start = user[1];
    if (shadow_waiting && !frame_start) return;
    position = shadow_waiting ? 0 : shadow_position;
    if ((frame_start && position != 0) || (last != (position == STRIPE_BEATS - 1))) shadow_sync_error = 1'b1;
    leaving = shadow_buffer[position];
    if (shadow_valid) begin
      for (int lane = 0; lane < 4; lane++)
        if (!shadow_known[lane][0]) check_fail("bench error: a dose is owed before its table entry was written");
      owed.push_back({position == STRIPE_BEATS - 1, position == 0 && shadow_buffered_first, 1'b0,
                      shadow_doses(leaving)});
      owed_check.push_back(check_name);
    end
    shadow_buffer[position] = data;
    if (position == 0) shadow_entering_first = frame_start;
    if (position == STRIPE_BEATS - 1) begin
      shadow_valid = 1'b1;
      shadow_buffered_first = shadow_entering_first;
    end
    shadow_waiting = 1'b0;
    shadow_position = (position + 1) % STRIPE_BEATS;
  endtask

  // CYCLE
  // At a falling edge, the blanker's ready for the next rising edge. For the
  // stripe boundary check it stalls on the last dose beat of a stripe, then
  // drops ready for one cycle on the first dose beat after it.
  task automatic concurrency_cycle();
    next_cycle();
    m_axis_tready = 1'b1;
    if (hold_cycles > 0) begin
      m_axis_tready = 1'b0;
      hold_cycles = hold_cycles - 1;
    end else if (stall_on_last && m_axis_tvalid && m_axis_tlast) begin
      m_axis_tready = 1'b0;
      hold_cycles = BOUNDARY_STALL - 1;
      stall_on_last = 1'b0;
      drop_after_last = 1'b1;
    end else if (drop_after_last && m_axis_tvalid && !m_axis_tuser[0] && !m_axis_tlast) begin
      m_axis_tready = 1'b0;
      drop_after_last = 1'b0;
    end
  endtask

  // Books the transfers of the next rising edge
  task automatic concurrency_book(output bit taken);
    logic [50:0] got;
    logic [50:0] want;
    string want_check;
    taken = 1'b0;
    got = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (held_valid) begin
      if (!m_axis_tvalid) check_fail("m_axis_tvalid fell before its beat was taken");
      if (got !== held_beat) check_fail("an output beat changed while m_axis_tready was low");
    end
    held_valid = m_axis_tvalid && !m_axis_tready;
    held_beat = got;
    if (m_axis_tvalid && m_axis_tready) begin
      if (owed.size() == 0) check_fail($sformatf("output beat without a matching input beat: %s", describe(got)));
      want = owed.pop_front();
      want_check = owed_check.pop_front();
      if (got !== want) begin
        $display("piave_pec_tb:   expected %s", describe(want));
        $display("piave_pec_tb:   got      %s", describe(got));
        check_name = want_check;
        check_fail($sformatf("output beat %0d is not the one owed in stream order", output_index));
      end
      output_index = output_index + 1;
      progress = 0;
    end
    if (s_axis_tvalid && s_axis_tready) begin
      shadow_accept(s_axis_tdata, s_axis_tuser, s_axis_tlast);
      accepted_beats = accepted_beats + 1;
      progress = 0;
      taken = 1'b1;
    end
  endtask

  // SOURCE
  // Presents one beat from the next edge on and holds it until it is taken
  task automatic send(logic [31:0] data, logic [1:0] user, logic last);
    bit taken;
    forever begin
      concurrency_cycle();
      s_axis_tvalid = 1'b1;
      s_axis_tdata = data;
      s_axis_tuser = user;
      s_axis_tlast = last;
      concurrency_book(taken);
      if (taken) break;
    end
  endtask

  task automatic send_write(logic [11:0] address, logic [15:0] data);
    send(config_beat(1'b1, address, data), 2'b01, 1'b0);
  endtask

  task automatic send_read(logic [11:0] address);
    send(config_beat(1'b0, address, 16'h0000), 2'b01, 1'b0);
  endtask

  task automatic send_pixel(int stripe, int beat);
    send(pixel_data(stripe, beat), {stripe == FRAME_STRIPE && beat == 0, 1'b0}, beat == STRIPE_BEATS - 1);
  endtask

  task automatic send_pixels(int stripe, int first, int count);
    for (int beat = first; beat < first + count; beat++) send_pixel(stripe, beat);
  endtask

  task automatic idle_cycles(int count);
    bit taken;
    for (int index = 0; index < count; index++) begin
      concurrency_cycle();
      s_axis_tvalid = 1'b0;
      concurrency_book(taken);
    end
  endtask

  task automatic drain_owed();
    int start;
    start = cycle;
    while (owed.size() > 0 || m_axis_tvalid) begin
      idle_cycles(1);
      if (cycle - start > PROGRESS_LIMIT) check_fail("owed output beats did not leave");
    end
  endtask

  // Reset at the next falling edge, for hold edges; the source may keep its beat
  task automatic concurrency_reset(int hold, bit keep_source);
    next_cycle();
    rst_n = 1'b0;
    shadow_reset();
    held_valid = 1'b0;
    m_axis_tready = 1'b1;
    if (!keep_source) s_axis_tvalid = 1'b0;
    #(clk_half_ns / 2.0);
    check_reset_quiet("a quarter period after rst_n fell");
    for (int count = 0; count < hold; count++) begin
      next_cycle();
      check_reset_quiet("while rst_n is low");
    end
    rst_n = 1'b1;
  endtask

  // CHECKS
  // Write and read of one grid weight in neighbouring beats; DOSE_SHIFT and
  // the tables are checked next to dose beats in the second stripe
  task automatic check_register_order();
    check_name = "write and read of one register in neighbouring beats";
    send_write(ADDRESS_BETA, 16'h00A5);
    send_read(ADDRESS_BETA);
    send_read(ADDRESS_BETA);
    send_write(ADDRESS_BETA, 16'h003C);
    send_read(ADDRESS_BETA);
    send_write(ADDRESS_DENSITY_GAIN, 16'h0081);
    send_read(ADDRESS_DENSITY_GAIN);
    send_read(ADDRESS_STATUS);
    drain_owed();

    check_name = "setup";
    send_write(ADDRESS_DOSE_SHIFT, 16'h0003);
    for (int lane = 0; lane < 4; lane++) send_write(12'(lane << 8), 16'(140 + 23 * lane));
  endtask

  // Dropped pixel beats are not checked against the stripe count
  task automatic check_waiting_beats();
    check_name = "pixel beats while waiting for a frame start";
    send(pixel_data(0, STRIPE_BEATS - 1), 2'b00, 1'b1);
    send(pixel_data(0, 17), 2'b00, 1'b1);
    send(pixel_data(0, 18), 2'b00, 1'b0);
    send_read(ADDRESS_STATUS);
    drain_owed();
  endtask

  // Table writes next to the lane reads and the configuration reads of the same entry
  task automatic check_table_order(int stripe, int first);
    int beat;
    check_name = "table write next to a lane read of the same entry";
    beat = first;
    for (int lane = 0; lane < 4; lane++) begin
      send_pixel(stripe, beat);
      send_write(12'(lane << 8), 16'(300 + 91 * lane));
      send_read(12'(lane << 8));
      send_pixel(stripe, beat + 1);
      send_read(12'(lane << 8));
      send_write(12'(lane << 8), 16'(60 + 13 * lane));
      send_pixel(stripe, beat + 2);
      send_write(12'(lane << 8 | 1), 16'(2000 + lane));
      send_read(12'(lane << 8 | 1));
      send_pixel(stripe, beat + 3);
      send_write(12'((lane ^ 1) << 8), 16'(500 + 7 * lane));
      send_pixel(stripe, beat + 4);
      send_read(12'(lane << 8));
      send_pixel(stripe, beat + 5);
      beat = beat + 6;
    end
  endtask

  // DOSE_SHIFT writes next to dose beats and to reads of it
  task automatic check_shift_order(int stripe, int first);
    check_name = "DOSE_SHIFT write next to a dose";
    send_pixel(stripe, first);
    send_write(ADDRESS_DOSE_SHIFT, 16'h0001);
    send_read(ADDRESS_DOSE_SHIFT);
    send_pixel(stripe, first + 1);
    send_read(ADDRESS_DOSE_SHIFT);
    send_write(ADDRESS_DOSE_SHIFT, 16'h0005);
    send_pixel(stripe, first + 2);
    send_write(ADDRESS_DOSE_SHIFT, 16'h0002);
    send_pixel(stripe, first + 3);
    send_read(ADDRESS_DOSE_SHIFT);
    send_pixel(stripe, first + 4);
  endtask

  // A STATUS write in the beat after and in the beat before a sync fault
  task automatic check_status_order(int stripe, int first);
    check_name = "STATUS write next to a sync fault";
    send(pixel_data(stripe, first), 2'b00, 1'b1);
    send_write(ADDRESS_STATUS, 16'h0000);
    send_read(ADDRESS_STATUS);
    send_pixel(stripe, first + 1);
    send_write(ADDRESS_STATUS, 16'h0000);
    send(pixel_data(stripe, first + 2), 2'b00, 1'b1);
    send_read(ADDRESS_STATUS);
    send_pixel(stripe, first + 3);
  endtask

  // Output stalled on the last dose beat of a stripe, reads between the stripes
  task automatic check_stripe_boundary(int stripe);
    check_name = "back-pressure at a stripe boundary";
    stall_on_last = 1'b1;
    send_pixels(stripe, shadow_position, STRIPE_BEATS - shadow_position);
    send_read(ADDRESS_STATUS);
    send_read(ADDRESS_BETA);
    send_pixels(stripe + 1, 0, 64);
    drain_owed();
    if (stall_on_last || drop_after_last) check_fail("the last dose beat or the one after it was not seen");
  endtask

  // mbist_en rises while the source presents a beat in every cycle
  task automatic check_bist_entry(int stripe);
    int beat;
    int start;
    int taken_after;
    int done_cycle;
    bit taken;
    check_name = "BIST entry during a transfer";
    beat = shadow_position;
    start = -1;
    taken_after = 0;
    done_cycle = -1;
    forever begin
      concurrency_cycle();
      s_axis_tvalid = 1'b1;
      s_axis_tdata = pixel_data(stripe, beat);
      s_axis_tuser = 2'b00;
      s_axis_tlast = 1'b0;
      if (start < 0 && s_axis_tready) begin
        mbist_en = 1'b1;
        start = cycle;
      end
      if (start >= 0) progress = 0;
      if (start >= 0 && cycle - start >= BIST_ENTRY_EDGES && mbist_en && s_axis_tready)
        check_fail($sformatf("s_axis_tready high %0d cycles after mbist_en rose", cycle - start));
      if (mbist_fail && !mbist_done) check_fail("mbist_fail high before mbist_done");
      if (done_cycle < 0 && mbist_done) begin
        done_cycle = cycle;
        if (owed.size() != 0 || held_valid)
          check_fail($sformatf("%0d beats taken before the run had not left when mbist_done rose", owed.size()));
        if (mbist_fail) check_fail("mbist_fail high with fault-free macros");
        shadow_bist();
      end
      if (done_cycle >= 0 && cycle - done_cycle == 10) mbist_en = 1'b0;
      if (start >= 0 && cycle - start > BIST_OPERATIONS + BIST_SLACK) check_fail("mbist_done did not rise");
      concurrency_book(taken);
      if (taken && done_cycle >= 0) break;
      if (taken && start >= 0) taken_after = taken_after + 1;
      if (taken) beat = beat + 1;
    end
    if (mbist_en) check_fail("a beat was taken before mbist_en fell");
    if (taken_after > BIST_ENTRY_EDGES) check_fail($sformatf("%0d beats taken after mbist_en rose", taken_after));
    $display("piave_pec_tb: BIST entry took %0d more beats; the held beat was taken %0d cycles after mbist_done",
             taken_after, cycle - done_cycle);
  endtask

  // Reset while a run tests the macros
  task automatic check_bist_reset();
    int start;
    check_name = "reset during memory BIST";
    mbist_en = 1'b1;
    start = cycle;
    while (cycle - start < 300) begin
      idle_cycles(1);
      progress = 0;
      if (mbist_done) check_fail("mbist_done high 300 cycles into a run");
    end
    mbist_en = 1'b0;
    concurrency_reset(4, 1'b0);
    for (int count = 0; count < 40; count++) begin
      idle_cycles(1);
      if (mbist_done || mbist_fail) check_fail("mbist_done or mbist_fail high after a reset ended the run");
    end
    send_read(ADDRESS_STATUS);
    send_read(ADDRESS_BIST_FAIL);
    send_read(ADDRESS_BIST_ADDRESS);
    drain_owed();
  endtask

  // Reset with read responses on the port, in the output buffer and in flight
  task automatic check_read_reset();
    bit taken;
    check_name = "reset during configuration reads";
    send_write(ADDRESS_RESIDUAL_GAIN, 16'h0033);
    hold_cycles = 1000;
    for (int count = 0; count < 10; count++) send_read(ADDRESS_RESIDUAL_GAIN);
    for (int count = 0; count < 40 && !m_axis_tvalid; count++) idle_cycles(1);
    for (int count = 0; count < 3; count++) send_read(ADDRESS_RESIDUAL_GAIN);
    if (!m_axis_tvalid || owed.size() != 13) check_fail("the read responses were not held when the reset came");
    concurrency_reset(4, 1'b1);
    hold_cycles = 0;
    forever begin
      concurrency_cycle();
      concurrency_book(taken);
      if (taken) break;
    end
    send_read(ADDRESS_RESIDUAL_GAIN);
    drain_owed();
  endtask

  // Holds mbist_en high with the source idle until mbist_done rises. start is
  // the cycle in which mbist_en was set high; edges counts from the first edge
  // that sees it high to the edge at which mbist_done rose.
  task automatic wait_bist_done(int start, output int edges);
    bit taken;
    bit done;
    done = 1'b0;
    while (!done) begin
      concurrency_cycle();
      s_axis_tvalid = 1'b0;
      progress = 0;
      if (mbist_fail) check_fail("mbist_fail high with fault-free macros");
      if (mbist_done) begin
        done = 1'b1;
        edges = cycle - start;
        if (owed.size() != 0 || held_valid)
          check_fail($sformatf("%0d beats taken before the run had not left when mbist_done rose", owed.size()));
        shadow_bist();
      end
      if (cycle - start > BIST_RUN_EDGES + BIST_SLACK) check_fail("mbist_done did not rise");
      concurrency_book(taken);
    end
  endtask

  // A second request right after a run. Edge 0 is the edge before mbist_en
  // falls; mbist_en is low at edges 1 to low_edges and high from then on.
  // mbist_done falls at edge 2. s_axis_tready is high for edge 5 and, while
  // the block waits for mbist_en in IDLE, for each edge up to low_edges + 3.
  // With present set, a frame start waits on the input from edge 1 and must
  // be taken at edge 5. start returns the cycle in which mbist_en was set high.
  task automatic bist_quick_request(int low_edges, bit present, output int start);
    bit taken;
    bit waiting;
    int last_open;
    waiting = present;
    start = -1;
    last_open = (low_edges + 3 > 5) ? low_edges + 3 : 5;
    for (int edge_index = 1; edge_index <= last_open + 3; edge_index++) begin
      concurrency_cycle();
      progress = 0;
      mbist_en = (edge_index > low_edges);
      if (mbist_en && start < 0) start = cycle;
      if (edge_index <= 2 && !mbist_done) check_fail($sformatf("mbist_done low at edge %0d", edge_index - 1));
      if (edge_index > 2 && mbist_done) check_fail($sformatf("mbist_done high at edge %0d", edge_index - 1));
      if (s_axis_tready != (edge_index >= 5 && edge_index <= last_open))
        check_fail($sformatf("s_axis_tready %b for edge %0d", s_axis_tready, edge_index));
      s_axis_tvalid = waiting;
      s_axis_tdata = pixel_data(FRAME_STRIPE, 0);
      s_axis_tuser = 2'b10;
      s_axis_tlast = 1'b0;
      concurrency_book(taken);
      if (taken) waiting = 1'b0;
    end
    if (waiting) check_fail("the frame start was not taken");
  endtask

  // Memory BIST requested again right after a run, with mbist_en low for
  // low_edges edges between the runs. A frame start taken at that request is
  // carried out before the test: after the run the block waits for a frame
  // start, so STATUS reads 0x0002 and pixel beats without one are dropped.
  // A request with nothing offered takes BIST_RUN_EDGES edges after two low
  // edges or more, and one more after a single low edge.
  task automatic check_bist_repeat(int low_edges);
    int start;
    int edges;
    int want;
    bit taken;
    check_name = $sformatf("BIST run with the pipeline empty");
    drain_owed();
    concurrency_cycle();
    s_axis_tvalid = 1'b0;
    mbist_en = 1'b1;
    start = cycle;
    concurrency_book(taken);
    wait_bist_done(start, edges);
    if (edges != BIST_RUN_EDGES)
      check_fail($sformatf("mbist_done rose at edge %0d after mbist_en, not %0d", edges, BIST_RUN_EDGES));

    check_name = $sformatf("frame start at a second BIST request after %0d low edges", low_edges);
    bist_quick_request(low_edges, 1'b1, start);
    wait_bist_done(start, edges);
    for (int count = 0; count < 10; count++) idle_cycles(1);
    concurrency_cycle();
    s_axis_tvalid = 1'b0;
    mbist_en = 1'b0;
    concurrency_book(taken);
    for (int count = 0; count < 8 && !s_axis_tready; count++) idle_cycles(1);
    if (!s_axis_tready) check_fail("s_axis_tready low eight cycles after mbist_en fell");
    send_read(ADDRESS_STATUS);
    for (int beat = 1; beat < 4; beat++) send(pixel_data(FRAME_STRIPE, beat), 2'b00, 1'b0);
    send_read(ADDRESS_STATUS);
    drain_owed();

    check_name = $sformatf("BIST run at a second request after %0d low edges", low_edges);
    concurrency_cycle();
    s_axis_tvalid = 1'b0;
    mbist_en = 1'b1;
    start = cycle;
    concurrency_book(taken);
    wait_bist_done(start, edges);
    bist_quick_request(low_edges, 1'b0, start);
    wait_bist_done(start, edges);
    want = (low_edges == 1) ? BIST_RUN_EDGES + 1 : BIST_RUN_EDGES;
    if (edges != want) check_fail($sformatf("mbist_done rose at edge %0d after mbist_en, not %0d", edges, want));
    for (int count = 0; count < 10; count++) idle_cycles(1);
    concurrency_cycle();
    s_axis_tvalid = 1'b0;
    mbist_en = 1'b0;
    concurrency_book(taken);
    for (int count = 0; count < 8 && !s_axis_tready; count++) idle_cycles(1);
    send_read(ADDRESS_STATUS);
    drain_owed();
    $display("piave_pec_tb: second BIST request after %0d low edges: a run of %0d edges with the pipeline empty",
             low_edges, edges);
  endtask

  task automatic run_concurrency();
    shadow_reset();
    check_register_order();
    check_waiting_beats();

    // first stripe of a frame, no doses owed
    check_name = "first stripe";
    send_pixel(FRAME_STRIPE, 0);
    send_read(ADDRESS_STATUS);
    send_pixels(FRAME_STRIPE, 1, STRIPE_BEATS - 1);
    send_read(ADDRESS_STATUS);

    // second stripe, whose beats carry the first one's doses
    check_name = "second stripe";
    send_pixels(FRAME_STRIPE + 1, 0, 100);
    check_table_order(FRAME_STRIPE + 1, 100);
    send_pixels(FRAME_STRIPE + 1, 124, 200 - 124);
    check_shift_order(FRAME_STRIPE + 1, 200);
    send_pixels(FRAME_STRIPE + 1, 205, 300 - 205);
    check_status_order(FRAME_STRIPE + 1, 300);
    check_stripe_boundary(FRAME_STRIPE + 1);

    // memory BIST with SYNC_ERROR set, then a reset during a run
    check_bist_entry(FRAME_STRIPE + 2);
    check_name = "after memory BIST";
    send_read(ADDRESS_STATUS);
    send_read(ADDRESS_BIST_FAIL);
    send_read(ADDRESS_BETA);
    send_read(ADDRESS_DOSE_SHIFT);
    send_write(ADDRESS_STATUS, 16'h0000);
    send_read(ADDRESS_STATUS);
    check_bist_reset();
    check_read_reset();
    check_bist_repeat(2);
    check_bist_repeat(1);

    check_name = "end";
    drain_owed();
    for (int count = 0; count < 64; count++) begin
      idle_cycles(1);
      if (m_axis_tvalid) check_fail("extra output beat after the last owed one");
    end
    $display("piave_pec_tb: %0d input beats, %0d output beats checked in %0d cycles", accepted_beats, output_index,
             cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // MAIN
  initial begin
    real period_ns;
    logic [63:0] record;
    logic [3:0] opcode;
    string directory;

    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ns = period_ns / 2.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) random_state = 32'h1;
    directory = "tb/vectors";
    $readmemh({directory, "/rows.hex"}, rows);
    $readmemh({directory, "/stripes.hex"}, stripes);
    $readmemh({directory, "/tables.hex"}, tables);
    if (test_name != "concurrency") begin
      $readmemh({directory, "/", test_name, "_in.hex"}, records);
      $readmemh({directory, "/", test_name, "_out.hex"}, expected);
    end
    $display("piave_pec_tb: test %s, seed %0d, clk_pix period %0.3f ns", test_name, seed, period_ns);

    // Reset from an unknown start. The clock first runs with rst_n high, so
    // that the synchronized reset is a known 1 and its fall reaches every
    // register, including those whose clock gate stays closed in reset.
    clk_pix_enable = 1'b1;
    repeat (4) @(negedge clk_pix);
    rst_n = 1'b0;
    hold_reset(6, 1'b0);
    release_reset(1'b0);
    if (test_name == "concurrency") run_concurrency();

    forever begin
      next_cycle();
      drive_blanker();
      check_quiet_bist();
      opcode = OP_BEAT;
      if (!beat_loaded) opcode = load_beat();
      drive_source(opcode == OP_BEAT);
      if (opcode == OP_BEAT) begin
        book_transfers(1'b0);
      end else begin
        record = records[record_index - 1];
        case (opcode)
          OP_RESET: apply_reset(int'(record[15:0]), int'(record[31:16]), record[41]);
          OP_BIST: run_bist(int'(record[15:0]), int'(record[31:16]));
          OP_SHIFT: run_shift(int'(record[31:16]), int'(record[15:0]), int'(record[47:32]));
          OP_END: finish_test(int'(record[31:0]));
          OP_DRAIN: begin
            book_transfers(1'b0);
            while (output_index < outputs_accepted) quiet_cycle();
          end
          // power window: the start now, the end once every dose owed has left
          OP_WINDOW: begin
            if (record[0]) begin
              book_transfers(1'b0);
              while (output_index < outputs_accepted) quiet_cycle();
              $display("FIGURE power_to_ns %0d", $rtoi($realtime));
            end else begin
              $display("FIGURE power_from_ns %0d", $rtoi($realtime));
            end
          end
          default: fail($sformatf("unknown record opcode %0d", opcode));
        endcase
      end
    end
  end

endmodule
