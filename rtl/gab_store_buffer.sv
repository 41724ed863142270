module gab_store_buffer
  import gab_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [11:0] node_id,
  input  logic [2:0] epoch,
  input  logic tick,

  // entry allocation, taken at edge 1
  output logic entry_available,
  output logic [5:0] entry_next,
  input  logic entry_take,

  // translated stores, edge 3
  input  logic store_valid,
  input  logic [5:0] store_entry,
  input  logic [7:0] store_id,
  input  logic store_error,
  input  logic [11:0] store_dest,
  input  logic [47:0] store_addr,
  input  logic [5:0] store_offset,
  input  logic [7:0] store_len,
  input  logic [2:0] store_size,

  // write beats from the CPU port
  input  logic w_valid,
  output logic w_ready,
  input  logic [127:0] w_data,
  input  logic [15:0] w_strb,
  input  logic w_last,

  // write responses to the CPU port
  output logic b_valid,
  input  logic b_ready,
  output logic [7:0] b_id,
  output logic [1:0] b_resp,

  // store flits to request out
  output logic flit_valid,
  input  logic flit_ready,
  output logic [40:0] flit_head,
  output logic [255:0] flit_data,

  // acknowledgements from response in
  input  logic ack_valid,
  output logic ack_ready,
  input  logic [40:0] ack_head
);

endmodule
