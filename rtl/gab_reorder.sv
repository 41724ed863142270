module gab_reorder
  import gab_pkg::*;
#(
  parameter int TAGS = 256
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2:0] epoch,

  // read response flits from the response station
  input  logic rsp_valid,
  output logic rsp_ready,
  input  logic [40:0] rsp_head,
  input  logic [255:0] rsp_data,

  // read beats to the CPU port
  output logic r_valid,
  input  logic r_ready,
  output logic [7:0] r_id,
  output logic [127:0] r_data,
  output logic [1:0] r_resp,
  output logic r_last

  // ports shared with gab_tags follow, named alike on both modules
);

endmodule
