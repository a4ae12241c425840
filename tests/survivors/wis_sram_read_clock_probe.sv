// Read clock check at the pins of every SRAM macro, bound into the macro model.
module wis_sram_read_clock_probe (
  input logic rclk,
  input logic ren_in
);

  timeunit 1ns;
  timeprecision 1ps;

  always @(posedge rclk) begin
    if (!ren_in) begin
      $display("FAIL: %m: rclk rose with ren_in low (%0.3f ns)", $realtime);
      $fatal(1);
    end
  end

endmodule

bind fakeregfile_128x64 wis_sram_read_clock_probe u_read_clock_probe (
  .rclk   (rclk),
  .ren_in (ren_in)
);
