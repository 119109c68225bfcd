// ============================================================================
// cdeq_clock_ctrl.sv : clock controller of one clock root
// ============================================================================

module cdeq_clock_ctrl (
  input  logic clk_func,
  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic shift_select,
  input  logic capture_enable,
  output logic clk_out
);

  logic func_enable;
  logic shift_enable;
  logic func_clk;
  logic shift_clk;

  // ------------------------------------------------------------ gates
  assign func_enable  = !test_mode || capture_enable;
  assign shift_enable = test_mode && scan_en && shift_select;

  ICGx1_ASAP7_75t_R u_func_gate (
    .GCLK (func_clk),
    .ENA  (func_enable),
    .SE   (1'b0),
    .CLK  (clk_func)
  );

  ICGx1_ASAP7_75t_R u_shift_gate (
    .GCLK (shift_clk),
    .ENA  (shift_enable),
    .SE   (1'b0),
    .CLK  (test_clk)
  );

  // ------------------------------------------------------------ merge
  OR2x2_ASAP7_75t_R u_merge (
    .Y (clk_out),
    .A (func_clk),
    .B (shift_clk)
  );

  // ------------------------------------------------------------ capture check
  logic       shifted;
  logic [2:0] capture_pulses;

  always_ff @(posedge clk_out) begin
    if (!test_mode)
      shifted <= 1'b0;
    else if (scan_en)
      shifted <= 1'b1;
  end

  always_ff @(posedge clk_out) begin
    if (scan_en)
      capture_pulses <= 3'd0;
    else if (capture_pulses != 3'd7)
      capture_pulses <= capture_pulses + 3'd1;
  end

  // launch and capture between two shifts
  capture_pulse_count: assert property (
    @(posedge scan_en) test_mode && shifted |-> capture_pulses == 3'd2
  ) else $error("clock root gave %0d capture pulses", capture_pulses);

endmodule
