// ============================================================================
// cdeq_ahb_regs.sv : AHB-Lite slave and fabric registers
// ============================================================================

module cdeq_ahb_regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_port_n,
  input  logic        release_n,

  input  logic        ahb_hsel,
  input  logic [9:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        bridge_start,
  output logic [5:0]  bridge_address,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ready,
  input  logic        bridge_done,
  input  logic        bridge_abort,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata,
  input  logic        sample_reset,
  input  logic        sample_busy
);

  localparam logic [31:0] ID_VALUE  = 32'h4344_4551;
  localparam logic [2:0]  SIZE_WORD = 3'b010;

  typedef enum logic [1:0] {
    AHB_IDLE,
    AHB_ERROR,
    AHB_START,
    AHB_WAIT
  } ahb_state_t;

  ahb_state_t  state;
  ahb_state_t  state_next;
  logic        hreadyout_q;
  logic        hreadyout_next;
  logic        hresp_next;
  logic [31:0] hrdata_next;

  logic        transfer;
  logic        fabric_space;
  logic        sample_space;
  logic        early_error;
  logic [31:0] fabric_rdata;
  logic [5:0]  data_address;
  logic        data_write;
  logic [31:0] data_wdata;
  logic [1:0]  settle;

  // ------------------------------------------------------------ address phase
  assign transfer     = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign fabric_space = ahb_haddr[9:3] == 7'd0;
  assign sample_space = ahb_haddr[9:8] == 2'b01;

  assign early_error = ahb_hsize != SIZE_WORD
                    || ahb_haddr[1:0] != 2'b00
                    || !(fabric_space || sample_space)
                    || (fabric_space && ahb_hwrite)
                    || (sample_space && sample_reset);

  assign fabric_rdata = ahb_haddr[2] ? {30'd0, sample_busy, sample_reset} : ID_VALUE;

  always_ff @(posedge clk) begin
    if (transfer) begin
      data_address <= ahb_haddr[7:2];
      data_write   <= ahb_hwrite;
    end
  end

  // ------------------------------------------------------------ bridged access
  // The write data is taken in the first cycle of the data phase, and the
  // request waits two more cycles. A fabric reset asserted before that
  // first edge, when the master may no longer drive valid data, reaches
  // the domain reset by then, so the access is not started at all.
  always_ff @(posedge clk) begin
    if (state != AHB_START)
      settle <= 2'd0;
    else if (settle != 2'd2)
      settle <= settle + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (state == AHB_START && settle == 2'd0)
      data_wdata <= ahb_hwdata;
  end

  assign bridge_start   = state == AHB_START && settle == 2'd2 && bridge_ready;
  assign bridge_address = data_address;
  assign bridge_write   = data_write;
  assign bridge_wdata   = data_wdata;

  // ------------------------------------------------------------ response
  always_comb begin
    state_next     = state;
    hreadyout_next = hreadyout_q;
    hresp_next     = ahb_hresp;
    hrdata_next    = '0;

    case (state)
      AHB_IDLE: begin
        hreadyout_next = 1'b1;
        hresp_next     = 1'b0;
        if (transfer && early_error) begin
          state_next     = AHB_ERROR;
          hreadyout_next = 1'b0;
          hresp_next     = 1'b1;
        end else if (transfer && fabric_space) begin
          hrdata_next = fabric_rdata;
        end else if (transfer) begin
          state_next     = AHB_START;
          hreadyout_next = 1'b0;
        end
      end

      AHB_ERROR: begin
        state_next     = AHB_IDLE;
        hreadyout_next = 1'b1;
      end

      AHB_START: begin
        if (sample_reset) begin
          state_next = AHB_ERROR;
          hresp_next = 1'b1;
        end else if (bridge_start) begin
          state_next = AHB_WAIT;
        end
      end

      AHB_WAIT: begin
        if (bridge_abort || (bridge_done && bridge_error)) begin
          state_next = AHB_ERROR;
          hresp_next = 1'b1;
        end else if (bridge_done) begin
          state_next     = AHB_IDLE;
          hreadyout_next = 1'b1;
          hrdata_next    = bridge_rdata;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state         <= AHB_IDLE;
      hreadyout_q   <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else begin
      state         <= state_next;
      hreadyout_q   <= hreadyout_next;
      ahb_hresp     <= hresp_next;
      ahb_hrdata    <= hrdata_next;
    end
  end

  // ------------------------------------------------------------ ready
  // HREADYOUT is high while the reset port is asserted, as AHB-Lite asks,
  // and low from its release until the domain reset ends, so a transfer
  // presented in that window waits instead of being dropped. The release
  // stage falls with the port at once, so even a pulse shorter than the
  // synchronizer keeps it low until the domain reset it causes has ended.
  assign ahb_hreadyout = !reset_port_n || (release_n && reset_n && hreadyout_q);

endmodule
