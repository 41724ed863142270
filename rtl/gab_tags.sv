module gab_tags
  import gab_pkg::*;
#(
  parameter int TAGS = 256
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic tick,

  // allocation, taken at edge 1
  output logic tag_available,
  output logic [7:0] tag_next,
  input  logic tag_take,
  input  logic [7:0] tag_take_id,
  input  logic [1:0] tag_take_ticks,

  // outstanding-read table writes, edge 3
  input  logic ort_write_valid,
  input  logic [7:0] ort_write_tag,
  input  logic [63:0] ort_write_data,

  // flits as they leave on noc_rqo
  input  logic sent_valid,
  input  logic [40:0] sent_head,

  // ports shared with gab_reorder follow, named alike on both modules
  input  logic response_valid,
  input  logic [7:0] response_tag,
  input  logic response_high,
  input  logic response_error,
  output logic hold_valid,
  input  logic pick_ready,
  output logic slot_read,
  output logic [7:0] slot_read_tag,
  output logic [7:0] pick_id,
  output logic [7:0] pick_len,
  output logic [2:0] pick_size,
  output logic [5:0] pick_offset,
  output logic pick_error,
  input  logic release_valid,
  input  logic [7:0] release_tag
);

  localparam int TAG_BITS = $clog2(TAGS);
  localparam int GROUPS = TAGS / 16;
  localparam int GROUP_BITS = TAG_BITS - 4;

  typedef logic [TAG_BITS-1:0] tag_t;

  // tag state: a class in bits 3:2, and in bits 1:0 the arrived halves {high, low} while
  // waiting, or {expired, error} once complete
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] WAITING = 2'b01;
  localparam logic [1:0] COMPLETE = 2'b10;
  localparam logic [1:0] PICKED = 2'b11;

  localparam logic [3:0] FREE = {IDLE, 2'b00};
  localparam logic [3:0] TAKEN = {IDLE, 2'b01};
  localparam logic [3:0] HELD = {IDLE, 2'b10};
  localparam logic [3:0] EXPIRED = {COMPLETE, 2'b11};

  function automatic logic [4:0] first_of_sixteen(input logic [15:0] vector);
    first_of_sixteen = '0;
    for (int i = 15; i >= 0; i--) begin
      if (vector[i])
        first_of_sixteen = {1'b1, 4'(i)};
    end
  endfunction

  function automatic logic [GROUP_BITS:0] first_group(input logic [GROUPS-1:0] vector);
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (vector[g])
        first_group = {1'b1, GROUP_BITS'(g)};
    end
  endfunction

  // lowest set bit, searched in groups of 16 to keep the depth down
  function automatic logic [TAG_BITS:0] find_first(input logic [TAGS-1:0] vector);
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0][3:0] group_index;
    logic [GROUP_BITS:0] group;
    for (int g = 0; g < GROUPS; g++) begin
      {group_any[g], group_index[g]} = first_of_sixteen(vector[16*g +: 16]);
    end
    group = first_group(group_any);
    find_first = {group[GROUP_BITS], group[GROUP_BITS-1:0], group_index[group[GROUP_BITS-1:0]]};
  endfunction

  function automatic logic [TAGS-1:0] decode(input tag_t tag);
    decode = '0;
    decode[tag] = 1'b1;
  endfunction

  // tick is registered before it fans out to the age counters, so a timeout can come one
  // cycle after its third tick. The register has one copy for each TICK_TAGS tags, kept
  // apart in synthesis, so that each copy drives the state and age logic of its own tags:
  // a single register for all 128 tags drove 763 loads in synthesis, through 85 buffers and
  // inverters up to 11 deep.
  localparam int TICK_TAGS = 8;
  localparam int TICK_COPIES = (TAGS + TICK_TAGS - 1) / TICK_TAGS;
  logic [TICK_COPIES-1:0] tick_late;

  for (genvar g = 0; g < TICK_COPIES; g++) begin : g_tick
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        tick_late[g] <= 1'b0;
      else
        tick_late[g] <= tick;
    end
  end

  // per-tag state
  logic [3:0] state [TAGS];
  logic [1:0] age [TAGS];
  logic [TAGS-1:0] head;
  logic [TAGS-1:0] tail;
  logic [TAGS-1:0] busy;
  logic [TAGS-1:0] waiting;
  logic [TAGS-1:0] complete;
  logic [TAGS-1:0] linkable;
  logic [TAGS-1:0] failed;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      busy[t] = state[t] != FREE;
      waiting[t] = state[t][3:2] == WAITING;
      complete[t] = state[t][3:2] == COMPLETE;
      linkable[t] = state[t] == TAKEN || waiting[t] || complete[t];
      failed[t] = state[t][0];
    end
  end

  // take register
  logic link_pending;
  tag_t link_tag;
  logic [7:0] link_id;
  logic [1:0] link_ticks;
  logic next_valid;
  tag_t next_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      link_pending <= 1'b0;
    else
      link_pending <= tag_take && next_valid;
  end

  always_ff @(posedge clk) begin
    link_tag <= next_tag;
    link_id <= tag_take_id;
    link_ticks <= tag_take_ticks;
  end

  // next free tag
  logic [TAGS-1:0] next_onehot;
  logic [TAGS-1:0] take_onehot;
  logic [TAG_BITS:0] free_search;

  // a taken tag is written to its state one edge after the take, so the search also skips
  // the tag in the take register
  assign next_onehot = decode(next_tag);
  assign take_onehot = decode(link_tag) & {TAGS{link_pending}};
  assign free_search = find_first(~busy & ~(next_onehot & {TAGS{next_valid}}) & ~take_onehot);
  assign tag_available = next_valid;
  assign tag_next = 8'(next_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_tag <= '0;
    end else if (!next_valid || tag_take) begin
      next_valid <= free_search[TAG_BITS];
      next_tag <= free_search[TAG_BITS-1:0];
    end
  end

  // order links, stage 1: the registered take finds the tail of its ID and becomes the tail
  // at the edge that writes its state and ID, so a read of the same ID taken in the next
  // cycle already links behind it
  logic [TAGS-1:0][7:0] read_id;
  logic [TAGS-1:0] tail_match;
  logic [TAG_BITS:0] tail_found;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (take_onehot[t])
        read_id[t] <= link_id;
    end
  end

  always_comb begin
    tail_found = '0;
    for (int t = 0; t < TAGS; t++) begin
      tail_match[t] = link_pending && tail[t] && linkable[t] && read_id[t] == link_id;
      if (tail_match[t])
        tail_found = tail_found | {1'b1, TAG_BITS'(t)};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert ((tail_match & (tail_match - 1'b1)) == '0);
  end

  always_ff @(posedge clk) begin
    tail <= (tail & ~tail_match) | take_onehot;
  end

  logic order_pending;
  logic order_linked;
  tag_t order_tail;
  tag_t order_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_pending <= 1'b0;
      order_linked <= 1'b0;
    end else begin
      order_pending <= link_pending;
      order_linked <= link_pending && tail_found[TAG_BITS];
    end
  end

  always_ff @(posedge clk) begin
    order_tail <= tail_found[TAG_BITS-1:0];
    order_tag <= link_tag;
  end

  // stage 2: link behind the old tail unless it is already picked. A pick reaches the tag
  // state one cycle late, so the tag in pick_tag counts as picked during that cycle.
  logic pick_activate;
  tag_t pick_tag;
  logic link_behind;
  logic [TAGS-1:0] order_tail_onehot;
  logic [TAGS-1:0] order_tag_onehot;

  assign link_behind = order_linked && linkable[order_tail] && !(pick_activate && pick_tag == order_tail);
  assign order_tail_onehot = decode(order_tail);
  assign order_tag_onehot = decode(order_tag);

  // response flits, checked against the state with the previous flit applied
  logic event_valid;
  tag_t event_tag;
  logic [3:0] event_state;
  tag_t response_index;
  logic response_in_range;
  logic [3:0] response_current;
  logic response_drop;
  logic response_accept;
  logic response_completes;
  logic response_expiring;

  assign response_index = response_tag[TAG_BITS-1:0];
  assign response_in_range = TAGS == 256 || response_tag < 8'(TAGS);
  assign response_current = event_valid && event_tag == response_index ? event_state : state[response_index];
  assign response_drop = !response_in_range || response_current[3:2] != WAITING
                         || (!response_error && (response_high ? response_current[1] : response_current[0]));
  assign response_accept = response_valid && !response_drop;
  assign response_completes = response_error || (response_high ? response_current[0] : response_current[1]);
  assign response_expiring = tick_late[0] && age[response_index][1];

  // pick among complete heads, round robin over groups of 16 from the last pick
  logic pick_pending;
  logic [TAGS-1:0] event_onehot;
  logic [TAGS-1:0] eligible;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0][3:0] group_first;
  logic [GROUPS-1:0] group_above;
  logic [GROUP_BITS:0] search_above;
  logic [GROUP_BITS:0] search_all;
  logic [GROUP_BITS-1:0] search_group;
  tag_t search_tag;
  logic search_found;
  logic bypass;
  logic pick_valid;
  tag_t pick_next;

  assign event_onehot = decode(event_tag) & {TAGS{event_valid}};

  // picks are at least two cycles apart and the hold register drains at every edge without a
  // slot read, so a complete tag is in its slot by the time it is read
  assign eligible = complete & head & ~event_onehot;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      {group_any[g], group_first[g]} = first_of_sixteen(eligible[16*g +: 16]);
      group_above[g] = group_any[g] && g > int'(pick_tag[TAG_BITS-1:4]);
    end
  end

  assign search_above = first_group(group_above);
  assign search_all = first_group(group_any);
  assign search_group = search_above[GROUP_BITS] ? search_above[GROUP_BITS-1:0] : search_all[GROUP_BITS-1:0];
  assign search_tag = {search_group, group_first[search_group]};
  assign search_found = search_all[GROUP_BITS];

  // A flit that completes a head tag is picked at the edge after the one that took it, while
  // the event register holds it and its data drains from the write-hold register to the slot.
  // The hold register drains at that edge, because a pick waits for the slot read of the last
  // one, which is the only thing that holds the register.
  assign bypass = event_valid && event_state[3] && head[event_tag];

  assign pick_valid = pick_ready && !pick_pending && (search_found || bypass);
  assign pick_next = search_found ? search_tag : event_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_pending <= 1'b0;
      pick_activate <= 1'b0;
      pick_tag <= '0;
    end else begin
      pick_activate <= pick_valid;
      if (pick_valid) begin
        pick_pending <= 1'b1;
        pick_tag <= pick_next;
      end else if (slot_read) begin
        pick_pending <= 1'b0;
      end
    end
  end

  // a flit is applied to the tag state one cycle after it is taken
  always_ff @(posedge clk) begin
    if (!rst_n)
      event_valid <= 1'b0;
    else
      event_valid <= response_accept && (response_completes || !response_expiring);
  end

  // The data of a kept flit waits in the write-hold register of gab_reorder until its slot
  // write, which a slot read puts off. The station offers no flit while the register is
  // kept and a slot read comes, so a flit taken finds the register free or draining.
  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else if (response_valid)
      hold_valid <= response_accept && !response_error;
    else if (!slot_read)
      hold_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    event_tag <= response_index;
    if (response_completes)
      event_state <= {COMPLETE, 1'b0, response_error};
    else
      event_state <= {WAITING, response_current[1] || response_high, response_current[0] || !response_high};
  end

  // the successor of a picked tag becomes head one cycle after the pick
  logic [TAGS-1:0] pick_onehot;
  logic [TAGS-1:0] activate_onehot;
  logic [TAGS-1:0] successor_valid;
  logic [TAGS-1:0][TAG_BITS-1:0] successor_tag;

  assign pick_onehot = decode(pick_tag) & {TAGS{pick_activate}};
  assign activate_onehot = decode(successor_tag[pick_tag]) & {TAGS{pick_activate && successor_valid[pick_tag]}};

  // tag state
  logic ort_error;
  logic [TAGS-1:0] ort_write_onehot;
  logic [TAGS-1:0] release_onehot;
  logic [TAGS-1:0] overdue;
  logic [TAGS-1:0] timeout;
  logic [TAGS-1:0] event_hit;

  assign ort_error = ort_write_data[25];
  assign ort_write_onehot = decode(ort_write_tag[TAG_BITS-1:0]) & {TAGS{ort_write_valid}};
  assign release_onehot = decode(release_tag[TAG_BITS-1:0]) & {TAGS{release_valid}};

  // READ flits that have left, registered on their way from the east edge
  // verilator lint_off UNUSEDSIGNAL
  head_t sent;
  // verilator lint_on UNUSEDSIGNAL
  logic departure_valid;
  tag_t departure_tag;
  logic [TAGS-1:0] departure_onehot;

  assign sent = sent_head;

  always_ff @(posedge clk) begin
    if (!rst_n)
      departure_valid <= 1'b0;
    else
      departure_valid <= sent_valid && sent.opcode == OP_READ;
  end

  always_ff @(posedge clk) begin
    departure_tag <= sent.tag[TAG_BITS-1:0];
  end

  assign departure_onehot = decode(departure_tag) & {TAGS{departure_valid}};

  // A READ flit can wait in the request station for a noc_rqo credit long after its read
  // has timed out. Each tag therefore keeps a bit from the ORT write that sends a flit until
  // the flit has left, and the hold of a timed-out tag does not count ticks while it is set.
  logic [TAGS-1:0] unsent;
  logic [TAGS-1:0] hold_stopped;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (!rst_n)
        unsent[t] <= 1'b0;
      else if (ort_write_onehot[t] && !ort_error)
        unsent[t] <= 1'b1;
      else if (departure_onehot[t])
        unsent[t] <= 1'b0;
    end
  end

  // a flit that completes a tag at the edge of its third tick wins over the timeout. A read
  // whose third tick came before its ORT write times out at that write, because it may have
  // waited for a tag or a credit at the CPU port.
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      overdue[t] = age[t] == 2'd3 || (tick_late[t / TICK_TAGS] && age[t] == 2'd2);
      timeout[t] = (tick_late[t / TICK_TAGS] && waiting[t] && age[t][1]) || (ort_write_onehot[t] && !ort_error && overdue[t]);
      event_hit[t] = event_onehot[t] && (event_state[3] || (waiting[t] && !timeout[t]));
      hold_stopped[t] = unsent[t] && !waiting[t];
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (!rst_n)
        state[t] <= FREE;
      else if (take_onehot[t])
        state[t] <= TAKEN;
      else if (event_hit[t])
        state[t] <= event_state;
      else if (timeout[t])
        state[t] <= EXPIRED;
      else if (ort_write_onehot[t])
        state[t] <= ort_error ? {COMPLETE, 2'b01} : {WAITING, 2'b00};
      else if (pick_onehot[t])
        state[t] <= {PICKED, state[t][1:0]};
      else if (release_onehot[t] && state[t][1] && !overdue[t])
        state[t] <= HELD;
      else if (release_onehot[t] || (state[t] == HELD && tick_late[t / TICK_TAGS] && age[t] == 2'd2))
        state[t] <= FREE;
    end
  end

  // ages count ticks from the acceptance at the CPU port, and again from a timeout for the hold,
  // or from the departure of the tag's flit if that comes later
  logic [1:0] take_age;

  assign take_age = tick_late[0] && link_ticks != 2'd3 ? link_ticks + 2'd1 : link_ticks;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (take_onehot[t])
        age[t] <= take_age;
      else if (timeout[t])
        age[t] <= '0;
      else if (tick_late[t / TICK_TAGS] && age[t] != 2'd3 && !hold_stopped[t])
        age[t] <= age[t] + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (take_onehot[t])
        head[t] <= 1'b0;
      else if ((order_tag_onehot[t] && order_pending && !link_behind) || activate_onehot[t])
        head[t] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (take_onehot[t])
        successor_valid[t] <= 1'b0;
      else if (order_tail_onehot[t] && link_behind)
        successor_valid[t] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (order_tail_onehot[t] && link_behind)
        successor_tag[t] <= order_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pick_activate && !complete[pick_tag]));
      assert (!(release_valid && state[release_tag[TAG_BITS-1:0]][3:2] != PICKED));
      assert (!(release_valid && int'(release_tag) >= TAGS));
      assert (!(ort_write_valid && int'(ort_write_tag) >= TAGS));
      assert (!(ort_write_valid && link_pending && link_tag == ort_write_tag[TAG_BITS-1:0]));
      assert (!(ort_write_valid && order_pending && order_tag == ort_write_tag[TAG_BITS-1:0]));
      assert ((take_onehot & unsent) == '0);
      assert (!(departure_valid && !unsent[departure_tag]));
    end
  end

  // outstanding-read table, written through a one-entry buffer
  logic buffer_valid;
  tag_t buffer_tag;
  logic [63:0] buffer_data;
  logic buffer_drain;
  logic buffer_clk;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] ort_read_data;
  // verilator lint_on UNUSEDSIGNAL

  // a new write with the buffer full forces the drain, so the pending read waits a cycle
  assign slot_read = pick_pending && !(buffer_valid && ort_write_valid);
  assign slot_read_tag = 8'(pick_tag);
  assign buffer_drain = buffer_valid && !slot_read;

  always_ff @(posedge clk) begin
    if (!rst_n)
      buffer_valid <= 1'b0;
    else if (ort_write_valid)
      buffer_valid <= 1'b1;
    else if (buffer_drain)
      buffer_valid <= 1'b0;
  end

  gab_clock_gate u_buffer_clock_gate (
    .clk(clk),
    .enable(ort_write_valid),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_tag <= ort_write_tag[TAG_BITS-1:0];
    buffer_data <= ort_write_data;
  end

  gab_sram_tags #(
    .TAGS(TAGS)
  ) u_sram_ort (
    .clk(clk),
    .enable(slot_read || buffer_drain),
    .write(!slot_read),
    .address(slot_read ? pick_tag : buffer_tag),
    .write_data(buffer_data),
    .read_data(ort_read_data)
  );

  logic read_error;
  logic [24:0] read_entry;

  // every pick, a bypass too, finds its outcome in the tag state
  always_ff @(posedge clk) begin
    read_error <= failed[pick_tag];
  end

  // the buffer drains in the cycle after a write or the one after that, and a pick comes
  // no sooner than the cycle after its write, so a read never meets its own buffered entry
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(slot_read && buffer_valid && buffer_tag == pick_tag));
  end

  assign read_entry = ort_read_data[24:0];
  assign pick_id = read_entry[7:0];
  assign pick_len = read_entry[15:8];
  assign pick_size = read_entry[18:16];
  assign pick_offset = read_entry[24:19];
  assign pick_error = read_error;

endmodule
