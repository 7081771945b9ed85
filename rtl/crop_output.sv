// Crop output FIFO and the output register stage of the crop port.
module crop_output #(
  parameter int DEPTH = 8,
  parameter int FILL_W = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write_valid,
  input  logic [63:0]        write_data,
  input  logic               write_last,
  output logic [FILL_W-1:0]  fill,
  output logic               empty,
  output logic [63:0]        crop_tdata,
  output logic               crop_tvalid,
  output logic               crop_tlast,
  input  logic               crop_tready
);

  localparam int AW = $clog2(DEPTH);

  logic           rst_n_q;
  logic [AW:0]    write_pointer;
  logic [AW:0]    read_pointer;
  logic [63:0]    data [DEPTH];
  logic           last [DEPTH];
  logic           valid_q;
  logic           load;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // STORAGE
  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic        entry_clk;
    logic [63:0] entry_data;
    logic        entry_last;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_valid && write_pointer[AW-1:0] == AW'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
      entry_last <= write_last;
    end

    assign data[e] = entry_data;
    assign last[e] = entry_last;
  end

  // POINTERS
  // The fill level comes from the pointer registers alone, so crop_tready
  // reaches only the read pointer and the output stage.
  assign fill = FILL_W'(write_pointer - read_pointer);
  assign load = (!valid_q || crop_tready) && write_pointer != read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      write_pointer <= '0;
      read_pointer <= '0;
      valid_q <= 1'b0;
    end else begin
      if (write_valid)
        write_pointer <= write_pointer + (AW + 1)'(1);
      if (load)
        read_pointer <= read_pointer + (AW + 1)'(1);
      valid_q <= load || (valid_q && !crop_tready);
    end
  end

  // OUTPUT REGISTER STAGE
  always_ff @(posedge clk) begin
    if (load)
      crop_tdata <= data[read_pointer[AW-1:0]];
  end

  // The last flag is a control output, so it is reset to be known before the first beat.
  always_ff @(posedge clk) begin
    if (!rst_n_q)
      crop_tlast <= 1'b0;
    else if (load)
      crop_tlast <= last[read_pointer[AW-1:0]];
  end

  assign crop_tvalid = valid_q & rst_n_q;
  assign empty = write_pointer == read_pointer && !valid_q;

endmodule
