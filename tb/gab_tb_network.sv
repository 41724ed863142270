module gab_tb_network
  import gab_pkg::*;
  import gab_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic rqo_valid,
  input  logic [HEAD_W-1:0] rqo_head,
  input  logic [FLIT_W-1:0] rqo_data,
  output logic rqo_credit,

  output logic rsi_valid,
  output logic [HEAD_W-1:0] rsi_head,
  output logic [FLIT_W-1:0] rsi_data,
  input  logic rsi_credit
);

  class remote_request;
    head_t head;
    logic [FLIT_W-1:0] flits[$];
    read_record read;
    write_record write;
  endclass

  class response_packet;
    head_t heads[$];
    logic [FLIT_W-1:0] payloads[$];
    int next;
    longint ready_at;
    read_record read;
    write_record write;
    logic [NODE_W-1:0] node;

    function new();
      next = 0;
      read = null;
      write = null;
    endfunction
  endclass

  // router input buffer of noc_rqo
  head_t held_heads[$];
  logic [FLIT_W-1:0] held_data[$];
  remote_request held_requests[$];
  remote_request open_packet;
  int credits;
  int credit_in_flight;
  bit extra_in_flight;
  int grants_owed;
  int initial_grants;
  longint released_at;
  int withhold;
  bit was_reset;

  // noc_rsi sender
  response_packet responses[$];
  response_packet current;
  int rsi_credits;
  int rsi_initial;
  longint rsi_last_initial;
  int sent_serial;

  initial begin
    rqo_credit = 0;
    rsi_valid = 0;
    rsi_head = '0;
    rsi_data = '0;
    open_packet = null;
    current = null;
    credits = 0;
    credit_in_flight = 0;
    extra_in_flight = 0;
    grants_owed = 0;
    initial_grants = 0;
    released_at = -1;
    withhold = 0;
    was_reset = 1;
    rsi_credits = 0;
    rsi_initial = 0;
    rsi_last_initial = -1;
    sent_serial = -1;
  end

  function automatic head_t response_head(head_t request, logic [OPCODE_W-1:0] opcode, bit first, bit last);
    head_t head;
    head.dest = request.src;
    head.src = request.dest;
    head.opcode = opcode;
    head.tag = request.tag;
    head.first = first;
    head.last = last;
    head.epoch = request.epoch;
    return head;
  endfunction

  // The round trip and the target's service stay within one tick (Interface, Integration rules), so a response can
  // come back up to one tick after the flit that asked for it, whether or not its request has timed out.
  function automatic bit within_reply_window(longint sent_at, longint accepted_floor);
    longint floor;
    floor = (accepted_floor < timeout_floor) ? accepted_floor : timeout_floor;
    return cycle <= sent_at + floor / 2;
  endfunction

  // A READ flit seen at edge n had its tag taken at edge n - 5 at the latest. The previous owner may then still
  // have two beats in the R output buffer, and no more.
  function automatic void check_tag_free(logic [TAG_W-1:0] tag);
    read_record owner;
    longint taken_by;
    int waiting;
    owner = tag_owner[tag];
    if (owner == null) return;
    if (owner.abandoned) return;
    taken_by = cycle - 5;
    waiting = int'(owner.len) + 1;
    foreach (owner.beat_at[i])
      if (owner.beat_at[i] <= taken_by) waiting--;
    if (waiting > 2)
      fail($sformatf("tag %0d reused with %0d of the %0d R beats of its read (ID %02h) not taken at cycle %0d (Interface, Where requests meet)",
                     tag, waiting, owner.len + 1, owner.id, taken_by));
    if (owner.timed_out && cycle <= owner.timeout_earliest + owner.accepted_floor)
      fail($sformatf("tag %0d reused within the hold after its timeout, which came at cycle %0d or later (Interface, Timeouts)",
                     tag, owner.timeout_earliest));
    if (owner.timed_out && owner.sent && within_reply_window(owner.sent_at, owner.accepted_floor))
      fail($sformatf("tag %0d taken again %0d cycles after the READ flit of its timed-out read (ID %02h) left, while a response to that flit can still arrive (Interface, Timeouts)",
                     tag, cycle - owner.sent_at, owner.id));
  endfunction

  // A timeout comes at the third tick after acceptance at the earliest, and not before the request has left the
  // skid register with a tag or entry, which the previous owner frees no sooner than two ticks after its own timeout.
  function automatic longint earliest_timeout(longint accepted, longint floor, bit previous_timed_out,
                                              longint previous_timeout, longint previous_floor);
    longint earliest;
    earliest = accepted + floor;
    if (previous_timed_out && previous_timeout + previous_floor > earliest)
      earliest = previous_timeout + previous_floor;
    return earliest;
  endfunction

  function automatic void check_entry_free(logic [5:0] entry);
    write_record owner;
    owner = entry_owner[entry];
    if (owner == null) return;
    if (owner.abandoned) return;
    if (!owner.done)
      fail($sformatf("store entry %0d reused while its write is outstanding", entry));
    if (owner.timed_out && cycle <= owner.timeout_earliest + owner.accepted_floor)
      fail($sformatf("store entry %0d reused within the hold after its timeout, which came at cycle %0d or later (Interface, Timeouts)",
                     entry, owner.timeout_earliest));
    if (owner.timed_out && owner.sent && within_reply_window(owner.sent_at, owner.accepted_floor))
      fail($sformatf("store entry %0d taken again %0d cycles after the last flit of its timed-out write (ID %02h) left, while a response to that flit can still arrive (Interface, Timeouts)",
                     entry, cycle - owner.sent_at, owner.id));
  endfunction

  // oldest accepted read that this flit can belong to
  function automatic void match_read(head_t head, logic [FLIT_W-1:0] payload, remote_request request);
    route_t merged[$];
    read_record read;
    int latency;
    if (head.tag >= BRIDGE_TAGS)
      fail($sformatf("READ flit with tag %0d, the build has %0d tags", head.tag, BRIDGE_TAGS));
    foreach (unsent_reads[i])
      if (unsent_reads[i].may_wait) begin
        add_later_routes(unsent_reads[i].address, unsent_reads[i].len, unsent_reads[i].size, unsent_reads[i].burst, 0,
                         unsent_reads[i].routes, merged);
        unsent_reads[i].routes = merged;
      end
    for (int i = 0; i < unsent_reads.size(); i++) begin
      read = unsent_reads[i];
      foreach (read.routes[r])
        if (!read.routes[r].error && read.routes[r].dest == head.dest
            && read.routes[r].remote[47:6] == payload[47:6]) begin
          read.chosen = r;
          read.sent = 1;
          read.sent_at = cycle;
          read.tag = head.tag;
          unsent_reads.delete(i);
          check_tag_free(head.tag);
          if (tag_owner[head.tag] == null || tag_owner[head.tag].abandoned)
            read.timeout_earliest = earliest_timeout(read.accepted, read.accepted_floor, 0, 0, 0);
          else
            read.timeout_earliest = earliest_timeout(read.accepted, read.accepted_floor, tag_owner[head.tag].timed_out,
                                                     tag_owner[head.tag].timeout_earliest,
                                                     tag_owner[head.tag].accepted_floor);
          tag_owner[head.tag] = read;
          request.read = read;
          history_rqo[int'(cycle % HISTORY)] = read.serial;
          if (!read.may_wait && quiet_window(read.accepted - 3, cycle - 1, read.serial)) begin
            latency = int'(cycle - read.accepted - 1);
            request_checks++;
            if (latency > worst_request) worst_request = latency;
            if (latency > 6)
              fail($sformatf("request leg of read ID %02h took %0d cycles, bound 6 (Interface, Latency)", read.id, latency));
          end
          return;
        end
    end
    fail($sformatf("READ flit to node %03h address %012h matches no accepted read", head.dest, payload[47:0]));
  endfunction

  function automatic void match_store(head_t head, remote_request request);
    write_record write;
    logic [511:0] data;
    logic [63:0] strobes;
    logic [47:0] address;
    route_t merged[$];
    bit single;
    single = (head.opcode == OP_STORE);
    address = request.flits[0][47:0];
    foreach (unsent_writes[i])
      if (unsent_writes[i].may_wait) begin
        add_later_routes(unsent_writes[i].address, unsent_writes[i].len, unsent_writes[i].size, unsent_writes[i].burst, 1,
                         unsent_writes[i].routes, merged);
        unsent_writes[i].routes = merged;
      end
    for (int i = 0; i < unsent_writes.size(); i++) begin
      write = unsent_writes[i];
      if ((write.len == 0) != single) continue;
      foreach (write.routes[r])
        if (!write.routes[r].error && write.routes[r].dest == head.dest
            && (single ? write.routes[r].remote[47:4] == address[47:4] : write.routes[r].remote[47:6] == address[47:6])) begin
          merged_block(write, data, strobes);
          if (single) begin
            if (request.flits[0][63:48] != write.wstrb[0])
              fail($sformatf("STORE strobes %04h, expected %04h", request.flits[0][63:48], write.wstrb[0]));
            for (int b = 0; b < 16; b++)
              if (write.wstrb[0][b] && request.flits[0][128 + 8*b +: 8] != write.wdata[0][8*b +: 8])
                fail($sformatf("STORE data byte %0d differs from the W beat", b));
          end else begin
            if (request.flits[0][127:64] != strobes)
              fail($sformatf("STORE64 strobes %016h, expected %016h", request.flits[0][127:64], strobes));
            for (int b = 0; b < 64; b++)
              if (strobes[b] && request.flits[1 + b/32][8*(b%32) +: 8] != data[8*b +: 8])
                fail($sformatf("STORE64 data byte %0d differs from the W beats", b));
          end
          write.chosen = r;
          write.sent = 1;
          write.sent_at = cycle;
          write.tag = head.tag;
          unsent_writes.delete(i);
          check_entry_free(head.tag[5:0]);
          if (entry_owner[head.tag[5:0]] == null || entry_owner[head.tag[5:0]].abandoned)
            write.timeout_earliest = earliest_timeout(write.accepted, write.accepted_floor, 0, 0, 0);
          else
            write.timeout_earliest = earliest_timeout(write.accepted, write.accepted_floor,
                                                      entry_owner[head.tag[5:0]].timed_out,
                                                      entry_owner[head.tag[5:0]].timeout_earliest,
                                                      entry_owner[head.tag[5:0]].accepted_floor);
          entry_owner[head.tag[5:0]] = write;
          request.write = write;
          return;
        end
    end
    if (single)
      fail($sformatf("STORE flit to node %03h address %012h matches no accepted write", head.dest, address));
    fail($sformatf("STORE64 flit to node %03h address %012h matches no accepted write", head.dest, address));
  endfunction

  // a flit as the router receives it
  task automatic receive_flit(head_t head, logic [FLIT_W-1:0] payload);
    remote_request request;
    request = null;
    if (head.src != bridge_node)
      fail($sformatf("request flit with src %03h, node is %03h", head.src, bridge_node));
    if (!epoch_known) begin
      epoch_known = 1;
      epoch_now = head.epoch;
    end else if (head.epoch != epoch_now) begin
      fail($sformatf("request flit with epoch %0d, current epoch %0d", head.epoch, epoch_now));
    end
    history_rqo[int'(cycle % HISTORY)] = -2;

    if (open_packet != null) begin
      if (head.first || head.opcode != OP_STORE64 || head.tag != open_packet.head.tag || head.dest != open_packet.head.dest)
        fail("STORE64 packet interrupted on noc_rqo");
      open_packet.flits.push_back(payload);
      if (head.last != (open_packet.flits.size() == 3))
        fail("STORE64 flit with a wrong last bit");
      if (head.last) begin
        request = open_packet;
        open_packet = null;
        match_store(request.head, request);
      end
    end else begin
      if (!head.first)
        fail("body flit on noc_rqo with no packet open");
      case (head.opcode)
        OP_READ: begin
          if (!head.last) fail("READ flit without its last bit");
          request = new();
          request.head = head;
          request.flits.push_back(payload);
          match_read(head, payload, request);
        end
        OP_STORE: begin
          if (!head.last) fail("STORE flit without its last bit");
          if (payload[3:0] != 0) fail("STORE address not 16-byte aligned");
          request = new();
          request.head = head;
          request.flits.push_back(payload);
          match_store(head, request);
        end
        OP_STORE64: begin
          if (head.last) fail("STORE64 header with its last bit set");
          if (payload[5:0] != 0) fail("STORE64 address not 64-byte aligned");
          open_packet = new();
          open_packet.head = head;
          open_packet.flits.push_back(payload);
        end
        default: fail($sformatf("opcode %0d on noc_rqo", head.opcode));
      endcase
    end

    held_heads.push_back(head);
    held_data.push_back(payload);
    held_requests.push_back(request);
  endtask

  // The remote round trip runs from the edge at which the router takes the READ flit (this edge) to the edge
  // at which the bridge samples the first response flit. That flit is driven after edge ready_at, so ready_at
  // is one edge short of the round trip.
  function automatic longint response_time();
    if (network_round_trip_fixed) return cycle + REMOTE_ROUND_TRIP - 1;
    return cycle + network_delay_min + longint'(random_below(network_delay_max - network_delay_min + 1));
  endfunction

  // a node serves a request when the router hands it over
  task automatic serve(remote_request request);
    response_packet packet;
    logic [NODE_W-1:0] node;
    logic [511:0] block;
    logic [47:0] address;
    logic [63:0] strobes;
    bit erroneous;
    bit stale_twin;
    node = request.head.dest;
    address = request.flits[0][47:0];
    if (node == NODE_FLAKY && flaky_node_down) return;
    if (request.read != null && network_silent_tag.exists(int'(request.head.tag))) return;
    if (request.read != null && request.read.scripted) begin
      request.read.data = remote_block(node, address);
      request.read.reply_head = response_head(request.head, OP_READ_DATA, 1, 0);
      request.read.served = 1;
      return;
    end
    erroneous = (node == NODE_ERROR);
    packet = new();
    packet.node = node;
    packet.read = request.read;
    packet.write = request.write;
    packet.ready_at = (node == NODE_LATE) ? cycle + 800 : response_time();
    if (request.read != null && request.read.reply_delay >= 0)
      if (request.read.accepted + request.read.reply_delay > packet.ready_at)
        packet.ready_at = request.read.accepted + request.read.reply_delay;
    if (request.write != null && request.write.reply_delay >= 0)
      if (request.write.accepted + request.write.reply_delay > packet.ready_at)
        packet.ready_at = request.write.accepted + request.write.reply_delay;

    if (request.head.opcode == OP_READ) begin
      if (erroneous) begin
        packet.heads.push_back(response_head(request.head, OP_READ_ERROR, 1, 1));
        packet.payloads.push_back('0);
      end else begin
        block = remote_block(node, address);
        packet.heads.push_back(response_head(request.head, OP_READ_DATA, 1, 0));
        packet.payloads.push_back(block[255:0]);
        if (request.read != null) begin
          request.read.data = block;
          if (request.read.duplicate_half) begin
            packet.heads.push_back(response_head(request.head, OP_READ_DATA, 1, 0));
            packet.payloads.push_back(~block[255:0]);
          end
        end
        packet.heads.push_back(response_head(request.head, OP_READ_DATA, 0, 1));
        packet.payloads.push_back(block[511:256]);
      end
    end else begin
      if (!erroneous) begin
        block = remote_block(node, address);
        if (request.head.opcode == OP_STORE) begin
          for (int b = 0; b < 16; b++)
            if (request.flits[0][48 + b])
              block[8*(16*int'(address[5:4]) + b) +: 8] = request.flits[0][128 + 8*b +: 8];
        end else begin
          strobes = request.flits[0][127:64];
          for (int b = 0; b < 64; b++)
            if (strobes[b])
              block[8*b +: 8] = request.flits[1 + b/32][8*(b%32) +: 8];
        end
        remote_memory[remote_key(node, address)] = block;
      end
      packet.heads.push_back(response_head(request.head, erroneous ? OP_STORE_ERROR : OP_STORE_ACK, 1, 1));
      packet.payloads.push_back('0);
    end

    // a stale copy goes first and must be dropped
    stale_twin = 0;
    if (request.read != null) stale_twin = request.read.stale_twin;
    if (request.write != null) stale_twin = request.write.stale_twin;
    if (stale_twin) begin
      response_packet stale;
      head_t head;
      stale = new();
      stale.ready_at = cycle;
      stale.node = node;
      head = packet.heads[0];
      head.epoch = head.epoch - 3'd1;
      stale.heads.push_back(head);
      stale.payloads.push_back(~packet.payloads[0]);
      if (request.read != null) begin
        head.first = 0;
        head.last = 1;
        stale.heads.push_back(head);
        stale.payloads.push_back('1);
      end
      responses.push_back(stale);
    end

    if (node == NODE_SILENT) return;
    responses.push_back(packet);
  endtask

  // a response held for a request that must time out first
  function automatic bit held_for_timeout(response_packet packet);
    if (packet.read != null && packet.read.reply_after_done >= 0)
      return !packet.read.done || cycle < packet.read.done_at + packet.read.reply_after_done;
    if (packet.write != null && packet.write.reply_after_done >= 0)
      return !packet.write.done || cycle < packet.write.done_at + packet.write.reply_after_done;
    return 0;
  endfunction

  function automatic int pick_response();
    int ready[$];
    foreach (responses[i])
      if (responses[i].ready_at <= cycle && !held_for_timeout(responses[i])) begin
        if (network_round_trip_fixed) return i;
        ready.push_back(i);
      end
    if (ready.size() == 0) return -1;
    return ready[random_below(ready.size())];
  endfunction

  // A scripted flit goes ahead of the other responses. Its read counts as answered at the flit that completes it.
  task automatic send_scripted();
    scripted_flit flit;
    read_record read;
    head_t head;
    logic [FLIT_W-1:0] payload;
    flit = flit_script.pop_front();
    read = flit.read;
    head = read.reply_head;
    case (flit.kind)
      FLIT_LOW, FLIT_STALE_LOW, FLIT_REPEATED_LOW: begin
        head.first = 1;
        head.last = 0;
        payload = read.data[255:0];
      end
      FLIT_HIGH, FLIT_STALE_HIGH, FLIT_REPEATED_HIGH: begin
        head.first = 0;
        head.last = 1;
        payload = read.data[511:256];
      end
      default: begin
        head.opcode = OP_READ_ERROR;
        head.first = 1;
        head.last = 1;
        payload = '0;
      end
    endcase

    // stale and repeated copies carry other data, which must never reach the CPU
    if (flit.kind == FLIT_STALE_LOW || flit.kind == FLIT_STALE_HIGH) begin
      head.epoch = head.epoch - 3'd1;
      payload = ~payload;
    end
    if (flit.kind == FLIT_REPEATED_LOW || flit.kind == FLIT_REPEATED_HIGH) begin
      if (tag_owner[read.tag] != read)
        fail("bench: a repeated half scripted after its tag was taken again");
      if (!read.halves_sent[flit.kind == FLIT_REPEATED_HIGH] && !read.answered)
        fail("bench: a repeated half scripted ahead of the half itself");
      payload = ~payload;
    end

    rsi_valid <= 1;
    rsi_head <= head;
    rsi_data <= payload;
    rsi_credits--;
    sent_serial = read.serial;
    if (read.answered || !(flit.kind == FLIT_LOW || flit.kind == FLIT_HIGH || flit.kind == FLIT_ERROR)) return;
    if (read.answer_started_at < 0) read.answer_started_at = cycle + 1;
    if (flit.kind == FLIT_LOW) read.halves_sent[0] = 1;
    if (flit.kind == FLIT_HIGH) read.halves_sent[1] = 1;
    if (flit.kind == FLIT_ERROR || read.halves_sent == 2'b11) begin
      read.answered = 1;
      read.answer_error = (flit.kind == FLIT_ERROR);
      read.answered_at = cycle + 1;
    end
  endtask

  always @(posedge clk) begin
    int slot;
    int choice;
    response_packet packet;
    head_t head;
    slot = int'(cycle % HISTORY);
    history_rqo[slot] = -1;
    history_rsi[slot] = (rsi_valid && rst_n) ? sent_serial : -1;

    if (!rst_n) begin
      // the router's channel ends are reset with the core
      if (!was_reset) begin
        for (int i = 0; i < 256; i++)
          tag_owner[i] = null;
        for (int i = 0; i < 64; i++)
          entry_owner[i] = null;
      end
      was_reset = 1;
      held_heads.delete();
      held_data.delete();
      held_requests.delete();
      open_packet = null;
      credits = 0;
      credit_in_flight = 0;
      extra_in_flight = 0;
      grants_owed = 0;
      initial_grants = 0;
      withhold = 0;
      rsi_credits = 0;
      rsi_initial = 0;
      if (current != null)
        if (current.next > 0) current = null;
      flit_script.delete();
      network_open = 0;
      rqo_credit <= 0;
      rsi_valid <= 0;
    end else begin
      if (was_reset) begin
        released_at = cycle;
        grants_owed = CHANNEL_CREDITS;
        initial_grants = CHANNEL_CREDITS;
      end
      was_reset = 0;

      // request flits, against the credits that the bridge could have seen
      if (rqo_valid) begin
        if (credits == 0)
          fail("noc_rqo flit sent without a credit (Interface, Channels and credits)");
        credits--;
        receive_flit(head_t'(rqo_head), rqo_data);
      end
      credits += credit_in_flight;
      if (extra_in_flight && credits > CHANNEL_CREDITS) credits = CHANNEL_CREDITS;
      extra_in_flight = 0;

      // credits of noc_rsi
      if (rsi_credit) begin
        rsi_credits++;
        if (rsi_initial < CHANNEL_CREDITS) begin
          if (rsi_initial == 0 && cycle < bridge_released_at + CREDIT_DELAY)
            fail("noc_rsi credit before the bridge can be open");
          if (rsi_initial > 0 && cycle != rsi_last_initial + 1)
            fail("initial noc_rsi credits not on consecutive cycles");
          if (rsi_initial == 0) network_open_at = cycle;
          rsi_initial++;
          rsi_last_initial = cycle;
          if (rsi_initial == CHANNEL_CREDITS) network_open = 1;
        end
        if (rsi_credits > CHANNEL_CREDITS)
          fail("bridge granted more than 8 noc_rsi credits");
      end

      // the router takes flits out of its buffer and returns their credits
      if (withhold > 0) begin
        withhold--;
      end else if (network_withhold_percent > 0 && chance(network_withhold_percent)) begin
        withhold = network_withhold_min + int'(random_below(network_withhold_max - network_withhold_min + 1));
      end
      if (held_heads.size() > 0 && withhold == 0 && (!network_hold || network_release > 0)) begin
        if (network_hold) network_release--;
        void'(held_heads.pop_front());
        void'(held_data.pop_front());
        if (held_requests[0] != null) serve(held_requests[0]);
        void'(held_requests.pop_front());
        grants_owed++;
      end
      credit_in_flight = 0;
      if (grants_owed > 0 && !network_credit_hold && cycle >= released_at - 1 + router_grant_delay) begin
        if (cycle < released_at - 1 + ROUTER_CREDIT_DELAY)
          fail("router granted a noc_rqo credit sooner than 20 cycles after its release (Interface, Integration rules)");
        if (initial_grants == CHANNEL_CREDITS) router_rqo_grant_at = cycle - released_at + 1;
        grants_owed--;
        if (initial_grants > 0) initial_grants--;
        credit_in_flight = 1;
      end else if (extra_rqo_credits > 0 && initial_grants == 0) begin
        extra_rqo_credits--;
        credit_in_flight = 1;
        extra_in_flight = 1;
      end
      rqo_credit <= (credit_in_flight == 1);

      // a node that is down drops what it holds
      if (flaky_node_down)
        for (int i = responses.size() - 1; i >= 0; i--)
          if (responses[i].node == NODE_FLAKY && responses[i].next == 0) responses.delete(i);

      // bad responses asked for by the test
      while (injected_heads.size() > 0) begin
        packet = new();
        packet.ready_at = cycle;
        packet.node = injected_heads[0].src;
        packet.heads.push_back(injected_heads.pop_front());
        packet.payloads.push_back(injected_payloads.pop_front());
        responses.push_back(packet);
      end

      // response flits, only with a credit, so the first response flit lands on its cycle exactly
      rsi_valid <= 0;
      sent_serial = -1;
      if (rsi_credits > 0 && network_open && flit_script.size() > 0 && flit_script[0].read.served
          && cycle >= flit_script[0].not_before) begin
        send_scripted();
      end else if (rsi_credits > 0 && network_open) begin
        choice = -1;
        if (current != null)
          if (network_round_trip_fixed || chance(100 - network_interleave_percent))
            foreach (responses[i])
              if (responses[i] == current) choice = i;
        if (choice < 0) choice = pick_response();
        if (choice >= 0) begin
          packet = responses[choice];
          head = packet.heads[packet.next];
          rsi_valid <= 1;
          rsi_head <= head;
          rsi_data <= packet.payloads[packet.next];
          rsi_credits--;
          sent_serial = -2;
          if (packet.read != null) sent_serial = packet.read.serial;
          if (packet.read != null && packet.next == 0) packet.read.answer_started_at = cycle + 1;
          packet.next++;
          current = packet;
          if (packet.next == packet.heads.size()) begin
            responses.delete(choice);
            current = null;
            if (packet.read != null) begin
              packet.read.answered = 1;
              packet.read.answer_error = (head.opcode == OP_READ_ERROR);
              packet.read.answered_at = cycle + 1;
            end
            if (packet.write != null) begin
              packet.write.answered = 1;
              packet.write.answer_error = (head.opcode == OP_STORE_ERROR);
              packet.write.answered_at = cycle + 1;
            end
          end
        end
      end
    end

    network_rqo_credits = credits;
    network_rsi_credits = rsi_credits;
    network_held_flits = held_heads.size();
    network_responses_waiting = responses.size() + flit_script.size();
    history_network_blocked[slot] = (credits == 0);
  end

endmodule
