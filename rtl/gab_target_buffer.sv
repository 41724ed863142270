module gab_target_buffer
  import gab_pkg::*;
#(
  parameter int WIDTH = 297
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

  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic out_free;
  logic out_load;
  logic spare_load;

  assign out_free = !out_valid || out_ready;
  assign out_load = out_free && (spare_valid || in_valid);
  assign spare_load = in_valid && (spare_valid || !out_free);
  assign occupancy = {1'b0, out_valid} + {1'b0, spare_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= out_load || !out_free;
      spare_valid <= spare_load || (spare_valid && !out_free);
    end
  end

  logic out_clk;
  logic spare_clk;

  gab_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  gab_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
