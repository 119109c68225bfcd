// ============================================================================
// rishi_cdeq_reset_tb.sv : four-state reset bench of the block
// ============================================================================

`timescale 1ns/1ps

module rishi_cdeq_reset_tb;

  import cdeq_pkg::*;

  // ------------------------------------------------------------ clocks
  localparam real SAMPLE_PERIOD = 0.909;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_OFFSET = 0.37;
  localparam real TEST_PERIOD   = 1.0;
  localparam real DRIVE_DELAY   = 0.2;

  // ------------------------------------------------------------ sequence
  // A reset acts on the logic from the fourth rising edge after it starts
  // (Rishi-CDEQ chromatic dispersion equalizer, section 9), and the output
  // ports and the irq synchronizer add two more, so the checks begin eight
  // fabric cycles after the resets are asserted and run to the end.
  localparam int RESET_CYCLES  = 20;
  localparam int SETTLE_CYCLES = 8;
  localparam int IDLE_CYCLES   = 40;
  localparam int REFILL_CYCLES = 60;
  localparam int SWEEP_CYCLES  = 200;
  localparam int WAIT_LIMIT    = 400;
  localparam int REPORT_LIMIT  = 5;
  localparam int FRAME_WORDS   = 8;

  // test_mode passes two synchronizer stages before the counter leaves
  // state 0 (same document, section 8.2).
  localparam int MODE_EDGES    = 4;
  localparam int MODE_DELAY    = 16;
  localparam int PHASE_CYCLES  = 64;

  // ------------------------------------------------------------ registers
  localparam logic [9:0]  REG_ID         = 10'h000;
  localparam logic [9:0]  REG_CTRL       = 10'h100;
  localparam logic [9:0]  REG_IRQ_ENABLE = 10'h10C;
  localparam logic [9:0]  REG_REFILL     = 10'h110;
  localparam logic [31:0] ID_VALUE       = 32'h4344_4551;
  localparam logic [31:0] SWEEP_LOOP_ON  = 32'h0000_0003;
  localparam logic [31:0] IRQ_ALL        = 32'h0000_0003;

  // every readable register
  localparam logic [9:0] READ_ADDRESSES [14] = '{
    10'h000, 10'h004, 10'h100, 10'h104, 10'h108, 10'h10C, 10'h110,
    10'h114, 10'h11C, 10'h120, 10'h130, 10'h134, 10'h138, 10'h13C
  };

  // ------------------------------------------------------------ AHB
  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD    = 3'b010;

  // ------------------------------------------------------------ ports
  logic                          clk_sample = 1'b0;
  logic                          clk_fabric = 1'b0;
  logic                          test_clk   = 1'b0;
  logic                          rst_sample_n;
  logic                          rst_fabric_n;

  logic [STREAMS-1:0]            rx_valid;
  logic [STREAMS-1:0]            rx_sof;
  logic [STREAMS*DIN_WIDTH-1:0]  rx_data;
  logic [STREAMS-1:0]            eq_valid;
  logic [STREAMS-1:0]            eq_sof;
  logic [STREAMS*DOUT_WIDTH-1:0] eq_data;

  logic                          ahb_hsel;
  logic [9:0]                    ahb_haddr;
  logic [1:0]                    ahb_htrans;
  logic                          ahb_hwrite;
  logic [2:0]                    ahb_hsize;
  logic [31:0]                   ahb_hwdata;
  logic                          ahb_hreadyout;
  logic [31:0]                   ahb_hrdata;
  logic                          ahb_hresp;
  logic                          irq;

  logic                          test_mode;
  logic                          scan_en;
  logic [SCAN_CHAINS-1:0]        scan_out;
  logic                          scan_phase;

  // ------------------------------------------------------------ design
  rishi_cdeq u_dut (
    .clk_sample    (clk_sample),
    .clk_fabric    (clk_fabric),
    .test_clk      (test_clk),
    .rst_sample_n  (rst_sample_n),
    .rst_fabric_n  (rst_fabric_n),
    .rx_valid      (rx_valid),
    .rx_sof        (rx_sof),
    .rx_data       (rx_data),
    .eq_valid      (eq_valid),
    .eq_sof        (eq_sof),
    .eq_data       (eq_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .scan_phase    (scan_phase)
  );

  // ------------------------------------------------------------ clocks
  always #(SAMPLE_PERIOD / 2.0) clk_sample = !clk_sample;

  initial begin
    #FABRIC_OFFSET;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = !clk_fabric;
  end

  always #(TEST_PERIOD / 2.0) test_clk = !test_clk;

  // ------------------------------------------------------------ unknown checks
  int  checks   [string];
  int  unknowns [string];
  int  highs    [string];
  bit  checking;
  bit  checking_phase;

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

  // Outputs change after rising edges, so they are sampled at falling ones.
  always @(negedge clk_sample) begin
    if (checking) begin
      note("eq_valid", $isunknown(eq_valid), |eq_valid);
      note("eq_sof", $isunknown(eq_sof), |eq_sof);
    end
  end

  always @(negedge clk_fabric) begin
    if (checking) begin
      note("ahb_hreadyout", $isunknown(ahb_hreadyout), |ahb_hreadyout);
      note("ahb_hresp", $isunknown(ahb_hresp), |ahb_hresp);
      note("irq", $isunknown(irq), |irq);
    end
  end

  always @(negedge test_clk) begin
    if (checking || checking_phase)
      note("scan_phase", $isunknown(scan_phase), scan_phase);
  end

  // ------------------------------------------------------------ traffic
  bit traffic;
  int word_count;

  always @(posedge clk_sample) begin
    #DRIVE_DELAY;
    if (traffic) begin
      rx_valid   = '1;
      rx_sof     = (word_count % FRAME_WORDS == 0) ? '1 : '0;
      rx_data    = {9{$urandom()}};
      word_count = word_count + 1;
    end else begin
      rx_valid = '0;
      rx_sof   = '0;
      rx_data  = '0;
    end
  end

  // ------------------------------------------------------------ steps
  task automatic fabric_cycles(int count);
    repeat (count) @(posedge clk_fabric);
    #DRIVE_DELAY;
  endtask

  task automatic wait_ready(string step);
    int waited;
    waited = 0;
    @(posedge clk_fabric);
    while (ahb_hreadyout !== 1'b1 && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge clk_fabric);
    end
    if (waited == WAIT_LIMIT)
      $error("%s: no ready after %0d fabric cycles", step, WAIT_LIMIT);
  endtask

  task automatic ahb_access(logic write, logic [9:0] address, logic [31:0] data);
    @(posedge clk_fabric);
    #DRIVE_DELAY;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize  = SIZE_WORD;
    wait_ready("address phase");

    #DRIVE_DELAY;
    ahb_hsel   = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwdata = data;
    wait_ready("data phase");

    if (!write) begin
      note("ahb_hrdata", $isunknown(ahb_hrdata), |ahb_hrdata);
      if (address == REG_ID && ahb_hresp === 1'b0 && ahb_hrdata !== ID_VALUE)
        $error("ID read %h", ahb_hrdata);
    end
  endtask

  task automatic read_registers();
    foreach (READ_ADDRESSES[k])
      ahb_access(1'b0, READ_ADDRESSES[k], '0);
  endtask

  task automatic start_resets(bit sample, bit fabric);
    @(posedge clk_fabric);
    #DRIVE_DELAY;
    if (sample)
      rst_sample_n = 1'b0;
    if (fabric)
      rst_fabric_n = 1'b0;
    fabric_cycles(SETTLE_CYCLES);
    checking = 1'b1;
  endtask

  task automatic release_resets();
    fabric_cycles(RESET_CYCLES - SETTLE_CYCLES);
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
  endtask

  // ------------------------------------------------------------ functional run
  // Both resets from the unknown start, then each alone while a refill and
  // the sweep run with traffic at every port.
  task automatic reset_run();
    test_mode = 1'b0;
    scan_en   = 1'b0;
    fabric_cycles(4);

    start_resets(1'b1, 1'b1);
    release_resets();
    fabric_cycles(IDLE_CYCLES);
    read_registers();

    traffic = 1'b1;
    ahb_access(1'b1, REG_IRQ_ENABLE, IRQ_ALL);
    ahb_access(1'b1, REG_REFILL, '0);
    fabric_cycles(REFILL_CYCLES);
    start_resets(1'b1, 1'b0);
    ahb_access(1'b0, REG_CTRL, '0);
    release_resets();
    fabric_cycles(IDLE_CYCLES);
    read_registers();

    ahb_access(1'b1, REG_IRQ_ENABLE, IRQ_ALL);
    ahb_access(1'b1, REG_REFILL, '0);
    ahb_access(1'b1, REG_CTRL, SWEEP_LOOP_ON);
    fabric_cycles(SWEEP_CYCLES);
    start_resets(1'b0, 1'b1);
    release_resets();
    fabric_cycles(IDLE_CYCLES);
    read_registers();
    fabric_cycles(SWEEP_CYCLES);
  endtask

  // ------------------------------------------------------------ shift run
  // test_mode low with test_clk running, then shift: scan_phase must be
  // known from the counter's release on, and must pulse. The capture
  // checks of the shift-clock control look back nine fabric cycles, so
  // test_mode rises only after that many.
  task automatic shift_run();
    test_mode = 1'b0;
    scan_en   = 1'b0;
    fabric_cycles(MODE_DELAY);

    @(posedge test_clk);
    #DRIVE_DELAY;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (MODE_EDGES) @(posedge test_clk);
    checking_phase = 1'b1;
    repeat (PHASE_CYCLES) @(posedge test_clk);
    checking_phase = 1'b0;
    if (highs["scan_phase"] == 0)
      $error("scan_phase never high in %0d test_clk cycles", PHASE_CYCLES);
  endtask

  // ------------------------------------------------------------ main
  initial begin
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
    rx_valid     = '0;
    rx_sof       = '0;
    rx_data      = '0;
    ahb_hsel     = 1'b0;
    ahb_haddr    = '0;
    ahb_htrans   = TRANS_IDLE;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = SIZE_WORD;
    ahb_hwdata   = '0;
    checking     = 1'b0;
    traffic      = 1'b0;
    word_count   = 0;

    if ($test$plusargs("shift"))
      shift_run();
    else
      reset_run();

    foreach (checks[name])
      $display("reset_sim %s checks %0d unknown %0d high %0d",
               name, checks[name], unknowns[name], highs[name]);
    $display("reset_sim done at %0.1f ns", $realtime);
    $finish;
  end

endmodule
