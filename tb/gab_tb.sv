module gab_tb;
  import gab_pkg::*;
  import gab_tb_pkg::*;

  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;
  logic scan_en;
  logic scan_mode;
  logic [30:0] scan_in;
  logic [30:0] scan_out;

  logic cpu_awvalid;
  logic cpu_awready;
  logic [7:0] cpu_awid;
  logic [39:0] cpu_awaddr;
  logic [7:0] cpu_awlen;
  logic [2:0] cpu_awsize;
  logic [1:0] cpu_awburst;
  logic cpu_wvalid;
  logic cpu_wready;
  logic [127:0] cpu_wdata;
  logic [15:0] cpu_wstrb;
  logic cpu_wlast;
  logic cpu_bvalid;
  logic cpu_bready;
  logic [7:0] cpu_bid;
  logic [1:0] cpu_bresp;
  logic cpu_arvalid;
  logic cpu_arready;
  logic [7:0] cpu_arid;
  logic [39:0] cpu_araddr;
  logic [7:0] cpu_arlen;
  logic [2:0] cpu_arsize;
  logic [1:0] cpu_arburst;
  logic cpu_rvalid;
  logic cpu_rready;
  logic [7:0] cpu_rid;
  logic [127:0] cpu_rdata;
  logic [1:0] cpu_rresp;
  logic cpu_rlast;

  logic noc_rqo_valid;
  logic [255:0] noc_rqo_data;
  logic [40:0] noc_rqo_head;
  logic noc_rqo_credit;
  logic noc_rsi_valid;
  logic [255:0] noc_rsi_data;
  logic [40:0] noc_rsi_head;
  logic noc_rsi_credit;
  logic noc_rqi_valid;
  logic [255:0] noc_rqi_data;
  logic [40:0] noc_rqi_head;
  logic noc_rqi_credit;
  logic noc_rso_valid;
  logic [255:0] noc_rso_data;
  logic [40:0] noc_rso_head;
  logic noc_rso_credit;

  logic mem_awvalid;
  logic mem_awready;
  logic [5:0] mem_awid;
  logic [47:0] mem_awaddr;
  logic [7:0] mem_awlen;
  logic [2:0] mem_awsize;
  logic [1:0] mem_awburst;
  logic mem_wvalid;
  logic mem_wready;
  logic [255:0] mem_wdata;
  logic [31:0] mem_wstrb;
  logic mem_wlast;
  logic mem_bvalid;
  logic mem_bready;
  logic [5:0] mem_bid;
  logic [1:0] mem_bresp;
  logic mem_arvalid;
  logic mem_arready;
  logic [5:0] mem_arid;
  logic [47:0] mem_araddr;
  logic [7:0] mem_arlen;
  logic [2:0] mem_arsize;
  logic [1:0] mem_arburst;
  logic mem_rvalid;
  logic mem_rready;
  logic [5:0] mem_rid;
  logic [255:0] mem_rdata;
  logic [1:0] mem_rresp;
  logic mem_rlast;

  logic noc_rst_n;
  logic noc_staggered_n;
  bit channel_ends_apart;

  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;

  gab dut (.*);

  assign noc_rst_n = channel_ends_apart ? noc_staggered_n : rst_core_n;

  gab_tb_cpu cpu (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .awvalid(cpu_awvalid),
    .awready(cpu_awready),
    .awid(cpu_awid),
    .awaddr(cpu_awaddr),
    .awlen(cpu_awlen),
    .awsize(cpu_awsize),
    .awburst(cpu_awburst),
    .wvalid(cpu_wvalid),
    .wready(cpu_wready),
    .wdata(cpu_wdata),
    .wstrb(cpu_wstrb),
    .wlast(cpu_wlast),
    .bvalid(cpu_bvalid),
    .bready(cpu_bready),
    .bid(cpu_bid),
    .bresp(cpu_bresp),
    .arvalid(cpu_arvalid),
    .arready(cpu_arready),
    .arid(cpu_arid),
    .araddr(cpu_araddr),
    .arlen(cpu_arlen),
    .arsize(cpu_arsize),
    .arburst(cpu_arburst),
    .rvalid(cpu_rvalid),
    .rready(cpu_rready),
    .rid(cpu_rid),
    .rdata(cpu_rdata),
    .rresp(cpu_rresp),
    .rlast(cpu_rlast)
  );

  gab_tb_network network (
    .clk(clk_core),
    .rst_n(noc_rst_n),
    .rqo_valid(noc_rqo_valid),
    .rqo_head(noc_rqo_head),
    .rqo_data(noc_rqo_data),
    .rqo_credit(noc_rqo_credit),
    .rsi_valid(noc_rsi_valid),
    .rsi_head(noc_rsi_head),
    .rsi_data(noc_rsi_data),
    .rsi_credit(noc_rsi_credit)
  );

  gab_tb_request_in request_in (
    .clk(clk_core),
    .rst_n(noc_rst_n),
    .rqi_valid(noc_rqi_valid),
    .rqi_head(noc_rqi_head),
    .rqi_data(noc_rqi_data),
    .rqi_credit(noc_rqi_credit),
    .rso_valid(noc_rso_valid),
    .rso_head(noc_rso_head),
    .rso_data(noc_rso_data),
    .rso_credit(noc_rso_credit)
  );

  gab_tb_memory memory (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .awvalid(mem_awvalid),
    .awready(mem_awready),
    .awid(mem_awid),
    .awaddr(mem_awaddr),
    .awlen(mem_awlen),
    .awsize(mem_awsize),
    .awburst(mem_awburst),
    .wvalid(mem_wvalid),
    .wready(mem_wready),
    .wdata(mem_wdata),
    .wstrb(mem_wstrb),
    .wlast(mem_wlast),
    .bvalid(mem_bvalid),
    .bready(mem_bready),
    .bid(mem_bid),
    .bresp(mem_bresp),
    .arvalid(mem_arvalid),
    .arready(mem_arready),
    .arid(mem_arid),
    .araddr(mem_araddr),
    .arlen(mem_arlen),
    .arsize(mem_arsize),
    .arburst(mem_arburst),
    .rvalid(mem_rvalid),
    .rready(mem_rready),
    .rid(mem_rid),
    .rdata(mem_rdata),
    .rresp(mem_rresp),
    .rlast(mem_rlast)
  );

  gab_tb_ring ring (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data)
  );

  string test_name;
  string test_parts[$];
  int part;
  int unsigned seed;
  real core_period;
  longint watchdog_cycles;

  // clocks
  initial begin
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.111;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 0;
    #0.37;
    forever #2.0 clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  // functional mode, with scan inputs that must not matter
  initial begin
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    noc_staggered_n = 0;
    channel_ends_apart = 0;
  end

  always @(posedge clk_core) scan_in <= 31'($urandom);

  always @(posedge clk_core)
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: run %s did not finish in %0d cycles", test_name, watchdog_cycles));

  // what the ports show during and after a core reset
  // Edge 1 samples rst_core_n high. The readies and credits are sampled here one edge after the edge that drives
  // them, so the bridge may first drive them at edge 17, 16 cycles on, and behind the reset synchronizer at edge 19.
  localparam int OPEN_EDGE_FIRST = 1 + CREDIT_DELAY;
  localparam int OPEN_EDGE_SYNCHRONIZED = OPEN_EDGE_FIRST + 2;

  int core_reset_edges;
  longint core_released_edge;
  bit core_was_low;

  initial begin
    core_reset_edges = 0;
    core_released_edge = 0;
    core_was_low = 1;
  end

  function automatic bit any_ready();
    return cpu_awready || cpu_wready || cpu_arready || noc_rsi_credit || noc_rqi_credit || mem_bready || mem_rready;
  endfunction

  function automatic bit any_valid();
    return cpu_bvalid || cpu_rvalid || noc_rqo_valid || noc_rso_valid || mem_awvalid || mem_wvalid || mem_arvalid;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges++;
      core_was_low = 1;
      if (any_ready())
        fail("a ready or credit output is 1 during core reset (Interface, Reset and start-up)");
      if (core_reset_edges >= 3 && any_valid())
        fail("a valid output is 1 two edges into a core reset (Interface, Reset and start-up)");
    end else begin
      if (core_was_low) begin
        core_released_edge = cycle;
        bridge_released_at = cycle;
      end
      core_was_low = 0;
      core_reset_edges = 0;
      if (cycle - core_released_edge + 1 <= OPEN_EDGE_FIRST
          && (cpu_awready || cpu_wready || cpu_arready || noc_rsi_credit || noc_rqi_credit))
        fail($sformatf("a ready or credit output was driven to 1 at edge %0d after the core release, before 16 cycles had passed from edge 1 (Interface, Reset and start-up)",
                       cycle - core_released_edge));
      if (!scan_mode && cycle - core_released_edge + 1 <= OPEN_EDGE_SYNCHRONIZED
          && (cpu_awready || cpu_wready || cpu_arready || noc_rsi_credit || noc_rqi_credit))
        fail($sformatf("a ready or credit output was driven to 1 at edge %0d after the core release, before edge %0d (Interface, Reset and start-up)",
                       cycle - core_released_edge, OPEN_EDGE_SYNCHRONIZED));
    end
    if (scan_out != '0 && core_released_edge > 0 && !scan_mode)
      fail("scan_out is not 0 in functional mode");
    history_core_blocked[int'(cycle % HISTORY)] = !rst_core_n || transfer_pending
                                                  || cycle < core_released_edge + 64;
  end

  // while set, every AR offered must be taken until ar_take_count reads are outstanding
  bit ar_take_all;
  int ar_take_count;

  initial begin
    ar_take_all = 0;
    ar_take_count = 0;
  end

  always @(posedge clk_core)
    if (ar_take_all && rst_core_n && cpu_arvalid && !cpu_arready && cpu_reads_open < ar_take_count)
      fail($sformatf("cpu_arready is 0 with %0d reads outstanding and none answered (Interface, Reads)",
                     cpu_reads_open));

  // resets: asserted at a random point of a cycle, released just after an edge of their own clock
  // A release written at the edge itself would reach the design at that edge in Verilator, one edge
  // short of the minimum length, so it is driven 0.1 ns later.
  task automatic core_reset(int length);
    @(posedge clk_core);
    #(core_period * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    rst_core_n = 0;
    if (epoch_known) epoch_now = epoch_now + 3'd1;
    #0.01;
    if (any_ready())
      fail("a ready or credit output is 1 at the instant of a core reset (Interface, Reset and start-up)");
    repeat (length) @(posedge clk_core);
    #0.1;
    rst_core_n = 1;
  endtask

  task automatic assert_core_reset_now(int length);
    rst_core_n = 0;
    if (epoch_known) epoch_now = epoch_now + 3'd1;
    #0.01;
    if (any_ready())
      fail("a ready or credit output is 1 at the instant of a core reset (Interface, Reset and start-up)");
    repeat (length) @(posedge clk_core);
    #0.1;
    rst_core_n = 1;
  endtask

  // a core reset whose channel ends at the router leave reset offset cycles after the bridge, or before it
  task automatic staggered_core_reset(int length, int offset);
    @(posedge clk_core);
    #(core_period * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    noc_staggered_n = 0;
    channel_ends_apart = 1;
    rst_core_n = 0;
    if (epoch_known) epoch_now = epoch_now + 3'd1;
    #0.01;
    if (any_ready())
      fail("a ready or credit output is 1 at the instant of a core reset (Interface, Reset and start-up)");
    fork
      begin
        repeat (length) @(posedge clk_core);
        #0.1;
        rst_core_n = 1;
      end
      begin
        repeat (length + offset) @(posedge clk_core);
        #0.1;
        noc_staggered_n = 1;
      end
    join
    channel_ends_apart = 0;
  endtask

  task automatic ring_reset(int length);
    @(posedge clk_ring);
    #(4.0 * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    assert_ring_reset_now(length);
  endtask

  task automatic assert_ring_reset_now(int length);
    rst_ring_n = 0;
    reset_ring_model();
    repeat (length) @(posedge clk_ring);
    #0.1;
    rst_ring_n = 1;
  endtask

  // register ring, with the registers as the bench expects them
  logic [NODE_W-1:0] model_node;
  logic [15:0] model_timeout;
  logic [31:0] model_stage [4];
  bit model_overrun;

  function automatic void reset_ring_model();
    model_node = '0;
    model_timeout = TIMEOUT_RESET;
    for (int w = 0; w < 4; w++)
      model_stage[w] = '0;
    model_overrun = 0;
  endfunction

  function automatic logic [31:0] register_expected(logic [9:0] address, output logic [31:0] mask);
    mask = '1;
    case (address)
      REG_ID: return ID_VALUE;
      REG_NODE: begin
        mask = 32'h0000_0FFF;
        return {20'd0, model_node};
      end
      REG_TIMEOUT: begin
        mask = 32'h0000_FFFF;
        return {16'd0, model_timeout};
      end
      REG_STATUS: begin
        mask = 32'hFFFF_FFFC;
        return {29'd0, model_overrun, 2'b00};
      end
      10'h004, 10'h005, 10'h006, 10'h007: return model_stage[address - REG_SEGMENT_DATA0];
      REG_SEGMENT_INDEX: begin
        mask = '0;
        return '0;
      end
      default: return '0;
    endcase
  endfunction

  function automatic ring_request new_ring_request(logic [3:0] hop, logic [1:0] command, logic [9:0] address,
                                                  logic [31:0] data, logic [RING_W-1:0] expected,
                                                  logic [RING_W-1:0] mask);
    ring_request request;
    request = new();
    request.packet = {hop, command, address, data};
    request.expected = expected;
    request.mask = mask;
    request.due = -1;
    return request;
  endfunction

  function automatic ring_request ring_packet(logic [3:0] hop, logic [1:0] command, logic [9:0] address,
                                             logic [31:0] data, logic [RING_W-1:0] expected, logic [RING_W-1:0] mask);
    ring_request request;
    request = new_ring_request(hop, command, address, data, expected, mask);
    ring_queue.push_back(request);
    return request;
  endfunction

  task automatic ring_wait(ring_request request);
    int waited;
    waited = 0;
    while (!request.done) begin
      @(posedge clk_ring);
      waited++;
      if (waited > 400) fail($sformatf("ring request %012h never answered", request.packet));
    end
  endtask

  task automatic register_read(logic [9:0] address, output logic [31:0] value, output bit lost);
    ring_request request;
    logic [31:0] mask;
    logic [31:0] expected;
    expected = register_expected(address, mask);
    request = ring_packet(4'd0, RING_READ, address, 32'd0, {4'd0, RING_READ_DATA, address, expected}, {16'hFFFF, mask});
    ring_wait(request);
    lost = request.lost;
    value = request.seen[31:0];
  endtask

  task automatic read_register(logic [9:0] address, output logic [31:0] value);
    bit lost;
    register_read(address, value, lost);
    if (lost) fail($sformatf("ring read of %03h lost", address));
  endtask

  function automatic void note_register_write(logic [9:0] address, logic [31:0] data);
    case (address)
      REG_NODE: model_node = data[NODE_W-1:0];
      REG_TIMEOUT: model_timeout = data[15:0];
      REG_STATUS: if (data[2]) model_overrun = 0;
      10'h004, 10'h005, 10'h006, 10'h007: model_stage[address - REG_SEGMENT_DATA0] = data;
      default: ;
    endcase
  endfunction

  task automatic register_write(logic [9:0] address, logic [31:0] data, output bit lost);
    ring_request request;
    request = ring_packet(4'd0, RING_WRITE, address, data, {4'd0, RING_WRITE_ACK, address, data}, '1);
    ring_wait(request);
    lost = request.lost;
    if (!lost) note_register_write(address, data);
  endtask

  task automatic write_register(logic [9:0] address, logic [31:0] data);
    bit lost;
    register_write(address, data, lost);
    if (lost) fail($sformatf("ring write of %03h lost", address));
  endtask

  task automatic wait_transfer_done();
    logic [31:0] status;
    for (int tries = 0; tries < 200; tries++) begin
      read_register(REG_STATUS, status);
      if (!status[0]) return;
    end
    fail("STATUS[0] stays set: a transfer to the core never completes");
  endtask

  task automatic set_node(logic [NODE_W-1:0] node);
    wait_transfer_done();
    transfer_pending = 1;
    write_register(REG_NODE, {20'd0, node});
    wait_transfer_done();
    transfer_pending = 0;
    bridge_node = node;
  endtask

  // call only with no request waiting for the network
  task automatic set_timeout(logic [15:0] value);
    wait_transfer_done();
    transfer_pending = 1;
    write_register(REG_TIMEOUT, {16'd0, value});
    wait_transfer_done();
    transfer_pending = 0;
    timeout_floor = (value == 0) ? 64'd1 << 40 : 2 * 256 * longint'(value);
  endtask

  task automatic stage_segment(segment_t entry);
    for (int w = 0; w < 4; w++)
      if (model_stage[w] != entry[32*w +: 32])
        write_register(REG_SEGMENT_DATA0 + 10'(w), entry[32*w +: 32]);
  endtask

  task automatic write_segment(logic [7:0] index, segment_t entry);
    wait_transfer_done();
    stage_segment(entry);
    segment_previous[index] = segment_current[index];
    segment_current[index] = entry;
    segment_changing[index] = 1;
    transfer_pending = 1;

    // requests accepted just before the write may still be in the translate pipeline, so either entry is allowed
    wait_cycles(16);
    write_register(REG_SEGMENT_INDEX, {24'd0, index});
    wait_transfer_done();
    segment_changing[index] = 0;
    transfer_pending = 0;
  endtask

  task automatic configure();
    logic [7:0] segments[$];
    set_node(BRIDGE_NODE);
    set_timeout(TIMEOUT_RESET);
    segments = '{SEG_A, SEG_WRAP, SEG_READ_ONLY, SEG_WRITE_ONLY, SEG_INVALID, SEG_ERROR, SEG_SILENT, SEG_LATE,
                 SEG_SHORT, SEG_FLAKY, SEG_SWAP, SEG_FAR};
    foreach (segments[i])
      write_segment(segments[i], standard_segment(segments[i]));
  endtask

  task automatic wait_open(int limit);
    int waited;
    waited = 0;
    while (!(network_open && target_open)) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) fail("bridge did not open after the core reset");
    end
  endtask

  task automatic power_up();
    rst_core_n = 0;
    rst_ring_n = 0;
    if (epoch_known) epoch_now = epoch_now + 3'd1;
    reset_ring_model();
    repeat (3) @(posedge clk_core);
    fork
      begin
        repeat (6) @(posedge clk_ring);
        #0.1;
        rst_ring_n = 1;
      end
      begin
        repeat (24) @(posedge clk_core);
        #0.1;
        rst_core_n = 1;
      end
    join
    wait_open(600);
    configure();
  endtask

  // traffic
  bit cpu_traffic;
  int cpu_traffic_percent;
  bit cpu_traffic_errors;
  bit cpu_traffic_swap;
  bit target_traffic;
  int target_traffic_percent;
  bit target_traffic_errors;
  bit ring_traffic;
  bit stream_reads;
  int stream_count;
  read_record stream_log[$];
  bit stream_failing_reads;
  bit stream_single_writes;
  int single_count;

  function automatic void default_traffic();
    cpu_traffic = 0;
    cpu_traffic_percent = 50;
    cpu_traffic_errors = 0;
    cpu_traffic_swap = 0;
    target_traffic = 0;
    target_traffic_percent = 30;
    target_traffic_errors = 0;
    ring_traffic = 0;
    stream_reads = 0;
    stream_count = 0;
    stream_log.delete();
    stream_failing_reads = 0;
    stream_single_writes = 0;
    single_count = 0;
  endfunction

  initial default_traffic();

  always @(posedge clk_core) begin
    if (cpu_traffic && rst_core_n && cpu_read_queue.size() + cpu_write_queue.size() < 4 && chance(cpu_traffic_percent))
      random_cpu_request(cpu_traffic_errors, cpu_traffic_swap);
    if (target_traffic && rst_core_n && target_queue.size() < 4 && chance(target_traffic_percent))
      random_target_request(target_traffic_errors);
    if (stream_reads && cpu_read_queue.size() < 8) begin
      stream_log.push_back(make_read(8'(stream_count % 64), {SEG_A, 32'(stream_count) * 64}, 8'd3, 3'd4, 2'd1));
      cpu_read_queue.push_back(stream_log[$]);
      stream_count++;
    end

    // 16-byte requests to lane 0 of consecutive blocks, the reads to a segment that is not valid
    if (stream_failing_reads && cpu_read_queue.size() < 8) begin
      void'(cpu_read(8'(single_count % 32), {SEG_INVALID, 32'h0400_0000 + 32'(single_count) * 64}, 8'd0, 3'd4, 2'd1));
      single_count++;
    end
    if (stream_single_writes && cpu_write_queue.size() < 8) begin
      void'(cpu_write(8'(single_count % 64), {SEG_A, 32'h8400_0000 + 32'(single_count) * 64}, 8'd0, 3'd4, 2'd1));
      single_count++;
    end
  end

  always @(posedge clk_ring)
    if (ring_traffic && ring_queue.size() == 0 && chance(25))
      void'(ring_packet(4'd0, RING_READ, REG_ID, 32'd0, {4'd0, RING_READ_DATA, REG_ID, ID_VALUE}, '1));

  function automatic read_record cpu_read(logic [7:0] id, logic [39:0] address, logic [7:0] len, logic [2:0] size,
                                          logic [1:0] burst);
    read_record read;
    read = make_read(id, address, len, size, burst);
    cpu_read_queue.push_back(read);
    return read;
  endfunction

  function automatic write_record cpu_write(logic [7:0] id, logic [39:0] address, logic [7:0] len, logic [2:0] size,
                                            logic [1:0] burst);
    write_record write;
    write = make_write(id, address, len, size, burst, 1);
    cpu_write_queue.push_back(write);
    return write;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_cpu_idle(int limit);
    int waited;
    waited = 0;
    while (cpu_read_queue.size() > 0 || cpu_write_queue.size() > 0 || cpu_reads_open > 0 || cpu_writes_open > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        fail($sformatf("CPU requests did not complete: %0d reads and %0d writes open", cpu_reads_open, cpu_writes_open));
    end
  endtask

  task automatic wait_target_idle(int limit);
    int waited;
    waited = 0;
    while (target_queue.size() > 0 || target_requests_waiting() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        fail($sformatf("requests at the target did not complete: %0d waiting", target_requests_waiting()));
    end
  endtask

  task automatic wait_network_idle(int limit);
    int waited;
    waited = 0;
    while (network_responses_waiting > 0 || network_held_flits > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) fail("the network model still holds responses");
    end
  endtask

  task automatic wait_read(read_record read, int limit);
    int waited;
    waited = 0;
    while (!read.done) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) fail($sformatf("read ID %02h address %010h did not complete", read.id, read.address));
    end
  endtask

  // scripted reads, whose response flits the test sends
  function automatic read_record scripted_read(logic [7:0] id, logic [31:0] offset, logic [7:0] len);
    read_record read;
    read = cpu_read(id, {SEG_A, offset}, len, 3'd4, 2'd1);
    read.scripted = 1;
    return read;
  endfunction

  function automatic void script(read_record read, scripted_e kind, longint not_before = 0);
    scripted_flit flit;
    flit = new(read, kind, not_before);
    flit_script.push_back(flit);
  endfunction

  task automatic wait_served(read_record reads[$], int limit);
    int waited;
    int left;
    waited = 0;
    left = 1;
    while (left > 0) begin
      left = 0;
      foreach (reads[i])
        if (!reads[i].served) left++;
      if (left > 0) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit) fail($sformatf("bench: %0d scripted reads did not reach their node", left));
      end
    end
  endtask

  function automatic void script_both_halves(read_record read, bit high_first);
    script(read, high_first ? FLIT_HIGH : FLIT_LOW);
    script(read, high_first ? FLIT_LOW : FLIT_HIGH);
  endfunction

  // the data flits of reads from the given index on, in random order, either half first
  function automatic void script_shuffled(read_record reads[$], int from, output int order[$]);
    order.delete();
    for (int i = from; i < reads.size(); i++) begin
      order.push_back(2 * i);
      order.push_back(2 * i + 1);
    end
    order.shuffle();
  endfunction

  function automatic int beats_within(read_record reads[$], longint first, longint last);
    int count;
    count = 0;
    foreach (reads[i])
      foreach (reads[i].beat_at[k])
        if (reads[i].beat_at[k] >= first && reads[i].beat_at[k] <= last) count++;
    return count;
  endfunction

  function automatic void answer_window(read_record reads[$], output longint first, output longint last);
    first = -1;
    last = -1;
    foreach (reads[i]) begin
      if (reads[i].answer_started_at >= 0 && (first < 0 || reads[i].answer_started_at < first))
        first = reads[i].answer_started_at;
      if (reads[i].answered_at > last) last = reads[i].answered_at;
    end
  endfunction

  // isolated reads, where both latency bounds apply
  task automatic latency_probes(int count, int spacing = 80);
    int saved_rready;
    int saved_stall;
    int saved_gap;
    int saved_withhold;
    wait_cpu_idle(30000);
    saved_rready = cpu_rready_percent;
    saved_stall = cpu_stall_percent;
    saved_gap = cpu_gap_percent;
    saved_withhold = network_withhold_percent;
    cpu_rready_percent = 100;
    cpu_stall_percent = 0;
    cpu_gap_percent = 0;
    network_withhold_percent = 0;
    wait_cycles(80);
    for (int i = 0; i < count; i++) begin
      void'(cpu_read(8'hF0 + 8'(i % 16), {SEG_A, 32'h0100_0000 + 32'(i) * 64}, 8'd3, 3'd4, 2'd1));
      wait_cycles(spacing);
    end
    wait_cpu_idle(30000);
    cpu_rready_percent = saved_rready;
    cpu_stall_percent = saved_stall;
    cpu_gap_percent = saved_gap;
    network_withhold_percent = saved_withhold;
  endtask

  // With no read answered yet, the first 128 READ flits must each carry a different tag.
  task automatic check_tags_distinct(read_record reads[$]);
    bit seen [BRIDGE_TAGS];
    int sent;
    int distinct;
    int waited;
    waited = 0;
    sent = 0;
    while (sent < BRIDGE_TAGS) begin
      @(posedge clk_core);
      sent = 0;
      foreach (reads[i])
        if (reads[i].sent) sent++;
      waited++;
      if (waited > 400) fail($sformatf("only %0d of %0d READ flits sent with every tag free", sent, BRIDGE_TAGS));
    end
    distinct = 0;
    foreach (reads[i])
      if (reads[i].sent && !seen[reads[i].tag]) begin
        seen[reads[i].tag] = 1;
        distinct++;
      end
    if (distinct != BRIDGE_TAGS)
      fail($sformatf("%0d reads outstanding hold only %0d different tags", BRIDGE_TAGS, distinct));
  endtask

  task automatic wait_tags_in_use(int count);
    int in_use;
    int waited;
    in_use = 0;
    waited = 0;
    while (in_use < count) begin
      @(posedge clk_core);
      in_use = 0;
      for (int tag = 0; tag < BRIDGE_TAGS; tag++)
        if (tag_in_use(8'(tag))) in_use++;
      waited++;
      if (waited > 1000) fail($sformatf("bench: only %0d tags in use before the core reset", in_use));
    end
  endtask

  // Every tag is taken by reads that are not answered yet, two more wait in the skid register, and then all are
  // answered after delay_min or later. The tags of the first 128 must all differ.
  task automatic fill_every_tag(logic [31:0] base, int ids, int delay_min, int delay_max);
    read_record reads[$];
    int saved_min;
    int saved_max;
    int saved_gap;
    int waited;
    wait_cpu_idle(30000);
    saved_min = network_delay_min;
    saved_max = network_delay_max;
    saved_gap = cpu_gap_percent;
    network_delay_min = delay_min;
    network_delay_max = delay_max;
    cpu_gap_percent = 0;
    ar_take_count = BRIDGE_TAGS + SKID_ENTRIES;
    ar_take_all = 1;
    for (int i = 0; i < BRIDGE_TAGS + SKID_ENTRIES; i++)
      reads.push_back(cpu_read(8'(i % ids), {SEG_A, base + 32'(i) * 64}, 8'(random_below(4)), 3'd4, 2'd1));

    waited = 0;
    while (cpu_reads_open < BRIDGE_TAGS + SKID_ENTRIES) begin
      @(posedge clk_core);
      waited++;
      if (waited > 400)
        fail($sformatf("only %0d of %0d reads taken with every tag free", cpu_reads_open, BRIDGE_TAGS + SKID_ENTRIES));
    end
    ar_take_all = 0;
    foreach (reads[i])
      if (reads[i].answered) fail("bench: a read was answered before every tag was taken");

    check_tags_distinct(reads);
    wait_cpu_idle(30000);
    network_delay_min = saved_min;
    network_delay_max = saved_max;
    cpu_gap_percent = saved_gap;
  endtask

  // end of a run
  function automatic void check_local_memory();
    foreach (local_reference[word])
      if (word_known(word) && local_word(word) != local_reference[word])
        fail($sformatf("local memory at %012h holds %064h, expected %064h", word * 32, local_word(word),
                       local_reference[word]));
    foreach (local_memory[word])
      if (!local_reference.exists(word) && word_known(word) && local_memory[word] != local_default(word))
        fail($sformatf("local memory at %012h was written, and no request wrote it", word * 32));
  endfunction

  function automatic void check_nothing_unsent();
    foreach (unsent_reads[i])
      if (!unsent_reads[i].abandoned && !unsent_reads[i].error_seen)
        fail($sformatf("read ID %02h address %010h completed without its READ flit", unsent_reads[i].id,
                       unsent_reads[i].address));
    foreach (unsent_writes[i])
      if (!unsent_writes[i].abandoned && !unsent_writes[i].error_seen)
        fail($sformatf("write ID %02h address %010h completed without its store flits", unsent_writes[i].id,
                       unsent_writes[i].address));
  endfunction

  task automatic finish_run();
    cpu_traffic = 0;
    target_traffic = 0;
    ring_traffic = 0;
    stream_reads = 0;
    network_withhold_percent = 0;
    rso_withhold_percent = 0;
    network_hold = 0;
    wait_cpu_idle(60000);
    wait_target_idle(60000);
    wait_network_idle(6000);
    while (ring_queue.size() > 0) @(posedge clk_ring);
    wait_cycles(100);
    drop_silent_requests();
    if (network_rqo_credits != CHANNEL_CREDITS)
      fail($sformatf("bridge holds %0d noc_rqo credits at rest, expected 8", network_rqo_credits));
    if (network_rsi_credits != CHANNEL_CREDITS)
      fail($sformatf("%0d noc_rsi credits returned at rest, expected 8", network_rsi_credits));
    if (target_rqi_credits != CHANNEL_CREDITS)
      fail($sformatf("%0d noc_rqi credits returned at rest, expected 8", target_rqi_credits));
    if (target_rso_credits != CHANNEL_CREDITS)
      fail($sformatf("bridge holds %0d noc_rso credits at rest, expected 8", target_rso_credits));
    check_nothing_unsent();
    check_local_memory();
    if (request_checks == 0 || response_checks == 0)
      fail("no read met the conditions of the latency bounds");
    $display("latency: %0d request legs, worst %0d cycles; %0d response legs, worst %0d cycles",
             request_checks, worst_request, response_checks, worst_response);
    $display("cpu port: AR and AW accepted together in %0d cycles", cpu_paired_accepts);
    if (test_name == "workload") begin
      $display("FIGURE read_request_cycles %0d", worst_request);
      $display("FIGURE read_response_cycles %0d", worst_response);
    end
    @(negedge clk_core);
    if (part + 1 < test_parts.size()) begin
      $display("%s: passed", test_parts[part]);
      return;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // The load figure is taken between the last beats of two stream reads ten tag loops apart, so that the
  // bursts of a loop do not quantize it. Each tag's loop is split at the READ flit, the last response flit,
  // the first and the last R beat, and the READ flit of the next read that takes the tag.
  localparam int LOAD_LOOPS = 10;

  task automatic measure_load_loop(output longint bytes_per_kcycle);
    int first;
    int last;
    int waited;
    int loops;
    longint window;
    longint round_trip;
    longint network;
    longint response;
    longint beats;
    longint reuse;
    read_record read;
    read_record next;
    first = stream_log.size();
    last = first + LOAD_LOOPS * BRIDGE_TAGS;
    waited = 0;
    while (stream_log.size() <= last + BRIDGE_TAGS) begin
      @(posedge clk_core);
      waited++;
      if (waited > (LOAD_LOOPS + 3) * 1100) fail("bench: the stream reads stalled");
    end
    wait_read(stream_log[last], 5000);
    window = stream_log[last].done_at - stream_log[first].done_at;
    bytes_per_kcycle = longint'(LOAD_LOOPS * BRIDGE_TAGS) * 64 * 1000 / window;

    loops = 0;
    round_trip = 0;
    network = 0;
    response = 0;
    beats = 0;
    reuse = 0;
    for (int i = first; i < last; i++) begin
      read = stream_log[i];
      next = null;
      for (int j = i + 1; j < stream_log.size() && next == null; j++)
        if (stream_log[j].sent && stream_log[j].tag == read.tag) next = stream_log[j];
      if (next == null) continue;
      if (next.sent_at < read.done_at) fail($sformatf("tag %0d reused before its last R beat", read.tag));
      loops++;
      round_trip += read.answer_started_at - read.sent_at;
      network += read.answered_at - read.sent_at;
      response += read.beat_at[0] - read.answered_at;
      beats += read.done_at - read.beat_at[0];
      reuse += next.sent_at - read.done_at;
    end
    $display("load: %0d reads in %0d cycles", LOAD_LOOPS * BRIDGE_TAGS, window);
    $display("load: tag loop %0.2f cycles, from the READ flit to the first response flit %0.2f, to the last %0.2f, to the first R beat %0.2f, to the last %0.2f, to the next READ flit on the tag %0.2f",
             real'(network + response + beats + reuse) / loops, real'(round_trip) / loops, real'(network) / loops,
             real'(network + response) / loops, real'(network + response + beats) / loops,
             real'(network + response + beats + reuse) / loops);
  endtask

  // A burst of single-beat requests of one kind, offered in every cycle, and the cycles from its first acceptance to
  // its last. Writes offer their data early only where cpu_early_data is set.
  task automatic single_beat_burst(bit write, int count, logic [31:0] base, bit random_lanes, output longint cycles);
    logic [31:0] offset;
    cpu_first_accept = -1;
    cpu_accepts = 0;
    for (int i = 0; i < count; i++) begin
      offset = base + 32'(i) * 64 + (random_lanes ? 32'(random_below(4)) * 16 : 32'd0);
      if (write)
        void'(cpu_write(writer_id(SEG_A, offset), {SEG_A, offset}, 8'd0, 3'd4, 2'd1));
      else
        void'(cpu_read(8'(i % 32), {SEG_A, offset}, 8'd0, 3'd4, 2'd1));
    end
    while (cpu_accepts < count) begin
      @(posedge clk_core);
      if (cpu_first_accept >= 0 && cycle - cpu_first_accept > 5000)
        fail($sformatf("only %0d of a burst of %0d single-beat %s taken", cpu_accepts, count,
                       write ? string'("writes") : string'("reads")));
    end
    cycles = cpu_last_accept - cpu_first_accept + 1;
    wait_cpu_idle(20000);
  endtask

  // runs
  task automatic run_workload();
    longint bytes_per_kcycle;
    longint requests_per_kcycle;
    longint write_cycles;
    longint read_cycles;
    logic [31:0] offset;
    power_up();
    network_round_trip_fixed = 1;
    memory_ready_percent = 90;
    target_traffic = 1;
    target_traffic_percent = 15;
    latency_probes(16, 40);

    // 192 requests offered back to back
    cpu_early_data = 1;
    cpu_first_accept = -1;
    cpu_accepts = 0;
    for (int i = 0; i < 64; i++) begin
      void'(cpu_read(8'(i % 32), {SEG_A, 32'h0200_0000 + 32'(2 * i) * 64}, 8'd3, 3'd4, 2'd1));
      void'(cpu_read(8'(i % 32 + 32), {SEG_A, 32'h0200_0000 + 32'(2 * i + 1) * 64}, 8'd3, 3'd4, 2'd1));
      offset = 32'h8000_0000 + 32'(i) * 32'h40;
      void'(cpu_write(writer_id(SEG_A, offset), {SEG_A, offset}, 8'd0, 3'd4, 2'd1));
    end
    while (cpu_accepts < 192) begin
      @(posedge clk_core);
      if (cycle - cpu_first_accept > 5000 && cpu_first_accept >= 0) fail("the 192-request burst was not accepted");
    end
    requests_per_kcycle = 1000 * 192 / (cpu_last_accept - cpu_first_accept + 1);
    wait_cpu_idle(20000);
    cpu_early_data = 0;

    // sustained 64-byte reads over many IDs
    stream_reads = 1;
    wait_cycles(2500);
    measure_load_loop(bytes_per_kcycle);
    stream_reads = 0;
    wait_cpu_idle(20000);

    // single-beat writes alone, then single-beat reads alone, each burst within the store entries or the tags
    cpu_early_data = 1;
    single_beat_burst(1, STORE_ENTRIES, 32'h8200_0000, 0, write_cycles);
    cpu_early_data = 0;
    single_beat_burst(0, BRIDGE_TAGS, 32'h0210_0000, 0, read_cycles);

    $display("FIGURE load_bytes_per_kcycle %0d", bytes_per_kcycle);
    $display("FIGURE requests_per_kcycle %0d", requests_per_kcycle);
    $display("FIGURE write_requests_per_kcycle %0d", 1000 * STORE_ENTRIES / write_cycles);
    $display("FIGURE read_requests_per_kcycle %0d", 1000 * BRIDGE_TAGS / read_cycles);
    finish_run();
  endtask

  task automatic same_id_stores();
    logic [39:0] block_address;
    route_t route;
    logic [511:0] expected;
    logic [511:0] data;
    logic [63:0] strobes;
    write_record write;
    write_record writes[$];
    block_address = {SEG_WRAP, 32'h9000_0040};
    route = route_through(segment_current[SEG_WRAP], block_address, 8'd3, 3'd4, 2'd1, 1);
    expected = remote_block(route.dest, route.remote);
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 2)
        write = cpu_write(8'h77, block_address, 8'd3, 3'd4, 2'd1);
      else
        write = cpu_write(8'h77, block_address + 40'h10, 8'd0, 3'd4, 2'd1);
      writes.push_back(write);
      merged_block(write, data, strobes);
      for (int b = 0; b < 64; b++)
        if (strobes[b]) expected[8*b +: 8] = data[8*b +: 8];
      random_cpu_request(0, 0);
    end
    foreach (writes[i])
      while (!writes[i].done) @(posedge clk_core);
    if (remote_block(route.dest, route.remote) != expected)
      fail("same-ID stores to one address left the wrong final value at the remote node");
    void'(cpu_read(8'h77, block_address, 8'd3, 3'd4, 2'd1));
  endtask

  task automatic run_ordering();
    logic [5:0] start;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [7:0] segment;
    power_up();
    latency_probes(4);
    network_delay_min = 5;
    network_delay_max = 300;
    network_interleave_percent = 70;
    cpu_rready_percent = 70;
    cpu_bready_percent = 70;
    cpu_gap_percent = 20;
    cpu_early_data = 1;
    memory_ready_percent = 60;
    memory_read_delay_max = 30;
    memory_write_delay_max = 30;
    target_traffic = 1;
    target_traffic_percent = 20;
    cpu_traffic = 1;
    cpu_traffic_percent = 60;
    wait_cycles(3000);
    cpu_traffic = 0;

    // same-ID reads over three nodes
    for (int i = 0; i < 40; i++) begin
      random_shape(start, len, size, burst);
      segment = (i % 3 == 0) ? SEG_A : ((i % 3 == 1) ? SEG_WRAP : SEG_FAR);
      void'(cpu_read(8'h42, {segment, random_offset(segment, 0)} | 40'(start), len, size, burst));
    end

    // every tag in use on few IDs, answered out of order
    fill_every_tag(32'h0900_0000, 4, 300, 900);
    fill_every_tag(32'h0920_0000, 1, 200, 700);

    same_id_stores();
    wait_cpu_idle(30000);
    finish_run();
  endtask

  function automatic logic [OPCODE_W-1:0] atomic_kind(int which);
    return (which % 3 == 0) ? OP_FETCH_ADD : ((which % 3 == 1) ? OP_SWAP : OP_COMPARE_SWAP);
  endfunction

  task automatic run_atomics();
    logic [47:0] address;
    logic [63:0] stored;
    logic [127:0] data;
    int behind;
    int seventeenth;
    int order [16];
    int pick;
    int swap;
    logic [47:0] base;
    target_request request;
    power_up();
    latency_probes(2);
    memory_ready_percent = 70;
    memory_read_delay_max = 10;
    memory_write_delay_max = 40;

    // a store then an atomic to one word, back to back
    for (int round = 0; round < 18; round++) begin
      address = LOCAL_PLAIN + 48'h1_0000 + 48'(round) * 64 + 48'(round % 4) * 8;
      stored = {$urandom, $urandom};
      data = {stored, stored};
      request = target_store(address, address[3] ? 16'hFF00 : 16'h00FF, data);
      if (request == null) fail("bench: store refused");
      request = target_atomic(atomic_kind(round), address, {$urandom, $urandom}, (round % 2 == 0) ? stored : ~stored);
      if (request == null) fail("bench: atomic refused");
      wait_cycles(int'(random_below(30)));
    end
    wait_target_idle(20000);

    // atomics, a read and a store meeting on one line
    for (int round = 0; round < 6; round++) begin
      address = LOCAL_PLAIN + 48'h1_8000 + 48'(round % 2) * 64;
      for (int i = 0; i < 6; i++)
        void'(target_atomic(atomic_kind(i + round), address + 48'(i % 8) * 8, {$urandom, $urandom}, '0));
      void'(target_read(address));
      void'(target_store(address + 48'h20, 16'hFFFF, random_128()));
      void'(target_atomic(OP_FETCH_ADD, address + 48'h20, 64'd1, '0));
      void'(target_atomic(OP_SWAP, address + 48'h28, 64'd2, '0));
      wait_cycles(int'(random_below(40)));
    end
    wait_target_idle(20000);

    // sixteen atomics in flight, a seventeenth, and a read behind it
    memory_read_delay_min = 120;
    memory_read_delay_max = 160;
    memory_log_reads = 1;
    memory_read_log.delete();
    for (int i = 0; i < 17; i++)
      void'(target_atomic(atomic_kind(i), LOCAL_PLAIN + 48'h2_0000 + 48'(i) * 64, {$urandom, $urandom}, '0));
    void'(target_read(LOCAL_PLAIN + 48'h3_0000));
    wait_target_idle(20000);
    behind = -1;
    seventeenth = -1;
    foreach (memory_read_log[i]) begin
      if (memory_read_log[i] == LOCAL_PLAIN + 48'h3_0000) behind = i;
      if (memory_read_log[i][47:6] == (LOCAL_PLAIN[47:6] + 42'h800 + 42'd16)) seventeenth = i;
    end
    if (behind < 0 || seventeenth < 0) fail("bench: the reads of the seventeen-atomic case are missing at memory");
    if (behind < seventeenth)
      fail("a read overtook the seventeenth atomic waiting at the head of the request order");
    memory_log_reads = 0;
    memory_read_delay_min = 0;
    memory_read_delay_max = 10;

    // a full table retired in a random order, and requests that meet the atomics still in flight
    memory_read_delay_min = 30;
    memory_read_delay_max = 300;
    memory_write_delay_max = 60;
    for (int round = 0; round < 5; round++) begin
      base = LOCAL_PLAIN + 48'h4_0000 + 48'(round) * 48'h1000;
      for (int i = 0; i < 16; i++)
        void'(target_atomic(atomic_kind(i + round), base + 48'(i) * 64 + 48'(i % 8) * 8, {$urandom, $urandom}, '0));
      void'(target_atomic(OP_FETCH_ADD, base + 48'h800, 64'd1, '0));
      for (int i = 0; i < 16; i++)
        order[i] = i;
      for (int i = 15; i > 0; i--) begin
        pick = int'(random_below(i + 1));
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end

      // Slots that fill in order put the sixteenth atomic in the last slot, so its line is met first on even rounds.
      if (round % 2 == 0)
        foreach (order[i])
          if (order[i] == 15) begin
            order[i] = order[0];
            order[0] = 15;
          end
      foreach (order[i]) begin
        address = base + 48'(order[i]) * 64;
        case (random_below(3))
          0: void'(target_read(address));
          1: void'(target_atomic(atomic_kind(i), address + 48'(random_below(8)) * 8, {$urandom, $urandom}, '0));
          default: void'(target_store(address + 48'(random_below(4)) * 16, 16'($urandom), random_128()));
        endcase
      end
      wait_target_idle(30000);
    end

    // Two atomics on neighbouring entries, a few requests apart, and a read or store behind them on the line of
    // either. Whichever atomic finishes first, the other's line must stay closed until its own write response.
    for (int trial = 0; trial < 40; trial++) begin
      base = LOCAL_PLAIN + 48'h6_0000 + 48'(trial) * 48'h100;
      for (int i = int'(random_below(2)); i > 0; i--)
        void'(target_read(LOCAL_PLAIN + 48'h7_0000 + 48'(trial) * 64));
      void'(target_atomic(atomic_kind(trial), base, {$urandom, $urandom}, '0));
      for (int i = int'(random_below(3)); i > 0; i--)
        void'(target_read(LOCAL_PLAIN + 48'h7_8000 + 48'(trial * 4 + i) * 64));
      void'(target_atomic(atomic_kind(trial + 1), base + 48'h40, {$urandom, $urandom}, '0));
      address = base + (chance(50) ? 48'h40 : 48'h0);
      if (chance(60))
        void'(target_read(address));
      else
        void'(target_store(address + 48'h10, 16'hFFFF, random_128()));
      wait_target_idle(5000);
    end
    memory_read_delay_min = 0;
    memory_read_delay_max = 10;
    memory_write_delay_max = 40;

    // misaligned atomics touch no memory
    for (int i = 0; i < 6; i++)
      void'(target_atomic(atomic_kind(i), LOCAL_SENTINEL + 48'h40 + 48'(i + 1), {$urandom, $urandom}, '0));
    wait_target_idle(5000);

    // An atomic leaves the table at its own write response and at no other. In round k, k atomics to other lines
    // fill the table's first slots, so the atomic under test takes slot k, and a plain read ahead of them in odd
    // rounds keeps its entry even. Stores to other lines behind it, taken into the next entries, have their writes
    // answered while its read is still out, and a read of its line behind them must wait for its write. Then an
    // atomic alone, with no other write to free its line.
    memory_read_delay_min = 150;
    memory_read_delay_max = 200;
    memory_write_delay_max = 4;
    for (int round = 0; round < 16; round++) begin
      wait_target_idle(5000);
      base = LOCAL_PLAIN + 48'h9_0000 + 48'(round) * 48'h1000;
      if (round % 2 == 1)
        void'(target_read(base + 48'hC00));
      for (int i = 0; i < round; i++)
        void'(target_atomic(atomic_kind(i), base + 48'h800 + 48'(i) * 64, {$urandom, $urandom}, '0));
      void'(target_atomic(atomic_kind(round), base + 48'(round % 8) * 8, {$urandom, $urandom}, '0));
      for (int i = 0; i < 3; i++)
        void'(target_store(base + 48'h100 + 48'(i) * 64, 16'hFFFF, random_128()));
      void'(target_read(base));
    end
    wait_target_idle(5000);
    void'(target_atomic(OP_FETCH_ADD, LOCAL_PLAIN + 48'h9_0018, {$urandom, $urandom}, '0));
    wait_target_idle(5000);
    void'(target_read(LOCAL_PLAIN + 48'h9_0000));
    wait_target_idle(5000);
    memory_read_delay_min = 0;
    memory_read_delay_max = 10;
    memory_write_delay_max = 40;

    // Each of sixteen atomics in flight finishes first in turn, and a new atomic takes its place while the other
    // fifteen still wait for their reads. Reads of their lines, the youngest first, must each wait for the write of
    // its own atomic.
    memory_ready_percent = 100;
    memory_write_delay_max = 4;
    for (int round = 0; round < 16; round++) begin
      base = LOCAL_PLAIN + 48'hA_0000 + 48'(round) * 48'h1000;
      for (int i = 0; i < 16; i++)
        memory_block_delay[longint'((base + 48'(i) * 64) >> 6)] = (i == round) ? 120 : 360;
      for (int i = 0; i < 16; i++)
        void'(target_atomic(atomic_kind(i + round), base + 48'(i) * 64 + 48'(i % 4) * 8, {$urandom, $urandom}, '0));
      void'(target_atomic(OP_SWAP, base + 48'h800, {$urandom, $urandom}, '0));
      for (int i = 15; i >= 0; i--)
        if (i != round)
          void'(target_read(base + 48'(i) * 64));
      void'(target_read(base + 48'h800));
      wait_target_idle(5000);
      memory_block_delay.delete();
    end
    memory_ready_percent = 70;
    memory_write_delay_max = 40;

    target_traffic = 1;
    target_traffic_percent = 50;
    cpu_traffic = 1;
    cpu_traffic_percent = 20;
    wait_cycles(3000);
    finish_run();
  endtask

  task automatic boundary_requests();
    logic [7:0] id;
    id = 8'h5A;
    void'(cpu_read(id, {SEG_SHORT, 32'h0000_3FE0}, 8'd0, 3'd3, 2'd1));
    void'(cpu_read(id, {SEG_SHORT, 32'h0000_3FE1}, 8'd0, 3'd3, 2'd1));
    void'(cpu_read(id, {SEG_SHORT, 32'h0000_3FE7}, 8'd0, 3'd0, 2'd1));
    void'(cpu_read(id, {SEG_SHORT, 32'h0000_3FE8}, 8'd0, 3'd0, 2'd1));
    void'(cpu_read(id, {SEG_SHORT, 32'h0000_3FC0}, 8'd1, 3'd4, 2'd1));
    void'(cpu_read(id, {SEG_SHORT, 32'h0000_3FC0}, 8'd2, 3'd4, 2'd1));
    void'(cpu_read(id, {SEG_A, 32'h0000_013F}, 8'd0, 3'd1, 2'd1));
    void'(cpu_read(id, {SEG_A, 32'h0000_013E}, 8'd1, 3'd1, 2'd1));
    void'(cpu_read(id, {SEG_A, 32'h0000_0140}, 8'd0, 3'd5, 2'd1));
    void'(cpu_read(id, {SEG_A, 32'h0000_0180}, 8'd0, 3'd7, 2'd1));
    void'(cpu_read(id, {SEG_A, 32'h0000_01C0}, 8'd0, 3'd4, 2'd0));
    void'(cpu_read(id, {SEG_A, 32'h0000_0200}, 8'd0, 3'd4, 2'd2));
    void'(cpu_read(id, {SEG_A, 32'h0000_0240}, 8'd0, 3'd4, 2'd3));
    void'(cpu_read(id, {SEG_A, 32'h0000_0280}, 8'd1, 3'd2, 2'd0));
    void'(cpu_read(id, {SEG_A, 32'h0000_02C0}, 8'd3, 3'd2, 2'd2));
    void'(cpu_read(id, {SEG_INVALID, 32'h0000_0300}, 8'd0, 3'd4, 2'd1));
    void'(cpu_read(id, {SEG_WRITE_ONLY, 32'h0000_0340}, 8'd0, 3'd4, 2'd1));
    void'(cpu_read(id, {SEG_READ_ONLY, 32'h0000_0380}, 8'd3, 3'd4, 2'd1));
    void'(cpu_read(id, {SEG_ERROR, 32'h0000_03C0}, 8'd3, 3'd4, 2'd1));
    void'(cpu_read(id, {SEG_A, 32'h0000_0400}, 8'd15, 3'd2, 2'd1));
    void'(cpu_read(id, {SEG_A, 32'h0000_0441}, 8'd62, 3'd0, 2'd1));
    void'(cpu_read(id, {SEG_A, 32'h0000_0481}, 8'd63, 3'd0, 2'd1));

    void'(cpu_write(8'h21, {SEG_SHORT, 32'h0000_3FE0}, 8'd0, 3'd3, 2'd1));
    void'(cpu_write(8'h22, {SEG_SHORT, 32'h0000_3FE8}, 8'd0, 3'd0, 2'd1));
    void'(cpu_write(8'h23, {SEG_A, 32'h8100_0030}, 8'd1, 3'd4, 2'd1));
    void'(cpu_write(8'h24, {SEG_A, 32'h8100_0080}, 8'd0, 3'd6, 2'd1));
    void'(cpu_write(8'h25, {SEG_A, 32'h8100_00C0}, 8'd1, 3'd3, 2'd2));
    void'(cpu_write(8'h26, {SEG_A, 32'h8100_0100}, 8'd0, 3'd4, 2'd3));
    void'(cpu_write(8'h27, {SEG_INVALID, 32'h8100_0140}, 8'd0, 3'd4, 2'd1));
    void'(cpu_write(8'h28, {SEG_READ_ONLY, 32'h0080_0000}, 8'd0, 3'd4, 2'd1));
    void'(cpu_write(8'h29, {SEG_WRITE_ONLY, 32'h0080_0040}, 8'd3, 3'd4, 2'd1));
    void'(cpu_write(8'h2A, {SEG_ERROR, 32'h8100_0180}, 8'd3, 3'd4, 2'd1));
    void'(cpu_write(8'h2B, {SEG_A, 32'h8100_0203}, 8'd4, 3'd0, 2'd1));
    void'(cpu_write(8'h2C, {SEG_WRAP, 32'hFFFF_FFC0}, 8'd3, 3'd4, 2'd1));
  endtask

  task automatic bad_responses();
    logic [OPCODE_W-1:0] not_responses[6];
    head_t head;
    read_record read;
    read_record twin;
    read_record repeated;
    write_record write;
    not_responses = '{OP_READ, OP_STORE, OP_FETCH_ADD, 4'd7, 4'd14, 4'd15};
    wait_cpu_idle(30000);
    wait_network_idle(3000);

    // flits for a free tag and a free store entry
    for (int tag = 16; tag < 20; tag++) begin
      if (tag_in_use(8'(tag))) continue;
      head = '{dest: bridge_node, src: NODE_A, opcode: OP_READ_DATA, tag: 8'(tag), first: 1'b1, last: 1'b0,
               epoch: epoch_now};
      injected_heads.push_back(head);
      injected_payloads.push_back(random_256());
      head.first = 0;
      head.last = 1;
      injected_heads.push_back(head);
      injected_payloads.push_back(random_256());
    end
    for (int entry = 5; entry < 7; entry++) begin
      head = '{dest: bridge_node, src: NODE_A, opcode: OP_STORE_ACK, tag: 8'(entry), first: 1'b1, last: 1'b1,
               epoch: epoch_now};
      injected_heads.push_back(head);
      injected_payloads.push_back('0);
    end
    wait_cycles(60);

    // a stale copy ahead of the real response, and a repeated first half
    twin = cpu_read(8'h61, {SEG_A, 32'h0200_0000}, 8'd3, 3'd4, 2'd1);
    twin.stale_twin = 1;
    write = cpu_write(8'h62, {SEG_A, 32'h8100_0400}, 8'd0, 3'd4, 2'd1);
    write.stale_twin = 1;
    repeated = cpu_read(8'h63, {SEG_A, 32'h0200_0040}, 8'd3, 3'd4, 2'd1);
    repeated.duplicate_half = 1;

    // opcodes that are no response, with the tag of a read in flight
    read = cpu_read(8'h64, {SEG_LATE, 32'h0000_1000}, 8'd3, 3'd4, 2'd1);
    while (!read.sent) @(posedge clk_core);
    foreach (not_responses[i]) begin
      head = '{dest: bridge_node, src: NODE_LATE, opcode: not_responses[i], tag: read.tag, first: 1'b1, last: 1'b1,
               epoch: epoch_now};
      injected_heads.push_back(head);
      injected_payloads.push_back(random_256());
    end
    wait_cpu_idle(5000);
  endtask

  task automatic malformed_packets(int count);
    for (int i = 0; i < count; i++) begin
      case (i % 5)
        0: void'(target_malformed(BODY_ALONE));
        1: begin
          void'(target_malformed(STORE64_CUT));
          void'(target_read(LOCAL_PLAIN + 48'h7_0000 + 48'(i) * 64));
        end
        2: void'(target_malformed(READ_TOO_LONG));
        3: void'(target_malformed(STORE64_TOO_SHORT));
        default: void'(target_malformed(NOT_A_REQUEST));
      endcase
      wait_cycles(20 + int'(random_below(40)));
    end
  endtask

  // Failed reads whose table write lands while R beats of other IDs stream back to back. Each failed read is
  // offered at a set phase of a streaming burst once the one before it has completed, so its table write, at the
  // third edge after its AR, meets a streaming beat whatever the seed.
  task automatic error_reads_among_returns();
    read_record streaming[$];
    read_record failed[$];
    read_record read;
    logic [7:0] segments[3];
    longint started;
    longint burst_start;
    longint deadline;
    int met;
    segments = '{SEG_INVALID, SEG_WRITE_ONLY, SEG_SHORT};
    wait_cpu_idle(30000);
    wait_network_idle(3000);
    network_delay_min = 120;
    network_delay_max = 120;
    network_interleave_percent = 0;
    for (int i = 0; i < 64; i++)
      streaming.push_back(cpu_read(8'hA0 + 8'(i % 16), {SEG_A, 32'h0700_0000 + 32'(i) * 64}, 8'd3, 3'd4, 2'd1));
    started = cpu_r_beats;
    while (cpu_r_beats < started + 4) @(posedge clk_core);
    deadline = cycle + 2000;

    for (int i = 0; i < 12; i++) begin
      // the first beat of a streaming burst at edge burst_start
      burst_start = -1;
      while (burst_start < 0) begin
        @(negedge clk_core);
        foreach (streaming[j])
          if (streaming[j].beat_at.size() > 0 && streaming[j].beat_at[0] == cycle - 1) burst_start = cycle - 1;
        if (cycle > deadline) fail("bench: the streaming reads ran out before the failed reads");
      end

      // queued at a falling edge, an AR is accepted at the second rising edge after it
      repeat (i % 4) @(negedge clk_core);
      case (i % 3)
        0: read = cpu_read(8'hC0 + 8'(i), {segments[0], 32'h0000_0040 * 32'(i)}, 8'(i % 4), 3'd4, 2'd1);
        1: read = cpu_read(8'hC0 + 8'(i), {segments[1], 32'h0000_0040 * 32'(i)}, 8'(i % 3), 3'd3, 2'd1);
        default: read = cpu_read(8'hC0 + 8'(i), {segments[2], 32'h0000_3FC0}, 8'd3, 3'd4, 2'd1);
      endcase
      failed.push_back(read);
      wait_read(read, 2000);
    end
    wait_cpu_idle(10000);

    // a failed read writes the ORT at the third edge after its AR
    met = 0;
    foreach (failed[i]) begin
      if (!failed[i].error_seen) fail($sformatf("read ID %02h to a failing segment got OKAY", failed[i].id));
      foreach (streaming[j])
        foreach (streaming[j].beat_at[k])
          if (streaming[j].beat_at[k] == failed[i].accepted + 3) met++;
    end
    $display("errors: %0d of %0d failed reads met a streaming R beat", met, failed.size());
    if (met < 6) fail($sformatf("bench: only %0d failed reads met a streaming R beat", met));
    network_delay_min = 5;
    network_delay_max = 60;
    network_interleave_percent = 50;
  endtask

  // READ_ERROR flits right behind data flits of other reads, while R beats stream out. Errors complete a read at the
  // head of its ID behind another read's last half, a read between the halves of another, a read that has one half,
  // and a read behind an older one of its ID that is still waiting. A data flit after an error is dropped.
  task automatic errors_behind_data(int rready_percent, logic [31:0] base);
    read_record streaming[$];
    read_record reads[$];
    read_record all[$];
    wait_cpu_idle(30000);
    wait_network_idle(3000);
    for (int i = 0; i < 8; i++)
      streaming.push_back(scripted_read(8'hA0 + 8'(i), base + 32'(i) * 64, 8'd3));
    for (int i = 0; i < 9; i++)
      reads.push_back(scripted_read(8'hA8 + 8'(i == 8 ? 6 : i), base + 32'h400 + 32'(i) * 64, 8'(i % 4)));
    all = {streaming, reads};
    wait_served(all, 2000);
    cpu_rready_percent = rready_percent;

    foreach (streaming[i])
      script_both_halves(streaming[i], i % 3 == 2);
    script(reads[5], FLIT_LOW);
    script(reads[0], FLIT_LOW);
    script(reads[0], FLIT_HIGH);
    script(reads[1], FLIT_ERROR);
    script(reads[2], FLIT_LOW);
    script(reads[3], FLIT_ERROR);
    script(reads[2], FLIT_HIGH);
    script(reads[4], FLIT_HIGH);
    script(reads[5], FLIT_ERROR);
    script(reads[6], FLIT_LOW);
    script(reads[8], FLIT_ERROR);
    script(reads[7], FLIT_LOW);
    script(reads[7], FLIT_HIGH);
    script(reads[3], FLIT_LOW);
    script(reads[6], FLIT_HIGH);
    script(reads[4], FLIT_LOW);
    script(reads[1], FLIT_HIGH);
    wait_cpu_idle(5000);
    cpu_rready_percent = 100;

    foreach (reads[i])
      if (reads[i].error_seen != (i == 1 || i == 3 || i == 5 || i == 8))
        fail($sformatf("read ID %02h: rresp %s, expected %s (Interface, Requester)", reads[i].id,
                       reads[i].error_seen ? "SLVERR" : "OKAY", reads[i].error_seen ? "OKAY" : "SLVERR"));
  endtask

  // Stale and repeated flits right behind kept data flits, while R beats stream out. Each read's last half comes
  // just before the first half of the next read and one stale or repeated flit, so that the pick of the completed
  // read takes the SRAMs while the first half waits in the write-hold register, and the flit behind it waits in the
  // response station. Each copy carries the complement of the data that it copies, which must never reach the CPU.
  task automatic stale_and_repeated_flits(int rready_percent, logic [31:0] base);
    read_record reads[$];
    longint first;
    longint last;
    wait_cpu_idle(30000);
    wait_network_idle(3000);
    for (int i = 0; i < 28; i++)
      reads.push_back(scripted_read(8'hB0 + 8'(i), base + 32'(i) * 64, 8'(chance(80) ? random_below(2) : 3)));
    wait_served(reads, 2000);
    cpu_rready_percent = rready_percent;

    script(reads[0], FLIT_LOW);
    for (int i = 0; i + 1 < reads.size(); i++) begin
      script(reads[i], FLIT_HIGH);
      script(reads[i + 1], FLIT_LOW);
      case (i % 4)
        0: script(reads[i + 1], FLIT_REPEATED_LOW);
        1: script(reads[i + 1], FLIT_STALE_HIGH);
        2: script(reads[i], FLIT_REPEATED_HIGH);
        default: script(reads[(i + 2) % reads.size()], FLIT_STALE_LOW);
      endcase
    end
    script(reads[$], FLIT_HIGH);
    wait_cpu_idle(5000);
    cpu_rready_percent = 100;

    answer_window(reads, first, last);
    $display("responses: %0d reads among stale and repeated flits in %0d cycles, %0d R beats among them",
             reads.size(), last - first, beats_within(reads, first, last));
  endtask

  task automatic run_errors();
    power_up();
    latency_probes(2);
    network_delay_max = 60;
    memory_ready_percent = 70;
    boundary_requests();
    wait_cpu_idle(30000);

    cpu_traffic = 1;
    cpu_traffic_errors = 1;
    cpu_traffic_percent = 50;
    wait_cycles(2500);
    cpu_traffic = 0;
    wait_cpu_idle(30000);

    bad_responses();
    errors_behind_data(100, 32'h0A20_0000);
    errors_behind_data(60, 32'h0A20_1000);
    stale_and_repeated_flits(100, 32'h0A30_0000);
    stale_and_repeated_flits(60, 32'h0A30_1000);
    error_reads_among_returns();

    target_traffic = 1;
    target_traffic_errors = 1;
    target_traffic_percent = 40;
    malformed_packets(40);
    wait_cycles(500);
    finish_run();
  endtask

  // Response flits back to back while the R beats of reads completed before them stream out, so that slot reads
  // and flit arrivals meet and the response station waits for the write-hold register. Half of the reads wait
  // behind an older read of their ID, and either half may come first.
  task automatic responses_back_to_back(int rready_percent, logic [31:0] base);
    read_record reads[$];
    int order[$];
    longint first;
    longint last;
    int beats;
    wait_cpu_idle(30000);
    wait_network_idle(3000);
    for (int i = 0; i < 40; i++)
      reads.push_back(scripted_read(8'h70 + 8'(i % 20), base + 32'(i) * 64, 8'(random_below(4))));
    wait_served(reads, 2000);
    cpu_rready_percent = rready_percent;

    for (int i = 0; i < 4; i++)
      script_both_halves(reads[i], 0);
    script_shuffled(reads, 4, order);
    foreach (order[i])
      script(reads[order[i] / 2], (order[i] % 2 == 1) ? FLIT_HIGH : FLIT_LOW);
    wait_cpu_idle(5000);
    cpu_rready_percent = 100;

    answer_window(reads, first, last);
    beats = beats_within(reads, first, last);
    $display("responses: %0d flits in %0d cycles, %0d R beats among them, cpu_rready %0d%%", 2 * reads.size(),
             last - first, beats, rready_percent);
    if (beats < 16) fail("bench: too few R beats went out while the response flits arrived");
  endtask

  // Reads at the head of their ID whose halves come in consecutive cycles: with the R channel idle, with a burst
  // waiting for cpu_rready in one R entry, and with both entries held, where the read waits for an entry. One read
  // completes the same way behind an older read of its ID.
  task automatic halves_back_to_back();
    read_record idle[$];
    read_record stopped[$];
    int waited;
    wait_cpu_idle(30000);
    wait_network_idle(3000);
    for (int i = 0; i < 4; i++)
      idle.push_back(scripted_read(8'h90 + 8'(i), 32'h0A10_0000 + 32'(i) * 64, 8'(i)));
    wait_served(idle, 2000);
    foreach (idle[i]) begin
      script_both_halves(idle[i], i % 2 == 1);
      wait_read(idle[i], 200);
    end

    cpu_rready_stopped = 1;
    cpu_rready_grants = 0;
    stopped.push_back(scripted_read(8'h94, 32'h0A10_1000, 8'd3));
    stopped.push_back(scripted_read(8'h95, 32'h0A10_1040, 8'd3));
    stopped.push_back(scripted_read(8'h96, 32'h0A10_1080, 8'd1));
    stopped.push_back(scripted_read(8'h95, 32'h0A10_10C0, 8'd2));
    wait_served(stopped, 2000);
    script_both_halves(stopped[0], 0);
    waited = 0;
    while (!cpu_rvalid) begin
      @(posedge clk_core);
      waited++;
      if (waited > 100) fail("bench: no R beat waits for cpu_rready");
    end
    wait_cycles(4);
    script_both_halves(stopped[1], 0);
    wait_cycles(12);
    script_both_halves(stopped[2], 1);
    script_both_halves(stopped[3], 0);
    wait_cycles(12);
    foreach (stopped[i])
      if (stopped[i].beats > 0) fail("bench: an R beat went out while cpu_rready was held at 0");

    // beats let through one at a time, then the channel opens
    for (int i = 0; i < 6; i++) begin
      cpu_rready_grants = 1;
      wait_cycles(3);
    end
    cpu_rready_stopped = 0;
    wait_cpu_idle(2000);
  endtask

  task automatic run_backpressure();
    power_up();
    latency_probes(2);
    responses_back_to_back(100, 32'h0A00_0000);
    responses_back_to_back(50, 32'h0A00_1000);
    halves_back_to_back();
    network_delay_max = 100;
    network_withhold_percent = 1;
    network_withhold_min = 100;
    network_withhold_max = 600;
    rso_withhold_percent = 1;
    rso_withhold_min = 100;
    rso_withhold_max = 500;
    cpu_rready_percent = 60;
    cpu_bready_percent = 60;
    cpu_stall_percent = 1;
    cpu_gap_percent = 10;
    cpu_early_data = 1;
    memory_ready_percent = 50;
    memory_stall_percent = 1;
    target_gap_percent = 30;
    cpu_traffic = 1;
    cpu_traffic_percent = 50;
    target_traffic = 1;
    target_traffic_percent = 40;
    wait_cycles(8000);
    finish_run();
  endtask

  // two reads that tell an old entry, a new entry and a mix of the two apart
  task automatic probe_entry(logic [7:0] index, output int which);
    read_record far;
    read_record near;
    far = cpu_read(8'h3C, {index, 32'h0000_2000}, 8'd0, 3'd4, 2'd1);
    near = cpu_read(8'h3C, {index, 32'h0000_0100}, 8'd0, 3'd4, 2'd1);
    wait_read(near, 5000);
    if (far.chosen != near.chosen)
      fail($sformatf("segment entry %02h holds a mix of two entries", index));
    which = far.chosen;
  endtask

  task automatic register_checks();
    logic [9:0] unused[4];
    logic [31:0] value;
    ring_request request;
    unused = '{10'h009, 10'h00F, 10'h100, 10'h3FF};
    read_register(REG_ID, value);
    read_register(REG_NODE, value);
    read_register(REG_TIMEOUT, value);
    read_register(REG_STATUS, value);
    if (value[1:0] != 2'b10) fail($sformatf("STATUS %08h with the core open and no transfer", value));
    write_register(REG_SEGMENT_DATA0, 32'hA5A5_0001);
    write_register(REG_SEGMENT_DATA0 + 10'd1, 32'h5A5A_0002);
    write_register(REG_SEGMENT_DATA0 + 10'd2, 32'hFFFF_0003);
    write_register(REG_SEGMENT_DATA0 + 10'd3, 32'h0000_0004);
    for (int w = 0; w < 4; w++)
      read_register(REG_SEGMENT_DATA0 + 10'(w), value);
    write_register(REG_ID, 32'h1234_5678);
    read_register(REG_ID, value);
    write_register(REG_STATUS, 32'h0000_0003);
    read_register(REG_STATUS, value);
    foreach (unused[i]) begin
      write_register(unused[i], 32'hDEAD_BEEF);
      read_register(unused[i], value);
    end

    // packets for other nodes pass with the hop lowered, responses pass unchanged
    request = ring_packet(4'd3, RING_READ, REG_ID, 32'h0, {4'd2, RING_READ, REG_ID, 32'h0}, '1);
    request = ring_packet(4'd1, RING_WRITE, REG_NODE, 32'h777, {4'd0, RING_WRITE, REG_NODE, 32'h777}, '1);
    request = ring_packet(4'd0, RING_READ_DATA, REG_NODE, 32'h1111, {4'd0, RING_READ_DATA, REG_NODE, 32'h1111}, '1);
    request = ring_packet(4'd5, RING_WRITE_ACK, REG_TIMEOUT, 32'h2222, {4'd5, RING_WRITE_ACK, REG_TIMEOUT, 32'h2222}, '1);
    request = ring_packet(4'd15, RING_WRITE, REG_SEGMENT_INDEX, 32'h3, {4'd14, RING_WRITE, REG_SEGMENT_INDEX, 32'h3}, '1);
    ring_wait(request);
    read_register(REG_NODE, value);
    read_register(REG_STATUS, value);
  endtask

  task automatic segment_overrun();
    segment_t entry;
    ring_request first;
    ring_request second;
    logic [31:0] value;
    int which;
    wait_transfer_done();
    entry = make_segment(1, 1, 1, NODE_D, 48'h0000_2222_0000, 32'h0000_FFFF);
    stage_segment(entry);
    segment_previous[8'h20] = segment_current[8'h20];
    segment_current[8'h20] = entry;
    segment_changing[8'h20] = 1;
    transfer_pending = 1;
    first = ring_packet(4'd0, RING_WRITE, REG_SEGMENT_INDEX, 32'h20, {4'd0, RING_WRITE_ACK, REG_SEGMENT_INDEX, 32'h20}, '1);
    second = ring_packet(4'd0, RING_WRITE, REG_SEGMENT_INDEX, {24'd0, SEG_SWAP},
                         {4'd0, RING_WRITE_ACK, REG_SEGMENT_INDEX, 24'd0, SEG_SWAP}, '1);
    ring_wait(second);
    model_overrun = 1;
    wait_transfer_done();
    segment_changing[8'h20] = 0;
    transfer_pending = 0;
    read_register(REG_STATUS, value);
    write_register(REG_STATUS, 32'h0000_0004);
    read_register(REG_STATUS, value);
    probe_entry(8'h20, which);
    probe_entry(SEG_SWAP, which);
    wait_cpu_idle(5000);
  endtask

  task automatic check_timed_out(read_record read, longint tick);
    wait_read(read, int'(8 * tick));
    if (!read.error_seen)
      fail($sformatf("read to node %03h was answered, expected a timeout", read.routes[0].dest));
    if (read.done_at - read.accepted > 3 * tick + 40)
      fail($sformatf("read timed out %0d cycles after acceptance, TIMEOUT tick %0d (Interface, Timeouts)",
                     read.done_at - read.accepted, tick));
  endtask

  // Reads on nearly every tag at a tick of 512 cycles. Those never answered must time out between the second and
  // the third tick after acceptance, those answered before the second tick must not, and after the timeout hold
  // every tag must be usable again.
  task automatic timeouts_on_every_tag();
    read_record silent[$];
    read_record late[$];
    read_record read;
    longint tick;
    longint last_done;
    int queued;
    int slow;
    wait_cpu_idle(20000);
    wait_network_idle(3000);
    set_timeout(16'd2);
    tick = 512;
    network_delay_min = 500;
    network_delay_max = 880;
    for (int i = 0; i < BRIDGE_TAGS; i++) begin
      if (i % 8 == 7)
        late.push_back(cpu_read(8'hD0 + 8'(i % 4), {SEG_A, 32'h0320_0000 + 32'(i) * 64}, 8'd0, 3'd4, 2'd1));
      else
        silent.push_back(cpu_read(8'hC0 + 8'(i % 16), {SEG_SILENT, 32'h0001_0000 + 32'(i) * 64}, 8'd0, 3'd4, 2'd1));
      wait_cycles(8);
    end
    wait_cpu_idle(int'(8 * tick));

    // a timeout may wait behind the R beats of reads that completed after its second tick
    last_done = 0;
    foreach (silent[i]) begin
      read = silent[i];
      if (!read.error_seen)
        fail($sformatf("read ID %02h to a node that never answers got OKAY", read.id));
      queued = 0;
      foreach (silent[j])
        if (silent[j].done_at >= read.accepted + 2 * tick && silent[j].done_at < read.done_at) queued++;
      foreach (late[j])
        if (late[j].done_at >= read.accepted + 2 * tick && late[j].done_at < read.done_at) queued++;
      if (read.done_at - read.accepted > 3 * tick + 40 + 4 * queued)
        fail($sformatf("read ID %02h timed out %0d cycles after acceptance, tick %0d, %0d completions ahead (Interface, Timeouts)",
                       read.id, read.done_at - read.accepted, tick, queued));
      if (read.done_at > last_done) last_done = read.done_at;
    end
    slow = 0;
    foreach (late[i])
      if (late[i].answered_at - late[i].accepted > tick) slow++;
    if (slow < late.size() / 2) fail($sformatf("bench: only %0d reads answered after the first tick", slow));

    // the hold ends at the third tick after the timeout
    while (cycle < last_done + 3 * tick + 64) @(posedge clk_core);
    fill_every_tag(32'h0340_0000, 32, 300, 600);
    network_delay_min = 5;
    network_delay_max = 40;
  endtask

  task automatic run_config();
    read_record silent;
    read_record late;
    read_record waiting;
    write_record silent_write;
    write_record late_write;
    power_up();
    latency_probes(2);
    register_checks();
    segment_overrun();

    // segment writes while requests translate
    cpu_traffic = 1;
    cpu_traffic_swap = 1;
    cpu_traffic_percent = 70;
    target_traffic = 1;
    for (int i = 0; i < 8; i++) begin
      write_segment(SEG_SWAP, (i % 2 == 0) ? make_segment(1, 1, 1, NODE_B, 48'h0000_0BB0_0040, 32'hFFFF_FFFF)
                                           : standard_segment(SEG_SWAP));
      write_segment(8'h40 + 8'(i), make_segment(1, 1, 1, NODE_A, 48'h0000_4000_0000, 32'hFFFF));
      wait_cycles(int'(random_below(200)));
    end
    cpu_traffic = 0;
    target_traffic = 0;
    wait_cpu_idle(20000);

    // a new node identifier reaches the core
    set_node(12'h2C7);
    target_traffic = 1;
    for (int i = 0; i < 8; i++)
      void'(cpu_read(8'(i), {SEG_FAR, 32'h0000_4000 + 32'(i) * 64}, 8'd3, 3'd4, 2'd1));
    wait_cycles(300);
    target_traffic = 0;
    wait_cpu_idle(20000);
    wait_target_idle(20000);
    set_node(BRIDGE_NODE);

    // timeouts at a tick of 256 cycles
    set_timeout(16'd1);
    silent = cpu_read(8'h31, {SEG_SILENT, 32'h0000_0040}, 8'd3, 3'd4, 2'd1);
    late = cpu_read(8'h32, {SEG_LATE, 32'h0000_0080}, 8'd3, 3'd4, 2'd1);
    silent_write = cpu_write(8'h33, {SEG_SILENT, 32'h8000_0040}, 8'd0, 3'd4, 2'd1);
    late_write = cpu_write(8'h34, {SEG_LATE, 32'h8000_0080}, 8'd3, 3'd4, 2'd1);
    check_timed_out(silent, 256);
    check_timed_out(late, 256);
    while (!late_write.done || !silent_write.done) @(posedge clk_core);
    if (!late_write.error_seen || !silent_write.error_seen) fail("a write to a node that never answers got OKAY");
    wait_network_idle(3000);
    for (int i = 0; i < 40; i++)
      void'(cpu_read(8'(i), {SEG_A, 32'h0300_0000 + 32'(i) * 64}, 8'd3, 3'd4, 2'd1));
    wait_cpu_idle(5000);
    wait_cycles(1600);
    for (int i = 0; i < 300; i++)
      void'(cpu_read(8'(i), {SEG_A, 32'h0310_0000 + 32'(i) * 64}, 8'd0, 3'd4, 2'd1));
    wait_cpu_idle(20000);

    timeouts_on_every_tag();

    // a TIMEOUT of 0 stops the tick
    set_timeout(16'd0);
    waiting = cpu_read(8'h35, {SEG_SILENT, 32'h0000_00C0}, 8'd0, 3'd4, 2'd1);
    wait_cycles(3000);
    if (waiting.done) fail("a read timed out with TIMEOUT 0");
    set_timeout(16'd1);
    wait_read(waiting, 3 * 256 + 200);
    if (!waiting.error_seen) fail("a read to a node that never answers got OKAY");
    wait_cpu_idle(5000);
    set_timeout(TIMEOUT_RESET);
    finish_run();
  endtask

  // The tick is not seen at the ports. Its phase is taken from a lone read to a node that never answers, whose
  // SLVERR beat follows its third tick by a few cycles, and it serves only to place stimulus, never to judge.
  localparam int TICK_TO_BEAT = 6;
  longint tick_length;
  longint tick_phase;

  task automatic find_tick_phase();
    read_record probe;
    wait_cpu_idle(20000);
    wait_network_idle(3000);
    probe = cpu_read(8'h3E, {SEG_SILENT, 32'h0002_0000}, 8'd0, 3'd4, 2'd1);
    check_timed_out(probe, tick_length);
    tick_phase = (probe.beat_at[0] - TICK_TO_BEAT) % tick_length;
    $display("timeouts: ticks taken at cycle %0d modulo %0d", tick_phase, tick_length);
  endtask

  // the holds of earlier timeouts end at most three ticks after their SLVERR
  task automatic wait_holds_over();
    wait_cpu_idle(20000);
    wait_network_idle(3000);
    wait_cycles(int'(third_tick_bound()) + 16);
  endtask

  // first estimated tick at or after a cycle
  function automatic longint next_tick(longint after);
    return after + (tick_phase - after % tick_length + tick_length) % tick_length;
  endfunction

  task automatic wait_after_tick(int margin);
    longint target;
    target = next_tick(cycle + 1) + margin;
    while (cycle < target) @(posedge clk_core);
  endtask

  function automatic read_record held_back_read(logic [7:0] id, logic [39:0] address, logic [7:0] len);
    read_record read;
    read = cpu_read(id, address, len, 3'd4, 2'd1);
    read.reply_after_done = 20 + int'(random_below(200));
    return read;
  endfunction

  function automatic write_record held_back_write(logic [7:0] id, logic [39:0] address, logic [7:0] len);
    write_record write;
    write = cpu_write(id, address, len, 3'd4, 2'd1);
    write.reply_after_done = 20 + int'(random_below(200));
    return write;
  endfunction

  // A request that waited at the port for the k-th tag or entry to come free leaves once that one is free, and then
  // times out at once if its third tick has passed. A holder's tag or entry is free at the latest three ticks after
  // its SLVERR, which came after its timeout.
  function automatic longint late_bound(longint accepted, longint frees[$], int k);
    longint bound;
    bound = accepted + third_tick_bound();
    if (frees[k] > bound) bound = frees[k];
    return bound + 40;
  endfunction

  // Every tag and store entry is held by requests that time out together. Two reads and two writes wait at the port
  // meanwhile, the first of each from before the timeout, so that its third tick passes while it waits, and the
  // second from after it, so that its third tick falls at the end of the hold. Each must time out as it leaves the
  // register. Their responses are held back until they have completed, and must be dropped.
  task automatic late_requests_after_mass_timeout();
    read_record holding_reads[$];
    write_record holding_writes[$];
    read_record late_reads[$];
    write_record late_writes[$];
    longint read_frees[$];
    longint write_frees[$];
    bit timed_out;
    int waited;
    int replies;
    wait_holds_over();
    network_delay_min = 5;
    network_delay_max = 60;
    wait_after_tick(16);
    for (int i = 0; i < BRIDGE_TAGS; i++)
      holding_reads.push_back(cpu_read(8'h80 + 8'(i % 16), {SEG_SILENT, 32'h0003_0000 + 32'(i) * 64},
                                       8'(random_below(4)), 3'd4, 2'd1));
    for (int i = 0; i < STORE_ENTRIES; i++)
      holding_writes.push_back(cpu_write(8'hA0 + 8'(i % 8), {SEG_SILENT, 32'h8003_0000 + 32'(i) * 64},
                                         (i % 8 == 7) ? 8'd3 : 8'd0, 3'd4, 2'd1));
    late_reads.push_back(held_back_read(8'h3A, {SEG_A, 32'h0003_8000}, 8'd0));
    late_writes.push_back(held_back_write(8'h3B, {SEG_A, 32'h8003_8000}, 8'd0));

    // the mass timeout
    timed_out = 0;
    waited = 0;
    while (!timed_out) begin
      @(posedge clk_core);
      foreach (holding_reads[i])
        if (holding_reads[i].done) timed_out = 1;
      foreach (holding_writes[i])
        if (holding_writes[i].done) timed_out = 1;
      waited++;
      if (waited > 5 * tick_length) fail("requests to a node that never answers did not time out");
    end
    foreach (late_reads[i])
      if (late_reads[i].accepted < 0) fail("bench: the first late read was not taken before the mass timeout");
    foreach (late_writes[i])
      if (late_writes[i].accepted < 0) fail("bench: the first late write was not taken before the mass timeout");

    wait_cycles(int'(random_below(120)));
    late_reads.push_back(held_back_read(8'h3A, {SEG_A, 32'h0003_8040}, 8'd1));
    late_writes.push_back(held_back_write(8'h3C, {SEG_A, 32'h8003_8040}, 8'd3));
    wait_cycles(4);
    for (int i = 0; i < 24; i++)
      void'(cpu_read((i % 6 == 0) ? 8'h3A : 8'h40 + 8'(i % 4), {SEG_A, 32'h0003_9000 + 32'(i) * 64}, 8'(i % 4),
                     3'd4, 2'd1));
    for (int i = 0; i < 8; i++)
      void'(cpu_write(8'h3D, {SEG_A, 32'h8003_9000 + 32'(i) * 64}, 8'(i % 2 * 3), 3'd4, 2'd1));
    wait_cpu_idle(int'(10 * tick_length));

    foreach (holding_reads[i])
      read_frees.push_back(holding_reads[i].done_at + third_tick_bound());
    foreach (holding_writes[i])
      write_frees.push_back(holding_writes[i].done_at + third_tick_bound());
    read_frees.sort();
    write_frees.sort();

    // their responses wait until they have completed, so SLVERR is the only answer that the port model takes
    replies = 0;
    foreach (late_reads[i]) begin
      if (late_reads[i].done_at > late_bound(late_reads[i].accepted, read_frees, i))
        fail($sformatf("read ID %02h that waited for a tag timed out %0d cycles after acceptance, bound %0d (Interface, Timeouts)",
                       late_reads[i].id, late_reads[i].done_at - late_reads[i].accepted,
                       late_bound(late_reads[i].accepted, read_frees, i) - late_reads[i].accepted));
      if (late_reads[i].answered) replies++;
    end
    foreach (late_writes[i]) begin
      if (late_writes[i].done_at > late_bound(late_writes[i].accepted, write_frees, i))
        fail($sformatf("write ID %02h that waited for a store entry timed out %0d cycles after acceptance, bound %0d (Interface, Timeouts)",
                       late_writes[i].id, late_writes[i].done_at - late_writes[i].accepted,
                       late_bound(late_writes[i].accepted, write_frees, i) - late_writes[i].accepted));
      if (late_writes[i].answered) replies++;
    end
    $display("timeouts: %0d of 4 requests that waited past their third tick were sent, and their late responses dropped",
             replies);
    network_delay_max = 40;
  endtask

  // The router returns no noc_rqo credit until a little after the third tick of the first request. Requests behind
  // the eight flits that it holds wait for a credit, and time out as they leave. Responses are held back until their
  // requests have completed.
  task automatic late_requests_behind_credits();
    read_record reads[$];
    write_record writes[$];
    longint released;
    longint bound;
    int queued;
    int sent_late;
    wait_holds_over();
    wait_after_tick(16);
    network_hold = 1;
    network_release = 0;
    for (int i = 0; i < 14; i++)
      reads.push_back(held_back_read(8'h94 + 8'(i % 3), {SEG_A, 32'h0004_0000 + 32'(i) * 64}, 8'(i % 4)));
    for (int i = 0; i < 4; i++)
      writes.push_back(held_back_write(8'h98 + 8'(i), {SEG_A, 32'h8004_0000 + 32'(i) * 64}, 8'(i % 2 * 3)));
    while (reads[0].accepted < 0) @(posedge clk_core);
    released = next_tick(reads[0].accepted + 1) + 2 * tick_length + 64 + longint'(random_below(80));
    while (cycle < released) @(posedge clk_core);
    network_hold = 0;

    // later requests that would take a tag or entry released too early, and meet its late response
    for (int i = 0; i < 24; i++)
      void'(cpu_read(8'h94 + 8'(i % 5), {SEG_A, 32'h0004_1000 + 32'(i) * 64}, 8'(i % 4), 3'd4, 2'd1));
    for (int i = 0; i < 6; i++)
      void'(cpu_write(8'h9C, {SEG_A, 32'h8004_1000 + 32'(i) * 64}, 8'(i % 2 * 3), 3'd4, 2'd1));
    wait_cpu_idle(int'(6 * tick_length));

    sent_late = 0;
    foreach (reads[i])
      if (reads[i].sent && reads[i].sent_at > released) sent_late++;
    foreach (writes[i])
      if (writes[i].sent && writes[i].sent_at > released) sent_late++;
    $display("timeouts: %0d requests that waited for noc_rqo credits past their third tick were sent", sent_late);

    foreach (reads[i]) begin
      if (reads[i].accepted + third_tick_bound() + 8 >= released) continue;
      queued = 0;
      foreach (reads[j])
        if (reads[j].done_at >= released && reads[j].done_at < reads[i].done_at) queued++;
      bound = reads[i].accepted + third_tick_bound();
      if (released > bound) bound = released;
      if (reads[i].done_at > bound + 40 + 4 * queued)
        fail($sformatf("read ID %02h held back by noc_rqo credits completed %0d cycles after the credits returned (Interface, Timeouts)",
                       reads[i].id, reads[i].done_at - released));
    end
    foreach (writes[i]) begin
      if (writes[i].accepted + third_tick_bound() + 8 >= released) continue;
      bound = writes[i].accepted + third_tick_bound();
      if (released > bound) bound = released;
      if (writes[i].done_at > bound + 40 + 4 * int'(writes.size()))
        fail($sformatf("write ID %02h held back by noc_rqo credits completed %0d cycles after the credits returned (Interface, Timeouts)",
                       writes[i].id, writes[i].done_at - released));
    end
  endtask

  // Reads that leave the skid register in the cycles around their third tick. The R channel is stopped, so every tag
  // stays with a read that is complete and cannot time out, and each beat let through frees one tag for the read
  // waiting at the port. The beat goes a set number of cycles before the estimated third tick of that read, another
  // number for each read. Responses to the waiting reads come after their third tick, so each must get SLVERR.
  localparam logic [7:0] FILL_ID = 8'h5C;

  task automatic reads_leaving_at_third_tick(int lead_first, int lead_last);
    read_record fillers[$];
    read_record waiting[$];
    read_record read;
    int leads[$];
    int pairs[$];
    longint third;
    longint beats_before;
    int rounds;
    wait_holds_over();

    // the two reads of a round take a long and a short lead, so that their beats are well apart
    rounds = (lead_last - lead_first + 2) / 2;
    for (int i = 0; i < rounds; i++)
      pairs.push_back(i);
    pairs.shuffle();
    foreach (pairs[i]) begin
      leads.push_back(lead_first + rounds + pairs[i]);
      leads.push_back(lead_first + pairs[i]);
    end

    cpu_rready_stopped = 1;
    cpu_rready_grants = 0;
    wait_after_tick(16);
    for (int i = 0; i < BRIDGE_TAGS + SKID_ENTRIES; i++)
      fillers.push_back(cpu_read(FILL_ID, {SEG_A, 32'h0005_0000 + 32'(i) * 64}, 8'd0, 3'd4, 2'd1));
    for (int k = 0; k < 2; k++) begin
      waiting.push_back(cpu_read(FILL_ID, {SEG_A, 32'h0005_8000 + 32'(k) * 64}, 8'd0, 3'd4, 2'd1));
      waiting[$].reply_delay = int'(third_tick_bound()) + 16;
    end

    for (int round = 0; round < rounds; round++) begin
      for (int k = 0; k < 2; k++) begin
        read = waiting[2 * round + k];
        while (read.accepted < 0) begin
          @(posedge clk_core);
          if (cycle > next_tick(cycle) - 40) fail("bench: a read for the third-tick sweep was not taken early in its tick");
        end
        third = next_tick(read.accepted + 1) + 2 * tick_length;
        read.reply_delay = int'(third - read.accepted) + 48;
        if (cycle >= third - leads[2 * round + k]) fail("bench: the third-tick sweep fell behind");
        while (cycle < third - leads[2 * round + k]) @(negedge clk_core);
        if (read.sent) fail("bench: a read waiting for a tag was sent before an R beat freed one");
        beats_before = cpu_r_beats;
        cpu_rready_grants = 1;
        wait_cycles(4);
        if (cpu_r_beats != beats_before + 1) fail("bench: the R beat let through to free a tag was not there");
      end
      while (cycle < third + 16) @(posedge clk_core);
      for (int k = 0; k < 2; k++) begin
        read = waiting[2 * round + k];
        if (read.sent)
          $display("timeouts: R beat let through %0d cycles before the third tick, READ flit %0d cycles after it",
                   leads[2 * round + k], read.sent_at - third);
        else
          $display("timeouts: R beat let through %0d cycles before the third tick, no READ flit yet",
                   leads[2 * round + k]);
      end
      if (round + 1 < rounds) begin
        for (int k = 0; k < 2; k++) begin
          waiting.push_back(cpu_read(FILL_ID, {SEG_A, 32'h0005_8000 + 32'(2 * round + 2 + k) * 64}, 8'd0, 3'd4, 2'd1));
          waiting[$].reply_delay = int'(third_tick_bound()) + 16;
        end
      end
    end

    wait_cycles(64);
    foreach (fillers[i])
      if (!fillers[i].answered) fail("bench: a read of the third-tick sweep was not answered");
    cpu_rready_stopped = 0;
    wait_cpu_idle(int'(4 * tick_length));

    // every one was still waiting for its response at its third tick, in the skid register or on the network
    foreach (waiting[i])
      if (!waiting[i].error_seen)
        fail($sformatf("read on tag %0d let out %0d cycles before its third tick and answered after it: %s (Interface, Timeouts)",
                       waiting[i].tag, leads[i], "rresp OKAY, expected SLVERR"));
  endtask

  // The two sweeps below keep every tag with reads of FILL_ID while the R channel is stopped. Each beat let through
  // then releases the read two places behind it in that ID's order, and the read at the head of the skid register
  // takes its tag. The leads place the beat so that the tag is taken, or the released read's hold ends, in the cycle
  // in which the estimated tick takes effect. Like the tick phase, they only place stimulus.
  localparam int LEAVING_LEAD = 6;
  localparam int RELEASE_LEAD = 1;

  longint beats_granted;

  task automatic grant_beat_at(longint at, string sweep);
    if (cycle >= at) fail($sformatf("bench: the %s sweep fell behind", sweep));
    while (cycle < at) @(negedge clk_core);
    if (cpu_r_beats != beats_granted)
      fail($sformatf("bench: %0d R beats let through in the %s sweep, %0d taken", beats_granted, sweep, cpu_r_beats));
    cpu_rready_grants = 1;
    beats_granted++;
  endtask

  function automatic int distinct_tags(read_record reads[$]);
    bit seen [BRIDGE_TAGS];
    int count;
    count = 0;
    foreach (reads[i])
      if (reads[i].sent && !seen[reads[i].tag]) begin
        seen[reads[i].tag] = 1;
        count++;
      end
    return count;
  endfunction

  // Every tag is taken once by a read that leaves the skid register in the cycle of its third tick. A skid entry holds
  // such a read for three ticks, so the two entries serve two reads every three ticks, accepted a tick apart. The
  // responses come after the third tick, so each read must get SLVERR.
  task automatic leaving_at_third_tick_on_every_tag(output read_record leaving[$]);
    read_record fillers[$];
    read_record read;
    longint tick_at;
    longint third;
    int granted;
    wait_holds_over();
    cpu_rready_stopped = 1;
    cpu_rready_grants = 0;
    leaving.delete();
    for (int i = 0; i < BRIDGE_TAGS + SKID_ENTRIES; i++)
      fillers.push_back(cpu_read(FILL_ID, {SEG_A, 32'h0007_0000 + 32'(i) * 64}, 8'd0, 3'd4, 2'd1));
    wait_cycles(600);
    foreach (fillers[i])
      if (!fillers[i].answered) fail("bench: a read that holds a tag for the leaving sweep was not answered");
    beats_granted = cpu_r_beats;

    // one read pushed a little after each of two ticks in three, and let out three ticks later
    tick_at = next_tick(cycle + 1);
    granted = 0;
    for (int step = 0; granted < BRIDGE_TAGS; step++) begin
      if (step % 3 != 2 && step >= 3) begin
        read = leaving[granted];
        grant_beat_at(tick_at - LEAVING_LEAD, "leaving");
        if (read.sent) fail("bench: a read waiting for a tag was sent before an R beat freed one");
        granted++;
      end
      if (step % 3 != 2 && leaving.size() < BRIDGE_TAGS) begin
        while (cycle < tick_at + 16) @(posedge clk_core);
        read = cpu_read(FILL_ID, {SEG_A, 32'h0007_4000 + 32'(leaving.size()) * 64}, 8'd0, 3'd4, 2'd1);
        read.reply_delay = int'(third_tick_bound()) + 64;
        leaving.push_back(read);
        while (read.accepted < 0) begin
          @(posedge clk_core);
          if (cycle > tick_at + 48) fail("bench: a read for the leaving sweep was not taken early in its tick");
        end
        third = next_tick(read.accepted + 1) + 2 * tick_length;
        if (third != tick_at + 3 * tick_length) fail("bench: a read for the leaving sweep missed its tick");
        read.reply_delay = int'(third - read.accepted) + 48;
      end
      tick_at += tick_length;
    end
    wait_cycles(24);
    if (!leaving[$].sent) fail("bench: the last read of the leaving sweep was not sent");
    if (distinct_tags(leaving) != BRIDGE_TAGS)
      fail($sformatf("bench: the leaving sweep reached %0d of %0d tags", distinct_tags(leaving), BRIDGE_TAGS));
  endtask

  // Every tag is released once by a timed-out read in the cycle of the third tick after its timeout, where its hold
  // ends. With 23 beats a tick, a read goes once around the 128 tags in a little over five ticks, so a read that takes
  // its tag at the eleventh beat of a tick is released by the first beat six ticks on. Those reads go to a node that
  // never answers and time out at their third tick. As 23 is odd, they fall on every tag in turn. The read waiting at
  // the port must take each such tag before the next beat frees another.
  localparam int ROTATION_BEATS = 23;
  localparam int ROTATION_JOIN = 10;

  task automatic released_at_hold_end_on_every_tag(output read_record released[$]);
    read_record rotation[$];
    read_record read;
    read_record taker;
    longint tick_at;
    longint at;
    int beat;
    int index;
    released.delete();
    tick_at = next_tick(cycle + 1);
    beat = 0;
    for (int step = 0; step < BRIDGE_TAGS + 6; step++) begin
      for (int slot = 0; slot < ROTATION_BEATS; slot++) begin
        if (step == BRIDGE_TAGS + 5 && slot > 0) break;

        // the skid register is kept full
        while (rotation.size() < beat + 3) begin
          index = rotation.size();
          if (index % ROTATION_BEATS == ROTATION_JOIN && index / ROTATION_BEATS < BRIDGE_TAGS) begin
            read = cpu_read(FILL_ID, {SEG_SILENT, 32'h0008_0000 + 32'(index) * 64}, 8'd0, 3'd4, 2'd1);
            released.push_back(read);
          end else begin
            read = cpu_read(FILL_ID, {SEG_A, 32'h0010_0000 + 32'(index) * 64}, 8'd0, 3'd4, 2'd1);
          end
          rotation.push_back(read);
        end

        // a release at the tick, then the other beats from 40 cycles on, 9 apart
        at = (slot == 0) ? tick_at - RELEASE_LEAD : tick_at - RELEASE_LEAD + 40 + 9 * (slot - 1);
        grant_beat_at(at, "release");
        if (slot == 0 && step >= 6) begin
          read = rotation[beat - BRIDGE_TAGS];
          if (next_tick(read.accepted + 1) + 5 * tick_length != tick_at)
            fail("bench: a timed-out read of the release sweep came up at another tick");
          taker = rotation[beat];
          while (cycle < at + 39) @(posedge clk_core);
          if (!taker.sent || taker.tag != read.tag)
            fail($sformatf("tag %0d released at the third tick after its timeout was not taken by the read waiting for a tag (Interface, Timeouts)",
                           read.tag));
        end
        beat++;
      end
      tick_at += tick_length;
    end
    if (distinct_tags(released) != BRIDGE_TAGS)
      fail($sformatf("bench: the release sweep reached %0d of %0d tags", distinct_tags(released), BRIDGE_TAGS));
  endtask

  task automatic third_tick_edges_on_every_tag();
    read_record leaving[$];
    read_record released[$];
    leaving_at_third_tick_on_every_tag(leaving);
    released_at_hold_end_on_every_tag(released);
    cpu_rready_stopped = 0;
    wait_cpu_idle(int'(4 * tick_length));

    foreach (leaving[i])
      if (!leaving[i].error_seen)
        fail($sformatf("read on tag %0d left the skid register at its third tick and was answered after it: rresp OKAY, expected SLVERR (Interface, Timeouts)",
                       leaving[i].tag));
    foreach (released[i])
      if (!released[i].error_seen)
        fail($sformatf("read on tag %0d to a node that never answers got OKAY", released[i].tag));
    $display("timeouts: %0d tags taken at the third tick and %0d released at the end of a hold",
             distinct_tags(leaving), distinct_tags(released));

    // every tag is usable again
    wait_holds_over();
    fill_every_tag(32'h0007_8000, 16, 300, 400);
  endtask

  // Reads on every tag, of which those on tags with a count of ones of the given parity in their number are never
  // answered and the others are answered early. Two tags whose numbers differ in one bit always fall in different
  // halves, so each timeout and hold runs while the ticks of its neighbours stop counting. After the holds every tag
  // must be usable. Both parities are run, so every tag takes a turn on the silent side.
  task automatic timeouts_in_two_halves(int parity);
    read_record reads[$];
    longint last_done;
    int saved_gap;
    wait_holds_over();
    for (int t = 0; t < BRIDGE_TAGS; t++)
      if ($countones(t) % 2 == parity)
        network_silent_tag[t] = 1;
    network_delay_min = 300;
    network_delay_max = 360;
    saved_gap = cpu_gap_percent;
    cpu_gap_percent = 0;
    for (int i = 0; i < BRIDGE_TAGS; i++)
      reads.push_back(cpu_read(8'hE0 + 8'(i % 8), {SEG_A, 32'h0006_0000 + 32'(i) * 64}, 8'd0, 3'd4, 2'd1));
    check_tags_distinct(reads);
    cpu_gap_percent = saved_gap;
    wait_cpu_idle(int'(6 * tick_length));

    last_done = 0;
    foreach (reads[i]) begin
      if (network_silent_tag.exists(int'(reads[i].tag)) != reads[i].error_seen)
        fail($sformatf("read ID %02h on tag %0d: rresp %s, expected %s (Interface, Timeouts)", reads[i].id,
                       reads[i].tag, reads[i].error_seen ? "SLVERR" : "OKAY",
                       reads[i].error_seen ? "OKAY" : "SLVERR"));
      if (reads[i].done_at > last_done) last_done = reads[i].done_at;
    end
    network_silent_tag.delete();
    network_delay_min = 5;
    network_delay_max = 40;
    while (cycle < last_done + third_tick_bound() + 64) @(posedge clk_core);
    fill_every_tag(32'h0006_8000, 16, 300, 400);
  endtask

  function automatic longint shared_third_tick(read_record reads[$]);
    longint third;
    third = next_tick(reads[0].accepted + 1) + 2 * tick_length;
    foreach (reads[i])
      if (reads[i].accepted < 0 || next_tick(reads[i].accepted + 1) + 2 * tick_length != third)
        fail("bench: the reads of a third-tick group were not accepted within one tick");
    return third;
  endfunction

  // Within a group that shares its third tick, a read still waiting at the tick gets SLVERR, so every read completed
  // by data after one that got SLVERR must get SLVERR too. The group must straddle the tick.
  function automatic void check_tick_group(read_record reads[$], longint third, string name);
    longint first_error;
    longint last_okay;
    first_error = -1;
    last_okay = -1;
    foreach (reads[i]) begin
      if (reads[i].answer_error) continue;
      if (reads[i].error_seen && (first_error < 0 || reads[i].answered_at < first_error))
        first_error = reads[i].answered_at;
      if (!reads[i].error_seen && reads[i].answered_at > last_okay)
        last_okay = reads[i].answered_at;
    end
    if (first_error >= 0 && last_okay > first_error)
      fail($sformatf("read completed at cycle %0d got OKAY, after a read of its tick completed at cycle %0d got SLVERR (Interface, Timeouts)",
                     last_okay, first_error));
    if (first_error < 0 || last_okay < 0)
      fail($sformatf("bench: the %s completions around cycle %0d did not straddle the third tick", name, third));
    $display("timeouts: %s completions, OKAY up to %0d and SLVERR from %0d cycles after the estimated third tick",
             name, last_okay - third, first_error - third);
  endfunction

  // reads queued early in a tick, so that they share their third tick
  task automatic tick_group(logic [7:0] first_id, logic [31:0] base, int count, output read_record reads[$]);
    reads.delete();
    wait_after_tick(16);
    for (int i = 0; i < count; i++)
      reads.push_back(scripted_read(first_id + 8'(i), base + 32'(i) * 64, 8'(i % 4)));
    wait_cycles(64);
  endtask

  // Reads completed in the cycles around their third tick, in three groups accepted one tick apart. In the first
  // the last flits come one a cycle from eight cycles before the estimated tick to eight after it, each read's other
  // half well before, and every fourth is a READ_ERROR. In the other two both halves come in consecutive cycles, the
  // first halves at even cycles from the tick in one group and at odd ones in the other, so that the tick falls on a
  // first half in one of them.
  task automatic completions_at_third_tick();
    read_record last_half[$];
    read_record even_pairs[$];
    read_record odd_pairs[$];
    read_record all[$];
    longint last_half_third;
    longint even_third;
    longint odd_third;
    wait_holds_over();
    tick_group(8'h60, 32'h0A40_0000, 17, last_half);
    tick_group(8'h80, 32'h0A40_1000, 8, even_pairs);
    tick_group(8'hA0, 32'h0A40_2000, 8, odd_pairs);
    all = {last_half, even_pairs, odd_pairs};
    wait_served(all, 2000);
    last_half_third = shared_third_tick(last_half);
    even_third = shared_third_tick(even_pairs);
    odd_third = shared_third_tick(odd_pairs);
    if (even_third != last_half_third + tick_length || odd_third != even_third + tick_length)
      fail("bench: the third-tick groups are not one tick apart");

    foreach (last_half[i])
      script(last_half[i], FLIT_LOW);
    foreach (last_half[i])
      script(last_half[i], (i % 4 == 3) ? FLIT_ERROR : FLIT_HIGH, last_half_third - 8 + i);
    foreach (even_pairs[i]) begin
      script(even_pairs[i], FLIT_LOW, even_third - 8 + 2 * i);
      script(even_pairs[i], FLIT_HIGH, even_third - 7 + 2 * i);
    end
    foreach (odd_pairs[i]) begin
      script(odd_pairs[i], FLIT_LOW, odd_third - 7 + 2 * i);
      script(odd_pairs[i], FLIT_HIGH, odd_third - 6 + 2 * i);
    end
    wait_cpu_idle(int'(4 * tick_length));

    check_tick_group(last_half, last_half_third, "last-half");
    check_tick_group(even_pairs, even_third, "even paired");
    check_tick_group(odd_pairs, odd_third, "odd paired");
  endtask

  task automatic run_timeouts();
    power_up();
    latency_probes(2);
    set_timeout(16'd1);
    tick_length = 256;
    find_tick_phase();
    completions_at_third_tick();
    late_requests_after_mass_timeout();
    timeouts_in_two_halves(0);
    timeouts_in_two_halves(1);
    late_requests_behind_credits();
    reads_leaving_at_third_tick(-5, 18);
    third_tick_edges_on_every_tag();
    wait_cpu_idle(20000);
    wait_network_idle(3000);
    set_timeout(TIMEOUT_RESET);
    finish_run();
  endtask

  // a STORE64 cut off by a core reset after its header, or after its first data flit
  task automatic truncated_store_at_requester(int flits_out);
    write_record write;
    write_record later;
    read_record check;
    read_record held[$];
    route_t route;
    head_t header;
    logic [511:0] original;
    int seen;
    int waited;
    wait_cpu_idle(20000);
    wait_network_idle(3000);
    network_hold = 1;
    network_release = 0;
    for (int i = 0; i < CHANNEL_CREDITS - flits_out; i++)
      held.push_back(cpu_read(8'h50, {SEG_A, 32'h0400_0000 + 32'(i) * 64}, 8'd0, 3'd4, 2'd1));
    while (network_held_flits < CHANNEL_CREDITS - flits_out) @(posedge clk_core);
    write = cpu_write(8'h51, {SEG_A, 32'h8400_0000 + 32'(flits_out) * 64}, 8'd3, 3'd4, 2'd1);
    route = route_through(segment_current[SEG_A], write.address, 8'd3, 3'd4, 2'd1, 1);
    original = remote_block(route.dest, route.remote);

    // a bridge that sends a packet only whole gets the credits for it after a while
    seen = 0;
    waited = 0;
    while (seen < flits_out) begin
      @(posedge clk_core);
      header = head_t'(noc_rqo_head);
      if (noc_rqo_valid && header.opcode == OP_STORE64 && (header.first || seen > 0)) seen++;
      waited++;
      if (waited == 200) network_release = 3 - flits_out;
      if (waited > 3000) fail("the STORE64 was never sent");
    end
    #(core_period * 0.3);
    if (write.sent) fail("bench: the STORE64 went out whole before the core reset");
    assert_core_reset_now(16);
    network_hold = 0;
    wait_open(600);
    wait_cycles(20);
    if (remote_block(route.dest, route.remote) != original)
      fail("a STORE64 cut by a core reset changed remote memory");

    // the next packets on noc_rqo stand alone
    later = cpu_write(8'h52, write.address, 8'd3, 3'd4, 2'd1);
    void'(cpu_write(8'h52, write.address + 40'h10, 8'd0, 3'd4, 2'd1));
    void'(cpu_read(8'h53, {SEG_A, 32'h0400_1000}, 8'd3, 3'd4, 2'd1));
    while (!later.done) @(posedge clk_core);
    check = cpu_read(8'h53, write.address, 8'd3, 3'd4, 2'd1);
    wait_read(check, 5000);
    wait_cpu_idle(5000);
  endtask

  // the target gets the start of a STORE64, then a core reset
  task automatic truncated_store_at_target(int data_flits, int delay);
    target_request header;
    logic [47:0] address;
    address = LOCAL_PLAIN + 48'h5_0000 + 48'(data_flits) * 48'h100 + 48'(delay) * 48'h1000;
    wait_target_idle(20000);
    header = target_store64_header(address, data_flits);
    while (!header.sent) @(posedge clk_core);
    wait_cycles(delay);
    core_reset(16);
    wait_open(600);

    // memory is unchanged, and the packets after the reset are taken as sent
    if (target_read(address) == null) fail("bench: read after the cut STORE64 refused");
    wait_target_idle(5000);
    if (target_store64(address, 64'hFFFF_0000_FFFF_00FF, {random_256(), random_256()}) == null)
      fail("bench: STORE64 after the cut STORE64 refused");
    void'(target_store(LOCAL_PLAIN + 48'h5_0040 + 48'(delay) * 48'h1000, 16'hFFFF, random_128()));
    void'(target_read(address + 48'h80));
    wait_target_idle(5000);
    void'(target_read(address));
    wait_target_idle(5000);
  endtask

  // With no credit returned, the bridge must send exactly eight flits on noc_rqo and on noc_rso.
  task automatic check_bridge_credits(int round);
    wait_cycles(60);
    network_hold = 1;
    network_release = 0;
    rso_hold = 1;
    for (int i = 0; i < 10; i++)
      void'(cpu_read(8'h90 + 8'(i), {SEG_A, 32'h0600_0000 + 32'(round) * 32'h1000 + 32'(i) * 64}, 8'd0, 3'd4, 2'd1));
    for (int i = 0; i < 6; i++)
      void'(target_read(LOCAL_PLAIN + 48'h8_0000 + 48'(round) * 48'h1000 + 48'(i) * 64));
    wait_cycles(300);
    if (network_held_flits != CHANNEL_CREDITS)
      fail($sformatf("bridge sent %0d flits on noc_rqo with no credit returned, expected 8 (Interface, Channels and credits)",
                     network_held_flits));
    if (target_rso_buffered != CHANNEL_CREDITS)
      fail($sformatf("bridge sent %0d flits on noc_rso with no credit returned, expected 8 (Interface, Channels and credits)",
                     target_rso_buffered));
    network_hold = 0;
    rso_hold = 0;
    wait_cpu_idle(5000);
    wait_target_idle(5000);
  endtask

  // a router that grants more than eight credits: the bridge's senders never hold more than eight
  task automatic extra_credits(int round);
    wait_cpu_idle(20000);
    wait_target_idle(20000);
    wait_network_idle(3000);
    wait_cycles(20);
    extra_rqo_credits = 2;
    extra_rso_credits = 2;
    check_bridge_credits(round);
  endtask

  task automatic staggered_resets();
    int offsets[7];
    offsets = '{-15, -9, -3, 0, 4, 10, 15};
    foreach (offsets[i]) begin
      cpu_traffic = 1;
      target_traffic = 1;
      wait_cycles(150 + int'(random_below(150)));
      cpu_traffic = 0;
      target_traffic = 0;
      staggered_core_reset(16, offsets[i]);
      wait_open(600);
      check_bridge_credits(i);
    end
  endtask

  task automatic reset_mid_traffic();
    read_record first_read;
    write_record first_write;
    cpu_traffic = 1;
    target_traffic = 1;
    wait_cycles(400 + int'(random_below(300)));
    cpu_traffic = 0;
    target_traffic = 0;
    fork
      core_reset(16);
      begin
        wait_cycles(3);
        first_read = cpu_read(8'h11, {SEG_A, 32'h0500_0000}, 8'd3, 3'd4, 2'd1);
        first_write = cpu_write(8'h12, {SEG_A, 32'h8500_0000}, 8'd0, 3'd4, 2'd1);
        void'(target_read(LOCAL_PLAIN + 48'h6_0000));
      end
    join
    wait_open(600);
    for (int i = 0; i < 24; i++)
      void'(cpu_read(8'(i), {SEG_A, 32'h0500_1000 + 32'(i) * 64}, 8'd3, 3'd4, 2'd1));
    wait_read(first_read, 5000);
    if (first_read.error_seen) fail("the read offered in the first cycle after the core reset failed");
    while (!first_write.done) @(posedge clk_core);
    if (first_write.error_seen) fail("the write offered in the first cycle after the core reset failed");
    cpu_traffic = 1;
    target_traffic = 1;
    wait_cycles(800);
    cpu_traffic = 0;
    target_traffic = 0;
    wait_cpu_idle(20000);
    wait_target_idle(20000);
  endtask

  // A core reset with nearly every tag waiting, after which all 128 tags must be free. The tags are taken again only
  // after three ticks of 512 cycles, so that a waiting state kept through the reset would have timed out by then
  // and would still be in its hold.
  task automatic reset_with_tags_in_use();
    int saved_min;
    int saved_max;
    longint released;
    wait_cpu_idle(20000);
    wait_network_idle(3000);
    set_timeout(16'd2);
    saved_min = network_delay_min;
    saved_max = network_delay_max;
    network_delay_min = 200;
    network_delay_max = 600;
    for (int i = 0; i < BRIDGE_TAGS + 12; i++)
      void'(cpu_read(8'(i % 16), {SEG_A, 32'h0520_0000 + 32'(i) * 64}, 8'(i % 4), 3'd4, 2'd1));
    wait_tags_in_use(BRIDGE_TAGS - 8);
    wait_cycles(int'(random_below(60)));
    core_reset(16);
    released = cycle;
    wait_open(600);
    latency_probes(2);
    while (cycle < released + 3 * 512 + 200) @(posedge clk_core);
    fill_every_tag(32'h0540_0000, 16, 300, 700);
    network_delay_min = saved_min;
    network_delay_max = saved_max;
    set_timeout(TIMEOUT_RESET);
  endtask

  // A core reset with nearly every tag waiting, and 130 reads offered back to back from the cycle the bridge opens.
  // TIMEOUT stays at its reset value, so no tick falls in this window and a waiting state kept through the reset
  // cannot time out and free its tag.
  task automatic refill_at_open();
    read_record reads[$];
    int saved_min;
    int saved_max;
    int saved_gap;
    int waited;
    wait_cpu_idle(20000);
    wait_network_idle(3000);
    set_timeout(TIMEOUT_RESET);
    saved_min = network_delay_min;
    saved_max = network_delay_max;
    saved_gap = cpu_gap_percent;
    network_delay_min = 300;
    network_delay_max = 700;
    cpu_gap_percent = 0;
    for (int i = 0; i < BRIDGE_TAGS + 12; i++)
      void'(cpu_read(8'(i % 16), {SEG_A, 32'h0580_0000 + 32'(i) * 64}, 8'(i % 4), 3'd4, 2'd1));
    wait_tags_in_use(BRIDGE_TAGS);
    wait_cycles(int'(random_below(40)));

    // queued during the reset, so the first AR waits on the port when the readies rise
    fork
      core_reset(16);
      begin
        wait_cycles(3);
        for (int i = 0; i < BRIDGE_TAGS + SKID_ENTRIES; i++)
          reads.push_back(cpu_read(8'(i % 16), {SEG_A, 32'h05A0_0000 + 32'(i) * 64}, 8'(random_below(4)), 3'd4,
                                   2'd1));
      end
    join
    cpu_first_accept = -1;
    cpu_accepts = 0;

    waited = 0;
    while (!cpu_arready) begin
      @(posedge clk_core);
      waited++;
      if (waited > 600) fail("cpu_arready did not rise after the core reset");
    end
    if (!cpu_arvalid) fail("bench: no AR waiting when the bridge opened");
    ar_take_count = BRIDGE_TAGS + SKID_ENTRIES;
    ar_take_all = 1;

    // all 130 on consecutive cycles
    waited = 0;
    while (cpu_accepts < BRIDGE_TAGS + SKID_ENTRIES) begin
      @(posedge clk_core);
      waited++;
      if (waited > 400)
        fail($sformatf("only %0d of %0d reads taken after the core reset (Interface, Reset and start-up)",
                       cpu_accepts, BRIDGE_TAGS + SKID_ENTRIES));
    end
    ar_take_all = 0;
    if (cpu_last_accept - cpu_first_accept + 1 != BRIDGE_TAGS + SKID_ENTRIES)
      fail($sformatf("%0d reads after the core reset took %0d cycles, expected one a cycle", cpu_accepts,
                     cpu_last_accept - cpu_first_accept + 1));
    foreach (reads[i])
      if (reads[i].answered) fail("bench: a read was answered before every tag was taken");

    check_tags_distinct(reads);
    wait_cpu_idle(30000);
    foreach (reads[i])
      if (reads[i].error_seen)
        fail($sformatf("read ID %02h address %010h after the core reset got SLVERR", reads[i].id, reads[i].address));
    network_delay_min = saved_min;
    network_delay_max = saved_max;
    cpu_gap_percent = saved_gap;
  endtask

  // scan_mode bypasses the reset synchronizers, and the bridge must reset and run as in functional mode
  task automatic scan_mode_resets();
    wait_cpu_idle(20000);
    wait_target_idle(20000);
    scan_mode = 1;
    wait_cycles(20);
    reset_mid_traffic();
    ring_reset(4);
    set_node(BRIDGE_NODE);
    latency_probes(2);
    wait_cycles(20);
    scan_mode = 0;
    wait_cycles(20);
    reset_mid_traffic();
  endtask

  task automatic run_reset_core();
    power_up();
    latency_probes(2);
    network_delay_min = 100;
    network_delay_max = 300;
    memory_read_delay_max = 40;
    memory_write_delay_max = 40;
    memory_ready_percent = 60;
    cpu_traffic_percent = 60;
    target_traffic_percent = 40;
    reset_mid_traffic();
    reset_with_tags_in_use();
    refill_at_open();
    truncated_store_at_requester(1);
    truncated_store_at_requester(2);
    truncated_store_at_target(0, 0);
    truncated_store_at_target(0, 3);
    truncated_store_at_target(1, 1);
    truncated_store_at_target(1, 4);
    staggered_resets();
    extra_credits(10);
    scan_mode_resets();
    network_delay_min = 5;
    network_delay_max = 40;
    latency_probes(2);
    finish_run();
  endtask

  // The router's receivers grant their first credit at the earliest edge that the integration rules allow, with
  // its channel ends released together with the bridge or up to 16 cycles before or after it. The bridge must count
  // all eight credits of each channel.
  task automatic check_earliest_grant(int round);
    int waited;
    waited = 0;
    while (router_rqo_grant_at < 0 || router_rso_grant_at < 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 100) fail("bench: the router granted no credits after its release");
    end
    if (router_rqo_grant_at != ROUTER_CREDIT_DELAY || router_rso_grant_at != ROUTER_CREDIT_DELAY)
      fail($sformatf("bench: first router credits %0d and %0d cycles after the release, expected %0d",
                     router_rqo_grant_at, router_rso_grant_at, ROUTER_CREDIT_DELAY));
    check_bridge_credits(round);
  endtask

  task automatic run_credits();
    int offsets[9];
    offsets = '{0, 4, 10, 16, -3, -9, -14, -15, -16};
    router_grant_delay = ROUTER_CREDIT_DELAY;
    power_up();
    check_earliest_grant(0);
    latency_probes(2);
    network_delay_max = 100;
    memory_ready_percent = 70;
    foreach (offsets[i]) begin
      cpu_traffic = 1;
      target_traffic = 1;
      wait_cycles(150 + int'(random_below(150)));
      cpu_traffic = 0;
      target_traffic = 0;
      router_rqo_grant_at = -1;
      router_rso_grant_at = -1;
      $display("credits: channel ends released %0d cycles after the bridge", offsets[i]);
      staggered_core_reset(offsets[i] < 0 ? 16 - offsets[i] : 16, offsets[i]);
      wait_open(600);
      check_earliest_grant(i + 1);
    end
    latency_probes(2);
    finish_run();
  endtask

  task automatic run_reset_ring();
    ring_request first;
    logic [31:0] value;
    read_record flaky[$];
    write_record flaky_writes[$];
    power_up();
    latency_probes(2);
    network_delay_max = 120;
    cpu_traffic = 1;
    target_traffic = 1;
    ring_traffic = 1;
    wait_cycles(300);

    // ring reset alone, and a ring access in its first cycle after release
    first = new_ring_request(4'd0, RING_READ, REG_ID, 32'h0, {4'd0, RING_READ_DATA, REG_ID, ID_VALUE}, '1);
    ring_traffic = 0;
    fork
      ring_reset(4);
      begin
        while (rst_ring_n) @(posedge clk_ring);
        ring_queue.delete();
        ring_queue.push_back(first);
      end
    join
    ring_wait(first);
    if (first.lost) fail("ring access in the first cycle after the ring reset was lost");
    read_register(REG_NODE, value);
    read_register(REG_TIMEOUT, value);
    read_register(REG_STATUS, value);
    if (!value[1]) fail("STATUS[1] reads 0 while the core runs on after a ring reset");
    wait_cycles(300);
    cpu_traffic = 0;
    target_traffic = 0;
    wait_cpu_idle(20000);
    wait_target_idle(20000);
    set_node(BRIDGE_NODE);

    // a remote node that resets drops what it holds, and those requests time out
    set_timeout(16'd1);
    network_delay_min = 100;
    network_delay_max = 200;
    for (int i = 0; i < 8; i++) begin
      flaky.push_back(cpu_read(8'h70 + 8'(i), {SEG_FLAKY, 32'h0000_1000 + 32'(i) * 64}, 8'd3, 3'd4, 2'd1));
      flaky_writes.push_back(cpu_write(8'h78 + 8'(i), {SEG_FLAKY, 32'h8000_1000 + 32'(i) * 64}, 8'd0, 3'd4, 2'd1));
    end
    wait_cycles(60);
    flaky_node_down = 1;
    wait_cycles(20);
    flaky_node_down = 0;
    foreach (flaky[i]) begin
      wait_read(flaky[i], 3000);
      if (!flaky[i].error_seen && !flaky[i].answered) fail("a read dropped by its node completed with OKAY");
    end
    wait_cpu_idle(5000);
    for (int i = 0; i < 4; i++)
      void'(cpu_read(8'h70 + 8'(i), {SEG_FLAKY, 32'h0000_2000 + 32'(i) * 64}, 8'd3, 3'd4, 2'd1));
    wait_cpu_idle(5000);
    network_delay_min = 5;
    network_delay_max = 40;
    set_timeout(TIMEOUT_RESET);
    finish_run();
  endtask

  task automatic run_reset_both();
    power_up();
    latency_probes(2);
    network_delay_max = 150;
    memory_ready_percent = 70;
    for (int round = 0; round < 5; round++) begin
      void'($urandom(seed + 7919 * (round + 1)));
      cpu_traffic = 1;
      target_traffic = 1;
      ring_traffic = 1;
      cpu_traffic_errors = chance(50);
      wait_cycles(200 + int'(random_below(600)));
      cpu_traffic = 0;
      target_traffic = 0;
      ring_traffic = 0;
      fork
        core_reset(16);
        begin
          wait_cycles(int'(random_below(3)));
          ring_reset(4);
        end
      join
      bridge_node = '0;
      wait_open(600);
      set_node(BRIDGE_NODE);
      set_timeout(TIMEOUT_RESET);
      cpu_traffic = 1;
      target_traffic = 1;
      wait_cycles(300);
      cpu_traffic = 0;
      target_traffic = 0;
      wait_cpu_idle(20000);
      wait_target_idle(20000);
    end
    latency_probes(2);
    finish_run();
  endtask

  task automatic run_reset_phase();
    segment_t entries [2];
    ring_request index_write;
    int current;
    int which;
    int outcomes [2][2];
    logic [7:0] index;
    outcomes = '{'{0, 0}, '{0, 0}};
    power_up();
    latency_probes(2);
    network_delay_min = 3;
    network_delay_max = 8;
    index = 8'h30;
    entries[0] = make_segment(1, 1, 1, NODE_A, 48'h0000_2000_0000, 32'h0000_0FFF);
    entries[1] = make_segment(1, 1, 1, NODE_B, 48'h0000_3000_0000, 32'h000F_FFFF);
    write_segment(index, entries[0]);
    current = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 48; offset++) begin
        wait_transfer_done();
        stage_segment(entries[1 - current]);
        segment_previous[index] = entries[current];
        segment_current[index] = entries[1 - current];
        segment_changing[index] = 1;
        transfer_pending = 1;
        index_write = ring_packet(4'd0, RING_WRITE, REG_SEGMENT_INDEX, {24'd0, index},
                                  {4'd0, RING_WRITE_ACK, REG_SEGMENT_INDEX, 24'd0, index}, '1);
        while (index_write.due < 0) @(posedge clk_core);
        @(posedge clk_ring);
        wait_cycles(offset);
        #(core_period * real'(random_below(1000)) / 1000.0);
        if (kind == 0) begin
          assert_core_reset_now(16);
          wait_open(600);
        end else begin
          assert_ring_reset_now(4);
          set_node(BRIDGE_NODE);
        end
        wait_transfer_done();
        if (!index_write.done) fail("bench: INDEX write still in flight");
        probe_entry(index, which);
        outcomes[kind][which]++;
        if (which == 0) current = 1 - current;
        segment_current[index] = entries[current];
        segment_changing[index] = 0;
        transfer_pending = 0;
      end

    $display("reset_phase: core reset %0d new, %0d old; ring reset %0d new, %0d old", outcomes[0][0], outcomes[0][1],
             outcomes[1][0], outcomes[1][1]);

    // the transfer still works afterwards
    write_segment(index, entries[1 - current]);
    probe_entry(index, which);
    if (which != 0) fail("segment write after the reset sweep did not take effect");
    finish_run();
  endtask

  // The router serves each noc_rqo flit as it arrives but returns no credit for 2,000 cycles from the acceptance of a
  // request that waits behind the flits that used the credits: a 64-byte read, a single-beat write, or a STORE64 that
  // has sent two of its flits. The request times out while its flit waits, and the flit may leave once the credits
  // come back, with its response 250 cycles later. The requests that follow then take every tag or store entry, and
  // none may take the one that the late flit carries while that response can still arrive. Those writes go to a node
  // that answers STORE_ERROR, so that an OKAY could only come from the late STORE_ACK.
  task automatic flit_after_timeout(int kind, logic [31:0] base);
    read_record victim_read;
    write_record victim_write;
    longint accepted;
    bit sent;
    longint sent_at;
    bit error_seen;
    string name;
    int ahead;
    int waited;
    wait_holds_over();
    network_delay_min = 5;
    network_delay_max = 40;
    network_credit_hold = 1;
    ahead = (kind == 2) ? CHANNEL_CREDITS - 2 : CHANNEL_CREDITS;
    for (int i = 0; i < ahead; i++)
      void'(cpu_read(8'h20 + 8'(i), {SEG_A, base + 32'(i) * 64}, 8'd0, 3'd4, 2'd1));
    waited = 0;
    while (network_rqo_credits > CHANNEL_CREDITS - ahead) begin
      @(posedge clk_core);
      waited++;
      if (waited > 300) fail("bench: the reads ahead did not use the noc_rqo credits");
    end

    if (kind == 0) begin
      victim_read = cpu_read(8'h14, {SEG_A, base + 32'h800}, 8'd3, 3'd4, 2'd1);
      while (victim_read.accepted < 0) @(posedge clk_core);
      accepted = victim_read.accepted;
    end else begin
      victim_write = cpu_write(8'h15, {SEG_A, 32'h8000_0800 + base}, (kind == 2) ? 8'd3 : 8'd0, 3'd4, 2'd1);
      while (victim_write.accepted < 0) @(posedge clk_core);
      accepted = victim_write.accepted;
    end
    while (cycle < accepted + 2000) @(posedge clk_core);

    network_delay_min = 250;
    network_delay_max = 250;
    network_credit_hold = 0;
    if (kind == 0)
      for (int i = 0; i < BRIDGE_TAGS; i++)
        void'(cpu_read(8'h20 + 8'(i % 8), {SEG_A, base + 32'h1000 + 32'(i) * 64}, 8'd0, 3'd4, 2'd1));
    else
      for (int i = 0; i < STORE_ENTRIES; i++)
        void'(cpu_write(8'h30, {SEG_ERROR, 32'h8000_1000 + base + 32'(i) * 64}, 8'd0, 3'd4, 2'd1));
    wait_cpu_idle(8 * 256);

    sent = (kind == 0) ? victim_read.sent : victim_write.sent;
    sent_at = (kind == 0) ? victim_read.sent_at : victim_write.sent_at;
    error_seen = (kind == 0) ? victim_read.error_seen : victim_write.error_seen;
    if (!error_seen)
      fail("a request that waited for a noc_rqo credit past its third tick got OKAY (Interface, Timeouts)");
    name = "STORE64";
    if (kind == 0) name = "read";
    if (kind == 1) name = "STORE";
    if (sent)
      $display("timeout_credit_wait: %s accepted at cycle %0d, its last flit sent %0d cycles later", name, accepted,
               sent_at - accepted);
    else
      $display("timeout_credit_wait: %s accepted at cycle %0d, not sent", name, accepted);
    network_delay_min = 5;
    network_delay_max = 40;
  endtask

  // A round puts one read on each tag of a block of eight while its READ flit waits for a noc_rqo credit. The bridge
  // takes the lowest free tag, so reads on the tags below the block go first and are answered only after the block is
  // taken, and eight single-beat writes use up the credits, which the network then holds back. The flits leave three
  // ticks after the timeouts, where a hold counted from the timeout alone would be over, and reads on every other tag
  // follow at once, so that a tag of the block freed while a late response can still arrive is taken again and its
  // READ flit sent.
  localparam int SWEEP_FILL_DELAY = 300;

  task automatic credit_wait_round(int round, int below, output read_record waiting[$]);
    read_record primer;
    read_record fillers[$];
    logic [31:0] base;
    longint last_accepted;
    longint last_done;
    longint last_sent;
    int ahead;
    int waited;
    base = 32'h0100_0000 + 32'(round) * 32'h0001_0000;
    waiting.delete();

    // The bridge chooses its next tag a take ahead, so that choice may predate the frees of the last round. A read
    // taken and answered first has it made again with every tag free.
    primer = cpu_read(8'h49, {SEG_A, base + 32'h6000}, 8'd0, 3'd4, 2'd1);
    wait_read(primer, 400);
    wait_cycles(8);

    // tags below the block
    for (int i = 0; i < below; i++) begin
      fillers.push_back(cpu_read(8'h40 + 8'(i % 8), {SEG_A, base + 32'(i) * 64}, 8'd0, 3'd4, 2'd1));
      fillers[$].reply_delay = SWEEP_FILL_DELAY;
    end
    waited = 0;
    while ((fillers.size() > 0 && !fillers[$].sent) || network_rqo_credits < CHANNEL_CREDITS) begin
      @(posedge clk_core);
      waited++;
      if (waited > 400) fail("bench: the reads below the swept block were not sent");
    end

    // writes use up the credits
    network_credit_hold = 1;
    for (int i = 0; i < CHANNEL_CREDITS; i++)
      void'(cpu_write(8'h48, {SEG_A, 32'h8000_0000 + base + 32'(i) * 64}, 8'd0, 3'd4, 2'd1));
    waited = 0;
    while (network_rqo_credits > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 300) fail("bench: the writes did not use the noc_rqo credits");
    end

    // the block
    for (int k = 0; k < CHANNEL_CREDITS; k++)
      waiting.push_back(held_back_read(8'h50 + 8'(k), {SEG_A, base + 32'h4000 + 32'(k) * 64}, 8'(k % 4)));
    waited = 0;
    while (waiting[$].accepted < 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 100) fail("bench: a read of the swept block was not taken");
    end
    foreach (fillers[i])
      if (fillers[i].answered) fail("bench: a read below the swept block was answered before the block was taken");

    // each completes with SLVERR by its third tick while its flit waits
    last_accepted = 0;
    foreach (waiting[k])
      if (waiting[k].accepted > last_accepted) last_accepted = waiting[k].accepted;
    while (cycle <= last_accepted + 3 * tick_length + 40 + 4 * CHANNEL_CREDITS) @(posedge clk_core);
    last_done = 0;
    foreach (waiting[k]) begin
      if (waiting[k].sent) fail("bench: a READ flit left while the noc_rqo credits were held");
      ahead = 0;
      foreach (waiting[j])
        if (waiting[j].done && (!waiting[k].done || waiting[j].done_at < waiting[k].done_at)) ahead++;
      if (!waiting[k].done || waiting[k].done_at > waiting[k].accepted + 3 * tick_length + 40 + 4 * ahead)
        fail($sformatf("read ID %02h whose READ flit waits for a noc_rqo credit had not completed %0d cycles after acceptance, bound %0d (Interface, Timeouts)",
                       waiting[k].id, cycle - waiting[k].accepted, 3 * tick_length + 40 + 4 * ahead));
      else if (!waiting[k].error_seen)
        fail($sformatf("read ID %02h whose READ flit waited for a noc_rqo credit past its third tick got OKAY (Interface, Timeouts)",
                       waiting[k].id));
      if (waiting[k].done_at > last_done) last_done = waiting[k].done_at;
    end

    // the flits leave, and reads follow on every tag
    while (cycle < last_done + 3 * tick_length + 64) @(posedge clk_core);
    network_delay_min = 250;
    network_delay_max = 250;
    network_credit_hold = 0;
    for (int i = 0; i < BRIDGE_TAGS; i++)
      void'(cpu_read(8'h58 + 8'(i % 4), {SEG_A, base + 32'h8000 + 32'(i) * 64}, 8'd0, 3'd4, 2'd1));
    wait_cpu_idle(int'(8 * tick_length));
    network_delay_min = 5;
    network_delay_max = 40;
    last_sent = 0;
    foreach (waiting[k]) begin
      if (!waiting[k].sent) fail("bench: a READ flit held for its credit never left");
      if (waiting[k].sent_at > last_sent) last_sent = waiting[k].sent_at;
    end

    // the holds of the block end by the third tick after its flits left
    wait_network_idle(3000);
    while (cycle < last_sent + 3 * tick_length + 64) @(posedge clk_core);
  endtask

  // each round starts at the lowest tag not yet swept, and a few spare rounds make up for a block that fell short
  task automatic credit_wait_on_every_tag();
    read_record waiting[$];
    read_record swept[$];
    bit reached [BRIDGE_TAGS];
    int below;
    wait_holds_over();
    below = 0;
    for (int round = 0; round < BRIDGE_TAGS / CHANNEL_CREDITS + 4 && below < BRIDGE_TAGS; round++) begin
      credit_wait_round(round, below, waiting);
      foreach (waiting[k]) begin
        swept.push_back(waiting[k]);
        reached[waiting[k].tag] = 1;
      end
      while (below < BRIDGE_TAGS && reached[below]) below++;
    end
    $display("timeout_credit_wait: %0d reads timed out on %0d distinct tags while their READ flits waited for a credit",
             swept.size(), distinct_tags(swept));
    if (distinct_tags(swept) != BRIDGE_TAGS)
      fail($sformatf("bench: the credit-wait sweep held %0d of %0d tags", distinct_tags(swept), BRIDGE_TAGS));
  endtask

  task automatic run_timeout_credit_wait();
    power_up();
    latency_probes(2);
    set_timeout(16'd1);
    tick_length = 256;
    flit_after_timeout(0, 32'h000B_0000);
    flit_after_timeout(1, 32'h000C_0000);
    flit_after_timeout(2, 32'h000D_0000);
    credit_wait_on_every_tag();
    wait_holds_over();
    set_timeout(TIMEOUT_RESET);
    finish_run();
  endtask

  // Eight reads use the noc_rqo credits, which the router then keeps for 1,000 cycles. A STORE64 and a single-beat
  // write behind it wait for a credit with none of their flits sent, and each must get its SLVERR B by its third tick,
  // in AW order, while the flits still wait. The third tick comes at most three ticks after acceptance. The interface
  // gives the B no latency of its own, so the margin is the 7 cycles that a completion at the east edge may take to
  // reach the west edge (Latency), and one more for each B ahead in AW order. The rounds place the AW handshakes
  // in the cycles around an estimated tick, so that one of them follows a tick closely and has the latest third tick.
  localparam int CREDIT_HOLD_CYCLES = 1000;
  localparam int B_MARGIN = 7;

  task automatic store64_behind_credits(int offset, logic [31:0] base);
    write_record writes[$];
    longint released;
    longint bound;
    longint third;
    int waited;
    wait_holds_over();
    wait_after_tick(16);
    network_delay_min = 5;
    network_delay_max = 40;
    cpu_early_data = 1;
    network_credit_hold = 1;

    // reads use up the credits
    for (int i = 0; i < CHANNEL_CREDITS; i++)
      void'(cpu_read(8'h70 + 8'(i), {SEG_A, base + 32'(i) * 64}, 8'd0, 3'd4, 2'd1));
    waited = 0;
    while (network_rqo_credits > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 300) fail("bench: the reads did not use the noc_rqo credits");
    end

    // the STORE64 and the write behind it, offered near a tick
    wait_after_tick(offset - 2);
    writes.push_back(cpu_write(8'h78, {SEG_A, 32'h8000_0000 + base}, 8'd3, 3'd4, 2'd1));
    writes.push_back(cpu_write(8'h79, {SEG_A, 32'h8000_0040 + base}, 8'd0, 3'd4, 2'd1));
    waited = 0;
    while (writes[1].accepted < 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 100) fail("bench: the writes behind the reads were not taken");
    end
    released = writes[0].accepted + CREDIT_HOLD_CYCLES;
    while (cycle < released) @(posedge clk_core);

    // each B by its third tick while the flits wait
    foreach (writes[i]) begin
      if (writes[i].sent) fail("bench: a store flit left while the noc_rqo credits were held");
      bound = 3 * tick_length + B_MARGIN + i;
      if (!writes[i].done)
        fail($sformatf("write ID %02h whose store flits wait for a noc_rqo credit had no B %0d cycles after acceptance, bound %0d (Interface, Timeouts)",
                       writes[i].id, cycle - writes[i].accepted, bound));
      else if (writes[i].done_at - writes[i].accepted > bound)
        fail($sformatf("write ID %02h whose store flits wait for a noc_rqo credit got its B %0d cycles after acceptance, bound %0d (Interface, Timeouts)",
                       writes[i].id, writes[i].done_at - writes[i].accepted, bound));
      else if (!writes[i].error_seen)
        fail($sformatf("write ID %02h whose store flits waited for a noc_rqo credit past its third tick got OKAY (Interface, Timeouts)",
                       writes[i].id));
      third = next_tick(writes[i].accepted + 1) + 2 * tick_length;
      $display("store64_credit_wait: write ID %02h of %0d beats accepted %0d cycles after an estimated tick, SLVERR B %0d cycles later, %0d after the estimated third tick",
               writes[i].id, writes[i].len + 1, (writes[i].accepted - tick_phase) % tick_length,
               writes[i].done_at - writes[i].accepted, writes[i].done_at - third);
    end

    // The credits return and the late flits may leave, with their acknowledgements 250 cycles later. Writes to a
    // node that answers STORE_ERROR then take every store entry, so that an OKAY could only come from a late one.
    network_delay_min = 250;
    network_delay_max = 250;
    network_credit_hold = 0;
    for (int i = 0; i < STORE_ENTRIES; i++)
      void'(cpu_write(8'h7A, {SEG_ERROR, 32'h8000_1000 + base + 32'(i) * 64}, 8'd0, 3'd4, 2'd1));
    wait_cpu_idle(8 * 256);
    foreach (writes[i])
      if (writes[i].sent)
        $display("store64_credit_wait: write ID %02h, its last flit sent %0d cycles after the credits returned",
                 writes[i].id, writes[i].sent_at - released);
      else
        $display("store64_credit_wait: write ID %02h, not sent", writes[i].id);
    network_delay_min = 5;
    network_delay_max = 40;
    cpu_early_data = 0;
  endtask

  task automatic run_store64_credit_wait();
    power_up();
    latency_probes(2);
    set_timeout(16'd1);
    tick_length = 256;
    find_tick_phase();
    for (int offset = -2; offset <= 2; offset++)
      store64_behind_credits(offset, 32'h000F_0000 + 32'(offset + 2) * 32'h0001_0000);
    wait_holds_over();
    set_timeout(TIMEOUT_RESET);
    finish_run();
  endtask

  // While set, an AW offered must be taken within AW_WAIT_LIMIT cycles whenever AW_OPEN_LIMIT writes or fewer are
  // outstanding, which leaves store entries free even with one of them in its timeout hold.
  localparam int AW_WAIT_LIMIT = 64;
  localparam int AW_OPEN_LIMIT = STORE_ENTRIES - 4;
  bit aw_watch;
  int aw_refused;

  initial begin
    aw_watch = 0;
    aw_refused = 0;
  end

  always @(posedge clk_core) begin
    if (aw_watch && rst_core_n && cpu_awvalid && !cpu_awready && cpu_writes_open <= AW_OPEN_LIMIT)
      aw_refused++;
    else
      aw_refused = 0;
    if (aw_refused >= AW_WAIT_LIMIT)
      fail($sformatf("cpu_awready held at 0 for %0d cycles with an AW offered and %0d writes outstanding, one store entry in its timeout hold (Interface, Writes)",
                     aw_refused, cpu_writes_open));
  end

  // A write to a node that never answers times out and keeps its store entry for the hold, or for good while
  // TIMEOUT is 0. Then 70 writes of 64 bytes, with AW and W offered in every cycle, must take the other entries and
  // get their B in AW order.
  task automatic writes_past_held_entry(bit stop_tick, logic [31:0] base);
    write_record held;
    write_record writes[$];
    longint first;
    int done;
    int waited;
    wait_holds_over();
    held = cpu_write(8'h45, {SEG_SILENT, base}, 8'd0, 3'd4, 2'd1);
    waited = 0;
    while (!held.done) begin
      @(posedge clk_core);
      waited++;
      if (waited > 8 * 256) fail("a write to a node that never answers did not time out");
    end
    if (!held.error_seen) fail("a write to a node that never answers got OKAY");

    // the hold lasts at least two ticks from the timeout, so TIMEOUT 0 lands inside it
    if (stop_tick) begin
      set_timeout(16'd0);
      if (cycle - held.done_at > 400) fail("bench: TIMEOUT 0 reached the core after the hold may have ended");
    end

    aw_watch = 1;
    first = cycle;
    for (int i = 0; i < 70; i++)
      writes.push_back(cpu_write(8'(i), {SEG_A, base + 32'h1000 + 32'(i) * 64}, 8'd3, 3'd4, 2'd1));
    done = 0;
    while (done < writes.size()) begin
      @(posedge clk_core);
      done = 0;
      foreach (writes[i])
        if (writes[i].done) done++;
      if (cycle > first + 3000)
        fail($sformatf("%0d of %0d writes done in 3000 cycles, one store entry in its timeout hold (Interface, Writes)",
                       done, writes.size()));
    end
    aw_watch = 0;
    foreach (writes[i])
      if (writes[i].error_seen) fail($sformatf("write ID %02h past the held store entry got SLVERR", writes[i].id));
    $display("store_entry_hold: %0d writes with TIMEOUT %0d done in %0d cycles", writes.size(), stop_tick ? 0 : 1,
             cycle - first);
  endtask

  task automatic run_store_entry_hold();
    power_up();
    latency_probes(2);
    set_timeout(16'd1);
    network_delay_min = 50;
    network_delay_max = 150;
    cpu_early_data = 1;
    writes_past_held_entry(1, 32'h8006_0000);
    set_timeout(16'd1);
    writes_past_held_entry(0, 32'h8007_0000);
    wait_holds_over();
    set_timeout(TIMEOUT_RESET);
    finish_run();
  endtask

  // first cycle after a core release in which the bridge takes a transfer or grants a credit
  longint opened_at;

  initial opened_at = -1;

  always @(posedge clk_core)
    if (!rst_core_n)
      opened_at = -1;
    else if (opened_at < 0 && (cpu_awready || cpu_wready || cpu_arready || noc_rsi_credit || noc_rqi_credit))
      opened_at = cycle;

  // Both resets at their minimum length, the ring's asserted lead clk_core cycles before the core's release and held
  // ring_length clk_ring cycles, from NODE BRIDGE_NODE and TIMEOUT 1. The bridge must open with the configuration that
  // the ring sends after its release, NODE 0 and TIMEOUT 0x100.
  task automatic ring_reset_at_core_release(int lead, int ring_length);
    read_record probe;
    read_record silent;
    head_t head;
    logic [31:0] value;
    longint waited;
    set_node(BRIDGE_NODE);
    set_timeout(16'd1);
    wait_cpu_idle(20000);
    wait_network_idle(3000);
    fork
      core_reset(16);
      begin
        @(negedge rst_core_n);
        repeat (16 - lead) @(posedge clk_core);
        #0.1;
        assert_ring_reset_now(ring_length);
        if (opened_at >= 0)
          fail($sformatf("the bridge opened %0d cycles after the core release while rst_ring_n was still low, so not with a configuration sent after the ring's release (Interface, Reset and start-up)",
                         opened_at - core_released_edge));
      end
    join
    bridge_node = '0;
    timeout_floor = 2 * 256 * longint'(TIMEOUT_RESET);
    wait_open(600);
    $display("reset_config_phase: ring reset %0d cycles before the core release for %0d ring cycles, open %0d cycles after the release",
             lead, ring_length, opened_at - core_released_edge);
    read_register(REG_NODE, value);
    read_register(REG_TIMEOUT, value);

    // the node identifier, seen as the src of a request flit before the network model takes it
    probe = cpu_read(8'h3D, {SEG_A, 32'h000E_0000 + 32'(lead * 64 + ring_length) * 64}, 8'd3, 3'd4, 2'd1);
    waited = 0;
    while (!noc_rqo_valid) begin
      @(negedge clk_core);
      waited++;
      if (waited > 200) fail("the read after both resets sent no READ flit");
    end
    head = head_t'(noc_rqo_head);
    if (head.src != '0)
      fail($sformatf("the first request after both resets left with src %03h, expected 000: the bridge opened with the NODE from before the ring reset, not the one sent after the ring's release (Interface, Reset and start-up)",
                     head.src));
    wait_read(probe, 2000);

    // the tick, from a read to a node that never answers, which must not time out within four ticks of TIMEOUT 1
    silent = cpu_read(8'h3E, {SEG_SILENT, 32'h000E_0000 + 32'(lead * 64 + ring_length) * 64}, 8'd0, 3'd4, 2'd1);
    while (silent.accepted < 0) @(posedge clk_core);
    while (cycle < silent.accepted + 4 * 256 + 100) begin
      @(negedge clk_core);
      if (cpu_rvalid)
        fail($sformatf("a read to a node that never answers ended %0d cycles after acceptance: the bridge runs with the TIMEOUT from before the ring reset, not 0x100 sent after the ring's release (Interface, Reset and start-up)",
                       cycle - silent.accepted));
    end
    set_node(BRIDGE_NODE);
    set_timeout(16'd1);
    wait_read(silent, 4 * 256 + 200);
    if (!silent.error_seen) fail("a read to a node that never answers got OKAY");
  endtask

  task automatic run_reset_config_phase();
    power_up();
    latency_probes(2);
    ring_reset_at_core_release(1, 4);
    ring_reset_at_core_release(0, 4);
    ring_reset_at_core_release(1, 20);
    ring_reset_at_core_release(0, 20);
    wait_holds_over();
    set_timeout(TIMEOUT_RESET);
    finish_run();
  endtask

  // requests taken at the port in a window of cycles
  bit accept_watch;
  int window_reads;
  int window_writes;

  initial begin
    accept_watch = 0;
    window_reads = 0;
    window_writes = 0;
  end

  always @(posedge clk_core)
    if (accept_watch && rst_core_n) begin
      if (cpu_arvalid && cpu_arready) window_reads++;
      if (cpu_awvalid && cpu_awready) window_writes++;
    end

  task automatic count_accepts(int warm_up, int window);
    wait_cycles(warm_up);
    @(negedge clk_core);
    window_reads = 0;
    window_writes = 0;
    accept_watch = 1;
    repeat (window) @(negedge clk_core);
    accept_watch = 0;
  endtask

  task automatic run_write_rate();
    longint cycles;
    int waited;
    power_up();
    latency_probes(2);

    // 64 single-beat writes within the store entries, to lane 0 of consecutive blocks and then to random lanes
    network_round_trip_fixed = 1;
    cpu_early_data = 1;
    for (int lanes = 0; lanes < 2; lanes++) begin
      single_beat_burst(1, STORE_ENTRIES, 32'h8300_0000 + 32'(lanes) * 32'h1_0000, lanes == 1, cycles);
      $display("write_rate: %0d single-beat writes to lane %s taken in %0d cycles", STORE_ENTRIES,
               (lanes == 1) ? string'("at random") : string'("0"), cycles);
      if (cycles != STORE_ENTRIES)
        fail($sformatf("%0d single-beat writes offered in every cycle were taken in %0d cycles, expected %0d (Interface, CPU port)",
                       STORE_ENTRIES, cycles, STORE_ENTRIES));
    end

    // Single-beat writes without end, with a round trip of 10 cycles. The skid register lets acceptance at the port
    // run up to two requests away from translation over a window.
    network_round_trip_fixed = 0;
    network_delay_min = 10;
    network_delay_max = 10;
    stream_single_writes = 1;
    count_accepts(300, 1000);
    $display("write_rate: %0d single-beat writes taken in 1000 cycles", window_writes);
    if (window_writes < 1000 - SKID_ENTRIES)
      fail($sformatf("%0d single-beat writes offered in every cycle taken in 1000 cycles, expected one a cycle (Interface, CPU port)",
                     window_writes));

    // Reads that fail their checks join them, offered in every cycle. They send nothing to the network, so the writes
    // never wait for a store entry or for the response channel, and both kinds always wait at translation. It must
    // then take one request a cycle, in turn, and the two skid registers can hold four between port and translation.
    stream_failing_reads = 1;
    count_accepts(500, 2000);
    $display("write_rate: %0d failing reads and %0d writes taken in 2000 cycles", window_reads, window_writes);
    if (window_reads + window_writes < 2000 - 2 * SKID_ENTRIES)
      fail($sformatf("%0d reads and %0d writes offered in every cycle taken in 2000 cycles, expected one request a cycle (Interface, CPU port)",
                     window_reads, window_writes));
    if (window_writes < window_reads - 2 * SKID_ENTRIES)
      fail($sformatf("%0d writes and %0d reads taken in 2000 cycles with both offered in every cycle: writes must take their turns (Interface, CPU port)",
                     window_writes, window_reads));
    stream_failing_reads = 0;

    // Reads to a node that never answers take every tag, two more wait in the skid register and another is offered
    // behind them. A read that waits for a tag must leave every turn to the writes. A tick of 768 cycles keeps their
    // timeouts out of the window and the run short.
    stream_single_writes = 0;
    wait_cpu_idle(20000);
    set_timeout(16'd3);
    stream_single_writes = 1;
    for (int i = 0; i < BRIDGE_TAGS + SKID_ENTRIES + 1; i++)
      void'(cpu_read(8'h50 + 8'(i % 16), {SEG_SILENT, 32'h0005_0000 + 32'(i) * 64}, 8'd0, 3'd4, 2'd1));
    waited = 0;
    while (cpu_reads_open < BRIDGE_TAGS + SKID_ENTRIES) begin
      @(posedge clk_core);
      waited++;
      if (waited > 2000) fail($sformatf("only %0d reads taken with every tag free", cpu_reads_open));
    end
    count_accepts(0, 1000);
    $display("write_rate: %0d writes taken in 1000 cycles with every tag in use and reads waiting", window_writes);
    if (window_writes < 1000 - SKID_ENTRIES)
      fail($sformatf("%0d single-beat writes offered in every cycle taken in 1000 cycles while reads wait for a tag, expected one a cycle (Interface, CPU port)",
                     window_writes));
    stream_single_writes = 0;
    wait_cpu_idle(30000);
    wait_holds_over();
    set_timeout(TIMEOUT_RESET);
    network_delay_min = 5;
    network_delay_max = 40;
    finish_run();
  endtask

  // a run may chain tests, named with commas between them, each from its own power-up
  function automatic void split_test_name();
    int start;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        test_parts.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin
    clear_bench_state();
    reset_ring_model();
    rst_core_n = 0;
    rst_ring_n = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 200000;
    split_test_name();
    foreach (test_parts[i]) begin
      part = i;
      if (part > 0) begin
        default_settings();
        default_traffic();
      end
      case (test_parts[i])
        "workload": run_workload();
        "ordering": run_ordering();
        "atomics": run_atomics();
        "errors": run_errors();
        "backpressure": run_backpressure();
        "config": run_config();
        "reset_core": run_reset_core();
        "reset_ring": run_reset_ring();
        "reset_both": run_reset_both();
        "reset_phase": run_reset_phase();
        "credits": run_credits();
        "timeouts": run_timeouts();
        "timeout_credit_wait": run_timeout_credit_wait();
        "store64_credit_wait": run_store64_credit_wait();
        "store_entry_hold": run_store_entry_hold();
        "reset_config_phase": run_reset_config_phase();
        "write_rate": run_write_rate();
        default: fail($sformatf("unknown test %s", test_parts[i]));
      endcase
    end
  end

endmodule
