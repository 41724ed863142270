module gab_target_atomic
  import gab_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // atomics whose memory read has returned
  input  logic returned_valid,
  input  logic [5:0] returned_entry,

  // operand read from the payload and response data macros
  output logic read_request,
  output logic [5:0] read_entry,
  input  logic read_grant,
  input  logic [2:0] read_opcode,
  input  logic [47:3] payload_address,
  input  logic [191:64] payload_data,
  input  logic [255:0] response_data,

  // memory write
  output logic write_valid,
  input  logic write_take,
  output logic [5:0] write_entry,
  output logic [47:0] write_address,
  output logic [255:0] write_data,
  output logic [31:0] write_strobe
);

  logic returned_pending;
  logic capture;
  logic [2:0] capture_opcode;
  logic [5:0] capture_entry;

  gab_target_entry_queue #(
    .WIDTH(6),
    .DEPTH(16)
  ) u_returned (
    .clk(clk),
    .rst_n(rst_n),
    .push_0(returned_valid),
    .push_data_0(returned_entry),
    .push_1(1'b0),
    .push_data_1('0),
    .pop(read_grant),
    .out_valid(returned_pending),
    .out_data(read_entry)
  );

  assign read_request = returned_pending && !capture && !write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      capture <= read_grant;
      write_valid <= capture || (write_valid && !write_take);
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      capture_opcode <= read_opcode;
      capture_entry <= read_entry;
    end
  end

  // operands, one macro read after the grant
  logic operand_clk;
  logic [2:0] opcode;
  logic [47:3] address;
  logic [63:0] old_value;
  logic [63:0] operand;
  logic [63:0] compare_value;
  logic [63:0] new_value;

  gab_clock_gate u_operand_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    opcode <= capture_opcode;
    write_entry <= capture_entry;
    address <= payload_address;
    operand <= payload_data[127:64];
    compare_value <= payload_data[191:128];
    old_value <= response_data[64*payload_address[4:3] +: 64];
  end

  always_comb begin
    case (opcode)
      OP_FETCH_ADD[2:0]: new_value = old_value + operand;
      OP_SWAP[2:0]: new_value = operand;
      default: new_value = old_value == compare_value ? operand : old_value;
    endcase
  end

  assign write_address = {address[47:5], 5'd0};
  assign write_data = {4{new_value}};
  assign write_strobe = 32'hff << {address[4:3], 3'd0};

endmodule
