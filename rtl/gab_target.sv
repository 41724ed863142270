module gab_target
  import gab_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic rst_async_n,
  input  logic [11:0] node_id,

  // request-in flits
  input  logic rqi_valid,
  output logic rqi_ready,
  input  logic [40:0] rqi_head,
  input  logic [255:0] rqi_data,

  // response-out flits
  output logic rso_valid,
  input  logic rso_ready,
  output logic [40:0] rso_head,
  output logic [255:0] rso_data,

  // local memory
  output logic mem_awvalid,
  input  logic mem_awready,
  output logic [5:0] mem_awid,
  output logic [47:0] mem_awaddr,
  output logic [7:0] mem_awlen,
  output logic [2:0] mem_awsize,
  output logic [1:0] mem_awburst,
  output logic mem_wvalid,
  input  logic mem_wready,
  output logic [255:0] mem_wdata,
  output logic [31:0] mem_wstrb,
  output logic mem_wlast,
  input  logic mem_bvalid,
  output logic mem_bready,
  input  logic [5:0] mem_bid,
  input  logic [1:0] mem_bresp,
  output logic mem_arvalid,
  input  logic mem_arready,
  output logic [5:0] mem_arid,
  output logic [47:0] mem_araddr,
  output logic [7:0] mem_arlen,
  output logic [2:0] mem_arsize,
  output logic [1:0] mem_arburst,
  input  logic mem_rvalid,
  output logic mem_rready,
  input  logic [5:0] mem_rid,
  input  logic [255:0] mem_rdata,
  input  logic [1:0] mem_rresp,
  input  logic mem_rlast
);

endmodule
