// ============================================================================
// cdeq_pkg.sv : shared sizes of the equalizer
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
