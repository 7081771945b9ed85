// Carry-save reduction of any number of rows to a sum and a carry row.
module iou_carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 32,  // modulo 2^WIDTH
  parameter int OUTPUTS = 2,  // rows left, 2 or 3
  parameter int RESOLVE = 0   // low bits added out, two rows only
) (
  input  logic [ROWS-1:0][WIDTH-1:0] row,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry,
  output logic [WIDTH-1:0]           third  // zero unless OUTPUTS is 3 or RESOLVE is set
);

  // TREE SHAPE
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    for (int l = 0; l < 32; l++) begin
      if (count > OUTPUTS) begin
        count = count - count / 3;
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

  function automatic int base_of(int level);
    int base;
    base = 0;
    for (int l = 0; l < level; l++)
      base = base + rows_at(l);
    return base;
  endfunction

  localparam int LEVELS = level_count();
  localparam int LAST = base_of(LEVELS);

  logic [LAST+OUTPUTS-1:0][WIDTH-1:0] node;

  assign node[ROWS-1:0] = row;

  // FULL ADDERS BY ROW
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int COUNT = rows_at(l);
    localparam int BASE = base_of(l);
    localparam int NEXT = base_of(l + 1);

    for (genvar g = 0; g < COUNT / 3; g++) begin : adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = node[BASE + 3 * g];
      assign y = node[BASE + 3 * g + 1];
      assign z = node[BASE + 3 * g + 2];
      assign node[NEXT + 2 * g] = x ^ y ^ z;
      assign node[NEXT + 2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar j = 0; j < COUNT % 3; j++) begin : pass
      assign node[NEXT + 2 * (COUNT / 3) + j] = node[BASE + 3 * (COUNT / 3) + j];
    end
  end

  // LOW BITS
  // With RESOLVE set, the low bits of the two rows are added here and their
  // carry out is the only bit of the third row, so that the adder after the
  // register is that much shorter.
  if (OUTPUTS == 3) begin : three_rows
    assign sum = node[LAST];
    assign carry = node[LAST+1];
    assign third = node[LAST+2];
  end else if (RESOLVE > 0) begin : resolved
    logic [RESOLVE:0] low;

    assign low = {1'b0, node[LAST][RESOLVE-1:0]} + {1'b0, node[LAST+1][RESOLVE-1:0]};
    assign sum = {node[LAST][WIDTH-1:RESOLVE], low[RESOLVE-1:0]};
    assign carry = {node[LAST+1][WIDTH-1:RESOLVE], RESOLVE'(0)};
    assign third = WIDTH'(low[RESOLVE]) << RESOLVE;
  end else begin : two_rows
    assign sum = node[LAST];
    assign carry = node[LAST+1];
    assign third = '0;
  end

endmodule
