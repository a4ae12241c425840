// Read data of the two-clock SRAM against a copy with one clock gate changed.
module wis_sram_gate_latch (
  input logic        write_clk,
  input logic        write_enable,
  input logic [6:0]  write_address,
  input logic [63:0] write_data,
  input logic        read_clk,
  input logic        read_enable,
  input logic [6:0]  read_address
);

  logic read_data_equal;
  logic state_differs;  // read_data, read_pending, rdata_out or a macro word

  wis_sram_miter u_miter (
    .in_write_clk     (write_clk),
    .in_write_enable  (write_enable),
    .in_write_address (write_address),
    .in_write_data    (write_data),
    .in_read_clk      (read_clk),
    .in_read_enable   (read_enable),
    .in_read_address  (read_address),
    .cmp_read_data    (read_data_equal),
    .trigger          (state_differs)
  );

  // SAME START STATE
  always_comb begin
    if ($initstate) begin
      assume (!state_differs);
    end
  end

  // EQUAL READ DATA
  always_comb begin
    assert (read_data_equal);
  end

  // Read data alone is not inductive, because a macro word that differs can wait any number of steps for
  // its read. The whole state is therefore asserted as well.
  always_comb begin
    assert (!state_differs);
  end

endmodule
