// ============================================================================
// cells.v
// Clock-gate cell model for the bench build
// ============================================================================

// The enable is latched while CLK is low, as in the kit cell
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  logic enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
