// Output stream: output buffer, read response merge, skid and output registers, credit return.
module pec_axis_out #(
  parameter int DEPTH = 32,
  localparam int POINTER_BITS = $clog2(DEPTH)
) (
  input  logic [3:0] clk_group,
  input  logic rst_n,
  input  logic scan_en,
  input  logic dose_valid,
  input  logic [47:0] dose,
  input  logic dose_first,
  input  logic dose_last,
  input  logic response_valid,
  input  logic [11:0] response_address,
  input  logic [15:0] response_data,
  output logic credit_return,
  output logic [47:0] m_axis_tdata,
  output logic [1:0] m_axis_tuser,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready
);

  localparam int BEAT_BITS = 51;

  // PARAMETER CHECKS
  if (DEPTH != 2 ** POINTER_BITS || DEPTH < 4) begin : g_depth_check
    pec_output_depth_must_be_a_power_of_two u_check ();
  end

  // MERGE
  logic push;
  logic [BEAT_BITS-1:0] push_beat;

  assign push = dose_valid | response_valid;
  assign push_beat = response_valid ? {1'b0, 2'b01, 20'b0, response_address, response_data}
                                    : {dose_last, dose_first, 1'b0, dose};

  // BUFFER
  // Entry e on group e mod 4. The credits keep the buffer from overflowing,
  // so a push never waits.
  logic [POINTER_BITS:0] write_pointer;   // group 2
  logic [POINTER_BITS:0] read_pointer;
  logic [BEAT_BITS-1:0] entry [DEPTH];
  logic buffer_empty;
  logic pop;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clock;
    logic [BEAT_BITS-1:0] entry_beat;

    pec_clock_gate u_entry_gate (
      .clk         (clk_group[e % 4]),
      .enable      (push & (write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_beat <= '0;
      end else begin
        entry_beat <= push_beat;
      end
    end

    assign entry[e] = entry_beat;
  end

  assign buffer_empty = (write_pointer == read_pointer);

  // SKID AND OUTPUT REGISTERS
  // m_axis_tready is used unregistered: it enables both registers in the cycle
  // it is given, so a single-cycle drop neither loses nor repeats a beat.
  logic advance;
  logic skid_load;
  logic skid_valid;                   // group 2
  logic output_valid;
  logic [BEAT_BITS-1:0] output_beat;
  logic [BEAT_BITS-1:0] head_beat;

  assign head_beat = entry[read_pointer[POINTER_BITS-1:0]];

  assign advance = ~output_valid | m_axis_tready;
  assign skid_load = ~skid_valid | advance;
  assign pop = ~buffer_empty & skid_load;

  always_ff @(posedge clk_group[2] or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      skid_valid <= 1'b0;
      output_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (skid_load) begin
        skid_valid <= ~buffer_empty;
      end
      if (advance) begin
        output_valid <= skid_valid;
      end
      credit_return <= pop;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_output_group
    logic skid_clock;
    logic output_clock;

    pec_clock_gate u_skid_gate (
      .clk         (clk_group[g]),
      .enable      (pop),
      .test_enable (scan_en),
      .gated_clk   (skid_clock)
    );

    pec_clock_gate u_output_gate (
      .clk         (clk_group[g]),
      .enable      (advance & skid_valid),
      .test_enable (scan_en),
      .gated_clk   (output_clock)
    );

    for (genvar b = g; b < BEAT_BITS; b += 4) begin : g_bit
      logic skid_bit;
      logic output_bit;

      always_ff @(posedge skid_clock or negedge rst_n) begin
        if (!rst_n) begin
          skid_bit <= 1'b0;
        end else begin
          skid_bit <= head_beat[b];
        end
      end

      always_ff @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
          output_bit <= 1'b0;
        end else begin
          output_bit <= skid_bit;
        end
      end

      assign output_beat[b] = output_bit;
    end
  end

  assign m_axis_tdata = output_beat[47:0];
  assign m_axis_tuser = output_beat[49:48];
  assign m_axis_tlast = output_beat[50];
  assign m_axis_tvalid = output_valid;

endmodule
