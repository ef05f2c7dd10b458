// March SS memory BIST for the eight stripe-buffer macros and the four dose tables.
module pec_mbist (
  input  logic [3:0] clk_group,
  input  logic rst_n,
  input  logic scan_en,
  input  logic mbist_en,
  input  logic pipeline_idle,
  output logic bist_hold,
  output logic bist_clear,
  output logic bist_select,
  output logic bist_clock_enable,
  output logic large_men,
  output logic large_wen,
  output logic large_ren,
  output logic [8:0] large_address,
  output logic large_data,
  output logic small_men,
  output logic small_wen,
  output logic small_ren,
  output logic [7:0] small_address,
  output logic small_data,
  input  logic [511:0] large_read_data,
  input  logic [63:0] small_read_data,
  output logic mbist_done,
  output logic mbist_fail,
  output logic [11:0] fail_flags,
  output logic [107:0] fail_addresses
);

  // State codes carry the registered outputs: bit 0 bist_hold, bit 1
  // bist_clock_enable, bit 2 bist_select, bit 3 mbist_done. Bit 4 marks the
  // two entry steps that surround the rise of A_BIST_EN.
  typedef enum logic [4:0] {
    IDLE     = 5'b00000,
    DRAIN    = 5'b00001,
    OPEN     = 5'b10011,
    SELECT   = 5'b10111,
    RUN      = 5'b00111,
    DONE     = 5'b01111,
    DESELECT = 5'b00011
  } state_t;

  state_t state;        // clk_group[3]
  state_t next_state;
  logic mbist_en_pin;   // clk_group[3]
  logic hold_before;    // clk_group[3]
  logic launch;
  logic busy;
  logic [3:0] bank_clk;

  logic [1:0] running;
  logic [1:0] write;
  logic [1:0] data;
  logic [1:0][8:0] address;
  logic [1:0] in_flight;
  logic [1:0] compare;
  logic [1:0] expected;
  logic [1:0][8:0] compare_address;

  // BANK CLOCKS
  // Sequencer i on clk_group[i], its compare delay on clk_group[i + 2]
  for (genvar g = 0; g < 4; g++) begin : g_bank_gate
    pec_clock_gate #(.TEST_ENABLE(1'b1)) u_gate (
      .clk         (clk_group[g]),
      .enable      (bist_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[g])
    );
  end

  // CONTROL
  always_ff @(posedge clk_group[3] or negedge rst_n) begin
    if (!rst_n) begin
      mbist_en_pin <= 1'b0;
    end else begin
      mbist_en_pin <= mbist_en;
    end
  end

  // pipeline_idle describes the cycle before the current one, and counts a
  // low s_axis_tready as idle. The last edge may still have loaded
  // s_axis_tready high, unless bist_hold was high before that edge, that is,
  // unless the state was already DRAIN in that cycle. DRAIN leaves only then.
  always_ff @(posedge clk_group[3] or negedge rst_n) begin
    if (!rst_n) begin
      hold_before <= 1'b0;
    end else begin
      hold_before <= bist_hold;
    end
  end

  always_comb begin
    next_state = state;
    unique case (state)
      IDLE: if (mbist_en_pin) next_state = DRAIN;
      DRAIN: if (pipeline_idle && hold_before) next_state = OPEN;
      OPEN: next_state = SELECT;
      SELECT: next_state = RUN;
      RUN: if (!busy) next_state = DONE;
      DONE: if (!mbist_en_pin) next_state = DESELECT;
      default: next_state = IDLE;   // DESELECT and unused codes
    endcase
  end

  always_ff @(posedge clk_group[3] or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      mbist_fail <= 1'b0;
    end else begin
      state <= next_state;
      mbist_fail <= (next_state == DONE) && (|fail_flags);
    end
  end

  assign bist_hold = state[0];
  assign bist_clock_enable = state[1];
  assign bist_select = state[2];
  assign mbist_done = state[3];
  assign bist_clear = (state == OPEN);
  assign launch = (state == SELECT);
  assign busy = |{running, in_flight};

  // MARCH SS SEQUENCERS
  // Elements 0 to 5: w0 up; r0 r0 w0 r0 w1 up; r1 r1 w1 r1 w0 up;
  // r0 r0 w0 r0 w1 down; r1 r1 w1 r1 w0 down; r0 up.
  for (genvar i = 0; i < 2; i++) begin : g_sequencer
    localparam int WORD_BITS = (i == 0) ? 9 : 8;

    logic active;                       // bank_clk[i]
    logic [2:0] element;                // bank_clk[i]
    logic [2:0] operation;              // bank_clk[i]
    logic [WORD_BITS-1:0] word;         // bank_clk[i]
    logic single;
    logic down;
    logic background;
    logic turn;
    logic last_operation;
    logic last_word;
    logic read_first;                   // bank_clk[i + 2]
    logic expected_first;               // bank_clk[i + 2]
    logic [WORD_BITS-1:0] address_first;  // bank_clk[i + 2]
    logic read_second;                  // bank_clk[i + 2]
    logic expected_second;              // bank_clk[i + 2]
    logic [WORD_BITS-1:0] address_second; // bank_clk[i + 2]

    assign single = (element == 3'd0) || (element == 3'd5);
    assign down = (element == 3'd3) || (element == 3'd4);
    assign background = (element == 3'd2) || (element == 3'd4);
    assign turn = background;
    assign last_operation = single || (operation == 3'd4);
    assign last_word = down ? (word == '0) : (word == '1);

    assign running[i] = active;
    assign write[i] = (element == 3'd0) || (operation == 3'd2) || (operation == 3'd4);
    assign data[i] = background ^ (operation == 3'd4);
    assign address[i] = 9'(word);

    // Every run ends with operation and word at zero, so launch leaves them
    always_ff @(posedge bank_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        active <= 1'b0;
        element <= 3'd0;
        operation <= 3'd0;
        word <= '0;
      end else if (launch) begin
        active <= 1'b1;
        element <= 3'd0;
      end else if (active) begin
        if (!last_operation) begin
          operation <= operation + 3'd1;
        end else begin
          operation <= 3'd0;

          // Elements 2 and 4 end where the next element starts, in the other direction
          if (!(last_word && turn)) begin
            word <= down ? word - 1'b1 : word + 1'b1;
          end

          if (last_word) begin
            element <= element + 3'd1;
            active <= (element != 3'd5);
          end
        end
      end
    end

    // The read register loads A_DOUT one edge after the read edge, so the
    // expected word and the address travel two stages to meet it
    always_ff @(posedge bank_clk[i + 2] or negedge rst_n) begin
      if (!rst_n) begin
        read_first <= 1'b0;
        expected_first <= 1'b0;
        address_first <= '0;
        read_second <= 1'b0;
        expected_second <= 1'b0;
        address_second <= '0;
      end else begin
        read_first <= running[i] && !write[i];
        expected_first <= background;
        address_first <= word;
        read_second <= read_first;
        expected_second <= expected_first;
        address_second <= address_first;
      end
    end

    assign in_flight[i] = read_first || read_second;
    assign compare[i] = read_second;
    assign expected[i] = expected_second;
    assign compare_address[i] = 9'(address_second);
  end

  // MACRO PORTS
  assign large_men = running[0];
  assign large_wen = write[0];
  assign large_ren = !write[0];
  assign large_address = address[0];
  assign large_data = data[0];

  assign small_men = running[1];
  assign small_wen = write[1];
  assign small_ren = !write[1];
  assign small_address = address[1][7:0];
  assign small_data = data[1];

  // CHECKERS
  // Checker m on clk_group[m % 4]
  for (genvar m = 0; m < 8; m++) begin : g_large_check
    pec_mbist_check #(.DATA_WIDTH(64), .ADDRESS_WIDTH(9)) u_check (
      .clk          (clk_group[m % 4]),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .active       (bist_clock_enable),
      .clear        (launch),
      .compare      (compare[0]),
      .expected     (expected[0]),
      .address      (compare_address[0]),
      .read_data    (large_read_data[64 * m +: 64]),
      .fail         (fail_flags[m]),
      .fail_address (fail_addresses[9 * m +: 9])
    );
  end

  for (genvar n = 0; n < 4; n++) begin : g_small_check
    pec_mbist_check #(.DATA_WIDTH(16), .ADDRESS_WIDTH(8)) u_check (
      .clk          (clk_group[(8 + n) % 4]),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .active       (bist_clock_enable),
      .clear        (launch),
      .compare      (compare[1]),
      .expected     (expected[1]),
      .address      (compare_address[1][7:0]),
      .read_data    (small_read_data[16 * n +: 16]),
      .fail         (fail_flags[8 + n]),
      .fail_address (fail_addresses[9 * (8 + n) +: 8])
    );

    assign fail_addresses[9 * (8 + n) + 8] = 1'b0;
  end

endmodule
