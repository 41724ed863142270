package gab_tb_pkg;
  import gab_pkg::*;

  // time
  longint cycle;
  longint ring_cycle;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (clk_core cycle %0d)", reason, cycle);
    $finish;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit <= 1) ? 0 : $urandom_range(limit - 1, 0);
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic logic [63:0] mix(logic [63:0] value);
    value = value ^ (value >> 33);
    value = value * 64'hFF51_AFD7_ED55_8CCD;
    value = value ^ (value >> 33);
    value = value * 64'hC4CE_B9FE_1A85_EC53;
    return value ^ (value >> 33);
  endfunction

  function automatic logic [127:0] random_128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [255:0] random_256();
    return {random_128(), random_128()};
  endfunction

  // tags of this build, and the requests that the skid registers take beyond them
  localparam int BRIDGE_TAGS = 128;
  localparam int SKID_ENTRIES = 2;

  // nodes
  localparam logic [NODE_W-1:0] BRIDGE_NODE = 12'h5A3;
  localparam logic [NODE_W-1:0] NODE_A = 12'h011;
  localparam logic [NODE_W-1:0] NODE_B = 12'h022;
  localparam logic [NODE_W-1:0] NODE_C = 12'h033;
  localparam logic [NODE_W-1:0] NODE_D = 12'h044;
  localparam logic [NODE_W-1:0] NODE_FAR = 12'hFFF;
  localparam logic [NODE_W-1:0] NODE_ERROR = 12'h0E0;
  localparam logic [NODE_W-1:0] NODE_SILENT = 12'h0D0;
  localparam logic [NODE_W-1:0] NODE_LATE = 12'h0C0;
  localparam logic [NODE_W-1:0] NODE_FLAKY = 12'h0B0;

  // segments
  localparam logic [7:0] SEG_A = 8'h01;
  localparam logic [7:0] SEG_WRAP = 8'h02;
  localparam logic [7:0] SEG_READ_ONLY = 8'h03;
  localparam logic [7:0] SEG_WRITE_ONLY = 8'h04;
  localparam logic [7:0] SEG_INVALID = 8'h05;
  localparam logic [7:0] SEG_ERROR = 8'h06;
  localparam logic [7:0] SEG_SILENT = 8'h07;
  localparam logic [7:0] SEG_LATE = 8'h08;
  localparam logic [7:0] SEG_SHORT = 8'h09;
  localparam logic [7:0] SEG_FLAKY = 8'h0A;
  localparam logic [7:0] SEG_SWAP = 8'h0B;
  localparam logic [7:0] SEG_FAR = 8'hFF;
  localparam logic [31:0] SHORT_LIMIT = 32'h0000_3FE7;

  function automatic segment_t make_segment(bit valid, bit read_allowed, bit write_allowed,
                                            logic [NODE_W-1:0] dest, logic [47:0] base, logic [31:0] limit);
    segment_t entry;
    entry = '0;
    entry.valid = valid;
    entry.read_allowed = read_allowed;
    entry.write_allowed = write_allowed;
    entry.dest = dest;
    entry.base = base;
    entry.limit = limit;
    return entry;
  endfunction

  function automatic segment_t standard_segment(logic [7:0] index);
    case (index)
      SEG_A: return make_segment(1, 1, 1, NODE_A, 48'h0000_1234_5000, 32'hFFFF_FFFF);
      SEG_WRAP: return make_segment(1, 1, 1, NODE_B, 48'hFFFF_F000_003F, 32'hFFFF_FFFF);
      SEG_READ_ONLY: return make_segment(1, 1, 0, NODE_C, 48'h0000_0300_0000, 32'h00FF_FFFF);
      SEG_WRITE_ONLY: return make_segment(1, 0, 1, NODE_D, 48'h0000_0400_0000, 32'h00FF_FFFF);
      SEG_INVALID: return make_segment(0, 1, 1, NODE_A, 48'h0000_0500_0000, 32'hFFFF_FFFF);
      SEG_ERROR: return make_segment(1, 1, 1, NODE_ERROR, 48'h0000_0600_0000, 32'hFFFF_FFFF);
      SEG_SILENT: return make_segment(1, 1, 1, NODE_SILENT, 48'h0000_0700_0000, 32'hFFFF_FFFF);
      SEG_LATE: return make_segment(1, 1, 1, NODE_LATE, 48'h0000_0800_0000, 32'hFFFF_FFFF);
      SEG_SHORT: return make_segment(1, 1, 1, NODE_A, 48'h0000_9000_0000, SHORT_LIMIT);
      SEG_FLAKY: return make_segment(1, 1, 1, NODE_FLAKY, 48'h0000_0A00_0000, 32'hFFFF_FFFF);
      SEG_SWAP: return make_segment(1, 1, 1, NODE_C, 48'h0000_0B00_0000, 32'hFFFF_FFFF);
      SEG_FAR: return make_segment(1, 1, 1, NODE_FAR, 48'h8000_0000_0000, 32'hFFFF_FFFF);
      default: return '0;
    endcase
  endfunction

  // segment table as the bench has written it
  segment_t segment_current [256];
  segment_t segment_previous [256];
  bit segment_changing [256];

  // the bridge as configured
  longint bridge_released_at;
  logic [NODE_W-1:0] bridge_node;
  longint timeout_floor;
  bit transfer_pending;
  bit epoch_known;
  logic [EPOCH_W-1:0] epoch_now;

  // translation of a CPU request
  typedef struct packed {
    logic error;
    logic [NODE_W-1:0] dest;
    logic [47:0] remote;
  } route_t;

  function automatic route_t route_through(segment_t entry, logic [39:0] address, logic [7:0] len,
                                           logic [2:0] size, logic [1:0] burst, bit write);
    route_t route;
    logic [39:0] aligned;
    logic [39:0] last;
    route = '0;
    aligned = address & ~((40'd1 << size) - 40'd1);
    last = aligned + ((40'(len) + 40'd1) << size) - 40'd1;
    if (size > 3'd4) route.error = 1;
    if (burst != 2'd1 && len != 0) route.error = 1;
    if (last[39:6] != address[39:6]) route.error = 1;
    if (!entry.valid) route.error = 1;
    if (write ? !entry.write_allowed : !entry.read_allowed) route.error = 1;
    if (last[31:0] > entry.limit) route.error = 1;
    route.dest = entry.dest;
    route.remote = {entry.base[47:6], 6'd0} + {16'd0, address[31:0]};
    return route;
  endfunction

  function automatic void routes_now(logic [39:0] address, logic [7:0] len, logic [2:0] size,
                                     logic [1:0] burst, bit write, output route_t routes[$]);
    logic [7:0] index;
    index = address[39:32];
    routes.delete();
    routes.push_back(route_through(segment_current[index], address, len, size, burst, write));
    if (segment_changing[index])
      routes.push_back(route_through(segment_previous[index], address, len, size, burst, write));
  endfunction

  // a request waiting for a tag or store entry may be translated with any entry written meanwhile
  function automatic void add_later_routes(logic [39:0] address, logic [7:0] len, logic [2:0] size,
                                           logic [1:0] burst, bit write, input route_t routes[$],
                                           output route_t merged[$]);
    route_t later[$];
    bit known;
    merged = routes;
    routes_now(address, len, size, burst, write, later);
    foreach (later[i]) begin
      known = 0;
      foreach (merged[j])
        if (merged[j] == later[i]) known = 1;
      if (!known) merged.push_back(later[i]);
    end
  endfunction

  function automatic logic [39:0] beat_address(logic [39:0] address, logic [2:0] size, int beat);
    logic [39:0] aligned;
    aligned = address & ~((40'd1 << size) - 40'd1);
    return (beat == 0) ? address : aligned + (40'(beat) << size);
  endfunction

  // remote and local memory contents before any write
  function automatic logic [511:0] remote_default(logic [NODE_W-1:0] node, logic [47:0] address);
    logic [511:0] block;
    for (int word = 0; word < 8; word++)
      block[64*word +: 64] = mix({4'd0, node, address[47:6], 6'(word)});
    return block;
  endfunction

  function automatic logic [255:0] local_default(longint word_index);
    logic [255:0] value;
    for (int part = 0; part < 4; part++)
      value[64*part +: 64] = mix(64'(word_index) * 4 + 64'(part) + 64'h5151_0000_0000_0000);
    return value;
  endfunction

  logic [511:0] remote_memory [logic [53:0]];

  function automatic logic [53:0] remote_key(logic [NODE_W-1:0] node, logic [47:0] address);
    return {node, address[47:6]};
  endfunction

  function automatic logic [511:0] remote_block(logic [NODE_W-1:0] node, logic [47:0] address);
    logic [53:0] key;
    key = remote_key(node, address);
    if (remote_memory.exists(key)) return remote_memory[key];
    return remote_default(node, address);
  endfunction

  // CPU requests
  int next_serial;

  class read_record;
    int serial;
    logic [7:0] id;
    logic [39:0] address;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    route_t routes[$];
    int chosen;
    longint accepted;
    longint accepted_floor;
    longint timeout_earliest;
    int reply_delay;
    int reply_after_done;
    bit may_wait;
    read_record earlier;
    bit sent;
    longint sent_at;
    logic [TAG_W-1:0] tag;
    bit answered;
    bit answer_error;
    longint answer_started_at;
    longint answered_at;
    logic [511:0] data;
    bit stale_twin;
    bit duplicate_half;
    bit scripted;
    bit served;
    head_t reply_head;
    logic [1:0] halves_sent;
    bit timed_out;
    bit error_seen;
    int beats;
    longint beat_at[$];
    bit done;
    longint done_at;
    bit abandoned;

    function new();
      serial = next_serial;
      next_serial++;
      chosen = -1;
      accepted = -1;
      timeout_earliest = -1;
      reply_delay = -1;
      reply_after_done = -1;
      may_wait = 0;
      earlier = null;
      sent = 0;
      answered = 0;
      answer_error = 0;
      answer_started_at = -1;
      data = '0;
      stale_twin = 0;
      duplicate_half = 0;
      scripted = 0;
      served = 0;
      halves_sent = '0;
      timed_out = 0;
      error_seen = 0;
      beats = 0;
      done = 0;
      abandoned = 0;
    endfunction
  endclass

  class write_record;
    int serial;
    logic [7:0] id;
    logic [39:0] address;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [127:0] wdata[$];
    logic [15:0] wstrb[$];
    route_t routes[$];
    int chosen;
    longint accepted;
    longint accepted_floor;
    longint timeout_earliest;
    int reply_delay;
    int reply_after_done;
    bit may_wait;
    bit address_taken;
    bit queued_data;
    int beats_taken;
    longint last_beat_at;
    bit sent;
    longint sent_at;
    logic [TAG_W-1:0] tag;
    bit answered;
    bit answer_error;
    longint answered_at;
    bit stale_twin;
    bit timed_out;
    bit error_seen;
    bit done;
    longint done_at;
    bit abandoned;

    function new();
      serial = next_serial;
      next_serial++;
      chosen = -1;
      accepted = -1;
      timeout_earliest = -1;
      reply_delay = -1;
      reply_after_done = -1;
      may_wait = 0;
      address_taken = 0;
      queued_data = 0;
      beats_taken = 0;
      last_beat_at = -1;
      sent = 0;
      answered = 0;
      answer_error = 0;
      stale_twin = 0;
      timed_out = 0;
      error_seen = 0;
      done = 0;
      abandoned = 0;
    endfunction
  endclass

  // response flits of scripted reads, sent in the order and not before the cycles that a test sets
  typedef enum int {
    FLIT_LOW,
    FLIT_HIGH,
    FLIT_ERROR,
    FLIT_STALE_LOW,
    FLIT_STALE_HIGH,
    FLIT_REPEATED_LOW,
    FLIT_REPEATED_HIGH
  } scripted_e;

  class scripted_flit;
    read_record read;
    scripted_e kind;
    longint not_before;

    function new(read_record read, scripted_e kind, longint not_before);
      this.read = read;
      this.kind = kind;
      this.not_before = not_before;
    endfunction
  endclass

  scripted_flit flit_script[$];

  function automatic read_record make_read(logic [7:0] id, logic [39:0] address, logic [7:0] len,
                                           logic [2:0] size, logic [1:0] burst);
    read_record read;
    read = new();
    read.id = id;
    read.address = address;
    read.len = len;
    read.size = size;
    read.burst = burst;
    return read;
  endfunction

  // strobes of a beat are the bytes that the beat covers, or a random part of them
  function automatic write_record make_write(logic [7:0] id, logic [39:0] address, logic [7:0] len,
                                             logic [2:0] size, logic [1:0] burst, bit full_strobes);
    write_record write;
    logic [39:0] here;
    logic [39:0] aligned;
    logic [15:0] covered;
    int first_byte;
    int last_byte;
    write = new();
    write.id = id;
    write.address = address;
    write.len = len;
    write.size = size;
    write.burst = burst;
    for (int beat = 0; beat <= int'(len); beat++) begin
      here = beat_address(address, size, beat);
      aligned = here & ~((40'd1 << size) - 40'd1);
      first_byte = int'(here[3:0]);
      last_byte = (size > 3'd4) ? 15 : int'(aligned[3:0]) + (1 << size) - 1;
      covered = '0;
      for (int b = first_byte; b <= last_byte && b < 16; b++)
        covered[b] = 1'b1;
      write.wdata.push_back(random_128());
      write.wstrb.push_back(full_strobes ? covered : covered & 16'($urandom));
    end
    return write;
  endfunction

  function automatic void merged_block(write_record write, output logic [511:0] data, output logic [63:0] strobes);
    logic [39:0] here;
    int lane;
    data = '0;
    strobes = '0;
    for (int beat = 0; beat <= int'(write.len); beat++) begin
      here = beat_address(write.address, write.size, beat);
      lane = int'(here[5:4]);
      for (int b = 0; b < 16; b++)
        if (write.wstrb[beat][b]) begin
          strobes[16*lane + b] = 1'b1;
          data[8*(16*lane + b) +: 8] = write.wdata[beat][8*b +: 8];
        end
    end
  endfunction

  function automatic bit has_error_route(route_t routes[$]);
    foreach (routes[i])
      if (routes[i].error) return 1;
    return 0;
  endfunction

  function automatic bit has_good_route(route_t routes[$]);
    foreach (routes[i])
      if (!routes[i].error) return 1;
    return 0;
  endfunction

  // a response may come from a timeout once two ticks have certainly passed
  function automatic bit may_have_timed_out(longint accepted);
    return cycle - accepted > timeout_floor;
  endfunction

  // three ticks have certainly passed this many cycles after acceptance
  function automatic longint third_tick_bound();
    return timeout_floor + timeout_floor / 2;
  endfunction

  // a SLVERR that is not an answered error is accepted only where a timeout is possible
  function automatic string judge_response(bit sent, bit answered, bit answer_error, longint answered_at,
                                           longint accepted, route_t routes[$], logic [1:0] resp,
                                           output bit timed_out, output bit took_error_route);
    timed_out = 0;
    took_error_route = 0;
    if (!sent) begin
      if (resp == 2'b10 && has_error_route(routes)) begin
        took_error_route = 1;
        return "";
      end
      if (resp == 2'b10 && may_have_timed_out(accepted)) begin
        timed_out = 1;
        return "";
      end
      if (resp == 2'b00)
        return has_good_route(routes) ? "OKAY for a request that was never sent" : "OKAY for an invalid request";
      return "SLVERR for a valid request that was never sent and cannot have timed out";
    end
    if (answered && answer_error)
      return (resp == 2'b10) ? "" : "OKAY after an error response";
    if (answered && answered_at + 64 < accepted + timeout_floor)
      return (resp == 2'b00) ? "" : "SLVERR for a request answered well before its timeout";
    if (answered && answered_at > accepted + third_tick_bound() + 8)
      return (resp == 2'b10) ? "" : "OKAY for a request answered after its third tick";
    if (answered || may_have_timed_out(accepted)) begin
      timed_out = (resp == 2'b10);
      if (resp == 2'b10 && !may_have_timed_out(accepted))
        return "SLVERR before the request can have timed out";
      return "";
    end
    return "response before the network answered";
  endfunction

  // traffic queues between the tests and the models
  read_record cpu_read_queue[$];
  write_record cpu_write_queue[$];
  read_record unsent_reads[$];
  write_record unsent_writes[$];
  int cpu_reads_open;
  int cpu_writes_open;
  longint cpu_r_beats;
  longint cpu_first_accept;
  longint cpu_last_accept;
  int cpu_accepts;
  int cpu_paired_accepts;

  // CPU master settings
  int cpu_rready_percent;
  int cpu_bready_percent;
  int cpu_stall_percent;
  int cpu_gap_percent;
  bit cpu_early_data;

  // R channel stopped, apart from single cycles of cpu_rready granted by the test
  bit cpu_rready_stopped;
  int cpu_rready_grants;

  // network model settings
  localparam int REMOTE_ROUND_TRIP = 1000;
  bit network_round_trip_fixed;
  int network_delay_min;
  int network_delay_max;
  int network_withhold_percent;
  int network_withhold_min;
  int network_withhold_max;
  bit network_hold;
  int network_release;
  bit network_credit_hold;
  int network_interleave_percent;
  bit flaky_node_down;
  bit network_silent_tag [int];

  // A channel end's release is the edge before the first one at which it samples its reset high. The router's
  // receivers drive their first credit router_grant_delay edges after it, and no sooner than
  // ROUTER_CREDIT_DELAY (Interface, Integration rules).
  localparam int ROUTER_CREDIT_DELAY = 20;
  int router_grant_delay;
  longint router_rqo_grant_at;
  longint router_rso_grant_at;

  // credit pulses beyond the eight of a receiver, which the bridge's senders must not count
  int extra_rqo_credits;
  int extra_rso_credits;

  int network_responses_waiting;
  int network_held_flits;
  int network_rqo_credits;
  int network_rsi_credits;
  bit network_open;
  longint network_open_at;
  read_record tag_owner [256];
  write_record entry_owner [64];
  head_t injected_heads[$];
  logic [FLIT_W-1:0] injected_payloads[$];

  function automatic bit tag_in_use(logic [TAG_W-1:0] tag);
    if (tag_owner[tag] == null) return 0;
    return !tag_owner[tag].done && !tag_owner[tag].abandoned;
  endfunction

  // memory model settings
  int memory_ready_percent;
  int memory_stall_percent;
  int memory_read_delay_min;
  int memory_read_delay_max;
  int memory_write_delay_max;
  bit memory_log_reads;
  int memory_block_delay [longint];
  logic [47:0] memory_read_log[$];
  int memory_busy;

  // local memory of the target, as held and as expected
  logic [255:0] local_memory [longint];
  logic [255:0] local_reference [longint];
  bit local_unknown [longint];

  localparam logic [47:0] LOCAL_PLAIN = 48'h0000_4000_0000;
  localparam logic [47:0] LOCAL_READ_POISON = 48'h0000_5000_0000;
  localparam logic [47:0] LOCAL_WRITE_POISON = 48'h0000_6000_0000;
  localparam logic [47:0] LOCAL_SENTINEL = 48'h0000_7000_0000;

  function automatic bit read_poisoned(logic [47:0] address);
    return address[47:28] == LOCAL_READ_POISON[47:28];
  endfunction

  function automatic bit write_poisoned(logic [47:0] address);
    return address[47:28] == LOCAL_WRITE_POISON[47:28];
  endfunction

  function automatic bit sentinel(logic [47:0] address);
    return address[47:28] == LOCAL_SENTINEL[47:28];
  endfunction

  function automatic logic [255:0] local_word(longint word_index);
    if (local_memory.exists(word_index)) return local_memory[word_index];
    return local_default(word_index);
  endfunction

  function automatic logic [255:0] reference_word(longint word_index);
    if (local_reference.exists(word_index)) return local_reference[word_index];
    return local_default(word_index);
  endfunction

  // requests of other nodes to the target
  localparam int SOURCES = 4;
  localparam logic [NODE_W-1:0] FIRST_SOURCE = 12'h101;

  class target_request;
    head_t heads[$];
    logic [FLIT_W-1:0] payloads[$];
    logic [OPCODE_W-1:0] opcode;
    logic [NODE_W-1:0] source;
    logic [TAG_W-1:0] tag;
    logic [EPOCH_W-1:0] epoch;
    logic [47:0] address;
    logic [OPCODE_W-1:0] expected_opcode;
    logic [511:0] expected_data;
    bit answer_expected;
    bit check_data;
    bit keep_known;
    int flits_sent;
    bit sent;
    bit done;
    longint block;
    bit holds_read;
    bit holds_store;
    bit holds_atomic;

    function new();
      heads.delete();
      payloads.delete();
      answer_expected = 1;
      check_data = 0;
      keep_known = 0;
      flits_sent = 0;
      sent = 0;
      done = 0;
      holds_read = 0;
      holds_store = 0;
      holds_atomic = 0;
      expected_data = '0;
    endfunction
  endclass

  target_request target_queue[$];
  target_request target_waiting [int];
  bit target_tag_busy [SOURCES][256];
  logic [EPOCH_W-1:0] source_epoch [SOURCES];
  int block_reads [longint];
  int block_stores [longint];
  int block_atomics [longint];
  int target_gap_percent;
  int rso_withhold_percent;
  int rso_withhold_min;
  int rso_withhold_max;
  int target_rqi_credits;
  int target_rso_credits;
  bit rso_hold;
  int target_rso_buffered;
  bit target_open;

  // register ring
  class ring_request;
    logic [RING_W-1:0] packet;
    bit check;
    logic [RING_W-1:0] expected;
    logic [RING_W-1:0] mask;
    logic [RING_W-1:0] seen;
    bit done;
    bit lost;
    longint due;

    function new();
      check = 1;
      mask = '1;
      done = 0;
      lost = 0;
    endfunction
  endclass

  ring_request ring_queue[$];

  // per-edge history for the no-contention conditions of the latency bounds
  localparam int HISTORY = 1024;
  int history_ar [HISTORY];
  int history_rqo [HISTORY];
  int history_rsi [HISTORY];
  int history_r [HISTORY];
  bit history_write_port [HISTORY];
  bit history_cpu_blocked [HISTORY];
  bit history_network_blocked [HISTORY];
  bit history_core_blocked [HISTORY];

  function automatic bit quiet_window(longint first, longint last, int serial);
    int slot;
    if (last - first >= HISTORY - 16 || first < 0) return 0;
    for (longint moment = first; moment <= last; moment++) begin
      slot = int'(moment % HISTORY);
      if (history_ar[slot] >= 0 && history_ar[slot] != serial) return 0;
      if (history_rqo[slot] != -1 && history_rqo[slot] != serial) return 0;
      if (history_rsi[slot] != -1 && history_rsi[slot] != serial) return 0;
      if (history_r[slot] != -1 && history_r[slot] != serial) return 0;
      if (history_write_port[slot] || history_cpu_blocked[slot]) return 0;
      if (history_network_blocked[slot] || history_core_blocked[slot]) return 0;
    end
    return 1;
  endfunction

  int request_checks;
  int response_checks;
  int worst_request;
  int worst_response;

  // the models' settings as every run starts
  function automatic void default_settings();
    cpu_rready_percent = 100;
    cpu_bready_percent = 100;
    cpu_stall_percent = 0;
    cpu_gap_percent = 0;
    cpu_early_data = 0;
    cpu_rready_stopped = 0;
    cpu_rready_grants = 0;
    network_round_trip_fixed = 0;
    network_delay_min = 5;
    network_delay_max = 40;
    network_withhold_percent = 0;
    network_withhold_min = 1;
    network_withhold_max = 1;
    network_hold = 0;
    network_release = 0;
    network_interleave_percent = 50;
    flaky_node_down = 0;
    router_grant_delay = ROUTER_CREDIT_DELAY + 3;
    network_credit_hold = 0;
    extra_rqo_credits = 0;
    extra_rso_credits = 0;
    memory_ready_percent = 80;
    memory_stall_percent = 0;
    memory_read_delay_min = 0;
    memory_read_delay_max = 8;
    memory_write_delay_max = 8;
    memory_log_reads = 0;
    target_gap_percent = 0;
    rso_withhold_percent = 0;
    rso_withhold_min = 1;
    rso_withhold_max = 1;
    rso_hold = 0;
  endfunction

  function automatic void clear_bench_state();
    cycle = 0;
    ring_cycle = 0;
    next_serial = 0;
    bridge_node = BRIDGE_NODE;
    bridge_released_at = -1;
    timeout_floor = 2 * 256 * longint'(TIMEOUT_RESET);
    transfer_pending = 0;
    epoch_known = 0;
    epoch_now = '0;
    for (int i = 0; i < 256; i++) begin
      segment_current[i] = '0;
      segment_previous[i] = '0;
      segment_changing[i] = 0;
    end
    cpu_reads_open = 0;
    cpu_writes_open = 0;
    cpu_r_beats = 0;
    cpu_first_accept = -1;
    cpu_last_accept = -1;
    cpu_accepts = 0;
    cpu_paired_accepts = 0;
    default_settings();
    router_rqo_grant_at = -1;
    router_rso_grant_at = -1;
    network_responses_waiting = 0;
    flit_script.delete();
    network_held_flits = 0;
    network_rqo_credits = 0;
    network_rsi_credits = 0;
    network_open = 0;
    network_open_at = -1;
    for (int i = 0; i < 256; i++)
      tag_owner[i] = null;
    for (int i = 0; i < 64; i++)
      entry_owner[i] = null;
    memory_busy = 0;
    target_rqi_credits = 0;
    target_rso_credits = 0;
    target_rso_buffered = 0;
    target_open = 0;
    for (int s = 0; s < SOURCES; s++) begin
      source_epoch[s] = 3'($urandom);
      for (int t = 0; t < 256; t++)
        target_tag_busy[s][t] = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      history_ar[i] = -1;
      history_rqo[i] = -1;
      history_rsi[i] = -1;
      history_r[i] = -1;
      history_write_port[i] = 0;
      history_cpu_blocked[i] = 0;
      history_network_blocked[i] = 0;
      history_core_blocked[i] = 0;
    end
    request_checks = 0;
    response_checks = 0;
    worst_request = -1;
    worst_response = -1;
  endfunction

  // requests of other nodes, with their expected responses worked out in arrival order
  function automatic int source_slot(logic [NODE_W-1:0] source);
    return int'(source) - int'(FIRST_SOURCE);
  endfunction

  function automatic int target_key(logic [NODE_W-1:0] source, logic [TAG_W-1:0] tag);
    return source_slot(source) * 256 + int'(tag);
  endfunction

  function automatic target_request new_target_request(logic [OPCODE_W-1:0] opcode, logic [47:0] address);
    target_request request;
    int slot;
    int start;
    bit found;
    request = new();
    slot = int'(random_below(SOURCES));
    start = int'(random_below(256));
    found = 0;
    for (int i = 0; i < 256 && !found; i++)
      if (!target_tag_busy[slot][(start + i) % 256]) begin
        request.tag = TAG_W'((start + i) % 256);
        found = 1;
      end
    if (!found) fail("bench: no free tag at a source");
    target_tag_busy[slot][request.tag] = 1;
    request.source = FIRST_SOURCE + NODE_W'(slot);
    request.epoch = source_epoch[slot];
    request.opcode = opcode;
    request.address = address;
    request.block = longint'(address >> 6);
    return request;
  endfunction

  function automatic head_t target_head(target_request request, logic [OPCODE_W-1:0] opcode, bit first, bit last);
    head_t head;
    head.dest = bridge_node;
    head.src = request.source;
    head.opcode = opcode;
    head.tag = request.tag;
    head.first = first;
    head.last = last;
    head.epoch = request.epoch;
    return head;
  endfunction

  function automatic int count_of(ref int counts [longint], input longint block);
    if (counts.exists(block)) return counts[block];
    return 0;
  endfunction

  // plain reads and stores to one block are unordered at memory, so they never overlap here
  function automatic bit target_allows(logic [OPCODE_W-1:0] opcode, logic [47:0] address);
    longint block;
    block = longint'(address >> 6);
    if (opcode == OP_READ) return count_of(block_stores, block) == 0;
    return count_of(block_reads, block) == 0;
  endfunction

  function automatic void hold_block(target_request request, int step);
    if (request.holds_read) block_reads[request.block] = count_of(block_reads, request.block) + step;
    if (request.holds_store) block_stores[request.block] = count_of(block_stores, request.block) + step;
    if (request.holds_atomic) block_atomics[request.block] = count_of(block_atomics, request.block) + step;
  endfunction

  function automatic void queue_target(target_request request);
    target_queue.push_back(request);
    target_waiting[target_key(request.source, request.tag)] = request;
    hold_block(request, 1);
  endfunction

  function automatic bit word_known(longint word);
    if (local_unknown.exists(word)) return !local_unknown[word];
    return 1;
  endfunction

  function automatic target_request target_read(logic [47:0] address);
    target_request request;
    longint word;
    if (!target_allows(OP_READ, address)) return null;
    request = new_target_request(OP_READ, address);
    request.heads.push_back(target_head(request, OP_READ, 1, 1));
    request.payloads.push_back({208'd0, address});
    word = longint'(address >> 6) * 2;
    request.expected_data = {reference_word(word + 1), reference_word(word)};
    request.check_data = word_known(word) && word_known(word + 1);
    request.expected_opcode = read_poisoned(address) ? OP_READ_ERROR : OP_READ_DATA;
    request.holds_read = 1;
    queue_target(request);
    return request;
  endfunction

  function automatic void reference_bytes(logic [47:0] address, logic [31:0] strobes, logic [255:0] data);
    longint word;
    logic [255:0] value;
    word = longint'(address >> 5);
    value = reference_word(word);
    for (int b = 0; b < 32; b++)
      if (strobes[b]) value[8*b +: 8] = data[8*b +: 8];
    local_reference[word] = value;
  endfunction

  function automatic target_request target_store(logic [47:0] address, logic [15:0] strobes, logic [127:0] data);
    target_request request;
    address[3:0] = 4'd0;
    if (!target_allows(OP_STORE, address)) return null;
    request = new_target_request(OP_STORE, address);
    request.heads.push_back(target_head(request, OP_STORE, 1, 1));
    request.payloads.push_back({data, 64'd0, strobes, address});
    request.expected_opcode = write_poisoned(address) ? OP_STORE_ERROR : OP_STORE_ACK;
    if (!write_poisoned(address))
      reference_bytes(address, address[4] ? {strobes, 16'd0} : {16'd0, strobes}, {data, data});
    request.holds_store = 1;
    queue_target(request);
    return request;
  endfunction

  function automatic target_request target_store64(logic [47:0] address, logic [63:0] strobes, logic [511:0] data);
    target_request request;
    address[5:0] = 6'd0;
    if (!target_allows(OP_STORE64, address)) return null;
    request = new_target_request(OP_STORE64, address);
    request.heads.push_back(target_head(request, OP_STORE64, 1, 0));
    request.payloads.push_back({128'd0, strobes, 16'd0, address});
    request.heads.push_back(target_head(request, OP_STORE64, 0, 0));
    request.payloads.push_back(data[255:0]);
    request.heads.push_back(target_head(request, OP_STORE64, 0, 1));
    request.payloads.push_back(data[511:256]);
    request.expected_opcode = write_poisoned(address) ? OP_STORE_ERROR : OP_STORE_ACK;
    if (!write_poisoned(address)) begin
      reference_bytes(address, strobes[31:0], data[255:0]);
      reference_bytes(address + 48'd32, strobes[63:32], data[511:256]);
    end
    request.holds_store = 1;
    queue_target(request);
    return request;
  endfunction

  function automatic target_request target_atomic(logic [OPCODE_W-1:0] opcode, logic [47:0] address,
                                                  logic [63:0] operand, logic [63:0] compare);
    target_request request;
    longint word;
    logic [255:0] value;
    logic [63:0] old_value;
    logic [63:0] new_value;
    bit misaligned;
    misaligned = (address[2:0] != 3'd0);
    if (!misaligned && !target_allows(opcode, address)) return null;
    request = new_target_request(opcode, address);
    request.heads.push_back(target_head(request, opcode, 1, 1));
    request.payloads.push_back({64'd0, compare, operand, 16'd0, address});
    word = longint'(address >> 5);
    if (misaligned) begin
      request.expected_opcode = OP_ATOMIC_ERROR;
    end else if (read_poisoned(address) || write_poisoned(address)) begin
      request.expected_opcode = OP_ATOMIC_ERROR;
      request.holds_atomic = 1;
      if (read_poisoned(address)) local_unknown[word] = 1;
    end else begin
      request.expected_opcode = OP_ATOMIC_DATA;
      request.holds_atomic = 1;
      value = reference_word(word);
      old_value = value[64*int'(address[4:3]) +: 64];
      case (opcode)
        OP_FETCH_ADD: new_value = old_value + operand;
        OP_SWAP: new_value = operand;
        default: new_value = (old_value == compare) ? operand : old_value;
      endcase
      value[64*int'(address[4:3]) +: 64] = new_value;
      local_reference[word] = value;
      request.expected_data = {448'd0, old_value};
      request.check_data = word_known(word);
    end
    queue_target(request);
    return request;
  endfunction

  // packets that the target must drop, all aimed at the sentinel region
  typedef enum int {
    BODY_ALONE,
    STORE64_CUT,
    READ_TOO_LONG,
    STORE64_TOO_SHORT,
    NOT_A_REQUEST
  } malformed_e;

  function automatic target_request target_malformed(malformed_e shape);
    target_request request;
    logic [47:0] address;
    address = LOCAL_SENTINEL + {30'd0, 12'(random_below(4096)), 6'd0};
    request = new_target_request(OP_STORE64, address);
    request.answer_expected = 0;
    case (shape)
      BODY_ALONE: begin
        request.heads.push_back(target_head(request, OP_STORE64, 0, 1));
        request.payloads.push_back(random_256());
      end
      STORE64_CUT: begin
        request.heads.push_back(target_head(request, OP_STORE64, 1, 0));
        request.payloads.push_back({128'd0, 64'hFFFF_FFFF_FFFF_FFFF, 16'd0, address});
        request.heads.push_back(target_head(request, OP_STORE64, 0, 0));
        request.payloads.push_back(random_256());
      end
      READ_TOO_LONG: begin
        request.heads.push_back(target_head(request, OP_READ, 1, 0));
        request.payloads.push_back({208'd0, address});
        request.heads.push_back(target_head(request, OP_READ, 0, 1));
        request.payloads.push_back(random_256());
      end
      STORE64_TOO_SHORT: begin
        request.heads.push_back(target_head(request, OP_STORE64, 1, 0));
        request.payloads.push_back({128'd0, 64'hFFFF_FFFF_FFFF_FFFF, 16'd0, address});
        request.heads.push_back(target_head(request, OP_STORE64, 0, 1));
        request.payloads.push_back(random_256());
      end
      default: begin
        request.heads.push_back(target_head(request, OP_READ_DATA, 1, 1));
        request.heads[0].opcode = chance(50) ? 4'd7 : (chance(50) ? 4'd15 : OP_READ_DATA);
        request.payloads.push_back({208'd0, address});
      end
    endcase
    queue_target(request);
    return request;
  endfunction

  // the start of a STORE64 whose last flit never follows
  function automatic target_request target_store64_header(logic [47:0] address, int data_flits = 0);
    target_request request;
    address[5:0] = 6'd0;
    request = new_target_request(OP_STORE64, address);
    request.answer_expected = 0;
    request.keep_known = 1;
    request.heads.push_back(target_head(request, OP_STORE64, 1, 0));
    request.payloads.push_back({128'd0, 64'hFFFF_FFFF_FFFF_FFFF, 16'd0, address});
    for (int i = 0; i < data_flits; i++) begin
      request.heads.push_back(target_head(request, OP_STORE64, 0, 0));
      request.payloads.push_back(random_256());
    end
    queue_target(request);
    return request;
  endfunction

  function automatic int target_requests_waiting();
    int count;
    count = 0;
    foreach (target_waiting[key])
      if (target_waiting[key].answer_expected) count++;
    return count;
  endfunction

  function automatic void drop_silent_requests();
    int keys[$];
    foreach (target_waiting[key])
      if (!target_waiting[key].answer_expected && target_waiting[key].sent) keys.push_back(key);
    foreach (keys[i]) begin
      target_tag_busy[keys[i] / 256][keys[i] % 256] = 0;
      target_waiting.delete(keys[i]);
    end
  endfunction

  // random CPU traffic: reads and writes use separate blocks, and writes to one block share an ID
  function automatic void random_shape(output logic [5:0] start, output logic [7:0] len, output logic [2:0] size,
                                       output logic [1:0] burst);
    int aligned;
    int beats;
    if (chance(35)) begin
      size = 3'd4;
      start = 6'd0;
      len = 8'd3;
      burst = 2'd1;
      return;
    end
    size = 3'(random_below(5));
    aligned = int'(random_below(64)) & ~((1 << size) - 1);
    beats = (64 - aligned) >> size;
    if (beats > 16) beats = 16;
    len = 8'(random_below(beats));
    start = 6'(aligned + (chance(30) ? int'(random_below(1 << size)) : 0));
    burst = (len != 0) ? 2'd1 : 2'(random_below(chance(10) ? 4 : 3));
  endfunction

  function automatic logic [31:0] random_offset(logic [7:0] segment, bit write);
    if (segment == SEG_SHORT)
      return write ? 32'h0000_2000 + 32'(random_below(127)) * 64 : 32'(random_below(128)) * 64;
    if (segment == SEG_READ_ONLY || segment == SEG_WRITE_ONLY)
      return write ? 32'h0080_0000 + 32'(random_below(48)) * 32'h1000 : 32'(random_below(1 << 14)) * 64;
    if (write)
      return chance(5) ? 32'hFFFF_FFC0 : 32'h8000_0000 + 32'(random_below(48)) * 32'h1000;
    return chance(5) ? 32'hFFFF_FF80 - 32'(random_below(4)) * 64 : 32'(random_below(1 << 20)) * 64;
  endfunction

  function automatic logic [7:0] writer_id(logic [7:0] segment, logic [31:0] offset);
    return mix({24'd0, segment, offset[31:6], 6'd0}) & 8'hFF;
  endfunction

  function automatic void random_cpu_request(bit allow_errors, bit use_swap);
    logic [7:0] segment;
    logic [31:0] offset;
    logic [5:0] start;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [7:0] id;
    bit write;
    write = chance(45);
    case (random_below(use_swap ? 6 : 5))
      0: segment = SEG_A;
      1: segment = SEG_WRAP;
      2: segment = SEG_FAR;
      3: segment = SEG_SHORT;
      4: segment = write ? SEG_WRITE_ONLY : SEG_READ_ONLY;
      default: segment = SEG_SWAP;
    endcase
    offset = random_offset(segment, write);
    random_shape(start, len, size, burst);

    if (allow_errors && chance(25)) begin
      case (random_below(7))
        0: begin
          size = 3'd5 + 3'(random_below(3));
          len = 8'd0;
          start = 6'd0;
        end
        1: begin
          size = 3'd2;
          start = 6'd0;
          len = 8'd1 + 8'(random_below(3));
          burst = chance(50) ? 2'd0 : 2'd2;
        end
        2: begin
          size = 3'd4;
          start = 6'h30;
          len = 8'd1;
          burst = 2'd1;
        end
        3: segment = SEG_INVALID;
        4: segment = write ? SEG_READ_ONLY : SEG_WRITE_ONLY;
        5: begin
          segment = SEG_SHORT;
          offset = write ? 32'h0000_3FC0 : 32'h0000_3FC0;
          size = 3'd3;
          start = 6'h20;
          len = 8'd1;
          burst = 2'd1;
        end
        default: segment = SEG_ERROR;
      endcase
    end

    if (write) begin
      id = writer_id(segment, offset);
      cpu_write_queue.push_back(make_write(id, {segment, offset[31:6], start}, len, size, burst, chance(70)));
    end else begin
      id = chance(80) ? 8'(random_below(24)) : 8'($urandom);
      cpu_read_queue.push_back(make_read(id, {segment, offset[31:6], start}, len, size, burst));
    end
  endfunction

  // random requests of other nodes over a small set of blocks, so that they meet
  function automatic void random_target_request(bit allow_errors);
    logic [47:0] address;
    logic [47:0] region;
    logic [255:0] value;
    logic [63:0] compare;
    target_request request;
    region = LOCAL_PLAIN;
    if (allow_errors && chance(15)) region = chance(50) ? LOCAL_READ_POISON : LOCAL_WRITE_POISON;
    address = region + {36'd0, 6'(random_below(32)), 6'd0};
    case (random_below(10))
      0, 1, 2: request = target_read(address + 48'(random_below(64)));
      3, 4: request = target_store(address + {42'd0, 2'(random_below(4)), 4'd0}, 16'($urandom), random_128());
      5, 6: request = target_store64(address, {$urandom, $urandom}, {random_256(), random_256()});
      7: request = target_atomic(OP_FETCH_ADD, address + {42'd0, 3'(random_below(8)), 3'd0}, {$urandom, $urandom}, '0);
      8: request = target_atomic(OP_SWAP, address + {42'd0, 3'(random_below(8)), 3'd0}, {$urandom, $urandom}, '0);
      default: begin
        address = address + {42'd0, 3'(random_below(8)), 3'd0};
        value = reference_word(longint'(address >> 5));
        compare = chance(50) ? value[64*int'(address[4:3]) +: 64] : {$urandom, $urandom};
        request = target_atomic(OP_COMPARE_SWAP, address, {$urandom, $urandom}, compare);
      end
    endcase
  endfunction

endpackage
