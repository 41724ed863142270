module gab_target_buffer
  import gab_pkg::*;
#(
  parameter int WIDTH = 297,
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic [1:0] occupancy
);

  localparam int SPARES = DEPTH - 1;

  logic [SPARES-1:0] spare_valid;
  logic [SPARES-1:0] spare_above;
  logic [SPARES-1:0] spare_kept;
  logic [SPARES-1:0] spare_below;
  logic [SPARES-1:0] spare_arrive;
  logic [SPARES-1:0] spare_load;
  logic [WIDTH-1:0] spare_data [SPARES+1];
  logic out_free;
  logic out_load;
  logic shift;
  logic in_spare;

  // out_ready reaches only the valid bits and the clock gate enables. every
  // data select is taken from registered valid bits.
  assign out_free = !out_valid || out_ready;
  assign out_load = out_free && (spare_valid[0] || in_valid);
  assign shift = out_free && spare_valid[0];
  assign in_spare = in_valid && (spare_valid[0] || !out_free);
  assign spare_above = spare_valid >> 1;
  assign spare_kept = shift ? spare_above : spare_valid;
  assign spare_below = (spare_kept << 1) | SPARES'(1);

  always_comb begin
    occupancy = 2'(out_valid);
    for (int k = 0; k < SPARES; k++) begin
      occupancy = occupancy + 2'(spare_valid[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= '0;
    end else begin
      out_valid <= out_load || !out_free;
      spare_valid <= spare_kept | spare_arrive;
    end
  end

  logic out_clk;

  gab_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= spare_valid[0] ? spare_data[0] : in_data;
  end

  // spares, oldest first
  assign spare_data[SPARES] = in_data;

  for (genvar k = 0; k < SPARES; k++) begin : g_spare
    logic spare_clk;
    logic [WIDTH-1:0] data_q;

    assign spare_arrive[k] = in_spare && !spare_kept[k] && spare_below[k];
    assign spare_load[k] = (shift && spare_above[k]) || spare_arrive[k];

    gab_clock_gate u_spare_gate (
      .clk(clk),
      .enable(spare_load[k]),
      .test_enable(scan_en),
      .gated_clk(spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      data_q <= spare_above[k] ? spare_data[k+1] : in_data;
    end

    assign spare_data[k] = data_q;
  end

endmodule
