// ============================================================================
// cdeq_subfilter.sv : transposed complex subfilter
// ============================================================================

module cdeq_subfilter
  import cdeq_pkg::*;
#(
  parameter int DATA_BITS  = DIN_BITS,
  parameter int COEF0_BITS = TAP_BITS,
  parameter int COEF1_BITS = 0
) (
  input  logic                                 clk,
  input  logic                                 state_valid,
  input  logic [2*DATA_BITS-1:0]               data,
  input  logic [2*(COEF0_BITS+COEF1_BITS)-1:0] coef,
  output logic [2*ACC_BITS-1:0]                result
);

  // ------------------------------------------------------------ widths
  // Arithmetic past the multipliers runs modulo 2^ACC_BITS, so no register
  // is wider than that.
  function automatic int wrap_bits(int bits);
    return (bits < ACC_BITS) ? bits : ACC_BITS;
  endfunction

  // A second coefficient width of zero means that tap 1 reads only taps
  // beyond EQ_TAPS.
  localparam int TAPS        = (COEF1_BITS > 0) ? 2 : 1;
  localparam int SUM0_BITS   = wrap_bits(DATA_BITS + COEF0_BITS + 1);
  localparam int SUM1_BITS   = wrap_bits(DATA_BITS + COEF1_BITS + 1);
  localparam int WIDER_BITS  = (SUM0_BITS > SUM1_BITS) ? SUM0_BITS : SUM1_BITS;
  localparam int RESULT_BITS = (TAPS == 2) ? wrap_bits(WIDER_BITS + 1) : SUM0_BITS;

  logic signed [DATA_BITS-1:0] data_real;
  logic signed [DATA_BITS-1:0] data_imag;

  assign data_real = data[DATA_BITS-1:0];
  assign data_imag = data[2*DATA_BITS-1:DATA_BITS];

  // ------------------------------------------------------------ taps
  // Tap 0 hands on its complex sum, tap 1 its transposed state
  logic signed [RESULT_BITS-1:0] tap_real [TAPS];
  logic signed [RESULT_BITS-1:0] tap_imag [TAPS];

  for (genvar m = 0; m < TAPS; m++) begin : g_tap
    localparam int COEF_BITS_M  = (m == 0) ? COEF0_BITS : COEF1_BITS;
    localparam int POSITION     = (m == 0) ? 0 : 2 * COEF0_BITS;
    localparam int PRODUCT_BITS = wrap_bits(DATA_BITS + COEF_BITS_M);
    localparam int SUM_BITS     = (m == 0) ? SUM0_BITS : SUM1_BITS;

    logic signed [COEF_BITS_M-1:0]  coef_real;
    logic signed [COEF_BITS_M-1:0]  coef_imag;
    logic signed [PRODUCT_BITS-1:0] real_by_real;
    logic signed [PRODUCT_BITS-1:0] imag_by_imag;
    logic signed [PRODUCT_BITS-1:0] real_by_imag;
    logic signed [PRODUCT_BITS-1:0] imag_by_real;
    logic signed [SUM_BITS-1:0]     sum_real;
    logic signed [SUM_BITS-1:0]     sum_imag;

    assign coef_real = coef[POSITION +: COEF_BITS_M];
    assign coef_imag = coef[POSITION + COEF_BITS_M +: COEF_BITS_M];

    // products
    always_ff @(posedge clk) begin
      real_by_real <= PRODUCT_BITS'(data_real) * PRODUCT_BITS'(coef_real);
      imag_by_imag <= PRODUCT_BITS'(data_imag) * PRODUCT_BITS'(coef_imag);
      real_by_imag <= PRODUCT_BITS'(data_real) * PRODUCT_BITS'(coef_imag);
      imag_by_real <= PRODUCT_BITS'(data_imag) * PRODUCT_BITS'(coef_real);
    end

    // complex sum
    always_ff @(posedge clk) begin
      sum_real <= SUM_BITS'(real_by_real) - SUM_BITS'(imag_by_imag);
      sum_imag <= SUM_BITS'(real_by_imag) + SUM_BITS'(imag_by_real);
    end

    if (m == 0) begin : g_lead
      assign tap_real[m] = RESULT_BITS'(sum_real);
      assign tap_imag[m] = RESULT_BITS'(sum_imag);
    end
    else begin : g_state
      logic signed [SUM_BITS-1:0] state_real;
      logic signed [SUM_BITS-1:0] state_imag;

      // An invalid word leaves no state behind
      always_ff @(posedge clk) begin
        if (state_valid) begin
          state_real <= sum_real;
          state_imag <= sum_imag;
        end
        else begin
          state_real <= '0;
          state_imag <= '0;
        end
      end

      assign tap_real[m] = RESULT_BITS'(state_real);
      assign tap_imag[m] = RESULT_BITS'(state_imag);
    end
  end

  // ------------------------------------------------------------ transposed sum
  if (SUB_TAPS == 1) begin : g_single
    assign result = {ACC_BITS'(tap_imag[0]), ACC_BITS'(tap_real[0])};
  end
  else begin : g_double
    logic signed [RESULT_BITS-1:0] result_real;
    logic signed [RESULT_BITS-1:0] result_imag;

    if (TAPS == 2) begin : g_sum
      always_ff @(posedge clk) begin
        result_real <= tap_real[0] + tap_real[1];
        result_imag <= tap_imag[0] + tap_imag[1];
      end
    end
    else begin : g_align
      // An empty tap 1 still costs the cycle, so all 18 subfilters align
      always_ff @(posedge clk) begin
        result_real <= tap_real[0];
        result_imag <= tap_imag[0];
      end
    end

    assign result = {ACC_BITS'(result_imag), ACC_BITS'(result_real)};
  end

endmodule
