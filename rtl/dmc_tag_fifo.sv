// ============================================================================
// dmc_tag_fifo.sv
// In-order tag FIFO with parity
// ============================================================================

module dmc_tag_fifo
  import dmc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic push,
  input  tag_t push_tag,
  input  logic pop,
  input  logic inject_parity,
  input  logic block,
  output logic tag_valid,
  output tag_t tag,
  output logic empty,
  output logic parity_error
);

  localparam int TAG_BITS     = ID_BITS + 3;
  localparam int ADDRESS_BITS = 5;

  // ==========================================================================
  // Pointers and count
  // ==========================================================================

  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] read_pointer;
  logic [ADDRESS_BITS:0]   count;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + ADDRESS_BITS'(push);
      read_pointer  <= read_pointer + ADDRESS_BITS'(pop);
      count         <= count + (ADDRESS_BITS + 1)'(push) - (ADDRESS_BITS + 1)'(pop);
    end
  end

  assign empty = count == '0;

  // Column-command credits keep a full FIFO from being pushed
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && !pop && count == (ADDRESS_BITS + 1)'(TAG_DEPTH)));
    end
  end

  // ==========================================================================
  // Parity injection
  // ==========================================================================

  logic injection_armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      injection_armed <= 1'b0;
    end else if (inject_parity) begin
      injection_armed <= 1'b1;
    end else if (push) begin
      injection_armed <= 1'b0;
    end
  end

  // ==========================================================================
  // Tag store
  // ==========================================================================

  logic [SRAM_BITS-1:0] write_word;
  logic [SRAM_BITS-1:0] read_word;

  assign write_word = SRAM_BITS'({(^push_tag) ^ injection_armed, push_tag});

  dmc_sram_2p u_store (
    .clk           (clk),
    .write_enable  (push),
    .write_address (write_pointer),
    .write_data    (write_word),
    .read_enable   (pop),
    .read_address  (read_pointer),
    .read_data     (read_word)
  );

  // ==========================================================================
  // Output stage
  // ==========================================================================

  logic read_done;
  logic read_bad;
  tag_t read_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= pop;
    end
  end

  // The SRAM output is valid only in the cycle after a pop
  assign read_bad = ^read_word[TAG_BITS:0];

  always_comb begin
    read_tag       = tag_t'(read_word[TAG_BITS-1:0]);
    read_tag.error = read_tag.error || read_bad;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid    <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      tag_valid    <= read_done && !block;
      parity_error <= read_done && read_bad;
    end
  end

  always_ff @(posedge clk) begin
    tag <= read_tag;
  end

endmodule
