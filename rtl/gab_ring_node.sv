module gab_ring_node
  import gab_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic ring_out_valid,
  output logic [47:0] ring_out_data,

  // core state, synchronized into this domain
  input  logic core_config_request,
  input  logic core_open,

  // transfers to the core domain
  output logic transfer_start,
  output logic [137:0] transfer_data,
  input  logic transfer_busy
);

  // input register
  logic in_valid;
  logic [RING_W-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
    in_data <= ring_in_data;
  end

  // packet decode
  logic [3:0] hop;
  logic [1:0] command;
  logic [9:0] address;
  logic [31:0] data;
  logic is_request;
  logic for_this_node;
  logic register_read;
  logic register_write;

  assign hop = in_data[47:44];
  assign command = in_data[43:42];
  assign address = in_data[41:32];
  assign data = in_data[31:0];

  assign is_request = command == RING_READ || command == RING_WRITE;
  assign for_this_node = in_valid && is_request && hop == 4'd0;
  assign register_read = for_this_node && command == RING_READ;
  assign register_write = for_this_node && command == RING_WRITE;

  // registers
  logic [NODE_W-1:0] node;
  logic [15:0] timeout;
  logic overrun;
  logic [31:0] segment [4];
  logic [7:0] segment_index;
  logic config_pending;
  logic segment_pending;
  logic transfer_pending;

  logic write_node;
  logic write_timeout;
  logic write_status;
  logic write_index;

  assign write_node = register_write && address == REG_NODE;
  assign write_timeout = register_write && address == REG_TIMEOUT;
  assign write_status = register_write && address == REG_STATUS;
  assign write_index = register_write && address == REG_SEGMENT_INDEX;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node <= '0;
    end else if (write_node) begin
      node <= data[NODE_W-1:0];
    end
  end

  logic timeout_clk;

  gab_clock_gate u_timeout_gate (
    .clk(clk),
    .enable(write_timeout | !rst_n),
    .test_enable(scan_en),
    .gated_clk(timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (!rst_n) begin
      timeout <= TIMEOUT_RESET;
    end else begin
      timeout <= data[15:0];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_segment
    logic word_write;
    logic word_clk;
    logic [31:0] word;

    assign word_write = register_write && address == REG_SEGMENT_DATA0 + 10'(i);

    gab_clock_gate u_word_gate (
      .clk(clk),
      .enable(word_write | !rst_n),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= data;
      end
    end

    assign segment[i] = word;
  end

  // transfers
  logic config_wanted;
  logic start_config;
  logic start_segment;

  assign config_wanted = config_pending | core_config_request;
  assign transfer_pending = config_wanted | segment_pending | transfer_busy;
  assign transfer_start = !transfer_busy & (config_wanted | segment_pending);
  assign start_config = transfer_start & config_wanted;
  assign start_segment = transfer_start & !config_wanted;

  always_comb begin
    if (config_wanted) begin
      transfer_data = {TRANSFER_CONFIG, 8'd0, 96'd0, timeout, 4'd0, node};
    end else begin
      transfer_data = {TRANSFER_SEGMENT, segment_index, segment[3], segment[2], segment[1], segment[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
      segment_pending <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if (write_node || write_timeout) begin
        config_pending <= 1'b1;
      end else if (start_config) begin
        config_pending <= 1'b0;
      end

      if (write_index && !transfer_pending) begin
        segment_pending <= 1'b1;
      end else if (start_segment) begin
        segment_pending <= 1'b0;
      end

      if (write_index && transfer_pending) begin
        overrun <= 1'b1;
      end else if (write_status && data[2]) begin
        overrun <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_index && !transfer_pending) begin
      segment_index <= data[7:0];
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (address)
      REG_ID: read_value = ID_VALUE;
      REG_NODE: read_value = {20'd0, node};
      REG_TIMEOUT: read_value = {16'd0, timeout};
      REG_STATUS: read_value = {29'd0, overrun, core_open, transfer_pending};
      REG_SEGMENT_DATA0: read_value = segment[0];
      REG_SEGMENT_DATA0 + 10'd1: read_value = segment[1];
      REG_SEGMENT_DATA0 + 10'd2: read_value = segment[2];
      REG_SEGMENT_DATA0 + 10'd3: read_value = segment[3];
      default: read_value = '0;
    endcase
  end

  // output register
  logic out_valid;
  logic [RING_W-1:0] out_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end

    if (register_read) begin
      out_data <= {4'd0, RING_READ_DATA, address, read_value};
    end else if (register_write) begin
      out_data <= {4'd0, RING_WRITE_ACK, address, data};
    end else if (is_request) begin
      out_data <= {hop - 4'd1, command, address, data};
    end else begin
      out_data <= in_data;
    end
  end

  // the asynchronous reset assertion silences the output at once, ahead of the next ring edge
  assign ring_out_valid = out_valid & rst_n;
  assign ring_out_data = out_data;

endmodule
