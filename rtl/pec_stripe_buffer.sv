// Stripe buffer: eight macros read one word ahead of the write that replaces it.
module pec_stripe_buffer (
  input  logic [3:0] clk_group,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic p0_pixel,
  input  logic p0_emit,
  input  logic [12:0] p0_position,
  input  logic [31:0] p0_data,
  output logic [31:0] coverage,
  input  logic bist_select,
  input  logic bist_clock_enable,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [8:0] bist_address,
  input  logic bist_data,
  output logic [511:0] bist_read_data
);

  // ACCESS REGISTERS (P1)
  // Word w of a row holds beats 2w and 2w+1; the even beat's slot reads it for
  // the leaving stripe and the odd beat's slot writes the entering pair.
  logic [2:0] p0_macro;
  logic [8:0] p0_word;
  logic p0_odd;
  logic p0_access;
  logic [7:0] p1_access;              // group 2
  logic p1_write;                     // group 3
  logic [8:0] p1_address;
  logic [63:0] p1_write_data;
  logic address_clock;

  assign p0_macro = p0_position[12:10];
  assign p0_word = {p0_position[9:8], p0_position[7:1]};
  assign p0_odd = p0_position[0];
  assign p0_access = p0_pixel & (p0_emit | p0_odd);

  always_ff @(posedge clk_group[2] or negedge rst_n) begin
    if (!rst_n) begin
      p1_access <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        p1_access[k] <= p0_access & (p0_macro == 3'(k));
      end
    end
  end

  pec_clock_gate u_address_gate (
    .clk         (clk_group[3]),
    .enable      (p0_pixel),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock or negedge rst_n) begin
    if (!rst_n) begin
      p1_write <= 1'b0;
      p1_address <= '0;
    end else begin
      p1_write <= p0_odd;
      p1_address <= p0_word;
    end
  end

  // The even beat's half is held until its odd partner arrives, however many
  // configuration slots come between them.
  for (genvar g = 0; g < 4; g++) begin : g_write_group
    logic low_clock;
    logic high_clock;

    pec_clock_gate u_low_gate (
      .clk         (clk_group[g]),
      .enable      (p0_pixel & ~p0_odd),
      .test_enable (scan_en),
      .gated_clk   (low_clock)
    );

    pec_clock_gate u_high_gate (
      .clk         (clk_group[g]),
      .enable      (p0_pixel & p0_odd),
      .test_enable (scan_en),
      .gated_clk   (high_clock)
    );

    for (genvar b = g; b < 32; b += 4) begin : g_bit
      logic low_bit;
      logic high_bit;

      always_ff @(posedge low_clock or negedge rst_n) begin
        if (!rst_n) begin
          low_bit <= 1'b0;
        end else begin
          low_bit <= p0_data[b];
        end
      end

      always_ff @(posedge high_clock or negedge rst_n) begin
        if (!rst_n) begin
          high_bit <= 1'b0;
        end else begin
          high_bit <= p0_data[b];
        end
      end

      assign p1_write_data[b] = low_bit;
      assign p1_write_data[b + 32] = high_bit;
    end
  end

  // SLOT CONTROL (P1 TO P5)
  logic [5:1] stage_read;             // group 2
  logic [5:1] stage_emit;
  logic [5:1] stage_odd;
  logic [2:0] stage_macro [5:1];

  always_ff @(posedge clk_group[2] or negedge rst_n) begin
    if (!rst_n) begin
      stage_read <= '0;
      stage_emit <= '0;
      stage_odd <= '0;
      for (int j = 1; j <= 5; j++) begin
        stage_macro[j] <= '0;
      end
    end else begin
      stage_read[1] <= p0_pixel & p0_emit & ~p0_odd;
      stage_emit[1] <= p0_pixel & p0_emit;
      stage_odd[1] <= p0_odd;
      stage_macro[1] <= p0_macro;
      for (int j = 2; j <= 5; j++) begin
        stage_read[j] <= stage_read[j-1];
        stage_emit[j] <= stage_emit[j-1];
        stage_odd[j] <= stage_odd[j-1];
        stage_macro[j] <= stage_macro[j-1];
      end
    end
  end

  // MACROS (P2 ACCESS, P3 READ REGISTERS)
  logic [63:0] macro_read_data [8];

  pec_sram_512x64 #(.MACRO_GROUP(0)) u_sram0 (
    .clk_group         (clk_group),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .access            (p1_access[0]),
    .write             (p1_write),
    .address           (p1_address),
    .write_data        (p1_write_data),
    .read_data         (macro_read_data[0]),
    .bist_select       (bist_select),
    .bist_clock_enable (bist_clock_enable),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_address      (bist_address),
    .bist_data         (bist_data)
  );

  pec_sram_512x64 #(.MACRO_GROUP(0)) u_sram1 (
    .clk_group         (clk_group),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .access            (p1_access[1]),
    .write             (p1_write),
    .address           (p1_address),
    .write_data        (p1_write_data),
    .read_data         (macro_read_data[1]),
    .bist_select       (bist_select),
    .bist_clock_enable (bist_clock_enable),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_address      (bist_address),
    .bist_data         (bist_data)
  );

  pec_sram_512x64 #(.MACRO_GROUP(1)) u_sram2 (
    .clk_group         (clk_group),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .access            (p1_access[2]),
    .write             (p1_write),
    .address           (p1_address),
    .write_data        (p1_write_data),
    .read_data         (macro_read_data[2]),
    .bist_select       (bist_select),
    .bist_clock_enable (bist_clock_enable),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_address      (bist_address),
    .bist_data         (bist_data)
  );

  pec_sram_512x64 #(.MACRO_GROUP(1)) u_sram3 (
    .clk_group         (clk_group),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .access            (p1_access[3]),
    .write             (p1_write),
    .address           (p1_address),
    .write_data        (p1_write_data),
    .read_data         (macro_read_data[3]),
    .bist_select       (bist_select),
    .bist_clock_enable (bist_clock_enable),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_address      (bist_address),
    .bist_data         (bist_data)
  );

  pec_sram_512x64 #(.MACRO_GROUP(2)) u_sram4 (
    .clk_group         (clk_group),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .access            (p1_access[4]),
    .write             (p1_write),
    .address           (p1_address),
    .write_data        (p1_write_data),
    .read_data         (macro_read_data[4]),
    .bist_select       (bist_select),
    .bist_clock_enable (bist_clock_enable),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_address      (bist_address),
    .bist_data         (bist_data)
  );

  pec_sram_512x64 #(.MACRO_GROUP(2)) u_sram5 (
    .clk_group         (clk_group),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .access            (p1_access[5]),
    .write             (p1_write),
    .address           (p1_address),
    .write_data        (p1_write_data),
    .read_data         (macro_read_data[5]),
    .bist_select       (bist_select),
    .bist_clock_enable (bist_clock_enable),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_address      (bist_address),
    .bist_data         (bist_data)
  );

  pec_sram_512x64 #(.MACRO_GROUP(3)) u_sram6 (
    .clk_group         (clk_group),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .access            (p1_access[6]),
    .write             (p1_write),
    .address           (p1_address),
    .write_data        (p1_write_data),
    .read_data         (macro_read_data[6]),
    .bist_select       (bist_select),
    .bist_clock_enable (bist_clock_enable),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_address      (bist_address),
    .bist_data         (bist_data)
  );

  pec_sram_512x64 #(.MACRO_GROUP(3)) u_sram7 (
    .clk_group         (clk_group),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .access            (p1_access[7]),
    .write             (p1_write),
    .address           (p1_address),
    .write_data        (p1_write_data),
    .read_data         (macro_read_data[7]),
    .bist_select       (bist_select),
    .bist_clock_enable (bist_clock_enable),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_address      (bist_address),
    .bist_data         (bist_data)
  );

  for (genvar k = 0; k < 8; k++) begin : g_bist_read
    assign bist_read_data[64*k +: 64] = macro_read_data[k];
  end

  // PAIR MUX REGISTERS (P4)
  // Pair j is macros 2j and 2j+1; its register loads only for a read of the
  // pair and holds the word until the odd beat has taken its upper half.
  logic [63:0] pair_data [4];

  for (genvar j = 0; j < 4; j++) begin : g_pair
    logic pair_load;
    logic [63:0] pair_next;
    logic [63:0] pair_word;

    assign pair_load = stage_read[3] & (stage_macro[3][2:1] == 2'(j));
    assign pair_next = stage_macro[3][0] ? macro_read_data[2*j+1] : macro_read_data[2*j];

    for (genvar g = 0; g < 4; g++) begin : g_group
      logic pair_clock;

      pec_clock_gate u_pair_gate (
        .clk         (clk_group[g]),
        .enable      (pair_load),
        .test_enable (scan_en),
        .gated_clk   (pair_clock)
      );

      for (genvar b = g; b < 64; b += 4) begin : g_bit
        logic pair_bit;

        always_ff @(posedge pair_clock or negedge rst_n) begin
          if (!rst_n) begin
            pair_bit <= 1'b0;
          end else begin
            pair_bit <= pair_next[b];
          end
        end

        assign pair_word[b] = pair_bit;
      end
    end

    assign pair_data[j] = pair_word;
  end

  // COLUMN-SIDE REGISTER (P5)
  logic [31:0] column_next;
  logic [31:0] column_data;

  for (genvar g = 0; g < 4; g++) begin : g_column_group
    logic column_clock;
    logic column_odd;
    logic [1:0] column_macro;
    logic [63:0] column_word;

    // The P4 selects of stage_odd and stage_macro, copied for this group's
    // eight bits: each copy drives the multiplexers of one group, where the
    // single pair of registers drove all 32 bits across the column. On runs
    // c3 and d1 stage_odd[4] reached its loads through five placement
    // buffers in series, 3.6 ns at the slow corner, and the column registers
    // missed setup by 1.6 and 1.4 ns. The copies take the same inputs on the
    // same clock and reset as stage_odd[4] and stage_macro[4], so they hold
    // the same values in every cycle; keep stops synthesis from merging them.
    (* keep *)
    always_ff @(posedge clk_group[2] or negedge rst_n) begin
      if (!rst_n) begin
        column_odd <= 1'b0;
        column_macro <= '0;
      end else begin
        column_odd <= stage_odd[3];
        column_macro <= stage_macro[3][2:1];
      end
    end

    assign column_word = pair_data[column_macro];

    pec_clock_gate u_column_gate (
      .clk         (clk_group[g]),
      .enable      (stage_emit[4]),
      .test_enable (scan_en),
      .gated_clk   (column_clock)
    );

    for (genvar b = g; b < 32; b += 4) begin : g_bit
      logic column_bit;

      assign column_next[b] = column_odd ? column_word[b + 32] : column_word[b];

      always_ff @(posedge column_clock or negedge rst_n) begin
        if (!rst_n) begin
          column_bit <= 1'b0;
        end else begin
          column_bit <= column_next[b];
        end
      end

      assign column_data[b] = column_bit;
    end
  end

  // COVERAGE REGISTER (P6)
  // Pixel n feeds lane n, so its byte follows the lane rule, group (n + 6) mod 4.
  for (genvar n = 0; n < 4; n++) begin : g_coverage_lane
    logic coverage_clock;
    logic [7:0] coverage_byte;

    pec_clock_gate u_coverage_gate (
      .clk         (clk_group[(n + 6) % 4]),
      .enable      (stage_emit[5]),
      .test_enable (scan_en),
      .gated_clk   (coverage_clock)
    );

    always_ff @(posedge coverage_clock or negedge rst_n) begin
      if (!rst_n) begin
        coverage_byte <= '0;
      end else begin
        coverage_byte <= column_data[8*n +: 8];
      end
    end

    assign coverage[8*n +: 8] = coverage_byte;
  end

endmodule
