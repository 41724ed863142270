module gab_noc_tx
  import gab_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic [40:0] in_head,
  input  logic [255:0] in_data,

  output logic noc_valid,
  output logic [40:0] noc_head,
  output logic [255:0] noc_data,
  input  logic noc_credit
);

  localparam int COUNT_W = $clog2(CHANNEL_CREDITS + 1);

  logic [COUNT_W-1:0] credit_count;
  logic send;
  logic credit_full;

  assign in_ready = credit_count != '0;
  assign send = in_valid & in_ready;
  assign credit_full = credit_count == COUNT_W'(CHANNEL_CREDITS);

  // credit counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else if (noc_credit && !send) begin
      if (!credit_full) begin
        credit_count <= credit_count + 1'b1;
      end
    end else if (send && !noc_credit) begin
      credit_count <= credit_count - 1'b1;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_valid <= 1'b0;
    end else begin
      noc_valid <= send;
    end
  end

  logic flit_clk;

  gab_clock_gate u_flit_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    noc_head <= in_head;
    noc_data <= in_data;
  end

endmodule
