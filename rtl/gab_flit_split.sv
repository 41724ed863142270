module gab_flit_split
  import gab_pkg::*;
(
  input  logic in_valid,
  output logic in_ready,
  input  logic [40:0] in_head,
  input  logic [255:0] in_data,

  output logic read_valid,
  input  logic read_ready,
  output logic [40:0] read_head,
  output logic [255:0] read_data,

  output logic store_valid,
  input  logic store_ready,
  output logic [40:0] store_head
);

endmodule
