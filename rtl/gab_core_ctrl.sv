module gab_core_ctrl
  import gab_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // transfers from the ring domain, one cycle each
  input  logic transfer_valid,
  input  logic [137:0] transfer_data,
  output logic config_request,

  output logic [11:0] node_id,
  output logic [15:0] timeout,
  output logic tick,
  output logic [2:0] epoch,
  output logic open,

  output logic seg_write_valid,
  output logic [7:0] seg_write_index,
  output logic [127:0] seg_write_data
);

endmodule
