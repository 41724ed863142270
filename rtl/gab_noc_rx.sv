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

  localparam int POINTER_W = $clog2(CHANNEL_CREDITS);
  localparam int COUNT_W = $clog2(CHANNEL_CREDITS + 1);
  localparam int OWED_W = $clog2(2 * CHANNEL_CREDITS + 1);

  logic [40:0] entry_head [CHANNEL_CREDITS];
  logic [255:0] entry_data [CHANNEL_CREDITS];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] count;
  logic buffer_full;
  logic push;
  logic pop;

  // a flit that arrives without a credit finds the buffer full and is dropped
  assign buffer_full = count == COUNT_W'(CHANNEL_CREDITS);
  assign push = noc_valid & !buffer_full;
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end

      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // buffer entries
  for (genvar i = 0; i < CHANNEL_CREDITS; i++) begin : g_entry
    logic entry_clk;
    logic [40:0] head_q;
    logic [255:0] data_q;

    gab_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_W'(i)),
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

  assign out_valid = count != '0;
  assign out_head = entry_head[read_pointer];
  assign out_data = entry_data[read_pointer];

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
