module gab_cdc_handshake #(
  parameter int WIDTH = 138
) (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic scan_en,
  input  logic src_start,
  input  logic [WIDTH-1:0] src_data,
  output logic src_busy,

  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_valid,
  output logic dst_stale,
  output logic [WIDTH-1:0] dst_data
);

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic idle_seen;
  logic take;

  // source side

  // a source reset can cut a request short after the destination has seen it. The destination
  // then applies the whole word and drops its acknowledge well within the minimum ring reset,
  // and a new transfer waits for the acknowledge to fall as well.
  assign src_busy = request | acknowledge_seen;
  assign take = src_start & !src_busy;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  logic data_clk;
  logic [WIDTH-1:0] data_q;

  gab_clock_gate u_data_gate (
    .clk(src_clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= src_data;
  end

  gab_sync u_acknowledge_sync (
    .clk(src_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // destination side
  gab_sync u_request_sync (
    .clk(dst_clk),
    .d(request),
    .q(request_seen)
  );

  // the acknowledge follows the valid cycle, so a destination reset that cuts the valid cycle short
  // leaves the request unacknowledged and the word is applied again after the release
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_valid <= 1'b0;
      idle_seen <= 1'b0;
    end else begin
      acknowledge <= request_seen & (acknowledge | dst_valid);
      dst_valid <= request_seen & !acknowledge & !dst_valid;
      if (!request_seen) begin
        idle_seen <= 1'b1;
      end
    end
  end

  // A request already up at the release of the destination reset was started before it, and a
  // source reset in the last cycles may have withdrawn it unseen, so its word is marked stale.
  assign dst_stale = !idle_seen;

  // the destination reads the source register directly because it holds still from before the
  // request until the acknowledge has returned
  assign dst_data = data_q;

endmodule
