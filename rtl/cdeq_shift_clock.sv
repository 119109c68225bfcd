// ============================================================================
// cdeq_shift_clock.sv : shift phases, capture pulses and clock roots
// ============================================================================

module cdeq_shift_clock
  import cdeq_pkg::*;
(
  input  logic               clk_sample,
  input  logic               clk_fabric,
  input  logic               test_clk,
  input  logic               test_mode,
  input  logic               scan_en,
  output logic [STREAMS-1:0] clk_stream,
  output logic               clk_top_sample,
  output logic               clk_top_fabric,
  output logic               scan_phase
);

  // ------------------------------------------------------------ capture wait
  // The wait counter starts at the synchronized fall of scan_en and rests
  // at WAIT_DONE, and the enable is high for its last two counts.
  localparam int                   WAIT_BITS  = $clog2(CAPTURE_WAIT + 2);
  localparam logic [WAIT_BITS-1:0] WAIT_FIRST = WAIT_BITS'(CAPTURE_WAIT - 1);
  localparam logic [WAIT_BITS-1:0] WAIT_LAST  = WAIT_BITS'(CAPTURE_WAIT);
  localparam logic [WAIT_BITS-1:0] WAIT_DONE  = WAIT_BITS'(CAPTURE_WAIT + 1);

  // ------------------------------------------------------------ shift phases
  logic [1:0]         mode_stage;
  logic               shifting;
  logic [1:0]         johnson;
  logic [STREAMS-1:0] phase_select;
  logic               phase_marker;

  always_ff @(posedge test_clk or negedge test_mode) begin
    if (!test_mode)
      mode_stage <= 2'b00;
    else
      mode_stage <= {mode_stage[0], 1'b1};
  end

  assign shifting = mode_stage[1];

  // states 0 to 3 are 00, 01, 11, 10
  always_ff @(posedge test_clk or negedge test_mode) begin
    if (!test_mode)
      johnson <= 2'b00;
    else if (!shifting)
      johnson <= 2'b00;
    else
      johnson <= {johnson[0], !johnson[1]};
  end

  assign phase_select[0] = shifting && johnson == 2'b00;
  assign phase_select[1] = shifting && johnson == 2'b01;
  assign phase_select[2] = shifting && johnson == 2'b11;
  assign phase_select[3] = shifting && johnson == 2'b10;

  always_ff @(posedge test_clk or negedge test_mode) begin
    if (!test_mode)
      phase_marker <= 1'b0;
    else
      phase_marker <= phase_select[0];
  end

  // The register is cleared only by an edge of test_mode, which a
  // simulation from an unknown start may never see, so the port is also
  // gated by the mode.
  assign scan_phase = phase_marker && test_mode;

  // ------------------------------------------------------------ sample capture generator
  logic [1:0]           sample_scan_stage;
  logic [WAIT_BITS-1:0] sample_wait;
  logic                 sample_capture;

  always_ff @(posedge clk_sample or negedge test_mode) begin
    if (!test_mode) begin
      sample_scan_stage <= 2'b00;
      sample_wait       <= WAIT_DONE;
      sample_capture    <= 1'b0;
    end else begin
      sample_scan_stage <= {sample_scan_stage[0], scan_en};
      sample_capture    <= sample_wait == WAIT_FIRST || sample_wait == WAIT_LAST;
      if (sample_scan_stage[1])
        sample_wait <= '0;
      else if (sample_wait != WAIT_DONE)
        sample_wait <= sample_wait + 1'b1;
    end
  end

  // ------------------------------------------------------------ fabric capture generator
  logic [1:0]           fabric_scan_stage;
  logic [WAIT_BITS-1:0] fabric_wait;
  logic                 fabric_capture;

  always_ff @(posedge clk_fabric or negedge test_mode) begin
    if (!test_mode) begin
      fabric_scan_stage <= 2'b00;
      fabric_wait       <= WAIT_DONE;
      fabric_capture    <= 1'b0;
    end else begin
      fabric_scan_stage <= {fabric_scan_stage[0], scan_en};
      fabric_capture    <= fabric_wait == WAIT_FIRST || fabric_wait == WAIT_LAST;
      if (fabric_scan_stage[1])
        fabric_wait <= '0;
      else if (fabric_wait != WAIT_DONE)
        fabric_wait <= fabric_wait + 1'b1;
    end
  end

  // ------------------------------------------------------------ capture pipelines
  // One pipeline for each root, placed beside its controller, so that all
  // roots of one clock pulse in the same cycles.
  logic [CAPTURE_PIPE-1:0] stream_pipe [STREAMS];
  logic [CAPTURE_PIPE-1:0] top_sample_pipe;
  logic [CAPTURE_PIPE-1:0] top_fabric_pipe;

  always_ff @(posedge clk_sample or negedge test_mode) begin
    if (!test_mode) begin
      for (int k = 0; k < STREAMS; k++)
        stream_pipe[k] <= '0;
      top_sample_pipe <= '0;
    end else begin
      for (int k = 0; k < STREAMS; k++)
        stream_pipe[k] <= {stream_pipe[k][CAPTURE_PIPE-2:0], sample_capture};
      top_sample_pipe <= {top_sample_pipe[CAPTURE_PIPE-2:0], sample_capture};
    end
  end

  always_ff @(posedge clk_fabric or negedge test_mode) begin
    if (!test_mode)
      top_fabric_pipe <= '0;
    else
      top_fabric_pipe <= {top_fabric_pipe[CAPTURE_PIPE-2:0], fabric_capture};
  end

  // ------------------------------------------------------------ clock controllers
  cdeq_clock_ctrl u_ctrl_stream0 (
    .clk_func       (clk_sample),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .shift_select   (phase_select[0]),
    .capture_enable (stream_pipe[0][CAPTURE_PIPE-1]),
    .clk_out        (clk_stream[0])
  );

  cdeq_clock_ctrl u_ctrl_stream1 (
    .clk_func       (clk_sample),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .shift_select   (phase_select[1]),
    .capture_enable (stream_pipe[1][CAPTURE_PIPE-1]),
    .clk_out        (clk_stream[1])
  );

  cdeq_clock_ctrl u_ctrl_stream2 (
    .clk_func       (clk_sample),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .shift_select   (phase_select[2]),
    .capture_enable (stream_pipe[2][CAPTURE_PIPE-1]),
    .clk_out        (clk_stream[2])
  );

  cdeq_clock_ctrl u_ctrl_stream3 (
    .clk_func       (clk_sample),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .shift_select   (phase_select[3]),
    .capture_enable (stream_pipe[3][CAPTURE_PIPE-1]),
    .clk_out        (clk_stream[3])
  );

  cdeq_clock_ctrl u_ctrl_sample (
    .clk_func       (clk_sample),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .shift_select   (phase_select[0]),
    .capture_enable (top_sample_pipe[CAPTURE_PIPE-1]),
    .clk_out        (clk_top_sample)
  );

  cdeq_clock_ctrl u_ctrl_fabric (
    .clk_func       (clk_fabric),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .shift_select   (phase_select[0]),
    .capture_enable (top_fabric_pipe[CAPTURE_PIPE-1]),
    .clk_out        (clk_top_fabric)
  );

  // ------------------------------------------------------------ capture checks
  // A fall of test_mode abandons a capture wait, so the checks below look
  // back only over cycles since test_mode last rose.
  logic [WAIT_BITS-1:0] sample_mode_age;
  logic [WAIT_BITS-1:0] fabric_mode_age;

  always_ff @(posedge clk_sample or negedge test_mode) begin
    if (!test_mode)
      sample_mode_age <= '0;
    else if (sample_mode_age != WAIT_DONE)
      sample_mode_age <= sample_mode_age + 1'b1;
  end

  always_ff @(posedge clk_fabric or negedge test_mode) begin
    if (!test_mode)
      fabric_mode_age <= '0;
    else if (fabric_mode_age != WAIT_DONE)
      fabric_mode_age <= fabric_mode_age + 1'b1;
  end

  // The enable rises exactly the wait after each synchronized fall of
  // scan_en, and at no other time.
  sample_capture_wait: assert property (
    @(posedge clk_sample) disable iff (!test_mode || sample_mode_age != WAIT_DONE)
    $rose(sample_capture) == ($past(sample_scan_stage[1], CAPTURE_WAIT + 1)
                              && !$past(sample_scan_stage[1], CAPTURE_WAIT))
  ) else $error("sample capture enable off its wait");

  fabric_capture_wait: assert property (
    @(posedge clk_fabric) disable iff (!test_mode || fabric_mode_age != WAIT_DONE)
    $rose(fabric_capture) == ($past(fabric_scan_stage[1], CAPTURE_WAIT + 1)
                              && !$past(fabric_scan_stage[1], CAPTURE_WAIT))
  ) else $error("fabric capture enable off its wait");

  // Each sample root toggles a flag on every capture pulse, and shift
  // pulses clear the flags, so equal flags mean pulses in equal cycles.
  logic stream0_toggle;
  logic stream1_toggle;
  logic stream2_toggle;
  logic stream3_toggle;
  logic top_toggle;

  always_ff @(posedge clk_stream[0]) begin
    if (!test_mode || scan_en)
      stream0_toggle <= 1'b0;
    else
      stream0_toggle <= !stream0_toggle;
  end

  always_ff @(posedge clk_stream[1]) begin
    if (!test_mode || scan_en)
      stream1_toggle <= 1'b0;
    else
      stream1_toggle <= !stream1_toggle;
  end

  always_ff @(posedge clk_stream[2]) begin
    if (!test_mode || scan_en)
      stream2_toggle <= 1'b0;
    else
      stream2_toggle <= !stream2_toggle;
  end

  always_ff @(posedge clk_stream[3]) begin
    if (!test_mode || scan_en)
      stream3_toggle <= 1'b0;
    else
      stream3_toggle <= !stream3_toggle;
  end

  always_ff @(posedge clk_top_sample) begin
    if (!test_mode || scan_en)
      top_toggle <= 1'b0;
    else
      top_toggle <= !top_toggle;
  end

  sample_roots_aligned: assert property (
    @(posedge clk_sample) disable iff (!test_mode || scan_en)
    {stream0_toggle, stream1_toggle, stream2_toggle, stream3_toggle} == {STREAMS{top_toggle}}
  ) else $error("sample clock roots pulsed in different cycles");

endmodule
