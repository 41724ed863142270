module gab_target_queue
  import gab_pkg::*;
#(
  parameter int WIDTH = 121,
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push,
  input  logic [WIDTH-1:0] push_data,

  input  logic pop,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [WIDTH-1:0] slots [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(push);
      read_pointer <= read_pointer + POINTER_W'(pop);
      count <= count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic load;
    logic [WIDTH-1:0] slot_q;

    assign load = push && write_pointer == POINTER_W'(i);

    logic slot_clk;

    gab_clock_gate u_slot_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= push_data;
    end

    assign slots[i] = slot_q;
  end

  assign out_valid = count != '0;
  assign out_data = slots[read_pointer];

endmodule
