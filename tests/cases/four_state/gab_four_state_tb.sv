`timescale 1ns/1ps

module gab_four_state_tb;

  localparam int RESET_NS = 20;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n;
  logic rst_ring_n;

  // idle inputs
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic [30:0] scan_in = '0;

  wire [30:0] scan_out;
  wire cpu_awready;
  wire cpu_wready;
  wire cpu_bvalid;
  wire [7:0] cpu_bid;
  wire [1:0] cpu_bresp;
  wire cpu_arready;
  wire cpu_rvalid;
  wire [7:0] cpu_rid;
  wire [127:0] cpu_rdata;
  wire [1:0] cpu_rresp;
  wire cpu_rlast;
  wire noc_rqo_valid;
  wire [255:0] noc_rqo_data;
  wire [40:0] noc_rqo_head;
  wire noc_rsi_credit;
  wire noc_rqi_credit;
  wire noc_rso_valid;
  wire [255:0] noc_rso_data;
  wire [40:0] noc_rso_head;
  wire mem_awvalid;
  wire [5:0] mem_awid;
  wire [47:0] mem_awaddr;
  wire [7:0] mem_awlen;
  wire [2:0] mem_awsize;
  wire [1:0] mem_awburst;
  wire mem_wvalid;
  wire [255:0] mem_wdata;
  wire [31:0] mem_wstrb;
  wire mem_wlast;
  wire mem_bready;
  wire mem_arvalid;
  wire [5:0] mem_arid;
  wire [47:0] mem_araddr;
  wire [7:0] mem_arlen;
  wire [2:0] mem_arsize;
  wire [1:0] mem_arburst;
  wire mem_rready;
  wire ring_out_valid;
  wire [47:0] ring_out_data;

  gab dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cpu_awvalid(1'b0),
    .cpu_awready(cpu_awready),
    .cpu_awid(8'd0),
    .cpu_awaddr(40'd0),
    .cpu_awlen(8'd0),
    .cpu_awsize(3'd0),
    .cpu_awburst(2'd0),
    .cpu_wvalid(1'b0),
    .cpu_wready(cpu_wready),
    .cpu_wdata(128'd0),
    .cpu_wstrb(16'd0),
    .cpu_wlast(1'b0),
    .cpu_bvalid(cpu_bvalid),
    .cpu_bready(1'b1),
    .cpu_bid(cpu_bid),
    .cpu_bresp(cpu_bresp),
    .cpu_arvalid(1'b0),
    .cpu_arready(cpu_arready),
    .cpu_arid(8'd0),
    .cpu_araddr(40'd0),
    .cpu_arlen(8'd0),
    .cpu_arsize(3'd0),
    .cpu_arburst(2'd0),
    .cpu_rvalid(cpu_rvalid),
    .cpu_rready(1'b1),
    .cpu_rid(cpu_rid),
    .cpu_rdata(cpu_rdata),
    .cpu_rresp(cpu_rresp),
    .cpu_rlast(cpu_rlast),
    .noc_rqo_valid(noc_rqo_valid),
    .noc_rqo_data(noc_rqo_data),
    .noc_rqo_head(noc_rqo_head),
    .noc_rqo_credit(1'b0),
    .noc_rsi_valid(1'b0),
    .noc_rsi_data(256'd0),
    .noc_rsi_head(41'd0),
    .noc_rsi_credit(noc_rsi_credit),
    .noc_rqi_valid(1'b0),
    .noc_rqi_data(256'd0),
    .noc_rqi_head(41'd0),
    .noc_rqi_credit(noc_rqi_credit),
    .noc_rso_valid(noc_rso_valid),
    .noc_rso_data(noc_rso_data),
    .noc_rso_head(noc_rso_head),
    .noc_rso_credit(1'b0),
    .mem_awvalid(mem_awvalid),
    .mem_awready(1'b1),
    .mem_awid(mem_awid),
    .mem_awaddr(mem_awaddr),
    .mem_awlen(mem_awlen),
    .mem_awsize(mem_awsize),
    .mem_awburst(mem_awburst),
    .mem_wvalid(mem_wvalid),
    .mem_wready(1'b1),
    .mem_wdata(mem_wdata),
    .mem_wstrb(mem_wstrb),
    .mem_wlast(mem_wlast),
    .mem_bvalid(1'b0),
    .mem_bready(mem_bready),
    .mem_bid(6'd0),
    .mem_bresp(2'd0),
    .mem_arvalid(mem_arvalid),
    .mem_arready(1'b1),
    .mem_arid(mem_arid),
    .mem_araddr(mem_araddr),
    .mem_arlen(mem_arlen),
    .mem_arsize(mem_arsize),
    .mem_arburst(mem_arburst),
    .mem_rvalid(1'b0),
    .mem_rready(mem_rready),
    .mem_rid(6'd0),
    .mem_rdata(256'd0),
    .mem_rresp(2'd0),
    .mem_rlast(1'b0),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // control outputs
  localparam int CONTROLS = 15;

  wire [CONTROLS-1:0] control = {
    cpu_awready,
    cpu_wready,
    cpu_arready,
    cpu_bvalid,
    cpu_rvalid,
    noc_rqo_valid,
    noc_rso_valid,
    noc_rsi_credit,
    noc_rqi_credit,
    mem_awvalid,
    mem_wvalid,
    mem_arvalid,
    mem_bready,
    mem_rready,
    ring_out_valid
  };

  string control_name [CONTROLS] = '{
    "cpu_awready",
    "cpu_wready",
    "cpu_arready",
    "cpu_bvalid",
    "cpu_rvalid",
    "noc_rqo_valid",
    "noc_rso_valid",
    "noc_rsi_credit",
    "noc_rqi_credit",
    "mem_awvalid",
    "mem_wvalid",
    "mem_arvalid",
    "mem_bready",
    "mem_rready",
    "ring_out_valid"
  };

  bit checking = 1'b0;
  int core_cycles = 0;
  int unknown_samples = 0;
  int failures = 0;
  int open_cycle = -1;
  int rsi_credits = 0;
  int rqi_credits = 0;
  int first_unknown [CONTROLS];
  int unknown_count [CONTROLS];

  initial begin
    foreach (first_unknown[i]) begin
      first_unknown[i] = -1;
      unknown_count[i] = 0;
    end
  end

  // outputs are sampled in the clock process just before each rising clk_core edge, because
  // a separate @(posedge) sampler races the flops of a zero-delay netlist
  task automatic sample_controls();
    logic value;

    for (int i = 0; i < CONTROLS; i++) begin
      value = control[CONTROLS-1-i];
      if (value !== 1'b0 && value !== 1'b1) begin
        if (first_unknown[i] < 0) begin
          first_unknown[i] = core_cycles;
          $display("%s = %b at %.3f ns, core cycle %0d of the check", control_name[i], value, $realtime, core_cycles);
        end
        unknown_count[i]++;
        unknown_samples++;
      end
    end

    if (open_cycle < 0 && cpu_arready === 1'b1) begin
      open_cycle = core_cycles;
    end
    rsi_credits += noc_rsi_credit === 1'b1;
    rqi_credits += noc_rqi_credit === 1'b1;
  endtask

  // clocks
  initial begin
    forever begin
      #0.555;
      if (checking) begin
        sample_controls();
      end
      clk_core = 1'b1;
      #0.556;
      clk_core = 1'b0;
    end
  end

  // the ring clock is offset so that its edges do not meet the core sampling points
  initial begin
    #0.3;
    forever begin
      #2.0;
      clk_ring = ~clk_ring;
    end
  end

  // ring packets
  function automatic logic [47:0] ring_packet(logic [1:0] command, logic [9:0] address, logic [31:0] data);
    return {4'd0, command, address, data};
  endfunction

  task automatic ring_transfer(string what, logic [47:0] request, logic [47:0] expected);
    logic seen;

    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = request;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    seen = 1'b0;
    for (int i = 0; i < 8 && !seen; i++) begin
      @(negedge clk_ring);
      if ($isunknown(ring_out_valid)) begin
        $display("ring %s: ring_out_valid = %b", what, ring_out_valid);
        failures++;
        return;
      end
      seen = ring_out_valid;
    end

    if (!seen) begin
      $display("ring %s: no response within 8 ring cycles", what);
      failures++;
    end else if ($isunknown(ring_out_data)) begin
      $display("ring %s: response data unknown (%h)", what, ring_out_data);
      failures++;
    end else if (ring_out_data !== expected) begin
      $display("ring %s: response %h, expected %h", what, ring_out_data, expected);
      failures++;
    end else begin
      $display("ring %s: response %h", what, ring_out_data);
    end
  endtask

  // reset and run
  initial begin
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;

    #(RESET_NS);
    #0.2;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("resets released at %.3f ns", $realtime);

    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;
  end

  initial begin
    wait (checking);
    repeat (4) @(posedge clk_ring);
    ring_transfer("write NODE", ring_packet(2'd1, 10'h001, 32'h0000_002a), ring_packet(2'd3, 10'h001, 32'h0000_002a));
    ring_transfer("read ID", ring_packet(2'd0, 10'h000, 32'h0), ring_packet(2'd2, 10'h000, 32'h6761_6201));
  end

  initial begin
    wait (checking);
    while (core_cycles < RUN_CYCLES) begin
      @(posedge clk_core);
      core_cycles++;
    end
    #0.1;

    foreach (control_name[i]) begin
      if (unknown_count[i] > 0) begin
        $display("%-15s unknown in %0d of %0d samples, first at cycle %0d", control_name[i], unknown_count[i], RUN_CYCLES, first_unknown[i]);
      end
    end

    $display("cpu_arready first 1 at check cycle %0d, credits granted on rsi %0d, on rqi %0d", open_cycle, rsi_credits, rqi_credits);

    if (unknown_samples == 0 && failures == 0) begin
      $display("FOUR-STATE PASS: %0d control outputs known at %0d clk_core edges, ring write and read answered", CONTROLS, RUN_CYCLES);
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown samples, %0d ring failures", unknown_samples, failures);
    end
    $finish;
  end

endmodule
