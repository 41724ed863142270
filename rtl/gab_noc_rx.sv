module gab_noc_rx
  import gab_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic rst_async_n,
  input  logic open,

  input  logic noc_valid,
  input  logic [40:0] noc_head,
  input  logic [255:0] noc_data,
  output logic noc_credit,

  output logic out_valid,
  input  logic out_ready,
  output logic [40:0] out_head,
  output logic [255:0] out_data
);

  // one flit in the output register, the rest queued behind it
  localparam int QUEUE_DEPTH = CHANNEL_CREDITS - 1;
  localparam int POINTER_W = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int OWED_W = $clog2(2 * CHANNEL_CREDITS + 1);
  localparam logic [POINTER_W-1:0] LAST_ENTRY = POINTER_W'(QUEUE_DEPTH - 1);

  logic [40:0] entry_head [QUEUE_DEPTH];
  logic [255:0] entry_data [QUEUE_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] queue_count;
  logic buffer_full;
  logic queue_empty;
  logic push;
  logic pop;
  logic head_free;
  logic load_head;
  logic queue_push;
  logic queue_pop;

  // a flit that arrives without a credit finds the buffer full and is dropped
  assign buffer_full = queue_count == COUNT_W'(QUEUE_DEPTH);
  assign queue_empty = queue_count == '0;
  assign push = noc_valid & !buffer_full;
  assign pop = out_valid & out_ready;
  assign head_free = !out_valid | pop;
  assign load_head = head_free & (push | !queue_empty);
  assign queue_push = push & !(head_free & queue_empty);
  assign queue_pop = head_free & !queue_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (head_free) begin
        out_valid <= push | !queue_empty;
      end

      if (queue_push) begin
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      end

      if (queue_pop) begin
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
      end

      queue_count <= queue_count + COUNT_W'(queue_push) - COUNT_W'(queue_pop);
    end
  end

  // output register
  // The flit leaves from a register, so that the long wire to the next station does not
  // follow the queue's read multiplexer. The multiplexer's select comes from registers alone.
  logic head_clk;

  gab_clock_gate u_head_gate (
    .clk(clk),
    .enable(load_head),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_head <= queue_empty ? noc_head : entry_head[read_pointer];
    out_data <= queue_empty ? noc_data : entry_data[read_pointer];
  end

  // queue entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [40:0] head_q;
    logic [255:0] data_q;

    gab_clock_gate u_entry_gate (
      .clk(clk),
      .enable(queue_push && write_pointer == POINTER_W'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      head_q <= noc_head;
      data_q <= noc_data;
    end

    assign entry_head[i] = head_q;
    assign entry_data[i] = data_q;
  end

  // credit return
  logic open_q;
  logic credit_q;
  logic [OWED_W-1:0] owed;
  logic [OWED_W-1:0] owed_total;

  // the initial eight credits and the credits of leaving flits share one pulse per cycle
  always_comb begin
    owed_total = owed + OWED_W'(pop);
    if (open && !open_q) begin
      owed_total = owed_total + OWED_W'(CHANNEL_CREDITS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      credit_q <= 1'b0;
      owed <= '0;
    end else begin
      open_q <= open;
      credit_q <= owed_total != '0;
      owed <= owed_total - OWED_W'(owed_total != '0);
    end
  end

  assign noc_credit = credit_q & rst_async_n;

endmodule
