// Event counter transfer that accumulates in the source domain and hands totals to the destination.
module wis_count_xfer #(
  parameter int INC_WIDTH = 1,
  parameter int ACC_WIDTH = 16
) (
  input  logic                 src_clk,
  input  logic                 src_rst,
  input  logic [INC_WIDTH-1:0] src_increment,
  input  logic                 dst_clk,
  input  logic                 dst_rst,
  input  logic                 dst_src_reset,   // source's raw reset, synchronized into dst_clk
  output logic [ACC_WIDTH-1:0] dst_delta,
  output logic                 dst_delta_valid,
  input  logic                 dst_accept
);

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;

  wis_sync #(.WIDTH(1)) u_sync_request (
    .clk      (dst_clk),
    .rst      (1'b0),
    .data_in  (request),
    .data_out (request_seen)
  );

  wis_sync #(.WIDTH(1)) u_sync_acknowledge (
    .clk      (src_clk),
    .rst      (1'b0),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // SOURCE SIDE

  logic [ACC_WIDTH-1:0] accumulator;
  logic [ACC_WIDTH-1:0] hold;
  logic [ACC_WIDTH:0]   sum;
  logic                 idle;
  logic                 start;

  assign sum = {1'b0, accumulator} + (ACC_WIDTH + 1)'(src_increment);
  assign idle = ~request & ~acknowledge_seen;
  assign start = idle & (accumulator != '0) & ~src_rst;

  // The increment of the cycle that starts a transfer stays in the accumulator.
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      accumulator <= '0;
    end else if (start) begin
      accumulator <= ACC_WIDTH'(src_increment);
    end else begin
      accumulator <= sum[ACC_WIDTH] ? '1 : sum[ACC_WIDTH-1:0];
    end
  end

  always_ff @(posedge src_clk) begin
    if (start) begin
      hold <= accumulator;
    end
  end

  // An unanswered request stays up through a source reset, so hold never changes while the
  // destination may still be sampling it.
  always_ff @(posedge src_clk) begin
    if (request & ~acknowledge_seen) begin
      request <= 1'b1;
    end else if (src_rst) begin
      request <= 1'b0;
    end else begin
      request <= start;
    end
  end

  // DESTINATION SIDE

  // The delta waits in dst_delta until the register file accepts it, and only then is the
  // request acknowledged, so the source cannot start the next transfer over a pending one. A
  // request that is up while the destination is in reset is acknowledged without being taken.
  //
  // After a destination reset, request and hold may still be the source's power-up state, or
  // come from the cycles before the source's own reset acted, and a source whose clock is not yet
  // running keeps that state until its clock starts. Such a request is stale: it is acknowledged
  // without being taken. Stale is set by the destination reset and cleared only in a cycle with
  // no request seen while the source's raw reset, as seen in dst_clk, is released. A source
  // reset lasts at least 8 source cycles with its clock running, and a request can rise only in
  // its first two, so that request is seen before the release is.
  logic take;
  logic taken;
  logic stale;
  logic discard;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      stale <= 1'b1;
    end else if (~request_seen & ~dst_src_reset) begin
      stale <= 1'b0;
    end
  end

  assign discard = dst_rst | stale;
  assign take = request_seen & ~acknowledge & ~dst_delta_valid & ~discard;
  assign taken = dst_delta_valid & dst_accept;

  always_ff @(posedge dst_clk) begin
    if (~request_seen) begin
      acknowledge <= 1'b0;
    end else if (discard | taken) begin
      acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_delta_valid <= 1'b0;
    end else if (take) begin
      dst_delta_valid <= 1'b1;
    end else if (taken) begin
      dst_delta_valid <= 1'b0;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (take) begin
      dst_delta <= hold;
    end
  end

endmodule
