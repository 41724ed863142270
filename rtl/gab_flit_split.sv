module gab_flit_split
  import gab_pkg::*;
(
  input  logic in_valid,
  output logic in_ready,
  input  logic [40:0] in_head,
  input  logic [255:0] in_data,

  output logic read_valid,
  input  logic read_ready,
  output logic [40:0] read_head,
  output logic [255:0] read_data,

  output logic store_valid,
  input  logic store_ready,
  output logic [40:0] store_head
);

  localparam int OPCODE_LSB = TAG_W + 2 + EPOCH_W;

  logic [OPCODE_W-1:0] opcode;
  logic is_read;
  logic is_store;

  assign opcode = in_head[OPCODE_LSB+:OPCODE_W];
  assign is_read = opcode == OP_READ_DATA || opcode == OP_READ_ERROR;
  assign is_store = opcode == OP_STORE_ACK || opcode == OP_STORE_ERROR;

  assign read_valid = in_valid & is_read;
  assign read_head = in_head;
  assign read_data = in_data;

  assign store_valid = in_valid & is_store;
  assign store_head = in_head;

  // other opcodes are taken and dropped here
  always_comb begin
    if (is_read) begin
      in_ready = read_ready;
    end else if (is_store) begin
      in_ready = store_ready;
    end else begin
      in_ready = 1'b1;
    end
  end

endmodule
