// ============================================================================
// cdeq_tap_library.sv : tap library SRAMs and their staging registers
// ============================================================================

module cdeq_tap_library
  import cdeq_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic                request_valid,
  input  logic [5:0]          request_address,
  input  logic                request_write,
  input  logic [31:0]         request_wdata,
  output logic                hit,
  output logic                error,
  output logic [31:0]         rdata,

  output logic                access,
  input  logic                refill_read,
  input  logic [LIB_ADDR-1:0] refill_address,
  output logic [LIB_BITS-1:0] sram0_data,
  output logic [LIB_BITS-1:0] sram1_data
);

  // ------------------------------------------------------------ register map
  localparam logic [5:0]  REG_LIB_ADDR  = 6'h08;
  localparam logic [5:0]  REG_LIB_CMD   = 6'h09;
  localparam logic [5:0]  REG_LIB_DATA0 = 6'h0C;
  localparam logic [31:0] CMD_WRITE     = 32'd1;
  localparam logic [31:0] CMD_READ      = 32'd2;

  logic [LIB_ADDR:0]   library_address;
  logic [LIB_BITS-1:0] library_data;
  logic [31:0]         library_word [LIB_BITS / 32];
  logic                command_valid;
  logic                command_write;
  logic                read_pending;

  logic                address_hit;
  logic                command_hit;
  logic                data_hit;
  logic [1:0]          data_word;
  logic                command_known;
  logic [1:0]          sram_select;
  logic [1:0]          sram_enable;
  logic [1:0]          sram_write;
  logic [LIB_ADDR-1:0] sram_address;

  // ------------------------------------------------------------ decode
  assign address_hit = request_address == REG_LIB_ADDR;
  assign command_hit = request_address == REG_LIB_CMD;
  assign data_hit    = request_address[5:2] == REG_LIB_DATA0[5:2];
  assign data_word   = request_address[1:0];

  assign command_known = request_wdata == CMD_WRITE || request_wdata == CMD_READ;

  assign hit   = address_hit || command_hit || data_hit;
  assign error = command_hit && !(request_write && command_known);
  assign rdata = address_hit ? 32'(library_address)
               : data_hit    ? library_word[data_word]
               :               '0;

  // ------------------------------------------------------------ registers
  always_ff @(posedge clk) begin
    if (!reset_n)
      library_address <= '0;
    else if (request_valid && request_write && address_hit)
      library_address <= request_wdata[LIB_ADDR:0];
  end

  // SRAM read data arrives one cycle after the SRAM access.
  logic [LIB_BITS-1:0] read_data;

  assign read_data = library_address[LIB_ADDR] ? sram1_data : sram0_data;

  for (genvar w = 0; w < LIB_BITS / 32; w++) begin : g_word
    always_ff @(posedge clk) begin
      if (!reset_n)
        library_word[w] <= '0;
      else if (read_pending)
        library_word[w] <= read_data[32 * w +: 32];
      else if (request_valid && request_write && data_hit && data_word == w)
        library_word[w] <= request_wdata;
    end

    assign library_data[32 * w +: 32] = library_word[w];
  end

  // ------------------------------------------------------------ SRAM access
  // A command takes both SRAMs in the cycle after its request, and the
  // loader holds.
  always_ff @(posedge clk) begin
    if (!reset_n)
      command_valid <= 1'b0;
    else
      command_valid <= request_valid && request_write && command_hit && command_known;
  end

  always_ff @(posedge clk) begin
    command_write <= request_wdata == CMD_WRITE;
  end

  assign access = command_valid;

  assign sram_select[0] = command_valid && !library_address[LIB_ADDR];
  assign sram_select[1] = command_valid && library_address[LIB_ADDR];
  assign sram_enable[0] = refill_read || sram_select[0];
  assign sram_enable[1] = refill_read || sram_select[1];
  assign sram_write[0]  = sram_select[0] && command_write;
  assign sram_write[1]  = sram_select[1] && command_write;
  assign sram_address   = command_valid ? library_address[LIB_ADDR-1:0] : refill_address;

  always_ff @(posedge clk) begin
    if (!reset_n)
      read_pending <= 1'b0;
    else
      read_pending <= command_valid && !command_write;
  end

  // The staging registers must hold from a command to the end of its read,
  // which the spacing of bridged requests ensures.
  command_undisturbed: assert property (
    @(posedge clk) disable iff (!reset_n)
    command_valid || read_pending |-> !request_valid
  ) else $error("register request during a library command");

  cdeq_sram_256x128 u_sram0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (sram_enable[0]),
    .write_enable (sram_write[0]),
    .address      (sram_address),
    .write_data   (library_data),
    .read_data    (sram0_data)
  );

  cdeq_sram_256x128 u_sram1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (sram_enable[1]),
    .write_enable (sram_write[1]),
    .address      (sram_address),
    .write_data   (library_data),
    .read_data    (sram1_data)
  );

endmodule
