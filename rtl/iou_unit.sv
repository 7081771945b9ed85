// Rotated IoU of a candidate against a kept box, ending in the suppression decision.
module iou_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pair_valid,
  input  logic [3:0]   pair_tag,
  input  logic [127:0] cand_box,
  input  logic [7:0]   threshold,
  input  logic [127:0] kept_box,
  output logic         decision_valid,
  output logic         decision_suppress,
  output logic [3:0]   decision_tag
);

  localparam int FRAC = 8;                  // kept-frame coordinates, Q.8 pixels
  localparam int CORNER_BITS = FRAC + 12;
  localparam int OFFSET_BITS = FRAC + 10;
  localparam int SHIFTED_BITS = OFFSET_BITS + 3;  // offsets scaled by the cot exponent
  localparam int CLIP_BITS = FRAC + 10;
  localparam int GUARD = 2;                 // extra fraction bits before the corners
  localparam int CENTRE_BITS = CORNER_BITS + GUARD;
  localparam int HALF_BITS = FRAC + 10 + GUARD;
  localparam int EDGE_BITS = CLIP_BITS + 1;
  localparam int VERTICAL_BITS = FRAC + 11;
  localparam int ROTATE_TREE = 30;
  localparam int X_TREE = 13 + CORNER_BITS;
  localparam int Y_TREE = 13 + CLIP_BITS;
  localparam int AREA_TREE = 40;
  localparam int AREA_SHIFT = 2 * FRAC - 3; // Q.2F double area to Q.4 area
  localparam int INTERSECTION_BITS = AREA_TREE - AREA_SHIFT;
  localparam int CENTRE_SHIFT = 16 - FRAC - GUARD;
  localparam int HALF_SHIFT = 18 - FRAC - GUARD;
  localparam logic signed [16:0] OFFSET_LIMIT = 17'sd16383;
  localparam int MARGIN_RESOLVE = 8;        // margin bits added in stage 20
  localparam int MARGIN_HIGH = AREA_TREE - MARGIN_RESOLVE;

  // RESET AND CONTROL
  logic             rst_n_q;
  logic [21:0]      stage_valid;
  logic [21:0][3:0] stage_tag;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      stage_valid <= '0;
      stage_tag <= '0;
    end else begin
      stage_valid <= {stage_valid[20:0], pair_valid};
      stage_tag <= {stage_tag[20:0], pair_tag};
    end
  end

  assign decision_valid = stage_valid[21];
  assign decision_tag = stage_tag[21];

  // STAGE CLOCKS
  logic [21:1] stage_clk;

  for (genvar s = 1; s <= 21; s++) begin : gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[s-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  // Operands of a shared tree are loaded at the end of each stage before
  // one of its passes, so the tree itself never sees a select.
  logic rotate_clk;
  logic x_operand_clk;
  logic y_operand_clk;
  logic area_operand_clk;

  clock_gate u_gate_rotate (
    .clk       (clk),
    .enable    (stage_valid[0] | stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (rotate_clk)
  );

  clock_gate u_gate_x_operand (
    .clk       (clk),
    .enable    (stage_valid[5] | stage_valid[6]),
    .scan_en   (scan_en),
    .gated_clk (x_operand_clk)
  );

  clock_gate u_gate_y_operand (
    .clk       (clk),
    .enable    (stage_valid[9] | stage_valid[10]),
    .scan_en   (scan_en),
    .gated_clk (y_operand_clk)
  );

  clock_gate u_gate_area_operand (
    .clk       (clk),
    .enable    (stage_valid[13] | stage_valid[14] | stage_valid[15]),
    .scan_en   (scan_en),
    .gated_clk (area_operand_clk)
  );

  // STAGE 1: OFFSETS AND ANGLE DIFFERENCE
  logic signed [16:0] offset_x;
  logic signed [16:0] offset_y;
  logic [1:0]         above_limit;
  logic [1:0]         below_limit;
  logic [7:0]         s01_angle;
  logic [27:0]        s01_cand_area;
  logic [27:0]        s01_kept_area;
  logic [12:0]        s01_width;
  logic [12:0]        s01_height;
  logic [12:0]        s01_kept_width;
  logic [12:0]        s01_kept_height;
  logic [7:0]         s01_threshold;

  assign offset_x = $signed({cand_box[15], cand_box[15:0]}) - $signed({kept_box[15], kept_box[15:0]});
  assign offset_y = $signed({cand_box[31], cand_box[31:16]}) - $signed({kept_box[31], kept_box[31:16]});
  assign above_limit = {offset_y > OFFSET_LIMIT, offset_x > OFFSET_LIMIT};
  assign below_limit = {offset_y < -OFFSET_LIMIT, offset_x < -OFFSET_LIMIT};

  always_ff @(posedge stage_clk[1]) begin
    s01_angle <= cand_box[127:120] - kept_box[127:120];
    s01_cand_area <= cand_box[91:64];
    s01_kept_area <= kept_box[91:64];
    s01_width <= cand_box[44:32];
    s01_height <= cand_box[60:48];
    s01_kept_width <= kept_box[44:32];
    s01_kept_height <= kept_box[60:48];
    s01_threshold <= threshold;
  end

  // STAGE 2: TABLES
  logic [13:0] tangent;
  logic [13:0] cotangent;
  logic [13:0] sine;
  logic [13:0] cosine;
  logic        swap;
  logic [12:0] width;
  logic [12:0] height;

  iou_tables u_tables (
    .angle     (s01_angle[6:0]),
    .tangent   (tangent),
    .cotangent (cotangent),
    .sine      (sine),
    .cosine    (cosine)
  );

  // A quarter turn swaps the candidate's width and height.
  assign swap = s01_angle[7] ^ s01_angle[6];
  assign width = swap ? s01_height : s01_width;
  assign height = swap ? s01_width : s01_height;

  logic [13:0] s02_tangent;
  logic [13:0] s02_cotangent;
  logic        s02_angle_zero;
  logic        s02_angle_negative;
  logic [28:0] s02_area_sum;
  logic [7:0]  s02_threshold;
  logic [12:0] s02_kept_width;
  logic [12:0] s02_kept_height;
  logic        s02_zero_size;

  always_ff @(posedge stage_clk[2]) begin
    s02_tangent <= tangent;
    s02_cotangent <= cotangent;
    s02_angle_zero <= (s01_angle[6:0] == 7'd0);
    s02_angle_negative <= s01_angle[6];
    s02_area_sum <= {1'b0, s01_cand_area} + {1'b0, s01_kept_area};
    s02_threshold <= s01_threshold;
    s02_kept_width <= s01_kept_width;
    s02_kept_height <= s01_kept_height;
    s02_zero_size <= (s01_width == 13'd0) || (s01_height == 13'd0);
  end

  // STAGES 2 AND 3: ROTATION PRODUCTS
  // Stage 2 forms dx cos, dy sin, -dx sin, dy cos of the kept angle from the
  // operands loaded in stage 1, stage 3 forms w cos, w sin, h sin, h cos of
  // the difference from the operands loaded in stage 2. The cosine of the
  // difference enters as cos - 1, a 14-bit signed value, and the size times
  // one comes back as a shifted addend.
  // The offsets are loaded wrapped with their limit flags and saturated in
  // front of the trees, which keeps the select off the SRAM data path of
  // stage 1. The sizes never set a flag.
  logic [3:0][14:0]            s01_rotate_a;
  logic [3:0]                  s01_rotate_high;
  logic [3:0]                  s01_rotate_low;
  logic [3:0][13:0]            s01_rotate_b;
  logic [3:0]                  s01_rotate_negate;
  logic                        rotate_second;
  logic [3:0][ROTATE_TREE-1:0] rotate_sum;
  logic [3:0][ROTATE_TREE-1:0] rotate_carry;
  logic [3:0][ROTATE_TREE-1:0] s02_rotate_sum;
  logic [3:0][ROTATE_TREE-1:0] s02_rotate_carry;
  logic [3:0][ROTATE_TREE-1:0] s03_half_sum;
  logic [3:0][ROTATE_TREE-1:0] s03_half_carry;

  assign rotate_second = stage_valid[2];

  for (genvar j = 0; j < 4; j++) begin : rotate
    localparam bit ALONG_COS = (j == 0 || j == 3);
    localparam bit ALONG_Y = (j == 1 || j == 3);
    logic [ROTATE_TREE-1:0] addend;
    logic [14:0]            multiplicand;

    always_ff @(posedge rotate_clk) begin
      if (stage_valid[1]) begin
        s01_rotate_a[j] <= (j < 2) ? {2'b00, width} : {2'b00, height};
        s01_rotate_high[j] <= 1'b0;
        s01_rotate_low[j] <= 1'b0;
        s01_rotate_b[j] <= ALONG_COS ? {!cosine[13], cosine[12:0]} : sine;
        s01_rotate_negate[j] <= 1'b0;
      end else begin
        s01_rotate_a[j] <= ALONG_Y ? offset_y[14:0] : offset_x[14:0];
        s01_rotate_high[j] <= ALONG_Y ? above_limit[1] : above_limit[0];
        s01_rotate_low[j] <= ALONG_Y ? below_limit[1] : below_limit[0];
        s01_rotate_b[j] <= ALONG_COS ? kept_box[105:92] : kept_box[119:106];
        s01_rotate_negate[j] <= (j == 2);
      end
    end

    assign multiplicand = s01_rotate_high[j] ? 15'sd16383 : (s01_rotate_low[j] ? -15'sd16383 : s01_rotate_a[j]);

    if (ALONG_COS) begin : unit_term
      assign addend = rotate_second ? ((ROTATE_TREE'(s01_rotate_a[j]) << 13) | (ROTATE_TREE'(1) << (HALF_SHIFT - 1))) : ROTATE_TREE'(1) << (CENTRE_SHIFT - 1);
    end else begin : no_unit_term
      assign addend = rotate_second ? ROTATE_TREE'(1) << (HALF_SHIFT - 1) : '0;
    end

    iou_booth_tree #(
      .PRODUCTS (1),
      .A_WIDTH  (15),
      .B_WIDTH  (14),
      .ADDENDS  (1),
      .WIDTH    (ROTATE_TREE)
    ) u_tree (
      .multiplicand (multiplicand),
      .multiplier   (s01_rotate_b[j]),
      .negate       (s01_rotate_negate[j]),
      .addend       (addend),
      .sum          (rotate_sum[j]),
      .carry        (rotate_carry[j]),
      .third        ()
    );
  end

  always_ff @(posedge stage_clk[2]) begin
    s02_rotate_sum <= rotate_sum;
    s02_rotate_carry <= rotate_carry;
  end

  // STAGE 3: CENTRE IN THE KEPT FRAME
  logic signed [CENTRE_BITS-1:0] s03_centre_x;
  logic signed [CENTRE_BITS-1:0] s03_centre_y;
  logic [ROTATE_TREE-1:0]        centre_x_sum;
  logic [ROTATE_TREE-1:0]        centre_x_carry;
  logic [ROTATE_TREE-1:0]        centre_y_sum;
  logic [ROTATE_TREE-1:0]        centre_y_carry;
  logic [ROTATE_TREE-1:0]        centre_x_total;
  logic [ROTATE_TREE-1:0]        centre_y_total;

  iou_carry_save #(
    .ROWS  (4),
    .WIDTH (ROTATE_TREE)
  ) u_centre_x (
    .row   ({s02_rotate_sum[0], s02_rotate_carry[0], s02_rotate_sum[1], s02_rotate_carry[1]}),
    .sum   (centre_x_sum),
    .carry (centre_x_carry),
    .third ()
  );

  iou_carry_save #(
    .ROWS  (4),
    .WIDTH (ROTATE_TREE)
  ) u_centre_y (
    .row   ({s02_rotate_sum[2], s02_rotate_carry[2], s02_rotate_sum[3], s02_rotate_carry[3]}),
    .sum   (centre_y_sum),
    .carry (centre_y_carry),
    .third ()
  );

  assign centre_x_total = centre_x_sum + centre_x_carry;
  assign centre_y_total = centre_y_sum + centre_y_carry;

  always_ff @(posedge stage_clk[3]) begin
    s03_centre_x <= centre_x_total[CENTRE_SHIFT +: CENTRE_BITS];
    s03_centre_y <= centre_y_total[CENTRE_SHIFT +: CENTRE_BITS];
    s03_half_sum <= rotate_sum;
    s03_half_carry <= rotate_carry;
  end

  // STAGE 4: HALF EXTENTS
  logic [3:0][HALF_BITS-1:0] s04_half;

  for (genvar j = 0; j < 4; j++) begin : half
    logic [ROTATE_TREE-1:0] total;

    assign total = s03_half_sum[j] + s03_half_carry[j];

    always_ff @(posedge stage_clk[4]) begin
      s04_half[j] <= total[HALF_SHIFT +: HALF_BITS];
    end
  end

  // STAGE 5: HALF DIAGONALS
  // f = a - b runs from the centre to corner 1, g = a + b to corner 2.
  logic signed [HALF_BITS:0] s05_f_x;
  logic signed [HALF_BITS:0] s05_f_y;
  logic signed [HALF_BITS:0] s05_g_x;
  logic signed [HALF_BITS:0] s05_g_y;

  always_ff @(posedge stage_clk[5]) begin
    s05_f_x <= $signed(s04_half[0]) + $signed(s04_half[2]);
    s05_f_y <= $signed(s04_half[1]) - $signed(s04_half[3]);
    s05_g_x <= $signed(s04_half[0]) - $signed(s04_half[2]);
    s05_g_y <= $signed(s04_half[1]) + $signed(s04_half[3]);
  end

  // STAGE 6: CORNERS AND X SIDES
  // Corners and their distances to the x lines are each rounded once from
  // the guard-bit centre and half diagonals.
  logic [CENTRE_BITS:0] half_width;
  logic [3:0]           x_shift;

  assign half_width = (CENTRE_BITS + 1)'(s02_kept_width) << (FRAC - 5 + GUARD);

  // Odd lanes multiply by the cot mantissa, so their offsets take the
  // exponent here and the products of every lane share one rounding point.
  assign x_shift = {1'b0, s02_cotangent[13:11]} + 4'd2;

  logic [3:0][CLIP_BITS-1:0]    s06_corner_x;
  logic [3:0][CORNER_BITS-1:0]  s06_corner_y;
  logic [3:0]                   s06_left;
  logic [3:0]                   s06_right;
  logic [3:0][SHIFTED_BITS-1:0] s06_x_operand;
  logic [3:0][SHIFTED_BITS-1:0] s06_offset_right;

  for (genvar k = 0; k < 4; k++) begin : corner
    localparam bit SUBTRACT = (k == 0 || k == 3);
    localparam bit ALONG_G = (k == 0 || k == 2);
    localparam logic [CENTRE_BITS:0] ROUND = (CENTRE_BITS + 1)'(SUBTRACT ? 3 : 2);
    logic [CENTRE_BITS:0]    diagonal_x;
    logic [CENTRE_BITS:0]    diagonal_y;
    logic [CENTRE_BITS:0]    x_sum;
    logic [CENTRE_BITS:0]    x_carry;
    logic [CENTRE_BITS:0]    y_sum;
    logic [CENTRE_BITS:0]    y_carry;
    logic [CENTRE_BITS:0]    left_sum;
    logic [CENTRE_BITS:0]    left_carry;
    logic [CENTRE_BITS:0]    right_sum;
    logic [CENTRE_BITS:0]    right_carry;
    logic [CENTRE_BITS:0]    position_x;
    logic [CENTRE_BITS:0]    position_y;
    logic [CENTRE_BITS:0]    to_left;
    logic [CENTRE_BITS:0]    to_right;
    logic [SHIFTED_BITS-1:0] offset_left;
    logic [SHIFTED_BITS-1:0] offset_right;

    assign diagonal_x = ALONG_G ? (CENTRE_BITS + 1)'(s05_g_x) : (CENTRE_BITS + 1)'(s05_f_x);
    assign diagonal_y = ALONG_G ? (CENTRE_BITS + 1)'(s05_g_y) : (CENTRE_BITS + 1)'(s05_f_y);

    iou_carry_save #(
      .ROWS  (3),
      .WIDTH (CENTRE_BITS + 1)
    ) u_x (
      .row   ({(CENTRE_BITS + 1)'(s03_centre_x), SUBTRACT ? ~diagonal_x : diagonal_x, ROUND}),
      .sum   (x_sum),
      .carry (x_carry),
      .third ()
    );

    iou_carry_save #(
      .ROWS  (3),
      .WIDTH (CENTRE_BITS + 1)
    ) u_y (
      .row   ({(CENTRE_BITS + 1)'(s03_centre_y), SUBTRACT ? ~diagonal_y : diagonal_y, ROUND}),
      .sum   (y_sum),
      .carry (y_carry),
      .third ()
    );

    iou_carry_save #(
      .ROWS  (4),
      .WIDTH (CENTRE_BITS + 1)
    ) u_left (
      .row   ({(CENTRE_BITS + 1)'(s03_centre_x), SUBTRACT ? ~diagonal_x : diagonal_x, half_width, ROUND}),
      .sum   (left_sum),
      .carry (left_carry),
      .third ()
    );

    iou_carry_save #(
      .ROWS  (4),
      .WIDTH (CENTRE_BITS + 1)
    ) u_right (
      .row   ({(CENTRE_BITS + 1)'(s03_centre_x), SUBTRACT ? ~diagonal_x : diagonal_x, ~half_width, ROUND + 1'b1}),
      .sum   (right_sum),
      .carry (right_carry),
      .third ()
    );

    assign position_x = x_sum + x_carry;
    assign position_y = y_sum + y_carry;
    assign to_left = left_sum + left_carry;
    assign to_right = right_sum + right_carry;

    if (k % 2 == 1) begin : scaled
      assign offset_left = SHIFTED_BITS'($signed(to_left[GUARD +: OFFSET_BITS])) << x_shift;
      assign offset_right = SHIFTED_BITS'($signed(to_right[GUARD +: OFFSET_BITS])) << x_shift;
    end else begin : plain
      assign offset_left = SHIFTED_BITS'($signed(to_left[GUARD +: OFFSET_BITS]));
      assign offset_right = SHIFTED_BITS'($signed(to_right[GUARD +: OFFSET_BITS]));
    end

    always_ff @(posedge stage_clk[6]) begin
      s06_corner_x[k] <= position_x[GUARD +: CLIP_BITS];
      s06_corner_y[k] <= position_y[GUARD +: CORNER_BITS];
      s06_left[k] <= to_left[CENTRE_BITS];
      s06_right[k] <= !to_right[CENTRE_BITS];
      s06_offset_right[k] <= offset_right;
    end

    // Left-line offset for stage 7, then the right-line offset for stage 8.
    always_ff @(posedge x_operand_clk) begin
      s06_x_operand[k] <= stage_valid[6] ? s06_offset_right[k] : offset_left;
    end
  end

  logic [13:0] s06_tangent;
  logic [13:0] s06_cotangent;
  logic        s06_angle_zero;
  logic        s06_angle_negative;
  logic [28:0] s06_area_sum;
  logic [7:0]  s06_threshold;
  logic [12:0] s06_kept_width;
  logic [12:0] s06_kept_height;
  logic        s06_zero_size;

  always_ff @(posedge stage_clk[6]) begin
    s06_tangent <= s02_tangent;
    s06_cotangent <= s02_cotangent;
    s06_angle_zero <= s02_angle_zero;
    s06_angle_negative <= s02_angle_negative;
    s06_area_sum <= s02_area_sum;
    s06_threshold <= s02_threshold;
    s06_kept_width <= s02_kept_width;
    s06_kept_height <= s02_kept_height;
    s06_zero_size <= s02_zero_size;
  end

  // STAGES 7 TO 9: X SLAB CROSSINGS
  // Each lane crosses its edge with x = -w/2 in stage 7 and x = +w/2 in
  // stage 8 on one tree. The start corner's y rides in the tree as an addend
  // above the rounding point, so the sum is the crossing itself.
  logic [3:0][X_TREE-1:0]      s07_x_sum;
  logic [3:0][X_TREE-1:0]      s07_x_carry;
  logic [3:0][X_TREE-1:0]      s08_x_sum;
  logic [3:0][X_TREE-1:0]      s08_x_carry;
  logic [3:0][CORNER_BITS-1:0] s08_cross_left;
  logic [3:0][CORNER_BITS-1:0] s09_cross_right;

  for (genvar k = 0; k < 4; k++) begin : cross_x
    localparam int WIDTH = (k % 2 == 1) ? SHIFTED_BITS : OFFSET_BITS;
    logic [WIDTH-1:0]  offset;
    logic [13:0]       mantissa;
    logic              negate;
    logic [X_TREE-1:0] sum;
    logic [X_TREE-1:0] carry;
    logic [X_TREE-1:0] total_left;
    logic [X_TREE-1:0] total_right;

    assign offset = s06_x_operand[k][WIDTH-1:0];

    // Even lanes run along u and use -tan, odd lanes run along v and use cot.
    if (k % 2 == 0) begin : along_u
      assign mantissa = s06_tangent;
      assign negate = 1'b1;
    end else begin : along_v
      assign mantissa = s06_angle_zero ? 14'd0 : {3'b001, s06_cotangent[10:0]};
      assign negate = s06_angle_negative;
    end

    iou_booth_tree #(
      .PRODUCTS (1),
      .A_WIDTH  (WIDTH),
      .B_WIDTH  (14),
      .ADDENDS  (1),
      .WIDTH    (X_TREE)
    ) u_tree (
      .multiplicand (offset),
      .multiplier   (mantissa),
      .negate       (negate),
      .addend       ((X_TREE'($signed(s06_corner_y[k])) << 13) | (X_TREE'(1) << 12)),
      .sum          (sum),
      .carry        (carry),
      .third        ()
    );

    always_ff @(posedge stage_clk[7]) begin
      s07_x_sum[k] <= sum;
      s07_x_carry[k] <= carry;
    end

    assign total_left = s07_x_sum[k] + s07_x_carry[k];

    always_ff @(posedge stage_clk[8]) begin
      s08_x_sum[k] <= sum;
      s08_x_carry[k] <= carry;
      s08_cross_left[k] <= total_left[13 +: CORNER_BITS];
    end

    assign total_right = s08_x_sum[k] + s08_x_carry[k];

    always_ff @(posedge stage_clk[9]) begin
      s09_cross_right[k] <= total_right[13 +: CORNER_BITS];
    end
  end

  // STAGE 10: X SLAB SELECTION, Y SIDES
  // Corners beyond a line are clamped onto it, so every lane keeps exactly
  // two points and the outline never needs compaction.
  logic [CLIP_BITS-1:0]        half_width_clip;
  logic [CLIP_BITS-1:0]        half_height_clip;
  logic [3:0][CLIP_BITS-1:0]   s10_a_x;
  logic [3:0][CLIP_BITS-1:0]   s10_a_y;
  logic [3:0][CLIP_BITS-1:0]   s10_b_x;
  logic [3:0][CLIP_BITS-1:0]   s10_b_y;
  logic [3:0]                  s10_a_below;
  logic [3:0]                  s10_a_above;
  logic [3:0]                  s10_b_below;
  logic [3:0]                  s10_b_above;
  logic [3:0]                  s10_joint_left;
  logic [3:0]                  s10_joint_right;
  logic [3:0][SHIFTED_BITS-1:0] s10_y_operand;
  logic [3:0][SHIFTED_BITS-1:0] s10_offset_top;
  logic [3:0][13:0]             s10_y_mantissa;
  logic [3:0]                   s10_y_negate;
  logic [3:0]                   y_shift;

  assign half_width_clip = CLIP_BITS'(s06_kept_width) << (FRAC - 5);
  assign half_height_clip = CLIP_BITS'(s06_kept_height) << (FRAC - 5);
  assign y_shift = {1'b0, s06_cotangent[13:11]} + 4'd2;

  for (genvar k = 0; k < 4; k++) begin : select_x
    localparam int NEXT = (k + 1) % 4;
    logic                   start_inside;
    logic                   end_inside;
    logic                   same_side;
    logic [CLIP_BITS-1:0]   a_x;
    logic [CORNER_BITS-1:0] a_y;
    logic [CLIP_BITS-1:0]   b_x;
    logic [CORNER_BITS-1:0] b_y;
    logic [CORNER_BITS:0]   a_to_bottom;
    logic [CORNER_BITS:0]   a_to_top;
    logic [CORNER_BITS:0]   b_to_bottom;
    logic [CORNER_BITS:0]   b_to_top;
    logic [SHIFTED_BITS-1:0] offset_bottom;
    logic [SHIFTED_BITS-1:0] offset_top;

    assign start_inside = !s06_left[k] && !s06_right[k];
    assign end_inside = !s06_left[NEXT] && !s06_right[NEXT];
    assign same_side = (s06_left[k] && s06_left[NEXT]) || (s06_right[k] && s06_right[NEXT]);

    assign a_x = start_inside ? s06_corner_x[k] : (s06_left[k] ? -half_width_clip : half_width_clip);
    assign a_y = (start_inside || same_side) ? s06_corner_y[k] : (s06_left[k] ? s08_cross_left[k] : s09_cross_right[k]);
    assign b_x = end_inside ? s06_corner_x[NEXT] : (s06_left[NEXT] ? -half_width_clip : half_width_clip);
    assign b_y = (end_inside || same_side) ? s06_corner_y[NEXT] : (s06_left[NEXT] ? s08_cross_left[k] : s09_cross_right[k]);

    assign a_to_bottom = (CORNER_BITS + 1)'($signed(a_y)) + (CORNER_BITS + 1)'(half_height_clip);
    assign a_to_top = (CORNER_BITS + 1)'($signed(a_y)) - (CORNER_BITS + 1)'(half_height_clip);
    assign b_to_bottom = (CORNER_BITS + 1)'($signed(b_y)) + (CORNER_BITS + 1)'(half_height_clip);
    assign b_to_top = (CORNER_BITS + 1)'($signed(b_y)) - (CORNER_BITS + 1)'(half_height_clip);

    if (k % 2 == 0) begin : scaled
      assign offset_bottom = SHIFTED_BITS'($signed(a_to_bottom[OFFSET_BITS-1:0])) << y_shift;
      assign offset_top = SHIFTED_BITS'($signed(a_to_top[OFFSET_BITS-1:0])) << y_shift;
    end else begin : plain
      assign offset_bottom = SHIFTED_BITS'($signed(a_to_bottom[OFFSET_BITS-1:0]));
      assign offset_top = SHIFTED_BITS'($signed(a_to_top[OFFSET_BITS-1:0]));
    end

    // Bottom-line offset for stage 11, then the top-line offset for stage 12.
    always_ff @(posedge y_operand_clk) begin
      s10_y_operand[k] <= stage_valid[10] ? s10_offset_top[k] : offset_bottom;
    end

    always_ff @(posedge stage_clk[10]) begin
      s10_a_x[k] <= a_x;
      s10_a_y[k] <= a_y[CLIP_BITS-1:0];
      s10_b_x[k] <= b_x;
      s10_b_y[k] <= b_y[CLIP_BITS-1:0];
      s10_a_below[k] <= a_to_bottom[CORNER_BITS];
      s10_a_above[k] <= !a_to_top[CORNER_BITS];
      s10_b_below[k] <= b_to_bottom[CORNER_BITS];
      s10_b_above[k] <= !b_to_top[CORNER_BITS];
      s10_joint_left[k] <= s06_left[NEXT];
      s10_joint_right[k] <= s06_right[NEXT];
      s10_offset_top[k] <= offset_top;
    end

    // Even lanes use -cot, odd lanes tan. A segment clamped onto an x line
    // is vertical and keeps its x.
    always_ff @(posedge stage_clk[10]) begin
      if (k % 2 == 0) begin
        s10_y_mantissa[k] <= (s06_angle_zero || same_side) ? 14'd0 : {3'b001, s06_cotangent[10:0]};
        s10_y_negate[k] <= !s06_angle_negative;
      end else begin
        s10_y_mantissa[k] <= same_side ? 14'd0 : s06_tangent;
        s10_y_negate[k] <= 1'b0;
      end
    end
  end

  logic [28:0] s10_area_sum;
  logic [7:0]  s10_threshold;
  logic [12:0] s10_kept_width;
  logic [12:0] s10_kept_height;
  logic        s10_zero_size;

  always_ff @(posedge stage_clk[10]) begin
    s10_area_sum <= s06_area_sum;
    s10_threshold <= s06_threshold;
    s10_kept_width <= s06_kept_width;
    s10_kept_height <= s06_kept_height;
    s10_zero_size <= s06_zero_size;
  end

  // STAGES 11 TO 13: Y SLAB CROSSINGS
  logic [3:0][Y_TREE-1:0]      s11_y_sum;
  logic [3:0][Y_TREE-1:0]      s11_y_carry;
  logic [3:0][Y_TREE-1:0]      s11_y_third;
  logic [3:0][Y_TREE-1:0]      s12_y_sum;
  logic [3:0][Y_TREE-1:0]      s12_y_carry;
  logic [3:0][Y_TREE-1:0]      s12_y_third;
  logic [3:0][CLIP_BITS-1:0]   s12_cross_bottom;
  logic [3:0][CLIP_BITS-1:0]   s13_cross_top;
  logic [CLIP_BITS-1:0]        half_height_y;

  assign half_height_y = CLIP_BITS'(s10_kept_height) << (FRAC - 5);

  for (genvar k = 0; k < 4; k++) begin : cross_y
    localparam int WIDTH = (k % 2 == 0) ? SHIFTED_BITS : OFFSET_BITS;
    logic [WIDTH-1:0]  offset;
    logic [Y_TREE-1:0] sum;
    logic [Y_TREE-1:0] carry;
    logic [Y_TREE-1:0] third;
    logic [Y_TREE-1:0] bottom_sum;
    logic [Y_TREE-1:0] bottom_carry;
    logic [Y_TREE-1:0] top_sum;
    logic [Y_TREE-1:0] top_carry;
    logic [Y_TREE-1:0] total_bottom;
    logic [Y_TREE-1:0] total_top;

    assign offset = s10_y_operand[k][WIDTH-1:0];

    iou_booth_tree #(
      .PRODUCTS (1),
      .A_WIDTH  (WIDTH),
      .B_WIDTH  (14),
      .ADDENDS  (1),
      .WIDTH    (Y_TREE),
      .OUTPUTS  (3)
    ) u_tree (
      .multiplicand (offset),
      .multiplier   (s10_y_mantissa[k]),
      .negate       (s10_y_negate[k]),
      .addend       ((Y_TREE'($signed(s10_a_x[k])) << 13) | (Y_TREE'(1) << 12)),
      .sum          (sum),
      .carry        (carry),
      .third        (third)
    );

    always_ff @(posedge stage_clk[11]) begin
      s11_y_sum[k] <= sum;
      s11_y_carry[k] <= carry;
      s11_y_third[k] <= third;
    end

    iou_carry_save #(
      .ROWS  (3),
      .WIDTH (Y_TREE)
    ) u_bottom (
      .row   ({s11_y_sum[k], s11_y_carry[k], s11_y_third[k]}),
      .sum   (bottom_sum),
      .carry (bottom_carry),
      .third ()
    );

    assign total_bottom = bottom_sum + bottom_carry;

    always_ff @(posedge stage_clk[12]) begin
      s12_y_sum[k] <= sum;
      s12_y_carry[k] <= carry;
      s12_y_third[k] <= third;
      s12_cross_bottom[k] <= total_bottom[13 +: CLIP_BITS];
    end

    iou_carry_save #(
      .ROWS  (3),
      .WIDTH (Y_TREE)
    ) u_top (
      .row   ({s12_y_sum[k], s12_y_carry[k], s12_y_third[k]}),
      .sum   (top_sum),
      .carry (top_carry),
      .third ()
    );

    assign total_top = top_sum + top_carry;

    always_ff @(posedge stage_clk[13]) begin
      s13_cross_top[k] <= total_top[13 +: CLIP_BITS];
    end
  end

  // VERTICAL JOINTS
  // A corner beyond an x line joins its two lanes along that line, which
  // adds +-w times the y step between the clamped ends.
  logic [3:0][CLIP_BITS-1:0]     clamp_a;
  logic [3:0][CLIP_BITS-1:0]     clamp_b;
  logic [8:0][VERTICAL_BITS-1:0] vertical_row;
  logic [VERTICAL_BITS-1:0]      vertical_sum;
  logic [VERTICAL_BITS-1:0]      vertical_carry;
  logic [VERTICAL_BITS-1:0]      s11_vertical_sum;
  logic [VERTICAL_BITS-1:0]      s11_vertical_carry;
  logic [VERTICAL_BITS-1:0]      s12_vertical_sum;

  for (genvar k = 0; k < 4; k++) begin : joint
    localparam int NEXT = (k + 1) % 4;
    logic [VERTICAL_BITS-1:0] up;
    logic [VERTICAL_BITS-1:0] down;

    assign clamp_a[k] = s10_a_below[k] ? -half_height_y : (s10_a_above[k] ? half_height_y : s10_a_y[k]);
    assign clamp_b[k] = s10_b_below[k] ? -half_height_y : (s10_b_above[k] ? half_height_y : s10_b_y[k]);
    assign up = VERTICAL_BITS'($signed(clamp_a[NEXT]));
    assign down = VERTICAL_BITS'($signed(clamp_b[k]));

    assign vertical_row[2*k] = s10_joint_right[k] ? up : (s10_joint_left[k] ? down : '0);
    assign vertical_row[2*k+1] = s10_joint_right[k] ? ~down : (s10_joint_left[k] ? ~up : '1);
  end

  assign vertical_row[8] = VERTICAL_BITS'(4);

  iou_carry_save #(
    .ROWS  (9),
    .WIDTH (VERTICAL_BITS)
  ) u_vertical (
    .row   (vertical_row),
    .sum   (vertical_sum),
    .carry (vertical_carry),
    .third ()
  );

  always_ff @(posedge stage_clk[11]) begin
    s11_vertical_sum <= vertical_sum;
    s11_vertical_carry <= vertical_carry;
  end

  always_ff @(posedge stage_clk[12]) begin
    s12_vertical_sum <= s11_vertical_sum + s11_vertical_carry;
  end

  // STAGES 13 AND 14: Y SLAB SELECTION, EDGE TERMS
  // The y ends of a lane never use a crossing, so their difference is
  // formed a stage early beside the top crossing add.
  logic [3:0][EDGE_BITS-1:0] s13_edge_y;
  logic [3:0][EDGE_BITS-1:0] s14_edge_x;

  for (genvar k = 0; k < 4; k++) begin : select_y
    logic                 start_inside;
    logic                 end_inside;
    logic                 same_side;
    logic [CLIP_BITS-1:0] a_x;
    logic [CLIP_BITS-1:0] a_y;
    logic [CLIP_BITS-1:0] b_x;
    logic [CLIP_BITS-1:0] b_y;

    assign start_inside = !s10_a_below[k] && !s10_a_above[k];
    assign end_inside = !s10_b_below[k] && !s10_b_above[k];
    assign same_side = (s10_a_below[k] && s10_b_below[k]) || (s10_a_above[k] && s10_b_above[k]);

    assign a_x = (start_inside || same_side) ? s10_a_x[k] : (s10_a_below[k] ? s12_cross_bottom[k] : s13_cross_top[k]);
    assign a_y = start_inside ? s10_a_y[k] : (s10_a_below[k] ? -half_height_y : half_height_y);
    assign b_x = (end_inside || same_side) ? s10_b_x[k] : (s10_b_below[k] ? s12_cross_bottom[k] : s13_cross_top[k]);
    assign b_y = end_inside ? s10_b_y[k] : (s10_b_below[k] ? -half_height_y : half_height_y);

    always_ff @(posedge stage_clk[13]) begin
      s13_edge_y[k] <= $signed(b_y) - $signed(a_y);
    end

    always_ff @(posedge stage_clk[14]) begin
      s14_edge_x[k] <= $signed(a_x) + $signed(b_x);
    end
  end

  logic [28:0] s14_area_sum;
  logic [7:0]  s14_threshold;
  logic        s14_zero_size;

  always_ff @(posedge stage_clk[14]) begin
    s14_area_sum <= s10_area_sum;
    s14_threshold <= s10_threshold;
    s14_zero_size <= s10_zero_size;
  end

  // STAGES 15 TO 17: AREA PRODUCTS
  // 2A = w * vertical sum + sum over lanes of (xa + xb)(yb - ya), the
  // trapezoid form of the shoelace, in which clamped runs along y lines add
  // nothing. One tree takes the joint product in stage 15, lanes 0 and 1 in
  // stage 16 and lanes 2 and 3 in stage 17.
  logic [1:0][EDGE_BITS-1:0] s14_area_a;
  logic [1:0][EDGE_BITS-1:0] s14_area_b;
  logic [AREA_TREE-1:0]      area_sum;
  logic [AREA_TREE-1:0]      area_carry;
  logic [AREA_TREE-1:0]      area_third;
  logic [AREA_TREE-1:0]      s15_area_sum;
  logic [AREA_TREE-1:0]      s15_area_carry;
  logic [AREA_TREE-1:0]      s15_area_third;
  logic [AREA_TREE-1:0]      s16_area_sum;
  logic [AREA_TREE-1:0]      s16_area_carry;
  logic [AREA_TREE-1:0]      s16_area_third;
  logic [AREA_TREE-1:0]      s17_area_sum;
  logic [AREA_TREE-1:0]      s17_area_carry;
  logic [AREA_TREE-1:0]      s17_area_third;
  logic [AREA_TREE-1:0]      early_sum;
  logic [AREA_TREE-1:0]      early_carry;
  logic [AREA_TREE-1:0]      s17_early_sum;
  logic [AREA_TREE-1:0]      s17_early_carry;

  always_ff @(posedge area_operand_clk) begin
    if (stage_valid[15]) begin
      s14_area_a <= {s14_edge_x[3], s14_edge_x[2]};
      s14_area_b <= {s13_edge_y[3], s13_edge_y[2]};
    end else if (stage_valid[14]) begin
      s14_area_a <= {s14_edge_x[1], s14_edge_x[0]};
      s14_area_b <= {s13_edge_y[1], s13_edge_y[0]};
    end else begin
      s14_area_a <= {EDGE_BITS'(0), EDGE_BITS'({s10_kept_width, (FRAC - 4)'(0)})};
      s14_area_b <= {EDGE_BITS'(0), s12_vertical_sum};
    end
  end

  iou_booth_tree #(
    .PRODUCTS (2),
    .A_WIDTH  (EDGE_BITS),
    .B_WIDTH  (EDGE_BITS),
    .ADDENDS  (1),
    .WIDTH    (AREA_TREE),
    .OUTPUTS  (3)
  ) u_area (
    .multiplicand (s14_area_a),
    .multiplier   (s14_area_b),
    .negate       (2'b00),
    .addend       ('0),
    .sum          (area_sum),
    .carry        (area_carry),
    .third        (area_third)
  );

  always_ff @(posedge stage_clk[15]) begin
    s15_area_sum <= area_sum;
    s15_area_carry <= area_carry;
    s15_area_third <= area_third;
  end

  always_ff @(posedge stage_clk[16]) begin
    s16_area_sum <= area_sum;
    s16_area_carry <= area_carry;
    s16_area_third <= area_third;
  end

  // First two passes
  iou_carry_save #(
    .ROWS  (6),
    .WIDTH (AREA_TREE)
  ) u_early_area (
    .row   ({s15_area_sum, s15_area_carry, s15_area_third, s16_area_sum, s16_area_carry, s16_area_third}),
    .sum   (early_sum),
    .carry (early_carry),
    .third ()
  );

  always_ff @(posedge stage_clk[17]) begin
    s17_area_sum <= area_sum;
    s17_area_carry <= area_carry;
    s17_area_third <= area_third;
    s17_early_sum <= early_sum;
    s17_early_carry <= early_carry;
  end

  // STAGE 18: INTERSECTION
  logic [AREA_TREE-1:0]         double_area_sum;
  logic [AREA_TREE-1:0]         double_area_carry;
  logic [AREA_TREE-1:0]         double_area;
  logic [INTERSECTION_BITS-1:0] s18_intersection;
  logic [28:0]                  s18_area_sum;
  logic [7:0]                   s18_threshold;

  iou_carry_save #(
    .ROWS  (5),
    .WIDTH (AREA_TREE)
  ) u_double_area (
    .row   ({s17_early_sum, s17_early_carry, s17_area_sum, s17_area_carry, s17_area_third}),
    .sum   (double_area_sum),
    .carry (double_area_carry),
    .third ()
  );

  assign double_area = double_area_sum + double_area_carry;

  // Rounding can leave a sliver of negative area, which counts as none. A
  // candidate of zero width or height folds onto one segment, and the table
  // rounding of its two copies leaves a sliver of positive area, so it is
  // cleared as well.
  always_ff @(posedge stage_clk[18]) begin
    s18_intersection <= (double_area[AREA_TREE-1] || s14_zero_size) ? '0 : double_area[AREA_SHIFT +: INTERSECTION_BITS];
    s18_area_sum <= s14_area_sum;
    s18_threshold <= s14_threshold;
  end

  // STAGE 19: UNION
  logic signed [29:0] s19_union;

  always_ff @(posedge stage_clk[19]) begin
    s19_union <= $signed({1'b0, s18_area_sum}) - $signed({3'b000, s18_intersection});
  end

  // STAGE 20: MARGIN
  // The tree forms 256 I - T U - 1, whose sign bit is clear exactly when
  // 256 I > T U. It also adds out the low bits, so only the upper rows and
  // one carry go on to stage 21.
  logic [AREA_TREE-1:0]   margin_sum;
  logic [AREA_TREE-1:0]   margin_carry;
  logic [AREA_TREE-1:0]   margin_low_carry;
  logic [MARGIN_HIGH-1:0] s20_margin_sum;
  logic [MARGIN_HIGH-1:0] s20_margin_carry;
  logic                   s20_margin_low_carry;

  iou_booth_tree #(
    .PRODUCTS (1),
    .A_WIDTH  (30),
    .B_WIDTH  (9),
    .ADDENDS  (2),
    .WIDTH    (AREA_TREE),
    .RESOLVE  (MARGIN_RESOLVE)
  ) u_margin (
    .multiplicand (s19_union),
    .multiplier   ({1'b0, s18_threshold}),
    .negate       (1'b1),
    .addend       ({AREA_TREE'({s18_intersection, 8'h00}), {AREA_TREE{1'b1}}}),
    .sum          (margin_sum),
    .carry        (margin_carry),
    .third        (margin_low_carry)
  );

  always_ff @(posedge stage_clk[20]) begin
    s20_margin_sum <= margin_sum[AREA_TREE-1:MARGIN_RESOLVE];
    s20_margin_carry <= margin_carry[AREA_TREE-1:MARGIN_RESOLVE];
    s20_margin_low_carry <= margin_low_carry[MARGIN_RESOLVE];
  end

  // STAGE 21: DECISION
  logic [MARGIN_HIGH-1:0] margin;
  logic                   s21_keep;

  assign margin = s20_margin_sum + s20_margin_carry + MARGIN_HIGH'(s20_margin_low_carry);

  // The register holds the inverse so that it keeps its own name in
  // synthesis instead of taking the output port's.
  always_ff @(posedge stage_clk[21]) begin
    s21_keep <= margin[MARGIN_HIGH-1];
  end

  assign decision_suppress = !s21_keep;

endmodule
