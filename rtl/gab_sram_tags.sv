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

  generate
    if (TAGS == 256) begin : g_macro_256
      fakeram_256x64 u_macro (
        .clk(clk),
        .ce_in(enable),
        .we_in(write),
        .addr_in(address),
        .wd_in(write_data),
        .rd_out(read_data)
      );
    end else begin : g_macro_128
      fakeram7_128x64 u_macro (
        .clk(clk),
        .ce_in(enable),
        .we_in(write),
        .addr_in(address),
        .wd_in(write_data),
        .rd_out(read_data)
      );
    end
  endgenerate

endmodule
