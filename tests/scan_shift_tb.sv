// ============================================================================
// scan_shift_tb.sv : shifts every scan chain of a final netlist
// ============================================================================

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int  WIDTH         = `WIDTH;
  localparam int  GROUPS        = `GROUPS;
  localparam int  PULSES        = `PULSES;
  localparam int  WINDOW        = `WINDOW;
  localparam real SAMPLE_PERIOD = 909.0;
  localparam real FABRIC_PERIOD = 2500.0;
  localparam real TEST_PERIOD   = 1000.0;
  localparam real SHIFT_PERIOD  = 4000.0;
`ifdef TOP_LEVEL
  localparam real SHIFT_CYCLE   = TEST_PERIOD;
`else
  localparam real SHIFT_CYCLE   = SHIFT_PERIOD;
`endif

  // ------------------------------------------------------------ ports
  logic             clk_sample;
  logic             clk_fabric;
  logic             test_clk;
  logic             test_mode;
  logic             scan_en;
  logic             rst_sample_n;
  logic             rst_fabric_n;
  logic [WIDTH-1:0] scan_in;
  wire  [WIDTH-1:0] scan_out;
  wire              scan_phase;

  // ------------------------------------------------------------ vectors
  logic [WIDTH-1:0] first_load  [PULSES];
  logic [WIDTH-1:0] second_load [PULSES];
  int               strobes;
  bit               capture_window;
  string            activity_file;
  longint           window_start;

  // ------------------------------------------------------------ design
`ifdef TOP_LEVEL
  rishi_cdeq dut (
    .clk_sample   (clk_sample),
    .clk_fabric   (clk_fabric),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_phase   (scan_phase),
    .rst_sample_n (rst_sample_n),
    .rst_fabric_n (rst_fabric_n),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rx_data      ('0),
    .rx_sof       ('0),
    .rx_valid     ('0),
    .eq_data      (),
    .eq_sof       (),
    .eq_valid     (),
    .ahb_hsel     (1'b0),
    .ahb_hready   (1'b1),
    .ahb_hwrite   (1'b0),
    .ahb_haddr    ('0),
    .ahb_hburst   ('0),
    .ahb_hprot    ('0),
    .ahb_hsize    ('0),
    .ahb_htrans   ('0),
    .ahb_hwdata   ('0),
    .ahb_hrdata   (),
    .ahb_hreadyout(),
    .ahb_hresp    (),
    .irq          ()
  );
`else
  cdeq_stream dut (
    .clk             (test_clk),
    .rst_n           (rst_sample_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .din_data        ('0),
    .din_sof         (1'b0),
    .din_valid       (1'b0),
    .dout_data       (),
    .dout_sof        (),
    .dout_valid      (),
    .bank_wr_en      (1'b0),
    .bank_wr_addr    ('0),
    .bank_wr_data    ('0),
    .cfg_bank_select (1'b0),
    .bank_active     (),
    .tap_load        (1'b0),
    .tap_set         ('0),
    .tap_busy        (),
    .tap_pending     ()
  );

  assign scan_phase = 1'b1;
`endif

  // ------------------------------------------------------------ SRAM contents
  // The arrays and read registers start cleared. A tester can't know them
  // either, so captures of SRAM data would need masking there.
  `define CLEAR_SRAM(path) \
    foreach (path .memory[i]) path .memory[i] = '0; \
    path .rd_out = '0;

  initial begin
`ifdef TOP_LEVEL
    `CLEAR_SRAM(dut.\u_tap_library.u_sram0.u_ram )
    `CLEAR_SRAM(dut.\u_tap_library.u_sram1.u_ram )
    `CLEAR_SRAM(dut.u_stream0.\u_tap_bank.u_bank0.u_ram )
    `CLEAR_SRAM(dut.u_stream0.\u_tap_bank.u_bank1.u_ram )
    `CLEAR_SRAM(dut.u_stream1.\u_tap_bank.u_bank0.u_ram )
    `CLEAR_SRAM(dut.u_stream1.\u_tap_bank.u_bank1.u_ram )
    `CLEAR_SRAM(dut.u_stream2.\u_tap_bank.u_bank0.u_ram )
    `CLEAR_SRAM(dut.u_stream2.\u_tap_bank.u_bank1.u_ram )
    `CLEAR_SRAM(dut.u_stream3.\u_tap_bank.u_bank0.u_ram )
    `CLEAR_SRAM(dut.u_stream3.\u_tap_bank.u_bank1.u_ram )
`else
    `CLEAR_SRAM(dut.\u_tap_bank.u_bank0.u_ram )
    `CLEAR_SRAM(dut.\u_tap_bank.u_bank1.u_ram )
`endif
  end

  // ------------------------------------------------------------ clocks
  // test_clk is driven by the shift and capture tasks alone. A free-running
  // generator that they start and stop gave one pulse more after each load.
  initial begin
    clk_sample = 1'b0;
    clk_fabric = 1'b0;
    test_clk   = 1'b0;
    fork
      forever #(SAMPLE_PERIOD / 2.0) clk_sample = ~clk_sample;
      forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
    join_none
  end

  // ------------------------------------------------------------ shift
  // Group k holds the chains that shift on phase k, as the chain
  // description gives them in GROUP_MASK. A group shifts on the test_clk
  // pulse k cycles after the cycle in which scan_phase is high, and its scan
  // ports are strobed and driven at the falling edge of that cycle.
  `include "groups.svh"

  task automatic shift(input int load, ref logic [WIDTH-1:0] vectors [PULSES], inout int phase);
    int pulses [GROUPS];

    foreach (pulses[g])
      pulses[g] = 0;
    for (int i = 0; i < WIDTH; i++)
      scan_in[i] = vectors[0][i];

    while (pulses[GROUPS-1] < PULSES) begin
      #(SHIFT_CYCLE / 2.0);
      test_clk = 1'b1;
      #(SHIFT_CYCLE / 2.0);
      test_clk = 1'b0;
      if (scan_phase === 1'b1)
        phase = 0;
      else if (phase >= 0)
        phase = (phase + 1) % GROUPS;
      if (phase >= 0) begin
        pulses[phase]++;
        $fdisplay(strobes, "strobe %0d %0d %0d %h", load, phase, pulses[phase], scan_out);
        if (pulses[phase] < PULSES) begin
          for (int i = 0; i < WIDTH; i++) begin
            if (GROUP_MASK[phase][i])
              scan_in[i] = vectors[pulses[phase]][i];
          end
        end
        if (load == 1 && phase == GROUPS - 1)
          record_activity(pulses[phase]);
      end
    end
    #(TEST_PERIOD);
  endtask

  // ------------------------------------------------------------ activity
  // With +activity=FILE the run dumps the design's switching activity over
  // WINDOW pulses of every group from the middle of the first load, when
  // every chain holds pattern data, and ends with the window. The window
  // opens and closes at a falling test_clk edge after the last group's
  // pulse, so it spans whole shift periods. The simulator's SAIF writer
  // keeps counting until the run ends and takes its duration from time
  // zero, so the window's times go to the strobe file for rescaling.
  task automatic record_activity(input int pulse);
    if (activity_file == "")
      return;
    if (pulse == PULSES / 2) begin
      window_start = $time;
      $dumpfile(activity_file);
      $dumpvars(0, dut);
    end
    else if (pulse == PULSES / 2 + WINDOW) begin
      $fdisplay(strobes, "window %0d %0d", window_start, $time);
      $fclose(strobes);
      $finish;
    end
  endtask

  // ------------------------------------------------------------ capture
  // The block takes its launch and capture pulses 12 cycles of each clock
  // after scan_en falls. The partition gets two clk pulses one sample period
  // apart. scan_en falls a quarter period after a sample edge, so that no
  // clock edge meets it.
  task automatic capture();
    #(TEST_PERIOD);
`ifdef TOP_LEVEL
    @(posedge clk_sample);
`endif
    #(SAMPLE_PERIOD / 4.0);
    scan_en        = 1'b0;
    capture_window = 1'b1;
    $fdisplay(strobes, "fall %0d", $time);
`ifdef TOP_LEVEL
    repeat (30) @(posedge clk_fabric);
`else
    #(SHIFT_PERIOD);
    repeat (2) begin
      test_clk = 1'b1;
      #(SAMPLE_PERIOD / 2.0);
      test_clk = 1'b0;
      #(SAMPLE_PERIOD / 2.0);
    end
    #(SHIFT_PERIOD);
`endif
    probe_enables();
    capture_window = 1'b0;
    scan_en        = 1'b1;
    #(10.0 * TEST_PERIOD);
  endtask

  // edges while scan_en is low, each probed 1 ps later
`ifdef TOP_LEVEL
  always @(posedge clk_sample) begin
    if (capture_window)
      $fdisplay(strobes, "edge clk_sample %0d", $time);
  end

  always @(posedge clk_fabric) begin
    if (capture_window)
      $fdisplay(strobes, "edge clk_fabric %0d", $time);
  end

  always @(posedge clk_sample or posedge clk_fabric) begin
    if (capture_window) begin
      #1;
      probe_toggles();
    end
  end
`else
  always @(posedge test_clk) begin
    if (capture_window) begin
      $fdisplay(strobes, "edge clk %0d", $time);
      #1;
      probe_toggles();
    end
  end
`endif

  // ------------------------------------------------------------ flop states
  // The generated tasks print, for every chain's flops in shift order, QN,
  // SE and the toggle that the flop models invert on every clock pulse.
  `include "probes.svh"

  // ------------------------------------------------------------ sequence
  initial begin
    string vector_folder;
    int    phase;

    if (!$value$plusargs("vectors=%s", vector_folder))
      $fatal(1, "no +vectors= folder");
    $readmemh({vector_folder, "/first_load.hex"}, first_load);
    $readmemh({vector_folder, "/second_load.hex"}, second_load);
    strobes = $fopen({vector_folder, "/strobes.txt"}, "w");
    if (!$value$plusargs("activity=%s", activity_file))
      activity_file = "";

    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    rst_sample_n   = 1'b0;
    rst_fabric_n   = 1'b0;
    capture_window = 1'b0;
    phase          = -1;

    // resets and the shift-phase control leave their reset states
    repeat (8) @(posedge clk_fabric);
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (8) @(posedge clk_fabric);
    test_mode = 1'b1;
    repeat (4) @(posedge clk_fabric);
    scan_en = 1'b1;
    repeat (2) @(posedge clk_fabric);

    shift(1, first_load, phase);
    probe_chains(1);
    capture();
    probe_chains(2);
    $fdisplay(strobes, "snapshot %h", scan_out);
    shift(2, second_load, phase);

    $fclose(strobes);
    $finish;
  end

endmodule
