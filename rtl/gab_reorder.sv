module gab_reorder
  import gab_pkg::*;
#(
  parameter int TAGS = 256
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2:0] epoch,

  // read response flits from the response station
  input  logic rsp_valid,
  output logic rsp_ready,
  input  logic [40:0] rsp_head,
  input  logic [255:0] rsp_data,

  // read beats to the CPU port
  output logic r_valid,
  input  logic r_ready,
  output logic [7:0] r_id,
  output logic [127:0] r_data,
  output logic [1:0] r_resp,
  output logic r_last,

  // ports shared with gab_tags follow, named alike on both modules
  output logic response_valid,
  output logic [7:0] response_tag,
  output logic response_high,
  output logic response_error,
  input  logic hold_valid,
  output logic pick_ready,
  input  logic slot_read,
  input  logic [7:0] slot_read_tag,
  input  logic [7:0] pick_id,
  input  logic [7:0] pick_len,
  input  logic [2:0] pick_size,
  input  logic [5:0] pick_offset,
  input  logic pick_error,
  output logic release_valid,
  output logic [7:0] release_tag
);

  localparam int TAG_BITS = $clog2(TAGS);

  // response flits
  // verilator lint_off UNUSEDSIGNAL
  head_t head;
  // verilator lint_on UNUSEDSIGNAL
  logic is_data;
  logic is_error;

  assign head = rsp_head;
  assign is_data = head.opcode == OP_READ_DATA && (head.first || head.last);
  assign is_error = head.opcode == OP_READ_ERROR;

  // the slot read wins, so a full hold register stops the station only in a read cycle
  assign rsp_ready = !hold_valid || !slot_read;

  assign response_valid = rsp_valid && rsp_ready && head.epoch == epoch && (is_data || is_error);
  assign response_tag = head.tag;
  assign response_high = !head.first;
  assign response_error = is_error;

  // write-hold register
  // Every data flit that the station hands over is taken here, and its slot write comes
  // one edge later from this register, or waits while a slot read takes the macros. The
  // tag lookup decides in the same cycle whether the flit is kept, and gab_tags registers
  // that decision as hold_valid, so the slot enables start from registers and the lookup
  // ends at a register beside the tag states. A flit that is dropped only loads the data.
  logic [7:0] hold_tag;
  logic hold_high;
  logic [255:0] hold_data;
  logic hold_load;
  logic hold_clk;

  assign hold_load = response_valid && !is_error;

  gab_clock_gate u_hold_clock_gate (
    .clk(clk),
    .enable(hold_load),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_tag <= head.tag;
    hold_high <= response_high;
    hold_data <= rsp_data;
  end

  // slot macros: 0 to 3 hold bytes 0 to 31, 4 to 7 bytes 32 to 63
  logic write_valid;
  logic write_high;
  logic [TAG_BITS-1:0] write_tag;
  logic [255:0] write_data;
  logic [TAG_BITS-1:0] slot_address;
  logic [7:0][63:0] slot_read_data;

  assign write_valid = hold_valid && !slot_read;
  assign write_high = hold_high;
  assign write_tag = hold_tag[TAG_BITS-1:0];
  assign write_data = hold_data;
  assign slot_address = slot_read ? slot_read_tag[TAG_BITS-1:0] : write_tag;

  // a slot is never read while its flit waits in the hold register
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(slot_read && hold_valid && hold_tag == slot_read_tag));
  end

  gab_sram_tags #(
    .TAGS(TAGS)
  ) u_sram_slot_0 (
    .clk(clk),
    .enable(slot_read || (write_valid && !write_high)),
    .write(!slot_read),
    .address(slot_address),
    .write_data(write_data[63:0]),
    .read_data(slot_read_data[0])
  );

  gab_sram_tags #(
    .TAGS(TAGS)
  ) u_sram_slot_1 (
    .clk(clk),
    .enable(slot_read || (write_valid && !write_high)),
    .write(!slot_read),
    .address(slot_address),
    .write_data(write_data[127:64]),
    .read_data(slot_read_data[1])
  );

  gab_sram_tags #(
    .TAGS(TAGS)
  ) u_sram_slot_2 (
    .clk(clk),
    .enable(slot_read || (write_valid && !write_high)),
    .write(!slot_read),
    .address(slot_address),
    .write_data(write_data[191:128]),
    .read_data(slot_read_data[2])
  );

  gab_sram_tags #(
    .TAGS(TAGS)
  ) u_sram_slot_3 (
    .clk(clk),
    .enable(slot_read || (write_valid && !write_high)),
    .write(!slot_read),
    .address(slot_address),
    .write_data(write_data[255:192]),
    .read_data(slot_read_data[3])
  );

  gab_sram_tags #(
    .TAGS(TAGS)
  ) u_sram_slot_4 (
    .clk(clk),
    .enable(slot_read || (write_valid && write_high)),
    .write(!slot_read),
    .address(slot_address),
    .write_data(write_data[63:0]),
    .read_data(slot_read_data[4])
  );

  gab_sram_tags #(
    .TAGS(TAGS)
  ) u_sram_slot_5 (
    .clk(clk),
    .enable(slot_read || (write_valid && write_high)),
    .write(!slot_read),
    .address(slot_address),
    .write_data(write_data[127:64]),
    .read_data(slot_read_data[5])
  );

  gab_sram_tags #(
    .TAGS(TAGS)
  ) u_sram_slot_6 (
    .clk(clk),
    .enable(slot_read || (write_valid && write_high)),
    .write(!slot_read),
    .address(slot_address),
    .write_data(write_data[191:128]),
    .read_data(slot_read_data[6])
  );

  gab_sram_tags #(
    .TAGS(TAGS)
  ) u_sram_slot_7 (
    .clk(clk),
    .enable(slot_read || (write_valid && write_high)),
    .write(!slot_read),
    .address(slot_address),
    .write_data(write_data[255:192]),
    .read_data(slot_read_data[7])
  );

  // R serializer, two entries so the next read is in place before the last beat
  logic landing;
  logic [7:0] landing_tag;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] entry_valid;
  logic [7:0] beats_left [2];
  logic [5:0] beat_address [2];
  logic [511:0] entry_data [2];
  logic [7:0] entry_id [2];
  logic [2:0] entry_size [2];
  logic entry_error [2];
  logic [7:0] entry_tag [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      landing <= 1'b0;
    else
      landing <= slot_read;
  end

  always_ff @(posedge clk) begin
    landing_tag <= slot_read_tag;
  end

  // one entry stays free for every pick, counting the read still landing
  assign pick_ready = !(entry_valid[0] && entry_valid[1]) && !(landing && entry_valid != 2'b00);

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;
    logic [511:0] data;
    logic [7:0] id;
    logic [2:0] size;
    logic error;
    logic [7:0] tag;

    gab_clock_gate u_entry_clock_gate (
      .clk(clk),
      .enable(landing && write_pointer == e[0]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= slot_read_data;
      id <= pick_id;
      size <= pick_size;
      error <= pick_error;
      tag <= landing_tag;
    end

    assign entry_data[e] = data;
    assign entry_id[e] = id;
    assign entry_size[e] = size;
    assign entry_error[e] = error;
    assign entry_tag[e] = tag;
  end

  logic beat_done;
  logic [5:0] address;
  logic [7:0] step;
  logic [5:0] aligned;
  logic [1:0] lane;

  assign beat_done = r_valid && r_ready;
  assign address = beat_address[read_pointer];
  assign step = 8'd1 << entry_size[read_pointer];
  assign aligned = address & ~6'(step - 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      entry_valid <= 2'b00;
    end else begin
      if (landing)
        write_pointer <= !write_pointer;
      if (beat_done && r_last)
        read_pointer <= !read_pointer;
      for (int e = 0; e < 2; e++) begin
        if (landing && write_pointer == e[0])
          entry_valid[e] <= 1'b1;
        else if (beat_done && r_last && read_pointer == e[0])
          entry_valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (landing && write_pointer == e[0]) begin
        beats_left[e] <= pick_len;
        beat_address[e] <= pick_offset;
      end else if (beat_done && read_pointer == e[0]) begin
        beats_left[e] <= beats_left[e] - 8'd1;
        beat_address[e] <= aligned + step[5:0];
      end
    end
  end

  // beats
  assign lane = address[5:4];
  assign r_valid = entry_valid[read_pointer];
  assign r_id = entry_id[read_pointer];
  assign r_resp = entry_error[read_pointer] ? 2'b10 : 2'b00;
  assign r_last = beats_left[read_pointer] == 8'd0;
  assign r_data = entry_error[read_pointer] ? '0 : entry_data[read_pointer][128*lane +: 128];

  assign release_valid = beat_done && r_last;
  assign release_tag = entry_tag[read_pointer];

endmodule
