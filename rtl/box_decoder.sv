// Box input port and decoder from anchor and deltas to the 128-bit oriented box.
module box_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,

  input  logic [127:0] box_tdata,
  input  logic         box_tvalid,
  input  logic         box_tlast,
  output logic         box_tready,

  input  logic         frame_release,  // the held frame has finished
  output logic         frame_first,    // the boundary register holds a frame's first beat

  output logic         cand_valid,
  output logic [127:0] cand_box,
  output logic [11:0]  cand_score,
  output logic         cand_last,
  input  logic         cand_ready
);

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // CONTROL
  // One shared multiplier serves the five products of a box in an eight-step
  // sequence. Candidates rarely come faster than one per pass of the kept list,
  // so the rate costs nothing and saves four multipliers.
  logic       ready_q;
  logic       in_valid;
  logic       in_new;
  logic       in_keep;
  logic       hold_q;
  logic       first_q;
  logic [7:1] step;  // one-hot, step 0 is the start cycle
  logic       busy;
  logic       start;
  logic       drop;
  logic       release_input;
  logic       hold_d;
  logic       accept;
  logic       in_valid_d;

  logic [127:0] in_data;
  logic         in_last;

  assign busy = |step;
  assign in_keep = in_last | (|in_data[127:116]);
  assign start = ~busy & in_valid & in_keep & ~cand_valid;
  assign drop = ~busy & in_valid & ~in_keep;
  assign release_input = drop | step[5];

  // The next frame is held off from its predecessor's last beat until release.
  assign hold_d = (in_new & in_last) | (hold_q & ~frame_release);

  assign accept = box_tvalid & ready_q;
  assign in_valid_d = accept | (in_valid & ~release_input);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ready_q <= 1'b0;
      in_valid <= 1'b0;
      in_new <= 1'b0;
      hold_q <= 1'b0;
      first_q <= 1'b1;
      step <= 7'h00;
      cand_valid <= 1'b0;
    end else begin
      // Ready drops for at least the cycle after an accepted beat, so a last
      // beat is seen in the register before ready can return.
      ready_q <= run & ~hold_d & ~in_valid_d;
      in_new <= accept;
      in_valid <= in_valid_d;
      hold_q <= hold_d;
      if (in_new)
        first_q <= in_last;
      step <= {step[6:1], start};
      if (step[7])
        cand_valid <= 1'b1;
      else if (cand_ready)
        cand_valid <= 1'b0;
    end
  end

  assign box_tready = ready_q & rst_n_q;
  assign frame_first = in_new & first_q;

  // BOUNDARY REGISTER
  logic in_clk;

  clock_gate u_in_gate (
    .clk       (clk),
    .enable    (ready_q),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= box_tdata;
    in_last <= box_tlast;
  end

  // BEAT FIELDS
  logic [15:0] anchor_x;
  logic [15:0] anchor_y;
  logic [15:0] anchor_w;
  logic [15:0] anchor_h;
  logic [7:0]  anchor_angle;
  logic [11:0] delta_x;
  logic [11:0] delta_y;
  logic [5:0]  exp_index_w;
  logic [5:0]  exp_index_h;
  logic [7:0]  delta_angle;
  logic [11:0] score;

  assign anchor_x = in_data[15:0];
  assign anchor_y = in_data[31:16];
  assign anchor_w = in_data[47:32];
  assign anchor_h = in_data[63:48];
  assign anchor_angle = in_data[71:64];
  assign delta_x = in_data[83:72];
  assign delta_y = in_data[95:84];
  assign exp_index_w = in_data[101:96];
  assign exp_index_h = in_data[107:102];
  assign delta_angle = in_data[115:108];
  assign score = in_data[127:116];

  // MULTIPLIER OPERANDS
  // Issue order: aw * EXP[wexp], ah * EXP[hexp], dx * aw, dy * ah, then w * h
  // in step 4 with h taken straight from the size clamp.
  logic [10:0] exp_value;
  logic [15:0] operand_a_d;
  logic [13:0] operand_b_d;
  logic [15:0] operand_a;
  logic [13:0] operand_b;
  logic [12:0] size;
  logic [12:0] width;
  logic [12:0] height;
  logic        operand_clk;

  decoder_exp_table u_exp (
    .index (start ? exp_index_w : exp_index_h),
    .value (exp_value)
  );

  always_comb begin
    if (start) begin
      operand_a_d = anchor_w;
      operand_b_d = {3'b000, exp_value};
    end else if (step[1]) begin
      operand_a_d = anchor_h;
      operand_b_d = {3'b000, exp_value};
    end else if (step[2]) begin
      operand_a_d = anchor_w;
      operand_b_d = {{2{delta_x[11]}}, delta_x};
    end else if (step[3]) begin
      operand_a_d = anchor_h;
      operand_b_d = {{2{delta_y[11]}}, delta_y};
    end else begin
      operand_a_d = {3'b000, width};
      operand_b_d = {1'b0, size};
    end
  end

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (start | (|step[4:1])),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= operand_a_d;
    operand_b <= operand_b_d;
  end

  // PARTIAL PRODUCTS
  // The signed operand is cut into two unsigned 5-bit digits and a signed top
  // digit, so each partial is a short 16 x 5 product.
  logic [20:0]        partial_low;
  logic [20:0]        partial_mid;
  logic signed [19:0] partial_high;
  logic               partial_clk;

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (|step[5:1]),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low <= operand_a * operand_b[4:0];
    partial_mid <= operand_a * operand_b[9:5];
    partial_high <= $signed({1'b0, operand_a}) * $signed(operand_b[13:10]);
  end

  // PRODUCT SUM
  // The anchor centre enters the sum scaled by 2^10, so the shift floors the
  // delta term exactly as the formula does.
  logic signed [29:0] addend;
  logic signed [29:0] product_sum;
  logic               sum_clk;

  always_comb begin
    if (step[4])
      addend = {{4{anchor_x[15]}}, anchor_x, 10'h000};
    else if (step[5])
      addend = {{4{anchor_y[15]}}, anchor_y, 10'h000};
    else
      addend = 30'h0;
  end

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (|step[6:2]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    product_sum <= {partial_high, 10'h000} + {4'h0, partial_mid, 5'h00} + {9'h000, partial_low} + addend;
  end

  // SIZE CLAMP AND CENTRE SATURATION
  logic signed [19:0] centre_wide;
  logic [15:0]        centre;
  logic [3:0]         unused_area_fraction;

  assign size = (|product_sum[29:21]) ? 13'h1FFF : product_sum[20:8];
  assign centre_wide = product_sum[29:10];
  assign unused_area_fraction = product_sum[3:0];

  always_comb begin
    if (centre_wide[19:15] == 5'b00000 || centre_wide[19:15] == 5'b11111)
      centre = centre_wide[15:0];
    else if (centre_wide[19])
      centre = 16'h8000;
    else
      centre = 16'h7FFF;
  end

  // SINE AND COSINE
  // Quarter-wave fold: sine(a) = S(256 - a) and cosine(a) = -S(a - 128) above 128.
  logic [7:0]  angle;
  logic        past_quarter;
  logic [7:0]  sine_index;
  logic [7:0]  cosine_index;
  logic [12:0] table_value;
  logic [13:0] sine;
  logic [13:0] cosine;

  assign past_quarter = angle[7] & (|angle[6:0]);
  assign sine_index = past_quarter ? 8'd0 - angle : angle;
  assign cosine_index = angle[7] ? {1'b0, angle[6:0]} : 8'd128 - angle;

  decoder_sine_table u_sine (
    .index (step[1] ? sine_index : cosine_index),
    .value (table_value)
  );

  // RESULT REGISTERS
  logic [15:0] centre_x;
  logic [15:0] centre_y;
  logic [21:0] area;
  logic        start_clk;
  logic        sine_clk;
  logic        cosine_clk;
  logic        width_clk;
  logic        height_clk;
  logic        centre_x_clk;
  logic        centre_y_clk;
  logic        area_clk;

  clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    angle <= anchor_angle + delta_angle;
    cand_score <= score;
    cand_last <= in_last;
  end

  clock_gate u_sine_gate (
    .clk       (clk),
    .enable    (step[1]),
    .scan_en   (scan_en),
    .gated_clk (sine_clk)
  );

  always_ff @(posedge sine_clk) begin
    sine <= {1'b0, table_value};
  end

  clock_gate u_cosine_gate (
    .clk       (clk),
    .enable    (step[2] | step[3]),
    .scan_en   (scan_en),
    .gated_clk (cosine_clk)
  );

  // The magnitude is read in step 2 and negated in place in step 3.
  always_ff @(posedge cosine_clk) begin
    if (step[2])
      cosine <= {1'b0, table_value};
    else if (past_quarter)
      cosine <= 14'd0 - cosine;
  end

  clock_gate u_width_gate (
    .clk       (clk),
    .enable    (step[3]),
    .scan_en   (scan_en),
    .gated_clk (width_clk)
  );

  always_ff @(posedge width_clk) begin
    width <= size;
  end

  clock_gate u_height_gate (
    .clk       (clk),
    .enable    (step[4]),
    .scan_en   (scan_en),
    .gated_clk (height_clk)
  );

  always_ff @(posedge height_clk) begin
    height <= size;
  end

  clock_gate u_centre_x_gate (
    .clk       (clk),
    .enable    (step[5]),
    .scan_en   (scan_en),
    .gated_clk (centre_x_clk)
  );

  always_ff @(posedge centre_x_clk) begin
    centre_x <= centre;
  end

  clock_gate u_centre_y_gate (
    .clk       (clk),
    .enable    (step[6]),
    .scan_en   (scan_en),
    .gated_clk (centre_y_clk)
  );

  always_ff @(posedge centre_y_clk) begin
    centre_y <= centre;
  end

  clock_gate u_area_gate (
    .clk       (clk),
    .enable    (step[7]),
    .scan_en   (scan_en),
    .gated_clk (area_clk)
  );

  always_ff @(posedge area_clk) begin
    area <= product_sum[25:4];
  end

  assign cand_box = {angle, sine, cosine, 6'h00, area, 3'b000, height, 3'b000, width, centre_y, centre_x};

endmodule
