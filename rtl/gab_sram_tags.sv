module gab_sram_tags #(
  parameter int TAGS = 256
) (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [$clog2(TAGS)-1:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

endmodule
