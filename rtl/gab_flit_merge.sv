module gab_flit_merge
  import gab_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic load_valid,
  output logic load_ready,
  input  logic [40:0] load_head,
  input  logic [255:0] load_data,

  input  logic store_valid,
  output logic store_ready,
  input  logic [40:0] store_head,
  input  logic [255:0] store_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [40:0] out_head,
  output logic [255:0] out_data
);

  localparam int LAST_BIT = EPOCH_W;

  logic load_locked;
  logic store_locked;
  logic select_load;
  logic load_taken;
  logic store_taken;

  // loads first, packets kept whole
  assign select_load = load_locked | (!store_locked & load_valid);

  assign out_valid = select_load ? load_valid : store_valid;
  assign out_head = select_load ? load_head : store_head;
  assign out_data = select_load ? load_data : store_data;

  // readies are raised only for a flit that is taken, so load_ready doubles as the station credit
  assign load_taken = select_load & load_valid & out_ready;
  assign store_taken = !select_load & store_valid & out_ready;
  assign load_ready = load_taken;
  assign store_ready = store_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_locked <= 1'b0;
      store_locked <= 1'b0;
    end else begin
      if (load_taken) begin
        load_locked <= !load_head[LAST_BIT];
      end

      if (store_taken) begin
        store_locked <= !store_head[LAST_BIT];
      end
    end
  end

  logic unused_scan_en;
  assign unused_scan_en = scan_en;

endmodule
