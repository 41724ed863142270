module gab_flit_merge
  import gab_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic load_valid,
  output logic load_ready,
  input  logic [40:0] load_head,
  input  logic [255:0] load_data,

  input  logic store_valid,
  output logic store_ready,
  input  logic [40:0] store_head,
  input  logic [255:0] store_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [40:0] out_head,
  output logic [255:0] out_data
);

endmodule
