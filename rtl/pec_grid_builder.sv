// Backscatter grid: recursion down the stripes, passes along the row, double grid and grid select.
module pec_grid_builder #(
  parameter int GRID_COLUMNS = 32,
  parameter int ISSUE_TO_SELECT = 6,
  localparam int COLUMN_BITS = $clog2(GRID_COLUMNS),
  localparam int CELL_WIDTH = 1024 / GRID_COLUMNS,
  localparam int WEIGHT_BITS = $clog2(CELL_WIDTH),
  localparam int MEAN_SHIFT = $clog2(32 * CELL_WIDTH)
) (
  input  logic [3:0] clk_group,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clear,
  input  logic stripe_start,
  input  logic stripe_frame_first,
  input  logic [7:0] alpha,
  input  logic [7:0] beta,
  input  logic [7:0] density_gain,
  input  logic [7:0] residual_gain,
  input  logic column_final,
  input  logic [COLUMN_BITS-1:0] column_final_index,
  output logic take_valid,
  output logic [COLUMN_BITS-1:0] take_column,
  input  logic [7:0] taken_density_mean,
  input  logic [23-MEAN_SHIFT:0] taken_residual_mean,
  output logic grid_open,
  input  logic select_valid,
  input  logic [7:0] select_beat,
  output logic [11:0] grid_low,
  output logic [11:0] grid_high,
  output logic [5:0] grid_weight
);

  localparam int LAST_COLUMN = GRID_COLUMNS - 1;
  localparam int CELL_BEATS = CELL_WIDTH / 4;
  localparam int CELL_BEAT_BITS = WEIGHT_BITS - 2;
  localparam int RESIDUAL_MEAN_BITS = 24 - MEAN_SHIFT;
  localparam int RESIDUAL_PRODUCT_BITS = RESIDUAL_MEAN_BITS + 8;
  localparam logic signed [8:0] HALF_CELL_BEATS = 9'(CELL_BEATS / 2);

  // PARAMETER CHECKS
  if (GRID_COLUMNS != 16 && GRID_COLUMNS != 32 && GRID_COLUMNS != 64) begin : g_columns_check
    pec_grid_columns_must_be_16_32_or_64 u_check ();
  end

  // The open signal is raised from the backward pass count, so the select
  // distance must fall inside the pass.
  if (ISSUE_TO_SELECT < 1 || ISSUE_TO_SELECT > GRID_COLUMNS - 1) begin : g_issue_check
    pec_issue_to_select_out_of_range u_check ();
  end

  // WEIGHT COPIES
  logic [7:0] alpha_stripe;           // group 0
  logic [7:0] beta_stripe;
  logic [7:0] density_gain_stripe;
  logic [7:0] residual_gain_stripe;
  logic frame_first_stripe;
  logic [7:0] alpha_work;             // group 1
  logic [7:0] beta_work;
  logic [7:0] density_gain_work;
  logic [7:0] residual_gain_work;
  logic frame_first_work;
  logic copy_pending;                 // group 2
  logic build_start;
  logic stripe_copy_clock;
  logic work_copy_clock;

  pec_clock_gate u_stripe_copy_gate (
    .clk         (clk_group[0]),
    .enable      (stripe_start),
    .test_enable (scan_en),
    .gated_clk   (stripe_copy_clock)
  );

  always_ff @(posedge stripe_copy_clock or negedge rst_n) begin
    if (!rst_n) begin
      alpha_stripe <= '0;
      beta_stripe <= '0;
      density_gain_stripe <= '0;
      residual_gain_stripe <= '0;
      frame_first_stripe <= 1'b0;
    end else begin
      alpha_stripe <= alpha;
      beta_stripe <= beta;
      density_gain_stripe <= density_gain;
      residual_gain_stripe <= residual_gain;
      frame_first_stripe <= stripe_frame_first;
    end
  end

  // The next stripe can start while the backward pass of this one runs, so
  // the build works from its own copy, taken at its first column.
  assign build_start = column_final & copy_pending;

  always_ff @(posedge clk_group[2] or negedge rst_n) begin
    if (!rst_n) begin
      copy_pending <= 1'b0;
    end else if (clear) begin
      copy_pending <= 1'b0;
    end else if (stripe_start) begin
      copy_pending <= 1'b1;
    end else if (build_start) begin
      copy_pending <= 1'b0;
    end
  end

  pec_clock_gate u_work_copy_gate (
    .clk         (clk_group[1]),
    .enable      (build_start),
    .test_enable (scan_en),
    .gated_clk   (work_copy_clock)
  );

  always_ff @(posedge work_copy_clock or negedge rst_n) begin
    if (!rst_n) begin
      alpha_work <= '0;
      beta_work <= '0;
      density_gain_work <= '0;
      residual_gain_work <= '0;
      frame_first_work <= 1'b0;
    end else begin
      alpha_work <= alpha_stripe;
      beta_work <= beta_stripe;
      density_gain_work <= density_gain_stripe;
      residual_gain_work <= residual_gain_stripe;
      frame_first_work <= frame_first_stripe;
    end
  end

  // COLUMN STATE
  logic [11:0] v_state [GRID_COLUMNS];
  logic [11:0] u_state [GRID_COLUMNS];
  logic [11:0] f_state [GRID_COLUMNS];
  logic [11:0] grid_active [GRID_COLUMNS];
  logic active_half;                  // group 2

  // TAKE
  logic take_stage_valid;             // group 2
  logic [COLUMN_BITS-1:0] take_stage_column;

  assign take_valid = column_final;
  assign take_column = column_final_index;

  always_ff @(posedge clk_group[2] or negedge rst_n) begin
    if (!rst_n) begin
      take_stage_valid <= 1'b0;
      take_stage_column <= '0;
    end else begin
      take_stage_valid <= column_final & ~clear;
      take_stage_column <= column_final_index;
    end
  end

  // X AND PREVIOUS V
  logic [15:0] density_product;
  logic [RESIDUAL_PRODUCT_BITS-1:0] residual_product;
  logic [RESIDUAL_PRODUCT_BITS-4:0] x_sum;
  logic [11:0] x_next;
  logic x_stage_valid;                // group 2
  logic [COLUMN_BITS-1:0] x_stage_column;
  logic [11:0] x_value;
  logic [11:0] v_previous;
  logic x_stage_clock;

  assign density_product = taken_density_mean * density_gain_work;
  assign residual_product = taken_residual_mean * residual_gain_work;
  assign x_sum = (RESIDUAL_PRODUCT_BITS-3)'(density_product[15:4]) + residual_product[RESIDUAL_PRODUCT_BITS-1:4];
  assign x_next = (x_sum > 4095) ? 12'd4095 : x_sum[11:0];

  always_ff @(posedge clk_group[2] or negedge rst_n) begin
    if (!rst_n) begin
      x_stage_valid <= 1'b0;
      x_stage_column <= '0;
    end else begin
      x_stage_valid <= take_stage_valid & ~clear;
      x_stage_column <= take_stage_column;
    end
  end

  pec_clock_gate u_x_stage_gate (
    .clk         (clk_group[2]),
    .enable      (take_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (x_stage_clock)
  );

  always_ff @(posedge x_stage_clock or negedge rst_n) begin
    if (!rst_n) begin
      x_value <= '0;
      v_previous <= '0;
    end else begin
      x_value <= x_next;
      v_previous <= frame_first_work ? 12'd0 : v_state[take_stage_column];
    end
  end

  // RECURSION DOWN THE STRIPES
  // v stays in 0..4095: the step is a fraction below one of the distance to x.
  logic signed [12:0] v_difference;
  logic signed [21:0] v_product;
  logic signed [13:0] v_sum;
  logic [11:0] v_next;
  logic v_stage_valid;                // group 3
  logic [COLUMN_BITS-1:0] v_stage_column;
  logic [11:0] v_value;
  logic v_stage_clock;

  assign v_difference = $signed({1'b0, x_value}) - $signed({1'b0, v_previous});
  assign v_product = v_difference * $signed({1'b0, alpha_work});
  assign v_sum = $signed({2'b00, v_previous}) + v_product[21:8];
  assign v_next = v_sum[11:0];

  always_ff @(posedge clk_group[3] or negedge rst_n) begin
    if (!rst_n) begin
      v_stage_valid <= 1'b0;
      v_stage_column <= '0;
    end else begin
      v_stage_valid <= x_stage_valid & ~clear;
      v_stage_column <= x_stage_column;
    end
  end

  pec_clock_gate u_v_stage_gate (
    .clk         (clk_group[3]),
    .enable      (x_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (v_stage_clock)
  );

  always_ff @(posedge v_stage_clock or negedge rst_n) begin
    if (!rst_n) begin
      v_value <= '0;
    end else begin
      v_value <= v_next;
    end
  end

  // U
  logic [19:0] u_product;
  logic [11:0] u_next;
  logic u_stage_valid;                // group 3
  logic u_stage_first;
  logic [COLUMN_BITS-1:0] u_stage_column;
  logic [11:0] u_stage_u;
  logic [11:0] u_stage_v;
  logic u_stage_clock;
  logic backward_start;

  assign u_product = v_value * beta_work;
  assign u_next = v_value - u_product[19:8];
  assign backward_start = v_stage_valid & (v_stage_column == COLUMN_BITS'(LAST_COLUMN));

  always_ff @(posedge clk_group[3] or negedge rst_n) begin
    if (!rst_n) begin
      u_stage_valid <= 1'b0;
      u_stage_first <= 1'b0;
      u_stage_column <= '0;
    end else begin
      u_stage_valid <= v_stage_valid & ~clear;
      u_stage_first <= (v_stage_column == '0);
      u_stage_column <= v_stage_column;
    end
  end

  pec_clock_gate u_u_stage_gate (
    .clk         (clk_group[3]),
    .enable      (v_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (u_stage_clock)
  );

  always_ff @(posedge u_stage_clock or negedge rst_n) begin
    if (!rst_n) begin
      u_stage_u <= '0;
      u_stage_v <= '0;
    end else begin
      u_stage_u <= u_next;
      u_stage_v <= v_value;
    end
  end

  // FORWARD PASS
  // One step a column, closed in one clock. A saturation to 12 bits would
  // never act in either pass: u = v - (v * beta >> 8) grows with v, so
  // u[c] + (p * beta >> 8) <= u(4095) + (4095 * beta >> 8) = 4095 for any
  // p <= 4095, and the 12-bit sum is exact.
  logic [11:0] forward_operand;
  logic [19:0] forward_product;
  logic [11:0] forward_next;
  logic [11:0] forward_value;         // group 0
  logic forward_clock;

  assign forward_operand = u_stage_first ? 12'd0 : forward_value;
  assign forward_product = forward_operand * beta_work;
  assign forward_next = u_stage_u + forward_product[19:8];

  pec_clock_gate u_forward_gate (
    .clk         (clk_group[0]),
    .enable      (u_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (forward_clock)
  );

  always_ff @(posedge forward_clock or negedge rst_n) begin
    if (!rst_n) begin
      forward_value <= '0;
    end else begin
      forward_value <= forward_next;
    end
  end

  // STATE WRITE
  // The column state is written one clock after the forward step from its
  // own registers, so that the forward loop register drives only its multiplier.
  logic write_stage_valid;            // group 0
  logic [COLUMN_BITS-1:0] write_stage_column;
  logic [11:0] write_stage_u;
  logic [11:0] write_stage_v;
  logic [11:0] write_stage_f;
  logic write_stage_clock;

  always_ff @(posedge clk_group[0] or negedge rst_n) begin
    if (!rst_n) begin
      write_stage_valid <= 1'b0;
      write_stage_column <= '0;
    end else begin
      write_stage_valid <= u_stage_valid & ~clear;
      write_stage_column <= u_stage_column;
    end
  end

  pec_clock_gate u_write_stage_gate (
    .clk         (clk_group[0]),
    .enable      (u_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (write_stage_clock)
  );

  always_ff @(posedge write_stage_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_stage_u <= '0;
      write_stage_v <= '0;
      write_stage_f <= '0;
    end else begin
      write_stage_u <= u_stage_u;
      write_stage_v <= u_stage_v;
      write_stage_f <= forward_next;
    end
  end

  // BACKWARD FETCH
  // Fetch runs one clock ahead of the backward step, from column C-2 down to 0.
  logic fetch_step;
  logic [COLUMN_BITS-1:0] fetch_next_column;
  logic fetch_valid;                  // group 1
  logic [COLUMN_BITS-1:0] fetch_column;
  logic [11:0] fetch_u;
  logic [11:0] fetch_difference;
  logic fetch_clock;

  assign fetch_step = backward_start | (fetch_valid & (fetch_column != '0));
  assign fetch_next_column = backward_start ? COLUMN_BITS'(LAST_COLUMN - 1) : fetch_column - 1'b1;

  always_ff @(posedge clk_group[1] or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_column <= '0;
    end else if (clear) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch_step;
      if (fetch_step) begin
        fetch_column <= fetch_next_column;
      end
    end
  end

  pec_clock_gate u_fetch_gate (
    .clk         (clk_group[1]),
    .enable      (fetch_step),
    .test_enable (scan_en),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock or negedge rst_n) begin
    if (!rst_n) begin
      fetch_u <= '0;
      fetch_difference <= '0;
    end else begin
      fetch_u <= u_state[fetch_next_column];
      fetch_difference <= f_state[fetch_next_column] - u_state[fetch_next_column];
    end
  end

  // BACKWARD PASS
  // One step a clock, closed in one clock, exact in 12 bits as the forward pass
  logic [19:0] backward_product;
  logic [11:0] backward_next;
  logic [11:0] backward_value;        // group 1
  logic backward_clock;

  assign backward_product = backward_value * beta_work;
  assign backward_next = fetch_u + backward_product[19:8];

  pec_clock_gate u_backward_gate (
    .clk         (clk_group[1]),
    .enable      (backward_start | fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (backward_clock)
  );

  // b[C-1] is u[C-1], loaded as the last column's u is formed
  always_ff @(posedge backward_clock or negedge rst_n) begin
    if (!rst_n) begin
      backward_value <= '0;
    end else if (backward_start) begin
      backward_value <= u_next;
    end else begin
      backward_value <= backward_next;
    end
  end

  // COMBINE
  logic combine_valid;                // group 2
  logic [COLUMN_BITS-1:0] combine_column;
  logic [11:0] combine_difference;
  logic [12:0] combine_sum;
  logic [11:0] combine_value;
  logic combine_clock;

  always_ff @(posedge clk_group[2] or negedge rst_n) begin
    if (!rst_n) begin
      combine_valid <= 1'b0;
    end else begin
      combine_valid <= fetch_valid & ~clear;
    end
  end

  pec_clock_gate u_combine_gate (
    .clk         (clk_group[2]),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (combine_clock)
  );

  always_ff @(posedge combine_clock or negedge rst_n) begin
    if (!rst_n) begin
      combine_column <= '0;
      combine_difference <= '0;
    end else begin
      combine_column <= fetch_column;
      combine_difference <= fetch_difference;
    end
  end

  // grid[c] = f[c] + b[c] - u[c], with f[c] - u[c] taken at the fetch
  assign combine_sum = backward_value + combine_difference;
  assign combine_value = combine_sum[12] ? 12'd4095 : combine_sum[11:0];

  // SWAP AND OPEN
  logic swap;
  logic open_set;

  assign swap = combine_valid & (combine_column == '0);
  assign open_set = fetch_valid & (fetch_column == COLUMN_BITS'(ISSUE_TO_SELECT - 1));

  always_ff @(posedge clk_group[2] or negedge rst_n) begin
    if (!rst_n) begin
      active_half <= 1'b0;
    end else if (swap & ~clear) begin
      active_half <= ~active_half;
    end
  end

  // A beat 0 issued after open_set reaches the select one edge after the swap
  always_ff @(posedge clk_group[2] or negedge rst_n) begin
    if (!rst_n) begin
      grid_open <= 1'b1;
    end else if (clear) begin
      grid_open <= 1'b1;
    end else if (stripe_start) begin
      grid_open <= 1'b0;
    end else if (open_set) begin
      grid_open <= 1'b1;
    end
  end

  // COLUMN REGISTERS
  // Column c is on group c mod 4. The last column's grid value is f[C-1]
  // itself, written with its state, since b[C-1] = u[C-1].
  for (genvar c = 0; c < GRID_COLUMNS; c++) begin : g_column
    logic state_write;
    logic grid_write;
    logic [11:0] grid_data;
    logic state_clock;
    logic half0_clock;
    logic half1_clock;
    logic [11:0] v_column;
    logic [11:0] u_column;
    logic [11:0] f_column;
    logic [11:0] half0_column;
    logic [11:0] half1_column;

    assign state_write = write_stage_valid & (write_stage_column == COLUMN_BITS'(c));

    if (c == LAST_COLUMN) begin : g_last
      assign grid_write = state_write;
      assign grid_data = write_stage_f;
    end else begin : g_inner
      assign grid_write = combine_valid & (combine_column == COLUMN_BITS'(c));
      assign grid_data = combine_value;
    end

    pec_clock_gate u_state_gate (
      .clk         (clk_group[c % 4]),
      .enable      (state_write),
      .test_enable (scan_en),
      .gated_clk   (state_clock)
    );

    always_ff @(posedge state_clock or negedge rst_n) begin
      if (!rst_n) begin
        v_column <= '0;
        u_column <= '0;
        f_column <= '0;
      end else begin
        v_column <= write_stage_v;
        u_column <= write_stage_u;
        f_column <= write_stage_f;
      end
    end

    pec_clock_gate u_half0_gate (
      .clk         (clk_group[c % 4]),
      .enable      (grid_write & active_half),
      .test_enable (scan_en),
      .gated_clk   (half0_clock)
    );

    always_ff @(posedge half0_clock or negedge rst_n) begin
      if (!rst_n) begin
        half0_column <= '0;
      end else begin
        half0_column <= grid_data;
      end
    end

    pec_clock_gate u_half1_gate (
      .clk         (clk_group[c % 4]),
      .enable      (grid_write & ~active_half),
      .test_enable (scan_en),
      .gated_clk   (half1_clock)
    );

    always_ff @(posedge half1_clock or negedge rst_n) begin
      if (!rst_n) begin
        half1_column <= '0;
      end else begin
        half1_column <= grid_data;
      end
    end

    assign v_state[c] = v_column;
    assign u_state[c] = u_column;
    assign f_state[c] = f_column;
    assign grid_active[c] = active_half ? half1_column : half0_column;
  end

  // GRID SELECT
  // Pixel 0 of beat i lies between cell centres (i - W/8) / (W/4) and the
  // next one, and the four pixels of a beat share that interval.
  logic signed [8:0] select_offset;
  logic select_before_first;
  logic select_after_last;
  logic [COLUMN_BITS-1:0] select_interval;
  logic [COLUMN_BITS-1:0] low_index;
  logic [COLUMN_BITS-1:0] high_index;
  logic [5:0] weight_next;
  logic select_clock;

  assign select_offset = $signed({1'b0, select_beat}) - HALF_CELL_BEATS;
  assign select_before_first = select_offset[8];
  assign select_interval = select_offset[CELL_BEAT_BITS +: COLUMN_BITS];
  assign select_after_last = (select_interval == COLUMN_BITS'(LAST_COLUMN));

  always_comb begin
    if (select_before_first) begin
      low_index = '0;
      high_index = '0;
      weight_next = '0;
    end else if (select_after_last) begin
      low_index = COLUMN_BITS'(LAST_COLUMN);
      high_index = COLUMN_BITS'(LAST_COLUMN);
      weight_next = '0;
    end else begin
      low_index = select_interval;
      high_index = select_interval + 1'b1;
      weight_next = 6'({select_offset[CELL_BEAT_BITS-1:0], 2'b00});
    end
  end

  pec_clock_gate u_select_gate (
    .clk         (clk_group[3]),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock or negedge rst_n) begin
    if (!rst_n) begin
      grid_low <= '0;
      grid_high <= '0;
      grid_weight <= '0;
    end else begin
      grid_low <= grid_active[low_index];
      grid_high <= grid_active[high_index];
      grid_weight <= weight_next;
    end
  end

endmodule
