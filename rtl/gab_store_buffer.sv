module gab_store_buffer
  import gab_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [11:0] node_id,
  input  logic [2:0] epoch,
  input  logic tick,

  // entry allocation, taken at edge 1
  output logic entry_available,
  output logic [5:0] entry_next,
  input  logic entry_take,
  input  logic [1:0] entry_take_ticks,

  // translated stores, edge 3
  input  logic store_valid,
  input  logic [5:0] store_entry,
  input  logic [7:0] store_id,
  input  logic store_error,
  input  logic [11:0] store_dest,
  input  logic [47:0] store_addr,
  input  logic [5:0] store_offset,
  input  logic [7:0] store_len,
  input  logic [2:0] store_size,

  // write beats from the CPU port
  input  logic w_valid,
  output logic w_ready,
  input  logic [127:0] w_data,
  input  logic [15:0] w_strb,
  input  logic w_last,

  // write responses to the CPU port
  output logic b_valid,
  input  logic b_ready,
  output logic [7:0] b_id,
  output logic [1:0] b_resp,
  output logic [5:0] b_entry,
  input  logic b_taken,
  input  logic [5:0] b_taken_entry,

  // store flits to request out
  output logic flit_valid,
  input  logic flit_ready,
  output logic [40:0] flit_head,
  output logic [255:0] flit_data,

  // acknowledgements from response in
  input  logic ack_valid,
  output logic ack_ready,
  input  logic [40:0] ack_head,

  // flits leaving on noc_rqo
  input  logic sent_valid,
  input  logic [40:0] sent_head
);

  localparam int QUEUE_DEPTH = 16;

  typedef struct packed {
    logic [5:0] entry;
    logic error;
    logic [11:0] dest;
    logic [43:0] address;
    logic [5:0] offset;
    logic [7:0] len;
    logic [2:0] size;
  } header_t;

  typedef enum logic [1:0] {
    FLIT_STORE,
    FLIT_HEADER,
    FLIT_LOW,
    FLIT_HIGH
  } flit_kind_t;

  logic [STORE_ENTRIES-1:0] in_use;
  logic [STORE_ENTRIES-1:0] done;
  logic [STORE_ENTRIES-1:0] failed;
  logic [STORE_ENTRIES-1:0] timed_out;
  logic [STORE_ENTRIES-1:0] queued;
  logic [STORE_ENTRIES-1:0] drained;
  logic [7:0] entry_id [STORE_ENTRIES];

  header_t header_slot [QUEUE_DEPTH];
  logic [63:0] strobe_slot [QUEUE_DEPTH];
  header_t incoming;

  logic [4:0] tail_pointer;
  logic [4:0] w_pointer;
  logic [4:0] data_pointer;
  logic [4:0] send_pointer;

  always_comb begin
    incoming.entry = store_entry;
    incoming.error = store_error;
    incoming.dest = store_dest;
    incoming.address = store_addr[47:4];
    incoming.offset = store_offset;
    incoming.len = store_len;
    incoming.size = store_size;
  end

  // entry allocation
  // The lowest free entry is found a cycle ahead, once with and once without
  // the entry taken in this cycle, so that entry_take only selects between
  // the two results.
  function automatic logic [6:0] lowest_free(logic [STORE_ENTRIES-1:0] free);
    logic [7:0] group_free;
    logic [2:0] group_first [8];
    logic [2:0] group;
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      group_first[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (free[8*g + b]) begin
          group_first[g] = 3'(b);
        end
      end
      group_free[g] = |free[8*g +: 8];
      if (group_free[g]) begin
        group = 3'(g);
      end
    end
    return {|group_free, group, group_first[group]};
  endfunction

  logic [4:0] queue_count;
  logic [4:0] queue_count_next;
  logic send_pop;
  logic [6:0] search_kept;
  logic [6:0] search_taken;
  logic [6:0] search;

  assign search_kept = lowest_free(~in_use);
  assign search_taken = lowest_free(~in_use & ~(STORE_ENTRIES'(1) << entry_next));
  assign search = entry_take ? search_taken : search_kept;
  assign queue_count_next = queue_count + {4'd0, entry_take} - {4'd0, send_pop};

  // The header queue's room is judged without this cycle's send, which keeps the send
  // loop out of entry_available. A write that finds the queue full then waits one cycle
  // longer.
  logic queue_room;

  assign queue_room = queue_count + {4'd0, entry_take} != 5'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_next <= 6'd0;
      queue_count <= 5'd0;
      entry_available <= 1'b0;
    end else begin
      entry_next <= search[5:0];
      queue_count <= queue_count_next;
      entry_available <= search[6] && queue_room;
    end
  end

  // header queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_pointer <= 5'd0;
    end else if (store_valid) begin
      tail_pointer <= tail_pointer + 5'd1;
    end
  end

  logic strobe_write;
  logic [3:0] strobe_write_slot;
  logic [63:0] assembly_strobe;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_slot
    logic header_clk;
    logic strobe_clk;
    header_t header_q;
    logic [63:0] strobe_q;

    gab_clock_gate u_header_gate (
      .clk(clk),
      .enable(store_valid && tail_pointer[3:0] == 4'(i)),
      .test_enable(scan_en),
      .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk) begin
      header_q <= incoming;
    end

    gab_clock_gate u_strobe_gate (
      .clk(clk),
      .enable(strobe_write && strobe_write_slot == 4'(i)),
      .test_enable(scan_en),
      .gated_clk(strobe_clk)
    );

    always_ff @(posedge strobe_clk) begin
      strobe_q <= assembly_strobe;
    end

    assign header_slot[i] = header_q;
    assign strobe_slot[i] = strobe_q;
  end

  // current write on the W side
  logic w_active;
  logic w_first;
  logic w_final;
  logic w_error;
  logic [5:0] w_entry;
  logic [5:0] beat_address;
  logic [2:0] beat_size;
  logic [7:0] beats_left;

  logic beat_taken;
  logic last_taken;
  logic want_load;
  logic [4:0] load_pointer;
  logic load_queued;
  logic load_arriving;
  logic w_load;
  logic [3:0] load_slot;
  header_t queued_header;
  logic [5:0] load_entry;
  logic load_error;
  logic [5:0] load_offset;
  logic [7:0] load_len;
  logic [2:0] load_size;
  logic [5:0] load_mask;

  assign w_ready = w_active;
  assign beat_taken = w_valid & w_active;
  assign last_taken = beat_taken & w_final;
  assign want_load = !w_active | last_taken;
  assign load_pointer = w_active ? w_pointer + 5'd1 : w_pointer;
  assign load_queued = load_pointer != tail_pointer;
  assign load_arriving = store_valid & load_pointer == tail_pointer;
  assign w_load = want_load & (load_queued | load_arriving);
  assign load_slot = load_pointer[3:0];
  assign queued_header = header_slot[load_slot];
  assign load_entry = load_queued ? queued_header.entry : store_entry;
  assign load_error = load_queued ? queued_header.error : store_error;
  assign load_offset = load_queued ? queued_header.offset : store_offset;
  assign load_len = load_queued ? queued_header.len : store_len;
  assign load_size = load_queued ? queued_header.size : store_size;
  assign load_mask = 6'((7'd1 << load_size) - 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_active <= 1'b0;
      w_pointer <= 5'd0;
    end else if (want_load) begin
      w_active <= w_load;
      w_pointer <= load_pointer;
    end
  end

  logic w_state_clk;

  gab_clock_gate u_w_state_gate (
    .clk(clk),
    .enable(w_load | beat_taken),
    .test_enable(scan_en),
    .gated_clk(w_state_clk)
  );

  always_ff @(posedge w_state_clk) begin
    if (w_load) begin
      w_first <= 1'b1;
      w_final <= load_len == 8'd0;
      w_error <= load_error;
      w_entry <= load_entry;
      beat_address <= load_offset & ~load_mask;
      beat_size <= load_size;
      beats_left <= load_len;
    end else begin
      w_first <= 1'b0;
      w_final <= beats_left == 8'd1;
      beat_address <= beat_address + 6'(7'd1 << beat_size);
      beats_left <= beats_left - 8'd1;
    end
  end

  // beat assembly
  // Narrow beats can share a lane, so data is merged byte by byte under the
  // strobes and the strobes of a lane accumulate until the write is complete.
  logic beat_kept;
  logic [1:0] beat_lane;
  logic [127:0] assembly_lane [4];

  assign beat_kept = beat_taken & !w_error;
  assign beat_lane = beat_address[5:4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic lane_clk;
    logic [127:0] lane_q;

    gab_clock_gate u_lane_gate (
      .clk(clk),
      .enable(beat_kept && beat_lane == 2'(lane)),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        if (w_strb[byte_index]) begin
          lane_q[8*byte_index +: 8] <= w_data[8*byte_index +: 8];
        end
      end
    end

    assign assembly_lane[lane] = lane_q;
  end

  logic strobe_clk;
  logic [63:0] strobe_kept;
  logic [63:0] strobe_beat;

  assign strobe_kept = w_first ? 64'd0 : assembly_strobe;
  assign strobe_beat = 64'(w_strb) << {beat_lane, 4'd0};

  gab_clock_gate u_assembly_strobe_gate (
    .clk(clk),
    .enable(beat_kept),
    .test_enable(scan_en),
    .gated_clk(strobe_clk)
  );

  always_ff @(posedge strobe_clk) begin
    assembly_strobe <= strobe_kept | strobe_beat;
  end

  // store of a completed write
  // The macros take the assembly register in the cycle after the last beat,
  // so the next write's first beat can load it at the same edge.
  logic pending_valid;
  logic pending_error;
  logic pending_single;
  logic pending_upper;
  logic [5:0] pending_entry;
  logic [3:0] pending_slot;
  logic [4:0] written_pointer;

  always_ff @(posedge clk) begin
    if (last_taken) begin
      pending_error <= w_error;
      pending_single <= w_first;
      pending_upper <= beat_lane[1];
      pending_entry <= w_entry;
      pending_slot <= w_pointer[3:0];
    end
  end

  assign strobe_write = pending_valid & !pending_error;
  assign strobe_write_slot = pending_slot;

  // sender
  // A write that timed out before its first flit is dropped here, after its
  // beats have been drained. The buffer room looks at flit_ready in the same
  // cycle, which lets two entries carry one flit per cycle.
  logic [3:0] send_slot;
  header_t send_header;
  logic [63:0] send_strobes;
  logic [1:0] send_phase;
  logic send_have;
  logic send_multi;
  logic send_skip;
  logic send_high;
  logic want_low;
  logic want_high;
  logic send_go;
  logic send_flit;
  logic send_last;
  logic [1:0] send_lane;
  logic read_low;
  logic read_high;
  logic flit_room;
  logic flit_taken;
  logic [1:0] flit_count;
  logic stage_valid;
  logic write_priority;
  logic [QUEUE_DEPTH-1:0] slot_high;

  assign send_have = send_pointer != written_pointer;
  assign send_slot = send_pointer[3:0];
  assign send_header = header_slot[send_slot];
  assign send_strobes = strobe_slot[send_slot];
  assign send_multi = send_header.len != 8'd0;
  assign send_lane = send_header.offset[5:4];
  assign send_high = slot_high[send_slot];
  assign send_skip = send_header.error | (send_phase == 2'd0 & timed_out[send_header.entry]);
  assign flit_taken = flit_valid & flit_ready;
  assign flit_room = 3'(flit_count) + 3'(stage_valid) - 3'(flit_taken) <= 3'd1;
  assign want_low = send_multi ? send_phase == 2'd1 : !send_high;
  assign want_high = send_multi ? send_phase == 2'd2 : send_high;
  assign send_go = send_have & (send_skip | (flit_room & !write_priority));
  assign send_flit = send_go & !send_skip;
  assign send_last = send_skip | !send_multi | send_phase == 2'd2;
  assign send_pop = send_go & send_last;
  assign read_low = send_flit & want_low;
  assign read_high = send_flit & want_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_pointer <= 5'd0;
      send_phase <= 2'd0;
    end else if (send_go) begin
      send_pointer <= send_pointer + {4'd0, send_last};
      send_phase <= send_last ? 2'd0 : send_phase + 2'd1;
    end
  end

  // macro arbitration
  // A read wins its macro, and a completed write that meets it waits in the
  // hold register until its macro is free. Single-beat stores go to the two
  // macros in turn, or to the one that the hold does not wait for, so a stream
  // of them needs one read and one write per cycle across the pair. The sender
  // waits only when a multi-beat store completes while the hold is full.
  logic reading_low;
  logic reading_high;
  logic store_single;
  logic store_multi;
  logic single_high;
  logic alternate_high;
  logic swap;
  logic free_low;
  logic free_high;
  logic direct_low;
  logic direct_high;
  logic hold_valid;
  logic hold_valid_next;
  logic hold_high;
  logic hold_drain;
  logic hold_load;
  logic hold_load_high;
  logic [5:0] hold_entry;
  logic [4:0] hold_pointer;
  logic [4:0] hold_pointer_next;
  logic [4:0] data_pointer_next;
  logic [255:0] hold_data;
  logic [255:0] pair_low;
  logic [255:0] pair_high;
  logic write_low;
  logic write_high;

  assign reading_low = send_have & want_low & !write_priority;
  assign reading_high = send_have & want_high & !write_priority;
  assign store_single = pending_valid & !pending_error & pending_single;
  assign store_multi = pending_valid & !pending_error & !pending_single;
  assign single_high = hold_valid ? !hold_high : alternate_high;
  assign swap = store_single & (single_high != pending_upper);

  // a completed write goes straight to a macro that is free of the read
  assign free_low = store_single ? !single_high : store_multi & !(hold_valid & !hold_high);
  assign free_high = store_single ? single_high : store_multi & !(hold_valid & hold_high);
  assign direct_low = free_low & !reading_low;
  assign direct_high = free_high & !reading_high;
  assign hold_drain = hold_valid & !(hold_high ? reading_high : reading_low);
  assign hold_load = store_single ? (single_high ? reading_high : reading_low)
                                  : store_multi & (reading_low | reading_high | hold_valid);
  assign hold_load_high = store_single ? single_high : (hold_valid ? hold_high : reading_high);
  assign hold_valid_next = hold_load | (hold_valid & !hold_drain);
  assign hold_pointer_next = hold_load ? data_pointer : hold_pointer;
  assign data_pointer_next = data_pointer + {4'd0, pending_valid};

  assign write_low = direct_low | (hold_drain & !hold_high);
  assign write_high = direct_high | (hold_drain & hold_high);

  // The sender sees a store once all of its data is in the macros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      data_pointer <= 5'd0;
      written_pointer <= 5'd0;
      hold_valid <= 1'b0;
      alternate_high <= 1'b0;
      write_priority <= 1'b0;
    end else begin
      pending_valid <= last_taken;
      data_pointer <= data_pointer_next;
      written_pointer <= hold_valid_next ? hold_pointer_next : data_pointer_next;
      hold_valid <= hold_valid_next;
      if (store_single) begin
        alternate_high <= !single_high;
      end
      write_priority <= last_taken & !w_first & !w_error & hold_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid) begin
      slot_high[pending_slot] <= single_high;
    end
  end

  assign pair_low = {assembly_lane[1], assembly_lane[0]};
  assign pair_high = {assembly_lane[3], assembly_lane[2]};

  logic hold_clk;

  gab_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_high <= hold_load_high;
    hold_entry <= pending_entry;
    hold_pointer <= data_pointer;
    hold_data <= (store_single ? pending_upper : hold_load_high) ? pair_high : pair_low;
  end

  // store data macros, bytes 0 to 31 and 32 to 63
  // A single-beat store keeps its lane in the half of the word that the lane
  // has in its own pair, in whichever macro it was written to. The address
  // selects on the read alone, since a macro that is neither read nor written
  // does not care.
  logic [255:0] read_low_data;
  logic [255:0] read_high_data;

  gab_sram_64x256 u_sram_store_0 (
    .clk(clk),
    .enable(write_low | read_low),
    .write(write_low),
    .address(reading_low ? send_header.entry : free_low ? pending_entry : hold_entry),
    .write_data(hold_valid & !hold_high ? hold_data : swap ? pair_high : pair_low),
    .read_data(read_low_data)
  );

  gab_sram_64x256 u_sram_store_1 (
    .clk(clk),
    .enable(write_high | read_high),
    .write(write_high),
    .address(reading_high ? send_header.entry : free_high ? pending_entry : hold_entry),
    .write_data(hold_valid & hold_high ? hold_data : swap ? pair_low : pair_high),
    .read_data(read_high_data)
  );

  // macro read stage
  flit_kind_t stage_kind;
  logic [40:0] stage_head;
  logic [43:0] stage_address;
  logic [63:0] stage_strobes;
  logic [1:0] stage_lane;
  flit_kind_t send_kind;
  head_t send_head;

  always_comb begin
    if (!send_multi) begin
      send_kind = FLIT_STORE;
    end else if (send_phase == 2'd0) begin
      send_kind = FLIT_HEADER;
    end else if (send_phase == 2'd1) begin
      send_kind = FLIT_LOW;
    end else begin
      send_kind = FLIT_HIGH;
    end
  end

  always_comb begin
    send_head.dest = send_header.dest;
    send_head.src = node_id;
    send_head.opcode = send_multi ? OP_STORE64 : OP_STORE;
    send_head.tag = {2'b00, send_header.entry};
    send_head.first = send_phase == 2'd0;
    send_head.last = send_last;
    send_head.epoch = epoch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= send_flit;
    end
  end

  logic stage_clk;

  gab_clock_gate u_stage_gate (
    .clk(clk),
    .enable(send_flit),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  // read data selects, decoded a cycle ahead
  // The macros' read data arrives 240 ps into the cycle at SS. Each bit therefore takes
  // one AND-OR level to the flit register, on selects registered with the stage, instead
  // of the lane, pair and kind multiplexers in a row.
  logic [3:0] send_upper;
  logic [1:0] send_lower;
  logic [3:0] stage_upper;
  logic [1:0] stage_lower;

  always_comb begin
    send_upper = '0;
    send_lower = '0;
    case (send_kind)
      FLIT_STORE: send_upper[{send_high, send_lane[0]}] = 1'b1;
      FLIT_HEADER: send_upper = '0;
      FLIT_LOW: begin
        send_upper[1] = 1'b1;
        send_lower[0] = 1'b1;
      end
      default: begin
        send_upper[3] = 1'b1;
        send_lower[1] = 1'b1;
      end
    endcase
  end

  always_ff @(posedge stage_clk) begin
    stage_kind <= send_kind;
    stage_head <= send_head;
    stage_address <= send_header.address;
    stage_strobes <= send_strobes;
    stage_lane <= send_lane;
    stage_upper <= send_upper;
    stage_lower <= send_lower;
  end

  logic [255:0] stage_data;
  logic [127:0] stage_fields;

  always_comb begin
    case (stage_kind)
      FLIT_STORE: stage_fields = {64'd0, stage_strobes[16*stage_lane +: 16], stage_address, 4'd0};
      FLIT_HEADER: stage_fields = {stage_strobes, 16'd0, stage_address[43:2], 6'd0};
      default: stage_fields = '0;
    endcase
  end

  assign stage_data[255:128] = ({128{stage_upper[0]}} & read_low_data[127:0])
                             | ({128{stage_upper[1]}} & read_low_data[255:128])
                             | ({128{stage_upper[2]}} & read_high_data[127:0])
                             | ({128{stage_upper[3]}} & read_high_data[255:128]);
  assign stage_data[127:0] = ({128{stage_lower[0]}} & read_low_data[127:0])
                           | ({128{stage_lower[1]}} & read_high_data[127:0])
                           | stage_fields;

  // flit output buffer
  logic flit_push;
  logic flit_load_0;
  logic flit_shift;
  logic flit_load_1;
  logic [296:0] flit_slot_0;
  logic [296:0] flit_slot_1;

  assign flit_push = stage_valid;
  assign flit_load_0 = flit_push & (flit_count == 2'd0 | (flit_count == 2'd1 & flit_taken));
  assign flit_shift = flit_taken & flit_count == 2'd2;
  assign flit_load_1 = flit_push & ((flit_count == 2'd1 & !flit_taken) | (flit_count == 2'd2 & flit_taken));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_count <= 2'd0;
    end else begin
      flit_count <= flit_count + {1'b0, flit_push} - {1'b0, flit_taken};
    end
  end

  logic flit_clk_0;
  logic flit_clk_1;

  gab_clock_gate u_flit_gate_0 (
    .clk(clk),
    .enable(flit_load_0 | flit_shift),
    .test_enable(scan_en),
    .gated_clk(flit_clk_0)
  );

  gab_clock_gate u_flit_gate_1 (
    .clk(clk),
    .enable(flit_load_1),
    .test_enable(scan_en),
    .gated_clk(flit_clk_1)
  );

  always_ff @(posedge flit_clk_0) begin
    flit_slot_0 <= flit_shift ? flit_slot_1 : {stage_head, stage_data};
  end

  always_ff @(posedge flit_clk_1) begin
    flit_slot_1 <= {stage_head, stage_data};
  end

  assign flit_valid = flit_count != 2'd0;
  assign {flit_head, flit_data} = flit_slot_0;

  // acknowledgement register
  head_t ack;
  logic ack_usable;
  logic ack_pending;
  logic ack_error;
  logic [5:0] ack_entry;

  assign ack = ack_head;
  assign ack_ready = 1'b1;
  assign ack_usable = ack_valid && ack.epoch == epoch && ack.tag[7:6] == 2'b00
    && (ack.opcode == OP_STORE_ACK || ack.opcode == OP_STORE_ERROR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_pending <= 1'b0;
    end else begin
      ack_pending <= ack_usable;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_usable) begin
      ack_entry <= ack.tag[5:0];
      ack_error <= ack.opcode == OP_STORE_ERROR;
    end
  end

  // departures
  // A timed-out entry's hold starts only once no flit of its write is left on
  // chip: at its last flit on noc_rqo, or when the sender drops the write.
  head_t sent;
  logic sent_usable;
  logic departure_sent;
  logic departure_skip;
  logic [5:0] departure_sent_entry;
  logic [5:0] departure_skip_entry;

  assign sent = sent_head;
  assign sent_usable = sent_valid && sent.last && sent.opcode[3:1] == OP_STORE[3:1] && sent.tag[7:6] == 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      departure_sent <= 1'b0;
      departure_skip <= 1'b0;
    end else begin
      departure_sent <= sent_usable;
      departure_skip <= send_have & send_skip;
    end
  end

  always_ff @(posedge clk) begin
    if (sent_usable) begin
      departure_sent_entry <= sent.tag[5:0];
    end
    if (send_have & send_skip) begin
      departure_skip_entry <= send_header.entry;
    end
  end

  // write responses in AW order
  // Entries are queued in the order of their takes, and b_pointer holds the
  // oldest one that has not yet given its B.
  logic [5:0] order_slot [STORE_ENTRIES];
  logic order_push;
  logic [5:0] order_entry;
  logic [5:0] order_write;
  logic [5:0] order_read;
  logic [6:0] order_count;
  logic [5:0] order_following;
  logic [5:0] b_pointer;
  logic b_candidate;
  logic b_load;

  // A take is queued one edge later, which leaves entry_take a short fan-out.
  // Its B cannot be due before then.
  always_ff @(posedge clk) begin
    if (entry_take) begin
      order_entry <= entry_next;
    end
  end

  for (genvar i = 0; i < STORE_ENTRIES; i++) begin : g_order
    always_ff @(posedge clk) begin
      if (order_push && order_write == 6'(i)) begin
        order_slot[i] <= order_entry;
      end
    end
  end

  // A timed-out entry gives its B once its last beat is in, even while its flits
  // still wait for noc_rqo credits. Any other entry is done only after its pop.
  assign order_following = order_slot[order_read + 6'd1];
  assign b_candidate = order_count != 7'd0 & done[b_pointer] & drained[b_pointer];
  assign b_load = b_candidate & (!b_valid | b_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_push <= 1'b0;
      order_write <= 6'd0;
      order_read <= 6'd0;
      order_count <= 7'd0;
      b_valid <= 1'b0;
    end else begin
      order_push <= entry_take;
      order_write <= order_write + {5'd0, order_push};
      order_read <= order_read + {5'd0, b_load};
      order_count <= order_count + {6'd0, order_push} - {6'd0, b_load};
      if (!b_valid | b_ready) begin
        b_valid <= b_candidate;
      end
    end
  end

  // an empty queue takes its head straight from the push
  always_ff @(posedge clk) begin
    if (order_count == 7'd0 || (b_load && order_count == 7'd1)) begin
      b_pointer <= order_entry;
    end else if (b_load) begin
      b_pointer <= order_following;
    end
  end

  always_ff @(posedge clk) begin
    if (b_load) begin
      b_id <= entry_id[b_pointer];
      b_resp <= failed[b_pointer] ? 2'b10 : 2'b00;
      b_entry <= b_pointer;
    end
  end

  // B taken by the CPU
  // An entry is freed only at the CPU's handshake of its B, which the port reports with
  // the entry, because an entry whose B still waits at the port counts against the 64
  // open writes.
  logic delivered;
  logic [5:0] port_entry;

  assign delivered = b_taken;
  assign port_entry = b_taken_entry;

  // entry table
  // After its B a timed-out entry stays in use until the third tick after
  // the timeout or after its departure, whichever is later, so that a late
  // acknowledgement cannot reach the next write.
  // Ticks count from the acceptance at the CPU port, so an entry can be taken
  // with its third tick already past and then times out at the next edge.
  logic [1:0] take_ticks;

  assign take_ticks = tick && entry_take_ticks != 2'd3 ? entry_take_ticks + 2'd1 : entry_take_ticks;

  for (genvar i = 0; i < STORE_ENTRIES; i++) begin : g_entry
    logic in_use_q;
    logic done_q;
    logic failed_q;
    logic timed_out_q;
    logic queued_q;
    logic drained_q;
    logic delivered_q;
    logic departed_q;
    logic [1:0] ticks;
    logic [7:0] id_q;

    logic take_hit;
    logic store_hit;
    logic pop_hit;
    logic last_hit;
    logic ack_hit;
    logic timeout_hit;
    logic departure_hit;
    logic delivered_next;
    logic [1:0] ticks_next;

    assign take_hit = entry_take && entry_next == 6'(i);
    assign store_hit = store_valid && store_entry == 6'(i);
    assign pop_hit = send_pop && send_header.entry == 6'(i);
    assign last_hit = last_taken && w_entry == 6'(i);
    assign ack_hit = ack_pending && ack_entry == 6'(i) && in_use_q && !done_q && !queued_q;
    assign timeout_hit = in_use_q && !done_q && !failed_q && (ticks == 2'd3 || (tick && ticks == 2'd2));
    assign departure_hit = (departure_sent && departure_sent_entry == 6'(i)) || (departure_skip && departure_skip_entry == 6'(i));
    assign delivered_next = delivered_q | (delivered && port_entry == 6'(i));

    always_comb begin
      ticks_next = ticks;
      if (timeout_hit || (timed_out_q && !departed_q)) begin
        ticks_next = 2'd0;
      end else if (tick && ticks != 2'd3) begin
        ticks_next = ticks + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_use_q <= 1'b0;
        done_q <= 1'b0;
        failed_q <= 1'b0;
        timed_out_q <= 1'b0;
        queued_q <= 1'b0;
        drained_q <= 1'b0;
        delivered_q <= 1'b0;
        departed_q <= 1'b0;
        ticks <= 2'd0;
      end else if (take_hit) begin
        in_use_q <= 1'b1;
        done_q <= 1'b0;
        failed_q <= 1'b0;
        timed_out_q <= 1'b0;
        queued_q <= 1'b1;
        drained_q <= 1'b0;
        delivered_q <= 1'b0;
        departed_q <= 1'b0;
        ticks <= take_ticks;
      end else if (in_use_q) begin
        in_use_q <= !(delivered_next && (!timed_out_q || ticks_next == 2'd3));
        done_q <= done_q | timeout_hit | ack_hit | (pop_hit & send_header.error);
        failed_q <= failed_q | timeout_hit | (ack_hit & ack_error) | (store_hit & store_error);
        timed_out_q <= timed_out_q | timeout_hit;
        queued_q <= queued_q & !pop_hit;
        drained_q <= drained_q | last_hit;
        delivered_q <= delivered_next;
        departed_q <= departed_q | departure_hit;
        ticks <= ticks_next;
      end
    end

    always_ff @(posedge clk) begin
      if (store_hit) begin
        id_q <= store_id;
      end
    end

    assign in_use[i] = in_use_q;
    assign done[i] = done_q;
    assign failed[i] = failed_q;
    assign timed_out[i] = timed_out_q;
    assign queued[i] = queued_q;
    assign drained[i] = drained_q;
    assign entry_id[i] = id_q;
  end

  logic unused_bits;

  assign unused_bits = ^{w_last, store_addr[3:0], ack.dest, ack.src, ack.first, ack.last, send_header.size,
    queued_header.dest, queued_header.address, sent.dest, sent.src, sent.opcode[0], sent.first, sent.epoch};

endmodule
