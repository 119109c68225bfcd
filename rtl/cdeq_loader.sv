// ============================================================================
// cdeq_loader.sv : bank refill, dispersion sweep and sample registers
// ============================================================================

module cdeq_loader
  import cdeq_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,

  input  logic                               request_valid,
  input  logic [5:0]                         request_address,
  input  logic                               request_write,
  input  logic [23:0]                        request_wdata,
  output logic                               hit,
  output logic                               error,
  output logic [31:0]                        rdata,
  output logic                               irq,

  input  logic                               library_access,
  output logic                               refill_read,
  output logic [LIB_ADDR-1:0]                refill_address,
  input  logic [LIB_BITS-1:0]                sram0_data,
  input  logic [LIB_BITS-1:0]                sram1_data,

  input  logic                               frame_valid,
  input  logic                               frame_sof,

  output logic [STREAMS-1:0]                 stream_reset_n,
  output logic [STREAMS-1:0]                 bank_wr_en,
  output logic [STREAMS-1:0][BANK_ADDR-1:0]  bank_wr_addr,
  output logic [STREAMS-1:0][BANK_BITS-1:0]  bank_wr_data,
  output logic [STREAMS-1:0]                 cfg_bank_select,
  output logic [STREAMS-1:0]                 tap_load,
  output logic [STREAMS-1:0][SET_BITS-1:0]   tap_set,
  input  logic [STREAMS-1:0]                 bank_active,
  input  logic [STREAMS-1:0]                 tap_busy,
  input  logic [STREAMS-1:0]                 tap_pending
);

  // ------------------------------------------------------------ register map
  localparam logic [5:0] REG_CTRL         = 6'h00;
  localparam logic [5:0] REG_STATUS       = 6'h01;
  localparam logic [5:0] REG_IRQ_STATUS   = 6'h02;
  localparam logic [5:0] REG_IRQ_ENABLE   = 6'h03;
  localparam logic [5:0] REG_REFILL       = 6'h04;
  localparam logic [5:0] REG_SWEEP_CFG    = 6'h05;
  localparam logic [5:0] REG_TAP_SELECT   = 6'h06;
  localparam logic [5:0] REG_SWEEP_STATUS = 6'h07;

  // ------------------------------------------------------------ limits
  localparam int                  REFILL_WORDS = 2 * BANK_SETS;
  localparam logic [6:0]          LAST_READ    = 7'(REFILL_WORDS - 1);
  localparam logic [6:0]          FIRST_MAX    = 7'(SETTINGS - BANK_SETS);
  localparam logic [SET_BITS-1:0] SET_MAX      = SET_BITS'(BANK_SETS - 1);

  // A command reaches a partition through its channel register, takes
  // effect there one cycle later, and the status comes back through
  // another register, so status is trusted only this many cycles after
  // the last command.
  localparam logic [1:0]          STATUS_DELAY = 2'd3;

  typedef enum logic [2:0] {
    REFILL_IDLE,
    REFILL_ROLES,
    REFILL_READ,
    REFILL_DRAIN,
    REFILL_FINISH
  } refill_state_t;

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_SWAP,
    SWEEP_DWELL,
    SWEEP_NEXT
  } sweep_state_t;

  // registers
  logic                  sweep_enable;
  logic                  sweep_loop;
  logic [1:0]            irq_status;
  logic [1:0]            irq_enable;
  logic [6:0]            refill_first;
  logic [SET_BITS-1:0]   first_candidate;
  logic [SET_BITS-1:0]   last_candidate;
  logic [7:0]            dwell;
  logic [SET_BITS-1:0]   candidate;

  // partition status
  logic [STREAMS-1:0]    active_status;
  logic [STREAMS-1:0]    busy_status;
  logic [STREAMS-1:0]    pending_status;
  logic [1:0]            status_wait;
  logic                  settled;
  logic [STREAMS-1:0]    stream_busy;
  logic                  roles_settled;
  logic                  combiners_idle;

  // refill
  refill_state_t         refill_state;
  logic                  refill_busy;
  logic                  role;
  logic                  banks_valid;
  logic [6:0]            read_count;
  logic                  data_valid;
  logic [6:0]            data_count;
  logic                  half_valid;
  logic [6:0]            half_count;
  logic [LIB_BITS-1:0]   sram_data [2];
  logic [BANK_BITS-1:0]  upper_half [2];
  logic                  role_flip;
  logic                  refill_done;
  logic [STREAMS-1:0]    first_word;
  logic [STREAMS-1:0]    second_word;

  // sweep
  sweep_state_t          sweep_state;
  logic                  sweep_busy;
  logic                  sweep_ready;
  logic                  sweep_start;
  logic                  sweep_resume;
  logic                  sweep_advance;
  logic                  sweep_finish;
  logic                  sweep_load;
  logic                  restart;
  logic                  at_last;
  logic [SET_BITS-1:0]   next_candidate;
  logic [7:0]            dwell_count;
  logic                  frame;

  // register access
  logic                  register_write;
  logic                  write_ctrl;
  logic                  write_irq_status;
  logic                  write_irq_enable;
  logic                  write_refill;
  logic                  write_sweep_cfg;
  logic                  write_tap_select;
  logic                  refill_refused;
  logic                  tap_refused;
  logic                  start_refill;
  logic                  select_taps;

  // tap loads
  logic                  issue_load;
  logic [STREAMS-1:0]    load_mask;
  logic [SET_BITS-1:0]   load_set;

  // ------------------------------------------------------------ register access
  assign register_write   = request_valid && request_write;
  assign write_ctrl       = register_write && request_address == REG_CTRL;
  assign write_irq_status = register_write && request_address == REG_IRQ_STATUS;
  assign write_irq_enable = register_write && request_address == REG_IRQ_ENABLE;
  assign write_refill     = register_write && request_address == REG_REFILL;
  assign write_sweep_cfg  = register_write && request_address == REG_SWEEP_CFG;
  assign write_tap_select = register_write && request_address == REG_TAP_SELECT;

  assign refill_refused = refill_busy || request_wdata[6:0] > FIRST_MAX;
  assign tap_refused    = refill_busy
                       || sweep_busy
                       || sweep_start
                       || (request_wdata[11:8] & stream_busy) != '0
                       || request_wdata[SET_BITS-1:0] > SET_MAX;

  assign start_refill = write_refill && !refill_refused;
  assign select_taps  = write_tap_select && !tap_refused;

  assign hit   = request_address[5:3] == 3'd0;
  assign error = request_write ? (request_address == REG_STATUS
                                || request_address == REG_SWEEP_STATUS
                                || (request_address == REG_REFILL && refill_refused)
                                || (request_address == REG_TAP_SELECT && tap_refused))
                               : request_address == REG_TAP_SELECT;

  always_comb begin
    case (request_address)
      REG_CTRL:         rdata = {30'd0, sweep_loop, sweep_enable};
      REG_STATUS:       rdata = {15'd0, role, pending_status, busy_status, active_status,
                                 1'b0, banks_valid, sweep_busy, refill_busy};
      REG_IRQ_STATUS:   rdata = {30'd0, irq_status};
      REG_IRQ_ENABLE:   rdata = {30'd0, irq_enable};
      REG_REFILL:       rdata = {25'd0, refill_first};
      REG_SWEEP_CFG:    rdata = {8'd0, dwell, 2'd0, last_candidate, 2'd0, first_candidate};
      REG_SWEEP_STATUS: rdata = {26'd0, candidate};
      default:          rdata = '0;
    endcase
  end

  // ------------------------------------------------------------ control registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_enable <= 1'b0;
      sweep_loop   <= 1'b0;
    end else if (write_ctrl) begin
      sweep_enable <= request_wdata[0];
      sweep_loop   <= request_wdata[1];
    end else if (sweep_finish) begin
      sweep_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_candidate <= '0;
      last_candidate  <= SET_MAX;
      dwell           <= '0;
    end else if (write_sweep_cfg) begin
      first_candidate <= request_wdata[5:0];
      last_candidate  <= request_wdata[13:8];
      dwell           <= request_wdata[23:16];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      refill_first <= '0;
    else if (start_refill)
      refill_first <= request_wdata[6:0];
  end

  // ------------------------------------------------------------ interrupt
  // An event in the cycle of a clearing write stays set.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~(write_irq_status ? request_wdata[1:0] : 2'b00))
                  | {sweep_finish, refill_done};
      irq        <= (irq_status & irq_enable) != '0;
      if (write_irq_enable)
        irq_enable <= request_wdata[1:0];
    end
  end

  // ------------------------------------------------------------ partition status
  always_ff @(posedge clk) begin
    active_status  <= bank_active;
    busy_status    <= tap_busy;
    pending_status <= tap_pending;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      status_wait <= STATUS_DELAY;
    else if (issue_load || role_flip)
      status_wait <= STATUS_DELAY;
    else if (status_wait != 2'd0)
      status_wait <= status_wait - 2'd1;
  end

  assign settled        = status_wait == 2'd0;
  assign stream_busy    = busy_status | {STREAMS{!settled}};
  assign roles_settled  = settled && active_status == {STREAMS{role}};
  assign combiners_idle = settled && busy_status == '0;

  // ------------------------------------------------------------ refill control
  assign refill_busy = refill_state != REFILL_IDLE;
  assign refill_read = refill_state == REFILL_READ && !library_access;
  assign role_flip   = refill_state == REFILL_DRAIN && !data_valid && !half_valid;
  assign refill_done = refill_state == REFILL_FINISH && roles_settled;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refill_state <= REFILL_IDLE;
    end else begin
      unique case (refill_state)
        REFILL_IDLE: begin
          if (start_refill)
            refill_state <= REFILL_ROLES;
        end
        REFILL_ROLES: begin
          if (roles_settled)
            refill_state <= REFILL_READ;
        end
        REFILL_READ: begin
          if (refill_read && read_count == LAST_READ)
            refill_state <= REFILL_DRAIN;
        end
        REFILL_DRAIN: begin
          if (role_flip)
            refill_state <= REFILL_FINISH;
        end
        REFILL_FINISH: begin
          if (refill_done)
            refill_state <= REFILL_IDLE;
        end
      endcase
    end
  end

  // Library word {setting, stream[0]} of read r is 2 FIRST + r.
  always_ff @(posedge clk) begin
    if (start_refill) begin
      read_count     <= '0;
      refill_address <= {request_wdata[6:0], 1'b0};
    end else if (refill_read) begin
      read_count     <= read_count + 7'd1;
      refill_address <= refill_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      role        <= 1'b0;
      banks_valid <= 1'b0;
    end else begin
      if (role_flip)
        role <= !role;
      if (refill_done)
        banks_valid <= 1'b1;
    end
  end

  // ------------------------------------------------------------ refill data
  // Each read brings a whole tap set, two bank words, for one stream of
  // each SRAM. Word 0 goes to the bank at once and word 1 one cycle later,
  // while the other stream of that SRAM takes its word 0.
  assign sram_data[0] = sram0_data;
  assign sram_data[1] = sram1_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      half_valid <= 1'b0;
    end else begin
      data_valid <= refill_read;
      half_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_count    <= read_count;
    half_count    <= data_count;
    upper_half[0] <= sram_data[0][LIB_BITS-1:BANK_BITS];
    upper_half[1] <= sram_data[1][LIB_BITS-1:BANK_BITS];
  end

  // ------------------------------------------------------------ sweep control
  // A refill met by the sweep holds its next load, and the sweep loads
  // FIRST_CAND again as soon as the refill has ended and the combiners are
  // idle, even in the middle of a dwell.
  assign frame          = frame_valid && frame_sof;
  assign sweep_busy     = sweep_state != SWEEP_IDLE;
  assign sweep_ready    = sweep_enable && banks_valid && !refill_busy && combiners_idle;
  assign at_last        = candidate == last_candidate;
  assign sweep_start    = sweep_state == SWEEP_IDLE && sweep_ready;
  assign sweep_resume   = sweep_busy && restart && sweep_ready;
  assign sweep_advance  = sweep_state == SWEEP_NEXT && !restart && sweep_ready;
  assign sweep_finish   = sweep_advance && at_last && !sweep_loop;
  assign sweep_load     = sweep_start || sweep_resume || (sweep_advance && !sweep_finish);
  assign next_candidate = (sweep_start || restart || at_last) ? first_candidate : candidate + 1'b1;

  always_ff @(posedge clk) begin
    if (!reset_n || !sweep_enable) begin
      sweep_state <= SWEEP_IDLE;
    end else if (sweep_finish) begin
      sweep_state <= SWEEP_IDLE;
    end else if (sweep_load) begin
      sweep_state <= SWEEP_SWAP;
    end else if (sweep_state == SWEEP_SWAP && combiners_idle) begin
      sweep_state <= SWEEP_DWELL;
    end else if (sweep_state == SWEEP_DWELL && frame && dwell_count == dwell) begin
      sweep_state <= SWEEP_NEXT;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_state != SWEEP_DWELL)
      dwell_count <= '0;
    else if (frame)
      dwell_count <= dwell_count + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      candidate <= '0;
    else if (sweep_load)
      candidate <= next_candidate;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      restart <= 1'b0;
    else if (sweep_load)
      restart <= 1'b0;
    else if (sweep_busy && refill_busy)
      restart <= 1'b1;
  end

  // ------------------------------------------------------------ tap loads
  assign issue_load = sweep_load || select_taps;
  assign load_mask  = select_taps ? request_wdata[11:8] : '1;
  assign load_set   = select_taps ? request_wdata[SET_BITS-1:0] : next_candidate;

  // ------------------------------------------------------------ channel registers
  // One set for each partition, placed in the channel below it.
  always_ff @(posedge clk) begin
    stream_reset_n <= {STREAMS{reset_n}};
    for (int k = 0; k < STREAMS; k++) begin
      cfg_bank_select[k] <= role;
      tap_set[k]         <= load_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      tap_load <= '0;
    else
      tap_load <= issue_load ? load_mask : '0;
  end

  always_comb begin
    for (int k = 0; k < STREAMS; k++) begin
      first_word[k]  = data_valid && data_count[0] == k[0];
      second_word[k] = half_valid && half_count[0] == k[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      bank_wr_en <= '0;
    else
      bank_wr_en <= first_word | second_word;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < STREAMS; k++) begin
      if (first_word[k]) begin
        bank_wr_addr[k] <= {data_count[6:1], 1'b0};
        bank_wr_data[k] <= sram_data[k/2][BANK_BITS-1:0];
      end else begin
        bank_wr_addr[k] <= {half_count[6:1], 1'b1};
        bank_wr_data[k] <= upper_half[k/2];
      end
    end
  end

endmodule
