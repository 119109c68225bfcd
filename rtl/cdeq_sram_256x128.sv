// ============================================================================
// cdeq_sram_256x128.sv : tap library SRAM wrapper
// ============================================================================

module cdeq_sram_256x128
  import cdeq_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                enable,
  input  logic                write_enable,
  input  logic [LIB_ADDR-1:0] address,
  input  logic [LIB_BITS-1:0] write_data,
  output logic [LIB_BITS-1:0] read_data
);

  logic macro_enable;
  logic macro_write;

  // Shift patterns must never reach the library.
  assign macro_enable = enable && !scan_en;
  assign macro_write  = write_enable && !scan_en;

  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (macro_write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule
