// ============================================================================
// cdeq_pkg.sv : shared sizes and word layouts of the equalizer
// ============================================================================

package cdeq_pkg;

  // ------------------------------------------------------------ filter size
  localparam int EQ_TAPS      = 8;
  localparam int SUB_TAPS     = (EQ_TAPS + 5) / 6;
  localparam int MAX_TAPS     = 8;

  // ------------------------------------------------------------ formats
  localparam int LANES        = 6;
  localparam int SUBFILTERS   = 18;
  localparam int DIN_BITS     = 6;
  localparam int DOUT_BITS    = 8;
  localparam int TAP_BITS     = 8;
  localparam int PRE_BITS     = 9;
  localparam int COEF_BITS    = 11;
  localparam int ACC_BITS     = 18;
  localparam int OUT_SHIFT    = 5;

  localparam int DIN_WIDTH    = LANES * 2 * DIN_BITS;
  localparam int DOUT_WIDTH   = LANES * 2 * DOUT_BITS;

  // ------------------------------------------------------------ 2x2 level
  // Per part (I, Q): three phases of group a, of group b, then of group s,
  // the last one bit wider.
  localparam int PHASE_PART   = 6 * DIN_BITS + 3 * (DIN_BITS + 1);
  localparam int PHASE_WIDTH  = 2 * PHASE_PART;

  function automatic int phase_bits(int group);
    return (group == 2) ? DIN_BITS + 1 : DIN_BITS;
  endfunction

  function automatic int phase_position(int part, int group, int phase);
    return part * PHASE_PART + group * 3 * DIN_BITS + phase * phase_bits(group);
  endfunction

  // ------------------------------------------------------------ 3x3 level
  // Subfilter f = 6g + c adds phases first_phase to last_phase of group g
  // (a even samples, b odd, s both), and its tap m adds raw taps
  // 6m + 2j + k over those phases j and the members k of group g.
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

  // ------------------------------------------------------------ subfilter words
  // Sums grow to exact widths. Raw taps from EQ_TAPS on are zero and build
  // nothing, so an empty coefficient has no width. Data and coefficients
  // are packed I below Q, from subfilter 0 up, tap 0 first.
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

  function automatic int coef_terms(int f, int m);
    int terms;
    terms = 0;
    for (int j = first_phase(f); j <= last_phase(f); j++) begin
      for (int k = first_member(f); k <= last_member(f); k++) begin
        if (6 * m + 2 * j + k < EQ_TAPS)
          terms++;
      end
    end
    return terms;
  endfunction

  function automatic int coef_bits(int f, int m);
    return (coef_terms(f, m) > 0) ? sum_bits(TAP_BITS, coef_terms(f, m)) : 0;
  endfunction

  function automatic int coef_position(int f, int m);
    int position;
    position = 0;
    for (int k = 0; k < f * SUB_TAPS + m; k++)
      position += 2 * coef_bits(k / SUB_TAPS, k % SUB_TAPS);
    return position;
  endfunction

  // ------------------------------------------------------------ latency
  localparam int STREAM_LATENCY = 8 + SUB_TAPS;
  localparam int PORT_STAGES    = 2;
  localparam int BLOCK_LATENCY  = STREAM_LATENCY + 2 * PORT_STAGES;

  // ------------------------------------------------------------ tap storage
  localparam int BANK_WORDS   = 128;
  localparam int BANK_ADDR    = 7;
  localparam int BANK_BITS    = 64;
  localparam int BANK_SETS    = 48;
  localparam int SET_BITS     = 6;
  localparam int LIB_WORDS    = 256;
  localparam int LIB_ADDR     = 8;
  localparam int LIB_BITS     = 128;
  localparam int SETTINGS     = 128;

  // ------------------------------------------------------------ block
  localparam int STREAMS      = 4;
  localparam int STREAM_CHAINS = 16;
  localparam int TOP_CHAINS   = 6;
  localparam int SCAN_CHAINS  = STREAMS * STREAM_CHAINS + TOP_CHAINS;

  // ------------------------------------------------------------ capture
  localparam int CAPTURE_WAIT = 8;
  localparam int CAPTURE_PIPE = 2;

endpackage
