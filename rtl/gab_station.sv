module gab_station #(
  parameter int WIDTH = 297,
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  // one flit in the output register, the rest queued behind it
  localparam int QUEUE_DEPTH = DEPTH - 1;
  localparam int POINTER_W = QUEUE_DEPTH > 1 ? $clog2(QUEUE_DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [POINTER_W-1:0] LAST_ENTRY = POINTER_W'(QUEUE_DEPTH - 1);

  logic [WIDTH-1:0] queue_data [QUEUE_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] queue_count;
  logic [COUNT_W-1:0] total_count;
  logic [COUNT_W-1:0] total_next;
  logic ready_q;

  logic take_in;
  logic take_out;
  logic head_free;
  logic queue_empty;
  logic load_head;
  logic push;
  logic pop;

  assign take_in = in_valid & ready_q;
  assign take_out = out_valid & out_ready;
  assign head_free = !out_valid | out_ready;
  assign queue_empty = queue_count == '0;
  assign load_head = head_free & (take_in | !queue_empty);
  assign pop = head_free & !queue_empty;
  assign push = take_in & !(head_free & queue_empty);

  assign total_count = queue_count + COUNT_W'(out_valid);
  assign total_next = total_count + COUNT_W'(take_in) - COUNT_W'(take_out);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      ready_q <= 1'b1;
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      ready_q <= total_next < COUNT_W'(DEPTH);

      if (head_free) begin
        out_valid <= take_in | !queue_empty;
      end

      if (push) begin
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
      end

      queue_count <= queue_count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign in_ready = ready_q;

  // output register
  logic head_clk;

  gab_clock_gate u_head_gate (
    .clk(clk),
    .enable(load_head),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= queue_empty ? in_data : queue_data[read_pointer];
  end

  // queue entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry_data;

    gab_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_W'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_data;
    end

    assign queue_data[i] = entry_data;
  end

endmodule
