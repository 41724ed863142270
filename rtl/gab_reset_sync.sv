module gab_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic sync_stage_0;
  logic sync_stage_1;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_stage_0 <= 1'b0;
      sync_stage_1 <= 1'b0;
    end else begin
      sync_stage_0 <= 1'b1;
      sync_stage_1 <= sync_stage_0;
    end
  end

  // scan bypass
  assign rst_out_n = scan_mode ? rst_in_n : sync_stage_1;

endmodule
