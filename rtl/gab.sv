module gab
  import gab_pkg::*;
#(
  parameter int TAGS = 256
) (
  // clocks, resets and test
  input  logic clk_core,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_ring_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [24:0] scan_in,
  output logic [24:0] scan_out,

  // CPU AXI4 slave: write address
  input  logic cpu_awvalid,
  output logic cpu_awready,
  input  logic [7:0] cpu_awid,
  input  logic [39:0] cpu_awaddr,
  input  logic [7:0] cpu_awlen,
  input  logic [2:0] cpu_awsize,
  input  logic [1:0] cpu_awburst,

  // write data
  input  logic cpu_wvalid,
  output logic cpu_wready,
  input  logic [127:0] cpu_wdata,
  input  logic [15:0] cpu_wstrb,
  input  logic cpu_wlast,

  // write response
  output logic cpu_bvalid,
  input  logic cpu_bready,
  output logic [7:0] cpu_bid,
  output logic [1:0] cpu_bresp,

  // read address
  input  logic cpu_arvalid,
  output logic cpu_arready,
  input  logic [7:0] cpu_arid,
  input  logic [39:0] cpu_araddr,
  input  logic [7:0] cpu_arlen,
  input  logic [2:0] cpu_arsize,
  input  logic [1:0] cpu_arburst,

  // read data
  output logic cpu_rvalid,
  input  logic cpu_rready,
  output logic [7:0] cpu_rid,
  output logic [127:0] cpu_rdata,
  output logic [1:0] cpu_rresp,
  output logic cpu_rlast,

  // network: request out
  output logic noc_rqo_valid,
  output logic [255:0] noc_rqo_data,
  output logic [40:0] noc_rqo_head,
  input  logic noc_rqo_credit,

  // response in
  input  logic noc_rsi_valid,
  input  logic [255:0] noc_rsi_data,
  input  logic [40:0] noc_rsi_head,
  output logic noc_rsi_credit,

  // request in
  input  logic noc_rqi_valid,
  input  logic [255:0] noc_rqi_data,
  input  logic [40:0] noc_rqi_head,
  output logic noc_rqi_credit,

  // response out
  output logic noc_rso_valid,
  output logic [255:0] noc_rso_data,
  output logic [40:0] noc_rso_head,
  input  logic noc_rso_credit,

  // local-memory AXI4 master: write address
  output logic mem_awvalid,
  input  logic mem_awready,
  output logic [5:0] mem_awid,
  output logic [47:0] mem_awaddr,
  output logic [7:0] mem_awlen,
  output logic [2:0] mem_awsize,
  output logic [1:0] mem_awburst,

  // write data
  output logic mem_wvalid,
  input  logic mem_wready,
  output logic [255:0] mem_wdata,
  output logic [31:0] mem_wstrb,
  output logic mem_wlast,

  // write response
  input  logic mem_bvalid,
  output logic mem_bready,
  input  logic [5:0] mem_bid,
  input  logic [1:0] mem_bresp,

  // read address
  output logic mem_arvalid,
  input  logic mem_arready,
  output logic [5:0] mem_arid,
  output logic [47:0] mem_araddr,
  output logic [7:0] mem_arlen,
  output logic [2:0] mem_arsize,
  output logic [1:0] mem_arburst,

  // read data
  input  logic mem_rvalid,
  output logic mem_rready,
  input  logic [5:0] mem_rid,
  input  logic [255:0] mem_rdata,
  input  logic [1:0] mem_rresp,
  input  logic mem_rlast,

  // register ring
  input  logic ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic ring_out_valid,
  output logic [47:0] ring_out_data
);

endmodule
