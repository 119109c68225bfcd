// ============================================================================
// cdeq_input_reg.sv : input sample register
// ============================================================================

module cdeq_input_reg
  import cdeq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 din_valid,
  input  logic                 din_sof,
  input  logic [DIN_WIDTH-1:0] din_data,
  input  logic                 set_ready,

  output logic                   word_valid,
  output logic                   word_sof,
  output logic [PHASE_WIDTH-1:0] word_data
);

  // ------------------------------------------------------------ valid and frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_sof   <= 1'b0;
    end
    else begin
      word_valid <= din_valid;
      word_sof   <= din_valid & din_sof;
    end
  end

  // ------------------------------------------------------------ 2x2 level
  // Group a takes the even samples, b the odd ones and s their sum. The sum
  // is formed ahead of this register, so that the pre-add stage holds only
  // the 3x3 level.
  logic [PHASE_WIDTH-1:0] phase_data;

  for (genvar part = 0; part < 2; part++) begin : g_part
    for (genvar j = 0; j < 3; j++) begin : g_phase
      logic signed [DIN_BITS-1:0] even;
      logic signed [DIN_BITS-1:0] odd;

      assign even = din_data[(4 * j + part) * DIN_BITS +: DIN_BITS];
      assign odd  = din_data[(4 * j + 2 + part) * DIN_BITS +: DIN_BITS];

      assign phase_data[phase_position(part, 0, j) +: DIN_BITS]     = even;
      assign phase_data[phase_position(part, 1, j) +: DIN_BITS]     = odd;
      assign phase_data[phase_position(part, 2, j) +: DIN_BITS + 1] = (DIN_BITS + 1)'(even) + (DIN_BITS + 1)'(odd);
    end
  end

  // ------------------------------------------------------------ phases
  // Invalid words, words in reset and words before the first swap enter as
  // zero, so the block-delay history downstream starts clean.
  logic take_data;

  assign take_data = din_valid & rst_n & set_ready;

  always_ff @(posedge clk) begin
    if (take_data)
      word_data <= phase_data;
    else
      word_data <= '0;
  end

endmodule
