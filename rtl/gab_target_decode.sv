module gab_target_decode
  import gab_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // request-in flits
  input  logic rqi_valid,
  output logic rqi_ready,
  input  logic [40:0] rqi_head,
  input  logic [255:0] rqi_data,

  // entry allocation
  input  logic entry_available,
  input  logic [5:0] entry_next,
  output logic allocate,
  output logic abandon,
  output logic [5:0] abandon_entry,

  // complete requests, in arrival order
  input  logic queue_room,
  output logic push,
  output logic [5:0] push_entry,
  output logic [2:0] push_opcode,
  output logic [47:0] push_address,
  output logic [63:0] push_strobes,

  // payload macro writes, one cycle after the flit
  output logic payload_write,
  output logic payload_select,
  output logic [5:0] payload_entry,
  output logic [255:0] payload_data
);

  head_t head;
  logic accept;
  logic single;
  logic start_single;
  logic start_wide;
  logic body;
  logic good_second;
  logic good_third;

  assign head = rqi_head;
  assign rqi_ready = rst_n && entry_available && queue_room;
  assign accept = rqi_valid && rqi_ready;

  assign single = head.opcode == OP_READ || head.opcode == OP_STORE || head.opcode == OP_FETCH_ADD
    || head.opcode == OP_SWAP || head.opcode == OP_COMPARE_SWAP;

  // packet framing
  logic open;
  logic open_second;
  logic [5:0] open_entry;
  logic [47:0] open_address;
  logic [63:0] open_strobes;

  assign start_single = accept && head.first && head.last && single;
  assign start_wide = accept && head.first && !head.last && head.opcode == OP_STORE64;
  assign body = accept && !head.first && open;
  assign good_second = body && !open_second && !head.last;
  assign good_third = body && open_second && head.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_second <= 1'b0;
    end else if (accept) begin
      open <= start_wide || good_second;
      open_second <= good_second;
    end
  end

  logic open_clk;

  gab_clock_gate u_open_gate (
    .clk(clk),
    .enable(start_wide),
    .test_enable(scan_en),
    .gated_clk(open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_entry <= entry_next;
    open_address <= rqi_data[47:0];
    open_strobes <= rqi_data[127:64];
  end

  // a STORE64 that is cut short by a new first flit, ends after two flits or
  // runs past three gives its entry back here. its payload writes are harmless.
  assign abandon = open && accept && (head.first || !(good_second || good_third));
  assign abandon_entry = open_entry;

  assign allocate = start_single || start_wide;

  assign push = start_single || good_third;
  assign push_entry = start_single ? entry_next : open_entry;
  assign push_opcode = start_single ? head.opcode[2:0] : OP_STORE64[2:0];
  assign push_address = start_single ? rqi_data[47:0] : open_address;
  assign push_strobes = start_single ? {48'd0, rqi_data[63:48]} : open_strobes;

  // payload stage
  logic payload_next;
  logic payload_clk;

  assign payload_next = (start_single && head.opcode != OP_READ) || good_second || good_third;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_write <= 1'b0;
    end else begin
      payload_write <= payload_next;
    end
  end

  gab_clock_gate u_payload_gate (
    .clk(clk),
    .enable(payload_next),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_select <= good_third;
    payload_entry <= start_single ? entry_next : open_entry;
    payload_data <= rqi_data;
  end

  logic unused_head;

  assign unused_head = ^{head.dest, head.src, head.tag, head.epoch};

endmodule
