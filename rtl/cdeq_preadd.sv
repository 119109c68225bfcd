// ============================================================================
// cdeq_preadd.sv : fast FIR pre-add network
// ============================================================================

module cdeq_preadd
  import cdeq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  word_valid,
  input  logic                                  word_sof,
  input  logic [PHASE_WIDTH-1:0]                word_data,

  output logic                                  preadd_valid,
  output logic                                  preadd_sof,
  output logic [data_position(SUBFILTERS)-1:0]  preadd_data
);

  // ------------------------------------------------------------ valid and frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preadd_valid <= 1'b0;
      preadd_sof   <= 1'b0;
    end
    else begin
      preadd_valid <= word_valid;
      preadd_sof   <= word_sof;
    end
  end

  // ------------------------------------------------------------ phases
  // The input register holds the 2x2 level: groups a, b and s
  logic signed [DIN_BITS:0] phase_value [2][3][3];

  for (genvar part = 0; part < 2; part++) begin : g_part
    for (genvar group = 0; group < 3; group++) begin : g_group
      for (genvar j = 0; j < 3; j++) begin : g_phase
        localparam int BITS = phase_bits(group);

        logic signed [BITS-1:0] value;

        assign value                       = word_data[phase_position(part, group, j) +: BITS];
        assign phase_value[part][group][j] = (DIN_BITS + 1)'(value);
      end
    end
  end

  // ------------------------------------------------------------ 3x3 level
  for (genvar f = 0; f < SUBFILTERS; f++) begin : g_subfilter
    localparam int GROUP    = f / 6;
    localparam int BITS     = data_bits(f);
    localparam int POSITION = data_position(f);

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [BITS-1:0] sum;
      logic        [BITS-1:0] input_word;

      always_comb begin
        sum = '0;
        for (int j = first_phase(f); j <= last_phase(f); j++)
          sum += BITS'(phase_value[part][GROUP][j]);
      end

      always_ff @(posedge clk) begin
        input_word <= sum;
      end

      assign preadd_data[POSITION + part * BITS +: BITS] = input_word;
    end
  end

endmodule
