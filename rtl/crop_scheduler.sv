// Crop pass control and the per-box setup of sample step vectors.
module crop_scheduler
  import shad_rroi_pkg::*;
#(
  parameter int POS_W = 29
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       crop_start,
  input  logic [7:0]                 crop_groups,
  input  logic [7:0]                 crop_kept_count,
  output logic                       crop_done,
  input  logic                       tile_complete,
  output logic                       tile_free,
  output logic                       kept_read,
  output logic [KEPT_AW-1:0]         kept_read_index,
  input  logic [BOX_W-1:0]           kept_read_data,
  output logic                       box_valid,
  input  logic                       box_take,
  output logic [3:0][POS_W-1:0]      box_start_x,
  output logic [3:0][POS_W-1:0]      box_start_y,
  output logic [POS_W-1:0]           box_step_x,
  output logic [POS_W-1:0]           box_step_y,
  output logic [POS_W-1:0]           box_wrap_x,
  output logic [POS_W-1:0]           box_wrap_y,
  output logic                       box_last,
  input  logic                       pass_issued,
  input  logic                       pipeline_idle
);

  // Steps after the entry is captured, from step 0: six steps of trig * 299593
  // by Horner's rule in base 8
  localparam int STEP_LOAD   = 6;
  localparam int STEP_MULT   = 7;   // 13 steps: size * (trig * 299593), one size bit a step
  localparam int STEP_ROUND  = 20;
  localparam int STEP_VECTOR = 21;  // 9 steps: first positions and row wrap
  localparam int STEP_LAST   = 29;
  localparam int ACC_W = 33;

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_WAIT_TILE,
    PASS_RUN,
    PASS_FREE,
    PASS_FINISH
  } pass_state_t;

  logic          rst_n_q;
  pass_state_t   state;
  logic [7:0]    groups_q;
  logic [7:0]    kept_q;
  logic [7:0]    pass_count;
  logic          done_q;

  logic [7:0]    read_index;
  logic          setup_start;
  logic          capture;
  logic          busy;
  logic [4:0]    step;
  logic          out_valid;

  logic          setup_clk;
  logic          setup_enable;
  logic signed [15:0] center_x;
  logic signed [15:0] center_y;
  logic [12:0]   width;
  logic [12:0]   height;
  logic signed [13:0] cosine;
  logic signed [13:0] sine;
  logic signed [ACC_W-1:0] acc [4];
  logic signed [ACC_W-1:0] factor [3];
  logic signed [ACC_W-1:0] acc_next [4];
  logic signed [ACC_W-1:0] addend [4];
  logic [3:0]    size_bit;
  logic          unused_entry_bits;

  logic signed [POS_W-1:0] start [2][4];
  logic signed [POS_W-1:0] wrap [2];
  logic signed [POS_W-1:0] du [2];
  logic signed [POS_W-1:0] dv [2];
  logic signed [POS_W-1:0] center [2];
  logic signed [POS_W-1:0] operand_a [2];
  logic signed [POS_W-1:0] operand_b [2];
  logic signed [POS_W-1:0] vector_sum [2];
  logic          subtract;
  logic          vector_step;
  logic [3:0]    vector_op;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // PASS CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      state <= PASS_IDLE;
      groups_q <= '0;
      kept_q <= '0;
      pass_count <= '0;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (state)
        PASS_IDLE: begin
          if (crop_start) begin
            groups_q <= crop_groups;
            kept_q <= crop_kept_count;
            pass_count <= '0;
            state <= crop_groups == 8'd0 ? PASS_FINISH : PASS_WAIT_TILE;
          end
        end
        PASS_WAIT_TILE: begin
          if (tile_complete)
            state <= kept_q == 8'd0 ? PASS_FREE : PASS_RUN;
        end
        PASS_RUN: begin
          if (pass_issued)
            state <= PASS_FREE;
        end
        PASS_FREE: begin
          pass_count <= pass_count + 8'd1;
          state <= pass_count + 8'd1 == groups_q ? PASS_FINISH : PASS_WAIT_TILE;
        end
        PASS_FINISH: begin
          if (pipeline_idle) begin
            done_q <= 1'b1;
            state <= PASS_IDLE;
          end
        end
        default: begin
          state <= PASS_IDLE;
        end
      endcase
    end
  end

  assign crop_done = done_q;
  assign tile_free = state == PASS_FREE;

  // SETUP SEQUENCE
  // The box registers double as the setup's work registers, so a setup starts
  // only once the grid generator has taken the previous box.
  assign setup_start = (state == PASS_WAIT_TILE || state == PASS_RUN)
                       && !busy && !capture && !out_valid && read_index < kept_q;
  assign kept_read = setup_start;
  assign kept_read_index = read_index[KEPT_AW-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_index <= '0;
      capture <= 1'b0;
      busy <= 1'b0;
      step <= '0;
      out_valid <= 1'b0;
      box_last <= 1'b0;
    end else begin
      capture <= setup_start;
      if (state == PASS_FREE)
        read_index <= '0;
      else if (setup_start)
        read_index <= read_index + 8'd1;
      if (setup_start)
        box_last <= read_index + 8'd1 == kept_q;
      if (capture) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 5'd1;
        if (step == 5'(STEP_LAST))
          busy <= 1'b0;
      end
      if (busy && step == 5'(STEP_LAST))
        out_valid <= 1'b1;
      else if (box_take)
        out_valid <= 1'b0;
    end
  end

  assign box_valid = out_valid && state == PASS_RUN;

  // SETUP DATAPATH
  assign setup_enable = capture | busy;

  clock_gate u_setup_gate (
    .clk       (clk),
    .enable    (setup_enable),
    .scan_en   (scan_en),
    .gated_clk (setup_clk)
  );

  assign unused_entry_bits = ^{kept_read_data[127:120], kept_read_data[91:61], kept_read_data[47:45]};

  // acc[0] = w cos, acc[1] = w sin, acc[2] = h (-sin), acc[3] = h cos, each times 299593
  assign size_bit = {height[0], height[0], width[0], width[0]};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      addend[k] = '0;
      acc_next[k] = acc[k];
    end
    if (step < 5'(STEP_LOAD)) begin
      addend[0] = ACC_W'(cosine);
      addend[1] = ACC_W'(sine);
      addend[2] = -ACC_W'(sine);
      for (int k = 0; k < 3; k++)
        acc_next[k] = (acc[k] <<< 3) + addend[k];
    end else if (step == 5'(STEP_LOAD)) begin
      for (int k = 0; k < 4; k++)
        acc_next[k] = '0;
    end else if (step < 5'(STEP_ROUND)) begin
      addend[0] = size_bit[0] ? factor[0] : '0;
      addend[1] = size_bit[1] ? factor[1] : '0;
      addend[2] = size_bit[2] ? factor[2] : '0;
      addend[3] = size_bit[3] ? factor[0] : '0;
      for (int k = 0; k < 4; k++)
        acc_next[k] = (acc[k] + addend[k]) >>> 1;
    end else if (step == 5'(STEP_ROUND)) begin
      for (int k = 0; k < 4; k++)
        acc_next[k] = acc[k] + ACC_W'(256);
    end
  end

  // Each step of the serial multiply keeps only the top bits; the bits shifted
  // out cannot carry into bit 22 of the rounded product.
  always_ff @(posedge setup_clk) begin
    if (capture) begin
      center_x <= kept_read_data[15:0];
      center_y <= kept_read_data[31:16];
      width <= kept_read_data[44:32];
      height <= kept_read_data[60:48];
      cosine <= kept_read_data[105:92];
      sine <= kept_read_data[119:106];
      acc[0] <= ACC_W'($signed(kept_read_data[105:92]));
      acc[1] <= ACC_W'($signed(kept_read_data[119:106]));
      acc[2] <= -ACC_W'($signed(kept_read_data[119:106]));
      acc[3] <= '0;
    end else begin
      for (int k = 0; k < 4; k++)
        acc[k] <= acc_next[k];
      if (step == 5'(STEP_LOAD)) begin
        for (int k = 0; k < 3; k++)
          factor[k] <= acc[k];
      end
      if (step >= 5'(STEP_MULT) && step < 5'(STEP_ROUND)) begin
        width <= width >> 1;
        height <= height >> 1;
      end
    end
  end

  // STEP VECTORS, units of 2**-16 pixel, index 0 for x and 1 for y
  assign du[0] = POS_W'($signed(acc[0][ACC_W-1:9]));
  assign du[1] = POS_W'($signed(acc[1][ACC_W-1:9]));
  assign dv[0] = POS_W'($signed(acc[2][ACC_W-1:9]));
  assign dv[1] = POS_W'($signed(acc[3][ACC_W-1:9]));
  assign center[0] = POS_W'(center_x) <<< 12;
  assign center[1] = POS_W'(center_y) <<< 12;

  assign vector_step = busy && step >= 5'(STEP_VECTOR);
  assign vector_op = 4'(step - 5'(STEP_VECTOR));

  // One adder a coordinate. start[2] and start[3] hold the partial sums of
  // 13 (du + dv) before their final values are written.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      operand_a[k] = du[k];
      operand_b[k] = dv[k];
      subtract = 1'b0;
      case (vector_op)
        4'd1: begin
          operand_a[k] = start[k][2] <<< 2;
          operand_b[k] = start[k][2];
        end
        4'd2: begin
          operand_a[k] = start[k][3];
          operand_b[k] = start[k][2] <<< 3;
        end
        4'd3: begin
          operand_a[k] = center[k];
          operand_b[k] = start[k][3] >>> 1;
          subtract = 1'b1;
        end
        4'd4: begin
          operand_a[k] = start[k][0];
          operand_b[k] = du[k];
        end
        4'd5: begin
          operand_a[k] = start[k][0];
          operand_b[k] = dv[k];
        end
        4'd6: begin
          operand_a[k] = start[k][1];
          operand_b[k] = dv[k];
        end
        4'd7: begin
          operand_a[k] = dv[k] <<< 1;
          operand_b[k] = du[k] <<< 3;
          subtract = 1'b1;
        end
        4'd8: begin
          operand_a[k] = wrap[k];
          operand_b[k] = du[k] <<< 2;
          subtract = 1'b1;
        end
        default: begin
        end
      endcase
      vector_sum[k] = operand_a[k] + (operand_b[k] ^ {POS_W{subtract}}) + POS_W'(subtract);
    end
  end

  always_ff @(posedge setup_clk) begin
    if (vector_step) begin
      for (int k = 0; k < 2; k++) begin
        case (vector_op)
          4'd0: start[k][2] <= vector_sum[k];
          4'd1: start[k][3] <= vector_sum[k];
          4'd2: start[k][3] <= vector_sum[k];
          4'd3: start[k][0] <= vector_sum[k];
          4'd4: start[k][1] <= vector_sum[k];
          4'd5: start[k][2] <= vector_sum[k];
          4'd6: start[k][3] <= vector_sum[k];
          default: wrap[k] <= vector_sum[k];
        endcase
      end
    end
  end

  // BOX OUTPUT
  for (genvar q = 0; q < 4; q++) begin : box_start
    assign box_start_x[q] = start[0][q];
    assign box_start_y[q] = start[1][q];
  end

  assign box_step_x = du[0] <<< 1;
  assign box_step_y = du[1] <<< 1;
  assign box_wrap_x = wrap[0];
  assign box_wrap_y = wrap[1];

endmodule
