// ============================================================================
// cdeq_stream.sv : one equalizer stream partition
// ============================================================================

module cdeq_stream
  import cdeq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     din_valid,
  input  logic                     din_sof,
  input  logic [DIN_WIDTH-1:0]     din_data,

  output logic                     dout_valid,
  output logic                     dout_sof,
  output logic [DOUT_WIDTH-1:0]    dout_data,

  input  logic                     bank_wr_en,
  input  logic [BANK_ADDR-1:0]     bank_wr_addr,
  input  logic [BANK_BITS-1:0]     bank_wr_data,
  output logic                     bank_active,

  input  logic                     cfg_bank_select,

  input  logic                     tap_load,
  input  logic [SET_BITS-1:0]      tap_set,
  output logic                     tap_busy,
  output logic                     tap_pending,

  input  logic                     scan_en,
  input  logic [STREAM_CHAINS-1:0] scan_in,
  output logic [STREAM_CHAINS-1:0] scan_out
);

  // ------------------------------------------------------------ subfilter layout
  localparam int DATA_WIDTH = data_position(SUBFILTERS);
  localparam int COEF_WIDTH = coef_position(SUBFILTERS, 0);

  // ------------------------------------------------------------ scan
  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ------------------------------------------------------------ tap banks and combiner
  logic                  set_ready;
  logic                  bank_read_enable;
  logic [BANK_ADDR-1:0]  bank_read_address;
  logic [BANK_BITS-1:0]  bank_read_data;
  logic [COEF_WIDTH-1:0] active_coef;

  cdeq_tap_bank u_tap_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bank_select   (cfg_bank_select),
    .combiner_busy (tap_busy),
    .bank_active   (bank_active),
    .write_enable  (bank_wr_en),
    .write_address (bank_wr_addr),
    .write_data    (bank_wr_data),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data)
  );

  cdeq_tap_combiner u_tap_combiner (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .tap_load     (tap_load),
    .tap_set      (tap_set),
    .tap_busy     (tap_busy),
    .tap_pending  (tap_pending),
    .din_valid    (din_valid),
    .din_sof      (din_sof),
    .set_ready    (set_ready),
    .read_enable  (bank_read_enable),
    .read_address (bank_read_address),
    .read_data    (bank_read_data),
    .coef         (active_coef)
  );

  // ------------------------------------------------------------ input register and pre-add
  logic                  word_valid;
  logic                  word_sof;
  logic [PHASE_WIDTH-1:0] word_data;
  logic                  preadd_valid;
  logic                  preadd_sof;
  logic [DATA_WIDTH-1:0] preadd_data;

  cdeq_input_reg u_input_reg (
    .clk        (clk),
    .rst_n      (rst_n),
    .din_valid  (din_valid),
    .din_sof    (din_sof),
    .din_data   (din_data),
    .set_ready  (set_ready),
    .word_valid (word_valid),
    .word_sof   (word_sof),
    .word_data  (word_data)
  );

  cdeq_preadd u_preadd (
    .clk          (clk),
    .rst_n        (rst_n),
    .word_valid   (word_valid),
    .word_sof     (word_sof),
    .word_data    (word_data),
    .preadd_valid (preadd_valid),
    .preadd_sof   (preadd_sof),
    .preadd_data  (preadd_data)
  );

  // ------------------------------------------------------------ subfilters
  // Stage 0 holds the products, stage 1 the tap sums and, with two taps,
  // stage 2 the transposed sums.
  logic [SUB_TAPS:0]                multiply_valid;
  logic [SUB_TAPS:0]                multiply_sof;
  logic [SUBFILTERS*2*ACC_BITS-1:0] subfilter_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= '0;
      multiply_sof   <= '0;
    end
    else begin
      multiply_valid <= {multiply_valid[SUB_TAPS-1:0], preadd_valid};
      multiply_sof   <= {multiply_sof[SUB_TAPS-1:0], preadd_sof};
    end
  end

  for (genvar f = 0; f < SUBFILTERS; f++) begin : g_subfilter
    cdeq_subfilter #(
      .DATA_BITS  (data_bits(f)),
      .COEF0_BITS (coef_bits(f, 0)),
      .COEF1_BITS (coef_bits(f, 1))
    ) u_subfilter (
      .clk         (clk),
      .state_valid (multiply_valid[1]),
      .data        (preadd_data[data_position(f) +: 2 * data_bits(f)]),
      .coef        (active_coef[coef_position(f, 0) +: 2 * (coef_bits(f, 0) + coef_bits(f, 1))]),
      .result      (subfilter_result[f * 2 * ACC_BITS +: 2 * ACC_BITS])
    );
  end

  // ------------------------------------------------------------ post-add and output
  logic                                      lane_valid;
  logic                                      lane_sof;
  logic [LANES*2*(ACC_BITS-OUT_SHIFT+1)-1:0] lane_data;

  cdeq_postadd u_postadd (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_valid (multiply_valid[SUB_TAPS]),
    .result_sof   (multiply_sof[SUB_TAPS]),
    .result       (subfilter_result),
    .lane_valid   (lane_valid),
    .lane_sof     (lane_sof),
    .lane_data    (lane_data)
  );

  cdeq_output_reg u_output_reg (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_valid (lane_valid),
    .lane_sof   (lane_sof),
    .lane_data  (lane_data),
    .dout_valid (dout_valid),
    .dout_sof   (dout_sof),
    .dout_data  (dout_data)
  );

endmodule
