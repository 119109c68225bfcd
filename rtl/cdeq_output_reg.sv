// ============================================================================
// cdeq_output_reg.sv : rounding, saturation and output register
// ============================================================================

module cdeq_output_reg
  import cdeq_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic                                      lane_valid,
  input  logic                                      lane_sof,
  input  logic [LANES*2*(ACC_BITS-OUT_SHIFT+1)-1:0] lane_data,

  output logic                                      dout_valid,
  output logic                                      dout_sof,
  output logic [DOUT_WIDTH-1:0]                     dout_data
);

  // Lanes arrive without the bits below the rounding position, so adding
  // one half of the output step is adding one.
  localparam int LANE_BITS   = ACC_BITS - OUT_SHIFT + 1;
  localparam int SCALED_BITS = ACC_BITS - OUT_SHIFT;

  localparam logic signed [LANE_BITS-1:0] HALF_STEP = LANE_BITS'(1);
  localparam logic        [DOUT_BITS-1:0] LARGEST   = {1'b0, {(DOUT_BITS - 1){1'b1}}};
  localparam logic        [DOUT_BITS-1:0] SMALLEST  = {1'b1, {(DOUT_BITS - 1){1'b0}}};

  // ------------------------------------------------------------ rounding and saturation
  logic                  rounded_valid;
  logic                  rounded_sof;
  logic [DOUT_WIDTH-1:0] rounded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
      rounded_sof   <= 1'b0;
    end
    else begin
      rounded_valid <= lane_valid;
      rounded_sof   <= lane_sof;
    end
  end

  for (genvar k = 0; k < 2 * LANES; k++) begin : g_component
    logic signed [LANE_BITS-1:0]   value;
    logic signed [SCALED_BITS-1:0] scaled;
    logic                          overflow;
    logic        [DOUT_BITS-1:0]   clipped;
    logic        [DOUT_BITS-1:0]   component;

    assign value  = lane_data[k * LANE_BITS +: LANE_BITS];
    assign scaled = SCALED_BITS'((value + HALF_STEP) >>> 1);

    // The bits above the output sign must all copy it
    assign overflow = scaled[SCALED_BITS-1:DOUT_BITS-1]
                   != {(SCALED_BITS - DOUT_BITS + 1){scaled[SCALED_BITS-1]}};

    always_comb begin
      if (!overflow)
        clipped = scaled[DOUT_BITS-1:0];
      else if (scaled[SCALED_BITS-1])
        clipped = SMALLEST;
      else
        clipped = LARGEST;
    end

    always_ff @(posedge clk) begin
      component <= clipped;
    end

    assign rounded[k * DOUT_BITS +: DOUT_BITS] = component;
  end

  // ------------------------------------------------------------ output register
  // Data reads zero whenever the word is invalid, also in the cycle after
  // a reset edge.
  logic take_data;

  assign take_data = rounded_valid & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
      dout_sof   <= 1'b0;
    end
    else begin
      dout_valid <= rounded_valid;
      dout_sof   <= rounded_sof;
    end
  end

  always_ff @(posedge clk) begin
    if (take_data)
      dout_data <= rounded;
    else
      dout_data <= '0;
  end

endmodule
