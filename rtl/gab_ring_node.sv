module gab_ring_node
  import gab_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic ring_out_valid,
  output logic [47:0] ring_out_data,

  // core state, synchronized into this domain
  input  logic core_config_request,
  input  logic core_open,

  // transfers to the core domain
  output logic transfer_start,
  output logic [137:0] transfer_data,
  input  logic transfer_busy
);

endmodule
