module gab_tb_memory
  import gab_pkg::*;
  import gab_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic awvalid,
  output logic awready,
  input  logic [5:0] awid,
  input  logic [47:0] awaddr,
  input  logic [7:0] awlen,
  input  logic [2:0] awsize,
  input  logic [1:0] awburst,

  input  logic wvalid,
  output logic wready,
  input  logic [255:0] wdata,
  input  logic [31:0] wstrb,
  input  logic wlast,

  output logic bvalid,
  input  logic bready,
  output logic [5:0] bid,
  output logic [1:0] bresp,

  input  logic arvalid,
  output logic arready,
  input  logic [5:0] arid,
  input  logic [47:0] araddr,
  input  logic [7:0] arlen,
  input  logic [2:0] arsize,
  input  logic [1:0] arburst,

  output logic rvalid,
  input  logic rready,
  output logic [5:0] rid,
  output logic [255:0] rdata,
  output logic [1:0] rresp,
  output logic rlast
);

  class memory_read;
    logic [5:0] id;
    logic [47:0] address;
    int beats;
    int sent;
    logic [255:0] data[$];
    logic [1:0] resp[$];
    longint ready_at;
    bit atomic;
  endclass

  class memory_write;
    logic [47:0] address;
    int beats;
    int received;
    logic [255:0] data[$];
    logic [31:0] strobes[$];
    longint ready_at;
    bit atomic;
    bit answered;
  endclass

  memory_read reads[$];
  memory_read beat_owner;
  memory_write writes[$];
  logic [255:0] early_data[$];
  logic [31:0] early_strobes[$];
  logic early_last[$];
  int writes_unanswered;
  int atomics_in_flight;
  bit atomic_block [longint];
  bit atomic_written [longint];
  int stall;
  bit was_reset;

  // requests that wait must hold
  bit ar_waiting;
  logic [5:0] ar_held_id;
  logic [47:0] ar_held_address;
  logic [7:0] ar_held_len;
  bit aw_waiting;
  bit aw_waited;
  logic [47:0] aw_held_address;
  logic [7:0] aw_held_len;
  bit w_waiting;
  logic [255:0] w_held_data;
  logic [31:0] w_held_strobes;

  initial begin
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
    beat_owner = null;
    writes_unanswered = 0;
    atomics_in_flight = 0;
    stall = 0;
    was_reset = 1;
    ar_waiting = 0;
    aw_waiting = 0;
    aw_waited = 0;
    w_waiting = 0;
  end

  function automatic longint block_of(logic [47:0] address);
    return longint'(address >> 6);
  endfunction

  task automatic take_read();
    memory_read read;
    longint word;
    if (sentinel(araddr))
      fail($sformatf("memory read at %012h, where nothing may reach memory", araddr));
    if (arlen == 8'd1) begin
      if (arsize != 3'd5 || arburst != 2'd1 || araddr[5:0] != 6'd0)
        fail($sformatf("READ at memory: arsize %0d, arburst %0d, araddr %012h (Interface, Target)", arsize, arburst, araddr));
    end else if (arlen == 8'd0) begin
      if (arsize != 3'd5 || araddr[4:0] != 5'd0)
        fail($sformatf("atomic read at memory: arsize %0d, araddr %012h (Interface, Target)", arsize, araddr));
    end else begin
      fail($sformatf("memory read with arlen %0d", arlen));
    end
    if (atomic_block.exists(block_of(araddr)))
      fail($sformatf("memory read at %012h while an atomic to that block is in flight", araddr));

    read = new();
    read.id = arid;
    read.address = araddr;
    read.beats = int'(arlen) + 1;
    read.sent = 0;
    read.atomic = (arlen == 8'd0);
    read.ready_at = cycle + 1 + memory_read_delay_min + longint'(random_below(memory_read_delay_max - memory_read_delay_min + 1));
    if (memory_block_delay.exists(block_of(araddr))) read.ready_at = cycle + 1 + memory_block_delay[block_of(araddr)];
    word = longint'(araddr >> 5);
    for (int beat = 0; beat < read.beats; beat++) begin
      read.data.push_back(local_word(word + beat));
      read.resp.push_back(2'b00);
    end
    if (read_poisoned(araddr)) read.resp[random_below(read.beats)] = 2'b10;
    if (memory_log_reads) memory_read_log.push_back(araddr);

    // an atomic reads only after every earlier write has its response, including an AW still waiting for awready
    if (read.atomic && writes_unanswered + int'(aw_waited) != 0)
      fail($sformatf("atomic read at %012h issued with %0d earlier writes unanswered (Interface, Target)",
                     araddr, writes_unanswered + int'(aw_waited)));

    // an atomic whose read fails may skip its write, so only the others are followed
    if (read.atomic && !read_poisoned(araddr)) begin
      atomics_in_flight++;
      if (atomics_in_flight > 16)
        fail("more than 16 atomics in flight at memory");
      atomic_block[block_of(araddr)] = 1;
    end
    reads.push_back(read);
  endtask

  task automatic take_write_address();
    memory_write write;
    longint block;
    if (sentinel(awaddr))
      fail($sformatf("memory write at %012h, where nothing may reach memory", awaddr));
    if (awid != 6'd0 || awsize != 3'd5 || awlen > 8'd1 || (awlen == 8'd1 && (awburst != 2'd1 || awaddr[5:0] != 6'd0))
        || awaddr[4:0] != 5'd0)
      fail($sformatf("memory write: awid %0d, awlen %0d, awsize %0d, awburst %0d, awaddr %012h (Interface, Target)",
                     awid, awlen, awsize, awburst, awaddr));
    write = new();
    write.address = awaddr;
    write.beats = int'(awlen) + 1;
    write.received = 0;
    write.answered = 0;
    write.atomic = 0;
    block = block_of(awaddr);
    if (atomic_block.exists(block)) begin
      if (atomic_written.exists(block) || awlen != 8'd0)
        fail($sformatf("memory write at %012h while an atomic to that block is in flight", awaddr));
      atomic_written[block] = 1;
      write.atomic = 1;
    end
    while (early_data.size() > 0 && write.received < write.beats) begin
      add_beat(write, early_data.pop_front(), early_strobes.pop_front(), early_last.pop_front());
    end
    writes.push_back(write);
    writes_unanswered++;
  endtask

  task automatic add_beat(memory_write write, logic [255:0] data, logic [31:0] strobes, logic last);
    write.data.push_back(data);
    write.strobes.push_back(strobes);
    write.received++;
    if (last != (write.received == write.beats))
      fail("mem_wlast on the wrong beat");
    if (write.atomic && !(strobes inside {32'h0000_00FF, 32'h0000_FF00, 32'h00FF_0000, 32'hFF00_0000}))
      fail($sformatf("atomic write strobes %08h are not one 8-byte word", strobes));
    if (write.beats == 1 && strobes[31:16] != 16'd0 && strobes[15:0] != 16'd0)
      fail($sformatf("single-beat write strobes %08h span both 16-byte lanes", strobes));
    if (write.received == write.beats)
      write.ready_at = cycle + 1 + longint'(random_below(memory_write_delay_max + 1));
  endtask

  task automatic take_write_beat();
    foreach (writes[i])
      if (writes[i].received < writes[i].beats) begin
        add_beat(writes[i], wdata, wstrb, wlast);
        return;
      end
    early_data.push_back(wdata);
    early_strobes.push_back(wstrb);
    early_last.push_back(wlast);
  endtask

  // a write lands when its response is raised, so later reads may pass it
  task automatic apply(memory_write write);
    longint word;
    logic [255:0] value;
    if (write_poisoned(write.address)) return;
    for (int beat = 0; beat < write.beats; beat++) begin
      word = longint'(write.address >> 5) + beat;
      value = local_word(word);
      for (int b = 0; b < 32; b++)
        if (write.strobes[beat][b]) value[8*b +: 8] = write.data[beat][8*b +: 8];
      local_memory[word] = value;
    end
  endtask

  function automatic int pick_read();
    int ready[$];
    bit older;
    foreach (reads[i]) begin
      if (reads[i].ready_at > cycle) continue;
      older = 0;
      for (int j = 0; j < i; j++)
        if (reads[j].id == reads[i].id) older = 1;
      if (!older) ready.push_back(i);
    end
    if (ready.size() == 0) return -1;
    return ready[random_below(ready.size())];
  endfunction

  function automatic bit next_ready();
    if (stall > 0) begin
      stall--;
      return 0;
    end
    if (memory_stall_percent > 0 && chance(memory_stall_percent)) begin
      stall = 30 + int'(random_below(300));
      return 0;
    end
    return chance(memory_ready_percent);
  endfunction

  always @(posedge clk) begin
    int choice;
    if (!rst_n) begin
      reads.delete();
      writes.delete();
      early_data.delete();
      early_strobes.delete();
      early_last.delete();
      atomic_block.delete();
      atomic_written.delete();
      beat_owner = null;
      writes_unanswered = 0;
      atomics_in_flight = 0;
      ar_waiting = 0;
      aw_waiting = 0;
      aw_waited = 0;
      w_waiting = 0;
      was_reset = 1;
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
    end else begin
      was_reset = 0;

      // AXI: a request that waits keeps its valid and payload
      if (ar_waiting && !(arvalid && arid == ar_held_id && araddr == ar_held_address && arlen == ar_held_len))
        fail("mem_ar changed or dropped before it was taken");
      if (aw_waiting && !(awvalid && awaddr == aw_held_address && awlen == aw_held_len))
        fail("mem_aw changed or dropped before it was taken");
      if (w_waiting && !(wvalid && wdata == w_held_data && wstrb == w_held_strobes))
        fail("mem_w changed or dropped before it was taken");
      aw_waited = aw_waiting;
      ar_waiting = arvalid && !arready;
      ar_held_id = arid;
      ar_held_address = araddr;
      ar_held_len = arlen;
      aw_waiting = awvalid && !awready;
      aw_held_address = awaddr;
      aw_held_len = awlen;
      w_waiting = wvalid && !wready;
      w_held_data = wdata;
      w_held_strobes = wstrb;

      if (arvalid && arready) take_read();
      if (awvalid && awready) take_write_address();
      if (wvalid && wready) take_write_beat();

      // write responses in order, all on ID 0
      if (bvalid && bready) begin
        if (writes[0].atomic) begin
          atomics_in_flight--;
          atomic_block.delete(block_of(writes[0].address));
          atomic_written.delete(block_of(writes[0].address));
        end
        void'(writes.pop_front());
        writes_unanswered--;
        bvalid <= 0;
      end
      if (!(bvalid && !bready) && writes.size() > 0) begin
        if (!writes[0].answered && writes[0].received == writes[0].beats && writes[0].ready_at <= cycle) begin
          writes[0].answered = 1;
          apply(writes[0]);
          bvalid <= 1;
          bid <= 6'd0;
          bresp <= write_poisoned(writes[0].address) ? 2'b10 : 2'b00;
        end
      end

      // read beats, IDs interleaved and out of order
      if (rvalid && rready) begin
        beat_owner.sent++;
        if (beat_owner.sent == beat_owner.beats) begin
          foreach (reads[i])
            if (reads[i] == beat_owner) begin
              reads.delete(i);
              break;
            end
        end
        beat_owner = null;
        rvalid <= 0;
      end
      if (!(rvalid && !rready)) begin
        choice = pick_read();
        if (choice >= 0) begin
          beat_owner = reads[choice];
          rvalid <= 1;
          rid <= beat_owner.id;
          rdata <= beat_owner.data[beat_owner.sent];
          rresp <= beat_owner.resp[beat_owner.sent];
          rlast <= (beat_owner.sent == beat_owner.beats - 1);
        end
      end

      arready <= next_ready();
      awready <= next_ready();
      wready <= next_ready();
    end
    memory_busy = reads.size() + writes.size();
  end

endmodule
