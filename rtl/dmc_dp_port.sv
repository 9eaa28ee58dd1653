// ============================================================================
// dmc_dp_port.sv
// Data-path done registers and tag pops
// ============================================================================

module dmc_dp_port (
  input  logic clk,
  input  logic reset,
  input  logic dp_rd_done,
  input  logic dp_wr_done,
  input  logic read_empty,
  input  logic write_empty,
  output logic read_pop,
  output logic write_pop,
  output logic handshake_fault
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic read_done;
  logic write_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done  <= 1'b0;
      write_done <= 1'b0;
    end else begin
      read_done  <= dp_rd_done;
      write_done <= dp_wr_done;
    end
  end

  // ==========================================================================
  // Pops
  // ==========================================================================

  assign read_pop        = read_done && !read_empty;
  assign write_pop       = write_done && !write_empty;
  assign handshake_fault = (read_done && read_empty) || (write_done && write_empty);

endmodule
