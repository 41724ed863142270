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

  // outstanding-read table writes, edge 3
  input  logic ort_write_valid,
  input  logic [7:0] ort_write_tag,
  input  logic [63:0] ort_write_data,

  // ports shared with gab_reorder follow, named alike on both modules
  input  logic response_valid,
  input  logic [7:0] response_tag,
  input  logic response_high,
  input  logic response_error,
  output logic response_drop,
  input  logic hold_valid,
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

  function automatic logic [4:0] first_of_sixteen(input logic [15:0] vector);
    first_of_sixteen = '0;
    for (int i = 15; i >= 0; i--) begin
      if (vector[i])
        first_of_sixteen = {1'b1, 4'(i)};
    end
  endfunction

  // lowest set bit, searched in groups of 16 to keep the depth down
  function automatic logic [TAG_BITS:0] find_first(input logic [TAGS-1:0] vector);
    logic [15:0] group_any;
    logic [GROUPS-1:0][3:0] group_index;
    logic [4:0] group_result;
    logic [GROUP_BITS-1:0] group;
    group_any = '0;
    for (int g = 0; g < GROUPS; g++) begin
      {group_any[g], group_index[g]} = first_of_sixteen(vector[16*g +: 16]);
    end
    group_result = first_of_sixteen(group_any);
    group = group_result[GROUP_BITS-1:0];
    find_first = {group_result[4], group, group_index[group]};
  endfunction

  function automatic logic [TAGS-1:0] decode(input logic valid, input tag_t tag);
    decode = '0;
    decode[tag] = valid;
  endfunction

  // per-tag state
  logic [TAGS-1:0] busy;
  logic [TAGS-1:0] waiting;
  logic [TAGS-1:0] complete;
  logic [TAGS-1:0] half_low;
  logic [TAGS-1:0] half_high;
  logic [TAGS-1:0] error;
  logic [TAGS-1:0] head;
  logic [TAGS-1:0] picked;
  logic [TAGS-1:0] expired;
  logic [TAGS-1:0] holding;
  logic [1:0] age [TAGS];

  // order links
  logic tail_valid [256];
  logic [TAGS-1:0] tail;
  tag_t tail_tag [256];
  logic successor_valid [TAGS];
  tag_t successor_tag [TAGS];

  // next free tag
  logic next_valid;
  tag_t next_tag;
  logic [TAG_BITS:0] free_search;

  assign free_search = find_first(~busy & ~decode(next_valid, next_tag));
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

  logic [TAGS-1:0] take_onehot;

  assign take_onehot = decode(tag_take && next_valid, next_tag);

  // linking one cycle after the take keeps the tail lookup off the take path
  logic link_pending;
  tag_t link_tag;
  logic [7:0] link_id;
  tag_t link_tail;
  logic link_behind;

  always_ff @(posedge clk) begin
    if (!rst_n)
      link_pending <= 1'b0;
    else
      link_pending <= tag_take && next_valid;
  end

  always_ff @(posedge clk) begin
    link_tag <= next_tag;
    link_id <= tag_take_id;
  end

  // a tag already picked takes no successor, so a read behind it is head at once
  assign link_tail = tail_tag[link_id];
  assign link_behind = link_pending && tail_valid[link_id] && !picked[link_tail];

  // response flits
  tag_t response_index;
  logic response_in_range;
  logic response_accept;
  logic response_completes;
  logic [TAGS-1:0] accept_onehot;

  assign response_index = response_tag[TAG_BITS-1:0];
  assign response_in_range = TAGS == 256 || response_tag < 8'(TAGS);
  assign response_drop = !response_in_range || !waiting[response_index]
                         || (!response_error && response_high && half_high[response_index])
                         || (!response_error && !response_high && half_low[response_index]);
  assign response_accept = response_valid && !response_drop;
  assign response_completes = response_error
                              || (response_high ? half_low[response_index] : half_high[response_index]);
  assign accept_onehot = decode(response_accept, response_index);

  // a read waits for flits from its table write, and one that failed its checks is complete there
  logic ort_error;
  logic [TAGS-1:0] ort_write_onehot;
  logic [TAGS-1:0] timeout;

  assign ort_error = ort_write_data[25];
  assign ort_write_onehot = decode(ort_write_valid, ort_write_tag[TAG_BITS-1:0]);

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      timeout[t] = tick && waiting[t] && age[t] >= 2'd2 && !(accept_onehot[t] && response_completes);
    end
  end

  // pick among complete heads, round robin over groups of 16 from the last pick
  logic pick_pending;
  logic pick_activate;
  tag_t pick_tag;
  logic [TAGS-1:0] eligible;
  logic [TAGS-1:0] above_last;
  logic [TAG_BITS:0] search_above;
  logic [TAG_BITS:0] search_all;
  logic bypass;
  logic pick_valid;
  tag_t pick_next;
  logic [TAGS-1:0] pick_onehot;

  // picks are at least two cycles apart and the hold register drains at every edge without a
  // slot read, so a complete tag is in its slot by the time it is read
  assign eligible = complete & head;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      above_last[t] = t / 16 > int'(pick_tag) / 16;
    end
  end

  assign search_above = find_first(eligible & above_last);
  assign search_all = find_first(eligible);

  // a flit that completes a head tag is picked at the edge that writes it, unless it goes to the hold register
  assign bypass = response_accept && response_completes && head[response_index] && !hold_valid;

  assign pick_valid = pick_ready && !pick_pending && (search_all[TAG_BITS] || bypass);

  assign pick_next = search_above[TAG_BITS] ? search_above[TAG_BITS-1:0]
                     : search_all[TAG_BITS] ? search_all[TAG_BITS-1:0]
                     : response_index;

  assign pick_onehot = decode(pick_valid, pick_next);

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

  // the successor of a picked tag becomes head one cycle after the pick
  logic [TAGS-1:0] activate_onehot;

  assign activate_onehot = decode(pick_activate && successor_valid[pick_tag], successor_tag[pick_tag]);

  // tag state
  logic [TAGS-1:0] release_onehot;
  logic [TAGS-1:0] link_head_onehot;

  assign release_onehot = decode(release_valid, release_tag[TAG_BITS-1:0]);
  assign link_head_onehot = decode(link_pending && !link_behind, link_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      waiting <= '0;
      complete <= '0;
      half_low <= '0;
      half_high <= '0;
      error <= '0;
      head <= '0;
      picked <= '0;
      expired <= '0;
      holding <= '0;
      for (int t = 0; t < TAGS; t++) begin
        age[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (take_onehot[t]) begin
          busy[t] <= 1'b1;
          waiting[t] <= 1'b0;
          complete[t] <= 1'b0;
          half_low[t] <= 1'b0;
          half_high[t] <= 1'b0;
          error[t] <= 1'b0;
          head[t] <= 1'b0;
          picked[t] <= 1'b0;
          expired[t] <= 1'b0;
          holding[t] <= 1'b0;
          age[t] <= '0;
        end else begin
          if (accept_onehot[t] && !response_error && response_high)
            half_high[t] <= 1'b1;
          if (accept_onehot[t] && !response_error && !response_high)
            half_low[t] <= 1'b1;

          if (ort_write_onehot[t]) begin
            waiting[t] <= !ort_error;
            complete[t] <= ort_error;
            error[t] <= ort_error;
          end else if (accept_onehot[t] && response_completes) begin
            waiting[t] <= 1'b0;
            complete[t] <= !pick_onehot[t];
            error[t] <= response_error;
          end else if (timeout[t]) begin
            waiting[t] <= 1'b0;
            complete[t] <= 1'b1;
            error[t] <= 1'b1;
            expired[t] <= 1'b1;
          end else if (pick_onehot[t]) begin
            complete[t] <= 1'b0;
          end

          if (timeout[t])
            age[t] <= '0;
          else if (tick && age[t] != 2'd3)
            age[t] <= age[t] + 2'd1;

          if (pick_onehot[t])
            picked[t] <= 1'b1;

          if (pick_onehot[t])
            head[t] <= 1'b0;
          else if (link_head_onehot[t] || activate_onehot[t])
            head[t] <= 1'b1;

          // a timed-out tag stays busy until the third tick after its timeout
          if (release_onehot[t]) begin
            if (!expired[t] || age[t] == 2'd3 || (tick && age[t] == 2'd2)) begin
              busy[t] <= 1'b0;
              expired[t] <= 1'b0;
            end else begin
              holding[t] <= 1'b1;
            end
          end else if (holding[t] && tick && age[t] == 2'd2) begin
            busy[t] <= 1'b0;
            expired[t] <= 1'b0;
            holding[t] <= 1'b0;
          end
        end
      end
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

  logic read_landing;
  tag_t read_tag;
  logic read_error;
  logic [24:0] read_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_landing <= 1'b0;
    else
      read_landing <= slot_read;
  end

  always_ff @(posedge clk) begin
    read_tag <= pick_tag;
    read_error <= error[pick_tag];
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

  // clear the tail once the picked tag's ID is known
  logic clear_pending;
  tag_t clear_tag;
  logic [7:0] clear_id;
  logic clear_tail;

  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_pending <= 1'b0;
    else
      clear_pending <= read_landing;
  end

  always_ff @(posedge clk) begin
    clear_tag <= read_tag;
    clear_id <= pick_id;
  end

  assign clear_tail = clear_pending && tail[clear_tag] && !(link_pending && link_id == clear_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int x = 0; x < 256; x++) begin
        tail_valid[x] <= 1'b0;
      end
    end else begin
      if (clear_tail)
        tail_valid[clear_id] <= 1'b0;
      if (link_pending)
        tail_valid[link_id] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (link_pending)
      tail_tag[link_id] <= link_tag;
  end

  // a tag is the tail of its ID from its own link until the next read of that ID links or the tail is cleared
  logic [TAGS-1:0] tail_set;
  logic [TAGS-1:0] tail_reset;

  assign tail_set = decode(link_pending, link_tag);
  assign tail_reset = decode(link_pending && tail_valid[link_id], link_tail) | decode(clear_tail, clear_tag);

  always_ff @(posedge clk) begin
    if (!rst_n)
      tail <= '0;
    else
      tail <= (tail & ~tail_reset) | tail_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TAGS; t++) begin
        successor_valid[t] <= 1'b0;
      end
    end else begin
      if (tag_take && next_valid)
        successor_valid[next_tag] <= 1'b0;
      if (link_behind)
        successor_valid[link_tail] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (link_behind)
      successor_tag[link_tail] <= link_tag;
  end

endmodule
