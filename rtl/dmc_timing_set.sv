// ============================================================================
// dmc_timing_set.sv
// Staged and active timing parameters with parity
// ============================================================================

module dmc_timing_set
  import dmc_pkg::*;
(
  input  logic      clk,
  input  logic      reset,
  input  logic      scan_en,
  input  config_t   config_in,
  input  logic      apply,
  input  logic      inject_parity,
  output timing_t   active,
  output residue_t  active_residue,
  output logic      staged,
  output logic      parity_error
);

  // ==========================================================================
  // Residue and derivation functions
  // ==========================================================================

  typedef logic [PARAM_COUNT-1:0][11:0] table_t;
  typedef logic [PARAM_COUNT-1:0][1:0]  table_residue_t;

  typedef struct packed {
    timing_t  timing;
    residue_t residue;
  } active_t;

  function automatic int param_width(int index);
    if (index == int'(P_RL) || index == int'(P_WL)) begin
      return 5;
    end
    if (index == int'(P_TRFCAB)) begin
      return 9;
    end
    if (index == int'(P_TREFI)) begin
      return 12;
    end
    return 6;
  endfunction

  function automatic logic [1:0] residue_negate(logic [1:0] value);
    return (value == 2'd0) ? 2'd0 : 2'(3'd3 - {1'b0, value});
  endfunction

  // Residues of the derived spacings come from the parameters' residues, in
  // parallel with the adders, to keep the apply path short. A clamped
  // spacing takes the residue of its limit. With RL and WL of 5 bits no
  // spacing exceeds 96.
  function automatic active_t derive(table_t base);
    active_t        result;
    table_residue_t base_residue;
    logic [7:0]     write_to_read_other;
    logic [7:0]     read_to_write;

    for (int index = 0; index < PARAM_COUNT; index++) begin
      base_residue[index] = residue_of(base[index]);
    end

    result.timing.rl     = base[P_RL][5:0];
    result.timing.wl     = base[P_WL][5:0];
    result.timing.trcd   = base[P_TRCD][5:0];
    result.timing.tras   = base[P_TRAS][5:0];
    result.timing.trppb  = base[P_TRPPB][5:0];
    result.timing.trpab  = base[P_TRPAB][5:0];
    result.timing.trrd   = base[P_TRRD][5:0];
    result.timing.tfaw   = base[P_TFAW][5:0];
    result.timing.twr    = base[P_TWR][5:0];
    result.timing.trtp   = base[P_TRTP][5:0];
    result.timing.twtr   = base[P_TWTR][5:0];
    result.timing.tccdl  = base[P_TCCDL][5:0];
    result.timing.trtrs  = base[P_TRTRS][5:0];
    result.timing.tppd   = base[P_TPPD][5:0];
    result.timing.trfcab = base[P_TRFCAB][8:0];
    result.timing.trefi  = base[P_TREFI];

    result.residue.rl     = base_residue[P_RL];
    result.residue.wl     = base_residue[P_WL];
    result.residue.trcd   = base_residue[P_TRCD];
    result.residue.tras   = base_residue[P_TRAS];
    result.residue.trppb  = base_residue[P_TRPPB];
    result.residue.trpab  = base_residue[P_TRPAB];
    result.residue.trrd   = base_residue[P_TRRD];
    result.residue.tfaw   = base_residue[P_TFAW];
    result.residue.twr    = base_residue[P_TWR];
    result.residue.trtp   = base_residue[P_TRTP];
    result.residue.twtr   = base_residue[P_TWTR];
    result.residue.tccdl  = base_residue[P_TCCDL];
    result.residue.trtrs  = base_residue[P_TRTRS];
    result.residue.tppd   = base_residue[P_TPPD];
    result.residue.trfcab = base_residue[P_TRFCAB];
    result.residue.trefi  = base_residue[P_TREFI];

    // WL + 2 + tWR
    result.timing.wr_to_pre  = 7'(base[P_WL][4:0]) + 7'(base[P_TWR][5:0]) + 7'd2;
    result.residue.wr_to_pre = residue_add(residue_add(base_residue[P_WL], base_residue[P_TWR]), 2'd2);

    // WL + 2 + tWTR
    result.timing.wr_to_rd_same  = 7'(base[P_WL][4:0]) + 7'(base[P_TWTR][5:0]) + 7'd2;
    result.residue.wr_to_rd_same = residue_add(residue_add(base_residue[P_WL], base_residue[P_TWTR]), 2'd2);

    // max(2, WL + 2 + tRTRS - RL), negative when bit 7 is set
    write_to_read_other = 8'(base[P_WL][4:0]) + 8'(base[P_TRTRS][5:0]) + 8'd2 - 8'(base[P_RL][4:0]);
    if (write_to_read_other[7] || write_to_read_other < 8'd2) begin
      result.timing.wr_to_rd_other  = 7'd2;
      result.residue.wr_to_rd_other = 2'd2;
    end else begin
      result.timing.wr_to_rd_other  = write_to_read_other[6:0];
      result.residue.wr_to_rd_other = residue_add(residue_add(base_residue[P_WL], base_residue[P_TRTRS]), residue_add(2'd2, residue_negate(base_residue[P_RL])));
    end

    // max(2, RL + 2 + tRTRS - WL)
    read_to_write = 8'(base[P_RL][4:0]) + 8'(base[P_TRTRS][5:0]) + 8'd2 - 8'(base[P_WL][4:0]);
    if (read_to_write[7] || read_to_write < 8'd2) begin
      result.timing.rd_to_wr  = 7'd2;
      result.residue.rd_to_wr = 2'd2;
    end else begin
      result.timing.rd_to_wr  = read_to_write[6:0];
      result.residue.rd_to_wr = residue_add(residue_add(base_residue[P_RL], base_residue[P_TRTRS]), residue_add(2'd2, residue_negate(base_residue[P_WL])));
    end

    // 2 + tRTRS
    result.timing.col_other_rank  = 7'(base[P_TRTRS][5:0]) + 7'd2;
    result.residue.col_other_rank = residue_add(base_residue[P_TRTRS], 2'd2);

    return result;
  endfunction

  // residue_t lists the parameters from its most significant end
  function automatic table_residue_t parameter_residues_of(residue_t residue);
    logic [20:0][1:0] fields;
    table_residue_t   residues;
    fields = residue;
    for (int index = 0; index < PARAM_COUNT; index++) begin
      residues[index] = fields[20-index];
    end
    return residues;
  endfunction

  // One parity bit per parameter, over its value and its residue
  function automatic logic [PARAM_COUNT-1:0] parity_of(table_t base, table_residue_t residues);
    logic [PARAM_COUNT-1:0] parity;
    for (int index = 0; index < PARAM_COUNT; index++) begin
      parity[index] = (^base[index]) ^ (^residues[index]);
    end
    return parity;
  endfunction

  // Parameters by parity, derived spacings by their residues
  function automatic logic active_error(timing_t timing, residue_t residue, logic [PARAM_COUNT-1:0] parity);
    table_t base;
    logic   parameter_error;
    logic   spacing_error;
    base[P_RL]      = 12'(timing.rl);
    base[P_WL]      = 12'(timing.wl);
    base[P_TRCD]    = 12'(timing.trcd);
    base[P_TRAS]    = 12'(timing.tras);
    base[P_TRPPB]   = 12'(timing.trppb);
    base[P_TRPAB]   = 12'(timing.trpab);
    base[P_TRRD]    = 12'(timing.trrd);
    base[P_TFAW]    = 12'(timing.tfaw);
    base[P_TWR]     = 12'(timing.twr);
    base[P_TRTP]    = 12'(timing.trtp);
    base[P_TWTR]    = 12'(timing.twtr);
    base[P_TCCDL]   = 12'(timing.tccdl);
    base[P_TRTRS]   = 12'(timing.trtrs);
    base[P_TPPD]    = 12'(timing.tppd);
    base[P_TRFCAB]  = 12'(timing.trfcab);
    base[P_TREFI]   = timing.trefi;
    parameter_error = |(parity_of(base, parameter_residues_of(residue)) ^ parity);
    spacing_error   = (residue_of(12'(timing.wr_to_pre)) != residue.wr_to_pre)
                   || (residue_of(12'(timing.wr_to_rd_same)) != residue.wr_to_rd_same)
                   || (residue_of(12'(timing.wr_to_rd_other)) != residue.wr_to_rd_other)
                   || (residue_of(12'(timing.rd_to_wr)) != residue.rd_to_wr)
                   || (residue_of(12'(timing.col_other_rank)) != residue.col_other_rank);
    return parameter_error || spacing_error;
  endfunction

  function automatic table_t reset_table();
    table_t base;
    for (int index = 0; index < PARAM_COUNT; index++) begin
      base[index] = RESET_VALUE[index];
    end
    return base;
  endfunction

  localparam table_t                 RESET_TABLE  = reset_table();
  localparam active_t                RESET_ACTIVE = derive(RESET_TABLE);
  localparam logic [PARAM_COUNT-1:0] RESET_PARITY = parity_of(RESET_TABLE, parameter_residues_of(RESET_ACTIVE.residue));

  // ==========================================================================
  // Packet decode
  // ==========================================================================

  logic write_param;
  logic select_fsp;

  assign write_param = config_in.valid && (config_in.op == OP_WRITE_PARAM);
  assign select_fsp  = config_in.valid && (config_in.op == OP_SELECT_FSP);

  // ==========================================================================
  // Staged tables
  // ==========================================================================

  table_t                 staged_value  [FSP_COUNT];
  logic [PARAM_COUNT-1:0] staged_parity [FSP_COUNT];

  for (genvar fsp = 0; fsp < FSP_COUNT; fsp++) begin : g_fsp
    logic table_enable;
    logic table_clock;

    assign table_enable = reset || (write_param && (config_in.fsp == 2'(fsp)));

    dmc_clock_gate u_table_gate (
      .clk         (clk),
      .enable      (table_enable),
      .test_enable (scan_en),
      .clk_gated   (table_clock)
    );

    for (genvar index = 0; index < PARAM_COUNT; index++) begin : g_param
      localparam int WIDTH = param_width(index);

      logic [WIDTH-1:0] value;
      logic             parity;

      always_ff @(posedge table_clock) begin
        if (reset) begin
          value  <= RESET_VALUE[index][WIDTH-1:0];
          parity <= ^RESET_VALUE[index][WIDTH-1:0];
        end else if (config_in.index == 4'(index)) begin
          value  <= config_in.value[WIDTH-1:0];
          parity <= ^config_in.value[WIDTH-1:0];
        end
      end

      assign staged_value[fsp][index]  = 12'(value);
      assign staged_parity[fsp][index] = parity;
    end
  end

  // ==========================================================================
  // FSP select and staged flag
  // ==========================================================================

  // One-hot, so that the table select is a single and-or level
  logic [FSP_COUNT-1:0] selected;

  always_ff @(posedge clk) begin
    if (reset) begin
      selected <= FSP_COUNT'(1);
    end else if (select_fsp) begin
      selected <= FSP_COUNT'(1) << config_in.fsp;
    end
  end

  // A packet at the apply edge counts for the next apply
  always_ff @(posedge clk) begin
    if (reset) begin
      staged <= 1'b0;
    end else if (write_param || select_fsp) begin
      staged <= 1'b1;
    end else if (apply) begin
      staged <= 1'b0;
    end
  end

  // ==========================================================================
  // Next active set
  // ==========================================================================

  table_t                 next_table;
  logic [PARAM_COUNT-1:0] next_staged_parity;
  active_t                next_active;
  table_residue_t         next_residue;
  logic [PARAM_COUNT-1:0] next_parity;

  always_comb begin
    next_table         = '0;
    next_staged_parity = '0;
    for (int fsp = 0; fsp < FSP_COUNT; fsp++) begin
      next_table         = next_table | (selected[fsp] ? staged_value[fsp] : '0);
      next_staged_parity = next_staged_parity | (selected[fsp] ? staged_parity[fsp] : '0);
    end
  end

  assign next_active  = derive(next_table);
  assign next_residue = parameter_residues_of(next_active.residue);

  // The staged parity bit travels with its value, so that a corrupted staged
  // word shows as an active parity error after the apply.
  always_comb begin
    for (int index = 0; index < PARAM_COUNT; index++) begin
      next_parity[index] = next_staged_parity[index] ^ (^next_residue[index]);
    end
  end

  // ==========================================================================
  // Active set
  // ==========================================================================

  logic                   active_enable;
  logic                   active_clock;
  logic [PARAM_COUNT-1:0] active_parity;
  logic [PARAM_COUNT-1:0] inject_mask;

  assign active_enable = reset || apply;

  dmc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .clk_gated   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (reset) begin
      active         <= RESET_ACTIVE.timing;
      active_residue <= RESET_ACTIVE.residue;
    end else begin
      active         <= next_active.timing;
      active_residue <= next_active.residue;
    end
  end

  // Parity on the free clock, for the injection
  assign inject_mask = PARAM_COUNT'(inject_parity) << P_TRCD;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_parity <= RESET_PARITY;
    end else if (apply) begin
      active_parity <= next_parity ^ inject_mask;
    end else begin
      active_parity <= active_parity ^ inject_mask;
    end
  end

  // ==========================================================================
  // Active set check
  // ==========================================================================

  assign parity_error = active_error(active, active_residue, active_parity);

endmodule
