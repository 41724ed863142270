module gab_target_entry_queue
  import gab_pkg::*;
#(
  parameter int WIDTH = 6,
  parameter int DEPTH = 64
) (
  input  logic clk,
  input  logic rst_n,

  input  logic push_0,
  input  logic [WIDTH-1:0] push_data_0,
  input  logic push_1,
  input  logic [WIDTH-1:0] push_data_1,

  input  logic pop,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] second_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] next_pointer;
  logic [POINTER_W:0] count;
  logic [WIDTH-1:0] slots [DEPTH];
  logic [WIDTH-1:0] stay_data;
  logic [WIDTH-1:0] next_data;

  assign second_pointer = write_pointer + POINTER_W'(push_0);
  assign next_pointer = read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= second_pointer + POINTER_W'(push_1);
      read_pointer <= read_pointer + POINTER_W'(pop);
      count <= count + (POINTER_W + 1)'(push_0) + (POINTER_W + 1)'(push_1) - (POINTER_W + 1)'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic [WIDTH-1:0] slot_q;

    always_ff @(posedge clk) begin
      if (push_0 && write_pointer == POINTER_W'(i)) begin
        slot_q <= push_data_0;
      end else if (push_1 && second_pointer == POINTER_W'(i)) begin
        slot_q <= push_data_1;
      end
    end

    assign slots[i] = slot_q;
  end

  assign out_valid = count != '0;

  // out_data is registered and loaded with the head slot as it will be after
  // this cycle's writes, so a push into that slot bypasses the slot select.
  always_comb begin
    if (push_0 && write_pointer == read_pointer) begin
      stay_data = push_data_0;
    end else if (push_1 && second_pointer == read_pointer) begin
      stay_data = push_data_1;
    end else begin
      stay_data = out_data;
    end
  end

  always_comb begin
    if (push_0 && write_pointer == next_pointer) begin
      next_data = push_data_0;
    end else if (push_1 && second_pointer == next_pointer) begin
      next_data = push_data_1;
    end else begin
      next_data = slots[next_pointer];
    end
  end

  always_ff @(posedge clk) begin
    out_data <= pop ? next_data : stay_data;
  end

endmodule
