// ============================================================================
// dmc_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module dmc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // These are the only flops with an asynchronous reset. No ASAP7 scan flop
  // has one, so scan insertion must leave them out of the chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage  <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // Test bypass
  assign reset = test_mode ? !rst_n : second_stage;

endmodule
