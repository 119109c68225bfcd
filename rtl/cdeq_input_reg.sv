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

  output logic                 word_valid,
  output logic                 word_sof,
  output logic [DIN_WIDTH-1:0] word_data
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

  // ------------------------------------------------------------ samples
  // Invalid words, words in reset and words before the first swap enter as
  // zero, so the block-delay history downstream starts clean.
  logic take_data;

  assign take_data = din_valid & rst_n & set_ready;

  always_ff @(posedge clk) begin
    if (take_data)
      word_data <= din_data;
    else
      word_data <= '0;
  end

endmodule
