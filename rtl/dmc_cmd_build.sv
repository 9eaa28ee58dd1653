// ============================================================================
// dmc_cmd_build.sv
// LPDDR5 command encoding into the command register
// ============================================================================

module dmc_cmd_build
  import dmc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  pick_t                pick,
  input  logic [SRAM_BITS-1:0] read_payload,
  input  logic [SRAM_BITS-1:0] write_payload,
  input  logic                 inject_illegal,
  output command_t             command,
  output logic                 parity_error
);

  // ==========================================================================
  // Pick decode
  // ==========================================================================

  logic                 pick_activate;
  logic                 pick_column;
  logic [1:0]           pick_cs;
  logic [SRAM_BITS-1:0] payload_word;
  payload_t             payload;
  logic                 payload_bad;
  logic                 burst_error;

  assign pick_activate = pick.kind == CMD_ACT;
  assign pick_column   = pick.kind == CMD_RD || pick.kind == CMD_WR;
  assign pick_cs       = pick.rank ? 2'b10 : 2'b01;
  assign payload_word  = pick.write_queue ? write_payload : read_payload;
  assign payload       = payload_unpack(payload_word);
  assign payload_bad   = payload_error(payload_word);
  assign burst_error   = payload_bad || pick.scoreboard_error;

  // ==========================================================================
  // Encoding
  // ==========================================================================

  logic [6:0]  pick_rising;
  logic [6:0]  pick_falling;
  logic [13:0] pick_ca;

  always_comb begin
    pick_rising  = 7'd0;
    pick_falling = 7'd0;
    unique case (pick.kind)
      CMD_ACT: begin
        pick_rising  = CA_R_ACT1 | {pick.row[17:14], 3'b000};
        pick_falling = {pick.row[13:11], pick.bank_group, pick.bank};
      end
      CMD_RD: begin
        pick_rising  = CA_R_RD16 | {pick.column[5:3], pick.auto_precharge, 3'b000};
        pick_falling = {pick.column[2:0], pick.bank_group, pick.bank};
      end
      CMD_WR: begin
        pick_rising  = CA_R_WR16 | {pick.column[5:3], pick.auto_precharge, 3'b000};
        pick_falling = {pick.column[2:0], pick.bank_group, pick.bank};
      end
      CMD_PREPB: begin
        pick_rising  = CA_R_PREPB;
        pick_falling = {3'b000, pick.bank_group, pick.bank};
      end
      CMD_PREAB: begin
        pick_rising = CA_R_PREAB;
      end
      CMD_REF: begin
        pick_rising = CA_R_REFAB;
      end
      CMD_CAS: begin
        pick_rising = CA_R_CAS;
      end
      default: begin
        pick_rising = 7'd0;
      end
    endcase
  end

  assign pick_ca = {pick_falling, pick_rising};

  // ==========================================================================
  // Duplicate ACT-1 injection
  // ==========================================================================

  localparam int COPY_DELAY = 4;

  logic                  copy_armed;
  logic                  copy_start;
  logic [COPY_DELAY-1:0] copy_due;
  logic [1:0]            copy_cs;
  logic [13:0]           copy_ca;

  assign copy_start = copy_armed && pick_activate;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_armed <= 1'b0;
    end else if (inject_illegal) begin
      copy_armed <= 1'b1;
    end else if (copy_start) begin
      copy_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_due <= '0;
    end else begin
      copy_due <= {copy_due[COPY_DELAY-2:0], copy_start};
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_cs <= pick_cs;
      copy_ca <= pick_ca;
    end
  end

  // ==========================================================================
  // Second half of an activate
  // ==========================================================================

  // The pending ACT-2 keeps moving through a core reset, so that an ACT-1
  // already on the DFI can still be completed. New activates stop at reset.
  logic [1:0]  act2_due;
  logic [1:0]  act2_cs;
  logic [10:0] act2_row;

  always_ff @(posedge clk) begin
    act2_due[0] <= pick_activate && !copy_due[COPY_DELAY-1] && !reset;
    act2_due[1] <= act2_due[0];
  end

  always_ff @(posedge clk) begin
    if (pick_activate) begin
      act2_cs  <= pick_cs;
      act2_row <= pick.row[10:0];
    end
  end

  // ==========================================================================
  // Command selection
  // ==========================================================================

  command_t next;

  always_comb begin
    next        = '0;
    next.tag    = '{id: payload.id, burst: payload.burst, error: burst_error};
    next.wptr   = payload.wptr;
    next.ca     = pick_ca;
    next.read   = pick.kind == CMD_RD;
    next.write  = pick.kind == CMD_WR;
    next.marker = pick.kind == CMD_NOP;

    // The marker NOP goes to rank 0
    if (pick.kind == CMD_NOP) begin
      next.cs = 2'b01;
    end else if (pick.kind != CMD_NONE && pick.kind != CMD_ACT2) begin
      next.cs = pick_cs;
    end

    // The picker leaves this slot empty
    if (act2_due[1]) begin
      next.cs     = act2_cs;
      next.ca     = {act2_row[6:0], CA_R_ACT2 | {act2_row[10:7], 3'b000}};
      next.read   = 1'b0;
      next.write  = 1'b0;
      next.marker = 1'b0;
    end

    // Deliberate repeat of an ACT-1, which the checker must block
    if (copy_due[COPY_DELAY-1]) begin
      next.cs     = copy_cs;
      next.ca     = copy_ca;
      next.read   = 1'b0;
      next.write  = 1'b0;
      next.marker = 1'b0;
    end

    if (reset && !act2_due[1]) begin
      next.cs = 2'b00;
      next.ca = 14'd0;
    end

    if (reset) begin
      next.read   = 1'b0;
      next.write  = 1'b0;
      next.marker = 1'b0;
    end
  end

  // ==========================================================================
  // Command register
  // ==========================================================================

  always_ff @(posedge clk) begin
    command <= next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= pick_column && burst_error;
    end
  end

endmodule
