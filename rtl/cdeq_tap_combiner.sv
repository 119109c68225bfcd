// ============================================================================
// cdeq_tap_combiner.sv : subfilter coefficients from raw taps
// ============================================================================

module cdeq_tap_combiner
  import cdeq_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  input  logic                                     tap_load,
  input  logic [SET_BITS-1:0]                      tap_set,
  output logic                                     tap_busy,
  output logic                                     tap_pending,

  input  logic                                     din_valid,
  input  logic                                     din_sof,
  output logic                                     set_ready,

  output logic                                     read_enable,
  output logic [BANK_ADDR-1:0]                     read_address,
  input  logic [BANK_BITS-1:0]                     read_data,

  output logic [coef_position(SUBFILTERS, 0)-1:0]  coef
);

  // ------------------------------------------------------------ coefficient layout
  localparam int COEF_WIDTH = coef_position(SUBFILTERS, 0);
  localparam int WORD_TAPS  = BANK_BITS / (2 * TAP_BITS);
  localparam int HIGH_BITS  = (EQ_TAPS - WORD_TAPS) * 2 * TAP_BITS;

  // ------------------------------------------------------------ load sequence
  // Bank words 2s and 2s + 1 are read in cycles 1 and 2 after the load and
  // captured one cycle later each, so no result relies on the SRAM output
  // holding while idle.
  logic                accept;
  logic                swap;
  logic                fetch_low;
  logic                fetch_high;
  logic                capture_high;
  logic                form_set;
  logic                swap_word;
  logic                set_loaded;
  logic [SET_BITS-1:0] set_address;

  assign accept = tap_load & ~tap_busy & rst_n & (tap_set < SET_BITS'(BANK_SETS));
  assign swap   = din_valid & din_sof & tap_pending & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_low    <= 1'b0;
      fetch_high   <= 1'b0;
      capture_high <= 1'b0;
      form_set     <= 1'b0;
    end
    else begin
      fetch_low    <= accept;
      fetch_high   <= fetch_low;
      capture_high <= fetch_high;
      form_set     <= capture_high;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      set_address <= tap_set;
  end

  assign read_enable  = fetch_low | fetch_high;
  assign read_address = {set_address, fetch_high};

  // ------------------------------------------------------------ busy and pending
  always_ff @(posedge clk) begin
    if (!rst_n)
      tap_busy <= 1'b0;
    else if (accept)
      tap_busy <= 1'b1;
    else if (swap)
      tap_busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tap_pending <= 1'b0;
    else if (form_set)
      tap_pending <= 1'b1;
    else if (swap)
      tap_pending <= 1'b0;
  end

  // ------------------------------------------------------------ swap
  // The swap word travels one stage with its flag, so the active set takes
  // the new coefficients exactly when that word reaches the multipliers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_word  <= 1'b0;
      set_loaded <= 1'b0;
    end
    else begin
      swap_word  <= swap;
      set_loaded <= set_loaded | swap;
    end
  end

  assign set_ready = set_loaded | swap;

  // ------------------------------------------------------------ raw taps
  logic                         low_clk;
  logic                         high_clk;
  logic [BANK_BITS-1:0]         raw_low;
  logic [HIGH_BITS-1:0]         raw_high;
  logic signed [TAP_BITS-1:0]   raw_tap [2][EQ_TAPS];

  cdeq_clock_gate u_gate_low (
    .clk       (clk),
    .enable    (fetch_high),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  cdeq_clock_gate u_gate_high (
    .clk       (clk),
    .enable    (capture_high),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    raw_low <= read_data;
  end

  always_ff @(posedge high_clk) begin
    raw_high <= read_data[HIGH_BITS-1:0];
  end

  for (genvar part = 0; part < 2; part++) begin : g_part
    for (genvar t = 0; t < EQ_TAPS; t++) begin : g_raw
      if (t < WORD_TAPS) begin : g_low
        assign raw_tap[part][t] = raw_low[(2 * t + part) * TAP_BITS +: TAP_BITS];
      end
      else begin : g_high
        assign raw_tap[part][t] = raw_high[(2 * (t - WORD_TAPS) + part) * TAP_BITS +: TAP_BITS];
      end
    end
  end

  // ------------------------------------------------------------ half-rate taps
  // Group a takes the even raw tap, b the odd one, s both
  logic signed [TAP_BITS:0] half_tap [2][3][3][SUB_TAPS];

  for (genvar part = 0; part < 2; part++) begin : g_half_part
    for (genvar g = 0; g < 3; g++) begin : g_group
      for (genvar j = 0; j < 3; j++) begin : g_phase
        for (genvar m = 0; m < SUB_TAPS; m++) begin : g_tap
          localparam int EVEN     = 6 * m + 2 * j;
          localparam bit USE_EVEN = (g != 1) && (EVEN < EQ_TAPS);
          localparam bit USE_ODD  = (g != 0) && (EVEN + 1 < EQ_TAPS);

          if (USE_EVEN && USE_ODD) begin : g_both
            assign half_tap[part][g][j][m] = (TAP_BITS + 1)'(raw_tap[part][EVEN])
                                           + (TAP_BITS + 1)'(raw_tap[part][EVEN + 1]);
          end
          else if (USE_EVEN) begin : g_even
            assign half_tap[part][g][j][m] = (TAP_BITS + 1)'(raw_tap[part][EVEN]);
          end
          else if (USE_ODD) begin : g_odd
            assign half_tap[part][g][j][m] = (TAP_BITS + 1)'(raw_tap[part][EVEN + 1]);
          end
          else begin : g_none
            assign half_tap[part][g][j][m] = '0;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------ subfilter coefficients
  logic [COEF_WIDTH-1:0] formed;

  for (genvar f = 0; f < SUBFILTERS; f++) begin : g_subfilter
    for (genvar m = 0; m < SUB_TAPS; m++) begin : g_tap
      if (coef_terms(f, m) > 0) begin : g_live
        localparam int BITS     = coef_bits(f, m);
        localparam int POSITION = coef_position(f, m);

        for (genvar part = 0; part < 2; part++) begin : g_part
          logic signed [BITS-1:0] sum;

          always_comb begin
            sum = '0;
            for (int j = first_phase(f); j <= last_phase(f); j++)
              sum += BITS'(half_tap[part][f / 6][j][m]);
          end

          assign formed[POSITION + part * BITS +: BITS] = sum;
        end
      end
    end
  end

  // ------------------------------------------------------------ shadow and active sets
  // Both sets load rarely, so they sit behind clock gates and need no
  // feedback multiplexers. Reset clears the active set, so the zero words
  // before the first swap also multiply to zero where registers start
  // unknown, as in a four-state simulation.
  logic                  shadow_clk;
  logic                  active_clk;
  logic                  active_load;
  logic [COEF_WIDTH-1:0] shadow;
  logic [COEF_WIDTH-1:0] active;

  assign active_load = swap_word | ~rst_n;

  cdeq_clock_gate u_gate_shadow (
    .clk       (clk),
    .enable    (form_set),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  cdeq_clock_gate u_gate_active (
    .clk       (clk),
    .enable    (active_load),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= formed;
  end

  always_ff @(posedge active_clk) begin
    if (!rst_n)
      active <= '0;
    else
      active <= shadow;
  end

  assign coef = active;

endmodule
