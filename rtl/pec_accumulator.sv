// Pattern density and dose residual of every grid column, with read and clear.
module pec_accumulator #(
  parameter int GRID_COLUMNS = 32,
  localparam int COLUMN_BITS = $clog2(GRID_COLUMNS),
  localparam int CELL_WIDTH = 1024 / GRID_COLUMNS,
  localparam int DENSITY_BITS = $clog2(32 * CELL_WIDTH * 255 + 1),
  localparam int MEAN_SHIFT = $clog2(32 * CELL_WIDTH)
) (
  input  logic [3:0] clk_group,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clear,
  input  logic density_valid,
  input  logic [COLUMN_BITS-1:0] density_column,
  input  logic [31:0] density_coverage,
  input  logic residual_beat,
  input  logic residual_add,
  input  logic residual_last,
  input  logic [COLUMN_BITS-1:0] residual_column,
  input  logic [63:0] residual_excess,
  output logic column_final,
  output logic [COLUMN_BITS-1:0] column_final_index,
  input  logic take_valid,
  input  logic [COLUMN_BITS-1:0] take_column,
  output logic [7:0] taken_density_mean,
  output logic [23-MEAN_SHIFT:0] taken_residual_mean
);

  // PARAMETER CHECK
  if (GRID_COLUMNS != 16 && GRID_COLUMNS != 32 && GRID_COLUMNS != 64) begin : g_columns_check
    pec_grid_columns_must_be_16_32_or_64 u_check ();
  end

  logic [DENSITY_BITS-1:0] density_state [GRID_COLUMNS];
  logic [23:0] residual_state [GRID_COLUMNS];

  // DENSITY ADDER
  // A column is taken after its last residual and before the next stripe's
  // first beat, so a take never meets an add to the same column.
  logic density_write;
  logic [9:0] coverage_sum;
  logic [DENSITY_BITS-1:0] density_sum;

  assign density_write = density_valid & ~clear;
  assign coverage_sum = 10'(density_coverage[7:0]) + 10'(density_coverage[15:8]) + 10'(density_coverage[23:16]) + 10'(density_coverage[31:24]);
  assign density_sum = density_state[density_column] + DENSITY_BITS'(coverage_sum);

  // RESIDUAL ADDER
  // The sum goes to one pending register and reaches its column one edge
  // later, so the adder does not drive every column. The next slot of the
  // same column takes its operand from the pending register.
  logic residual_write;
  logic [17:0] excess_sum;
  logic residual_forward;
  logic [23:0] residual_operand;
  logic [24:0] residual_total;
  logic residual_pending;             // group 1
  logic [COLUMN_BITS-1:0] residual_pending_column;
  logic [23:0] residual_pending_value;
  logic final_pending;
  logic residual_pending_clock;

  assign residual_write = residual_beat & residual_add & ~clear;
  assign excess_sum = 18'(residual_excess[15:0]) + 18'(residual_excess[31:16]) + 18'(residual_excess[47:32]) + 18'(residual_excess[63:48]);
  assign residual_forward = residual_pending & (residual_pending_column == residual_column);
  assign residual_operand = residual_forward ? residual_pending_value : residual_state[residual_column];
  assign residual_total = 25'(residual_operand) + 25'(excess_sum);

  always_ff @(posedge clk_group[1] or negedge rst_n) begin
    if (!rst_n) begin
      residual_pending <= 1'b0;
      residual_pending_column <= '0;
      final_pending <= 1'b0;
    end else begin
      residual_pending <= residual_write;
      residual_pending_column <= residual_column;
      final_pending <= residual_beat & residual_last & ~clear;
    end
  end

  pec_clock_gate u_residual_pending_gate (
    .clk         (clk_group[1]),
    .enable      (residual_write),
    .test_enable (scan_en),
    .gated_clk   (residual_pending_clock)
  );

  always_ff @(posedge residual_pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      residual_pending_value <= '0;
    end else begin
      residual_pending_value <= residual_total[24] ? 24'hFFFFFF : residual_total[23:0];
    end
  end

  // COLUMN FINAL
  // group 1; raised as the column register takes the last residual slot of row 31
  always_ff @(posedge clk_group[1] or negedge rst_n) begin
    if (!rst_n) begin
      column_final <= 1'b0;
      column_final_index <= '0;
    end else begin
      column_final <= final_pending & ~clear;
      column_final_index <= residual_pending_column;
    end
  end

  // TAKE
  // group 2; only the column means are kept, as the grid builder reads nothing else
  logic taken_clock;

  pec_clock_gate u_taken_gate (
    .clk         (clk_group[2]),
    .enable      (take_valid),
    .test_enable (scan_en),
    .gated_clk   (taken_clock)
  );

  always_ff @(posedge taken_clock or negedge rst_n) begin
    if (!rst_n) begin
      taken_density_mean <= '0;
      taken_residual_mean <= '0;
    end else begin
      taken_density_mean <= density_state[take_column][DENSITY_BITS-1:MEAN_SHIFT];
      taken_residual_mean <= residual_state[take_column][23:MEAN_SHIFT];
    end
  end

  // COLUMN REGISTERS
  // Column c is on group c mod 4, density and residual each behind a gate.
  for (genvar c = 0; c < GRID_COLUMNS; c++) begin : g_column
    logic density_hit;
    logic residual_hit;
    logic take_hit;
    logic density_clock;
    logic residual_clock;
    logic [DENSITY_BITS-1:0] density_column_value;
    logic [23:0] residual_column_value;

    assign density_hit = density_write & (density_column == COLUMN_BITS'(c));
    assign residual_hit = residual_pending & ~clear & (residual_pending_column == COLUMN_BITS'(c));
    assign take_hit = take_valid & (take_column == COLUMN_BITS'(c));

    pec_clock_gate u_density_gate (
      .clk         (clk_group[c % 4]),
      .enable      (density_hit | take_hit | clear),
      .test_enable (scan_en),
      .gated_clk   (density_clock)
    );

    always_ff @(posedge density_clock or negedge rst_n) begin
      if (!rst_n) begin
        density_column_value <= '0;
      end else if (density_hit) begin
        density_column_value <= density_sum;
      end else begin
        density_column_value <= '0;
      end
    end

    pec_clock_gate u_residual_gate (
      .clk         (clk_group[c % 4]),
      .enable      (residual_hit | take_hit | clear),
      .test_enable (scan_en),
      .gated_clk   (residual_clock)
    );

    always_ff @(posedge residual_clock or negedge rst_n) begin
      if (!rst_n) begin
        residual_column_value <= '0;
      end else if (residual_hit) begin
        residual_column_value <= residual_pending_value;
      end else begin
        residual_column_value <= '0;
      end
    end

    assign density_state[c] = density_column_value;
    assign residual_state[c] = residual_column_value;
  end

endmodule
