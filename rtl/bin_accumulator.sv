// Bin sums of four samples, the gain and the INT8 requantizer.
module bin_accumulator
  import shad_rroi_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        crop_start,
  input  logic [15:0]                 crop_gain,
  input  logic [LANES-1:0]            lane_valid,
  input  logic [LANES-1:0][7:0][19:0] lane_result,
  input  logic [LANES-1:0]            lane_parity,
  input  logic [LANES-1:0]            lane_last_box,
  output logic                        beat_valid,
  output logic [63:0]                 beat_data,
  output logic                        beat_last
);

  // Channels requantized a cycle, sized so that the requantizer keeps up with the lanes
  localparam int CHANNELS = LANES == 1 ? 2 : LANES == 2 ? 4 : 8;
  localparam int GROUPS = 8 / CHANNELS;
  localparam int GROUP_W = GROUPS > 1 ? $clog2(GROUPS) : 1;
  localparam int QUEUE_AW = QUEUE_DEPTH > 1 ? $clog2(QUEUE_DEPTH) : 1;
  localparam int SUM_W = 22;

  logic                     rst_n_q;
  logic                     gain_clk;
  logic [15:0]              gain;

  // SLOTS, one for each of the two bins that can be open
  logic [2:0]               count [2];
  logic                     head;
  logic                     push;
  logic signed [SUM_W-1:0]  slot_sum [2][8];
  logic                     slot_last [2];
  logic signed [SUM_W-1:0]  slot_next [2][8];
  logic signed [SUM_W-1:0]  incoming [2][8];
  logic [2:0]               arriving [2];
  logic                     arriving_last [2];

  // QUEUE OF COMPLETE BINS
  logic signed [SUM_W-1:0]  queue_sum [QUEUE_DEPTH][8];
  logic                     queue_last [QUEUE_DEPTH];
  logic [QUEUE_AW-1:0]      write_pointer;
  logic [QUEUE_AW-1:0]      read_pointer;
  logic [QUEUE_AW:0]        queue_count;
  logic                     pop;

  // REQUANTIZER
  logic                     busy;
  logic [GROUP_W-1:0]       phase;
  logic                     start;
  logic                     active;
  logic [GROUP_W-1:0]       group;
  logic                     operand_valid;
  logic                     operand_final;
  logic                     operand_last;
  logic [GROUP_W-1:0]       operand_group;
  logic signed [SUM_W-1:0]  operand [CHANNELS];
  logic                     operand_clk;
  logic                     product_valid;
  logic                     product_final;
  logic                     product_last;
  logic [GROUP_W-1:0]       product_group;
  logic signed [29:0]       product_low [CHANNELS];
  logic signed [29:0]       product_high [CHANNELS];
  logic                     product_clk;
  logic                     rounded_valid;
  logic                     rounded_final;
  logic                     rounded_last;
  logic [GROUP_W-1:0]       rounded_group;
  logic signed [16:0]       rounded [CHANNELS];
  logic signed [16:0]       rounded_next [CHANNELS];
  logic                     rounded_clk;
  logic [7:0]               quantized [CHANNELS];
  logic [63:0]              held;
  logic                     held_clk;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // GAIN, sampled at the start of the crop phase
  clock_gate u_gain_gate (
    .clk       (clk),
    .enable    (crop_start),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain <= crop_gain;
  end

  // SLOT ADDERS
  // A slot whose count is 0 or that is pushed this cycle starts from zero,
  // so a pushed sum never has to be cleared. The choice is made after the
  // adder to keep the push decode off the carry path.
  assign push = count[head] == 3'd4;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      arriving[s] = '0;
      arriving_last[s] = 1'b0;
      for (int c = 0; c < 8; c++)
        incoming[s][c] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_valid[l] && lane_parity[l] == 1'(s)) begin
          arriving[s] = arriving[s] + 3'd1;
          arriving_last[s] = lane_last_box[l];
          for (int c = 0; c < 8; c++)
            incoming[s][c] = incoming[s][c] + SUM_W'($signed(lane_result[l][c]));
        end
      end
      for (int c = 0; c < 8; c++) begin
        if (count[s] == 3'd0 || (push && head == 1'(s)))
          slot_next[s][c] = incoming[s][c];
        else
          slot_next[s][c] = slot_sum[s][c] + incoming[s][c];
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : slot
    logic                    slot_clk;
    logic signed [SUM_W-1:0] sum_q [8];
    logic                    last_q;

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (arriving[s] != 3'd0),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      sum_q <= slot_next[s];
      last_q <= arriving_last[s];
    end

    assign slot_sum[s] = sum_q;
    assign slot_last[s] = last_q;

    always_ff @(posedge clk) begin
      if (!rst_n_q)
        count[s] <= '0;
      else
        count[s] <= ((push && head == 1'(s)) ? 3'd0 : count[s]) + arriving[s];
    end
  end

  // QUEUE
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : entry
    logic                    entry_clk;
    logic signed [SUM_W-1:0] sum_q [8];
    logic                    last_q;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_pointer == QUEUE_AW'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      sum_q <= slot_sum[head];
      last_q <= slot_last[head];
    end

    assign queue_sum[e] = sum_q;
    assign queue_last[e] = last_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      head <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        head <= !head;
        write_pointer <= write_pointer == QUEUE_AW'(QUEUE_DEPTH - 1) ? '0 : write_pointer + QUEUE_AW'(1);
      end
      if (pop)
        read_pointer <= read_pointer == QUEUE_AW'(QUEUE_DEPTH - 1) ? '0 : read_pointer + QUEUE_AW'(1);
      queue_count <= queue_count + (QUEUE_AW + 1)'(push) - (QUEUE_AW + 1)'(pop);
    end
  end

  // Bin order and the two-bin window bound the queue, see the sampler notes. A
  // push into a full queue is safe only when the head entry leaves at the same edge.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n_q)
      assert (!(push && !pop && queue_count == (QUEUE_AW + 1)'(QUEUE_DEPTH)));
  end
`endif

  // REQUANTIZER SEQUENCE: one channel group a cycle
  assign start = !busy && queue_count != '0;
  assign active = start || busy;
  assign group = busy ? phase : '0;
  assign pop = active && group == GROUP_W'(GROUPS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      busy <= 1'b0;
      phase <= '0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      rounded_valid <= 1'b0;
    end else begin
      operand_valid <= active;
      product_valid <= operand_valid;
      rounded_valid <= product_valid;
      if (pop) begin
        busy <= 1'b0;
        phase <= '0;
      end else if (active) begin
        busy <= 1'b1;
        phase <= group + GROUP_W'(1);
      end
    end
  end

  // STAGE 1: the channel group's sums
  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int k = 0; k < CHANNELS; k++)
      operand[k] <= queue_sum[read_pointer][CHANNELS * int'(group) + k];
    operand_group <= group;
    operand_final <= group == GROUP_W'(GROUPS - 1);
    operand_last <= queue_last[read_pointer];
  end

  // STAGE 2: each sum times each gain byte
  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int k = 0; k < CHANNELS; k++) begin
      product_low[k] <= 30'(operand[k] * $signed({1'b0, gain[7:0]}));
      product_high[k] <= 30'(operand[k] * $signed({1'b0, gain[15:8]}));
    end
    product_group <= operand_group;
    product_final <= operand_final;
    product_last <= operand_last;
  end

  // STAGE 3: round half to even at bit 22
  always_comb begin
    for (int k = 0; k < CHANNELS; k++) begin
      logic signed [37:0] product;
      product = (38'(product_high[k]) <<< 8) + 38'(product_low[k]);
      rounded_next[k] = 17'($signed(product[37:22])) + 17'(product[21] && (product[22] || product[20:0] != '0));
    end
  end

  clock_gate u_rounded_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    rounded <= rounded_next;
    rounded_group <= product_group;
    rounded_final <= product_final;
    rounded_last <= product_last;
  end

  // STAGE 4: saturate to INT8 and collect the beat
  always_comb begin
    for (int k = 0; k < CHANNELS; k++) begin
      if (rounded[k] > 17'sd127)
        quantized[k] = 8'h7F;
      else if (rounded[k] < -17'sd128)
        quantized[k] = 8'h80;
      else
        quantized[k] = rounded[k][7:0];
    end
  end

  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (rounded_valid && !rounded_final),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  // Constant byte positions for each group, because Yosys mis-reads a variable part-select written in a loop.
  always_ff @(posedge held_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (rounded_group == GROUP_W'(g)) begin
        for (int k = 0; k < CHANNELS; k++)
          held[8 * (CHANNELS * g + k) +: 8] <= quantized[k];
      end
    end
  end

  // BEAT TO THE OUTPUT FIFO
  always_comb begin
    beat_data = held;
    for (int k = 0; k < CHANNELS; k++)
      beat_data[8 * (CHANNELS * (GROUPS - 1) + k) +: 8] = quantized[k];
  end

  assign beat_valid = rounded_valid && rounded_final;
  assign beat_last = rounded_last;

endmodule
