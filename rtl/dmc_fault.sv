// ============================================================================
// dmc_fault.sv
// Sticky fault flags and clk_safe output stage
// ============================================================================

module dmc_fault (
  input  logic clk_core,
  input  logic reset_core,
  input  logic safe_reset,
  input  logic clk_safe,
  input  logic reset_safe,
  input  logic parity,
  input  logic residue,
  input  logic illegal,
  input  logic config_error,
  input  logic handshake,
  output logic fault_parity,
  output logic fault_residue,
  output logic fault_illegal,
  output logic fault_config,
  output logic fault_handshake
);

  localparam int CLASSES = 5;

  // ==========================================================================
  // clk_core flags
  // ==========================================================================

  logic [CLASSES-1:0] event_in;
  logic [CLASSES-1:0] core_flag;
  logic [CLASSES-1:0] clear_pending;
  logic [CLASSES-1:0] clear_request;
  logic [CLASSES-1:0] core_acknowledge;
  logic [CLASSES-1:0] clear_granted;

  assign event_in      = {handshake, config_error, illegal, residue, parity};
  assign clear_request = {CLASSES{reset_core}} | clear_pending;

  // No reset on the flags: a core reset only requests the clear, which
  // waits for the clk_safe stage to acknowledge, so that a fault detected
  // just before the reset still reaches the output. A new fault cancels a
  // pending clear for the same reason. The clk_core copy of the safe reset
  // grants the clear at once, since the outputs are being cleared; in the
  // shortest power-up the acknowledgement only arrives after the core reset.
  assign clear_granted = core_acknowledge | {CLASSES{safe_reset}};

  always_ff @(posedge clk_core) begin
    core_flag     <= event_in | (core_flag & ~(clear_request & clear_granted));
    clear_pending <= ~event_in & clear_request & core_flag & ~clear_granted;
  end

  // ==========================================================================
  // Crossing to clk_safe
  // ==========================================================================

  logic [CLASSES-1:0] safe_flag;

  dmc_sync #(.WIDTH(CLASSES)) sync_to_safe (
    .clk      (clk_safe),
    .data_in  (core_flag),
    .data_out (safe_flag)
  );

  // ==========================================================================
  // clk_safe output stage
  // ==========================================================================

  logic [CLASSES-1:0] fault_out;
  logic [CLASSES-1:0] fault_out_next;
  logic [CLASSES-1:0] safe_acknowledge;

  assign fault_out_next = fault_out | safe_flag;

  always_ff @(posedge clk_safe) begin
    if (reset_safe) begin
      fault_out <= '0;
    end else begin
      fault_out <= fault_out_next;
    end
  end

  // The acknowledgement copies the output flops and is also high while the
  // safe reset is asserted. Without that, flags left set by power-up would
  // never clear when both domains are reset together.
  always_ff @(posedge clk_safe) begin
    if (reset_safe) begin
      safe_acknowledge <= '1;
    end else begin
      safe_acknowledge <= fault_out_next;
    end
  end

  assign fault_parity    = fault_out[0];
  assign fault_residue   = fault_out[1];
  assign fault_illegal   = fault_out[2];
  assign fault_config    = fault_out[3];
  assign fault_handshake = fault_out[4];

  // ==========================================================================
  // Acknowledgement to clk_core
  // ==========================================================================

  dmc_sync #(.WIDTH(CLASSES)) sync_to_core (
    .clk      (clk_core),
    .data_in  (safe_acknowledge),
    .data_out (core_acknowledge)
  );

endmodule
