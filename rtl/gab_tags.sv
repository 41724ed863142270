module gab_tags
  import gab_pkg::*;
#(
  parameter int TAGS = 256
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic tick,

  // allocation, taken at edge 1
  output logic tag_available,
  output logic [7:0] tag_next,
  input  logic tag_take,
  input  logic [7:0] tag_take_id,

  // outstanding-read table writes, edge 3
  input  logic ort_write_valid,
  input  logic [7:0] ort_write_tag,
  input  logic [63:0] ort_write_data

  // ports shared with gab_reorder follow, named alike on both modules
);

endmodule
