// ============================================================================
// cdeq_domain_bridge.sv : fabric to sample register handshake
// ============================================================================

module cdeq_domain_bridge (
  // fabric side
  input  logic        clk_fabric,
  input  logic        fabric_reset_n,
  input  logic        start,
  input  logic [5:0]  start_address,
  input  logic        start_write,
  input  logic [31:0] start_wdata,
  output logic        ready,
  output logic        done,
  output logic        abort,
  output logic        result_error,
  output logic [31:0] result_rdata,
  output logic        sample_reset,
  output logic        sample_busy,

  // sample side
  input  logic        clk_sample,
  input  logic        sample_reset_n,
  output logic        request_valid,
  output logic [5:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        loader_hit,
  input  logic        loader_error,
  input  logic [31:0] loader_rdata,
  input  logic        library_hit,
  input  logic        library_error,
  input  logic [31:0] library_rdata
);

  localparam logic [1:0] RESTART_CYCLES = 2'd3;

  logic        request;
  logic [5:0]  payload_address;
  logic        payload_write;
  logic [31:0] payload_wdata;
  logic [1:0]  restart_wait;

  logic        acknowledge;
  logic        busy;
  logic        armed;
  logic        request_synced;
  logic        acknowledge_synced;
  logic        busy_synced;
  logic        sample_running;
  logic        sample_idle;
  logic        take;
  logic        refuse;

  // ------------------------------------------------------------ fabric side
  cdeq_sync u_acknowledge_sync (
    .clk      (clk_fabric),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  cdeq_sync u_busy_sync (
    .clk      (clk_fabric),
    .data_in  (busy),
    .data_out (busy_synced)
  );

  cdeq_sync u_running_sync (
    .clk      (clk_fabric),
    .data_in  (sample_reset_n),
    .data_out (sample_running)
  );

  assign sample_reset = !sample_running;
  assign sample_busy  = busy_synced && sample_running;

  assign ready = !request && !acknowledge_synced && !busy_synced && sample_running && restart_wait == 2'd0;
  assign done  = request && acknowledge_synced && sample_running;
  assign abort = request && !sample_running;

  always_ff @(posedge clk_fabric) begin
    if (!fabric_reset_n)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (done || abort)
      request <= 1'b0;
  end

  // no reset: loaded only while the handshake is idle
  always_ff @(posedge clk_fabric) begin
    if (start) begin
      payload_address <= start_address;
      payload_write   <= start_write;
      payload_wdata   <= start_wdata;
    end
  end

  // A request raised just before a fabric reset can reach the sample side
  // after the reset ends. Starts wait until its busy flag has had time to
  // come back, so that a new request never meets the old acknowledge.
  always_ff @(posedge clk_fabric) begin
    if (!fabric_reset_n)
      restart_wait <= RESTART_CYCLES;
    else if (restart_wait != 2'd0)
      restart_wait <= restart_wait - 2'd1;
  end

  // ------------------------------------------------------------ sample side
  cdeq_sync u_request_sync (
    .clk      (clk_sample),
    .data_in  (request),
    .data_out (request_synced)
  );

  // A request still high when the sample reset ends was raised before it,
  // so it is answered with an error and not performed.
  assign sample_idle = !request_valid && !acknowledge;
  assign take        = sample_idle && request_synced && armed;
  assign refuse      = sample_idle && request_synced && !armed;

  always_ff @(posedge clk_sample) begin
    if (!sample_reset_n)
      armed <= 1'b0;
    else if (!request_synced)
      armed <= 1'b1;
  end

  always_ff @(posedge clk_sample) begin
    if (!sample_reset_n)
      request_valid <= 1'b0;
    else
      request_valid <= take;
  end

  always_ff @(posedge clk_sample) begin
    if (!sample_reset_n)
      acknowledge <= 1'b0;
    else if (request_valid || refuse)
      acknowledge <= 1'b1;
    else if (!request_synced)
      acknowledge <= 1'b0;
  end

  // Busy also covers the reset, so that the fabric side sees no gap
  // between the reset and a refused request.
  always_ff @(posedge clk_sample) begin
    if (!sample_reset_n)
      busy <= 1'b1;
    else
      busy <= request_synced || request_valid;
  end

  // no reset: loaded only while the handshake is idle
  always_ff @(posedge clk_sample) begin
    if (take) begin
      request_address <= payload_address;
      request_write   <= payload_write;
      request_wdata   <= payload_wdata;
    end
  end

  always_ff @(posedge clk_sample) begin
    if (request_valid) begin
      result_rdata <= loader_rdata | library_rdata;
      result_error <= !(loader_hit || library_hit) || loader_error || library_error;
    end else if (refuse) begin
      result_rdata <= '0;
      result_error <= 1'b1;
    end
  end

endmodule
