// ============================================================================
// rishi_cdeq.sv : four-stream chromatic dispersion equalizer
// ============================================================================

module rishi_cdeq
  import cdeq_pkg::*;
(
  input  logic                            clk_sample,
  input  logic                            clk_fabric,
  input  logic                            test_clk,
  input  logic                            rst_sample_n,
  input  logic                            rst_fabric_n,

  input  logic [STREAMS-1:0]              rx_valid,
  input  logic [STREAMS-1:0]              rx_sof,
  input  logic [STREAMS*DIN_WIDTH-1:0]    rx_data,
  output logic [STREAMS-1:0]              eq_valid,
  output logic [STREAMS-1:0]              eq_sof,
  output logic [STREAMS*DOUT_WIDTH-1:0]   eq_data,

  input  logic                            ahb_hsel,
  input  logic [9:0]                      ahb_haddr,
  input  logic [1:0]                      ahb_htrans,
  input  logic                            ahb_hwrite,
  input  logic [2:0]                      ahb_hsize,
  input  logic [2:0]                      ahb_hburst,
  input  logic [3:0]                      ahb_hprot,
  input  logic [31:0]                     ahb_hwdata,
  input  logic                            ahb_hready,
  output logic                            ahb_hreadyout,
  output logic [31:0]                     ahb_hrdata,
  output logic                            ahb_hresp,
  output logic                            irq,

  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [SCAN_CHAINS-1:0]          scan_in,
  output logic [SCAN_CHAINS-1:0]          scan_out,
  output logic                            scan_phase
);

  // ------------------------------------------------------------ clocks and resets
  logic [STREAMS-1:0] clk_stream;
  logic               clk_top_sample;
  logic               clk_top_fabric;
  logic               sample_reset_n;
  logic               fabric_reset_n;
  logic               fabric_release_n;

  // ------------------------------------------------------------ register access
  logic        bridge_start;
  logic [5:0]  bridge_address;
  logic        bridge_write;
  logic [31:0] bridge_wdata;
  logic        bridge_ready;
  logic        bridge_done;
  logic        bridge_abort;
  logic        bridge_error;
  logic [31:0] bridge_rdata;
  logic        sample_reset;
  logic        sample_busy;

  logic        request_valid;
  logic [5:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        loader_hit;
  logic        loader_error;
  logic [31:0] loader_rdata;
  logic        library_hit;
  logic        library_error;
  logic [31:0] library_rdata;
  logic        sample_irq;

  // ------------------------------------------------------------ library and loader
  logic                library_access;
  logic                refill_read;
  logic [LIB_ADDR-1:0] refill_address;
  logic [LIB_BITS-1:0] sram0_data;
  logic [LIB_BITS-1:0] sram1_data;

  // ------------------------------------------------------------ partitions
  logic [STREAMS-1:0]                 stream_reset_n;
  logic [STREAMS-1:0]                 din_valid;
  logic [STREAMS-1:0]                 din_sof;
  logic [STREAMS-1:0][DIN_WIDTH-1:0]  din_data;
  logic [STREAMS-1:0]                 dout_valid;
  logic [STREAMS-1:0]                 dout_sof;
  logic [STREAMS-1:0][DOUT_WIDTH-1:0] dout_data;
  logic [STREAMS-1:0]                 bank_wr_en;
  logic [STREAMS-1:0][BANK_ADDR-1:0]  bank_wr_addr;
  logic [STREAMS-1:0][BANK_BITS-1:0]  bank_wr_data;
  logic [STREAMS-1:0]                 bank_active;
  logic [STREAMS-1:0]                 cfg_bank_select;
  logic [STREAMS-1:0]                 tap_load;
  logic [STREAMS-1:0][SET_BITS-1:0]   tap_set;
  logic [STREAMS-1:0]                 tap_busy;
  logic [STREAMS-1:0]                 tap_pending;

  // ------------------------------------------------------------ shift-clock phase control
  cdeq_shift_clock u_shift_clock (
    .clk_sample     (clk_sample),
    .clk_fabric     (clk_fabric),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .clk_stream     (clk_stream),
    .clk_top_sample (clk_top_sample),
    .clk_top_fabric (clk_top_fabric),
    .scan_phase     (scan_phase)
  );

  cdeq_reset_sync u_sample_reset (
    .clk          (clk_top_sample),
    .reset_port_n (rst_sample_n),
    .test_mode    (test_mode),
    .release_n    (),
    .reset_n      (sample_reset_n)
  );

  cdeq_reset_sync u_fabric_reset (
    .clk          (clk_top_fabric),
    .reset_port_n (rst_fabric_n),
    .test_mode    (test_mode),
    .release_n    (fabric_release_n),
    .reset_n      (fabric_reset_n)
  );

  // ------------------------------------------------------------ fabric domain
  cdeq_ahb_regs u_ahb_regs (
    .clk            (clk_top_fabric),
    .reset_n        (fabric_reset_n),
    .reset_port_n   (rst_fabric_n),
    .release_n      (fabric_release_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .bridge_start   (bridge_start),
    .bridge_address (bridge_address),
    .bridge_write   (bridge_write),
    .bridge_wdata   (bridge_wdata),
    .bridge_ready   (bridge_ready),
    .bridge_done    (bridge_done),
    .bridge_abort   (bridge_abort),
    .bridge_error   (bridge_error),
    .bridge_rdata   (bridge_rdata),
    .sample_reset   (sample_reset),
    .sample_busy    (sample_busy)
  );

  cdeq_sync u_irq_sync (
    .clk      (clk_top_fabric),
    .data_in  (sample_irq),
    .data_out (irq)
  );

  // ------------------------------------------------------------ domain bridge
  cdeq_domain_bridge u_bridge (
    .clk_fabric      (clk_top_fabric),
    .fabric_reset_n  (fabric_reset_n),
    .start           (bridge_start),
    .start_address   (bridge_address),
    .start_write     (bridge_write),
    .start_wdata     (bridge_wdata),
    .ready           (bridge_ready),
    .done            (bridge_done),
    .abort           (bridge_abort),
    .result_error    (bridge_error),
    .result_rdata    (bridge_rdata),
    .sample_reset    (sample_reset),
    .sample_busy     (sample_busy),
    .clk_sample      (clk_top_sample),
    .sample_reset_n  (sample_reset_n),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .loader_hit      (loader_hit),
    .loader_error    (loader_error),
    .loader_rdata    (loader_rdata),
    .library_hit     (library_hit),
    .library_error   (library_error),
    .library_rdata   (library_rdata)
  );

  // ------------------------------------------------------------ sample domain
  cdeq_tap_library u_tap_library (
    .clk             (clk_top_sample),
    .reset_n         (sample_reset_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .hit             (library_hit),
    .error           (library_error),
    .rdata           (library_rdata),
    .access          (library_access),
    .refill_read     (refill_read),
    .refill_address  (refill_address),
    .sram0_data      (sram0_data),
    .sram1_data      (sram1_data)
  );

  cdeq_loader u_loader (
    .clk             (clk_top_sample),
    .reset_n         (sample_reset_n),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata[23:0]),
    .hit             (loader_hit),
    .error           (loader_error),
    .rdata           (loader_rdata),
    .irq             (sample_irq),
    .library_access  (library_access),
    .refill_read     (refill_read),
    .refill_address  (refill_address),
    .sram0_data      (sram0_data),
    .sram1_data      (sram1_data),
    .frame_valid     (din_valid[0]),
    .frame_sof       (din_sof[0]),
    .stream_reset_n  (stream_reset_n),
    .bank_wr_en      (bank_wr_en),
    .bank_wr_addr    (bank_wr_addr),
    .bank_wr_data    (bank_wr_data),
    .cfg_bank_select (cfg_bank_select),
    .tap_load        (tap_load),
    .tap_set         (tap_set),
    .bank_active     (bank_active),
    .tap_busy        (tap_busy),
    .tap_pending     (tap_pending)
  );

  // ------------------------------------------------------------ input port registers
  cdeq_port_regs #(.WIDTH(DIN_WIDTH)) u_rx_port0 (
    .clk       (clk_top_sample),
    .reset_n   (sample_reset_n),
    .valid_in  (rx_valid[0]),
    .sof_in    (rx_sof[0]),
    .data_in   (rx_data[0*DIN_WIDTH +: DIN_WIDTH]),
    .valid_out (din_valid[0]),
    .sof_out   (din_sof[0]),
    .data_out  (din_data[0])
  );

  cdeq_port_regs #(.WIDTH(DIN_WIDTH)) u_rx_port1 (
    .clk       (clk_top_sample),
    .reset_n   (sample_reset_n),
    .valid_in  (rx_valid[1]),
    .sof_in    (rx_sof[1]),
    .data_in   (rx_data[1*DIN_WIDTH +: DIN_WIDTH]),
    .valid_out (din_valid[1]),
    .sof_out   (din_sof[1]),
    .data_out  (din_data[1])
  );

  cdeq_port_regs #(.WIDTH(DIN_WIDTH)) u_rx_port2 (
    .clk       (clk_top_sample),
    .reset_n   (sample_reset_n),
    .valid_in  (rx_valid[2]),
    .sof_in    (rx_sof[2]),
    .data_in   (rx_data[2*DIN_WIDTH +: DIN_WIDTH]),
    .valid_out (din_valid[2]),
    .sof_out   (din_sof[2]),
    .data_out  (din_data[2])
  );

  cdeq_port_regs #(.WIDTH(DIN_WIDTH)) u_rx_port3 (
    .clk       (clk_top_sample),
    .reset_n   (sample_reset_n),
    .valid_in  (rx_valid[3]),
    .sof_in    (rx_sof[3]),
    .data_in   (rx_data[3*DIN_WIDTH +: DIN_WIDTH]),
    .valid_out (din_valid[3]),
    .sof_out   (din_sof[3]),
    .data_out  (din_data[3])
  );

  // ------------------------------------------------------------ partitions
  cdeq_stream u_stream0 (
    .clk             (clk_stream[0]),
    .rst_n           (stream_reset_n[0]),
    .din_valid       (din_valid[0]),
    .din_sof         (din_sof[0]),
    .din_data        (din_data[0]),
    .dout_valid      (dout_valid[0]),
    .dout_sof        (dout_sof[0]),
    .dout_data       (dout_data[0]),
    .bank_wr_en      (bank_wr_en[0]),
    .bank_wr_addr    (bank_wr_addr[0]),
    .bank_wr_data    (bank_wr_data[0]),
    .bank_active     (bank_active[0]),
    .cfg_bank_select (cfg_bank_select[0]),
    .tap_load        (tap_load[0]),
    .tap_set         (tap_set[0]),
    .tap_busy        (tap_busy[0]),
    .tap_pending     (tap_pending[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0*STREAM_CHAINS +: STREAM_CHAINS]),
    .scan_out        (scan_out[0*STREAM_CHAINS +: STREAM_CHAINS])
  );

  cdeq_stream u_stream1 (
    .clk             (clk_stream[1]),
    .rst_n           (stream_reset_n[1]),
    .din_valid       (din_valid[1]),
    .din_sof         (din_sof[1]),
    .din_data        (din_data[1]),
    .dout_valid      (dout_valid[1]),
    .dout_sof        (dout_sof[1]),
    .dout_data       (dout_data[1]),
    .bank_wr_en      (bank_wr_en[1]),
    .bank_wr_addr    (bank_wr_addr[1]),
    .bank_wr_data    (bank_wr_data[1]),
    .bank_active     (bank_active[1]),
    .cfg_bank_select (cfg_bank_select[1]),
    .tap_load        (tap_load[1]),
    .tap_set         (tap_set[1]),
    .tap_busy        (tap_busy[1]),
    .tap_pending     (tap_pending[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1*STREAM_CHAINS +: STREAM_CHAINS]),
    .scan_out        (scan_out[1*STREAM_CHAINS +: STREAM_CHAINS])
  );

  cdeq_stream u_stream2 (
    .clk             (clk_stream[2]),
    .rst_n           (stream_reset_n[2]),
    .din_valid       (din_valid[2]),
    .din_sof         (din_sof[2]),
    .din_data        (din_data[2]),
    .dout_valid      (dout_valid[2]),
    .dout_sof        (dout_sof[2]),
    .dout_data       (dout_data[2]),
    .bank_wr_en      (bank_wr_en[2]),
    .bank_wr_addr    (bank_wr_addr[2]),
    .bank_wr_data    (bank_wr_data[2]),
    .bank_active     (bank_active[2]),
    .cfg_bank_select (cfg_bank_select[2]),
    .tap_load        (tap_load[2]),
    .tap_set         (tap_set[2]),
    .tap_busy        (tap_busy[2]),
    .tap_pending     (tap_pending[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2*STREAM_CHAINS +: STREAM_CHAINS]),
    .scan_out        (scan_out[2*STREAM_CHAINS +: STREAM_CHAINS])
  );

  cdeq_stream u_stream3 (
    .clk             (clk_stream[3]),
    .rst_n           (stream_reset_n[3]),
    .din_valid       (din_valid[3]),
    .din_sof         (din_sof[3]),
    .din_data        (din_data[3]),
    .dout_valid      (dout_valid[3]),
    .dout_sof        (dout_sof[3]),
    .dout_data       (dout_data[3]),
    .bank_wr_en      (bank_wr_en[3]),
    .bank_wr_addr    (bank_wr_addr[3]),
    .bank_wr_data    (bank_wr_data[3]),
    .bank_active     (bank_active[3]),
    .cfg_bank_select (cfg_bank_select[3]),
    .tap_load        (tap_load[3]),
    .tap_set         (tap_set[3]),
    .tap_busy        (tap_busy[3]),
    .tap_pending     (tap_pending[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3*STREAM_CHAINS +: STREAM_CHAINS]),
    .scan_out        (scan_out[3*STREAM_CHAINS +: STREAM_CHAINS])
  );

  // Top chains are inserted after synthesis.
  assign scan_out[SCAN_CHAINS-1:STREAMS*STREAM_CHAINS] = '0;

  // ------------------------------------------------------------ output port registers
  cdeq_port_regs #(.WIDTH(DOUT_WIDTH), .ZERO_INVALID(1'b1)) u_eq_port0 (
    .clk       (clk_top_sample),
    .reset_n   (sample_reset_n),
    .valid_in  (dout_valid[0]),
    .sof_in    (dout_sof[0]),
    .data_in   (dout_data[0]),
    .valid_out (eq_valid[0]),
    .sof_out   (eq_sof[0]),
    .data_out  (eq_data[0*DOUT_WIDTH +: DOUT_WIDTH])
  );

  cdeq_port_regs #(.WIDTH(DOUT_WIDTH), .ZERO_INVALID(1'b1)) u_eq_port1 (
    .clk       (clk_top_sample),
    .reset_n   (sample_reset_n),
    .valid_in  (dout_valid[1]),
    .sof_in    (dout_sof[1]),
    .data_in   (dout_data[1]),
    .valid_out (eq_valid[1]),
    .sof_out   (eq_sof[1]),
    .data_out  (eq_data[1*DOUT_WIDTH +: DOUT_WIDTH])
  );

  cdeq_port_regs #(.WIDTH(DOUT_WIDTH), .ZERO_INVALID(1'b1)) u_eq_port2 (
    .clk       (clk_top_sample),
    .reset_n   (sample_reset_n),
    .valid_in  (dout_valid[2]),
    .sof_in    (dout_sof[2]),
    .data_in   (dout_data[2]),
    .valid_out (eq_valid[2]),
    .sof_out   (eq_sof[2]),
    .data_out  (eq_data[2*DOUT_WIDTH +: DOUT_WIDTH])
  );

  cdeq_port_regs #(.WIDTH(DOUT_WIDTH), .ZERO_INVALID(1'b1)) u_eq_port3 (
    .clk       (clk_top_sample),
    .reset_n   (sample_reset_n),
    .valid_in  (dout_valid[3]),
    .sof_in    (dout_sof[3]),
    .data_in   (dout_data[3]),
    .valid_out (eq_valid[3]),
    .sof_out   (eq_sof[3]),
    .data_out  (eq_data[3*DOUT_WIDTH +: DOUT_WIDTH])
  );

endmodule
