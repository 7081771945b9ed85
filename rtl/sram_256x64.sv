// Feature-tile bank: one 256 x 64 single-port SRAM macro.
module sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Chip enable is held low in shift so that scan patterns never write the array.
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
