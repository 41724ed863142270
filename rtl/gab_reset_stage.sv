module gab_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage;

  // every unit's stage has the same input and clock, and flat synthesis would merge
  // them into one register that drives all units across the strip
  (* keep *)
  always_ff @(posedge clk) begin
    stage <= rst_in_n;
  end

  assign rst_out_n = scan_mode ? rst_in_n : stage;

endmodule
