module gab_translate
  import gab_pkg::*;
#(
  parameter int TAGS = 256
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [11:0] node_id,
  input  logic [2:0] epoch,

  // segment table writes
  input  logic seg_write_valid,
  input  logic [7:0] seg_write_index,
  input  logic [127:0] seg_write_data,

  // requests from the CPU port
  input  logic req_valid,
  output logic req_ready,
  input  logic req_write,
  input  logic [7:0] req_id,
  input  logic [39:0] req_addr,
  input  logic [7:0] req_len,
  input  logic [2:0] req_size,
  input  logic [1:0] req_burst,

  // tag allocation, taken at edge 1
  input  logic tag_available,
  input  logic [7:0] tag_next,
  output logic tag_take,
  output logic [7:0] tag_take_id,

  // store entry allocation, taken at edge 1
  input  logic entry_available,
  input  logic [5:0] entry_next,
  output logic entry_take,

  // loads, edge 3
  output logic ort_write_valid,
  output logic [7:0] ort_write_tag,
  output logic [63:0] ort_write_data,
  output logic load_valid,
  output logic [40:0] load_head,
  output logic [47:0] load_addr,
  input  logic load_credit,

  // stores, edge 3
  output logic store_valid,
  output logic [5:0] store_entry,
  output logic [7:0] store_id,
  output logic store_error,
  output logic [11:0] store_dest,
  output logic [47:0] store_addr,
  output logic [5:0] store_offset,
  output logic [7:0] store_len,
  output logic [2:0] store_size
);

endmodule
