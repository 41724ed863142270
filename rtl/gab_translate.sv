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
  input  logic req_read_valid,
  input  logic req_write_valid,
  output logic req_take,
  output logic req_write,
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

  // admission
  // Only a request that can be taken now competes, and the turn passes at each take, so a
  // read waiting for a tag or a credit and a write waiting for a store entry never hold up
  // the other. entry_available comes from the far store buffer, so the pick uses its value
  // of the cycle before, which still holds when no write was taken since, and the live
  // value enters only the take. A write whose entry has just become free may therefore
  // yield its turn for one cycle to a read.
  logic [3:0] credits;
  logic read_ready;
  logic write_ready;
  logic entry_seen;
  logic write_turn;
  logic take;
  logic credit_refund;

  assign read_ready = !seg_write_valid && tag_available && credits != 4'd0;
  assign write_ready = !seg_write_valid && entry_available;
  assign req_write = req_write_valid && (!req_read_valid || !read_ready || write_turn && entry_seen);
  assign take = req_write ? write_ready : req_read_valid && read_ready;
  assign req_take = take;
  assign tag_take = take && !req_write;
  assign tag_take_id = req_id;
  assign entry_take = take && req_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_seen <= 1'b0;
      write_turn <= 1'b0;
    end else begin
      entry_seen <= entry_available && !entry_take;
      if (take)
        write_turn <= !req_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && tag_take)
      assert (int'(tag_next) < TAGS);
  end

  // a credit is held from the take, and a read that fails its checks gives it back
  assign credit_refund = ort_write_valid && ort_write_data[25];

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 4'(CHANNEL_CREDITS);
    else
      credits <= credits - 4'(tag_take) + 4'(load_credit) + 4'(credit_refund);
  end

  // edge 1: segment lookup
  logic [63:0] segment_low;
  logic [63:0] segment_high;

  gab_sram_256x64 u_sram_segment_0 (
    .clk(clk),
    .enable(seg_write_valid || take),
    .write(seg_write_valid),
    .address(seg_write_valid ? seg_write_index : req_addr[39:32]),
    .write_data(seg_write_data[63:0]),
    .read_data(segment_low)
  );

  gab_sram_256x64 u_sram_segment_1 (
    .clk(clk),
    .enable(seg_write_valid || take),
    .write(seg_write_valid),
    .address(seg_write_valid ? seg_write_index : req_addr[39:32]),
    .write_data(seg_write_data[127:64]),
    .read_data(segment_high)
  );

  logic lookup_valid;
  logic lookup_write;
  logic [7:0] lookup_id;
  logic [31:0] lookup_offset;
  logic [7:0] lookup_len;
  logic [2:0] lookup_size;
  logic [1:0] lookup_burst;
  logic [7:0] lookup_tag;
  logic lookup_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= take;
  end

  gab_clock_gate u_lookup_clock_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_write <= req_write;
    lookup_id <= req_id;
    lookup_offset <= req_addr[31:0];
    lookup_len <= req_len;
    lookup_size <= req_size;
    lookup_burst <= req_burst;
    lookup_tag <= req_write ? {2'b00, entry_next} : tag_next;
  end

  // edge 2: entry registered, burst shape checked
  logic [5:0] start_aligned;
  logic [15:0] burst_bytes;
  logic [15:0] burst_end;
  logic shape_ok;

  assign start_aligned = lookup_offset[5:0] & ~6'((8'd1 << lookup_size) - 8'd1);
  assign burst_bytes = (16'(lookup_len) + 16'd1) << lookup_size;
  assign burst_end = 16'(start_aligned) + burst_bytes;
  assign shape_ok = lookup_size <= 3'd4 && (lookup_burst == 2'b01 || lookup_len == 8'd0) && burst_end <= 16'd64;

  // the lower part of the remote block address is added here, right behind the SRAM
  logic [13:0] block_low;

  // verilator lint_off UNUSEDSIGNAL
  segment_t segment;
  // verilator lint_on UNUSEDSIGNAL

  assign segment = {segment_high, segment_low};
  assign block_low = {1'b0, segment.base[18:6]} + {1'b0, lookup_offset[18:6]};

  logic check_valid;
  logic check_write;
  logic [7:0] check_id;
  logic [31:0] check_offset;
  logic [7:0] check_len;
  logic [2:0] check_size;
  logic [7:0] check_tag;
  logic check_shape_ok;
  logic [5:0] check_last_byte;
  logic check_segment_valid;
  logic check_allowed;
  logic [NODE_W-1:0] check_dest;
  logic [47:19] check_base;
  logic [13:0] check_block_low;
  logic [31:0] check_limit;
  logic check_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= lookup_valid;
  end

  gab_clock_gate u_check_clock_gate (
    .clk(clk),
    .enable(lookup_valid),
    .test_enable(scan_en),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_write <= lookup_write;
    check_id <= lookup_id;
    check_offset <= lookup_offset;
    check_len <= lookup_len;
    check_size <= lookup_size;
    check_tag <= lookup_tag;
    check_shape_ok <= shape_ok;
    check_last_byte <= 6'(burst_end - 16'd1);
    check_segment_valid <= segment.valid;
    check_allowed <= lookup_write ? segment.write_allowed : segment.read_allowed;
    check_dest <= segment.dest;
    check_base <= segment.base[47:19];
    check_block_low <= block_low;
    check_limit <= segment.limit;
  end

  // edge 3: limit, remote address and outputs
  logic [31:0] last_offset;
  logic request_ok;
  logic [13:0] block_high;
  logic [15:0] base_upper_next;
  logic [47:0] remote_address;

  // with the burst inside one 64-byte block, the last byte shares the upper offset bits
  assign last_offset = {check_offset[31:6], check_last_byte};
  assign request_ok = check_shape_ok && check_segment_valid && check_allowed && last_offset <= check_limit;

  // the upper base bits take only the carry, so their increment runs beside the add
  assign block_high = {1'b0, check_base[31:19]} + {1'b0, check_offset[31:19]} + 14'(check_block_low[13]);
  assign base_upper_next = check_base[47:32] + 16'd1;
  assign remote_address = {block_high[13] ? base_upper_next : check_base[47:32], block_high[12:0],
                           check_block_low[12:0], check_offset[5:0]};

  logic out_error;
  logic [7:0] out_id;
  logic [5:0] out_offset;
  logic [7:0] out_len;
  logic [2:0] out_size;
  logic [7:0] out_tag;
  logic [NODE_W-1:0] out_dest;
  logic [47:0] out_address;
  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ort_write_valid <= 1'b0;
      load_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      ort_write_valid <= check_valid && !check_write;
      load_valid <= check_valid && !check_write && request_ok;
      store_valid <= check_valid && check_write;
    end
  end

  gab_clock_gate u_out_clock_gate (
    .clk(clk),
    .enable(check_valid),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_error <= !request_ok;
    out_id <= check_id;
    out_offset <= check_offset[5:0];
    out_len <= check_len;
    out_size <= check_size;
    out_tag <= check_tag;
    out_dest <= check_dest;
    out_address <= remote_address;
  end

  // reads
  ort_entry_t ort_entry;
  head_t head;

  always_comb begin
    ort_entry = '0;
    ort_entry.error = out_error;
    ort_entry.offset = out_offset;
    ort_entry.size = out_size;
    ort_entry.len = out_len;
    ort_entry.id = out_id;
  end

  always_comb begin
    head.dest = out_dest;
    head.src = node_id;
    head.opcode = OP_READ;
    head.tag = out_tag;
    head.first = 1'b1;
    head.last = 1'b1;
    head.epoch = epoch;
  end

  assign ort_write_tag = out_tag;
  assign ort_write_data = ort_entry;
  assign load_head = head;
  assign load_addr = out_address;

  // writes
  assign store_entry = out_tag[5:0];
  assign store_id = out_id;
  assign store_error = out_error;
  assign store_dest = out_dest;
  assign store_addr = out_address;
  assign store_offset = out_offset;
  assign store_len = out_len;
  assign store_size = out_size;

endmodule
