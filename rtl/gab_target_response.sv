module gab_target_response
  import gab_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [11:0] node_id,

  // completions, at most two per cycle
  input  logic complete_valid_0,
  input  logic [5:0] complete_entry_0,
  input  logic complete_error_0,
  input  logic complete_valid_1,
  input  logic [5:0] complete_entry_1,
  input  logic complete_error_1,

  // response table of the current entry
  output logic [5:0] lookup_entry,
  input  logic [11:0] lookup_source,
  input  logic [7:0] lookup_tag,
  input  logic [2:0] lookup_opcode,
  input  logic [2:0] lookup_epoch,
  input  logic [1:0] lookup_lane,

  // response data macros, addressed by lookup_entry
  input  logic data_busy_0,
  input  logic data_busy_1,
  output logic data_read_0,
  output logic data_read_1,
  input  logic [255:0] data_0,
  input  logic [255:0] data_1,

  output logic release_valid,
  output logic [5:0] release_entry,

  // response-out flits
  output logic rso_valid,
  input  logic rso_ready,
  output logic [40:0] rso_head,
  output logic [255:0] rso_data
);

  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_BLOCK,
    SOURCE_WORD
  } source_t;

  // completions are registered before the queue, so its 64 slot enables and
  // data inputs are driven from flops
  logic arrived_valid_0;
  logic arrived_valid_1;
  logic [6:0] arrived_0;
  logic [6:0] arrived_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_valid_0 <= 1'b0;
      arrived_valid_1 <= 1'b0;
    end else begin
      arrived_valid_0 <= complete_valid_0;
      arrived_valid_1 <= complete_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    arrived_0 <= {complete_entry_0, complete_error_0};
    arrived_1 <= {complete_entry_1, complete_error_1};
  end

  // completion order
  logic completion_valid;
  logic pop;
  logic [5:0] completion_entry;
  logic completion_error;

  gab_target_entry_queue #(
    .WIDTH(7),
    .DEPTH(64)
  ) u_completion (
    .clk(clk),
    .rst_n(rst_n),
    .push_0(arrived_valid_0),
    .push_data_0(arrived_0),
    .push_1(arrived_valid_1),
    .push_data_1(arrived_1),
    .pop(pop),
    .out_valid(completion_valid),
    .out_data({completion_entry, completion_error})
  );

  // current response
  logic current_valid;
  logic current_error;
  logic current_second;
  logic is_read;
  logic is_atomic;
  logic uses_data;
  logic two_flits;
  logic final_flit;
  logic blocked;
  logic room;
  logic send;
  logic advance;
  logic [3:0] opcode;
  logic [1:0] occupancy;
  logic stage_valid;
  head_t head;

  assign is_read = lookup_opcode == OP_READ[2:0];
  assign is_atomic = lookup_opcode[2];
  assign uses_data = !current_error && (is_read || is_atomic);
  assign two_flits = !current_error && is_read;
  assign final_flit = !two_flits || current_second;
  assign blocked = uses_data && (current_second ? data_busy_1 : data_busy_0);
  assign room = 3'(occupancy) + 3'(stage_valid) - 3'(rso_valid && rso_ready) < 3'd2;
  assign send = current_valid && room && !blocked;
  assign advance = !current_valid || (send && final_flit);
  assign pop = advance && completion_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_second <= 1'b0;
    end else if (advance) begin
      current_valid <= completion_valid;
      current_second <= 1'b0;
    end else if (send) begin
      current_second <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      lookup_entry <= completion_entry;
      current_error <= completion_error;
    end
  end

  assign data_read_0 = send && uses_data && !current_second;
  assign data_read_1 = send && uses_data && current_second;
  assign release_valid = send && final_flit;
  assign release_entry = lookup_entry;

  always_comb begin
    if (is_read) begin
      opcode = current_error ? OP_READ_ERROR : OP_READ_DATA;
    end else if (is_atomic) begin
      opcode = current_error ? OP_ATOMIC_ERROR : OP_ATOMIC_DATA;
    end else begin
      opcode = current_error ? OP_STORE_ERROR : OP_STORE_ACK;
    end
  end

  assign head.dest = lookup_source;
  assign head.src = node_id;
  assign head.opcode = opcode;
  assign head.tag = lookup_tag;
  assign head.first = !current_second;
  assign head.last = final_flit;
  assign head.epoch = lookup_epoch;

  // flit stage, waiting for the macro read
  source_t stage_source;
  logic stage_select;
  logic [1:0] stage_lane;
  logic [40:0] stage_head;
  logic [255:0] stage_data;
  logic [255:0] stage_block;
  logic stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= send;
    end
  end

  gab_clock_gate u_stage_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_head <= head;
    stage_select <= current_second;
    stage_lane <= lookup_lane;
    if (!uses_data) begin
      stage_source <= SOURCE_NONE;
    end else if (is_read) begin
      stage_source <= SOURCE_BLOCK;
    end else begin
      stage_source <= SOURCE_WORD;
    end
  end

  assign stage_block = stage_select ? data_1 : data_0;

  always_comb begin
    case (stage_source)
      SOURCE_BLOCK: stage_data = stage_block;
      SOURCE_WORD: stage_data = {192'd0, data_0[64*stage_lane +: 64]};
      default: stage_data = '0;
    endcase
  end

  // output buffer
  gab_target_buffer #(
    .WIDTH(297)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(stage_valid),
    .in_data({stage_head, stage_data}),
    .out_valid(rso_valid),
    .out_ready(rso_ready),
    .out_data({rso_head, rso_data}),
    .occupancy(occupancy)
  );

endmodule
