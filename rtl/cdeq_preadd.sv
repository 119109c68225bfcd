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

  // ------------------------------------------------------------ subfilter layout
  // Subfilter f = 6g + c adds phases first_phase to last_phase of group g
  // (a even samples, b odd, s both). I and Q sit at exact widths, packed
  // from subfilter 0 up.
  function automatic int first_phase(int f);
    case (f % 6)
      1, 4:    return 1;
      2:       return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int last_phase(int f);
    case (f % 6)
      0:       return 0;
      1, 3:    return 1;
      default: return 2;
    endcase
  endfunction

  function automatic int first_member(int f);
    return (f / 6 == 1) ? 1 : 0;
  endfunction

  function automatic int last_member(int f);
    return (f / 6 == 0) ? 0 : 1;
  endfunction

  function automatic int sum_bits(int bits, int terms);
    int width;
    width = bits;
    while ((1 << (width - bits)) < terms)
      width++;
    return width;
  endfunction

  function automatic int data_bits(int f);
    int terms;
    terms = (last_phase(f) - first_phase(f) + 1) * (last_member(f) - first_member(f) + 1);
    return sum_bits(DIN_BITS, terms);
  endfunction

  function automatic int data_position(int f);
    int position;
    position = 0;
    for (int k = 0; k < f; k++)
      position += 2 * data_bits(k);
    return position;
  endfunction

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
