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

endmodule
