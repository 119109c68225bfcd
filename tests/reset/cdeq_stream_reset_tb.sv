// ============================================================================
// cdeq_stream_reset_tb.sv : four-state reset bench of the partition
// ============================================================================

`timescale 1ns/1ps

module cdeq_stream_reset_tb;

  import cdeq_pkg::*;

  // ------------------------------------------------------------ clock
  localparam real PERIOD      = 0.909;
  localparam real DRIVE_DELAY = 0.2;

  // ------------------------------------------------------------ sequence
  // rst_n is synchronous and every output is a register, so the outputs
  // are checked from the second edge of the reset on.
  localparam int RESET_CYCLES  = 12;
  localparam int SETTLE_CYCLES = 2;
  localparam int IDLE_CYCLES   = 20;
  localparam int TRAFFIC_WORDS = 300;
  localparam int FRAME_WORDS   = 8;
  localparam int LOAD_PERIOD   = 40;
  localparam int REPORT_LIMIT  = 5;

  // ------------------------------------------------------------ ports
  logic                     clk = 1'b0;
  logic                     rst_n;
  logic                     din_valid;
  logic                     din_sof;
  logic [DIN_WIDTH-1:0]     din_data;
  logic                     dout_valid;
  logic                     dout_sof;
  logic [DOUT_WIDTH-1:0]    dout_data;
  logic                     bank_wr_en;
  logic [BANK_ADDR-1:0]     bank_wr_addr;
  logic [BANK_BITS-1:0]     bank_wr_data;
  logic                     bank_active;
  logic                     cfg_bank_select;
  logic                     tap_load;
  logic [SET_BITS-1:0]      tap_set;
  logic                     tap_busy;
  logic                     tap_pending;
  logic [STREAM_CHAINS-1:0] scan_out;

  // ------------------------------------------------------------ design
  cdeq_stream u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .din_valid       (din_valid),
    .din_sof         (din_sof),
    .din_data        (din_data),
    .dout_valid      (dout_valid),
    .dout_sof        (dout_sof),
    .dout_data       (dout_data),
    .bank_wr_en      (bank_wr_en),
    .bank_wr_addr    (bank_wr_addr),
    .bank_wr_data    (bank_wr_data),
    .bank_active     (bank_active),
    .cfg_bank_select (cfg_bank_select),
    .tap_load        (tap_load),
    .tap_set         (tap_set),
    .tap_busy        (tap_busy),
    .tap_pending     (tap_pending),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  always #(PERIOD / 2.0) clk = !clk;

  // ------------------------------------------------------------ unknown checks
  int checks   [string];
  int unknowns [string];
  int highs    [string];
  bit checking;

  // A value counts as high when it is known and not zero.
  function automatic void note(string name, logic unknown_now, logic high_now);
    if (!checks.exists(name)) begin
      checks[name]   = 0;
      unknowns[name] = 0;
      highs[name]    = 0;
    end
    checks[name]++;
    if (high_now && !unknown_now)
      highs[name]++;
    if (unknown_now) begin
      if (unknowns[name] < REPORT_LIMIT)
        $error("%s unknown at %0.3f ns", name, $realtime);
      unknowns[name]++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      note("dout_valid", $isunknown(dout_valid), dout_valid);
      note("dout_sof", $isunknown(dout_sof), dout_sof);
      note("bank_active", $isunknown(bank_active), bank_active);
      note("tap_busy", $isunknown(tap_busy), tap_busy);
      note("tap_pending", $isunknown(tap_pending), tap_pending);
    end
  end

  // ------------------------------------------------------------ steps
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #DRIVE_DELAY;
  endtask

  task automatic reset_pulse();
    cycles(1);
    rst_n = 1'b0;
    cycles(SETTLE_CYCLES);
    checking = 1'b1;
    cycles(RESET_CYCLES - SETTLE_CYCLES);
    rst_n = 1'b1;
  endtask

  // Frames of random words, bank writes to the inactive bank, a role
  // change and tap loads: one set in range, one above 47 and one while
  // busy. The tap sets are never written, so the data is unknown, but no
  // control output may be.
  task automatic traffic(int words);
    for (int word = 0; word < words; word++) begin
      din_valid       = 1'b1;
      din_sof         = word % FRAME_WORDS == 0;
      din_data        = {3{$urandom()}};
      bank_wr_en      = word % 3 == 0;
      bank_wr_addr    = BANK_ADDR'(word);
      bank_wr_data    = {2{$urandom()}};
      cfg_bank_select = (word / (2 * LOAD_PERIOD)) % 2;
      tap_load        = word % LOAD_PERIOD == 1 || word % LOAD_PERIOD == 3;
      tap_set         = (word % (3 * LOAD_PERIOD) < LOAD_PERIOD) ? SET_BITS'(5) : SET_BITS'(50);
      cycles(1);
    end
    din_valid  = 1'b0;
    din_sof    = 1'b0;
    bank_wr_en = 1'b0;
    tap_load   = 1'b0;
  endtask

  // ------------------------------------------------------------ main
  // Reset from the unknown start, then again in the middle of traffic.
  initial begin
    rst_n           = 1'b1;
    din_valid       = 1'b0;
    din_sof         = 1'b0;
    din_data        = '0;
    bank_wr_en      = 1'b0;
    bank_wr_addr    = '0;
    bank_wr_data    = '0;
    cfg_bank_select = 1'b0;
    tap_load        = 1'b0;
    tap_set         = '0;
    checking        = 1'b0;
    cycles(4);

    reset_pulse();
    cycles(IDLE_CYCLES);
    traffic(TRAFFIC_WORDS);

    fork
      traffic(TRAFFIC_WORDS);
      begin
        cycles(TRAFFIC_WORDS / 2);
        reset_pulse();
      end
    join
    cycles(IDLE_CYCLES);

    foreach (checks[name])
      $display("reset_sim %s checks %0d unknown %0d high %0d",
               name, checks[name], unknowns[name], highs[name]);
    $display("reset_sim done at %0.1f ns", $realtime);
    $finish;
  end

endmodule
