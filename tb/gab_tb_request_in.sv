module gab_tb_request_in
  import gab_pkg::*;
  import gab_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  output logic rqi_valid,
  output logic [HEAD_W-1:0] rqi_head,
  output logic [FLIT_W-1:0] rqi_data,
  input  logic rqi_credit,

  input  logic rso_valid,
  input  logic [HEAD_W-1:0] rso_head,
  input  logic [FLIT_W-1:0] rso_data,
  output logic rso_credit
);

  target_request sending;
  target_request open_response;
  int credits;
  int initial_credits;
  longint last_initial;
  longint released_at;
  bit was_reset;

  // receiver of noc_rso
  int rso_held;
  int rso_in_flight;
  bit rso_extra_in_flight;
  int rso_owed;
  int rso_initial;
  int rso_buffered;
  int rso_withhold;

  initial begin
    rqi_valid = 0;
    rqi_head = '0;
    rqi_data = '0;
    rso_credit = 0;
    sending = null;
    open_response = null;
    credits = 0;
    initial_credits = 0;
    last_initial = -1;
    released_at = -1;
    was_reset = 1;
    rso_held = 0;
    rso_in_flight = 0;
    rso_extra_in_flight = 0;
    rso_owed = 0;
    rso_initial = 0;
    rso_buffered = 0;
    rso_withhold = 0;
  end

  // what was queued or in progress at a core reset may or may not have reached memory
  task automatic forget_all();
    target_request request;
    foreach (target_waiting[key]) begin
      request = target_waiting[key];
      if ((request.holds_store || request.holds_atomic) && !request.keep_known) begin
        local_unknown[longint'(request.address >> 5)] = 1;
        if (request.opcode == OP_STORE64) local_unknown[longint'(request.address >> 5) + 1] = 1;
      end
    end
    target_waiting.delete();
    target_queue.delete();
    block_reads.delete();
    block_stores.delete();
    block_atomics.delete();
    for (int s = 0; s < SOURCES; s++)
      for (int t = 0; t < 256; t++)
        target_tag_busy[s][t] = 0;
    sending = null;
    open_response = null;
  endtask

  task automatic complete(target_request request);
    request.done = 1;
    target_waiting.delete(target_key(request.source, request.tag));
    target_tag_busy[source_slot(request.source)][request.tag] = 0;
    hold_block(request, -1);
  endtask

  task automatic check_response(head_t head, logic [FLIT_W-1:0] payload);
    target_request request;
    int key;
    if (head.src != bridge_node)
      fail($sformatf("noc_rso flit with src %03h, node is %03h", head.src, bridge_node));
    if (source_slot(head.dest) < 0 || source_slot(head.dest) >= SOURCES)
      fail($sformatf("noc_rso flit to node %03h, which sent no request", head.dest));
    key = target_key(head.dest, head.tag);

    if (open_response != null) begin
      request = open_response;
      if (key != target_key(request.source, request.tag) || head.opcode != OP_READ_DATA || head.first || !head.last)
        fail("READ_DATA packet interrupted on noc_rso");
      if (head.epoch != request.epoch)
        fail("READ_DATA second flit with another epoch");
      if (request.check_data && payload != request.expected_data[511:256])
        fail($sformatf("READ_DATA bytes 32 to 63 of %012h differ from memory", request.address));
      open_response = null;
      complete(request);
      return;
    end

    if (!target_waiting.exists(key))
      fail($sformatf("noc_rso flit for node %03h tag %0d, which has no request in progress", head.dest, head.tag));
    request = target_waiting[key];
    if (!request.sent)
      fail("noc_rso response before its request was sent");
    if (!request.answer_expected)
      fail($sformatf("response %0d to a packet that the target must drop", head.opcode));
    if (head.epoch != request.epoch)
      fail($sformatf("response epoch %0d, request epoch %0d", head.epoch, request.epoch));
    if (head.opcode != request.expected_opcode)
      fail($sformatf("response opcode %0d to opcode %0d at %012h, expected %0d", head.opcode, request.opcode,
                     request.address, request.expected_opcode));

    if (head.opcode == OP_READ_DATA) begin
      if (!head.first || head.last)
        fail("READ_DATA first flit with wrong first and last bits");
      if (request.check_data && payload != request.expected_data[255:0])
        fail($sformatf("READ_DATA bytes 0 to 31 of %012h differ from memory", request.address));
      open_response = request;
      return;
    end
    if (!head.first || !head.last)
      fail("one-flit response without its first and last bits");
    if (head.opcode == OP_ATOMIC_DATA) begin
      if (request.check_data && payload[63:0] != request.expected_data[63:0])
        fail($sformatf("ATOMIC_DATA old value %016h at %012h, expected %016h", payload[63:0], request.address,
                       request.expected_data[63:0]));
    end else if (payload != '0) begin
      fail($sformatf("response opcode %0d with a nonzero payload", head.opcode));
    end
    complete(request);
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!was_reset) forget_all();
      was_reset = 1;
      credits = 0;
      initial_credits = 0;
      rso_held = 0;
      rso_in_flight = 0;
      rso_extra_in_flight = 0;
      rso_owed = 0;
      rso_initial = 0;
      rso_buffered = 0;
      rso_withhold = 0;
      target_open = 0;
      rqi_valid <= 0;
      rso_credit <= 0;
    end else begin
      if (was_reset) begin
        released_at = cycle;
        rso_owed = CHANNEL_CREDITS;
        rso_initial = CHANNEL_CREDITS;
      end
      was_reset = 0;

      // credits of noc_rqi
      if (rqi_credit) begin
        credits++;
        if (initial_credits < CHANNEL_CREDITS) begin
          if (initial_credits == 0 && cycle < bridge_released_at + CREDIT_DELAY)
            fail("noc_rqi credit before the bridge can be open");
          if (initial_credits > 0 && cycle != last_initial + 1)
            fail("initial noc_rqi credits not on consecutive cycles");
          initial_credits++;
          last_initial = cycle;
          if (initial_credits == CHANNEL_CREDITS) target_open = 1;
        end
        if (credits > CHANNEL_CREDITS)
          fail("bridge granted more than 8 noc_rqi credits");
      end

      // responses, against the credits that the bridge could have seen
      if (rso_valid) begin
        if (rso_held == 0)
          fail("noc_rso flit sent without a credit (Interface, Channels and credits)");
        rso_held--;
        rso_buffered++;
        check_response(head_t'(rso_head), rso_data);
      end
      rso_held += rso_in_flight;
      if (rso_extra_in_flight && rso_held > CHANNEL_CREDITS) rso_held = CHANNEL_CREDITS;
      rso_extra_in_flight = 0;

      if (rso_withhold > 0) begin
        rso_withhold--;
      end else if (rso_withhold_percent > 0 && chance(rso_withhold_percent)) begin
        rso_withhold = rso_withhold_min + int'(random_below(rso_withhold_max - rso_withhold_min + 1));
      end
      if (rso_buffered > 0 && rso_withhold == 0 && !rso_hold) begin
        rso_buffered--;
        rso_owed++;
      end
      rso_in_flight = 0;
      if (rso_owed > 0 && cycle >= released_at - 1 + router_grant_delay) begin
        if (cycle < released_at - 1 + ROUTER_CREDIT_DELAY)
          fail("router granted a noc_rso credit sooner than 20 cycles after its release (Interface, Integration rules)");
        if (rso_initial == CHANNEL_CREDITS) router_rso_grant_at = cycle - released_at + 1;
        rso_owed--;
        if (rso_initial > 0) rso_initial--;
        rso_in_flight = 1;
      end else if (extra_rso_credits > 0 && rso_initial == 0) begin
        extra_rso_credits--;
        rso_in_flight = 1;
        rso_extra_in_flight = 1;
      end
      rso_credit <= (rso_in_flight == 1);

      // request flits, whole packets in order
      rqi_valid <= 0;
      if (target_open && credits > 0 && !chance(target_gap_percent)) begin
        if (sending == null && target_queue.size() > 0) sending = target_queue.pop_front();
        if (sending != null) begin
          rqi_valid <= 1;
          rqi_head <= sending.heads[sending.flits_sent];
          rqi_data <= sending.payloads[sending.flits_sent];
          credits--;
          sending.flits_sent++;
          if (sending.flits_sent == sending.heads.size()) begin
            sending.sent = 1;
            sending = null;
          end
        end
      end
    end
    target_rqi_credits = credits;
    target_rso_credits = rso_held;
    target_rso_buffered = rso_buffered;
  end

endmodule
