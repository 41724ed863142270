module gab_core_ctrl
  import gab_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // transfers from the ring domain, one cycle each
  input  logic transfer_valid,
  input  logic transfer_stale,
  input  logic [137:0] transfer_data,
  output logic config_request,

  output logic [11:0] node_id,
  output logic [15:0] timeout,
  output logic tick,
  output logic [2:0] epoch,
  output logic open,

  output logic seg_write_valid,
  output logic [7:0] seg_write_index,
  output logic [127:0] seg_write_data
);

  logic [1:0] transfer_kind;
  logic config_load;

  // A configuration transfer started before the release is dropped, so the bridge opens only with
  // one that the ring node sent after it.
  assign transfer_kind = transfer_data[137:136];
  assign config_load = transfer_valid && !transfer_stale && transfer_kind == TRANSFER_CONFIG;

  // segment writes
  // the transfer data is the ring-side register, so it is captured here before any core logic uses it
  logic segment_load;
  logic segment_clk;

  assign segment_load = transfer_valid && transfer_kind == TRANSFER_SEGMENT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_write_valid <= 1'b0;
    end else begin
      seg_write_valid <= segment_load;
    end
  end

  gab_clock_gate u_segment_gate (
    .clk(clk),
    .enable(segment_load),
    .test_enable(scan_en),
    .gated_clk(segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    seg_write_index <= transfer_data[135:128];
    seg_write_data <= transfer_data[127:0];
  end

  // configuration copy
  logic configured;
  logic config_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configured <= 1'b0;
    end else if (config_load) begin
      configured <= 1'b1;
    end
  end

  // the request rises only after the release, so the ring node cannot answer it during the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_request <= 1'b0;
    end else begin
      config_request <= !configured;
    end
  end

  gab_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_load | !rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      node_id <= '0;
      timeout <= '0;
    end else begin
      node_id <= transfer_data[11:0];
      timeout <= transfer_data[31:16];
    end
  end

  // epoch
  // Neither flop has a reset, so the count survives every reset. It steps at the release, which is
  // synchronous, because the assertion reaches these flops at an uncertain edge; the bridge is
  // still closed then, so no request can leave with the old value.
  logic reset_seen_n;

  always_ff @(posedge clk) begin
    reset_seen_n <= rst_n;
    if (rst_n && !reset_seen_n) begin
      epoch <= epoch + 1'b1;
    end
  end

  // open state
  localparam int DELAY_W = $clog2(CREDIT_DELAY + 1);

  logic [DELAY_W-1:0] release_count;
  logic delay_done;

  assign delay_done = release_count == DELAY_W'(CREDIT_DELAY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= '0;
      open <= 1'b0;
    end else begin
      if (!delay_done) begin
        release_count <= release_count + 1'b1;
      end
      open <= configured & delay_done;
    end
  end

  // timeout tick
  logic [7:0] prescale;
  logic [15:0] unit_count;
  logic unit_end;
  logic period_end;
  logic unit_clk;

  assign unit_end = prescale == 8'hff;
  assign period_end = timeout != '0 && {1'b0, unit_count} + 17'd1 >= {1'b0, timeout};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
      tick <= 1'b0;
    end else begin
      prescale <= prescale + 1'b1;
      tick <= unit_end & period_end;
    end
  end

  gab_clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_end | !rst_n),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n || period_end) begin
      unit_count <= '0;
    end else begin
      unit_count <= unit_count + 1'b1;
    end
  end

endmodule
