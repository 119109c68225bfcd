// ============================================================================
// cdeq_port_regs.sv : two register stages at a stream port
// ============================================================================

module cdeq_port_regs #(
  parameter int WIDTH        = 72,
  parameter bit ZERO_INVALID = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             valid_in,
  input  logic             sof_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic             sof_out,
  output logic [WIDTH-1:0] data_out
);

  logic             stage_valid;
  logic             stage_sof;
  logic [WIDTH-1:0] stage_data;
  logic             last_valid;
  logic             keep_word;

  // ------------------------------------------------------------ first stage
  always_ff @(posedge clk) begin
    if (!reset_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= valid_in;
  end

  always_ff @(posedge clk) begin
    stage_sof  <= sof_in;
    stage_data <= data_in;
  end

  // ------------------------------------------------------------ second stage
  assign last_valid = reset_n && stage_valid;
  assign keep_word  = last_valid || !ZERO_INVALID;

  always_ff @(posedge clk) begin
    valid_out <= last_valid;
    sof_out   <= keep_word && stage_sof;
    data_out  <= keep_word ? stage_data : '0;
  end

endmodule
