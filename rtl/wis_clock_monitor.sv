// Line clock monitor that declares the clock lost after 64 core cycles without an edge.
module wis_clock_monitor (
  input  logic line_clk,
  input  logic clk,
  input  logic rst,
  output logic clock_lost
);

  localparam int RETURN_EDGES = 6;

  // LINE CLOCK TOGGLE

  // The toggle has no reset and runs through line resets, so that a long line reset is not taken for a
  // stopped clock. It settles from either start value. Four-state simulation gives it a random start.
  logic line_toggle;

  always_ff @(posedge line_clk) begin
    line_toggle <= ~line_toggle;
  end

  // EDGE DETECT

  logic toggle_seen;
  logic toggle_last;
  logic edge_seen;

  wis_sync #(.WIDTH(1)) u_sync_toggle (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (line_toggle),
    .data_out (toggle_seen)
  );

  always_ff @(posedge clk) begin
    toggle_last <= toggle_seen;
  end

  assign edge_seen = toggle_seen ^ toggle_last;

  // LOSS AND RETURN

  // The loss clears only after RETURN_EDGES line edges, so that a FIFO finishing a flush alone
  // sees the line side's answer to its flush request before it trusts that side again.
  logic [5:0] idle_count;
  logic [2:0] return_count;
  logic       timeout;

  assign timeout = ~edge_seen & (idle_count == 6'd63);

  always_ff @(posedge clk) begin
    if (rst | edge_seen) begin
      idle_count <= '0;
    end else if (idle_count != 6'd63) begin
      idle_count <= idle_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~clock_lost | timeout) begin
      return_count <= '0;
    end else if (edge_seen) begin
      return_count <= return_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clock_lost <= 1'b0;
    end else if (timeout) begin
      clock_lost <= 1'b1;
    end else if (edge_seen & (return_count == 3'(RETURN_EDGES - 1))) begin
      clock_lost <= 1'b0;
    end
  end

endmodule
