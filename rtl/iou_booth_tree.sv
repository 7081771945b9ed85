// Radix-4 Booth products and addends reduced to carry-save form.
module iou_booth_tree #(
  parameter int PRODUCTS = 1,
  parameter int A_WIDTH = 16,  // multiplicand, signed
  parameter int B_WIDTH = 14,  // multiplier, signed, Booth recoded
  parameter int ADDENDS = 1,
  parameter int WIDTH = 32,    // result modulo 2^WIDTH
  parameter int OUTPUTS = 2,   // carry-save rows out, 2 or 3
  parameter int RESOLVE = 0    // low bits added out, see iou_carry_save
) (
  input  logic [PRODUCTS-1:0][A_WIDTH-1:0] multiplicand,
  input  logic [PRODUCTS-1:0][B_WIDTH-1:0] multiplier,
  input  logic [PRODUCTS-1:0]              negate,
  input  logic [ADDENDS-1:0][WIDTH-1:0]    addend,
  output logic [WIDTH-1:0]                 sum,
  output logic [WIDTH-1:0]                 carry,
  output logic [WIDTH-1:0]                 third
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int PRODUCT_ROWS = DIGITS + 1;
  localparam int ROWS = PRODUCTS * PRODUCT_ROWS + ADDENDS + 1;

  // Each row carries its sign bit inverted instead of a sign extension. The
  // constant row takes back 2^A_WIDTH for every row of every product.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int d = 0; d < DIGITS; d++)
      total = total - (WIDTH'(1) << (A_WIDTH + 2 * d));
    return total * WIDTH'(PRODUCTS);
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] node;

  // PARTIAL PRODUCTS
  for (genvar p = 0; p < PRODUCTS; p++) begin : product
    logic [2*DIGITS:0] recoded;
    logic [WIDTH-1:0]  correction;

    assign recoded = {(2 * DIGITS)'($signed(multiplier[p])), 1'b0};

    for (genvar d = 0; d < DIGITS; d++) begin : digit
      logic              single;
      logic              double;
      logic              negative;
      logic [A_WIDTH:0]  magnitude;
      logic [A_WIDTH:0]  selected;

      assign single = recoded[2*d+1] ^ recoded[2*d];
      assign double = (recoded[2*d+2] & ~recoded[2*d+1] & ~recoded[2*d]) | (~recoded[2*d+2] & recoded[2*d+1] & recoded[2*d]);
      assign negative = recoded[2*d+2] ^ negate[p];
      assign magnitude = single ? {multiplicand[p][A_WIDTH-1], multiplicand[p]} : (double ? {multiplicand[p], 1'b0} : '0);
      assign selected = magnitude ^ {(A_WIDTH + 1){negative}};
      assign node[p * PRODUCT_ROWS + d] = WIDTH'({~selected[A_WIDTH], selected[A_WIDTH-1:0]}) << (2 * d);
      assign correction[2*d] = negative;
      assign correction[2*d+1] = 1'b0;
    end

    if (WIDTH > 2 * DIGITS) begin : correction_top
      assign correction[WIDTH-1:2*DIGITS] = '0;
    end
    assign node[p * PRODUCT_ROWS + DIGITS] = correction;
  end

  for (genvar a = 0; a < ADDENDS; a++) begin : extra
    assign node[PRODUCTS * PRODUCT_ROWS + a] = addend[a];
  end

  assign node[ROWS-1] = sign_constant();

  iou_carry_save #(
    .ROWS    (ROWS),
    .WIDTH   (WIDTH),
    .OUTPUTS (OUTPUTS),
    .RESOLVE (RESOLVE)
  ) u_reduce (
    .row     (node),
    .sum     (sum),
    .carry   (carry),
    .third   (third)
  );

endmodule
