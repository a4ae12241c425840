// Two-clock 128x64 SRAM with gated clock pins and the read data registered again in the read domain.
module wis_sram_2clk (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_pending;
  logic        write_gated_clk;
  logic        read_gated_clk;

  // CLOCK GATES
  // The macro takes the full clock power on every edge, whatever its enables, so each clock pin is gated by
  // the enable that the macro samples. SE is tied low here and connected to scan_en when scan is inserted.
  wis_clock_gate u_write_gate (
    .clk       (write_clk),
    .enable    (write_enable),
    .scan_en   (1'b0),
    .gated_clk (write_gated_clk)
  );

  wis_clock_gate u_read_gate (
    .clk       (read_clk),
    .enable    (read_enable),
    .scan_en   (1'b0),
    .gated_clk (read_gated_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_gated_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_gated_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data)
  );

  // OUTPUT REGISTER
  always_ff @(posedge read_clk) begin
    read_pending <= read_enable;
  end

  always_ff @(posedge read_clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
