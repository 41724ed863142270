module gab_cpu_port
  import gab_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic rst_async_n,
  input  logic open,

  input  logic cpu_awvalid,
  output logic cpu_awready,
  input  logic [7:0] cpu_awid,
  input  logic [39:0] cpu_awaddr,
  input  logic [7:0] cpu_awlen,
  input  logic [2:0] cpu_awsize,
  input  logic [1:0] cpu_awburst,
  input  logic cpu_wvalid,
  output logic cpu_wready,
  input  logic [127:0] cpu_wdata,
  input  logic [15:0] cpu_wstrb,
  input  logic cpu_wlast,
  output logic cpu_bvalid,
  input  logic cpu_bready,
  output logic [7:0] cpu_bid,
  output logic [1:0] cpu_bresp,
  input  logic cpu_arvalid,
  output logic cpu_arready,
  input  logic [7:0] cpu_arid,
  input  logic [39:0] cpu_araddr,
  input  logic [7:0] cpu_arlen,
  input  logic [2:0] cpu_arsize,
  input  logic [1:0] cpu_arburst,
  output logic cpu_rvalid,
  input  logic cpu_rready,
  output logic [7:0] cpu_rid,
  output logic [127:0] cpu_rdata,
  output logic [1:0] cpu_rresp,
  output logic cpu_rlast,

  // requests to translation, one per cycle
  output logic req_valid,
  input  logic req_ready,
  output logic req_write,
  output logic [7:0] req_id,
  output logic [39:0] req_addr,
  output logic [7:0] req_len,
  output logic [2:0] req_size,
  output logic [1:0] req_burst,

  // write beats to the store buffer
  output logic w_valid,
  input  logic w_ready,
  output logic [127:0] w_data,
  output logic [15:0] w_strb,
  output logic w_last,

  // read beats from the reorder serializer
  input  logic r_valid,
  output logic r_ready,
  input  logic [7:0] r_id,
  input  logic [127:0] r_data,
  input  logic [1:0] r_resp,
  input  logic r_last,

  // write responses from the store buffer
  input  logic b_valid,
  output logic b_ready,
  input  logic [7:0] b_id,
  input  logic [1:0] b_resp
);

endmodule
