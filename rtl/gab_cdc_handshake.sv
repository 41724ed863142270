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
  output logic [WIDTH-1:0] dst_data
);

endmodule
