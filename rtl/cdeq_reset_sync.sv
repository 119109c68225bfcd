// ============================================================================
// cdeq_reset_sync.sv : reset synchronizer and domain reset register
// ============================================================================

module cdeq_reset_sync (
  input  logic clk,
  input  logic reset_port_n,
  input  logic test_mode,
  output logic release_n,
  output logic reset_n
);

  logic [1:0] release_stage;
  logic       domain_release_n;
  logic [1:0] domain_stage;

  // ------------------------------------------------------------ release synchronizer
  always_ff @(posedge clk or negedge reset_port_n) begin
    if (!reset_port_n)
      release_stage <= 2'b00;
    else
      release_stage <= {release_stage[0], 1'b1};
  end

  assign release_n = release_stage[1];

  // Scan drives the reset from the port in test mode.
  assign domain_release_n = test_mode ? reset_port_n : release_stage[1];

  // ------------------------------------------------------------ domain reset
  // Two plain stages retime assertion as well as release, so every
  // synchronous reset of the domain is timed from the clock.
  always_ff @(posedge clk) begin
    domain_stage <= {domain_stage[0], domain_release_n};
  end

  assign reset_n = domain_stage[1];

endmodule
