// ============================================================================
// cdeq_tap_bank.sv : ping-pong raw tap banks
// ============================================================================

module cdeq_tap_bank
  import cdeq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 bank_select,
  input  logic                 combiner_busy,
  output logic                 bank_active,

  input  logic                 write_enable,
  input  logic [BANK_ADDR-1:0] write_address,
  input  logic [BANK_BITS-1:0] write_data,

  input  logic                 read_enable,
  input  logic [BANK_ADDR-1:0] read_address,
  output logic [BANK_BITS-1:0] read_data
);

  // ------------------------------------------------------------ bank role
  // The role follows the request only while the combiner is idle, so a
  // read in flight never changes banks.
  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_active <= 1'b0;
    else if (!combiner_busy)
      bank_active <= bank_select;
  end

  // ------------------------------------------------------------ steering
  // Writes that arrive during reset are dropped
  logic                 write_accept;
  logic                 bank0_enable;
  logic                 bank0_write;
  logic [BANK_ADDR-1:0] bank0_address;
  logic [BANK_BITS-1:0] bank0_data;
  logic                 bank1_enable;
  logic                 bank1_write;
  logic [BANK_ADDR-1:0] bank1_address;
  logic [BANK_BITS-1:0] bank1_data;

  assign write_accept = write_enable & rst_n;

  assign bank0_enable  = bank_active ? write_accept : read_enable;
  assign bank0_write   = bank_active & write_accept;
  assign bank0_address = bank_active ? write_address : read_address;

  assign bank1_enable  = bank_active ? read_enable : write_accept;
  assign bank1_write   = ~bank_active & write_accept;
  assign bank1_address = bank_active ? read_address : write_address;

  // ------------------------------------------------------------ banks
  cdeq_sram_128x64 u_bank0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (bank0_enable),
    .write_enable (bank0_write),
    .address      (bank0_address),
    .write_data   (write_data),
    .read_data    (bank0_data)
  );

  cdeq_sram_128x64 u_bank1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (bank1_enable),
    .write_enable (bank1_write),
    .address      (bank1_address),
    .write_data   (write_data),
    .read_data    (bank1_data)
  );

  assign read_data = bank_active ? bank1_data : bank0_data;

endmodule
