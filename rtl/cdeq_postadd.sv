// ============================================================================
// cdeq_postadd.sv : fast FIR post-add network
// ============================================================================

module cdeq_postadd
  import cdeq_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic                                      result_valid,
  input  logic                                      result_sof,
  input  logic [SUBFILTERS*2*ACC_BITS-1:0]          result,

  output logic                                      lane_valid,
  output logic                                      lane_sof,
  output logic [LANES*2*(ACC_BITS-OUT_SHIFT+1)-1:0] lane_data
);

  // Bits below the rounding position never reach the output, so finished
  // lanes leave without them.
  localparam int LANE_BITS    = ACC_BITS - OUT_SHIFT + 1;
  localparam int DROPPED_BITS = ACC_BITS - LANE_BITS;

  localparam int GROUP_A = 0;
  localparam int GROUP_B = 1;
  localparam int GROUP_S = 2;

  // ------------------------------------------------------------ valid and frame
  logic group_valid;
  logic group_sof;
  logic mixed_valid;
  logic mixed_sof;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_sof   <= 1'b0;
      mixed_valid <= 1'b0;
      mixed_sof   <= 1'b0;
      lane_valid  <= 1'b0;
      lane_sof    <= 1'b0;
    end
    else begin
      group_valid <= result_valid;
      group_sof   <= result_sof;
      mixed_valid <= group_valid;
      mixed_sof   <= group_sof;
      lane_valid  <= mixed_valid;
      lane_sof    <= mixed_sof;
    end
  end

  // ------------------------------------------------------------ subfilter outputs
  // product[part][g][c] is P_c of group g, part 0 for I and 1 for Q
  logic signed [ACC_BITS-1:0] product [2][3][6];

  for (genvar part = 0; part < 2; part++) begin : g_part
    for (genvar g = 0; g < 3; g++) begin : g_group
      for (genvar c = 0; c < 6; c++) begin : g_combination
        assign product[part][g][c] = result[(2 * (6 * g + c) + part) * ACC_BITS +: ACC_BITS];
      end
    end
  end

  // ------------------------------------------------------------ 3x3 recombination
  // A history register holds the delayed term of the previous word, or zero
  // when that word was invalid.
  logic signed [ACC_BITS-1:0] group_out  [2][3][3];
  logic signed [ACC_BITS-1:0] history_u0 [2][3];
  logic signed [ACC_BITS-1:0] history_u1 [2][3];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      for (int g = 0; g < 3; g++) begin
        group_out[part][g][0] <= product[part][g][0] + history_u0[part][g];
        group_out[part][g][1] <= (product[part][g][3] - product[part][g][0])
                               + (history_u1[part][g] - product[part][g][1]);
        group_out[part][g][2] <= (product[part][g][5] - product[part][g][3])
                               + ((product[part][g][1] <<< 1) - product[part][g][4]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      for (int g = 0; g < 3; g++) begin
        if (result_valid) begin
          history_u0[part][g] <= product[part][g][4] - product[part][g][1] - product[part][g][2];
          history_u1[part][g] <= product[part][g][2];
        end
        else begin
          history_u0[part][g] <= '0;
          history_u1[part][g] <= '0;
        end
      end
    end
  end

  // ------------------------------------------------------------ 2x2 recombination
  // Even lanes finish here; odd lanes keep Us and Ua + Ub for one more add
  logic signed [LANE_BITS-1:0] even_lane     [2][3];
  logic signed [ACC_BITS-1:0]  pair_sum      [2][3];
  logic signed [ACC_BITS-1:0]  odd_base      [2][3];
  logic signed [ACC_BITS-1:0]  history_lane0 [2];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      even_lane[part][0] <= LANE_BITS'((group_out[part][GROUP_A][0] + history_lane0[part])
                                       >>> DROPPED_BITS);
      even_lane[part][1] <= LANE_BITS'((group_out[part][GROUP_A][1] + group_out[part][GROUP_B][0])
                                       >>> DROPPED_BITS);
      even_lane[part][2] <= LANE_BITS'((group_out[part][GROUP_A][2] + group_out[part][GROUP_B][1])
                                       >>> DROPPED_BITS);

      for (int j = 0; j < 3; j++) begin
        pair_sum[part][j] <= group_out[part][GROUP_A][j] + group_out[part][GROUP_B][j];
        odd_base[part][j] <= group_out[part][GROUP_S][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      if (group_valid)
        history_lane0[part] <= group_out[part][GROUP_B][2];
      else
        history_lane0[part] <= '0;
    end
  end

  // ------------------------------------------------------------ output lanes
  logic signed [LANE_BITS-1:0] lane [2][LANES];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      for (int j = 0; j < 3; j++) begin
        lane[part][2 * j]     <= even_lane[part][j];
        lane[part][2 * j + 1] <= LANE_BITS'((odd_base[part][j] - pair_sum[part][j])
                                            >>> DROPPED_BITS);
      end
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    for (genvar part = 0; part < 2; part++) begin : g_part
      assign lane_data[(2 * k + part) * LANE_BITS +: LANE_BITS] = lane[part][k];
    end
  end

endmodule
