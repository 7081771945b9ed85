// Kept list: two 128 x 64 SRAMs holding the 128-bit entries, shared by the scheduler and the sampler.
module kept_list (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         nms_enable,
  input  logic         nms_write,
  input  logic [6:0]   nms_address,
  input  logic [127:0] nms_write_data,

  input  logic         crop_read,
  input  logic [6:0]   crop_address,

  output logic [127:0] read_data
);

  // The sampler reads only in the crop phase, when the scheduler is idle, so
  // its request simply takes the port.
  logic       enable;
  logic       write;
  logic [6:0] address;

  assign enable = nms_enable | crop_read;
  assign write = nms_write & ~crop_read;
  assign address = crop_read ? crop_address : nms_address;

  for (genvar half = 0; half < 2; half++) begin : ram
    sram_128x64 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (nms_write_data[64 * half +: 64]),
      .read_data  (read_data[64 * half +: 64])
    );
  end

endmodule
