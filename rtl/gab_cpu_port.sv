module gab_cpu_port
  import gab_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic rst_async_n,
  input  logic open,
  input  logic tick,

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

  // the AR and AW waiting for translation, which takes at most one per cycle
  output logic req_read_valid,
  output logic req_write_valid,
  input  logic req_take,
  input  logic req_write,
  output logic [7:0] req_id,
  output logic [39:0] req_addr,
  output logic [7:0] req_len,
  output logic [2:0] req_size,
  output logic [1:0] req_burst,
  output logic [1:0] req_ticks,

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
  input  logic [1:0] b_resp,
  input  logic [5:0] b_entry,
  output logic b_taken,
  output logic [5:0] b_taken_entry
);

  // timeout ticks seen since acceptance, saturating at 3
  function automatic logic [1:0] ticks_after(input logic [1:0] ticks, input logic pulse);
    ticks_after = pulse && ticks != 2'd3 ? ticks + 2'd1 : ticks;
  endfunction

  // port readies
  logic accept_ready;

  // the raw reset gates only the port readies; at any edge where it is low the
  // synchronized reset clears the skid state anyway
  assign accept_ready = open;

  // write address skid register
  logic [1:0] aw_count;
  logic [1:0] aw_count_next;
  logic aw_ready_q;
  logic aw_push;
  logic aw_pop;
  logic aw_load_0;
  logic aw_shift;
  logic aw_load_1;
  logic [60:0] aw_in;
  logic [60:0] aw_slot_0;
  logic [60:0] aw_slot_1;

  assign cpu_awready = aw_ready_q & accept_ready & rst_async_n;
  assign aw_push = cpu_awvalid & aw_ready_q & accept_ready;
  assign aw_pop = req_take & req_write;
  assign aw_count_next = aw_count + {1'b0, aw_push} - {1'b0, aw_pop};
  assign aw_load_0 = aw_push & (aw_count == 2'd0 | (aw_count == 2'd1 & aw_pop));
  assign aw_shift = aw_pop & aw_count == 2'd2;
  assign aw_load_1 = aw_push & ((aw_count == 2'd1 & !aw_pop) | (aw_count == 2'd2 & aw_pop));
  assign aw_in = {cpu_awid, cpu_awaddr, cpu_awlen, cpu_awsize, cpu_awburst};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_count <= 2'd0;
      aw_ready_q <= 1'b0;
    end else begin
      aw_count <= aw_count_next;
      aw_ready_q <= aw_count_next != 2'd2;
    end
  end

  logic aw_clk_0;
  logic aw_clk_1;

  gab_clock_gate u_aw_gate_0 (
    .clk(clk),
    .enable(aw_load_0 | aw_shift),
    .test_enable(scan_en),
    .gated_clk(aw_clk_0)
  );

  gab_clock_gate u_aw_gate_1 (
    .clk(clk),
    .enable(aw_load_1),
    .test_enable(scan_en),
    .gated_clk(aw_clk_1)
  );

  always_ff @(posedge aw_clk_0) begin
    aw_slot_0 <= aw_shift ? aw_slot_1 : aw_in;
  end

  always_ff @(posedge aw_clk_1) begin
    aw_slot_1 <= aw_in;
  end

  logic [1:0] aw_ticks_0;
  logic [1:0] aw_ticks_1;

  always_ff @(posedge clk) begin
    if (aw_load_0)
      aw_ticks_0 <= 2'd0;
    else if (aw_shift)
      aw_ticks_0 <= ticks_after(aw_ticks_1, tick);
    else
      aw_ticks_0 <= ticks_after(aw_ticks_0, tick);
  end

  always_ff @(posedge clk) begin
    if (aw_load_1)
      aw_ticks_1 <= 2'd0;
    else
      aw_ticks_1 <= ticks_after(aw_ticks_1, tick);
  end

  // read address skid register
  logic [1:0] ar_count;
  logic [1:0] ar_count_next;
  logic ar_ready_q;
  logic ar_push;
  logic ar_pop;
  logic ar_load_0;
  logic ar_shift;
  logic ar_load_1;
  logic [60:0] ar_in;
  logic [60:0] ar_slot_0;
  logic [60:0] ar_slot_1;

  assign cpu_arready = ar_ready_q & accept_ready & rst_async_n;
  assign ar_push = cpu_arvalid & ar_ready_q & accept_ready;
  assign ar_pop = req_take & !req_write;
  assign ar_count_next = ar_count + {1'b0, ar_push} - {1'b0, ar_pop};
  assign ar_load_0 = ar_push & (ar_count == 2'd0 | (ar_count == 2'd1 & ar_pop));
  assign ar_shift = ar_pop & ar_count == 2'd2;
  assign ar_load_1 = ar_push & ((ar_count == 2'd1 & !ar_pop) | (ar_count == 2'd2 & ar_pop));
  assign ar_in = {cpu_arid, cpu_araddr, cpu_arlen, cpu_arsize, cpu_arburst};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_count <= 2'd0;
      ar_ready_q <= 1'b0;
    end else begin
      ar_count <= ar_count_next;
      ar_ready_q <= ar_count_next != 2'd2;
    end
  end

  logic ar_clk_0;
  logic ar_clk_1;

  gab_clock_gate u_ar_gate_0 (
    .clk(clk),
    .enable(ar_load_0 | ar_shift),
    .test_enable(scan_en),
    .gated_clk(ar_clk_0)
  );

  gab_clock_gate u_ar_gate_1 (
    .clk(clk),
    .enable(ar_load_1),
    .test_enable(scan_en),
    .gated_clk(ar_clk_1)
  );

  always_ff @(posedge ar_clk_0) begin
    ar_slot_0 <= ar_shift ? ar_slot_1 : ar_in;
  end

  always_ff @(posedge ar_clk_1) begin
    ar_slot_1 <= ar_in;
  end

  logic [1:0] ar_ticks_0;
  logic [1:0] ar_ticks_1;

  always_ff @(posedge clk) begin
    if (ar_load_0)
      ar_ticks_0 <= 2'd0;
    else if (ar_shift)
      ar_ticks_0 <= ticks_after(ar_ticks_1, tick);
    else
      ar_ticks_0 <= ticks_after(ar_ticks_0, tick);
  end

  always_ff @(posedge clk) begin
    if (ar_load_1)
      ar_ticks_1 <= 2'd0;
    else
      ar_ticks_1 <= ticks_after(ar_ticks_1, tick);
  end

  // requests to translation
  // Translation picks the AR or the AW (req_write) and the data follows the pick.
  logic [60:0] request;

  assign req_write_valid = aw_count != 2'd0;
  assign req_read_valid = ar_count != 2'd0;
  assign request = req_write ? aw_slot_0 : ar_slot_0;
  assign {req_id, req_addr, req_len, req_size, req_burst} = request;

  // a timeout counts from acceptance, so the ticks seen while waiting here for a tag, a
  // store entry or a request credit go with the request to the unit that takes it
  assign req_ticks = req_write ? aw_ticks_0 : ar_ticks_0;

  // open write bursts
  // W is taken only behind an accepted AW, although AXI would allow it first.
  logic [6:0] bursts_open;
  logic [6:0] bursts_open_next;
  logic w_push;
  logic w_burst_done;

  assign w_burst_done = w_push & cpu_wlast;
  assign bursts_open_next = bursts_open + {6'd0, aw_push} - {6'd0, w_burst_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bursts_open <= 7'd0;
    end else begin
      bursts_open <= bursts_open_next;
    end
  end

  // write data skid register
  logic [1:0] w_count;
  logic [1:0] w_count_next;
  logic w_ready_q;
  logic w_pop;
  logic w_load_0;
  logic w_shift;
  logic w_load_1;
  logic [144:0] w_in;
  logic [144:0] w_slot_0;
  logic [144:0] w_slot_1;

  assign cpu_wready = w_ready_q & accept_ready & rst_async_n;
  assign w_push = cpu_wvalid & w_ready_q & accept_ready;
  assign w_pop = w_valid & w_ready;
  assign w_count_next = w_count + {1'b0, w_push} - {1'b0, w_pop};
  assign w_load_0 = w_push & (w_count == 2'd0 | (w_count == 2'd1 & w_pop));
  assign w_shift = w_pop & w_count == 2'd2;
  assign w_load_1 = w_push & ((w_count == 2'd1 & !w_pop) | (w_count == 2'd2 & w_pop));
  assign w_in = {cpu_wdata, cpu_wstrb, cpu_wlast};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_count <= 2'd0;
      w_ready_q <= 1'b0;
    end else begin
      w_count <= w_count_next;
      w_ready_q <= w_count_next != 2'd2 && bursts_open_next != 7'd0;
    end
  end

  logic w_clk_0;
  logic w_clk_1;

  gab_clock_gate u_w_gate_0 (
    .clk(clk),
    .enable(w_load_0 | w_shift),
    .test_enable(scan_en),
    .gated_clk(w_clk_0)
  );

  gab_clock_gate u_w_gate_1 (
    .clk(clk),
    .enable(w_load_1),
    .test_enable(scan_en),
    .gated_clk(w_clk_1)
  );

  always_ff @(posedge w_clk_0) begin
    w_slot_0 <= w_shift ? w_slot_1 : w_in;
  end

  always_ff @(posedge w_clk_1) begin
    w_slot_1 <= w_in;
  end

  assign w_valid = w_count != 2'd0;
  assign {w_data, w_strb, w_last} = w_slot_0;

  // read data output buffer
  logic [1:0] r_count;
  logic [1:0] r_count_next;
  logic r_push;
  logic r_pop;
  logic r_load_0;
  logic r_shift;
  logic r_load_1;
  logic [138:0] r_in;
  logic [138:0] r_slot_0;
  logic [138:0] r_slot_1;

  assign r_push = r_valid & r_ready;
  assign r_pop = cpu_rvalid & cpu_rready;
  assign r_count_next = r_count + {1'b0, r_push} - {1'b0, r_pop};
  assign r_load_0 = r_push & (r_count == 2'd0 | (r_count == 2'd1 & r_pop));
  assign r_shift = r_pop & r_count == 2'd2;
  assign r_load_1 = r_push & ((r_count == 2'd1 & !r_pop) | (r_count == 2'd2 & r_pop));
  assign r_in = {r_id, r_data, r_resp, r_last};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_count <= 2'd0;
      r_ready <= 1'b0;
    end else begin
      r_count <= r_count_next;
      r_ready <= r_count_next != 2'd2;
    end
  end

  logic r_clk_0;
  logic r_clk_1;

  gab_clock_gate u_r_gate_0 (
    .clk(clk),
    .enable(r_load_0 | r_shift),
    .test_enable(scan_en),
    .gated_clk(r_clk_0)
  );

  gab_clock_gate u_r_gate_1 (
    .clk(clk),
    .enable(r_load_1),
    .test_enable(scan_en),
    .gated_clk(r_clk_1)
  );

  always_ff @(posedge r_clk_0) begin
    r_slot_0 <= r_shift ? r_slot_1 : r_in;
  end

  always_ff @(posedge r_clk_1) begin
    r_slot_1 <= r_in;
  end

  assign cpu_rvalid = r_count != 2'd0;
  assign {cpu_rid, cpu_rdata, cpu_rresp, cpu_rlast} = r_slot_0;

  // write response output buffer
  logic [1:0] b_count;
  logic [1:0] b_count_next;
  logic b_push;
  logic b_pop;
  logic b_load_0;
  logic b_shift;
  logic b_load_1;
  logic [15:0] b_in;
  logic [15:0] b_slot_0;
  logic [15:0] b_slot_1;

  assign b_push = b_valid & b_ready;
  assign b_pop = cpu_bvalid & cpu_bready;
  assign b_count_next = b_count + {1'b0, b_push} - {1'b0, b_pop};
  assign b_load_0 = b_push & (b_count == 2'd0 | (b_count == 2'd1 & b_pop));
  assign b_shift = b_pop & b_count == 2'd2;
  assign b_load_1 = b_push & ((b_count == 2'd1 & !b_pop) | (b_count == 2'd2 & b_pop));
  assign b_in = {b_entry, b_id, b_resp};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_count <= 2'd0;
      b_ready <= 1'b0;
    end else begin
      b_count <= b_count_next;
      b_ready <= b_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (b_load_0 | b_shift) begin
      b_slot_0 <= b_shift ? b_slot_1 : b_in;
    end
    if (b_load_1) begin
      b_slot_1 <= b_in;
    end
  end

  assign cpu_bvalid = b_count != 2'd0;
  assign {cpu_bid, cpu_bresp} = b_slot_0[9:0];

  // the store entry of each B taken, back to the store buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_taken <= 1'b0;
    end else begin
      b_taken <= b_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (b_pop) begin
      b_taken_entry <= b_slot_0[15:10];
    end
  end

endmodule
