// Sample positions of one bin a cycle, four accumulators stepped by fixed-point addition.
module grid_generator
  import shad_rroi_pkg::*;
#(
  parameter int POS_W = 29
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   box_valid,
  output logic                   box_take,
  input  logic [3:0][POS_W-1:0]  box_start_x,
  input  logic [3:0][POS_W-1:0]  box_start_y,
  input  logic [POS_W-1:0]       box_step_x,
  input  logic [POS_W-1:0]       box_step_y,
  input  logic [POS_W-1:0]       box_wrap_x,
  input  logic [POS_W-1:0]       box_wrap_y,
  input  logic                   box_last,
  output logic                   bin_valid,
  input  logic                   bin_take,
  output logic [3:0][POS_W-1:0]  bin_x,
  output logic [3:0][POS_W-1:0]  bin_y,
  output logic                   bin_last_box,
  output logic                   bin_last_pass
);

  logic             rst_n_q;
  logic             valid;
  logic [2:0]       column;
  logic [2:0]       row;
  logic             last_box_of_pass;
  logic             row_end;
  logic             box_end;
  logic             load;
  logic             advance;
  logic             position_clk;
  logic [POS_W-1:0] step_x;
  logic [POS_W-1:0] step_y;
  logic [POS_W-1:0] wrap_x;
  logic [POS_W-1:0] wrap_y;
  logic [POS_W-1:0] delta_x;
  logic [POS_W-1:0] delta_y;
  logic [POS_W-1:0] position_x [4];
  logic [POS_W-1:0] position_y [4];

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign row_end = column == 3'(BINS - 1);
  assign box_end = row_end && row == 3'(BINS - 1);
  assign advance = bin_take;
  assign load = box_valid && (!valid || (advance && box_end));
  assign box_take = load;

  // BIN COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid <= 1'b0;
      column <= '0;
      row <= '0;
      last_box_of_pass <= 1'b0;
    end else if (load) begin
      valid <= 1'b1;
      column <= '0;
      row <= '0;
      last_box_of_pass <= box_last;
    end else if (advance) begin
      if (box_end) begin
        valid <= 1'b0;
      end else if (row_end) begin
        column <= '0;
        row <= row + 3'd1;
      end else begin
        column <= column + 3'd1;
      end
    end
  end

  // POSITION ACCUMULATORS
  clock_gate u_position_gate (
    .clk       (clk),
    .enable    (load | advance),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  assign delta_x = row_end ? wrap_x : step_x;
  assign delta_y = row_end ? wrap_y : step_y;

  always_ff @(posedge position_clk) begin
    if (load) begin
      step_x <= box_step_x;
      step_y <= box_step_y;
      wrap_x <= box_wrap_x;
      wrap_y <= box_wrap_y;
      for (int q = 0; q < 4; q++) begin
        position_x[q] <= box_start_x[q];
        position_y[q] <= box_start_y[q];
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        position_x[q] <= position_x[q] + delta_x;
        position_y[q] <= position_y[q] + delta_y;
      end
    end
  end

  // OUTPUT
  assign bin_valid = valid;
  assign bin_last_box = box_end;
  assign bin_last_pass = box_end && last_box_of_pass;

  for (genvar q = 0; q < 4; q++) begin : sample
    assign bin_x[q] = position_x[q];
    assign bin_y[q] = position_y[q];
  end

endmodule
