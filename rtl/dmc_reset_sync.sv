// ============================================================================
// dmc_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module dmc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic second_stage
);

  logic first_stage;
  logic third_stage;
  logic fourth_stage;

  // These are the only flops with an asynchronous set. No ASAP7 scan flop
  // has one, so scan insertion must leave them out of the chains. The second
  // stage also leaves the module, as a level that the pin sets before any
  // clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage  <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // Two plain stages, so that the internal reset rises and falls at a clock
  // edge and both its edges are timed as flop-to-flop paths.
  always_ff @(posedge clk) begin
    third_stage  <= second_stage;
    fourth_stage <= third_stage;
  end

  // Test bypass
  assign reset = test_mode ? !rst_n : fourth_stage;

endmodule
