module gab
  import gab_pkg::*;
#(
  parameter int TAGS = 128
) (
  // clocks, resets and test
  input  logic clk_core,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_ring_n,
  input  logic scan_en,
  input  logic scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [30:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [30:0] scan_out,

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

  // resets
  logic core_rst_n;
  logic ring_rst_n;

  gab_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  gab_reset_sync u_ring_reset (
    .clk(clk_ring),
    .rst_in_n(rst_ring_n),
    .scan_mode(scan_mode),
    .rst_out_n(ring_rst_n)
  );

  // one reset register per inner unit, so that the release reaches each unit from nearby;
  // the minimum reset length covers the extra edge. Units that drive port valids take the
  // synchronized reset directly, so that no valid is launched after the reset is asserted.
  logic translate_rst_n;

  gab_reset_stage u_translate_reset (
    .clk(clk_core),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(translate_rst_n)
  );

  logic tags_rst_n;

  gab_reset_stage u_tags_reset (
    .clk(clk_core),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(tags_rst_n)
  );

  logic reorder_rst_n;

  gab_reset_stage u_reorder_reset (
    .clk(clk_core),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(reorder_rst_n)
  );

  logic store_buffer_rst_n;

  gab_reset_stage u_store_buffer_reset (
    .clk(clk_core),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(store_buffer_rst_n)
  );

  logic request_station_rst_n;

  gab_reset_stage u_request_station_reset (
    .clk(clk_core),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(request_station_rst_n)
  );

  logic flit_merge_rst_n;

  gab_reset_stage u_flit_merge_reset (
    .clk(clk_core),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(flit_merge_rst_n)
  );

  logic rsi_rst_n;

  gab_reset_stage u_rsi_reset (
    .clk(clk_core),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rsi_rst_n)
  );

  logic response_station_rst_n;

  gab_reset_stage u_response_station_reset (
    .clk(clk_core),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(response_station_rst_n)
  );

  logic rqi_rst_n;

  gab_reset_stage u_rqi_reset (
    .clk(clk_core),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rqi_rst_n)
  );

  logic request_in_station_rst_n;

  gab_reset_stage u_request_in_station_reset (
    .clk(clk_core),
    .rst_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(request_in_station_rst_n)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

  // core control
  logic [11:0] node_id;
  logic tick;
  logic [2:0] epoch;
  logic open;
  logic config_request;
  logic transfer_valid;
  logic transfer_stale;
  logic [TRANSFER_W-1:0] transfer_data;
  logic seg_write_valid;
  logic [7:0] seg_write_index;
  logic [SEGMENT_W-1:0] seg_write_data;

  // verilator lint_off PINCONNECTEMPTY
  gab_core_ctrl u_core_ctrl (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .transfer_valid(transfer_valid),
    .transfer_stale(transfer_stale),
    .transfer_data(transfer_data),
    .config_request(config_request),
    .node_id(node_id),
    .timeout(),
    .tick(tick),
    .epoch(epoch),
    .open(open),
    .seg_write_valid(seg_write_valid),
    .seg_write_index(seg_write_index),
    .seg_write_data(seg_write_data)
  );
  // verilator lint_on PINCONNECTEMPTY

  // ring node and transfer
  logic ring_config_request;
  logic ring_core_open;
  logic ring_transfer_start;
  logic [TRANSFER_W-1:0] ring_transfer_data;
  logic ring_transfer_busy;

  gab_sync u_config_request_sync (
    .clk(clk_ring),
    .d(config_request),
    .q(ring_config_request)
  );

  gab_sync u_open_sync (
    .clk(clk_ring),
    .d(open),
    .q(ring_core_open)
  );

  gab_ring_node u_ring_node (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .core_config_request(ring_config_request),
    .core_open(ring_core_open),
    .transfer_start(ring_transfer_start),
    .transfer_data(ring_transfer_data),
    .transfer_busy(ring_transfer_busy)
  );

  gab_cdc_handshake #(
    .WIDTH(TRANSFER_W)
  ) u_transfer (
    .src_clk(clk_ring),
    .src_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .src_start(ring_transfer_start),
    .src_data(ring_transfer_data),
    .src_busy(ring_transfer_busy),
    .dst_clk(clk_core),
    .dst_rst_n(core_rst_n),
    .dst_valid(transfer_valid),
    .dst_stale(transfer_stale),
    .dst_data(transfer_data)
  );

  // CPU port
  logic req_read_valid;
  logic req_write_valid;
  logic req_take;
  logic req_write;
  logic [7:0] req_id;
  logic [CPU_ADDR_W-1:0] req_addr;
  logic [7:0] req_len;
  logic [2:0] req_size;
  logic [1:0] req_burst;
  logic [1:0] req_ticks;
  logic w_valid;
  logic w_ready;
  logic [CPU_DATA_W-1:0] w_data;
  logic [15:0] w_strb;
  logic w_last;
  logic r_valid;
  logic r_ready;
  logic [7:0] r_id;
  logic [CPU_DATA_W-1:0] r_data;
  logic [1:0] r_resp;
  logic r_last;
  logic b_valid;
  logic b_ready;
  logic [7:0] b_id;
  logic [1:0] b_resp;
  logic [5:0] b_entry;
  logic b_taken;
  logic [5:0] b_taken_entry;

  gab_cpu_port u_cpu_port (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rst_async_n(rst_core_n),
    .open(open),
    .tick(tick),
    .cpu_awvalid(cpu_awvalid),
    .cpu_awready(cpu_awready),
    .cpu_awid(cpu_awid),
    .cpu_awaddr(cpu_awaddr),
    .cpu_awlen(cpu_awlen),
    .cpu_awsize(cpu_awsize),
    .cpu_awburst(cpu_awburst),
    .cpu_wvalid(cpu_wvalid),
    .cpu_wready(cpu_wready),
    .cpu_wdata(cpu_wdata),
    .cpu_wstrb(cpu_wstrb),
    .cpu_wlast(cpu_wlast),
    .cpu_bvalid(cpu_bvalid),
    .cpu_bready(cpu_bready),
    .cpu_bid(cpu_bid),
    .cpu_bresp(cpu_bresp),
    .cpu_arvalid(cpu_arvalid),
    .cpu_arready(cpu_arready),
    .cpu_arid(cpu_arid),
    .cpu_araddr(cpu_araddr),
    .cpu_arlen(cpu_arlen),
    .cpu_arsize(cpu_arsize),
    .cpu_arburst(cpu_arburst),
    .cpu_rvalid(cpu_rvalid),
    .cpu_rready(cpu_rready),
    .cpu_rid(cpu_rid),
    .cpu_rdata(cpu_rdata),
    .cpu_rresp(cpu_rresp),
    .cpu_rlast(cpu_rlast),
    .req_read_valid(req_read_valid),
    .req_write_valid(req_write_valid),
    .req_take(req_take),
    .req_write(req_write),
    .req_id(req_id),
    .req_addr(req_addr),
    .req_len(req_len),
    .req_size(req_size),
    .req_burst(req_burst),
    .req_ticks(req_ticks),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_data(w_data),
    .w_strb(w_strb),
    .w_last(w_last),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .r_id(r_id),
    .r_data(r_data),
    .r_resp(r_resp),
    .r_last(r_last),
    .b_valid(b_valid),
    .b_ready(b_ready),
    .b_id(b_id),
    .b_resp(b_resp),
    .b_entry(b_entry),
    .b_taken(b_taken),
    .b_taken_entry(b_taken_entry)
  );

  // translation
  logic tag_available;
  logic [7:0] tag_next;
  logic tag_take;
  logic [7:0] tag_take_id;
  logic entry_available;
  logic [STORE_ENTRY_W-1:0] entry_next;
  logic entry_take;
  logic ort_write_valid;
  logic [7:0] ort_write_tag;
  logic [63:0] ort_write_data;
  logic load_valid;
  logic [40:0] load_head;
  logic [MEM_ADDR_W-1:0] load_addr;
  logic load_credit;
  logic store_valid;
  logic [STORE_ENTRY_W-1:0] store_entry;
  logic [7:0] store_id;
  logic store_error;
  logic [11:0] store_dest;
  logic [MEM_ADDR_W-1:0] store_addr;
  logic [5:0] store_offset;
  logic [7:0] store_len;
  logic [2:0] store_size;

  gab_translate #(
    .TAGS(TAGS)
  ) u_translate (
    .clk(clk_core),
    .rst_n(translate_rst_n),
    .scan_en(scan_en),
    .node_id(node_id),
    .epoch(epoch),
    .seg_write_valid(seg_write_valid),
    .seg_write_index(seg_write_index),
    .seg_write_data(seg_write_data),
    .req_read_valid(req_read_valid),
    .req_write_valid(req_write_valid),
    .req_take(req_take),
    .req_write(req_write),
    .req_id(req_id),
    .req_addr(req_addr),
    .req_len(req_len),
    .req_size(req_size),
    .req_burst(req_burst),
    .tag_available(tag_available),
    .tag_next(tag_next),
    .tag_take(tag_take),
    .tag_take_id(tag_take_id),
    .entry_available(entry_available),
    .entry_next(entry_next),
    .entry_take(entry_take),
    .ort_write_valid(ort_write_valid),
    .ort_write_tag(ort_write_tag),
    .ort_write_data(ort_write_data),
    .load_valid(load_valid),
    .load_head(load_head),
    .load_addr(load_addr),
    .load_credit(load_credit),
    .store_valid(store_valid),
    .store_entry(store_entry),
    .store_id(store_id),
    .store_error(store_error),
    .store_dest(store_dest),
    .store_addr(store_addr),
    .store_offset(store_offset),
    .store_len(store_len),
    .store_size(store_size)
  );

  // tags and reorder
  logic response_valid;
  logic [7:0] response_tag;
  logic response_high;
  logic response_error;
  logic hold_valid;
  logic pick_ready;
  logic slot_read;
  logic [7:0] slot_read_tag;
  logic [7:0] pick_id;
  logic [7:0] pick_len;
  logic [2:0] pick_size;
  logic [5:0] pick_offset;
  logic pick_error;
  logic release_valid;
  logic [7:0] release_tag;

  gab_tags #(
    .TAGS(TAGS)
  ) u_tags (
    .clk(clk_core),
    .rst_n(tags_rst_n),
    .scan_en(scan_en),
    .tick(tick),
    .tag_available(tag_available),
    .tag_next(tag_next),
    .tag_take(tag_take),
    .tag_take_id(tag_take_id),
    .tag_take_ticks(req_ticks),
    .ort_write_valid(ort_write_valid),
    .ort_write_tag(ort_write_tag),
    .ort_write_data(ort_write_data),
    .sent_valid(noc_rqo_valid),
    .sent_head(noc_rqo_head),
    .response_valid(response_valid),
    .response_tag(response_tag),
    .response_high(response_high),
    .response_error(response_error),
    .hold_valid(hold_valid),
    .pick_ready(pick_ready),
    .slot_read(slot_read),
    .slot_read_tag(slot_read_tag),
    .pick_id(pick_id),
    .pick_len(pick_len),
    .pick_size(pick_size),
    .pick_offset(pick_offset),
    .pick_error(pick_error),
    .release_valid(release_valid),
    .release_tag(release_tag)
  );

  logic rsp_valid;
  logic rsp_ready;
  logic [HEAD_W+FLIT_W-1:0] rsp_flit;

  gab_reorder #(
    .TAGS(TAGS)
  ) u_reorder (
    .clk(clk_core),
    .rst_n(reorder_rst_n),
    .scan_en(scan_en),
    .epoch(epoch),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_head(rsp_flit[FLIT_W+:HEAD_W]),
    .rsp_data(rsp_flit[FLIT_W-1:0]),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .r_id(r_id),
    .r_data(r_data),
    .r_resp(r_resp),
    .r_last(r_last),
    .response_valid(response_valid),
    .response_tag(response_tag),
    .response_high(response_high),
    .response_error(response_error),
    .hold_valid(hold_valid),
    .pick_ready(pick_ready),
    .slot_read(slot_read),
    .slot_read_tag(slot_read_tag),
    .pick_id(pick_id),
    .pick_len(pick_len),
    .pick_size(pick_size),
    .pick_offset(pick_offset),
    .pick_error(pick_error),
    .release_valid(release_valid),
    .release_tag(release_tag)
  );

  // store buffer
  logic flit_valid;
  logic flit_ready;
  logic [40:0] flit_head;
  logic [255:0] flit_data;
  logic ack_valid;
  logic ack_ready;
  logic [40:0] ack_head;

  gab_store_buffer u_store_buffer (
    .clk(clk_core),
    .rst_n(store_buffer_rst_n),
    .scan_en(scan_en),
    .node_id(node_id),
    .epoch(epoch),
    .tick(tick),
    .entry_available(entry_available),
    .entry_next(entry_next),
    .entry_take(entry_take),
    .entry_take_ticks(req_ticks),
    .store_valid(store_valid),
    .store_entry(store_entry),
    .store_id(store_id),
    .store_error(store_error),
    .store_dest(store_dest),
    .store_addr(store_addr),
    .store_offset(store_offset),
    .store_len(store_len),
    .store_size(store_size),
    .w_valid(w_valid),
    .w_ready(w_ready),
    .w_data(w_data),
    .w_strb(w_strb),
    .w_last(w_last),
    .b_valid(b_valid),
    .b_ready(b_ready),
    .b_id(b_id),
    .b_resp(b_resp),
    .b_entry(b_entry),
    .b_taken(b_taken),
    .b_taken_entry(b_taken_entry),
    .flit_valid(flit_valid),
    .flit_ready(flit_ready),
    .flit_head(flit_head),
    .flit_data(flit_data),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_head(ack_head),
    .sent_valid(noc_rqo_valid),
    .sent_head(noc_rqo_head)
  );

  // request out
  logic request_valid;
  logic request_ready;
  logic [HEAD_W+MEM_ADDR_W-1:0] request_flit;
  logic rqo_valid;
  logic rqo_ready;
  logic [40:0] rqo_head;
  logic [255:0] rqo_data;

  // the station's own ready is not needed because the translate stage sends only on a credit
  // verilator lint_off PINCONNECTEMPTY
  gab_station #(
    .WIDTH(HEAD_W + MEM_ADDR_W),
    .DEPTH(CHANNEL_CREDITS)
  ) u_request_station (
    .clk(clk_core),
    .rst_n(request_station_rst_n),
    .scan_en(scan_en),
    .in_valid(load_valid),
    .in_ready(),
    .in_data({load_head, load_addr}),
    .out_valid(request_valid),
    .out_ready(request_ready),
    .out_data(request_flit)
  );
  // verilator lint_on PINCONNECTEMPTY

  assign load_credit = request_ready;

  // a read is a single flit with opcode 1 and a store has opcode 2 or 3, so these head bits are
  // driven here and not from the flit registers, whose copies synthesis replaces with ties
  head_t request_head;
  head_t store_head;

  always_comb begin
    request_head = request_flit[MEM_ADDR_W+:HEAD_W];
    request_head.opcode = OP_READ;
    request_head.first = 1'b1;
    request_head.last = 1'b1;
  end

  always_comb begin
    store_head = flit_head;
    store_head.opcode[3:1] = OP_STORE[3:1];
  end

  gab_flit_merge u_flit_merge (
    .clk(clk_core),
    .rst_n(flit_merge_rst_n),
    .scan_en(scan_en),
    .load_valid(request_valid),
    .load_ready(request_ready),
    .load_head(request_head),
    .load_data({{(FLIT_W-MEM_ADDR_W){1'b0}}, request_flit[MEM_ADDR_W-1:0]}),
    .store_valid(flit_valid),
    .store_ready(flit_ready),
    .store_head(store_head),
    .store_data(flit_data),
    .out_valid(rqo_valid),
    .out_ready(rqo_ready),
    .out_head(rqo_head),
    .out_data(rqo_data)
  );

  gab_noc_tx u_rqo (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(rqo_valid),
    .in_ready(rqo_ready),
    .in_head(rqo_head),
    .in_data(rqo_data),
    .noc_valid(noc_rqo_valid),
    .noc_head(noc_rqo_head),
    .noc_data(noc_rqo_data),
    .noc_credit(noc_rqo_credit)
  );

  // response in
  logic rsi_valid;
  logic rsi_ready;
  logic [40:0] rsi_head;
  logic [255:0] rsi_data;
  logic read_valid;
  logic read_ready;
  logic [40:0] read_head;
  logic [255:0] read_data;

  gab_noc_rx u_rsi (
    .clk(clk_core),
    .rst_n(rsi_rst_n),
    .scan_en(scan_en),
    .rst_async_n(rst_core_n),
    .open(open),
    .noc_valid(noc_rsi_valid),
    .noc_head(noc_rsi_head),
    .noc_data(noc_rsi_data),
    .noc_credit(noc_rsi_credit),
    .out_valid(rsi_valid),
    .out_ready(rsi_ready),
    .out_head(rsi_head),
    .out_data(rsi_data)
  );

  gab_flit_split u_flit_split (
    .in_valid(rsi_valid),
    .in_ready(rsi_ready),
    .in_head(rsi_head),
    .in_data(rsi_data),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_head(read_head),
    .read_data(read_data),
    .store_valid(ack_valid),
    .store_ready(ack_ready),
    .store_head(ack_head)
  );

  gab_station #(
    .WIDTH(HEAD_W + FLIT_W),
    .DEPTH(2)
  ) u_response_station (
    .clk(clk_core),
    .rst_n(response_station_rst_n),
    .scan_en(scan_en),
    .in_valid(read_valid),
    .in_ready(read_ready),
    .in_data({read_head, read_data}),
    .out_valid(rsp_valid),
    .out_ready(rsp_ready),
    .out_data(rsp_flit)
  );

  // request in and response out
  logic rqi_valid;
  logic rqi_ready;
  logic [40:0] rqi_head;
  logic [255:0] rqi_data;
  logic request_in_valid;
  logic request_in_ready;
  logic [HEAD_W+FLIT_W-1:0] request_in_flit;
  logic rso_valid;
  logic rso_ready;
  logic [40:0] rso_head;
  logic [255:0] rso_data;

  gab_noc_rx u_rqi (
    .clk(clk_core),
    .rst_n(rqi_rst_n),
    .scan_en(scan_en),
    .rst_async_n(rst_core_n),
    .open(open),
    .noc_valid(noc_rqi_valid),
    .noc_head(noc_rqi_head),
    .noc_data(noc_rqi_data),
    .noc_credit(noc_rqi_credit),
    .out_valid(rqi_valid),
    .out_ready(rqi_ready),
    .out_head(rqi_head),
    .out_data(rqi_data)
  );

  // the request-in buffer and the target's decode are too far apart for one cycle,
  // so the flits are registered once more on the way
  gab_station #(
    .WIDTH(HEAD_W + FLIT_W),
    .DEPTH(2)
  ) u_request_in_station (
    .clk(clk_core),
    .rst_n(request_in_station_rst_n),
    .scan_en(scan_en),
    .in_valid(rqi_valid),
    .in_ready(rqi_ready),
    .in_data({rqi_head, rqi_data}),
    .out_valid(request_in_valid),
    .out_ready(request_in_ready),
    .out_data(request_in_flit)
  );

  gab_target u_target (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rst_async_n(rst_core_n),
    .node_id(node_id),
    .rqi_valid(request_in_valid),
    .rqi_ready(request_in_ready),
    .rqi_head(request_in_flit[FLIT_W+:HEAD_W]),
    .rqi_data(request_in_flit[FLIT_W-1:0]),
    .rso_valid(rso_valid),
    .rso_ready(rso_ready),
    .rso_head(rso_head),
    .rso_data(rso_data),
    .mem_awvalid(mem_awvalid),
    .mem_awready(mem_awready),
    .mem_awid(mem_awid),
    .mem_awaddr(mem_awaddr),
    .mem_awlen(mem_awlen),
    .mem_awsize(mem_awsize),
    .mem_awburst(mem_awburst),
    .mem_wvalid(mem_wvalid),
    .mem_wready(mem_wready),
    .mem_wdata(mem_wdata),
    .mem_wstrb(mem_wstrb),
    .mem_wlast(mem_wlast),
    .mem_bvalid(mem_bvalid),
    .mem_bready(mem_bready),
    .mem_bid(mem_bid),
    .mem_bresp(mem_bresp),
    .mem_arvalid(mem_arvalid),
    .mem_arready(mem_arready),
    .mem_arid(mem_arid),
    .mem_araddr(mem_araddr),
    .mem_arlen(mem_arlen),
    .mem_arsize(mem_arsize),
    .mem_arburst(mem_arburst),
    .mem_rvalid(mem_rvalid),
    .mem_rready(mem_rready),
    .mem_rid(mem_rid),
    .mem_rdata(mem_rdata),
    .mem_rresp(mem_rresp),
    .mem_rlast(mem_rlast)
  );

  logic [40:0] rso_noc_head;

  gab_noc_tx u_rso (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(rso_valid),
    .in_ready(rso_ready),
    .in_head(rso_head),
    .in_data(rso_data),
    .noc_valid(noc_rso_valid),
    .noc_head(rso_noc_head),
    .noc_data(noc_rso_data),
    .noc_credit(noc_rso_credit)
  );

  // every response opcode lies between 8 and 13, so bit 3 is driven high here and not from the
  // output register, whose copy synthesis replaces with a tie
  head_t response_head;

  always_comb begin
    response_head = rso_noc_head;
    response_head.opcode[3] = 1'b1;
  end

  assign noc_rso_head = response_head;

endmodule
