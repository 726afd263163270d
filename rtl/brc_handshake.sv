// Four-phase request and acknowledge from the ring to the core.
// The ring raises a request level that it keeps until it sees the acknowledge,
// and the core raises the acknowledge once it has served the request and drops
// it when the request falls. Each side keeps its phase through a reset of its
// own: the acknowledge has no reset and changes only with the request, so a
// request that the core served before its reset counts as served, and one that
// it had not served is served once serving is enabled again after the reset.
// The ring clears its request only when both domains are in reset together
// (clear), and the acknowledge then falls with the request.
module brc_handshake (
  input  logic ring_clk,
  input  logic clear,
  input  logic request_set,
  output logic outstanding,

  input  logic clk,
  input  logic serve_enable,
  input  logic served,
  output logic pending
);

  logic request_q;
  logic request_core;
  logic acknowledge_q;
  logic acknowledge_ring;

  // ring side request
  always_ff @(posedge ring_clk) begin
    if (clear) begin
      request_q <= 1'b0;
    end else if (acknowledge_ring) begin
      request_q <= 1'b0;
    end else if (request_set) begin
      request_q <= 1'b1;
    end
  end

  brc_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_core)
  );

  // core side acknowledge
  always_ff @(posedge clk) begin
    if (!request_core) begin
      acknowledge_q <= 1'b0;
    end else if (served && serve_enable) begin
      acknowledge_q <= 1'b1;
    end
  end

  brc_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge_q),
    .q   (acknowledge_ring)
  );

  assign pending = request_core & ~acknowledge_q & serve_enable;
  assign outstanding = request_q | acknowledge_ring;

endmodule
