// ============================================================================
// cdeq_sram_128x64.sv : tap bank SRAM wrapper
// ============================================================================

module cdeq_sram_128x64
  import cdeq_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 enable,
  input  logic                 write_enable,
  input  logic [BANK_ADDR-1:0] address,
  input  logic [BANK_BITS-1:0] write_data,
  output logic [BANK_BITS-1:0] read_data
);

  // Shift patterns must neither write nor read the array
  logic macro_enable;
  logic macro_write;

  assign macro_enable = enable & ~scan_en;
  assign macro_write  = write_enable & ~scan_en;

  fakeram7_128x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (macro_write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule
