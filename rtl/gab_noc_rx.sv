module gab_noc_rx
  import gab_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic rst_async_n,
  input  logic open,

  input  logic noc_valid,
  input  logic [40:0] noc_head,
  input  logic [255:0] noc_data,
  output logic noc_credit,

  output logic out_valid,
  input  logic out_ready,
  output logic [40:0] out_head,
  output logic [255:0] out_data
);

endmodule
