module gab_target_atomic_table
  import gab_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [41:0] lookup_block,
  output logic lookup_match,
  output logic full,

  input  logic insert,
  input  logic [41:0] insert_block,
  input  logic [5:0] insert_entry,

  input  logic retire,
  input  logic [5:0] retire_entry
);

  localparam int SLOTS = 16;

  logic [SLOTS-1:0] valid;
  logic [SLOTS-1:0] hit;
  logic [SLOTS-1:0] retired;
  logic [SLOTS-1:0] free_slot;

  assign free_slot = ~valid & (valid + 1'b1);
  assign full = &valid;
  assign lookup_match = |hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid | (insert ? free_slot : '0)) & ~retired;
    end
  end

  // slot contents, valid only under the valid bits above
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clk;
    logic [41:0] block;
    logic [5:0] entry;

    gab_clock_gate u_slot_gate (
      .clk(clk),
      .enable(insert && free_slot[i]),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      block <= insert_block;
      entry <= insert_entry;
    end

    assign hit[i] = valid[i] && block == lookup_block;
    assign retired[i] = retire && valid[i] && entry == retire_entry;
  end

endmodule
