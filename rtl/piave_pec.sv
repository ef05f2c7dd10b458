// Piave-PEC proximity-effect dose modulator.
module piave_pec #(
  parameter int GRID_COLUMNS = 16,
  localparam int COLUMN_BITS = $clog2(GRID_COLUMNS),
  localparam int CELL_WIDTH = 1024 / GRID_COLUMNS,
  localparam int MEAN_SHIFT = $clog2(32 * CELL_WIDTH)
) (
  input  logic clk_pix,
  input  logic rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic [1:0] s_axis_tuser,
  input  logic s_axis_tlast,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  output logic [47:0] m_axis_tdata,
  output logic [1:0] m_axis_tuser,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  input  logic mbist_en,
  output logic mbist_done,
  output logic mbist_fail,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  output logic scan_phase
);

  // The grid select register loads six edges after the issue register.
  localparam int ISSUE_TO_SELECT = 6;
  localparam int OUTPUT_DEPTH = 16;

  // PARAMETER CHECKS
  if (GRID_COLUMNS != 16 && GRID_COLUMNS != 32 && GRID_COLUMNS != 64) begin : g_columns_check
    pec_grid_columns_must_be_16_32_or_64 u_check ();
  end

  // CLOCKS AND RESET
  logic clk_root;
  logic [3:0] clk_group;
  logic rst_core_n;

  pec_reset_sync u_reset_sync (
    .clk        (clk_root),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_core_n (rst_core_n)
  );

  pec_clock_ctrl u_clock_ctrl (
    .clk_pix    (clk_pix),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .rst_n      (rst_core_n),
    .clk_root   (clk_root),
    .clk_group  (clk_group),
    .scan_phase (scan_phase)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // INPUT STREAM
  logic tready;
  logic grid_open;
  logic bist_hold;
  logic bist_clear;
  logic credit_return;
  logic status_clear;
  logic input_idle;
  logic p0_config;
  logic p0_pixel;
  logic p0_emit;
  logic p0_residual_add;
  logic p0_stripe_start;
  logic p0_frame_first;
  logic p0_dose_first;
  logic p0_dose_last;
  logic p0_column_last;
  logic [12:0] p0_position;
  logic [COLUMN_BITS-1:0] p0_column;
  logic [31:0] p0_data;
  logic stripe_valid;
  logic waiting;
  logic sync_error;

  pec_axis_in #(
    .GRID_COLUMNS (GRID_COLUMNS),
    .CREDITS      (OUTPUT_DEPTH)
  ) u_axis_in (
    .clk_group       (clk_group),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (tready),
    .grid_open       (grid_open),
    .bist_hold       (bist_hold),
    .bist_clear      (bist_clear),
    .credit_return   (credit_return),
    .status_clear    (status_clear),
    .input_idle      (input_idle),
    .p0_config       (p0_config),
    .p0_pixel        (p0_pixel),
    .p0_emit         (p0_emit),
    .p0_residual_add (p0_residual_add),
    .p0_stripe_start (p0_stripe_start),
    .p0_frame_first  (p0_frame_first),
    .p0_dose_first   (p0_dose_first),
    .p0_dose_last    (p0_dose_last),
    .p0_column_last  (p0_column_last),
    .p0_position     (p0_position),
    .p0_column       (p0_column),
    .p0_data         (p0_data),
    .stripe_valid    (stripe_valid),
    .waiting         (waiting),
    .sync_error      (sync_error)
  );

  // CONFIGURATION AND SLOT PIPELINE
  logic [11:0] bist_fail_flags;
  logic [107:0] bist_fail_addresses;
  logic [7:0] alpha;
  logic [7:0] beta;
  logic [7:0] density_gain;
  logic [7:0] residual_gain;
  logic select_valid;
  logic [7:0] select_beat;
  logic pixel_valid;
  logic [3:0] table_access;
  logic table_write;
  logic [7:0] table_entry;
  logic [15:0] table_data;
  logic [63:0] table_read_data;
  logic [3:0] dose_shift;
  logic residual_beat;
  logic residual_add;
  logic residual_last;
  logic [COLUMN_BITS-1:0] residual_column;
  logic dose_valid;
  logic dose_first;
  logic dose_last;
  logic response_valid;
  logic [11:0] response_address;
  logic [15:0] response_data;
  logic pipeline_idle;

  pec_config #(
    .GRID_COLUMNS (GRID_COLUMNS)
  ) u_config (
    .clk_group           (clk_group),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .p0_config           (p0_config),
    .p0_pixel            (p0_pixel),
    .p0_emit             (p0_emit),
    .p0_residual_add     (p0_residual_add),
    .p0_dose_first       (p0_dose_first),
    .p0_dose_last        (p0_dose_last),
    .p0_column_last      (p0_column_last),
    .p0_beat             (p0_position[7:0]),
    .p0_data             (p0_data),
    .input_idle          (input_idle),
    .stripe_valid        (stripe_valid),
    .waiting             (waiting),
    .sync_error          (sync_error),
    .status_clear        (status_clear),
    .bist_fail_flags     (bist_fail_flags),
    .bist_fail_addresses (bist_fail_addresses),
    .alpha               (alpha),
    .beta                (beta),
    .density_gain        (density_gain),
    .residual_gain       (residual_gain),
    .select_valid        (select_valid),
    .select_beat         (select_beat),
    .pixel_valid         (pixel_valid),
    .table_access        (table_access),
    .table_write         (table_write),
    .table_entry         (table_entry),
    .table_data          (table_data),
    .table_read_data     (table_read_data),
    .dose_shift          (dose_shift),
    .residual_beat       (residual_beat),
    .residual_add        (residual_add),
    .residual_last       (residual_last),
    .residual_column     (residual_column),
    .dose_valid          (dose_valid),
    .dose_first          (dose_first),
    .dose_last           (dose_last),
    .response_valid      (response_valid),
    .response_address    (response_address),
    .response_data       (response_data),
    .pipeline_idle       (pipeline_idle)
  );

  // STRIPE BUFFER
  logic [31:0] coverage;
  logic bist_select;
  logic bist_clock_enable;
  logic large_men;
  logic large_wen;
  logic large_ren;
  logic [8:0] large_address;
  logic large_data;
  logic small_men;
  logic small_wen;
  logic small_ren;
  logic [7:0] small_address;
  logic small_data;
  logic [511:0] large_read_data;

  pec_stripe_buffer u_stripe_buffer (
    .clk_group         (clk_group),
    .rst_n             (rst_core_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .p0_pixel          (p0_pixel),
    .p0_emit           (p0_emit),
    .p0_position       (p0_position),
    .p0_data           (p0_data),
    .coverage          (coverage),
    .bist_select       (bist_select),
    .bist_clock_enable (bist_clock_enable),
    .bist_men          (large_men),
    .bist_wen          (large_wen),
    .bist_ren          (large_ren),
    .bist_address      (large_address),
    .bist_data         (large_data),
    .bist_read_data    (large_read_data)
  );

  // ACCUMULATORS
  logic column_final;
  logic [COLUMN_BITS-1:0] column_final_index;
  logic take_valid;
  logic [COLUMN_BITS-1:0] take_column;
  logic [7:0] taken_density_mean;
  logic [23-MEAN_SHIFT:0] taken_residual_mean;
  logic [63:0] residual_excess;

  pec_accumulator #(
    .GRID_COLUMNS (GRID_COLUMNS)
  ) u_accumulator (
    .clk_group          (clk_group),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .clear              (bist_clear),
    .density_valid      (p0_pixel),
    .density_column     (p0_column),
    .density_coverage   (p0_data),
    .residual_beat      (residual_beat),
    .residual_add       (residual_add),
    .residual_last      (residual_last),
    .residual_column    (residual_column),
    .residual_excess    (residual_excess),
    .column_final       (column_final),
    .column_final_index (column_final_index),
    .take_valid         (take_valid),
    .take_column        (take_column),
    .taken_density_mean  (taken_density_mean),
    .taken_residual_mean (taken_residual_mean)
  );

  // GRID BUILDER
  logic [11:0] grid_low;
  logic [11:0] grid_high;
  logic [5:0] grid_weight;

  pec_grid_builder #(
    .GRID_COLUMNS    (GRID_COLUMNS),
    .ISSUE_TO_SELECT (ISSUE_TO_SELECT)
  ) u_grid_builder (
    .clk_group          (clk_group),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .clear              (bist_clear),
    .stripe_start       (p0_stripe_start),
    .stripe_frame_first (p0_frame_first),
    .alpha              (alpha),
    .beta               (beta),
    .density_gain       (density_gain),
    .residual_gain      (residual_gain),
    .column_final       (column_final),
    .column_final_index (column_final_index),
    .take_valid         (take_valid),
    .take_column        (take_column),
    .taken_density_mean  (taken_density_mean),
    .taken_residual_mean (taken_residual_mean),
    .grid_open          (grid_open),
    .select_valid       (select_valid),
    .select_beat        (select_beat),
    .grid_low           (grid_low),
    .grid_high          (grid_high),
    .grid_weight        (grid_weight)
  );

  // DOSE LANES
  logic [47:0] dose;
  logic [63:0] small_read_data;

  pec_dose_lane #(
    .LANE         (0),
    .GRID_COLUMNS (GRID_COLUMNS)
  ) u_lane0 (
    .clk_group         (clk_group),
    .rst_n             (rst_core_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .pixel_valid       (pixel_valid),
    .coverage          (coverage[7:0]),
    .grid_low          (grid_low),
    .grid_high         (grid_high),
    .grid_weight       (grid_weight),
    .table_access      (table_access[0]),
    .table_write       (table_write),
    .table_entry       (table_entry),
    .table_data        (table_data),
    .dose_shift        (dose_shift),
    .dose              (dose[11:0]),
    .excess            (residual_excess[15:0]),
    .table_read_data   (small_read_data[15:0]),
    .bist_select       (bist_select),
    .bist_clock_enable (bist_clock_enable),
    .bist_men          (small_men),
    .bist_wen          (small_wen),
    .bist_ren          (small_ren),
    .bist_address      (small_address),
    .bist_data         (small_data)
  );

  pec_dose_lane #(
    .LANE         (1),
    .GRID_COLUMNS (GRID_COLUMNS)
  ) u_lane1 (
    .clk_group         (clk_group),
    .rst_n             (rst_core_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .pixel_valid       (pixel_valid),
    .coverage          (coverage[15:8]),
    .grid_low          (grid_low),
    .grid_high         (grid_high),
    .grid_weight       (grid_weight),
    .table_access      (table_access[1]),
    .table_write       (table_write),
    .table_entry       (table_entry),
    .table_data        (table_data),
    .dose_shift        (dose_shift),
    .dose              (dose[23:12]),
    .excess            (residual_excess[31:16]),
    .table_read_data   (small_read_data[31:16]),
    .bist_select       (bist_select),
    .bist_clock_enable (bist_clock_enable),
    .bist_men          (small_men),
    .bist_wen          (small_wen),
    .bist_ren          (small_ren),
    .bist_address      (small_address),
    .bist_data         (small_data)
  );

  pec_dose_lane #(
    .LANE         (2),
    .GRID_COLUMNS (GRID_COLUMNS)
  ) u_lane2 (
    .clk_group         (clk_group),
    .rst_n             (rst_core_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .pixel_valid       (pixel_valid),
    .coverage          (coverage[23:16]),
    .grid_low          (grid_low),
    .grid_high         (grid_high),
    .grid_weight       (grid_weight),
    .table_access      (table_access[2]),
    .table_write       (table_write),
    .table_entry       (table_entry),
    .table_data        (table_data),
    .dose_shift        (dose_shift),
    .dose              (dose[35:24]),
    .excess            (residual_excess[47:32]),
    .table_read_data   (small_read_data[47:32]),
    .bist_select       (bist_select),
    .bist_clock_enable (bist_clock_enable),
    .bist_men          (small_men),
    .bist_wen          (small_wen),
    .bist_ren          (small_ren),
    .bist_address      (small_address),
    .bist_data         (small_data)
  );

  pec_dose_lane #(
    .LANE         (3),
    .GRID_COLUMNS (GRID_COLUMNS)
  ) u_lane3 (
    .clk_group         (clk_group),
    .rst_n             (rst_core_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .pixel_valid       (pixel_valid),
    .coverage          (coverage[31:24]),
    .grid_low          (grid_low),
    .grid_high         (grid_high),
    .grid_weight       (grid_weight),
    .table_access      (table_access[3]),
    .table_write       (table_write),
    .table_entry       (table_entry),
    .table_data        (table_data),
    .dose_shift        (dose_shift),
    .dose              (dose[47:36]),
    .excess            (residual_excess[63:48]),
    .table_read_data   (small_read_data[63:48]),
    .bist_select       (bist_select),
    .bist_clock_enable (bist_clock_enable),
    .bist_men          (small_men),
    .bist_wen          (small_wen),
    .bist_ren          (small_ren),
    .bist_address      (small_address),
    .bist_data         (small_data)
  );

  assign table_read_data = small_read_data;

  // OUTPUT STREAM
  logic output_valid;

  pec_axis_out #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_axis_out (
    .clk_group        (clk_group),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .dose_valid       (dose_valid),
    .dose             (dose),
    .dose_first       (dose_first),
    .dose_last        (dose_last),
    .response_valid   (response_valid),
    .response_address (response_address),
    .response_data    (response_data),
    .credit_return    (credit_return),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (output_valid),
    .m_axis_tready    (m_axis_tready)
  );

  // MEMORY BIST
  logic bist_done;
  logic bist_fail;

  pec_mbist u_mbist (
    .clk_group         (clk_group),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .mbist_en          (mbist_en),
    .pipeline_idle     (pipeline_idle),
    .bist_hold         (bist_hold),
    .bist_clear        (bist_clear),
    .bist_select       (bist_select),
    .bist_clock_enable (bist_clock_enable),
    .large_men         (large_men),
    .large_wen         (large_wen),
    .large_ren         (large_ren),
    .large_address     (large_address),
    .large_data        (large_data),
    .small_men         (small_men),
    .small_wen         (small_wen),
    .small_ren         (small_ren),
    .small_address     (small_address),
    .small_data        (small_data),
    .large_read_data   (large_read_data),
    .small_read_data   (small_read_data),
    .mbist_done        (bist_done),
    .mbist_fail        (bist_fail),
    .fail_flags        (bist_fail_flags),
    .fail_addresses    (bist_fail_addresses)
  );

  // QUIET OUTPUTS IN SHIFT
  logic shift;

  assign shift = test_mode & scan_en;
  assign s_axis_tready = tready & ~shift;
  assign m_axis_tvalid = output_valid & ~shift;
  assign mbist_done = bist_done & ~shift;
  assign mbist_fail = bist_fail & ~shift;

endmodule
